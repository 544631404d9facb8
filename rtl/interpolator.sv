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

  // Each weighted sum along an axis is 256*A + f*(B - A), which equals
  // (256 - f)*A + f*B. The 8-bit f is split into nibbles: the two partial
  // products are registered and added in the next stage.

  typedef struct packed {
    logic             first;
    logic             last;
    logic             range_error;
    logic             walk_error;
    logic             reject;
    logic [2:0][24:0] lever;
  } tag_t;

  logic advance;
  logic load [1:6];
  logic valid [1:6];
  logic stage_clk [1:6];
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;
  tag_t tag6;

  assign advance = !valid[6] | out_ready;
  assign in_ready = advance;
  assign load[1] = advance & in_valid;
  for (genvar s = 2; s <= 6; s++) begin : g_load
    assign load[s] = advance & valid[s-1];
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= 6; s++) begin
        valid[s] <= 1'b0;
      end
    end else if (advance) begin
      valid[1] <= in_valid;
      for (int s = 2; s <= 6; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // STAGE GATES
  for (genvar s = 1; s <= 6; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // STAGE 1: X DIFFERENCES AND WEIGHT CHECK
  // Index bc = b + 2c picks the x pair of corners 2bc and 2bc+1.
  logic signed [11:0] corner_distance [8];
  logic signed [12:0] x_difference [4];
  logic               weight_zero;
  tag_t               tag_in;

  always_comb begin
    weight_zero = 1'b0;
    for (int k = 0; k < 8; k++) begin
      corner_distance[k] = in_point.corner[k][15:4];
      if (in_point.corner[k][3:0] == 4'd0) begin
        weight_zero = 1'b1;
      end
    end
    for (int bc = 0; bc < 4; bc++) begin
      x_difference[bc] = 13'(corner_distance[2*bc+1]) - 13'(corner_distance[2*bc]);
    end
    tag_in.first = in_point.first;
    tag_in.last = in_point.last;
    tag_in.range_error = in_point.range_error;
    tag_in.walk_error = in_point.walk_error;
    tag_in.reject = in_point.reject | weight_zero;
    tag_in.lever = in_point.lever;
  end

  logic signed [11:0] s1_base [4];
  logic signed [12:0] s1_difference [4];
  logic signed [16:0] s1_low [4];
  logic signed [16:0] s1_high [4];
  logic [7:0]         s1_fraction [3];

  always_ff @(posedge stage_clk[1]) begin
    tag1 <= tag_in;
    for (int bc = 0; bc < 4; bc++) begin
      s1_base[bc] <= corner_distance[2*bc];
      s1_difference[bc] <= x_difference[bc];
      s1_low[bc] <= 17'(x_difference[bc] * signed'({1'b0, in_point.fraction[0][3:0]}));
      s1_high[bc] <= 17'(x_difference[bc] * signed'({1'b0, in_point.fraction[0][7:4]}));
    end
    for (int i = 0; i < 3; i++) begin
      s1_fraction[i] <= in_point.fraction[i];
    end
  end

  // STAGE 2: X LERP, Y PARTIALS OF THE X DIFFERENCE
  logic signed [20:0] x_lerp [4];
  logic signed [13:0] xy_difference [2];

  always_comb begin
    for (int bc = 0; bc < 4; bc++) begin
      x_lerp[bc] = (21'(s1_base[bc]) <<< 8) + 21'(s1_low[bc]) + (21'(s1_high[bc]) <<< 4);
    end
    for (int c = 0; c < 2; c++) begin
      xy_difference[c] = 14'(s1_difference[2*c+1]) - 14'(s1_difference[2*c]);
    end
  end

  logic signed [20:0] s2_x_lerp [4];
  logic signed [12:0] s2_base [2];
  logic signed [17:0] s2_low [2];
  logic signed [17:0] s2_high [2];
  logic [7:0]         s2_fraction_y;
  logic [7:0]         s2_fraction_z;

  always_ff @(posedge stage_clk[2]) begin
    tag2 <= tag1;
    s2_x_lerp <= x_lerp;
    for (int c = 0; c < 2; c++) begin
      s2_base[c] <= s1_difference[2*c];
      s2_low[c] <= 18'(xy_difference[c] * signed'({1'b0, s1_fraction[1][3:0]}));
      s2_high[c] <= 18'(xy_difference[c] * signed'({1'b0, s1_fraction[1][7:4]}));
    end
    s2_fraction_y <= s1_fraction[1];
    s2_fraction_z <= s1_fraction[2];
  end

  // STAGE 3: Y LERP OF THE X DIFFERENCE, Y PARTIALS OF THE X LERP
  logic signed [21:0] gradient_x_y [2];
  logic signed [21:0] lerp_difference [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      gradient_x_y[c] = (22'(s2_base[c]) <<< 8) + 22'(s2_low[c]) + (22'(s2_high[c]) <<< 4);
      lerp_difference[c] = 22'(s2_x_lerp[2*c+1]) - 22'(s2_x_lerp[2*c]);
    end
  end

  logic signed [21:0] s3_gradient_x_y [2];
  logic signed [20:0] s3_base [2];
  logic signed [21:0] s3_difference [2];
  logic signed [25:0] s3_low [2];
  logic signed [25:0] s3_high [2];
  logic [7:0]         s3_fraction_z;

  always_ff @(posedge stage_clk[3]) begin
    tag3 <= tag2;
    s3_gradient_x_y <= gradient_x_y;
    for (int c = 0; c < 2; c++) begin
      s3_base[c] <= s2_x_lerp[2*c];
      s3_difference[c] <= lerp_difference[c];
      s3_low[c] <= 26'(lerp_difference[c] * signed'({1'b0, s2_fraction_y[3:0]}));
      s3_high[c] <= 26'(lerp_difference[c] * signed'({1'b0, s2_fraction_y[7:4]}));
    end
    s3_fraction_z <= s2_fraction_z;
  end

  // STAGE 4: XY LERP, Z PARTIALS FOR GX AND GY
  logic signed [28:0] xy_lerp [2];
  logic signed [22:0] gradient_x_z_difference;
  logic signed [22:0] gradient_y_z_difference;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      xy_lerp[c] = (29'(s3_base[c]) <<< 8) + 29'(s3_low[c]) + (29'(s3_high[c]) <<< 4);
    end
    gradient_x_z_difference = 23'(s3_gradient_x_y[1]) - 23'(s3_gradient_x_y[0]);
    gradient_y_z_difference = 23'(s3_difference[1]) - 23'(s3_difference[0]);
  end

  logic signed [28:0] s4_xy_lerp [2];
  logic signed [21:0] s4_base_x;
  logic signed [26:0] s4_low_x;
  logic signed [26:0] s4_high_x;
  logic signed [21:0] s4_base_y;
  logic signed [26:0] s4_low_y;
  logic signed [26:0] s4_high_y;
  logic [7:0]         s4_fraction_z;

  always_ff @(posedge stage_clk[4]) begin
    tag4 <= tag3;
    s4_xy_lerp <= xy_lerp;
    s4_base_x <= s3_gradient_x_y[0];
    s4_low_x <= 27'(gradient_x_z_difference * signed'({1'b0, s3_fraction_z[3:0]}));
    s4_high_x <= 27'(gradient_x_z_difference * signed'({1'b0, s3_fraction_z[7:4]}));
    s4_base_y <= s3_difference[0];
    s4_low_y <= 27'(gradient_y_z_difference * signed'({1'b0, s3_fraction_z[3:0]}));
    s4_high_y <= 27'(gradient_y_z_difference * signed'({1'b0, s3_fraction_z[7:4]}));
    s4_fraction_z <= s3_fraction_z;
  end

  // STAGE 5: GRADIENT, Z PARTIALS OF THE XY LERP
  logic signed [29:0] gradient_x_sum;
  logic signed [29:0] gradient_y_sum;
  logic signed [29:0] gradient_z_sum;

  always_comb begin
    gradient_x_sum = (30'(s4_base_x) <<< 8) + 30'(s4_low_x) + (30'(s4_high_x) <<< 4);
    gradient_y_sum = (30'(s4_base_y) <<< 8) + 30'(s4_low_y) + (30'(s4_high_y) <<< 4);
    gradient_z_sum = 30'(s4_xy_lerp[1]) - 30'(s4_xy_lerp[0]);
  end

  logic signed [20:0] s5_gradient [3];
  logic signed [28:0] s5_base;
  logic signed [33:0] s5_low;
  logic signed [33:0] s5_high;

  always_ff @(posedge stage_clk[5]) begin
    tag5 <= tag4;
    s5_gradient[0] <= gradient_x_sum[28:8];
    s5_gradient[1] <= gradient_y_sum[28:8];
    s5_gradient[2] <= gradient_z_sum[28:8];
    s5_base <= s4_xy_lerp[0];
    s5_low <= 34'(gradient_z_sum * signed'({1'b0, s4_fraction_z[3:0]}));
    s5_high <= 34'(gradient_z_sum * signed'({1'b0, s4_fraction_z[7:4]}));
  end

  // STAGE 6: DISTANCE
  logic signed [36:0] distance_sum;

  assign distance_sum = (37'(s5_base) <<< 8) + 37'(s5_low) + (37'(s5_high) <<< 4);

  logic signed [19:0] s6_distance;
  logic signed [20:0] s6_gradient [3];

  always_ff @(posedge stage_clk[6]) begin
    tag6 <= tag5;
    s6_distance <= distance_sum[35:16];
    s6_gradient <= s5_gradient;
  end

  assign out_valid = valid[6];
  assign out_first = tag6.first;
  assign out_last = tag6.last;
  assign out_range_error = tag6.range_error;
  assign out_walk_error = tag6.walk_error;
  assign out_reject = tag6.reject;
  assign out_lever = tag6.lever;
  assign out_distance = s6_distance;
  assign out_gradient = s6_gradient;

endmodule
