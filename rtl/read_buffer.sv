// Read buffer with one place reserved for each point from resolve onward.
module read_buffer
  import waiuku_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // RESERVE
  input  logic                  accept,
  input  voxel_point_t          point,
  output logic                  space,
  output logic [INDEX_BITS-1:0] reserve_index,

  // COMPLETE
  input  logic                  complete,
  input  logic [INDEX_BITS-1:0] complete_index,
  input  logic                  complete_reject,
  input  logic                  complete_walk_error,
  input  logic [7:0][15:0]      complete_corner,

  // OUTPUT
  output logic                  corner_valid,
  input  logic                  corner_ready,
  output corner_point_t         corner_point
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic             first;
    logic             last;
    logic             range_error;
    logic [2:0][24:0] lever;
    logic [2:0][7:0]  fraction;
  } point_part_t;

  typedef struct packed {
    logic             walk_error;
    logic             reject;
    logic [7:0][15:0] corner;
  } corner_part_t;

  point_part_t [DEPTH-1:0]  point_part;
  corner_part_t [DEPTH-1:0] corner_part;
  logic [DEPTH-1:0]         done;
  logic [DEPTH-1:0]         head;          // one-hot read pointer
  logic [COUNT_BITS-1:0]    reserved;
  logic                     take;
  point_part_t              point_in;
  corner_part_t             corner_in;
  point_part_t              point_out;
  corner_part_t             corner_out;
  logic                     point_clk [DEPTH];
  logic                     corner_clk [DEPTH];

  // RESERVATION COUNT
  assign space = reserved != COUNT_BITS'(DEPTH);
  assign take = corner_valid && corner_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else if (accept && !take) begin
      reserved <= reserved + 1'b1;
    end else if (take && !accept) begin
      reserved <= reserved - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_index <= '0;
    end else if (accept) begin
      reserve_index <= reserve_index == INDEX_BITS'(DEPTH - 1) ? '0 : reserve_index + 1'b1;
    end
  end

  // ENTRIES
  // Point fields are written when the point is accepted, the corners when its
  // pool read completes.
  assign point_in.first = point.first;
  assign point_in.last = point.last;
  assign point_in.range_error = point.range_error;
  assign point_in.lever = point.lever;
  assign point_in.fraction = point.fraction;
  assign corner_in.walk_error = complete_walk_error;
  assign corner_in.reject = complete_reject;
  assign corner_in.corner = complete_corner;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    point_part_t  stored_point;
    corner_part_t stored_corner;

    clock_gate u_point_gate (
      .clk         (clk),
      .enable      ((accept && reserve_index == INDEX_BITS'(i)) | reset),
      .test_enable (scan_en),
      .gated_clk   (point_clk[i])
    );

    always_ff @(posedge point_clk[i]) begin
      stored_point <= point_in;
    end

    assign point_part[i] = stored_point;

    clock_gate u_corner_gate (
      .clk         (clk),
      .enable      ((complete && complete_index == INDEX_BITS'(i)) | reset),
      .test_enable (scan_en),
      .gated_clk   (corner_clk[i])
    );

    always_ff @(posedge corner_clk[i]) begin
      stored_corner <= corner_in;
    end

    assign corner_part[i] = stored_corner;

    always_ff @(posedge clk) begin
      if (reset) begin
        done[i] <= 1'b0;
      end else if (complete && complete_index == INDEX_BITS'(i)) begin
        done[i] <= 1'b1;
      end else if (take && head[i]) begin
        done[i] <= 1'b0;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
    end else if (take) begin
      head <= {head[DEPTH-2:0], head[DEPTH-1]};
    end
  end

  always_comb begin
    point_out = '0;
    corner_out = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        point_out = point_out | point_part[i];
        corner_out = corner_out | corner_part[i];
      end
    end
  end

  assign corner_valid = !reset && |(done & head);
  assign corner_point.first = point_out.first;
  assign corner_point.last = point_out.last;
  assign corner_point.range_error = point_out.range_error;
  assign corner_point.walk_error = corner_out.walk_error;
  assign corner_point.reject = corner_out.reject;
  assign corner_point.lever = point_out.lever;
  assign corner_point.fraction = point_out.fraction;
  assign corner_point.corner = corner_out.corner;

endmodule
