// Core-clock pipeline: transform, brick look-up and pool read, normal equations.
module icp_core
  import waiuku_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // POINT, FILL AND RESULT LINKS
  input  logic           pt_valid,
  output logic           pt_ready,
  input  logic [63:0]    pt_data,
  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [127:0]   fill_data,
  output logic           res_valid,
  input  logic           res_ready,
  output logic [63:0]    res_data,

  // FROM THE FABRIC CROSSINGS
  input  logic           commit_valid,
  input  pose_t          commit_pose,
  input  logic           keep_pose,
  input  logic [7:0]     walk_limit,
  input  logic           dir_request,
  input  logic           dir_write,
  input  logic           dir_table,
  input  logic [7:0]     dir_address,
  input  logic [63:0]    dir_write_data,
  output logic           dir_done,
  output logic [63:0]    dir_read_data,

  // STATUS
  output logic           pose_loaded,
  output logic           pass_done_event,
  output logic           overflow_event,
  output logic           walk_error_event,
  output logic           fill_drop_event
);

  logic           point_valid;
  logic           point_ready;
  voxel_point_t   point;
  logic           corner_valid;
  logic           corner_ready;
  corner_point_t  corner_point;
  pass_settings_t head_settings;
  logic           settings_taken;

  point_front u_front (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_data        (pt_data),
    .commit_valid   (commit_valid),
    .commit_pose    (commit_pose),
    .keep_pose      (keep_pose),
    .pose_loaded    (pose_loaded),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point          (point),
    .head_settings  (head_settings),
    .settings_taken (settings_taken)
  );

  voxel_fetch u_fetch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .point_valid      (point_valid),
    .point_ready      (point_ready),
    .point            (point),
    .corner_valid     (corner_valid),
    .corner_ready     (corner_ready),
    .corner_point     (corner_point),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .dir_request      (dir_request),
    .dir_write        (dir_write),
    .dir_table        (dir_table),
    .dir_address      (dir_address),
    .dir_write_data   (dir_write_data),
    .dir_done         (dir_done),
    .dir_read_data    (dir_read_data),
    .walk_limit       (walk_limit),
    .walk_error_event (walk_error_event),
    .fill_drop_event  (fill_drop_event)
  );

  normal_accumulate u_accumulate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .corner_valid    (corner_valid),
    .corner_ready    (corner_ready),
    .corner_point    (corner_point),
    .head_settings   (head_settings),
    .settings_taken  (settings_taken),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .pass_done_event (pass_done_event),
    .overflow_event  (overflow_event)
  );

endmodule
