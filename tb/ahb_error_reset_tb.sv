`timescale 1ns / 1ps

module ahb_error_reset_tb;
  import waiuku_pkg::*;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5749_4350;
  localparam logic [31:0] CTRL_RESET = 32'h0000_1000;
  localparam logic [31:0] CTRL_TRIAL = 32'h0000_2A01;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // TIMING
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime NOC_PERIOD = 1.0;
  localparam realtime FAB_DRIVE = 0.25;
  localparam realtime FAB_SAMPLE = 2.25;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int WAIT_BOUND = 4;           // a transfer still in reset after four wait states ends
  localparam int PHASES = 8;
  localparam int KINDS = 3;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic pt_ready;
  logic fill_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [NOC_CREDIT_BITS-1:0] noc_credit_out;
  logic [NOC_FLIT_BITS-1:0] noc_flit_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The block is the only slave, so the bus HREADY is its own HREADYOUT.
  waiuku_icp dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_noc(clk_noc),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .pt_valid(1'b0),
    .pt_ready(pt_ready),
    .pt_data(64'd0),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(128'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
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
  initial begin
    #0.31;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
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
  string case_name = "start-up";

  task automatic fail(input string reason);
    if (!finished) $display("BENCH FAIL: %s: %s (at %0.3f ns)", case_name, reason, $realtime);
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    #50000;
    fail("watchdog: run longer than 50 us");
  end

  // AHB-LITE MASTER
  typedef struct {
    logic first_ready;
    logic first_resp;
    int waits;
    logic resp;
    logic [31:0] read_data;
  } outcome_t;

  int data_phases = 0;

  // Called right after a rising edge of clk_fab. Returns at the edge that ends the data phase, and
  // every cycle of that data phase is checked against the ERROR response rules of AHB-Lite.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output outcome_t outcome);
    int held;
    logic ready;
    logic resp;
    logic last_ready;
    logic last_resp;
    string name;

    name = $sformatf("%s of %h (hsize %0d)", write ? string'("write") : string'("read"), address, size);

    // address phase
    #FAB_DRIVE;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    held = 0;
    forever begin
      #(FAB_SAMPLE - FAB_DRIVE);
      ready = ahb_hreadyout;
      @(posedge clk_fab);
      if (ready === 1'b1) break;
      held++;
      if (held > WAIT_BOUND) fail($sformatf("%s: address phase held by HREADY for %0d cycles", name, held));
      #FAB_DRIVE;
    end

    // data phase
    #FAB_DRIVE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = data;
    data_phases++;
    outcome.waits = 0;
    last_ready = 1'b1;
    last_resp = 1'b0;
    forever begin
      #(FAB_SAMPLE - FAB_DRIVE);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      if ($isunknown({ready, resp})) fail($sformatf("%s: HREADYOUT %b HRESP %b", name, ready, resp));
      if (outcome.waits == 0) begin
        outcome.first_ready = ready;
        outcome.first_resp = resp;
      end
      if (!last_ready && last_resp && !(ready && resp))
        fail($sformatf("%s: ERROR not completed, (0,1) followed by (%b,%b)", name, ready, resp));
      if (ready && resp && !(!last_ready && last_resp))
        fail($sformatf("%s: (1,1) not preceded by the first ERROR cycle", name));
      if (!ready && outcome.waits == WAIT_BOUND)
        fail($sformatf("%s: data phase longer than %0d wait states", name, WAIT_BOUND));
      outcome.read_data = ahb_hrdata;
      @(posedge clk_fab);
      if (ready) break;
      outcome.waits++;
      last_ready = ready;
      last_resp = resp;
      #FAB_DRIVE;
    end
    outcome.resp = resp;
  endtask

  // FABRIC RESET
  task automatic pulse_fabric_reset(input realtime offset);
    #offset;
    rst_fab_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #offset;
    rst_fab_n = 1'b1;
  endtask

  // ERROR TRANSFERS
  function automatic logic [11:0] kind_address(input int kind);
    case (kind)
      0: return 12'h05C;        // unmapped word
      1: return REG_CTRL;       // mapped word, byte size
      default: return 12'h009;  // unaligned
    endcase
  endfunction

  function automatic logic [2:0] kind_size(input int kind);
    return kind == 1 ? SIZE_BYTE : SIZE_WORD;
  endfunction

  // SEQUENCE
  initial begin
    outcome_t outcome;
    int polls;
    int cases;
    int hits [3];
    realtime offset;

    // both resets, then wait for the core to be seen out of reset
    repeat (RESET_CYCLES) @(posedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    polls = 0;
    do begin
      ahb_transfer(1'b0, REG_STATUS, SIZE_WORD, 32'd0, outcome);
      polls++;
      if (polls > 100) fail("STATUS.CORE_RESET stayed set");
    end while (outcome.read_data[0] !== 1'b0);
    ahb_transfer(1'b0, REG_ID, SIZE_WORD, 32'd0, outcome);
    if (outcome.resp !== 1'b0 || outcome.read_data !== ID_VALUE) fail($sformatf("ID read %h", outcome.read_data));

    // fall of rst_fab_n swept over the clk_fab period
    cases = 0;
    hits = '{0, 0, 0};
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int delay = 1; delay <= 2; delay++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          case_name = $sformatf("case %0d (fall %0d/16 of clk_fab after an edge, ERROR read of %h addressed %0d edges later)",
                                cases, 2 * phase + 1, kind_address(kind), delay);
          offset = FAB_PERIOD * (2 * phase + 1) / 16.0;

          @(posedge clk_fab);
          fork
            pulse_fabric_reset(offset);
          join_none
          if (delay == 2) @(posedge clk_fab);

          // The transfer either meets the slave before its internal reset and gets a two-cycle ERROR,
          // or meets the reset and ends after four wait states.
          ahb_transfer(1'b0, kind_address(kind), kind_size(kind), 32'd0, outcome);
          if (outcome.first_ready === 1'b0 && outcome.first_resp === 1'b1) hits[delay]++;
          else if (outcome.waits != WAIT_BOUND || outcome.resp !== 1'b0)
            fail($sformatf("ERROR transfer ended after %0d wait states with HRESP %b", outcome.waits, outcome.resp));

          // next transfer meets the internal reset
          ahb_transfer(1'b1, REG_CTRL, SIZE_WORD, CTRL_TRIAL, outcome);
          if (outcome.waits != WAIT_BOUND || outcome.resp !== 1'b0)
            fail($sformatf("write in reset ended after %0d wait states with HRESP %b, expected 4 and OKAY",
                           outcome.waits, outcome.resp));
          if (rst_fab_n !== 1'b0) fail("rst_fab_n rose before the write in reset ended");

          wait (rst_fab_n === 1'b1);
          repeat (SETTLE_CYCLES) @(posedge clk_fab);
          ahb_transfer(1'b0, REG_CTRL, SIZE_WORD, 32'd0, outcome);
          if (outcome.resp !== 1'b0 || outcome.read_data !== CTRL_RESET)
            fail($sformatf("CTRL reads %h after the reset, expected %h (the write in reset has no effect)",
                           outcome.read_data, CTRL_RESET));
          cases++;
        end
      end
    end

    case_name = "summary";
    if (hits[1] + hits[2] == 0) fail("no case met the slave before its internal reset");
    if (!finished) begin
      $display("%0d cases, %0d data phases; ERROR started before the internal reset in %0d (address 1 edge after the fall %0d, 2 edges %0d)",
               cases, data_phases, hits[1] + hits[2], hits[1], hits[2]);
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  end

endmodule
