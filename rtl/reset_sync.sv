// Reset synchronizer with registered unit copies and a test-mode bypass.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,            // ungated
  input  logic              reset_n,        // asynchronous port
  input  logic              test_mode,
  output logic [COPIES-1:0] reset
);

  logic              reset_n_synced;
  logic [COPIES-1:0] reset_copy;

  // SYNCHRONIZER
  sync_2ff u_sync_reset (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // UNIT COPIES
  always_ff @(posedge clk) begin
    reset_copy <= {COPIES{~reset_n_synced}};
  end

  // TEST BYPASS
  assign reset = test_mode ? {COPIES{~reset_n}} : reset_copy;

endmodule
