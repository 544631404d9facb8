// Pool bank of 256 words of 128 bits.
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clock_enable,     // every cycle with enable high, and may hold more
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // CLOCK GATE
  // The macro is clocked only in cycles that may access it. Its outputs then
  // hold the last word read, which every reader takes in the next cycle.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
