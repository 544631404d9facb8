// Interpolation, Jacobian and normal-equation totals of each pass, with the result link.
module normal_accumulate
  import waiuku_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           corner_valid,
  output logic           corner_ready,
  input  corner_point_t  corner_point,
  input  pass_settings_t head_settings,
  output logic           settings_taken,
  output logic           res_valid,
  input  logic           res_ready,
  output logic [63:0]    res_data,
  output logic           pass_done_event,
  output logic           overflow_event
);

  // INTERPOLATOR TO JACOBIAN
  logic                    sample_valid;
  logic                    sample_ready;
  logic                    sample_first;
  logic                    sample_last;
  logic                    sample_range_error;
  logic                    sample_walk_error;
  logic                    sample_reject;
  logic [2:0][24:0]        sample_lever;
  logic signed [19:0]      sample_distance;
  logic signed [20:0]      sample_gradient [3];

  // JACOBIAN TO ACCUMULATOR
  logic                    row_valid;
  logic                    row_ready;
  logic                    row_first;
  logic                    row_last;
  logic                    row_range_error;
  logic                    row_walk_error;
  logic                    row_reject;
  logic                    row_overflow;
  logic [15:0]             row_sequence;
  logic signed [21:0]      row_value [7];

  // ACCUMULATOR TO RESULT LINK
  logic                    pass_ready;
  logic [63:0]             total_first;
  logic                    total_shift;
  logic                    results_done;
  logic [31:0]             inlier_count;
  logic [31:0]             reject_count;
  logic                    flag_range;
  logic                    flag_walk;
  logic                    flag_overflow;
  logic [15:0]             pass_sequence;

  interpolator u_interpolator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (corner_valid),
    .in_ready        (corner_ready),
    .in_point        (corner_point),
    .out_valid       (sample_valid),
    .out_ready       (sample_ready),
    .out_first       (sample_first),
    .out_last        (sample_last),
    .out_range_error (sample_range_error),
    .out_walk_error  (sample_walk_error),
    .out_reject      (sample_reject),
    .out_lever       (sample_lever),
    .out_distance    (sample_distance),
    .out_gradient    (sample_gradient)
  );

  residual_jacobian u_jacobian (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (sample_valid),
    .in_ready        (sample_ready),
    .in_first        (sample_first),
    .in_last         (sample_last),
    .in_range_error  (sample_range_error),
    .in_walk_error   (sample_walk_error),
    .in_reject       (sample_reject),
    .in_lever        (sample_lever),
    .in_distance     (sample_distance),
    .in_gradient     (sample_gradient),
    .head_settings   (head_settings),
    .settings_taken  (settings_taken),
    .out_valid       (row_valid),
    .out_ready       (row_ready),
    .out_first       (row_first),
    .out_last        (row_last),
    .out_range_error (row_range_error),
    .out_walk_error  (row_walk_error),
    .out_reject      (row_reject),
    .out_overflow    (row_overflow),
    .out_sequence    (row_sequence),
    .out_value       (row_value)
  );

  mac_accumulator u_accumulator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (row_valid),
    .in_ready       (row_ready),
    .in_first       (row_first),
    .in_last        (row_last),
    .in_range_error (row_range_error),
    .in_walk_error  (row_walk_error),
    .in_reject      (row_reject),
    .in_overflow    (row_overflow),
    .in_sequence    (row_sequence),
    .in_value       (row_value),
    .pass_ready     (pass_ready),
    .total_first    (total_first),
    .total_shift    (total_shift),
    .results_done   (results_done),
    .inlier_count   (inlier_count),
    .reject_count   (reject_count),
    .flag_range     (flag_range),
    .flag_walk      (flag_walk),
    .flag_overflow  (flag_overflow),
    .pass_sequence  (pass_sequence)
  );

  result_output u_result (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pass_ready      (pass_ready),
    .total_first     (total_first),
    .total_shift     (total_shift),
    .results_done    (results_done),
    .inlier_count    (inlier_count),
    .reject_count    (reject_count),
    .flag_range      (flag_range),
    .flag_walk       (flag_walk),
    .flag_overflow   (flag_overflow),
    .pass_sequence   (pass_sequence),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .pass_done_event (pass_done_event),
    .overflow_event  (overflow_event)
  );

endmodule
