// One pool bank with its address register, macro and lane-select register.
module bank_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic [2:0]   read_lane,
  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  output logic [15:0]  lane_data
);

  logic         read_active;
  logic [7:0]   address;
  logic [2:0]   lane_address;
  logic         data_valid;
  logic [2:0]   lane_select;
  logic         point_port;
  logic         access;
  logic [127:0] read_data;
  logic         address_clk;
  logic         lane_clk;

  // ADDRESS REGISTER
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_request | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= read_address;
    lane_address <= read_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      data_valid <= 1'b0;
      lane_select <= '0;
    end else begin
      read_active <= read_request;
      data_valid <= read_active;
      if (read_active) begin
        lane_select <= lane_address;
      end
    end
  end

  // MACRO
  // A point read takes the bank, except in reset, where only a fill write
  // that was accepted before the reset may still use it.
  assign point_port = read_active && !reset;
  assign access = point_port || fill_write;

  sram_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (access),
    .enable       (access),
    .write        (!point_port && fill_write),
    .address      (point_port ? address : fill_address),
    .write_data   (fill_data),
    .read_data    (read_data)
  );

  // LANE SELECT
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (data_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= read_data[16*lane_select +: 16];
  end

endmodule
