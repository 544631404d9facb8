// Brick look-up, pool read and brick fill between the transform and the interpolator.
module voxel_fetch
  import waiuku_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           point_valid,
  output logic           point_ready,
  input  voxel_point_t   point,
  output logic           corner_valid,
  input  logic           corner_ready,
  output corner_point_t  corner_point,
  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [127:0]   fill_data,
  input  logic           dir_request,
  input  logic           dir_write,
  input  logic           dir_table,
  input  logic [7:0]     dir_address,
  input  logic [63:0]    dir_write_data,
  output logic           dir_done,
  output logic [63:0]    dir_read_data,
  input  logic [7:0]     walk_limit,
  output logic           walk_error_event,
  output logic           fill_drop_event
);

  // One buffer place for each point that can be in resolve, in the queue, in
  // the corner address register and in the three read stages behind it.
  localparam int QUEUE_DEPTH = 1;
  localparam int BUFFER_DEPTH = 1 + QUEUE_DEPTH + 4;
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int ENTRY_BITS = 2 + INDEX_BITS + 9 + 40;

  // RESOLVE AND BUFFER RESERVATION
  logic                  point_accept;
  logic                  buffer_space;
  logic [INDEX_BITS-1:0] reserve_index;
  logic                  command_hold;
  logic                  resolve_idle;
  logic [38:0]           key;
  logic                  table_hit;
  logic [4:0]            table_slot;
  logic                  table_insert;
  logic                  table_clear;
  logic                  walk_start;
  logic                  walk_done;
  logic                  walk_found;
  logic [4:0]            walk_slot;
  logic                  walk_timeout;
  logic                  push_valid;
  logic                  push_ready;
  logic                  push_reject;
  logic                  push_walk_error;
  logic [INDEX_BITS-1:0] push_index;
  logic [2:0][2:0]       push_offset;
  logic [7:0][4:0]       push_slot;

  brick_resolve #(
    .INDEX_BITS (INDEX_BITS)
  ) u_resolve (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .point_valid     (point_valid),
    .point_ready     (point_ready),
    .point           (point),
    .point_accept    (point_accept),
    .buffer_space    (buffer_space),
    .buffer_index    (reserve_index),
    .hold            (command_hold),
    .idle            (resolve_idle),
    .key             (key),
    .table_hit       (table_hit),
    .table_slot      (table_slot),
    .table_insert    (table_insert),
    .walk_start      (walk_start),
    .walk_done       (walk_done),
    .walk_found      (walk_found),
    .walk_slot       (walk_slot),
    .walk_timeout    (walk_timeout),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_reject     (push_reject),
    .push_walk_error (push_walk_error),
    .push_index      (push_index),
    .push_offset     (push_offset),
    .push_slot       (push_slot)
  );

  recent_brick_table u_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .key         (key),
    .hit         (table_hit),
    .hit_slot    (table_slot),
    .insert      (table_insert),
    .insert_slot (walk_slot),
    .clear       (table_clear)
  );

  // DIRECTORY
  logic        drained;
  logic        dir0_enable;
  logic        dir0_write;
  logic [7:0]  dir0_address;
  logic [63:0] dir0_write_data;
  logic [63:0] dir0_read_data;
  logic        dir1_enable;
  logic        dir1_clock_enable;
  logic        dir1_write;
  logic [7:0]  dir1_address;
  logic [63:0] dir1_write_data;
  logic [63:0] dir1_read_data;
  logic        queue_valid;
  logic        gather_empty;
  logic        fill_idle;

  assign drained = resolve_idle && !queue_valid && gather_empty && fill_idle;

  directory_walk u_walk (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .walk_start        (walk_start),
    .walk_key          (key),
    .walk_limit        (walk_limit),
    .walk_done         (walk_done),
    .walk_found        (walk_found),
    .walk_slot         (walk_slot),
    .walk_timeout      (walk_timeout),
    .dir_request       (dir_request),
    .dir_write         (dir_write),
    .dir_table         (dir_table),
    .dir_address       (dir_address),
    .dir_write_data    (dir_write_data),
    .dir_done          (dir_done),
    .dir_read_data     (dir_read_data),
    .drained           (drained),
    .command_hold      (command_hold),
    .table_clear       (table_clear),
    .dir0_enable       (dir0_enable),
    .dir0_write        (dir0_write),
    .dir0_address      (dir0_address),
    .dir0_write_data   (dir0_write_data),
    .dir0_read_data    (dir0_read_data),
    .dir1_enable       (dir1_enable),
    .dir1_clock_enable (dir1_clock_enable),
    .dir1_write        (dir1_write),
    .dir1_address      (dir1_address),
    .dir1_write_data   (dir1_write_data),
    .dir1_read_data    (dir1_read_data)
  );

  assign walk_error_event = walk_done && walk_timeout;

  sram_256x64 u_dir0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (dir0_enable),
    .enable       (dir0_enable),
    .write        (dir0_write),
    .address      (dir0_address),
    .write_data   (dir0_write_data),
    .read_data    (dir0_read_data)
  );

  sram_256x64 u_dir1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (dir1_clock_enable),
    .enable       (dir1_enable),
    .write        (dir1_write),
    .address      (dir1_address),
    .write_data   (dir1_write_data),
    .read_data    (dir1_read_data)
  );

  // POINT QUEUE
  logic                  queue_pop;
  logic [ENTRY_BITS-1:0] queue_data;
  logic                  queue_reject;
  logic                  queue_walk_error;
  logic [INDEX_BITS-1:0] queue_index;
  logic [2:0][2:0]       queue_offset;
  logic [7:0][4:0]       queue_slot;

  point_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  ({push_reject, push_walk_error, push_index, push_offset, push_slot}),
    .pop_valid  (queue_valid),
    .pop        (queue_pop),
    .pop_data   (queue_data)
  );

  assign {queue_reject, queue_walk_error, queue_index, queue_offset, queue_slot} = queue_data;

  // CORNER GATHER
  logic                  read_request;
  logic [7:0][7:0]       read_address;
  logic [7:0][2:0]       read_lane;
  logic [7:0][15:0]      lane_data;
  logic                  point_read;
  logic                  complete;
  logic [INDEX_BITS-1:0] complete_index;
  logic                  complete_reject;
  logic                  complete_walk_error;
  logic [7:0][15:0]      complete_corner;

  corner_gather #(
    .INDEX_BITS (INDEX_BITS)
  ) u_gather (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .queue_valid         (queue_valid),
    .queue_pop           (queue_pop),
    .queue_reject        (queue_reject),
    .queue_walk_error    (queue_walk_error),
    .queue_index         (queue_index),
    .queue_offset        (queue_offset),
    .queue_slot          (queue_slot),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_lane           (read_lane),
    .lane_data           (lane_data),
    .point_read          (point_read),
    .empty               (gather_empty),
    .complete            (complete),
    .complete_index      (complete_index),
    .complete_reject     (complete_reject),
    .complete_walk_error (complete_walk_error),
    .complete_corner     (complete_corner)
  );

  // BRICK FILL
  logic [7:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  brick_fill u_fill (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .hold            (command_hold),
    .point_read      (point_read),
    .idle            (fill_idle),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .fill_drop_event (fill_drop_event)
  );

  // POOL BANKS
  bank_read u_bank0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[0]),
    .read_lane    (read_lane[0]),
    .fill_write   (write_bank[0]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[0])
  );

  bank_read u_bank1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[1]),
    .read_lane    (read_lane[1]),
    .fill_write   (write_bank[1]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[1])
  );

  bank_read u_bank2 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[2]),
    .read_lane    (read_lane[2]),
    .fill_write   (write_bank[2]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[2])
  );

  bank_read u_bank3 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[3]),
    .read_lane    (read_lane[3]),
    .fill_write   (write_bank[3]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[3])
  );

  bank_read u_bank4 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[4]),
    .read_lane    (read_lane[4]),
    .fill_write   (write_bank[4]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[4])
  );

  bank_read u_bank5 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[5]),
    .read_lane    (read_lane[5]),
    .fill_write   (write_bank[5]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[5])
  );

  bank_read u_bank6 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[6]),
    .read_lane    (read_lane[6]),
    .fill_write   (write_bank[6]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[6])
  );

  bank_read u_bank7 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address[7]),
    .read_lane    (read_lane[7]),
    .fill_write   (write_bank[7]),
    .fill_address (write_address),
    .fill_data    (write_data),
    .lane_data    (lane_data[7])
  );

  // READ BUFFER
  read_buffer #(
    .DEPTH      (BUFFER_DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .accept              (point_accept),
    .point               (point),
    .space               (buffer_space),
    .reserve_index       (reserve_index),
    .complete            (complete),
    .complete_index      (complete_index),
    .complete_reject     (complete_reject),
    .complete_walk_error (complete_walk_error),
    .complete_corner     (complete_corner),
    .corner_valid        (corner_valid),
    .corner_ready        (corner_ready),
    .corner_point        (corner_point)
  );

endmodule
