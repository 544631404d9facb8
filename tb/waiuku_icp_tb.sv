`timescale 1ns / 1ps

module waiuku_icp_tb;
  import waiuku_pkg::*;

  // PROGRAM OPERATIONS
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h03;
  localparam logic [7:0] OP_DIR_WRITE = 8'h04;
  localparam logic [7:0] OP_DIR_READ = 8'h05;
  localparam logic [7:0] OP_RELEASE = 8'h06;
  localparam logic [7:0] OP_WAIT_POINTS = 8'h07;
  localparam logic [7:0] OP_WAIT_PASSES = 8'h08;
  localparam logic [7:0] OP_FILL = 8'h09;
  localparam logic [7:0] OP_WAIT_FILL = 8'h0A;
  localparam logic [7:0] OP_WAIT_CORE = 8'h0B;
  localparam logic [7:0] OP_WAIT_FAB = 8'h0C;
  localparam logic [7:0] OP_RES_READY = 8'h0D;
  localparam logic [7:0] OP_STALLS = 8'h0E;
  localparam logic [7:0] OP_RESET = 8'h0F;
  localparam logic [7:0] OP_HOLD_CHECK = 8'h10;
  localparam logic [7:0] OP_CHECK_COUNTERS = 8'h11;
  localparam logic [7:0] OP_HREADY_HOLD = 8'h12;
  localparam logic [7:0] OP_IDLE_SELECT = 8'h13;
  localparam logic [7:0] OP_FIGURES = 8'h14;
  localparam logic [7:0] OP_ABORT_CHECK = 8'h15;
  localparam logic [7:0] OP_COMMIT = 8'h16;
  localparam logic [7:0] OP_END = 8'hFF;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_POSE_SEQ = 12'h058;
  localparam logic [11:0] REG_DIR_INDEX = 12'h060;
  localparam logic [11:0] REG_DIR_DATA_LO = 12'h064;
  localparam logic [11:0] REG_DIR_DATA_HI = 12'h068;
  localparam logic [11:0] REG_DIR_CMD = 12'h06C;
  localparam logic [11:0] REG_PASS_COUNT = 12'h070;
  localparam logic [11:0] REG_WALK_ERRORS = 12'h074;
  localparam logic [11:0] REG_FILL_DROPPED = 12'h078;
  localparam logic [11:0] REG_ABORT_COUNT = 12'h07C;
  localparam logic [11:0] REG_CONFIG = 12'h080;

  // SIZES AND ALLOWANCES
  localparam int VEC_WORDS = 65536;
  localparam int MAX_PASSES = 256;
  localparam int MAX_WINDOWS = 256;
  localparam int MAX_WINDOW_SPAN = 1024;
  localparam int MAX_TRANSFERS = 16;
  localparam int FRONT_POINTS = 8;         // points ahead of brick resolve at a directory command
  localparam int RESET_LAG = 8;            // core cycles for a port to show a core reset
  localparam int FAB_SETTLE = 24;          // fab cycles of internal reset after rst_fab_n rises
  localparam int CORE_SETTLE_FAB = 40;     // fab cycles in which COMMIT may still see CORE_RESET
  localparam int WAIT_LIMIT = 200000;      // core cycles for any one wait
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime NOC_PERIOD = 1.0;
  localparam realtime FAB_DRIVE = 0.25;
  localparam realtime FAB_SAMPLE = 2.25;
  localparam logic [31:0] NO_RESUME = 32'hFFFF_FFFF;
  localparam logic [95:0] HEADER_TAG = FILL_HEADER_TAG;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [63:0] pt_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [NOC_FLIT_BITS-1:0] noc_flit_in = '0;
  logic [NOC_CREDIT_BITS-1:0] noc_credit_out;
  logic [NOC_FLIT_BITS-1:0] noc_flit_out;
  logic [NOC_CREDIT_BITS-1:0] noc_credit_in = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic hready_force_low = 1'b0;           // another slave's wait state on the bus
  assign ahb_hready = hready_force_low ? 1'b0 : ahb_hreadyout;

  waiuku_icp dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_noc(clk_noc),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .noc_flit_in(noc_flit_in),
    .noc_credit_out(noc_credit_out),
    .noc_flit_out(noc_flit_out),
    .noc_credit_in(noc_credit_in),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  realtime core_period = 1.0;
  logic [63:0] seed = 64'd1;
  bit checks_on = 1'b0;

  // VECTORS
  logic [63:0] vec [0:VEC_WORDS-1];
  int program_base;
  int program_words;
  int points_base;
  int point_count;
  int fill_base;
  int fill_count;
  int expect_base;
  int pass_count;
  int pass_first [MAX_PASSES];
  int pass_length [MAX_PASSES];
  int pass_header [MAX_PASSES];
  int point_pass [];

  // RANDOM STREAMS
  logic [63:0] stall_state;
  logic [63:0] noc_state;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic bit stall_now(input int percent);
    stall_state = xorshift(stall_state);
    return percent > 0 && (stall_state[31:0] % 100) < percent;
  endfunction

  // FAILURE
  // Threads run on to the end of the time step after a $finish in Verilator,
  // so only the first verdict is printed.
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) $display("BENCH FAIL: %s (at %0.3f ns, test %s)", reason, $realtime, test_name);
    finished = 1'b1;
    $finish;
  endtask

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd1;
    stall_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'd2654435761);
    noc_state = 64'hD1B5_4A32_D192_ED03 ^ (seed * 64'd40503);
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

  // WATCHDOG
  initial begin
    #5000000;
    fail("watchdog: run longer than 5 ms");
  end

  // NOC PASS-THROUGH
  // Every output must equal its input two clk_noc cycles earlier, in every cycle and
  // through every reset, because the stages have no reset.
  logic [NOC_FLIT_BITS-1:0] flit_history [2];
  logic [NOC_CREDIT_BITS-1:0] credit_history [2];
  longint noc_checked = 0;
  int noc_edges = 0;

  initial begin
    forever begin
      @(posedge clk_noc);
      #0.1;
      flit_history[1] = flit_history[0];
      credit_history[1] = credit_history[0];
      flit_history[0] = noc_flit_in;
      credit_history[0] = noc_credit_in;
      noc_edges++;
      for (int word = 0; word < (NOC_FLIT_BITS + 63) / 64; word++) begin
        noc_state = xorshift(noc_state);
        for (int bit_index = 0; bit_index < 64; bit_index++)
          if (word * 64 + bit_index < NOC_FLIT_BITS)
            noc_flit_in[word * 64 + bit_index] = noc_state[bit_index];
      end
      noc_state = xorshift(noc_state);
      noc_credit_in = noc_state[NOC_CREDIT_BITS-1:0];
      #0.8;
      if (noc_edges >= 3) begin
        if (noc_flit_out !== flit_history[1])
          fail($sformatf("noc_flit_out %h, expected %h", noc_flit_out, flit_history[1]));
        if (noc_credit_out !== credit_history[1])
          fail($sformatf("noc_credit_out %h, expected %h", noc_credit_out, credit_history[1]));
        noc_checked++;
      end
    end
  end

  // SHARED STATE
  // points
  int pt_next = 0;                         // index of the next point to be taken
  int pt_gate = 0;
  int pt_offer = 0;
  bit pt_offering = 1'b0;
  longint points_taken = 0;
  realtime point_time_500;
  realtime point_time_2500;
  int point_stall = 0;
  logic [31:0] pending_resume = NO_RESUME;

  // fill
  int fill_queue [$];
  int fill_offer = 0;
  bit fill_offering = 1'b0;
  int fill_stall = 0;
  bit framing_header = 1'b1;
  int framing_left = 0;
  int fill_dropped = 0;

  // results
  int result_mode = 1;
  int result_stall = 0;
  logic [63:0] result_store [0:MAX_PASSES*30-1];
  int result_beats = 0;
  int results_received = 0;
  int results_checked = 0;
  longint beats_taken = 0;
  int passes_resolved = 0;
  bit pass_last_taken [MAX_PASSES];
  int pass_floor [MAX_PASSES];
  bit last_res_valid = 1'b0;
  logic [63:0] last_res_data;

  // core reset view
  bit core_reset_seen = 1'b0;
  int core_reset_cycles = 0;
  int passes_since_reset = 0;
  int walk_errors_since_reset = 0;

  // fab side and poses
  int pose_seq = 0;
  bit commit_outstanding = 1'b0;
  bit commit_clean = 1'b0;               // sent with the core settled, so it must land
  int commit_outstanding_seq = 0;
  int commit_done_seq = 0;
  int last_result_seq = -1;
  bit keep_pose = 1'b0;
  int pose_loaded = 0;                     // 0 clear, 1 set, 2 unknown
  int sticky_walk = 0;
  int sticky_overflow = 0;
  int sticky_fill = 0;
  int sticky_aborted = 0;
  int abort_count = 0;
  bit fab_reset_seen = 1'b0;
  int fab_cycles_since_rise = 0;
  int fab_cycles_since_core_rise = 1000;
  bit ahb_in_data_phase = 1'b0;
  int hready_hold = 0;
  bit fab_abort = 1'b0;

  // directory windows
  int window_count = 0;
  int window_low [MAX_WINDOWS];
  int window_high [MAX_WINDOWS];
  bit window_done [MAX_WINDOWS];
  bit window_feasible [MAX_WINDOWS][MAX_WINDOW_SPAN];

  // LOADING
  task automatic load_vectors();
    string path;
    int address;
    int pass_number;
    path = {"tests/cases/", test_name, ".hex"};
    for (int n = 0; n < VEC_WORDS; n++) vec[n] = 64'hDEAD_DEAD_DEAD_DEAD;
    $readmemh(path, vec);
    if (vec[0] == 64'hDEAD_DEAD_DEAD_DEAD) fail({"cannot read ", path});
    program_base = int'(vec[0]);
    program_words = int'(vec[1]);
    points_base = int'(vec[2]);
    point_count = int'(vec[3]);
    fill_base = int'(vec[4]);
    fill_count = int'(vec[5]);
    expect_base = int'(vec[6]);
    pass_count = int'(vec[7]);
    if (pass_count > MAX_PASSES) fail("too many passes in the vectors");
    point_pass = new[point_count + 1];
    pass_number = 0;
    for (int n = 0; n < point_count; n++) begin
      if (n == 0 || vec[points_base + n - 1][48]) pass_first[pass_number] = n;
      point_pass[n] = pass_number;
      if (vec[points_base + n][48]) begin
        pass_length[pass_number] = n + 1 - pass_first[pass_number];
        pass_number++;
      end
    end
    point_pass[point_count] = pass_number;
    if (pass_number != pass_count) fail("pass count in the vectors does not match the points");
    address = expect_base;
    for (int p = 0; p < pass_count; p++) begin
      pass_header[p] = address;
      if (int'(vec[address][63:32]) != pass_length[p]) fail($sformatf("pass %0d length mismatch in the vectors", p));
      address += 1 + int'(vec[address][7:0]) * 31;
    end
    if (address > VEC_WORDS) fail("vector file too long");
  endtask

  // CORE DOMAIN
  function automatic bit is_header(input logic [127:0] beat);
    return beat[127:32] == HEADER_TAG && beat[31:5] == '0;
  endfunction

  task automatic on_core_reset_fall();
    core_reset_seen = 1'b1;
    core_reset_cycles = 0;
    if (pending_resume != NO_RESUME) begin
      pt_next = int'(pending_resume);
      pt_offering = 1'b0;
      pending_resume = NO_RESUME;
    end
    pose_loaded = commit_outstanding ? 2 : 0;
    commit_clean = 1'b0;
    sticky_aborted = 2;
  endtask

  task automatic on_core_reset_rise();
    int resume_pass;
    core_reset_seen = 1'b0;
    process_results();
    if (results_checked != results_received) fail("a result waited on a directory window across a core reset");
    resume_pass = point_pass[pt_next > point_count ? point_count : pt_next];
    while (passes_resolved < pass_count && passes_resolved < resume_pass) begin
      logic [63:0] header;
      header = vec[pass_header[passes_resolved]];
      if (!header[8] && !header[9]) fail($sformatf("pass %0d was lost by a core reset", passes_resolved));
      if (sticky_walk == 0) sticky_walk = 2;
      if (sticky_overflow == 0) sticky_overflow = 2;
      passes_resolved++;
    end
    result_beats = 0;
    last_res_valid = 1'b0;
    passes_since_reset = 0;
    walk_errors_since_reset = 0;
    fill_dropped = 0;
    framing_header = 1'b1;
    framing_left = 0;
    last_result_seq = -1;
    commit_done_seq = 0;
    fab_cycles_since_core_rise = 0;
  endtask

  task automatic core_sample();
    bit point_taken;
    bit fill_taken;
    bit result_taken;
    if (!rst_core_n && !core_reset_seen) on_core_reset_fall();
    if (rst_core_n && core_reset_seen) on_core_reset_rise();
    if (!rst_core_n) core_reset_cycles++;

    // ports held in reset
    if (checks_on && !rst_core_n && core_reset_cycles > RESET_LAG) begin
      if (pt_ready !== 1'b0) fail("pt_ready high while the core is in reset");
      if (fill_ready !== 1'b0) fail("fill_ready high while the core is in reset");
      if (res_valid !== 1'b0) fail("res_valid high while the core is in reset");
    end

    // result link held steady
    if (checks_on && rst_core_n && last_res_valid) begin
      if (res_valid !== 1'b1) fail("res_valid fell before its beat was taken");
      if (res_data !== last_res_data) fail($sformatf("res_data changed from %h to %h before it was taken", last_res_data, res_data));
    end

    point_taken = pt_valid && pt_ready === 1'b1;
    fill_taken = fill_valid && fill_ready === 1'b1;
    result_taken = res_ready && res_valid === 1'b1;
    if (!checks_on) begin
      point_taken = 1'b0;
      fill_taken = 1'b0;
      result_taken = 1'b0;
    end

    // points
    if (point_taken) begin
      if (rst_core_n) begin
        if (pt_offer != pt_next) fail("point driver out of step");
        pt_next++;
        points_taken++;
        if (points_taken == 500) point_time_500 = $realtime;
        if (points_taken == 2500) point_time_2500 = $realtime;
        if (pt_offer == pass_first[point_pass[pt_offer]]) pass_floor[point_pass[pt_offer]] = commit_done_seq;
        if (vec[points_base + pt_offer][48]) pass_last_taken[point_pass[pt_offer]] = 1'b1;
      end
      pt_offering = 1'b0;
    end

    // fill beats
    if (fill_taken) begin
      logic [127:0] beat;
      beat = fill_data;
      if (framing_header) begin
        if (is_header(beat)) begin
          framing_header = 1'b0;
          framing_left = 64;
        end else begin
          fill_dropped++;
          sticky_fill = 1;
        end
      end else begin
        framing_left--;
        if (framing_left == 0) framing_header = 1'b1;
      end
      fill_offering = 1'b0;
    end

    // result beats
    if (result_taken) begin
      result_store[(results_received % MAX_PASSES) * 30 + result_beats] = res_data;
      result_beats++;
      beats_taken++;
      if (result_beats == 30) begin
        result_beats = 0;
        results_received++;
        process_results();
      end
    end
    last_res_valid = rst_core_n && res_valid === 1'b1 && !result_taken;
    last_res_data = res_data;
  endtask

  task automatic core_drive();
    // points
    if (pt_offering && !rst_core_n && pending_resume != NO_RESUME) pt_offering = 1'b0;
    if (!pt_offering) begin
      if (pt_next < pt_gate && pt_next < point_count && !stall_now(point_stall)) begin
        pt_offer = pt_next;
        pt_offering = 1'b1;
      end
    end
    pt_valid = pt_offering;
    if (pt_offering) pt_data = vec[points_base + pt_offer];

    // fill beats
    if (!fill_offering && fill_queue.size() > 0 && !stall_now(fill_stall)) begin
      fill_offer = fill_queue.pop_front();
      fill_offering = 1'b1;
    end
    fill_valid = fill_offering;
    if (fill_offering) fill_data = {vec[fill_base + 2 * fill_offer + 1], vec[fill_base + 2 * fill_offer]};

    // result ready
    case (result_mode)
      0: res_ready = 1'b0;
      1: res_ready = 1'b1;
      default: res_ready = !stall_now(result_stall);
    endcase
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      #(core_period * 0.1);
      core_drive();
      #(core_period * 0.8);
      core_sample();
    end
  end

  // RESULT CHECKING
  function automatic bit candidate_matches(input int base, input int set);
    logic [63:0] tag;
    logic [63:0] expected;
    tag = vec[base];
    for (int beat = 0; beat < 30; beat++) begin
      expected = vec[base + 1 + beat];
      if (beat == 29 && tag[48]) expected[63:48] = pose_seq[15:0];
      if (result_store[set * 30 + beat] !== expected) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int pass_number, input int base, input int set);
    logic [63:0] expected;
    for (int beat = 0; beat < 30; beat++) begin
      expected = vec[base + 1 + beat];
      if (vec[base][48] && beat == 29) expected[63:48] = pose_seq[15:0];
      if (result_store[set * 30 + beat] !== expected)
        $display("  pass %0d beat %0d: got %h, expected %h", pass_number, beat, result_store[set * 30 + beat], expected);
    end
  endtask

  task automatic accept_result(input int pass_number, input int base, input int set);
    logic [63:0] info;
    int used_pose;
    info = result_store[set * 30 + 29];
    used_pose = int'(info[63:48]);
    if (vec[pass_header[pass_number]][10] == 1'b0) begin
      if (used_pose < pass_floor[pass_number])
        fail($sformatf("pass %0d used pose %0d, but pose %0d was loaded before its head", pass_number, used_pose, pass_floor[pass_number]));
      if (last_result_seq >= 0 && used_pose < last_result_seq)
        fail($sformatf("pass %0d used pose %0d after a pass with pose %0d", pass_number, used_pose, last_result_seq));
      if (last_result_seq >= 0 && !keep_pose && used_pose == last_result_seq)
        fail($sformatf("pass %0d reused pose %0d with KEEP_POSE off", pass_number, used_pose));
    end
    last_result_seq = used_pose;
    walk_errors_since_reset += int'(vec[base][47:32]);
    if (vec[base][47:32] != 0) sticky_walk = 1;
    if (info[0]) sticky_overflow = 1;
    passes_since_reset++;
    passes_resolved++;
    results_checked++;
  endtask

  // Leaves checked at 0 when the oldest result needs a directory window that is still open.
  task automatic check_window_result(input int pass_number, input int set, output bit checked);
    logic [63:0] header;
    int window;
    int count;
    int first_tag;
    int first;
    int last;
    int matched;
    int clamped;
    bit any;
    header = vec[pass_header[pass_number]];
    window = int'(header[31:16]);
    count = int'(header[7:0]);
    if (window >= MAX_WINDOWS) fail("window number out of range");
    checked = 1'b0;
    if (!window_done[window]) return;
    first_tag = int'(vec[pass_header[pass_number] + 1][31:0]);
    first = pass_first[pass_number];
    last = first + pass_length[pass_number];
    matched = -1;
    any = 1'b0;
    for (int boundary = window_low[window]; boundary <= window_high[window]; boundary++) begin
      int slot;
      slot = boundary - window_low[window];
      if (window_feasible[window][slot]) begin
        clamped = boundary < first ? first : (boundary > last ? last : boundary);
        if (clamped - first_tag < 0 || clamped - first_tag >= count) window_feasible[window][slot] = 1'b0;
        else if (!candidate_matches(pass_header[pass_number] + 1 + (clamped - first_tag) * 31, set))
          window_feasible[window][slot] = 1'b0;
        else begin
          any = 1'b1;
          matched = clamped - first_tag;
        end
      end
    end
    if (!any) begin
      $display("  directory window %0d took effect between points %0d and %0d", window, window_low[window], window_high[window]);
      for (int candidate = 0; candidate < count; candidate++)
        if (candidate_matches(pass_header[pass_number] + 1 + candidate * 31, set))
          $display("  the result equals the outcome with the boundary at point %0d", first_tag + candidate);
      report_mismatch(pass_number, pass_header[pass_number] + 1, set);
      fail($sformatf("pass %0d matches no boundary inside its directory window", pass_number));
    end
    accept_result(pass_number, pass_header[pass_number] + 1 + matched * 31, set);
    checked = 1'b1;
  endtask

  task automatic process_results();
    while (results_checked < results_received) begin
      int set;
      int pass_number;
      logic [63:0] header;
      int found;
      bit checked;
      set = results_checked % MAX_PASSES;
      pass_number = passes_resolved;
      if (pass_number >= pass_count) fail("a result set arrived with no pass outstanding");
      if (!pass_last_taken[pass_number]) fail($sformatf("a result set arrived before the last point of pass %0d", pass_number));
      header = vec[pass_header[pass_number]];
      if (header[9]) fail($sformatf("pass %0d was cut by a reset but gave a result", pass_number));
      if (header[10]) begin
        check_window_result(pass_number, set, checked);
        if (!checked) return;
      end else begin
        found = -1;
        for (int candidate = 0; candidate < int'(header[7:0]); candidate++)
          if (found < 0 && candidate_matches(pass_header[pass_number] + 1 + candidate * 31, set)) found = candidate;
        if (found < 0) begin
          report_mismatch(pass_number, pass_header[pass_number] + 1, set);
          fail($sformatf("pass %0d result matches none of its %0d allowed outcomes", pass_number, int'(header[7:0])));
        end
        accept_result(pass_number, pass_header[pass_number] + 1 + found * 31, set);
      end
    end
  endtask

  // FABRIC DOMAIN
  always @(negedge rst_fab_n) begin
    fab_reset_seen = 1'b1;
    fab_abort = 1'b1;
  end

  initial begin
    forever begin
      @(posedge clk_fab);
      #FAB_DRIVE;
      if (rst_fab_n) fab_cycles_since_rise++;
      else fab_cycles_since_rise = 0;
      fab_cycles_since_core_rise++;
      if (fab_reset_seen && !rst_fab_n) begin
        pose_seq = 0;
        if (commit_outstanding && pose_loaded != 1) pose_loaded = 2;
        commit_outstanding = 1'b0;
        commit_done_seq = 0;
        last_result_seq = -1;
        sticky_walk = 0;
        sticky_overflow = 0;
        sticky_fill = 0;
        sticky_aborted = 0;
        abort_count = 0;
      end
      #(FAB_SAMPLE - FAB_DRIVE - 0.05);
      // an idle data phase is OKAY with no wait state
      if (checks_on && rst_fab_n && fab_cycles_since_rise > FAB_SETTLE && !ahb_in_data_phase && !hready_force_low) begin
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low outside a data phase");
        if (ahb_hresp !== 1'b0) fail("ahb_hresp high outside a data phase");
      end
    end
  end

  task automatic fab_align();
    @(posedge clk_fab);
    #FAB_DRIVE;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'b010;
  endtask

  // AHB-LITE MASTER
  bit xf_write [MAX_TRANSFERS];
  logic [11:0] xf_address [MAX_TRANSFERS];
  logic [31:0] xf_wdata [MAX_TRANSFERS];
  logic [2:0] xf_size [MAX_TRANSFERS];
  logic [1:0] xf_trans [MAX_TRANSFERS];
  bit xf_pipelined [MAX_TRANSFERS];
  bit xf_response [MAX_TRANSFERS];
  logic [31:0] xf_rdata [MAX_TRANSFERS];
  int xf_waits [MAX_TRANSFERS];
  bit xf_aborted [MAX_TRANSFERS];
  int xf_settle [MAX_TRANSFERS];
  int xf_points [MAX_TRANSFERS];          // points taken just before the data phase ended

  // Runs transfers 0..count-1, overlapping the address phase of each transfer marked
  // pipelined with the data phase of the one before. Starts and ends just after a
  // rising edge of clk_fab.
  task automatic ahb_run(input int count);
    int issued;
    int done;
    int data_id;
    int address_id;
    bit data_phase;
    bit address_phase;
    bit error_first;
    bit take;
    issued = 0;
    done = 0;
    data_phase = 1'b0;
    address_phase = 1'b0;
    error_first = 1'b0;
    data_id = 0;
    address_id = 0;
    for (int n = 0; n < count; n++) begin
      xf_aborted[n] = 1'b0;
      xf_waits[n] = 0;
      xf_response[n] = 1'b0;
    end
    fab_abort = !rst_fab_n;
    while (done < count) begin
      if (fab_abort) begin
        for (int n = done; n < count; n++) xf_aborted[n] = 1'b1;
        bus_idle();
        ahb_in_data_phase = 1'b0;
        hready_force_low = 1'b0;
        return;
      end
      if (!address_phase && issued < count && (!data_phase || (issued > 0 && xf_pipelined[issued-1]))) begin
        ahb_hsel = 1'b1;
        ahb_haddr = xf_address[issued];
        ahb_htrans = xf_trans[issued];
        ahb_hwrite = xf_write[issued];
        ahb_hsize = xf_size[issued];
        xf_settle[issued] = fab_cycles_since_rise;
        address_phase = 1'b1;
        address_id = issued;
        issued++;
        if (hready_hold > 0) hready_force_low = 1'b1;
      end else if (!address_phase) begin
        bus_idle();
      end
      ahb_in_data_phase = data_phase;
      #(FAB_SAMPLE - FAB_DRIVE);
      if (fab_abort) continue;
      if (data_phase) begin
        if (ahb_hready) begin
          if (ahb_hresp && !error_first) fail($sformatf("ERROR response to %h without its first cycle", xf_address[data_id]));
          xf_response[data_id] = ahb_hresp;
          xf_rdata[data_id] = ahb_hrdata;
          xf_points[data_id] = pt_next;
          data_phase = 1'b0;
          done++;
        end else begin
          if (ahb_hresp) begin
            if (error_first) fail($sformatf("ERROR response to %h longer than two cycles", xf_address[data_id]));
            error_first = 1'b1;
          end else if (error_first) fail($sformatf("ERROR response to %h broken off", xf_address[data_id]));
          xf_waits[data_id]++;
          if (xf_waits[data_id] > 64) fail($sformatf("transfer to %h held for 64 wait states", xf_address[data_id]));
        end
      end
      take = address_phase && ahb_hready;
      fab_align();
      if (hready_force_low) begin
        hready_hold--;
        if (hready_hold == 0) hready_force_low = 1'b0;
      end
      if (fab_abort) continue;
      if (take) begin
        data_phase = 1'b1;
        data_id = address_id;
        address_phase = 1'b0;
        error_first = 1'b0;
        ahb_hwdata = xf_wdata[data_id];
        if (!(issued < count && xf_pipelined[issued-1])) bus_idle();
      end
    end
    bus_idle();
    ahb_in_data_phase = 1'b0;
  endtask

  task automatic single(input bit write, input logic [11:0] address, input logic [31:0] data);
    xf_write[0] = write;
    xf_address[0] = address;
    xf_wdata[0] = data;
    xf_size[0] = 3'b010;
    xf_trans[0] = 2'b10;
    xf_pipelined[0] = 1'b0;
    ahb_run(1);
  endtask

  // Checks the timing of a finished transfer against the wait-state rules.
  task automatic check_waits(input int n);
    if (xf_aborted[n]) return;
    if (xf_settle[n] <= FAB_SETTLE) return;
    if (!xf_response[n] && xf_waits[n] != 0)
      fail($sformatf("OKAY transfer to %h took %0d wait states", xf_address[n], xf_waits[n]));
    if (xf_response[n] && xf_waits[n] != 1)
      fail($sformatf("ERROR transfer to %h took %0d wait states", xf_address[n], xf_waits[n]));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, output bit okay);
    single(1'b1, address, data);
    check_waits(0);
    okay = !xf_aborted[0] && !xf_response[0];
    if (okay) note_write(address, data);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output bit okay);
    single(1'b0, address, 32'h0);
    check_waits(0);
    data = xf_rdata[0];
    okay = !xf_aborted[0] && !xf_response[0];
  endtask

  task automatic must_write(input logic [11:0] address, input logic [31:0] data);
    bit okay;
    write_okay(address, data, okay);
    if (!okay) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic must_read(input logic [11:0] address, output logic [31:0] data);
    bit okay;
    read_word(address, data, okay);
    if (!okay) fail($sformatf("read of %h refused", address));
  endtask

  // Side effects of a write that the testbench tracks.
  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_CTRL: keep_pose = data[0];
      REG_COMMIT: if (data[0]) begin
        pose_seq++;
        // numbering starts again after a fabric reset
        if (pose_seq == 1) last_result_seq = -1;
        commit_outstanding = 1'b1;
        commit_outstanding_seq = pose_seq;
        commit_clean = rst_core_n && !core_reset_seen;
        if (!commit_clean) pose_loaded = 2;
      end
      REG_STATUS: begin
        if (data[8]) sticky_aborted = 0;
        if (data[9]) sticky_walk = 0;
        if (data[10]) sticky_overflow = 0;
        if (data[11]) sticky_fill = 0;
      end
      default: ;
    endcase
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int timeout);
    logic [31:0] status;
    bit okay;
    int polls;
    polls = 0;
    forever begin
      read_word(REG_STATUS, status, okay);
      if (okay) begin
        if (!status[2] && commit_outstanding && rst_core_n && !core_reset_seen) begin
          commit_outstanding = 1'b0;
          if (commit_clean) begin
            commit_done_seq = commit_outstanding_seq;
            pose_loaded = 1;
          end
        end
        if ((status[15:0] & mask) == value) return;
      end
      polls++;
      if (polls > timeout) fail($sformatf("STATUS %h never showed %h under mask %h", status, value, mask));
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    fab_align();
  endtask

  // RESETS
  task automatic apply_reset(input int which, input longint length_ps, input longint delay_ps, input logic [31:0] resume);
    #(real'(delay_ps) / 1000.0);
    if (which & 1) begin
      pending_resume = resume;
      rst_core_n = 1'b0;
    end
    if (which & 2) rst_fab_n = 1'b0;
    #(real'(length_ps) / 1000.0);
    if (which & 1) rst_core_n = 1'b1;
    if (which & 2) begin
      rst_fab_n = 1'b1;
      fab_reset_seen = 1'b0;
    end
  endtask

  // DIRECTORY COMMANDS
  task automatic wait_directory(input bit tolerate, output bit okay);
    logic [31:0] command;
    int polls;
    polls = 0;
    okay = 1'b1;
    forever begin
      read_word(REG_DIR_CMD, command, okay);
      if (!okay) begin
        if (!tolerate) fail("read of DIR_CMD refused");
        return;
      end
      if (!command[0]) return;
      polls++;
      if (polls > 400) fail("directory command still busy after 400 polls");
    end
  endtask

  task automatic directory_write(input logic [8:0] index, input logic [63:0] entry, input bit tolerate);
    bit okay;
    int window;
    window = window_count;
    window_count++;
    if (window >= MAX_WINDOWS) fail("too many directory windows");
    window_done[window] = 1'b0;
    wait_directory(tolerate, okay);
    if (okay) write_okay(REG_DIR_INDEX, {23'b0, index}, okay);
    if (okay) write_okay(REG_DIR_DATA_LO, entry[31:0], okay);
    if (okay) write_okay(REG_DIR_DATA_HI, entry[63:32], okay);
    if (okay) write_okay(REG_DIR_CMD, 32'd2, okay);
    window_low[window] = xf_points[0] < FRONT_POINTS ? 0 : xf_points[0] - FRONT_POINTS;
    if (!okay && !tolerate) fail("directory write refused");
    if (okay) wait_directory(tolerate, okay);
    window_high[window] = pt_next;
    if (window_high[window] - window_low[window] >= MAX_WINDOW_SPAN) fail("directory window too wide");
    for (int n = 0; n <= window_high[window] - window_low[window]; n++) window_feasible[window][n] = 1'b1;
    window_done[window] = 1'b1;
    process_results();
  endtask

  task automatic directory_read(input logic [8:0] index, input logic [63:0] expected, input bit either, input logic [63:0] other);
    logic [31:0] low;
    logic [31:0] high;
    bit okay;
    wait_directory(1'b0, okay);
    must_write(REG_DIR_INDEX, {23'b0, index});
    must_write(REG_DIR_CMD, 32'd1);
    wait_directory(1'b0, okay);
    must_read(REG_DIR_DATA_LO, low);
    must_read(REG_DIR_DATA_HI, high);
    if ({high, low} !== expected && !(either && {high, low} === other))
      fail($sformatf("DIR%0d[%0d] read %h, expected %h%s", index[8], index[7:0], {high, low}, expected,
                     either ? $sformatf(" or %h", other) : ""));
  endtask

  // COUNTERS AND STATUS
  task automatic check_counters();
    logic [31:0] value;
    wait_status(16'h000D, 16'h0000, 400);
    repeat (40) fab_align();
    must_read(REG_PASS_COUNT, value);
    if (value !== (passes_since_reset & 32'hFFFF)) fail($sformatf("PASS_COUNT %0d, expected %0d", value, passes_since_reset & 16'hFFFF));
    must_read(REG_WALK_ERRORS, value);
    if (value !== (walk_errors_since_reset & 32'hFFFF)) fail($sformatf("WALK_ERRORS %0d, expected %0d", value, walk_errors_since_reset & 16'hFFFF));
    must_read(REG_FILL_DROPPED, value);
    if (value !== (fill_dropped & 32'hFFFF)) fail($sformatf("FILL_DROPPED %0d, expected %0d", value, fill_dropped & 16'hFFFF));
    must_read(REG_POSE_SEQ, value);
    if (value !== (pose_seq & 32'hFFFF)) fail($sformatf("POSE_SEQ %0d, expected %0d", value, pose_seq));
    must_read(REG_STATUS, value);
    if (value[31:12] != 0 || value[7:4] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
    if (value[0]) fail("STATUS.CORE_RESET set with the core out of reset");
    if (pose_loaded != 2 && value[1] != pose_loaded[0]) fail($sformatf("STATUS.POSE_LOADED is %0d", value[1]));
    if (sticky_aborted != 2 && value[8] != sticky_aborted[0]) fail($sformatf("STATUS.ABORTED is %0d", value[8]));
    if (sticky_walk != 2 && value[9] != sticky_walk[0]) fail($sformatf("STATUS.WALK_ERROR is %0d", value[9]));
    if (sticky_overflow != 2 && value[10] != sticky_overflow[0]) fail($sformatf("STATUS.OVERFLOW is %0d", value[10]));
    if (sticky_fill != 2 && value[11] != sticky_fill[0]) fail($sformatf("STATUS.FILL_LOST is %0d", value[11]));
    if (value[9]) sticky_walk = 1;
    if (value[10]) sticky_overflow = 1;
    if (value[11]) sticky_fill = 1;
  endtask

  task automatic abort_check(input int minimum, input int maximum);
    logic [31:0] count;
    logic [31:0] status;
    int increase;
    repeat (40) fab_align();
    must_read(REG_ABORT_COUNT, count);
    must_read(REG_STATUS, status);
    increase = int'(count[15:0]) - abort_count;
    if (increase < 0) increase += 65536;
    if (increase < minimum || increase > maximum)
      fail($sformatf("ABORT_COUNT rose by %0d, expected %0d to %0d", increase, minimum, maximum));
    if (increase > 0 && !status[8]) fail("ABORT_COUNT rose but STATUS.ABORTED is clear");
    if (increase == 0 && sticky_aborted == 0 && status[8]) fail("STATUS.ABORTED set with no abandoned transfer");
    abort_count = int'(count[15:0]);
    sticky_aborted = status[8];
  endtask

  task automatic figures();
    logic [31:0] config_word;
    real cycles;
    real rate;
    real peak;
    must_read(REG_CONFIG, config_word);
    cycles = (point_time_2500 - point_time_500) / core_period;
    if (points_taken < 2500 || cycles <= 0.0) fail("workload too short for the rate figure");
    rate = 2000.0 * 1000.0 / cycles;
    peak = 1000.0 * real'(config_word[3:0]) / 28.0;
    $display("FIGURE points_per_us %0.2f", rate);
    $display("FIGURE mac_columns %0d", config_word[3:0]);
    if (rate < 0.98 * peak) fail($sformatf("point rate %0.2f below 98%% of %0.2f", rate, peak));
  endtask

  // PROGRAM
  task automatic run_program();
    int pc;
    logic [63:0] word;
    logic [7:0] code;
    logic [31:0] value;
    bit okay;
    pc = program_base;
    while (pc < program_base + program_words) begin
      word = vec[pc];
      code = word[63:56];
      case (code)
        OP_WRITE, OP_READ: begin
          int count;
          bit expect_error [MAX_TRANSFERS];
          bit tolerate [MAX_TRANSFERS];
          bit config_value [MAX_TRANSFERS];
          logic [31:0] expected [MAX_TRANSFERS];
          logic [31:0] mask [MAX_TRANSFERS];
          count = 0;
          forever begin
            word = vec[pc];
            xf_write[count] = word[63:56] == OP_WRITE;
            xf_address[count] = word[43:32];
            xf_wdata[count] = word[31:0];
            xf_size[count] = word[51] ? word[54:52] : 3'b010;
            xf_trans[count] = word[55] ? 2'b11 : 2'b10;
            xf_pipelined[count] = word[50];
            expect_error[count] = word[48];
            tolerate[count] = word[49];
            config_value[count] = word[47];
            if (!xf_write[count]) begin
              expected[count] = vec[pc + 1][31:0];
              mask[count] = vec[pc + 1][63:32];
              pc += 2;
            end else pc += 1;
            count++;
            if (!xf_pipelined[count-1] || count == MAX_TRANSFERS) break;
            if (vec[pc][63:56] != OP_WRITE && vec[pc][63:56] != OP_READ) break;
          end
          ahb_run(count);
          for (int n = 0; n < count; n++) begin
            check_waits(n);
            if (tolerate[n]) begin
              if (!xf_aborted[n] && !xf_response[n] && xf_write[n]) note_write(xf_address[n], xf_wdata[n]);
            end else begin
              if (xf_aborted[n]) fail($sformatf("transfer to %h cut by a reset", xf_address[n]));
              if (xf_response[n] != expect_error[n])
                fail($sformatf("%s of %h got %s", xf_write[n] ? "write" : "read", xf_address[n], xf_response[n] ? "ERROR" : "OKAY"));
              if (xf_write[n] && !xf_response[n]) note_write(xf_address[n], xf_wdata[n]);
              if (!xf_write[n] && !xf_response[n]) begin
                if (config_value[n]) begin
                  expected[n] = {16'b0, 8'(SCAN_CHAINS), 4'b0, 4'(MAC_COLUMNS)};
                  mask[n] = 32'hFFFF_FFFF;
                end
                if ((xf_rdata[n] & mask[n]) !== (expected[n] & mask[n]))
                  fail($sformatf("read of %h gave %h, expected %h under mask %h", xf_address[n], xf_rdata[n], expected[n], mask[n]));
              end
            end
          end
          continue;
        end
        OP_WAIT_STATUS: wait_status(word[15:0], word[31:16], int'(word[47:32]));
        OP_DIR_WRITE: begin
          directory_write(word[8:0], vec[pc + 1], word[48]);
          pc += 2;
          continue;
        end
        OP_DIR_READ: begin
          if (word[49]) begin
            directory_read(word[8:0], vec[pc + 1], 1'b1, vec[pc + 2]);
            pc += 3;
          end else begin
            directory_read(word[8:0], vec[pc + 1], 1'b0, '0);
            pc += 2;
          end
          continue;
        end
        OP_RELEASE: pt_gate = int'(word[31:0]);
        OP_WAIT_POINTS: begin
          int waited;
          waited = 0;
          while (pt_next < int'(word[31:0])) begin
            @(posedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT) fail($sformatf("timeout waiting for %0d points, %0d taken", word[31:0], pt_next));
          end
          fab_align();
        end
        OP_WAIT_PASSES: begin
          int waited;
          waited = 0;
          while (passes_resolved < int'(word[31:0])) begin
            @(posedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT) fail($sformatf("timeout waiting for pass %0d, %0d resolved, %0d points taken", word[31:0] - 1, passes_resolved, pt_next));
          end
          fab_align();
        end
        OP_FILL: begin
          if (int'(word[31:0]) + int'(word[47:32]) > fill_count) fail("fill beats beyond the vectors");
          for (int n = 0; n < int'(word[47:32]); n++) fill_queue.push_back(int'(word[31:0]) + n);
        end
        OP_WAIT_FILL: begin
          int waited;
          waited = 0;
          while (fill_queue.size() > 0 || fill_offering) begin
            @(posedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT) fail("timeout waiting for fill beats to be taken");
          end
          fab_align();
        end
        OP_WAIT_CORE: wait_core_cycles(int'(word[31:0]));
        OP_WAIT_FAB: repeat (int'(word[31:0])) fab_align();
        OP_RES_READY: result_mode = int'(word[1:0]);
        OP_STALLS: begin
          point_stall = int'(word[7:0]);
          fill_stall = int'(word[15:8]);
          result_stall = int'(word[23:16]);
        end
        OP_RESET: begin
          int which;
          longint length_ps;
          longint delay_ps;
          logic [31:0] resume;
          which = int'(word[1:0]);
          length_ps = longint'(word[47:16]);
          delay_ps = longint'(vec[pc + 1][31:0]);
          resume = vec[pc + 1][63:32];
          if (word[2]) begin
            fork
              apply_reset(which, length_ps, delay_ps, resume);
            join_none
          end else begin
            apply_reset(which, length_ps, delay_ps, resume);
            if (!checks_on) begin
              repeat (4) @(posedge clk_core);
              checks_on = 1'b1;
            end
            if (word[3]) fab_align();
            else repeat (20) fab_align();
          end
          pc += 2;
          continue;
        end
        OP_HOLD_CHECK: begin
          int start_points;
          longint start_beats;
          start_points = pt_next;
          start_beats = beats_taken;
          repeat (int'(word[31:0])) @(posedge clk_core);
          if (pt_next - start_points > int'(word[47:32]))
            fail($sformatf("%0d points taken while the head waited for a pose", pt_next - start_points));
          if (beats_taken != start_beats) fail("a result beat came out while the head waited for a pose");
          fab_align();
        end
        OP_CHECK_COUNTERS: check_counters();
        OP_HREADY_HOLD: hready_hold = int'(word[7:0]);
        OP_IDLE_SELECT: begin
          ahb_hsel = 1'b1;
          ahb_haddr = word[43:32];
          ahb_htrans = {1'b0, word[48]};
          ahb_hwrite = 1'b1;
          ahb_hsize = 3'b010;
          fab_align();
          ahb_hwdata = word[31:0];
          bus_idle();
          fab_align();
        end
        OP_FIGURES: figures();
        OP_ABORT_CHECK: abort_check(int'(word[15:0]), int'(word[31:16]));
        OP_COMMIT: begin
          int tries;
          tries = 0;
          forever begin
            single(1'b1, REG_COMMIT, 32'd1);
            check_waits(0);
            if (word[1]) begin
              if (!xf_aborted[0] && !xf_response[0]) note_write(REG_COMMIT, 32'd1);
              break;
            end
            if (xf_aborted[0]) fail("commit cut by a reset");
            if (!xf_response[0]) begin
              note_write(REG_COMMIT, 32'd1);
              break;
            end
            if (!word[0] || fab_cycles_since_core_rise > CORE_SETTLE_FAB || tries > 100)
              fail("COMMIT refused with the core out of reset and no commit under way");
            tries++;
          end
        end
        OP_END: begin
          int waited;
          waited = 0;
          while (passes_resolved < pass_count) begin
            @(posedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT) fail($sformatf("timeout at the end, %0d of %0d passes resolved", passes_resolved, pass_count));
          end
          repeat (100) @(posedge clk_core);
          if (result_beats != 0 || results_received != results_checked) fail("result beats after the last pass");
          if (res_valid === 1'b1) fail("res_valid high after the last pass");
          if (fill_queue.size() > 0) fail("fill beats left untaken");
          $display("checked %0d passes, %0d points, %0d result beats, %0d NoC cycles", passes_resolved, points_taken, beats_taken, noc_checked);
          if (!finished) $display("BENCH PASS");
          finished = 1'b1;
          $finish;
          return;
        end
        default: fail($sformatf("unknown program word %h at %0d", word, pc));
      endcase
      pc++;
    end
    if (!finished) fail("program ended without OP_END");
  endtask

  initial begin
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_last_taken[p] = 1'b0;
      pass_floor[p] = 0;
    end
    #0.01;
    load_vectors();
    fab_align();
    run_program();
  end

endmodule
