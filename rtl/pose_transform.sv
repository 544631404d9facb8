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

  localparam logic signed [30:0] V_MIN = -31'sd8388608;
  localparam logic signed [30:0] V_MAX = 31'sd8388351;

  logic advance;

  // STAGE 0: POINT
  logic                    stage0_valid;
  logic                    stage0_first;
  logic                    stage0_last;
  logic signed [15:0]      stage0_coord [3];
  logic                    stage0_clk;

  // STAGE 1: PARTIAL SUMS
  logic                    stage1_valid;
  logic                    stage1_first;
  logic                    stage1_last;
  logic signed [33:0]      stage1_low [3];   // sum of p * R[9:0], plus T
  logic signed [27:0]      stage1_high [3];  // sum of p * R[19:10]
  logic                    stage1_clk;

  // STAGE 2: VOXEL COORDINATE AND LEVER
  logic                    stage2_valid;
  logic                    stage2_first;
  logic                    stage2_last;
  logic signed [30:0]      stage2_voxel [3];
  logic signed [24:0]      stage2_lever [3];
  logic                    stage2_clk;

  // STAGE 3: OUTPUT
  logic                    stage3_valid;
  voxel_point_t            stage3_point;
  logic                    stage3_clk;

  // SETTINGS THAT FOLLOW THE HEAD
  logic [2:0][23:0]        origin_copy;
  logic [23:0]             limit_copy1;
  logic [23:0]             limit_copy2;
  logic                    copy1_clk;
  logic                    copy2_clk;

  logic load0;
  logic load1;
  logic load2;
  logic load3;
  logic head_to_1;
  logic head_to_2;

  assign advance = !stage3_valid | out_ready;
  assign in_ready = advance;
  assign load0 = advance & in_valid;
  assign load1 = advance & stage0_valid;
  assign load2 = advance & stage1_valid;
  assign load3 = advance & stage2_valid;
  assign head_to_1 = load1 & stage0_first;
  assign head_to_2 = load2 & stage1_first;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage0_valid <= in_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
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
    stage0_first <= in_first;
    stage0_last <= in_data[48];
    stage0_coord[0] <= in_data[15:0];
    stage0_coord[1] <= in_data[31:16];
    stage0_coord[2] <= in_data[47:32];
  end

  // STAGE 1
  // R is split at bit 10 so that each half multiplier and its sum fit one
  // stage. The halves are joined in stage 2.
  logic signed [33:0] low_sum [3];
  logic signed [27:0] high_sum [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      low_sum[i] = 34'(signed'(pose.translation[i]));
      high_sum[i] = '0;
      for (int j = 0; j < 3; j++) begin
        low_sum[i] = low_sum[i] + 34'(stage0_coord[j] * signed'({1'b0, pose.rotation[3*i+j][9:0]}));
        high_sum[i] = high_sum[i] + 28'(stage0_coord[j] * signed'(pose.rotation[3*i+j][19:10]));
      end
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (load1 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_first <= stage0_first;
    stage1_last <= stage0_last;
    stage1_low <= low_sum;
    stage1_high <= high_sum;
  end

  clock_gate u_copy1_gate (
    .clk         (clk),
    .enable      (head_to_1 | reset),
    .test_enable (scan_en),
    .gated_clk   (copy1_clk)
  );

  always_ff @(posedge copy1_clk) begin
    origin_copy <= pose.origin;
    limit_copy1 <= pose.lever_limit;
  end

  // STAGE 2
  logic signed [38:0] scaled [3];
  logic signed [39:0] shifted_lever [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = (39'(stage1_high[i]) <<< 10) + 39'(stage1_low[i]);
      shifted_lever[i] = 40'(scaled[i]) - (40'(signed'(origin_copy[i])) <<< 8);
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (load2 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    for (int i = 0; i < 3; i++) begin
      stage2_voxel[i] <= scaled[i][38:8];
      stage2_lever[i] <= shifted_lever[i][32:8];
    end
  end

  clock_gate u_copy2_gate (
    .clk         (clk),
    .enable      (head_to_2 | reset),
    .test_enable (scan_en),
    .gated_clk   (copy2_clk)
  );

  always_ff @(posedge copy2_clk) begin
    limit_copy2 <= limit_copy1;
  end

  // STAGE 3: RANGE AND LEVER CHECKS
  voxel_point_t next_point;
  logic         range_error;
  logic         lever_error;

  always_comb begin
    range_error = 1'b0;
    lever_error = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (stage2_voxel[i] < V_MIN || stage2_voxel[i] > V_MAX) begin
        range_error = 1'b1;
      end
      if (26'(stage2_lever[i]) > signed'({2'b00, limit_copy2})) begin
        lever_error = 1'b1;
      end
      if (26'(stage2_lever[i]) + signed'({2'b00, limit_copy2}) < 26'sd0) begin
        lever_error = 1'b1;
      end
    end
    next_point.first = stage2_first;
    next_point.last = stage2_last;
    next_point.range_error = range_error;
    next_point.reject = range_error | lever_error;
    for (int i = 0; i < 3; i++) begin
      next_point.lever[i] = stage2_lever[i];
      next_point.fraction[i] = stage2_voxel[i][7:0];
      next_point.index[i] = stage2_voxel[i][23:8];
    end
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (load3 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_point <= next_point;
  end

  assign out_valid = stage3_valid;
  assign out_point = stage3_point;

endmodule
