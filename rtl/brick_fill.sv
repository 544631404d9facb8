// Fill packet framing and the write of data beats into the pool banks.
module brick_fill
  import waiuku_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         hold,             // directory command in progress
  input  logic         point_read,       // the banks read a point this cycle
  output logic         idle,
  output logic [7:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         fill_drop_event
);

  logic         held;
  logic [127:0] beat_data;
  logic         expect_header;
  logic [4:0]   slot;
  logic [5:0]   beat;
  logic         header;
  logic         write;
  logic         release_beat;
  logic         accept;
  logic         beat_clk;

  // BEAT REGISTER
  // Every beat is registered at the pins first and classified in the next
  // cycle, which keeps the 96-bit tag compare off the input path.
  assign release_beat = held && (expect_header || !point_read);
  assign fill_ready = !reset && !hold && (!held || release_beat);
  assign accept = fill_valid && fill_ready;
  assign idle = !held;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (release_beat) begin
      held <= 1'b0;
    end
  end

  // FRAMING
  assign header = beat_data[127:32] == FILL_HEADER_TAG && beat_data[31:5] == 27'd0;
  // A data beat held when a reset arrives is written in the first reset
  // cycle, so every accepted beat reaches the pool.
  assign write = held && !expect_header && (!point_read || reset);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 1'b1;
      slot <= '0;
      beat <= '0;
      fill_drop_event <= 1'b0;
    end else begin
      fill_drop_event <= held && expect_header && !header;
      if (held && expect_header && header) begin
        expect_header <= 1'b0;
        slot <= beat_data[4:0];
        beat <= '0;
      end else if (write) begin
        beat <= beat + 6'd1;
        if (beat == 6'd63) begin
          expect_header <= 1'b1;
        end
      end
    end
  end

  // BANK WRITE
  assign write_bank = write ? 8'd1 << beat[2:0] : 8'd0;

  assign write_address = {slot, beat[5:3]};
  assign write_data = beat_data;

endmodule
