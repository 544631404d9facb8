`timescale 1ns / 1ps

module status_reset_tb;
  import waiuku_pkg::*;

  // REGISTERS
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] FILL_LOST = 32'h0000_0800;
  localparam int FILL_LOST_BIT = 11;
  localparam int CORE_RESET_BIT = 0;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [95:0] HEADER_TAG = 96'h5741_4955_4B55_4649_4C4C_4844;
  localparam logic [127:0] NOT_HEADER = {~HEADER_TAG, 32'h0000_0000};  // every tag bit wrong

  // TIMING
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime NOC_PERIOD = 1.0;
  localparam realtime CORE_START = 0.31;
  localparam realtime CORE_DRIVE = 0.1;
  localparam realtime CORE_SAMPLE = 0.9;
  localparam realtime FAB_DRIVE = 0.25;
  localparam realtime FAB_SAMPLE = 2.25;
  localparam realtime CORE_RESET_LOW = 40.0;   // 16 clk_fab and 40 clk_core cycles
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int WAIT_BOUND = 4;
  localparam int FIRST_READ = 10;              // fabric cycles after the fall of rst_core_n
  localparam int SECOND_READ = 40;             // fabric cycles after the rise of rst_core_n
  localparam int BOUND = 16;                   // fabric cycles from the dropped beat to the fabric registers
  localparam int POLL_LIMIT = 200;
  localparam int POLL_LEAD = 3;                // fabric cycles of polling before the beat is offered
  localparam int K_LAST = 40;
  localparam int PHASES = 3;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic pt_ready;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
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
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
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
  // Each generator counts its rising edges just before making them, so a process woken by an edge
  // reads a count that includes it.
  longint core_edges = 0;
  longint fab_edges = 0;
  realtime fab_stretch = 0.0;

  initial begin
    #CORE_START;
    forever begin
      core_edges++;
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

  // The phase against clk_core is moved by lengthening one low half of clk_fab, between cases only.
  initial begin
    #0.9;
    forever begin
      fab_edges++;
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0 + fab_stretch);
      fab_stretch = 0.0;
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
    #200000;
    fail("watchdog: run longer than 200 us");
  end

  // AHB-LITE MASTER
  // Both tasks are called right after a rising edge of clk_fab and return at the edge that ends the
  // last data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    logic ready;
    logic resp;
    string name;

    name = $sformatf("%s of %h", write ? string'("write") : string'("read"), address);

    // address phase
    #FAB_DRIVE;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = SIZE_WORD;
    waits = 0;
    forever begin
      #(FAB_SAMPLE - FAB_DRIVE);
      ready = ahb_hreadyout;
      @(posedge clk_fab);
      if (ready === 1'b1) break;
      if (++waits > WAIT_BOUND) fail($sformatf("%s: address phase held for %0d cycles", name, waits));
      #FAB_DRIVE;
    end

    // data phase
    #FAB_DRIVE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = data;
    waits = 0;
    forever begin
      #(FAB_SAMPLE - FAB_DRIVE);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      read_data = ahb_hrdata;
      if ($isunknown({ready, resp})) fail($sformatf("%s: HREADYOUT %b HRESP %b", name, ready, resp));
      @(posedge clk_fab);
      if (ready) break;
      if (++waits > WAIT_BOUND) fail($sformatf("%s: data phase longer than %0d wait states", name, WAIT_BOUND));
      #FAB_DRIVE;
    end
    if (resp !== 1'b0) fail($sformatf("%s: ERROR response", name));
    if (!write && $isunknown(read_data)) fail($sformatf("%s: HRDATA %h", name, read_data));
  endtask

  // Pipelined reads of STATUS, so that every edge ends a data phase while the slave adds no wait
  // state. Stops at the first read that returns FILL_LOST set, and gives the edge count at the edge
  // that ended its data phase.
  task automatic poll_fill_lost(output longint hit_edge, output logic [31:0] hit_data);
    logic ready;
    logic resp;
    logic [31:0] data;
    bit data_phase;
    int edges;

    #FAB_DRIVE;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_STATUS;
    ahb_hsize = SIZE_WORD;
    data_phase = 1'b0;
    hit_edge = -1;
    edges = 0;
    forever begin
      #(FAB_SAMPLE - FAB_DRIVE);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      data = ahb_hrdata;
      @(posedge clk_fab);
      if (data_phase && ready) begin
        if (resp !== 1'b0) fail("polling read of STATUS: ERROR response");
        if ($isunknown(data)) fail($sformatf("polling read of STATUS: HRDATA %h", data));
        if (data[FILL_LOST_BIT]) begin
          hit_edge = fab_edges;
          hit_data = data;
          break;
        end
      end
      if (ready) data_phase = 1'b1;
      if (++edges > POLL_LIMIT) fail($sformatf("FILL_LOST not read as 1 in %0d fabric cycles of polling", POLL_LIMIT));
      #FAB_DRIVE;
    end

    // the read addressed at the hit edge still has its data phase
    #FAB_DRIVE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    do begin
      #(FAB_SAMPLE - FAB_DRIVE);
      ready = ahb_hreadyout;
      @(posedge clk_fab);
      if (!ready) #FAB_DRIVE;
    end while (!ready);
  endtask

  // FABRIC PHASE
  // Core edges lie at CORE_START plus whole nanoseconds and clk_fab has a period of 2.5 ns, so the
  // offset of a fabric edge after the latest core edge is fixed modulo 0.5 ns, and this sets it.
  function automatic int phase_of(input realtime at);
    longint at_ps;
    at_ps = longint'(at * 1000.0) - longint'(CORE_START * 1000.0);
    return int'(at_ps % 500);
  endfunction

  task automatic set_fab_phase(input int target_ps);
    int shift_ps;
    @(posedge clk_fab);
    shift_ps = (target_ps - phase_of($realtime) + 500) % 500;
    fab_stretch = shift_ps / 1000.0;
    @(posedge clk_fab);
    @(posedge clk_fab);
    if (phase_of($realtime) != target_ps)
      fail($sformatf("clk_fab phase %0d ps, expected %0d ps", phase_of($realtime), target_ps));
  endtask

  function automatic int phase_target(input int phase);
    return 83 + 167 * phase;   // 83, 250 and 417 ps
  endfunction

  // DROPPED BEAT AND CORE RESET
  // Offers one beat that is not a header after lead fabric edges, marks its acceptance edge E0, and
  // with a core reset pulls rst_core_n low k core cycles after E0 for 40 ns. Returns when
  // rst_core_n has risen.
  longint e0_core_edge;
  longint e0_fab_edge;

  task automatic drop_beat(input int lead, input int k, input bit with_reset);
    logic ready;

    repeat (lead) @(posedge clk_fab);
    @(posedge clk_core);
    #CORE_DRIVE;
    fill_data = NOT_HEADER;
    fill_valid = 1'b1;
    forever begin
      #(CORE_SAMPLE - CORE_DRIVE);
      ready = fill_ready;
      @(posedge clk_core);
      if (ready === 1'b1) break;
      #CORE_DRIVE;
    end
    e0_core_edge = core_edges;
    e0_fab_edge = fab_edges;
    #CORE_DRIVE;
    fill_valid = 1'b0;
    fill_data = '0;

    if (with_reset) begin
      if (k > 0) begin
        repeat (k) @(posedge clk_core);
        #CORE_DRIVE;
      end
      if (core_edges - e0_core_edge != k) fail("core reset not k core cycles after E0");
      rst_core_n = 1'b0;
      #CORE_RESET_LOW;
      rst_core_n = 1'b1;
    end
  endtask

  // REST STATE
  // Both domains out of reset, no fill packet under way, FILL_LOST cleared and nothing else set.
  task automatic rest(input int phase);
    logic [31:0] status;
    set_fab_phase(phase_target(phase));
    ahb_transfer(1'b1, REG_STATUS, FILL_LOST, status);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    ahb_transfer(1'b0, REG_STATUS, 32'd0, status);
    if (status !== 32'd0) fail($sformatf("STATUS reads %h at rest, expected 0", status));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] ignored;
    longint hit_edge;
    int polls;
    int cases;
    int early;
    int late;
    int figure;
    int worst;
    int worst_reset;
    bit reset_done;
    string worst_case;
    string worst_reset_case;

    // both resets, then wait for the core to be seen out of reset
    repeat (RESET_CYCLES) @(posedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    polls = 0;
    do begin
      ahb_transfer(1'b0, REG_STATUS, 32'd0, status);
      if (++polls > 100) fail("STATUS.CORE_RESET stayed set");
    end while (status[CORE_RESET_BIT] !== 1'b0);

    // ONE REPORT PER EVENT
    // Step 4 clears FILL_LOST when it reads it. Whatever that read saw, the bit must be read as 1
    // exactly once over both reads.
    cases = 0;
    early = 0;
    late = 0;
    for (int k = 0; k <= K_LAST; k++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        case_name = $sformatf("report k %0d, clk_fab %0d ps after clk_core", k, phase_target(phase));
        rest(phase);

        // A done flag in place of wait fork, which Verilator's split output does not compile
        reset_done = 1'b0;
        fork
          begin
            drop_beat(0, k, 1'b1);
            reset_done = 1'b1;
          end
        join_none
        @(negedge rst_core_n);
        repeat (FIRST_READ) @(posedge clk_fab);
        ahb_transfer(1'b0, REG_STATUS, 32'd0, first);
        if (first[FILL_LOST_BIT]) ahb_transfer(1'b1, REG_STATUS, FILL_LOST, ignored);
        if (rst_core_n !== 1'b0) fail("the first read and its clear ran past the rise of rst_core_n");
        @(posedge rst_core_n);
        while (!reset_done) @(posedge clk_fab);
        repeat (SECOND_READ) @(posedge clk_fab);
        ahb_transfer(1'b0, REG_STATUS, 32'd0, second);

        if (first[FILL_LOST_BIT] && second[FILL_LOST_BIT])
          fail($sformatf("FILL_LOST reported twice, read 1 %0d fabric cycles after the fall, cleared, and read 1 again %0d cycles after the rise",
                         FIRST_READ, SECOND_READ));
        if (!first[FILL_LOST_BIT] && !second[FILL_LOST_BIT])
          fail($sformatf("FILL_LOST lost, read 0 %0d fabric cycles after the fall and %0d cycles after the rise",
                         FIRST_READ, SECOND_READ));
        if (first[FILL_LOST_BIT]) early++;
        else late++;
        $display("- %s: FILL_LOST read 1 %s", case_name,
                 first[FILL_LOST_BIT] ? "in the core reset" : "after the core reset");
        cases++;
      end
    end
    $display("- %0d report cases: FILL_LOST read once each, %0d in the core reset, %0d after it", cases, early, late);

    // BOUND
    // The figure is the number of clk_fab rising edges after E0 up to and including the edge that
    // ends the data phase of the first read returning FILL_LOST 1. Reads are back to back from
    // before E0, so every clk_fab edge ends a data phase, and no fabric edge ties with E0. The
    // count includes the data phase of that read, so it is at least one more than the edge at which
    // the bit reached the fabric registers, and checking it against 16 leaves no margin for the read.
    worst = -1;
    worst_reset = -1;
    for (int k = -1; k <= K_LAST; k++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        if (k < 0) case_name = $sformatf("bound without core reset, clk_fab %0d ps after clk_core", phase_target(phase));
        else case_name = $sformatf("bound k %0d, clk_fab %0d ps after clk_core", k, phase_target(phase));
        rest(phase);

        e0_fab_edge = -1;
        fork
          drop_beat(POLL_LEAD, k, k >= 0);
          poll_fill_lost(hit_edge, status);
        join
        if (e0_fab_edge < 0) fail("no beat accepted");
        if (hit_edge <= e0_fab_edge) fail("FILL_LOST read as 1 before the dropped beat");
        figure = int'(hit_edge - e0_fab_edge);
        $display("- %s: FILL_LOST read 1 at %0d fabric cycles", case_name, figure);
        if (figure > BOUND) fail($sformatf("FILL_LOST reached the fabric %0d fabric cycles after the dropped beat, bound %0d",
                                           figure, BOUND));
        if (figure > worst) begin
          worst = figure;
          worst_case = case_name;
        end
        if (k >= 0 && figure > worst_reset) begin
          worst_reset = figure;
          worst_reset_case = case_name;
        end
        repeat (SECOND_READ) @(posedge clk_fab);
        cases++;
      end
    end

    case_name = "summary";
    if (!finished) begin
      $display("- largest over all in %s, with a core reset in %s", worst_case, worst_reset_case);
      $display("%0d cases; FILL_LOST read once in each of %0d report cases (%0d in the core reset); first read 1 at most %0d fabric cycles after the dropped beat, %0d with a core reset (bound %0d)",
               cases, early + late, early, worst, worst_reset, BOUND);
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  end

endmodule
