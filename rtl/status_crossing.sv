// Status crossing: core counters, events and pose state mirrored to the fabric.
module status_crossing (
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        clk_fab,
  input  logic        reset_fab,
  input  logic        scan_en,

  // CORE SIDE
  input  logic        pose_loaded,
  input  logic        pass_done_event,
  input  logic        overflow_event,
  input  logic        walk_error_event,
  input  logic        fill_drop_event,

  // FABRIC SIDE
  input  logic        core_in_reset,     // synchronized to clk_fab
  output logic        fab_pose_loaded,
  output logic [15:0] fab_pass_count,
  output logic [15:0] fab_walk_errors,
  output logic [15:0] fab_fill_dropped,
  output logic        fab_overflow_event,
  output logic        fab_walk_error_event,
  output logic        fab_fill_lost_event
);

  typedef struct packed {
    logic        pose_loaded;
    logic [15:0] pass_count;
    logic [15:0] walk_errors;
    logic [15:0] fill_dropped;
    logic        overflow;
    logic        walk_error;
    logic        fill_lost;
  } snapshot_t;

  logic [15:0] pass_count;
  logic [15:0] walk_errors;
  logic [15:0] fill_dropped;
  logic [2:0]  events_pending;          // overflow, walk error, fill lost
  logic [2:0]  events_new;
  logic [2:0]  events_sent;
  snapshot_t   snapshot;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        fab_reset_seen;
  logic        load;
  logic        delivered;
  logic        take;

  // The synchronizers are not reset, so each side's view of the other is
  // already valid when its own reset ends.

  // CORE COUNTERS
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pass_count   <= '0;
      walk_errors  <= '0;
      fill_dropped <= '0;
    end else begin
      pass_count   <= pass_count + 16'(pass_done_event);
      walk_errors  <= walk_errors + 16'(walk_error_event);
      fill_dropped <= fill_dropped + 16'(fill_drop_event);
    end
  end

  // PENDING EVENTS
  // Events are cleared only once a snapshot holding them is acknowledged, and
  // a core reset clears neither them nor the handshake, so each event reaches
  // the fabric once. A fabric reset clears them because it clears the sticky
  // bits they would set.
  sync_2ff u_sync_fab_reset (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (reset_fab),
    .data_out (fab_reset_seen)
  );

  assign events_new  = reset_core ? 3'b000 : {overflow_event, walk_error_event, fill_drop_event};
  assign events_sent = delivered ? {snapshot.overflow, snapshot.walk_error, snapshot.fill_lost} : 3'b000;

  always_ff @(posedge clk_core) begin
    if (fab_reset_seen) begin
      events_pending <= 3'b000;
    end else begin
      events_pending <= (events_pending & ~events_sent) | events_new;
    end
  end

  // CORE SENDER
  // A snapshot is sent whenever the previous one is finished, so the fabric
  // copy follows the core within one round trip. The handshake runs on
  // through a core reset, so the fabric's acknowledge of a snapshot always
  // clears its events; only a fabric reset ends it.
  logic snapshot_clk;

  assign load      = ~request & ~acknowledge_seen & ~fab_reset_seen;
  assign delivered = request & acknowledge_seen;

  always_ff @(posedge clk_core) begin
    if (fab_reset_seen) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (delivered) begin
      request <= 1'b0;
    end
  end

  // Opened only between handshakes, when the fabric is not sampling
  clock_gate u_gate_snapshot (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot.pose_loaded  <= pose_loaded;
    snapshot.pass_count   <= pass_count;
    snapshot.walk_errors  <= walk_errors;
    snapshot.fill_dropped <= fill_dropped;
    snapshot.overflow     <= events_pending[2];
    snapshot.walk_error   <= events_pending[1];
    snapshot.fill_lost    <= events_pending[0];
  end

  sync_2ff u_sync_status_acknowledge (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // FABRIC RECEIVER
  logic mirror_clk;

  sync_2ff u_sync_status_request (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign take = request_seen & ~acknowledge;

  always_ff @(posedge clk_fab) begin
    if (reset_fab) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  clock_gate u_gate_mirror (
    .clk         (clk_fab),
    .enable      (take | reset_fab | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  // A core reset clears the pose and the core counters, so the mirror follows
  // at once instead of waiting for the first snapshot after the reset.
  always_ff @(posedge mirror_clk) begin
    if (reset_fab | core_in_reset) begin
      fab_pose_loaded  <= 1'b0;
      fab_pass_count   <= '0;
      fab_walk_errors  <= '0;
      fab_fill_dropped <= '0;
    end else begin
      fab_pose_loaded  <= snapshot.pose_loaded;
      fab_pass_count   <= snapshot.pass_count;
      fab_walk_errors  <= snapshot.walk_errors;
      fab_fill_dropped <= snapshot.fill_dropped;
    end
  end

  assign fab_overflow_event   = take & ~reset_fab & snapshot.overflow;
  assign fab_walk_error_event = take & ~reset_fab & snapshot.walk_error;
  assign fab_fill_lost_event  = take & ~reset_fab & snapshot.fill_lost;

endmodule
