`timescale 1ns / 1ps

module withdrawn_point_tb;
  import waiuku_pkg::*;

  // REGISTERS
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_T0 = 12'h01C;

  // Translation at the top of its range: every point is rejected with RANGE before any look-up,
  // so the passes need neither directory nor bricks.
  localparam logic [31:0] FAR_TRANSLATION = 32'h7FFF_FFFF;
  localparam logic [63:0] LONE_POINT = 64'h0001_0000_0000_0000;     // (0, 0, 0) with LAST
  localparam int OFFER_CYCLES = 20;
  localparam int WAIT_LIMIT = 20000;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime NOC_PERIOD = 1.0;
  localparam realtime FAB_DRIVE = 0.25;
  localparam realtime FAB_SAMPLE = 2.25;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [63:0] pt_data = '0;
  logic fill_ready;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [NOC_CREDIT_BITS-1:0] noc_credit_out;
  logic [NOC_FLIT_BITS-1:0] noc_flit_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  waiuku_icp dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_noc(clk_noc),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(128'd0),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .noc_flit_in('0),
    .noc_credit_out(noc_credit_out),
    .noc_flit_out(noc_flit_out),
    .noc_credit_in('0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  realtime core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    #0.31;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.47;
    forever begin
      clk_noc = 1'b1;
      #(NOC_PERIOD / 2.0);
      clk_noc = 1'b0;
      #(NOC_PERIOD / 2.0);
    end
  end

  initial begin
    #0.9;
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // FAILURE
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    #200000;
    fail("watchdog: run longer than 200 us");
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    @(posedge clk_fab);
    #FAB_DRIVE;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge clk_fab);
    #FAB_DRIVE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    waits = 0;
    forever begin
      #(FAB_SAMPLE - FAB_DRIVE);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > 64) fail($sformatf("transfer to %h held for 64 wait states", address));
      @(posedge clk_fab);
      #FAB_DRIVE;
    end
    if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response to %h", address));
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  // CORE SIDE
  task automatic core_drive_edge();
    @(posedge clk_core);
    #(core_period * 0.1);
  endtask

  task automatic offer_until_taken(input logic [63:0] data);
    int cycles;
    core_drive_edge();
    pt_valid = 1'b1;
    pt_data = data;
    cycles = 0;
    forever begin
      #(core_period * 0.8);
      if (pt_ready === 1'b1) break;
      cycles++;
      if (cycles > WAIT_LIMIT) fail("point not taken");
      core_drive_edge();
    end
    core_drive_edge();
    pt_valid = 1'b0;
  endtask

  task automatic check_pass(input int pass_number, input bit withdrawn);
    logic [63:0] beats [30];
    logic [63:0] expected;
    int cycles;
    core_drive_edge();
    res_ready = 1'b1;
    for (int beat = 0; beat < 30; beat++) begin
      cycles = 0;
      forever begin
        #(core_period * 0.8);
        if (res_valid === 1'b1) break;
        cycles++;
        if (cycles > WAIT_LIMIT) fail($sformatf("pass %0d: beat %0d never came", pass_number, beat));
        core_drive_edge();
      end
      beats[beat] = res_data;
      core_drive_edge();
    end
    res_ready = 1'b0;
    for (int beat = 0; beat < 28; beat++)
      if (beats[beat] !== 64'd0) fail($sformatf("pass %0d: total %0d is %h, expected 0", pass_number, beat, beats[beat]));
    if (beats[28] !== {32'd1, 32'd0})
      fail($sformatf("pass %0d: counts %h, expected one rejected point", pass_number, beats[28]));
    expected = {16'(pass_number + 1), 32'(pass_number), 12'd0, withdrawn, 1'b1, 1'b0, 1'b0};
    if (beats[29] !== expected)
      fail($sformatf("pass %0d: status beat %h, expected %h (WITHDRAWN %0d)", pass_number, beats[29], expected, withdrawn));
    if (!finished) $display("pass %0d: status beat %h", pass_number, beats[29]);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int polls;

    // both resets, then the fabric side settles and sees the core out of reset
    repeat (20) @(posedge clk_fab);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (30) @(posedge clk_fab);
    polls = 0;
    do begin
      ahb_transfer(1'b0, REG_STATUS, 32'd0, status);
      polls++;
      if (polls > 100) fail("STATUS.CORE_RESET stayed set");
    end while (status[0] !== 1'b0);

    // a head offered with no pose is held off, then withdrawn
    core_drive_edge();
    pt_valid = 1'b1;
    pt_data = LONE_POINT;
    repeat (OFFER_CYCLES) begin
      #(core_period * 0.8);
      if (pt_ready !== 1'b0) fail("pt_ready high with no pose");
      core_drive_edge();
    end
    pt_valid = 1'b0;
    repeat (4) core_drive_edge();

    // pass 0 reports the withdrawal
    ahb_write(REG_T0, FAR_TRANSLATION);
    ahb_write(REG_COMMIT, 32'd1);
    offer_until_taken(LONE_POINT);
    check_pass(0, 1'b1);

    // pass 1 has none, so the flag was cleared with the status beat before
    ahb_write(REG_COMMIT, 32'd1);
    offer_until_taken(LONE_POINT);
    check_pass(1, 1'b0);

    if (!finished) $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
