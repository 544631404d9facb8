// Directory chain walk and software commands on the two directory tables.
module directory_walk
  import waiuku_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // WALK
  input  logic        walk_start,
  input  logic [38:0] walk_key,
  input  logic [7:0]  walk_limit,
  output logic        walk_done,
  output logic        walk_found,
  output logic [4:0]  walk_slot,
  output logic        walk_timeout,

  // COMMANDS
  input  logic        dir_request,
  input  logic        dir_write,
  input  logic        dir_table,
  input  logic [7:0]  dir_address,
  input  logic [63:0] dir_write_data,
  output logic        dir_done,
  output logic [63:0] dir_read_data,
  input  logic        drained,          // no point before the pool read, no fill beat held
  output logic        command_hold,
  output logic        table_clear,

  // DIRECTORY MACROS
  output logic        dir0_enable,
  output logic        dir0_write,
  output logic [7:0]  dir0_address,
  output logic [63:0] dir0_write_data,
  input  logic [63:0] dir0_read_data,
  output logic        dir1_enable,
  output logic        dir1_clock_enable,
  output logic        dir1_write,
  output logic [7:0]  dir1_address,
  output logic [63:0] dir1_write_data,
  input  logic [63:0] dir1_read_data
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_ACCESS,
    COMMAND_RETURN
  } command_state_t;

  command_state_t state;
  logic           walk_active;
  logic           from_dir1;
  logic [7:0]     count;
  logic [7:0]     limit;
  logic [7:0]     limit_seen;
  logic           limit_change;
  logic           clear_pending;        // a limit change waits for the walk in flight
  logic [7:0]     hash;
  dir_entry_t     entry;
  logic           key_match;
  logic           chain_end;
  logic           limit_reached;
  logic           step;
  logic           finish;
  logic           access;
  logic           return_clk;

  // HEAD ADDRESS
  assign hash = walk_key[7:0] ^ walk_key[15:8] ^ walk_key[23:16] ^ walk_key[31:24] ^ {1'b0, walk_key[38:32]};

  // CHAIN STEP
  // The entry read in the previous cycle is compared and its next pointer goes
  // straight to the DIR1 pins, so this path runs from the macro outputs to the
  // macro inputs within one cycle.
  assign entry = from_dir1 ? dir_entry_t'(dir1_read_data) : dir_entry_t'(dir0_read_data);
  assign key_match = entry.valid && entry.key == walk_key;
  assign chain_end = !entry.valid || entry.last;
  assign limit_reached = count == limit;
  assign step = walk_active && !key_match && !chain_end && !limit_reached;
  assign finish = walk_active && !step;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      from_dir1 <= 1'b0;
      count <= '0;
      limit <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      from_dir1 <= 1'b0;
      count <= 8'd1;
      limit <= walk_limit == 8'd0 ? 8'd1 : walk_limit;
    end else if (step) begin
      from_dir1 <= 1'b1;
      count <= count + 8'd1;
    end else if (finish) begin
      walk_active <= 1'b0;
    end
  end

  // WALK OUTCOME
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_done <= 1'b0;
      walk_found <= 1'b0;
      walk_slot <= '0;
      walk_timeout <= 1'b0;
    end else begin
      walk_done <= finish;
      if (finish) begin
        walk_found <= key_match;
        walk_slot <= entry.slot;
        walk_timeout <= !key_match && !chain_end;
      end
    end
  end

  // COMMAND SEQUENCE
  // A command waits until resolve is empty and every earlier point has read
  // the pool, so the table clear and the macro write fall between two points.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COMMAND_IDLE;
      dir_done <= 1'b0;
    end else begin
      dir_done <= 1'b0;
      case (state)
        COMMAND_IDLE: begin
          if (dir_request) begin
            state <= COMMAND_DRAIN;
          end
        end
        COMMAND_DRAIN: begin
          if (drained && !walk_active) begin
            state <= COMMAND_ACCESS;
          end
        end
        COMMAND_ACCESS: begin
          if (dir_write) begin
            state <= COMMAND_IDLE;
            dir_done <= 1'b1;
          end else begin
            state <= COMMAND_RETURN;
          end
        end
        default: begin
          state <= COMMAND_IDLE;
          dir_done <= 1'b1;
        end
      endcase
    end
  end

  assign command_hold = state != COMMAND_IDLE;
  assign access = state == COMMAND_ACCESS;

  // TABLE CLEAR
  // A new WALK_LIMIT also clears the table, because a brick found under a
  // higher limit would otherwise keep hitting where a walk now ends early.
  // A walk in flight keeps the limit it started with, so the clear waits until
  // it has ended. The clear then falls in the cycle where resolve inserts the
  // walk's brick, and the table gives it priority over the insert.
  assign limit_change = walk_limit != limit_seen;

  always_ff @(posedge clk) begin
    limit_seen <= walk_limit;
    clear_pending <= walk_active && (clear_pending || limit_change);
  end

  assign table_clear = (access && dir_write) || (!walk_active && (clear_pending || limit_change));

  // READ DATA
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (state == COMMAND_RETURN | reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    dir_read_data <= dir_table ? dir1_read_data : dir0_read_data;
  end

  // MACRO PINS
  assign dir0_enable = !reset && (walk_start || (access && !dir_table));
  assign dir0_write = access && dir_write;
  assign dir0_address = access ? dir_address : hash;
  assign dir0_write_data = dir_write_data;

  assign dir1_enable = !reset && (step || (access && dir_table));
  // The step decision arrives late from the DIR0 or DIR1 outputs, so the
  // DIR1 clock runs in every walk cycle and in every command access.
  assign dir1_clock_enable = walk_active || access;
  assign dir1_write = access && dir_write;
  assign dir1_address = access ? dir_address : entry.next;
  assign dir1_write_data = dir_write_data;

endmodule
