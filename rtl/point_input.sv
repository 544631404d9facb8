// Skid buffer on the point link, placed next to the north pins.
module point_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [63:0] pt_data,
  input  logic        pose_ready,    // a head taken now would find its pose
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [48:0] out_data      // {last, z, y, x}
);

  logic        main_valid;
  logic        main_first;
  logic [48:0] main_data;
  logic        skid_valid;
  logic        skid_first;
  logic [48:0] skid_data;
  logic        next_head;        // the next point accepted heads a pass
  logic        ready;

  logic        accept;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        next_head_next;
  logic        head_held;
  logic        head_allowed;
  logic        main_clk;
  logic        skid_clk;

  assign accept = pt_valid & ready;
  assign main_free = !main_valid | out_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = !main_free & accept;
  assign skid_valid_next = !main_free & (skid_valid | accept);
  assign next_head_next = accept ? pt_data[48] : next_head;

  // A head is let in only when its pose is there and no earlier head is
  // still in the buffer, so pt_ready stays low while the pass waits for a
  // commit.
  assign head_held = (main_valid & main_first) | (skid_valid & skid_first) | (accept & next_head);
  assign head_allowed = pose_ready & !head_held;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      main_first <= 1'b0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      next_head <= 1'b1;
      ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
        main_first <= skid_valid ? skid_first : next_head;
      end
      if (skid_load) begin
        skid_first <= next_head;
      end
      skid_valid <= skid_valid_next;
      next_head <= next_head_next;
      ready <= !skid_valid_next & (!next_head_next | head_allowed);
    end
  end

  // DATA
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= pt_data[48:0];
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pt_data[48:0];
  end

  assign pt_ready = ready;
  assign out_valid = main_valid;
  assign out_first = main_first;
  assign out_data = main_data;

endmodule
