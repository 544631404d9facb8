// Residual check, Jacobian by lever-arm cross product, and scaling with clamp.
module residual_jacobian
  import waiuku_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic                    in_range_error,
  input  logic                    in_walk_error,
  input  logic                    in_reject,
  input  logic [2:0][24:0]        in_lever,
  input  logic signed [19:0]      in_distance,
  input  logic signed [20:0]      in_gradient [3],
  input  pass_settings_t          head_settings,
  output logic                    settings_taken,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_first,
  output logic                    out_last,
  output logic                    out_range_error,
  output logic                    out_walk_error,
  output logic                    out_reject,
  output logic                    out_overflow,      // a clamp changed a value
  output logic [15:0]             out_sequence,
  output logic signed [21:0]      out_value [7]      // J0 to J5, then q
);

  localparam logic signed [37:0] CLAMP_HIGH = 38'sd2097151;
  localparam logic signed [37:0] CLAMP_LOW = -38'sd2097151;
  localparam int CROSS_BITS = 46;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        range_error;
    logic        walk_error;
    logic        reject;
    logic [4:0]  j_shift;
    logic [15:0] sequence_number;
  } tag_t;

  // Each cross component takes one multiplier for two cycles: the first
  // product in phase 0 and the negated second product in phase 1, summed in
  // carry-save form. A point therefore enters every other cycle at most.
  logic valid1;
  logic phase;
  logic [2:0] lever_phase;         // copies of phase for the operand selects
  logic [2:0] gradient_phase;
  logic [2:0] negate_phase;
  logic [2:0] kept_phase;
  logic valid2;                    // cross sums complete, waiting for stage 3
  logic valid3;
  logic move3;
  logic free2;
  logic step1;
  logic load1;
  logic stage1_clk;
  logic cross_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic settings_clk;

  assign move3 = valid2 & (!valid3 | out_ready);
  assign free2 = !valid2 | move3;
  assign step1 = valid1 & free2;
  assign in_ready = !valid1 | (phase & free2);
  assign load1 = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      phase <= 1'b0;
      lever_phase <= '0;
      gradient_phase <= '0;
      negate_phase <= '0;
      kept_phase <= '0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      settings_taken <= 1'b0;
    end else begin
      if (load1) begin
        valid1 <= 1'b1;
      end else if (step1 & phase) begin
        valid1 <= 1'b0;
      end
      if (step1) begin
        phase <= !phase;
        lever_phase <= ~lever_phase;
        gradient_phase <= ~gradient_phase;
        negate_phase <= ~negate_phase;
        kept_phase <= ~kept_phase;
      end
      if (step1 & phase) begin
        valid2 <= 1'b1;
      end else if (move3) begin
        valid2 <= 1'b0;
      end
      if (move3) begin
        valid3 <= 1'b1;
      end else if (out_ready) begin
        valid3 <= 1'b0;
      end
      settings_taken <= load1 & in_first;
    end
  end

  // PASS SETTINGS
  // The head uses head_settings directly, in the cycle that copies them.
  pass_settings_t current_settings;
  pass_settings_t settings;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      ((load1 & in_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    current_settings <= head_settings;
  end

  assign settings = in_first ? head_settings : current_settings;

  // STAGE 1: RESIDUAL CHECK AND OPERANDS
  logic residual_error;
  tag_t tag_in;

  always_comb begin
    residual_error = (21'(in_distance) > signed'({1'b0, settings.max_residual}))
                   | (21'(in_distance) < -signed'({1'b0, settings.max_residual}));
    tag_in.first = in_first;
    tag_in.last = in_last;
    tag_in.range_error = in_range_error;
    tag_in.walk_error = in_walk_error;
    tag_in.reject = in_reject | residual_error;
    tag_in.j_shift = settings.j_shift;
    tag_in.sequence_number = settings.sequence_number;
  end

  tag_t               tag1;
  logic signed [24:0] s1_lever [3];
  logic signed [19:0] s1_distance;
  logic signed [20:0] s1_gradient [3];

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (load1 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    tag1 <= tag_in;
    for (int i = 0; i < 3; i++) begin
      s1_lever[i] <= in_lever[i];
    end
    s1_distance <= in_distance;
    s1_gradient <= in_gradient;
  end

  // CROSS PRODUCT
  // The operand selects and negates run from their own copies of phase,
  // because one flop would need a long buffer tree in front of the
  // multipliers.
  // e[n] = l[n+1] * g[n+2] - l[n+2] * g[n+1], indices modulo 3
  logic [CROSS_BITS-1:0] cross_sum [3];
  logic [CROSS_BITS-1:0] cross_carry [3];
  logic [CROSS_BITS-1:0] next_sum [3];
  logic [CROSS_BITS-1:0] next_carry [3];

  for (genvar n = 0; n < 3; n++) begin : g_cross
    logic signed [24:0]    lever;
    logic signed [20:0]    gradient;
    logic [CROSS_BITS-1:0] kept_sum;
    logic [CROSS_BITS-1:0] kept_carry;

    assign lever = lever_phase[n] ? s1_lever[(n+2)%3] : s1_lever[(n+1)%3];
    assign gradient = gradient_phase[n] ? s1_gradient[(n+1)%3] : s1_gradient[(n+2)%3];

    // Phase 1 adds the pair kept from phase 0 in the multiplier tree. The
    // sums are modulo 2^CROSS_BITS, which holds e exactly.
    assign kept_sum = kept_phase[n] ? cross_sum[n] : '0;
    assign kept_carry = kept_phase[n] ? cross_carry[n] : '0;

    carry_save_multiplier #(
      .A_WIDTH (25),
      .B_WIDTH (21),
      .WIDTH   (CROSS_BITS),
      .ADDENDS (2)
    ) u_multiplier (
      .a      (lever),
      .b      (gradient),
      .negate (negate_phase[n]),
      .addend ({{CROSS_BITS{1'b0}}, kept_carry, kept_sum}),
      .sum    (next_sum[n]),
      .carry  (next_carry[n])
    );
  end

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (step1 | reset),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_sum <= next_sum;
    cross_carry <= next_carry;
  end

  // STAGE 2: GRADIENT, RESIDUAL AND TAG OF THE FINISHED POINT
  tag_t               tag2;
  logic signed [19:0] s2_distance;
  logic signed [20:0] s2_gradient [3];

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      ((step1 & phase) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    tag2 <= tag1;
    s2_distance <= s1_distance;
    s2_gradient <= s1_gradient;
  end

  // STAGE 3: FINAL ADD, SCALE AND CLAMP
  // Gradient and residual fit 21 bits, so only the cross products can clamp.
  logic signed [CROSS_BITS-1:0] cross_value [3];
  logic signed [37:0]           scaled_cross [3];
  logic signed [21:0]           value [7];
  logic                         clamped;

  always_comb begin
    clamped = 1'b0;
    for (int n = 0; n < 3; n++) begin
      cross_value[n] = cross_sum[n] + cross_carry[n];
      scaled_cross[n] = 38'(cross_value[n] >>> (tag2.j_shift + 6'd8));
      if (scaled_cross[n] > CLAMP_HIGH) begin
        value[n] = 22'(CLAMP_HIGH);
        clamped = 1'b1;
      end else if (scaled_cross[n] < CLAMP_LOW) begin
        value[n] = 22'(CLAMP_LOW);
        clamped = 1'b1;
      end else begin
        value[n] = 22'(scaled_cross[n]);
      end
      value[n+3] = 22'(s2_gradient[n]) >>> tag2.j_shift;
    end
    value[6] = 22'(s2_distance) >>> tag2.j_shift;
  end

  tag_t               tag3;
  logic               s3_overflow;
  logic signed [21:0] s3_value [7];

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (move3 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    tag3 <= tag2;
    s3_overflow <= clamped & !tag2.reject;
    s3_value <= value;
  end

  assign out_valid = valid3;
  assign out_first = tag3.first;
  assign out_last = tag3.last;
  assign out_range_error = tag3.range_error;
  assign out_walk_error = tag3.walk_error;
  assign out_reject = tag3.reject;
  assign out_overflow = s3_overflow;
  assign out_sequence = tag3.sequence_number;
  assign out_value = s3_value;

endmodule
