// Resolves the brick keys of each point to pool slots, one key a cycle.
module brick_resolve
  import waiuku_pkg::*;
#(
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // POINT INPUT
  input  logic                  point_valid,
  output logic                  point_ready,
  input  voxel_point_t          point,
  output logic                  point_accept,
  input  logic                  buffer_space,
  input  logic [INDEX_BITS-1:0] buffer_index,
  input  logic                  hold,
  output logic                  idle,

  // RECENT-BRICK TABLE
  output logic [38:0]           key,
  input  logic                  table_hit,
  input  logic [4:0]            table_slot,
  output logic                  table_insert,

  // DIRECTORY WALK
  output logic                  walk_start,
  input  logic                  walk_done,
  input  logic                  walk_found,
  input  logic [4:0]            walk_slot,
  input  logic                  walk_timeout,

  // POINT QUEUE
  output logic                  push_valid,
  input  logic                  push_ready,
  output logic                  push_reject,
  output logic                  push_walk_error,
  output logic [INDEX_BITS-1:0] push_index,
  output logic [2:0][2:0]       push_offset,
  output logic [7:0][4:0]       push_slot
);

  typedef enum logic [1:0] {
    RESOLVE_IDLE,
    RESOLVE_LOOKUP,
    RESOLVE_WALK
  } resolve_state_t;

  resolve_state_t        state;
  logic                  reject;
  logic                  walk_error;
  logic [2:0]            brick;          // bit i selects the upper brick on axis i
  logic [2:0]            straddle;
  logic [2:0][12:0]      low_key;
  logic [2:0][12:0]      high_key;
  logic [2:0][2:0]       offset;
  logic [INDEX_BITS-1:0] index;
  logic [7:0][4:0]       slot;
  logic [2:0][12:0]      point_key;
  logic [2:0][2:0]       point_offset;
  logic [2:0]            next_brick;
  logic [38:0]           next_key;
  logic                  last_brick;
  logic                  lookup;
  logic                  walk_end;
  logic                  found;
  logic [4:0]            found_slot;
  logic                  missing;
  logic                  finish;
  logic                  advance;
  logic                  point_clk;
  logic                  key_clk;
  logic                  slot_clk;

  // ACCEPT
  assign idle = state == RESOLVE_IDLE;
  assign point_ready = !reset && idle && buffer_space && !hold;
  assign point_accept = point_valid && point_ready;

  // BRICK ORDER
  // The bricks of a point are the subsets of its straddle mask, visited in
  // increasing order, which is the order of the lowest corner touching each.
  assign next_brick = ((brick | ~straddle) + 3'd1) & straddle;
  assign last_brick = brick == straddle;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      next_key[13*i +: 13] = next_brick[i] ? high_key[i] : low_key[i];
    end
  end

  // LOOK-UP OUTCOME
  assign lookup = state == RESOLVE_LOOKUP && !reject;
  assign walk_end = state == RESOLVE_WALK && walk_done;
  assign found = (lookup && table_hit) || (walk_end && walk_found);
  assign found_slot = state == RESOLVE_WALK ? walk_slot : table_slot;
  assign missing = walk_end && !walk_found;
  assign finish = (state == RESOLVE_LOOKUP && (reject || (table_hit && last_brick))) || (walk_end && (missing || last_brick));
  assign advance = found && !last_brick;
  assign table_insert = walk_end && walk_found;

  // STATE
  // A point that cannot be pushed goes back to look-up, which repeats the
  // hit on its last brick or, once rejected, pushes it without a look-up.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESOLVE_IDLE;
      walk_start <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      case (state)
        RESOLVE_IDLE: begin
          if (point_accept) begin
            state <= RESOLVE_LOOKUP;
          end
        end
        RESOLVE_LOOKUP: begin
          if (finish) begin
            if (push_ready) begin
              state <= RESOLVE_IDLE;
            end
          end else if (!table_hit) begin
            state <= RESOLVE_WALK;
            walk_start <= 1'b1;
          end
        end
        default: begin
          if (walk_end) begin
            if (finish && push_ready) begin
              state <= RESOLVE_IDLE;
            end else begin
              state <= RESOLVE_LOOKUP;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reject <= 1'b0;
      walk_error <= 1'b0;
    end else if (point_accept) begin
      reject <= point.reject;
      walk_error <= 1'b0;
    end else if (missing) begin
      reject <= 1'b1;
      walk_error <= walk_timeout;
    end
  end

  // POINT KEYS
  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  assign point_key = {point.index[2][15:3], point.index[1][15:3], point.index[0][15:3]};
  assign point_offset = {point.index[2][2:0], point.index[1][2:0], point.index[0][2:0]};

  always_ff @(posedge point_clk) begin
    low_key <= point_key;
    offset <= point_offset;
    for (int i = 0; i < 3; i++) begin
      high_key[i] <= point_key[i] + 13'd1;
      straddle[i] <= point_offset[i] == 3'd7;
    end
    index <= buffer_index;
  end

  // CURRENT BRICK
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (point_accept | advance | reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (reset) begin
      brick <= '0;
    end else if (point_accept) begin
      brick <= '0;
      key <= point_key;
    end else begin
      brick <= next_brick;
      key <= next_key;
    end
  end

  // SLOTS
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (found | reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot[brick] <= found_slot;
  end

  // QUEUE ENTRY
  assign push_valid = finish && push_ready;
  assign push_reject = reject || missing;
  assign push_walk_error = walk_error || (missing && walk_timeout);
  assign push_index = index;
  assign push_offset = offset;

  always_comb begin
    push_slot = slot;
    if (found) begin
      push_slot[brick] = found_slot;
    end
  end

endmodule
