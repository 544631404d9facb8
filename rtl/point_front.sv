// Point input, pose transform and the choice of pose for each pass.
module point_front
  import waiuku_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           pt_valid,
  output logic           pt_ready,
  input  logic [63:0]    pt_data,
  input  logic           commit_valid,
  input  pose_t          commit_pose,
  input  logic           keep_pose,
  output logic           pose_loaded,
  output logic           point_valid,
  input  logic           point_ready,
  output voxel_point_t   point,
  output pass_settings_t head_settings,
  input  logic           settings_taken
);

  logic        input_valid;
  logic        input_ready;
  logic        input_first;
  logic [48:0] input_data;
  logic        transform_ready;

  // POSE STATE
  logic  pending_valid;         // commit_pose holds a pose not yet used
  logic  active_valid;
  logic  settings_waiting;      // head settings not yet copied downstream
  pose_t active_pose;
  logic  active_clk;

  logic  pose_ready;
  logic  take;
  logic  take_head;
  logic  switch_pose;

  // A head needs a pose, and the previous head must have handed its settings
  // on, so that a short pass never sees the settings of the next one.
  assign pose_ready = (pending_valid | (keep_pose & active_valid)) & !settings_waiting;
  assign input_ready = transform_ready & (!input_first | pose_ready);
  assign take = input_valid & input_ready;
  assign take_head = take & input_first;
  assign switch_pose = take_head & pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      active_valid <= 1'b0;
      settings_waiting <= 1'b0;
      pose_loaded <= 1'b0;
    end else begin
      if (switch_pose) begin
        pending_valid <= 1'b0;
      end else if (commit_valid) begin
        pending_valid <= 1'b1;
      end
      if (switch_pose) begin
        active_valid <= 1'b1;
      end
      if (take_head) begin
        settings_waiting <= 1'b1;
      end else if (settings_taken) begin
        settings_waiting <= 1'b0;
      end
      pose_loaded <= active_valid | pending_valid | commit_valid;
    end
  end

  point_input u_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .pose_ready (pose_ready),
    .out_valid  (input_valid),
    .out_ready  (input_ready),
    .out_first  (input_first),
    .out_data   (input_data)
  );

  // ACTIVE POSE
  // commit_pose holds its value until the next commit, so it serves as the
  // pending pose. A commit that arrives in the cycle a head takes the pending
  // pose is used by that head and is not kept as pending.
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (switch_pose | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_pose <= commit_pose;
  end

  assign head_settings.sequence_number = active_pose.sequence_number;
  assign head_settings.j_shift = active_pose.j_shift;
  assign head_settings.max_residual = active_pose.max_residual;

  // TRANSFORM
  pose_transform u_transform (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (take),
    .in_ready  (transform_ready),
    .in_first  (input_first),
    .in_data   (input_data),
    .pose      (active_pose),
    .out_valid (point_valid),
    .out_ready (point_ready),
    .out_point (point)
  );

endmodule
