// CTRL crossing to the core, resent after every core reset.
module ctrl_crossing
  import waiuku_pkg::*;
(
  input  logic       clk_fab,
  input  logic       reset_fab,
  input  logic       clk_core,
  input  logic       reset_core,

  // FABRIC SIDE
  input  logic       core_in_reset,
  input  logic       keep_pose_next,
  input  logic [7:0] walk_limit_next,

  // CORE SIDE
  output logic       keep_pose,
  output logic [7:0] walk_limit
);

  logic [8:0] transfer;                 // no reset, sampled by the core
  logic       delivered;                // transfer is the value held in the core
  logic       request;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       send;

  // The synchronizers are not reset, so each side's view of the other is
  // already valid when its own reset ends.

  // FABRIC SIDE
  // Nothing is sent while the core is in reset, and the value is sent again
  // after it because the core copy returns to its reset value.
  assign send = ~request & ~acknowledge_seen & ~core_in_reset &
                (~delivered | transfer != {walk_limit_next, keep_pose_next});

  always_ff @(posedge clk_fab) begin
    if (send) begin
      transfer <= {walk_limit_next, keep_pose_next};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (reset_fab || core_in_reset) begin
      request   <= 1'b0;
      delivered <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request   <= 1'b0;
      delivered <= 1'b1;
    end
  end

  sync_2ff u_sync_ctrl_acknowledge (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // CORE SIDE
  sync_2ff u_sync_ctrl_request (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      acknowledge <= 1'b0;
      keep_pose   <= 1'b0;
      walk_limit  <= WALK_LIMIT_RESET;
    end else begin
      acknowledge <= request_seen;
      if (request_seen && !acknowledge) begin
        keep_pose  <= transfer[0];
        walk_limit <= transfer[8:1];
      end
    end
  end

endmodule
