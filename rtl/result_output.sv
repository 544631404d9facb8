// Result link: 28 totals, the counts and the pass status word of each pass.
module result_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pass_ready,
  input  logic [63:0] total_first,
  output logic        total_shift,
  output logic        results_done,
  input  logic [31:0] inlier_count,
  input  logic [31:0] reject_count,
  input  logic        flag_range,
  input  logic        flag_walk,
  input  logic        flag_overflow,
  input  logic [15:0] pass_sequence,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        pass_done_event,
  output logic        overflow_event
);

  localparam logic [4:0] COUNT_BEAT = 5'd28;
  localparam logic [4:0] STATUS_BEAT = 5'd29;

  // BEAT SOURCE
  // A two-entry buffer sits in front of the pins, so res_ready only reaches
  // the output registers and not the accumulator's totals.
  logic        sending;
  logic [4:0]  beat;            // next beat to push
  logic        push;
  logic [63:0] push_data;
  logic        push_status;

  logic        main_valid;
  logic        main_status;     // main register holds beat 29
  logic [63:0] main_data;
  logic        skid_valid;
  logic        skid_status;
  logic [63:0] skid_data;
  logic        main_clk;
  logic        skid_clk;

  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        status_taken;
  logic [31:0] pass_number;

  assign push = sending & !skid_valid;
  assign total_shift = push & (beat < COUNT_BEAT);
  assign push_status = beat == STATUS_BEAT;

  always_comb begin
    if (beat == COUNT_BEAT) begin
      push_data = {reject_count, inlier_count};
    end else if (beat == STATUS_BEAT) begin
      push_data = {pass_sequence, pass_number, 13'd0, flag_range, flag_walk, flag_overflow};
    end else begin
      push_data = total_first;
    end
  end

  // SEQUENCE OF BEATS
  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      beat <= 5'd0;
    end else if (!sending) begin
      sending <= pass_ready & !results_done & !(beat == STATUS_BEAT);
      if (results_done) begin
        beat <= 5'd0;
      end
    end else if (push) begin
      if (push_status) begin
        sending <= 1'b0;
      end else begin
        beat <= beat + 5'd1;
      end
    end
  end

  // OUTPUT BUFFER
  assign main_free = !main_valid | res_ready;
  assign main_load = main_free & (skid_valid | push);
  assign skid_load = !main_free & push;
  assign status_taken = main_valid & res_ready & main_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      main_status <= 1'b0;
      skid_valid <= 1'b0;
      skid_status <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | push;
        main_status <= skid_valid ? skid_status : (push & push_status);
      end
      if (main_free) begin
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_status <= push_status;
      end
    end
  end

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
      main_data <= push_data;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  assign res_valid = main_valid;
  assign res_data = main_data;

  // PASS END
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done_event <= 1'b0;
      overflow_event <= 1'b0;
      pass_number <= '0;
    end else begin
      pass_done_event <= status_taken;
      overflow_event <= status_taken & flag_overflow;
      if (status_taken) begin
        pass_number <= pass_number + 32'd1;
      end
    end
  end

  assign results_done = pass_done_event;

endmodule
