// Corner address register, per-bank word and lane, and the un-permute of the lanes.
module corner_gather #(
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // POINT QUEUE
  input  logic                  queue_valid,
  output logic                  queue_pop,
  input  logic                  queue_reject,
  input  logic                  queue_walk_error,
  input  logic [INDEX_BITS-1:0] queue_index,
  input  logic [2:0][2:0]       queue_offset,
  input  logic [7:0][4:0]       queue_slot,

  // BANKS
  output logic                  read_request,
  output logic [7:0][7:0]       read_address,
  output logic [7:0][2:0]       read_lane,
  input  logic [7:0][15:0]      lane_data,
  output logic                  point_read,
  output logic                  empty,

  // READ BUFFER
  output logic                  complete,
  output logic [INDEX_BITS-1:0] complete_index,
  output logic                  complete_reject,
  output logic                  complete_walk_error,
  output logic [7:0][15:0]      complete_corner
);

  logic                       address_valid;
  logic                       address_reject;
  logic                       address_walk_error;
  logic [INDEX_BITS-1:0]      address_index;
  logic [2:0][2:0]            address_offset;
  logic [7:0][4:0]            address_slot;
  logic [2:0]                 offset_x;
  logic [2:0]                 offset_y;
  logic [2:0]                 offset_z;
  logic [2:0]                 parity;
  logic [2:0]                 straddle;
  logic [3:1]                 stage_valid;
  logic [3:1]                 stage_reject;
  logic [3:1]                 stage_walk_error;
  logic [3:1][2:0]            stage_parity;
  logic [3:1][INDEX_BITS-1:0] stage_index;
  logic                       address_clk;

  // CORNER ADDRESS REGISTER
  // The pool read never stalls, so the queue head is taken every cycle.
  assign queue_pop = queue_valid;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (queue_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_reject <= queue_reject;
    address_walk_error <= queue_walk_error;
    address_index <= queue_index;
    address_offset <= queue_offset;
    address_slot <= queue_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= queue_valid;
    end
  end

  // BANK WORD AND LANE
  // Bank j holds corner j ^ parity, where parity is the base voxel's
  // {z[0], y[0], x[0]}.
  assign offset_x = address_offset[0];
  assign offset_y = address_offset[1];
  assign offset_z = address_offset[2];
  assign parity = {offset_z[0], offset_y[0], offset_x[0]};
  assign straddle = {offset_z == 3'd7, offset_y == 3'd7, offset_x == 3'd7};

  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [2:0] corner;
    logic [2:0] brick;
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] z;

    assign corner = 3'(j) ^ parity;
    assign brick = corner & straddle;
    assign x = offset_x + {2'b00, corner[0]};
    assign y = offset_y + {2'b00, corner[1]};
    assign z = offset_z + {2'b00, corner[2]};
    assign read_address[j] = {address_slot[brick], z[2:1], y[2]};
    assign read_lane[j] = {y[1], x[2:1]};
  end

  assign read_request = address_valid && !address_reject;

  // READ PIPELINE TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], address_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_reject <= {stage_reject[2:1], address_reject};
    stage_walk_error <= {stage_walk_error[2:1], address_walk_error};
    stage_parity <= {stage_parity[2:1], parity};
    stage_index <= {stage_index[2:1], address_index};
  end

  assign point_read = stage_valid[1] && !stage_reject[1];
  assign empty = !address_valid && !stage_valid[1];

  // UN-PERMUTE
  // A rejected point read nothing, so its corners are given as zero.
  for (genvar k = 0; k < 8; k++) begin : g_corner
    assign complete_corner[k] = stage_reject[3] ? 16'd0 : lane_data[3'(k) ^ stage_parity[3]];
  end

  assign complete = stage_valid[3];
  assign complete_index = stage_index[3];
  assign complete_reject = stage_reject[3];
  assign complete_walk_error = stage_walk_error[3];

endmodule
