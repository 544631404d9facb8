// Waiuku-ICP block: core pipeline, fabric registers and crossings, NoC pass-through.
module waiuku_icp
  import waiuku_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                       clk_core,
  input  logic                       clk_fab,
  input  logic                       clk_noc,
  input  logic                       rst_core_n,
  input  logic                       rst_fab_n,

  // POINTS, FILL AND RESULTS
  input  logic                       pt_valid,
  output logic                       pt_ready,
  input  logic [63:0]                pt_data,
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [127:0]               fill_data,
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [63:0]                res_data,

  // AHB-LITE
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  // NOC
  input  logic [NOC_FLIT_BITS-1:0]   noc_flit_in,
  output logic [NOC_CREDIT_BITS-1:0] noc_credit_out,
  output logic [NOC_FLIT_BITS-1:0]   noc_flit_out,
  input  logic [NOC_CREDIT_BITS-1:0] noc_credit_in,

  // TEST
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // RESETS
  logic [1:0] reset_core;               // [0] pipeline, [1] crossings
  logic [1:0] reset_fab;                // [0] bus and registers, [1] crossings
  logic       core_in_reset;

  reset_sync #(.COPIES(2)) u_reset_core (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (reset_core)
  );

  reset_sync #(.COPIES(2)) u_reset_fab (
    .clk       (clk_fab),
    .reset_n   (rst_fab_n),
    .test_mode (test_mode),
    .reset     (reset_fab)
  );

  // Not reset, so CORE_RESET is already valid when the fabric reset ends
  sync_2ff u_sync_core_reset (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (reset_core[1]),
    .data_out (core_in_reset)
  );

  // CORE PIPELINE
  logic        commit_valid;
  pose_t       commit_pose;
  logic        keep_pose;
  logic [7:0]  walk_limit;
  logic        dir_request;
  logic        dir_write;
  logic        dir_table;
  logic [7:0]  dir_address;
  logic [63:0] dir_write_data;
  logic        dir_done;
  logic [63:0] dir_read_data;
  logic        pose_loaded;
  logic        pass_done_event;
  logic        overflow_event;
  logic        walk_error_event;
  logic        fill_drop_event;

  icp_core u_core (
    .clk              (clk_core),
    .reset            (reset_core[0]),
    .scan_en          (scan_en),
    .pt_valid         (pt_valid),
    .pt_ready         (pt_ready),
    .pt_data          (pt_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .commit_valid     (commit_valid),
    .commit_pose      (commit_pose),
    .keep_pose        (keep_pose),
    .walk_limit       (walk_limit),
    .dir_request      (dir_request),
    .dir_write        (dir_write),
    .dir_table        (dir_table),
    .dir_address      (dir_address),
    .dir_write_data   (dir_write_data),
    .dir_done         (dir_done),
    .dir_read_data    (dir_read_data),
    .pose_loaded      (pose_loaded),
    .pass_done_event  (pass_done_event),
    .overflow_event   (overflow_event),
    .walk_error_event (walk_error_event),
    .fill_drop_event  (fill_drop_event)
  );

  // AHB SLAVE
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_refused;

  ahb_slave u_bus (
    .clk               (clk_fab),
    .reset             (reset_fab[0]),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_refused    (access_refused)
  );

  // REGISTERS
  logic        fab_keep_pose;
  logic [7:0]  fab_walk_limit;
  logic        commit_start;
  pose_t       commit_next;
  logic        commit_busy;
  logic        commit_abort;
  logic        dir_start;
  logic        dir_write_next;
  logic        dir_table_next;
  logic [7:0]  dir_address_next;
  logic [63:0] dir_write_data_next;
  logic        dir_busy;
  logic        dir_abort;
  logic        dir_read_valid;
  logic [63:0] dir_read_result;
  logic        fab_pose_loaded;
  logic [15:0] fab_pass_count;
  logic [15:0] fab_walk_errors;
  logic [15:0] fab_fill_dropped;
  logic        fab_overflow_event;
  logic        fab_walk_error_event;
  logic        fab_fill_lost_event;

  fab_registers u_registers (
    .clk               (clk_fab),
    .reset             (reset_fab[0]),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_refused    (access_refused),
    .keep_pose         (fab_keep_pose),
    .walk_limit        (fab_walk_limit),
    .commit_start      (commit_start),
    .commit_pose       (commit_next),
    .commit_busy       (commit_busy),
    .commit_abort      (commit_abort),
    .dir_start         (dir_start),
    .dir_write         (dir_write_next),
    .dir_table         (dir_table_next),
    .dir_address       (dir_address_next),
    .dir_write_data    (dir_write_data_next),
    .dir_busy          (dir_busy),
    .dir_abort         (dir_abort),
    .dir_read_valid    (dir_read_valid),
    .dir_read_data     (dir_read_result),
    .core_in_reset     (core_in_reset),
    .pose_loaded       (fab_pose_loaded),
    .pass_count        (fab_pass_count),
    .walk_errors       (fab_walk_errors),
    .fill_dropped      (fab_fill_dropped),
    .walk_error_event  (fab_walk_error_event),
    .overflow_event    (fab_overflow_event),
    .fill_lost_event   (fab_fill_lost_event)
  );

  // CROSSINGS
  fab_to_core u_fab_to_core (
    .clk_fab             (clk_fab),
    .reset_fab           (reset_fab[1]),
    .clk_core            (clk_core),
    .reset_core          (reset_core[1]),
    .scan_en             (scan_en),
    .core_in_reset       (core_in_reset),
    .commit_start        (commit_start),
    .commit_next         (commit_next),
    .commit_busy         (commit_busy),
    .commit_abort        (commit_abort),
    .dir_start           (dir_start),
    .dir_write_next      (dir_write_next),
    .dir_table_next      (dir_table_next),
    .dir_address_next    (dir_address_next),
    .dir_write_data_next (dir_write_data_next),
    .dir_busy            (dir_busy),
    .dir_abort           (dir_abort),
    .dir_read_valid      (dir_read_valid),
    .dir_read_result     (dir_read_result),
    .commit_valid        (commit_valid),
    .commit_pose         (commit_pose),
    .dir_request         (dir_request),
    .dir_write           (dir_write),
    .dir_table           (dir_table),
    .dir_address         (dir_address),
    .dir_write_data      (dir_write_data),
    .dir_done            (dir_done),
    .dir_read_data       (dir_read_data)
  );

  ctrl_crossing u_ctrl (
    .clk_fab         (clk_fab),
    .reset_fab       (reset_fab[1]),
    .clk_core        (clk_core),
    .reset_core      (reset_core[1]),
    .core_in_reset   (core_in_reset),
    .keep_pose_next  (fab_keep_pose),
    .walk_limit_next (fab_walk_limit),
    .keep_pose       (keep_pose),
    .walk_limit      (walk_limit)
  );

  status_crossing u_status (
    .clk_core             (clk_core),
    .reset_core           (reset_core[1]),
    .clk_fab              (clk_fab),
    .reset_fab            (reset_fab[1]),
    .scan_en              (scan_en),
    .pose_loaded          (pose_loaded),
    .pass_done_event      (pass_done_event),
    .overflow_event       (overflow_event),
    .walk_error_event     (walk_error_event),
    .fill_drop_event      (fill_drop_event),
    .core_in_reset        (core_in_reset),
    .fab_pose_loaded      (fab_pose_loaded),
    .fab_pass_count       (fab_pass_count),
    .fab_walk_errors      (fab_walk_errors),
    .fab_fill_dropped     (fab_fill_dropped),
    .fab_overflow_event   (fab_overflow_event),
    .fab_walk_error_event (fab_walk_error_event),
    .fab_fill_lost_event  (fab_fill_lost_event)
  );

  // NOC PASS-THROUGH
  noc_pass u_noc (
    .clk        (clk_noc),
    .flit_in    (noc_flit_in),
    .flit_out   (noc_flit_out),
    .credit_in  (noc_credit_in),
    .credit_out (noc_credit_out)
  );

  // SCAN
  // Scan flops are swapped in and stitched by the physical flow
  assign scan_out = '0;

endmodule
