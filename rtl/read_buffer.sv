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
  logic [DEPTH-1:0]         next_head;
  logic [COUNT_BITS-1:0]    reserved;
  logic                     take;
  point_part_t              point_in;
  corner_part_t             corner_in;
  point_part_t              point_out;
  corner_part_t             corner_out;
  logic                     output_valid;
  logic                     output_load;
  point_part_t              output_point;
  corner_part_t             output_corner;
  logic                     output_clk;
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
    end else begin
      head <= next_head;
    end
  end

  assign next_head = take ? {head[DEPTH-2:0], head[DEPTH-1]} : head;

  always_comb begin
    point_out = '0;
    corner_out = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_head[i]) begin
        point_out = point_out | point_part[i];
        corner_out = corner_out | corner_part[i];
      end
    end
  end

  // OUTPUT REGISTER
  // The head entry is copied into a register, so the interpolator multiplies
  // straight from flops. A done entry never changes until it is taken, and
  // an entry completed in this cycle is copied one cycle later.
  assign output_load = take || !output_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= |(done & next_head);
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_point <= point_out;
    output_corner <= corner_out;
  end

  assign corner_valid = !reset && output_valid;
  assign corner_point.first = output_point.first;
  assign corner_point.last = output_point.last;
  assign corner_point.range_error = output_point.range_error;
  assign corner_point.walk_error = output_corner.walk_error;
  assign corner_point.reject = output_corner.reject;
  assign corner_point.lever = output_point.lever;
  assign corner_point.fraction = output_point.fraction;
  assign corner_point.corner = output_corner.corner;

endmodule
