// Trilinear distance and gradient of a point from its eight corners.
module interpolator
  import waiuku_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  corner_point_t           in_point,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_first,
  output logic                    out_last,
  output logic                    out_range_error,
  output logic                    out_walk_error,
  output logic                    out_reject,
  output logic [2:0][24:0]        out_lever,
  output logic signed [19:0]      out_distance,
  output logic signed [20:0]      out_gradient [3]
);

  // The sums are taken as lerps 256*A + f*(B - A) along x, then y, then z.
  // Each stage takes two cycles and uses its multipliers in both. Results of
  // phase 0 are held until the stage moves on in phase 1.

  typedef struct packed {
    logic             first;
    logic             last;
    logic             range_error;
    logic             walk_error;
    logic             reject;
    logic [2:0][24:0] lever;
  } tag_t;

  logic phase;
  logic [1:0] x_phase;             // copies of phase for the operand selects
  logic [1:0] y_phase;
  logic [2:0] z_phase;
  logic input_held;                // phase-0 results belong to the offered point
  logic valid1;
  logic valid2;
  logic valid3;
  logic move1;
  logic move2;
  logic move3;
  logic held1_clk;
  logic held2_clk;
  logic held3_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  // HANDSHAKE
  // A stage moves only in phase 1. The offered point must stay on in_point
  // until it is taken, because both cycles of stage 1 read it there.
  assign move3 = phase & valid2 & (!valid3 | out_ready);
  assign move2 = phase & valid1 & (!valid2 | move3);
  assign move1 = phase & input_held & in_valid & (!valid1 | move2);
  assign in_ready = move1;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      x_phase <= '0;
      y_phase <= '0;
      z_phase <= '0;
      input_held <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      phase <= !phase;
      x_phase <= ~x_phase;
      y_phase <= ~y_phase;
      z_phase <= ~z_phase;
      input_held <= !phase & in_valid;
      if (move1) begin
        valid1 <= 1'b1;
      end else if (move2) begin
        valid1 <= 1'b0;
      end
      if (move2) begin
        valid2 <= 1'b1;
      end else if (move3) begin
        valid2 <= 1'b0;
      end
      if (move3) begin
        valid3 <= 1'b1;
      end else if (out_ready) begin
        valid3 <= 1'b0;
      end
    end
  end

  // REGISTER GATES
  clock_gate u_held1_gate (
    .clk         (clk),
    .enable      ((!phase & in_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (held1_clk)
  );

  clock_gate u_held2_gate (
    .clk         (clk),
    .enable      ((!phase & valid1) | reset),
    .test_enable (scan_en),
    .gated_clk   (held2_clk)
  );

  clock_gate u_held3_gate (
    .clk         (clk),
    .enable      ((!phase & valid2) | reset),
    .test_enable (scan_en),
    .gated_clk   (held3_clk)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (move1 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (move2 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (move3 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // STAGE 1: X LERPS
  // Phase p lerps the corner pairs of z = p. Index b picks the y row. The
  // lerp is taken as f * B + (255 - f) * A + A, which equals
  // 256 * A + f * (B - A) but keeps every adder out of the operand paths.
  logic signed [11:0] corner_distance [8];
  logic signed [12:0] x_difference [2][2];     // [b][c]
  logic [8:0]         fraction_x;
  logic [8:0]         fraction_x_rest;
  logic               weight_zero;
  tag_t               tag_in;
  logic [19:0]        x_sum [2];
  logic [19:0]        x_carry [2];

  always_comb begin
    weight_zero = 1'b0;
    for (int k = 0; k < 8; k++) begin
      corner_distance[k] = in_point.corner[k][15:4];
      if (in_point.corner[k][3:0] == 4'd0) begin
        weight_zero = 1'b1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 2; c++) begin
        x_difference[b][c] = 13'(corner_distance[2*b+4*c+1]) - 13'(corner_distance[2*b+4*c]);
      end
    end
    tag_in.first = in_point.first;
    tag_in.last = in_point.last;
    tag_in.range_error = in_point.range_error;
    tag_in.walk_error = in_point.walk_error;
    tag_in.reject = in_point.reject | weight_zero;
    tag_in.lever = in_point.lever;
  end

  assign fraction_x = {1'b0, in_point.fraction[0]};
  assign fraction_x_rest = {1'b0, ~in_point.fraction[0]};

  for (genvar b = 0; b < 2; b++) begin : g_x_lerp
    logic signed [11:0] low;
    logic signed [11:0] high;
    logic [19:0]        product_sum;
    logic [19:0]        product_carry;

    assign low = x_phase[b] ? corner_distance[2*b+4] : corner_distance[2*b];
    assign high = x_phase[b] ? corner_distance[2*b+5] : corner_distance[2*b+1];

    carry_save_multiplier #(
      .A_WIDTH (12),
      .B_WIDTH (9),
      .WIDTH   (20),
      .TERMS   (2),
      .ADDENDS (1)
    ) u_multiplier (
      .a      ({high, low}),
      .b      ({fraction_x, fraction_x_rest}),
      .negate (1'b0),
      .addend ({20'd0, 20'(low)}),
      .sum    (x_sum[b]),
      .carry  (x_carry[b])
    );
  end

  // The x lerps leave stage 1 in carry-save form and are added in the next
  // cycle, because the final adder does not fit behind the multipliers.
  logic [19:0]        held1_x_sum [2];
  logic [19:0]        held1_x_carry [2];
  logic signed [19:0] held1_x_lerp [2];

  always_ff @(posedge held1_clk) begin
    held1_x_sum <= x_sum;
    held1_x_carry <= x_carry;
  end

  for (genvar b = 0; b < 2; b++) begin : g_held1_add
    assign held1_x_lerp[b] = held1_x_sum[b] + held1_x_carry[b];
  end

  tag_t               tag1;
  logic signed [19:0] s1_x_lerp [2];           // [b] at z = 0
  logic [19:0]        s1_x_sum [2];            // [b] at z = 1
  logic [19:0]        s1_x_carry [2];
  logic signed [12:0] s1_x_base [2];           // [c]
  logic signed [13:0] s1_xy_difference [2];
  logic [7:0]         s1_fraction_y;
  logic [7:0]         s1_fraction_z;

  always_ff @(posedge stage1_clk) begin
    tag1 <= tag_in;
    s1_x_lerp <= held1_x_lerp;
    s1_x_sum <= x_sum;
    s1_x_carry <= x_carry;
    for (int c = 0; c < 2; c++) begin
      s1_x_base[c] <= x_difference[0][c];
      s1_xy_difference[c] <= 14'(x_difference[1][c]) - 14'(x_difference[0][c]);
    end
    s1_fraction_y <= in_point.fraction[1];
    s1_fraction_z <= in_point.fraction[2];
  end

  // STAGE 2: Y LERPS
  // Phase 1 subtracts the phase-0 lerp in the multiplier tree, so stage 3
  // receives the z differences directly. The differences reach the
  // multipliers from operand registers, loaded at the end of phase 1 for
  // z = 0 and at the end of phase 0 for z = 1. A stalled point reloads its
  // own z = 0 differences, because the stage repeats both phases.
  logic signed [20:0] y_difference;            // operand registers
  logic signed [13:0] xy_difference;
  logic signed [20:0] y_difference_first;      // X1 - X0 at z = 0
  logic signed [19:0] x_lerp_second [2];       // [b] at z = 1
  logic signed [19:0] x_base_second;
  logic signed [28:0] y_lerp;                  // Y0, then Y1 - Y0
  logic signed [21:0] gradient_x_y;            // Yx0, then Yx1 - Yx0
  logic signed [27:0] held2_y_lerp;
  logic signed [20:0] held2_gradient_x_y;
  logic               operand_clk;

  assign y_difference_first = 21'(s1_x_lerp[1]) - 21'(s1_x_lerp[0]);

  for (genvar b = 0; b < 2; b++) begin : g_s1_add
    assign x_lerp_second[b] = s1_x_sum[b] + s1_x_carry[b];
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid1 | move1 | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (!phase) begin
      y_difference <= 21'(x_lerp_second[1]) - 21'(x_lerp_second[0]);
      xy_difference <= s1_xy_difference[1];
      x_base_second <= x_lerp_second[0];
    end else if (move1) begin
      y_difference <= 21'(held1_x_lerp[1]) - 21'(held1_x_lerp[0]);
      xy_difference <= 14'(x_difference[1][0]) - 14'(x_difference[0][0]);
    end else begin
      y_difference <= y_difference_first;
      xy_difference <= s1_xy_difference[0];
    end
  end

  logic [28:0] y_sum;
  logic [28:0] y_carry;
  logic [21:0] gradient_sum;
  logic [21:0] gradient_carry;

  carry_save_multiplier #(
    .A_WIDTH (21),
    .B_WIDTH (9),
    .WIDTH   (29),
    .ADDENDS (2)
  ) u_y_multiplier (
    .a      (y_difference),
    .b      ({1'b0, s1_fraction_y}),
    .negate (1'b0),
    .addend ({29'd0, y_phase[0] ? ~29'(held2_y_lerp) : 29'd0, (29'(y_phase[0] ? x_base_second : s1_x_lerp[0]) << 8) | 29'(y_phase[0])}),
    .sum    (y_sum),
    .carry  (y_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (14),
    .B_WIDTH (9),
    .WIDTH   (22),
    .ADDENDS (2)
  ) u_gradient_multiplier (
    .a      (xy_difference),
    .b      ({1'b0, s1_fraction_y}),
    .negate (1'b0),
    .addend ({22'd0, y_phase[1] ? ~22'(held2_gradient_x_y) : 22'd0, (22'(s1_x_base[y_phase[1]]) << 8) | 22'(y_phase[1])}),
    .sum    (gradient_sum),
    .carry  (gradient_carry)
  );

  assign y_lerp = y_sum + y_carry;
  assign gradient_x_y = gradient_sum + gradient_carry;

  always_ff @(posedge held2_clk) begin
    held2_y_lerp <= y_lerp[27:0];
    held2_gradient_x_y <= gradient_x_y[20:0];
  end

  tag_t               tag2;
  logic signed [27:0] s2_y_lerp;
  logic signed [28:0] s2_z_difference;
  logic signed [20:0] s2_gradient_x_base;
  logic signed [21:0] s2_gradient_x_difference;
  logic signed [20:0] s2_gradient_y_base;
  logic signed [21:0] s2_gradient_y_difference;
  logic [7:0]         s2_fraction_z;

  always_ff @(posedge stage2_clk) begin
    tag2 <= tag1;
    s2_y_lerp <= held2_y_lerp;
    s2_z_difference <= y_lerp;
    s2_gradient_x_base <= held2_gradient_x_y;
    s2_gradient_x_difference <= gradient_x_y;
    s2_gradient_y_base <= y_difference_first;
    s2_gradient_y_difference <= 22'(y_difference) - 22'(y_difference_first);
    s2_fraction_z <= s1_fraction_z;
  end

  // STAGE 3: Z LERPS
  // The distance multiplier is not shared and is read in phase 1 only. The
  // gradient multiplier takes gx in phase 0 and gy in phase 1.
  logic [35:0]        distance_sum;
  logic [35:0]        distance_carry;
  logic [35:0]        distance_lerp;
  logic signed [20:0] gradient_base;
  logic signed [21:0] gradient_difference;
  logic [28:0]        gradient_z_sum;
  logic [28:0]        gradient_z_carry;
  logic [28:0]        gradient_lerp;

  carry_save_multiplier #(
    .A_WIDTH (29),
    .B_WIDTH (9),
    .WIDTH   (36),
    .ADDENDS (1)
  ) u_distance_multiplier (
    .a      (s2_z_difference),
    .b      ({1'b0, s2_fraction_z}),
    .negate (1'b0),
    .addend ({36'd0, 36'(s2_y_lerp) << 8}),
    .sum    (distance_sum),
    .carry  (distance_carry)
  );

  assign distance_lerp = distance_sum + distance_carry;
  assign gradient_base = z_phase[0] ? s2_gradient_y_base : s2_gradient_x_base;
  assign gradient_difference[10:0] = z_phase[1] ? s2_gradient_y_difference[10:0] : s2_gradient_x_difference[10:0];
  assign gradient_difference[21:11] = z_phase[2] ? s2_gradient_y_difference[21:11] : s2_gradient_x_difference[21:11];

  carry_save_multiplier #(
    .A_WIDTH (22),
    .B_WIDTH (9),
    .WIDTH   (29),
    .ADDENDS (1)
  ) u_gradient_z_multiplier (
    .a      (gradient_difference),
    .b      ({1'b0, s2_fraction_z}),
    .negate (1'b0),
    .addend ({29'd0, 29'(gradient_base) << 8}),
    .sum    (gradient_z_sum),
    .carry  (gradient_z_carry)
  );

  assign gradient_lerp = gradient_z_sum + gradient_z_carry;

  logic signed [20:0] held3_gradient_x;

  always_ff @(posedge held3_clk) begin
    held3_gradient_x <= gradient_lerp[28:8];
  end

  tag_t               tag3;
  logic signed [19:0] s3_distance;
  logic signed [20:0] s3_gradient [3];

  always_ff @(posedge stage3_clk) begin
    tag3 <= tag2;
    s3_distance <= distance_lerp[35:16];
    s3_gradient[0] <= held3_gradient_x;
    s3_gradient[1] <= gradient_lerp[28:8];
    s3_gradient[2] <= s2_z_difference[28:8];
  end

  assign out_valid = valid3;
  assign out_first = tag3.first;
  assign out_last = tag3.last;
  assign out_range_error = tag3.range_error;
  assign out_walk_error = tag3.walk_error;
  assign out_reject = tag3.reject;
  assign out_lever = tag3.lever;
  assign out_distance = s3_distance;
  assign out_gradient = s3_gradient;

endmodule
