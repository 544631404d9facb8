// Pose transform from sensor coordinates to voxel index, fraction and lever arm.
module pose_transform
  import waiuku_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [48:0]  in_data,      // {last, z, y, x}
  input  pose_t        pose,         // active pose, switched by the head in stage 0
  output logic         out_valid,
  input  logic         out_ready,
  output voxel_point_t out_point
);

  localparam logic signed [28:0] V_MIN = -29'sd8388608;
  localparam logic signed [28:0] V_MAX = 29'sd8388351;
  localparam int SUM_BITS = 37;   // |R p + T| < 2^36

  // STAGE 0: POINT
  // A point stays two cycles. Phase 0 forms s[0] and the first two terms
  // of s[2], phase 1 forms s[1] and the rest of s[2], so five multipliers
  // serve the nine products.
  logic               valid0;
  logic               phase;
  logic               first0;
  logic               last0;
  logic signed [15:0] coord [3];
  logic               stage0_clk;

  // STAGE 1: SUMS IN CARRY-SAVE FORM
  logic                valid1;
  logic                first1;
  logic                last1;
  logic [SUM_BITS-1:0] sum_x0;     // s[0]
  logic [SUM_BITS-1:0] carry_x0;
  logic [SUM_BITS-1:0] sum_x1;     // s[1]
  logic [SUM_BITS-1:0] carry_x1;
  logic [SUM_BITS-1:0] sum_y;      // s[2], partial after phase 0
  logic [SUM_BITS-1:0] carry_y;
  logic                phase0_clk;
  logic                phase1_clk;
  logic                stage1_clk;

  // STAGE 2: OUTPUT
  logic                valid2;
  voxel_point_t        stage2_point;
  logic                stage2_clk;

  // SETTINGS THAT FOLLOW THE HEAD
  logic [2:0][23:0]    origin_copy;
  logic signed [26:0]  lever_high [3];   // ORIGIN + LEVER_LIMIT
  logic signed [26:0]  lever_low [3];    // ORIGIN - LEVER_LIMIT
  logic                copy_clk;

  logic move2;
  logic free1;
  logic step0;
  logic load0;
  logic done0;

  assign move2 = valid1 & (!valid2 | out_ready);
  assign free1 = !valid1 | move2;
  assign step0 = valid0 & free1;
  assign done0 = step0 & phase;
  assign in_ready = !valid0 | done0;
  assign load0 = in_valid & in_ready;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= 1'b0;
      phase <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      if (load0) begin
        valid0 <= 1'b1;
      end else if (done0) begin
        valid0 <= 1'b0;
      end
      if (step0) begin
        phase <= !phase;
      end
      if (done0) begin
        valid1 <= 1'b1;
      end else if (move2) begin
        valid1 <= 1'b0;
      end
      if (move2) begin
        valid2 <= 1'b1;
      end else if (out_ready) begin
        valid2 <= 1'b0;
      end
    end
  end

  // STAGE 0
  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (load0 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    first0 <= in_first;
    last0 <= in_data[48];
    coord[0] <= in_data[15:0];
    coord[1] <= in_data[31:16];
    coord[2] <= in_data[47:32];
  end

  // PRODUCTS
  logic [2:0][19:0]          x_rotation;
  logic [2:0][15:0]          x_coord;
  logic [1:0][SUM_BITS-1:0]  x_addend;
  logic [SUM_BITS-1:0]       x_sum;
  logic [SUM_BITS-1:0]       x_carry;
  logic [1:0][19:0]          y_rotation;
  logic [1:0][15:0]          y_coord;
  logic [2:0][SUM_BITS-1:0]  y_addend;
  logic [SUM_BITS-1:0]       y_sum;
  logic [SUM_BITS-1:0]       y_carry;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      x_rotation[j] = phase ? pose.rotation[3+j] : pose.rotation[j];
      x_coord[j] = coord[j];
    end
    x_addend[0] = SUM_BITS'(signed'(phase ? pose.translation[1] : pose.translation[0]));
    x_addend[1] = '0;

    y_rotation[0] = phase ? pose.rotation[8] : pose.rotation[6];
    y_rotation[1] = pose.rotation[7];
    y_coord[0] = phase ? coord[2] : coord[0];
    y_coord[1] = phase ? 16'd0 : coord[1];
    y_addend[0] = phase ? sum_y : SUM_BITS'(signed'(pose.translation[2]));
    y_addend[1] = phase ? carry_y : '0;
    y_addend[2] = '0;
  end

  carry_save_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (16),
    .WIDTH   (SUM_BITS),
    .TERMS   (3),
    .ADDENDS (1)
  ) u_x_products (
    .a      (x_rotation),
    .b      (x_coord),
    .negate (1'b0),
    .addend (x_addend),
    .sum    (x_sum),
    .carry  (x_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (16),
    .WIDTH   (SUM_BITS),
    .TERMS   (2),
    .ADDENDS (2)
  ) u_y_products (
    .a      (y_rotation),
    .b      (y_coord),
    .negate (1'b0),
    .addend (y_addend),
    .sum    (y_sum),
    .carry  (y_carry)
  );

  clock_gate u_phase0_gate (
    .clk         (clk),
    .enable      ((step0 & !phase) | reset),
    .test_enable (scan_en),
    .gated_clk   (phase0_clk)
  );

  always_ff @(posedge phase0_clk) begin
    sum_x0 <= x_sum;
    carry_x0 <= x_carry;
  end

  clock_gate u_phase1_gate (
    .clk         (clk),
    .enable      (done0 | reset),
    .test_enable (scan_en),
    .gated_clk   (phase1_clk)
  );

  always_ff @(posedge phase1_clk) begin
    sum_x1 <= x_sum;
    carry_x1 <= x_carry;
    first1 <= first0;
    last1 <= last0;
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (step0 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    sum_y <= y_sum;
    carry_y <= y_carry;
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((done0 & first0) | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    origin_copy <= pose.origin;
    for (int i = 0; i < 3; i++) begin
      lever_high[i] <= 27'(signed'(pose.origin[i])) + 27'(pose.lever_limit);
      lever_low[i] <= 27'(signed'(pose.origin[i])) - 27'(pose.lever_limit);
    end
  end

  // STAGE 1: VOXEL COORDINATE, RANGE AND LEVER CHECKS
  // The lever limit is checked on the voxel coordinate against bounds made once per pass, which keeps the
  // origin subtraction off the reject path. Both forms agree wherever the range check passes.
  logic [SUM_BITS-1:0] total [3];
  logic signed [28:0]  voxel [3];
  logic signed [24:0]  lever [3];
  voxel_point_t        next_point;
  logic                range_error;
  logic                lever_error;

  always_comb begin
    total[0] = sum_x0 + carry_x0;
    total[1] = sum_x1 + carry_x1;
    total[2] = sum_y + carry_y;
    range_error = 1'b0;
    lever_error = 1'b0;
    for (int i = 0; i < 3; i++) begin
      voxel[i] = total[i][SUM_BITS-1:8];
      lever[i] = 25'(voxel[i]) - 25'(signed'(origin_copy[i]));
      if (voxel[i] < V_MIN || voxel[i] > V_MAX) begin
        range_error = 1'b1;
      end
      if (30'(voxel[i]) > 30'(lever_high[i]) || 30'(voxel[i]) < 30'(lever_low[i])) begin
        lever_error = 1'b1;
      end
    end
    next_point.first = first1;
    next_point.last = last1;
    next_point.range_error = range_error;
    next_point.reject = range_error | lever_error;
    for (int i = 0; i < 3; i++) begin
      next_point.lever[i] = lever[i];
      next_point.fraction[i] = voxel[i][7:0];
      next_point.index[i] = voxel[i][23:8];
    end
  end

  // STAGE 2
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (move2 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_point <= next_point;
  end

  assign out_valid = valid2;
  assign out_point = stage2_point;

endmodule
