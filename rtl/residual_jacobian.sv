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

  localparam logic signed [38:0] CLAMP_HIGH = 39'sd2097151;
  localparam logic signed [38:0] CLAMP_LOW = -39'sd2097151;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        range_error;
    logic        walk_error;
    logic        reject;
    logic [4:0]  j_shift;
    logic [15:0] sequence_number;
  } tag_t;

  logic advance;
  logic load1;
  logic load2;
  logic load3;
  logic valid1;
  logic valid2;
  logic valid3;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic settings_clk;

  assign advance = !valid3 | out_ready;
  assign in_ready = advance;
  assign load1 = advance & in_valid;
  assign load2 = advance & valid1;
  assign load3 = advance & valid2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      settings_taken <= 1'b0;
    end else begin
      if (advance) begin
        valid1 <= in_valid;
        valid2 <= valid1;
        valid3 <= valid2;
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

  // STAGE 1: RESIDUAL CHECK AND CROSS PRODUCT HALVES
  // Each lever arm is split at bit 13. The halves of l*g are summed per
  // component here and joined in stage 2.
  logic               residual_error;
  logic signed [13:0] lever_low [3];
  logic signed [11:0] lever_high [3];
  logic signed [34:0] cross_low [3];
  logic signed [33:0] cross_high [3];
  tag_t               tag_in;

  always_comb begin
    residual_error = (21'(in_distance) > signed'({1'b0, settings.max_residual}))
                   | (21'(in_distance) < -signed'({1'b0, settings.max_residual}));
    for (int i = 0; i < 3; i++) begin
      lever_low[i] = signed'({1'b0, in_lever[i][12:0]});
      lever_high[i] = in_lever[i][24:13];
    end
    for (int n = 0; n < 3; n++) begin
      cross_low[n] = 35'(lever_low[(n+1)%3] * in_gradient[(n+2)%3])
                   - 35'(lever_low[(n+2)%3] * in_gradient[(n+1)%3]);
      cross_high[n] = 34'(lever_high[(n+1)%3] * in_gradient[(n+2)%3])
                    - 34'(lever_high[(n+2)%3] * in_gradient[(n+1)%3]);
    end
    tag_in.first = in_first;
    tag_in.last = in_last;
    tag_in.range_error = in_range_error;
    tag_in.walk_error = in_walk_error;
    tag_in.reject = in_reject | residual_error;
    tag_in.j_shift = settings.j_shift;
    tag_in.sequence_number = settings.sequence_number;
  end

  tag_t               tag1;
  logic signed [34:0] s1_low [3];
  logic signed [33:0] s1_high [3];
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
    s1_low <= cross_low;
    s1_high <= cross_high;
    s1_distance <= in_distance;
    s1_gradient <= in_gradient;
  end

  // STAGE 2: CROSS PRODUCT
  logic signed [46:0] cross_sum [3];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      cross_sum[n] = (47'(s1_high[n]) <<< 13) + 47'(s1_low[n]);
    end
  end

  tag_t               tag2;
  logic signed [38:0] s2_cross [3];
  logic signed [19:0] s2_distance;
  logic signed [20:0] s2_gradient [3];

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (load2 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    tag2 <= tag1;
    for (int n = 0; n < 3; n++) begin
      s2_cross[n] <= cross_sum[n][46:8];
    end
    s2_distance <= s1_distance;
    s2_gradient <= s1_gradient;
  end

  // STAGE 3: SCALE AND CLAMP
  // Gradient and residual fit 21 bits, so only the cross products can clamp.
  logic signed [38:0] scaled_cross [3];
  logic signed [21:0] value [7];
  logic               clamped;

  always_comb begin
    clamped = 1'b0;
    for (int n = 0; n < 3; n++) begin
      scaled_cross[n] = s2_cross[n] >>> tag2.j_shift;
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
    .enable      (load3 | reset),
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
