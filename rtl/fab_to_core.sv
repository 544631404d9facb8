// Four-phase crossings from the fabric to the core for pose commits and directory commands.
module fab_to_core
  import waiuku_pkg::*;
(
  input  logic        clk_fab,
  input  logic        reset_fab,
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        scan_en,

  // FABRIC SIDE
  input  logic        core_in_reset,
  input  logic        commit_start,
  input  pose_t       commit_next,
  output logic        commit_busy,
  output logic        commit_abort,
  input  logic        dir_start,
  input  logic        dir_write_next,
  input  logic        dir_table_next,
  input  logic [7:0]  dir_address_next,
  input  logic [63:0] dir_write_data_next,
  output logic        dir_busy,
  output logic        dir_abort,
  output logic        dir_read_valid,
  output logic [63:0] dir_read_result,

  // CORE SIDE
  output logic        commit_valid,
  output pose_t       commit_pose,
  output logic        dir_request,
  output logic        dir_write,
  output logic        dir_table,
  output logic [7:0]  dir_address,
  output logic [63:0] dir_write_data,
  input  logic        dir_done,
  input  logic [63:0] dir_read_data
);

  typedef struct packed {
    logic        write;
    logic        table_select;
    logic [7:0]  address;
    logic [63:0] data;
  } dir_command_t;

  pose_t        commit_transfer;
  dir_command_t directory_transfer;
  dir_command_t directory_command;      // core copy, data field also takes the read result
  logic         commit_request;
  logic         commit_request_seen;
  logic         commit_acknowledge;
  logic         commit_acknowledge_seen;
  logic         commit_done;
  logic         commit_take;
  logic         directory_request;
  logic         directory_request_seen;
  logic         directory_acknowledge;
  logic         directory_acknowledge_seen;
  logic         directory_done;
  logic         directory_take;
  logic         directory_finish;
  logic         directory_active;
  logic         directory_abandoned;

  // The synchronizers are not reset, so each side's view of the other is
  // already valid when its own reset ends.

  // FABRIC PAYLOAD
  // The transfer registers have no reset and their gates stay closed in reset,
  // so a reset leaves intact a payload that the core may still be sampling.
  logic commit_transfer_clk;
  logic directory_transfer_clk;

  clock_gate u_gate_commit_transfer (
    .clk         (clk_fab),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (commit_transfer_clk)
  );

  always_ff @(posedge commit_transfer_clk) begin
    commit_transfer <= commit_next;
  end

  clock_gate u_gate_directory_transfer (
    .clk         (clk_fab),
    .enable      (dir_start),
    .test_enable (scan_en),
    .gated_clk   (directory_transfer_clk)
  );

  always_ff @(posedge directory_transfer_clk) begin
    directory_transfer.write        <= dir_write_next;
    directory_transfer.table_select <= dir_table_next;
    directory_transfer.address      <= dir_address_next;
    directory_transfer.data         <= dir_write_data_next;
  end

  // FABRIC COMMIT HANDSHAKE
  // A request is raised only once the previous acknowledge is seen low
  sync_2ff u_sync_commit_acknowledge (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_seen)
  );

  assign commit_done  = commit_request & commit_acknowledge_seen;
  assign commit_abort = commit_busy & ~commit_done & core_in_reset;

  always_ff @(posedge clk_fab) begin
    if (reset_fab) begin
      commit_busy    <= 1'b0;
      commit_request <= 1'b0;
    end else if (!commit_busy) begin
      commit_busy <= commit_start;
    end else if (commit_done || commit_abort) begin
      commit_busy    <= 1'b0;
      commit_request <= 1'b0;
    end else if (!commit_acknowledge_seen) begin
      commit_request <= 1'b1;
    end
  end

  // FABRIC DIRECTORY HANDSHAKE
  sync_2ff u_sync_directory_acknowledge (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (directory_acknowledge),
    .data_out (directory_acknowledge_seen)
  );

  assign directory_done  = directory_request & directory_acknowledge_seen;
  assign dir_abort       = dir_busy & ~directory_done & core_in_reset;
  assign dir_read_valid  = directory_done & ~directory_transfer.write;
  assign dir_read_result = directory_command.data;

  always_ff @(posedge clk_fab) begin
    if (reset_fab) begin
      dir_busy          <= 1'b0;
      directory_request <= 1'b0;
    end else if (!dir_busy) begin
      dir_busy <= dir_start;
    end else if (directory_done || dir_abort) begin
      dir_busy          <= 1'b0;
      directory_request <= 1'b0;
    end else if (!directory_acknowledge_seen) begin
      directory_request <= 1'b1;
    end
  end

  // CORE COMMIT
  // The acknowledge follows the pulse, so a pulse that meets the first cycle of
  // a core reset is never acknowledged and the fabric counts the commit as aborted.
  logic commit_pose_clk;

  sync_2ff u_sync_commit_request (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (commit_request),
    .data_out (commit_request_seen)
  );

  assign commit_take = commit_request_seen & ~commit_acknowledge & ~commit_valid & ~reset_core;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      commit_acknowledge <= 1'b0;
      commit_valid       <= 1'b0;
    end else begin
      commit_valid <= commit_take;
      if (commit_valid) begin
        commit_acknowledge <= 1'b1;
      end else if (!commit_request_seen) begin
        commit_acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_gate_commit_pose (
    .clk         (clk_core),
    .enable      (commit_take),
    .test_enable (scan_en),
    .gated_clk   (commit_pose_clk)
  );

  always_ff @(posedge commit_pose_clk) begin
    commit_pose <= commit_transfer;
  end

  // CORE DIRECTORY COMMAND
  // A request that falls before dir_done was abandoned by a fabric reset. The
  // command still runs to dir_done and is not acknowledged, and a request seen
  // after that is a new one.
  logic directory_load;
  logic directory_command_clk;

  sync_2ff u_sync_directory_request (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (directory_request),
    .data_out (directory_request_seen)
  );

  assign directory_take   = directory_request_seen & ~directory_active & ~directory_acknowledge & ~reset_core;
  assign directory_finish = directory_active & dir_done;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      directory_active      <= 1'b0;
      directory_abandoned   <= 1'b0;
      directory_acknowledge <= 1'b0;
      dir_request           <= 1'b0;
    end else begin
      dir_request <= directory_take;
      if (directory_take) begin
        directory_active    <= 1'b1;
        directory_abandoned <= 1'b0;
      end else if (directory_finish) begin
        directory_active      <= 1'b0;
        directory_acknowledge <= directory_request_seen & ~directory_abandoned;
      end else if (directory_active && !directory_request_seen) begin
        directory_abandoned <= 1'b1;
      end else if (directory_acknowledge && !directory_request_seen) begin
        directory_acknowledge <= 1'b0;
      end
    end
  end

  assign directory_load = directory_take | (directory_finish & ~directory_command.write);

  clock_gate u_gate_directory_command (
    .clk         (clk_core),
    .enable      (directory_load),
    .test_enable (scan_en),
    .gated_clk   (directory_command_clk)
  );

  always_ff @(posedge directory_command_clk) begin
    if (directory_take) begin
      directory_command <= directory_transfer;
    end else begin
      directory_command.data <= dir_read_data;
    end
  end

  assign dir_write      = directory_command.write;
  assign dir_table      = directory_command.table_select;
  assign dir_address    = directory_command.address;
  assign dir_write_data = directory_command.data;

endmodule
