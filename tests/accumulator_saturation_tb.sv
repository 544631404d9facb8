`timescale 1ns / 1ps

module accumulator_saturation_tb;
  import waiuku_pkg::*;

  // LIMITS
  localparam logic signed [63:0] TOTAL_MAX = 64'sh7FFF_FFFF_FFFF_FFFF;
  localparam logic signed [63:0] TOTAL_MIN = 64'sh8000_0000_0000_0000;
  localparam int VALUE_MAX = 2097151;                    // largest |J| and |q| after the clamp
  localparam longint PRODUCT_MAX = 64'd4398042316801;    // VALUE_MAX squared
  localparam int SATURATING_POINT = 2097155;             // first point that takes a total past a limit

  // PASS 0
  // Four runs of accepted points of maximum magnitude: up to the limits and 1,000 points past them, back
  // by 1,000, up again past the limits, and back by 700. A total that was not clamped at a limit comes
  // back from the wrong place.
  localparam int RUN_POINTS [4] = '{SATURATING_POINT + 1000, 1000, 1500, 700};
  localparam int BACK_POINTS = 700;
  localparam int REJECT_SPACING = 262144;                // every 2^18 offered points, one is rejected
  localparam logic [15:0] SEQUENCE [2] = '{16'hA5C3, 16'h0102};

  // Run signs: products i,j with sign[i]*sign[j] > 0 rise to TOTAL_MAX, the others fall to TOTAL_MIN.
  // The back runs negate values 2, 5 and 6, which turns products that pair one of them with one of the
  // others. With totals issued four at a time this gives every column a rising and a falling total that
  // turn back and a rising and a falling total that stay at their limit.
  localparam logic [6:0] NEGATIVE = 7'b101_0000;         // bit i: value i is negative in an up run
  localparam logic [6:0] TURNED = 7'b110_0100;           // bit i: value i changes sign in a back run

  // PASS 1
  localparam int SMALL_POINTS = 40;

  localparam longint CYCLE_LIMIT = 64'd20_000_000;

  // DUT PORTS
  logic               clk = 1'b0;
  logic               reset;
  logic               in_valid;
  logic               in_ready;
  logic               in_first;
  logic               in_last;
  logic               in_range_error;
  logic               in_walk_error;
  logic               in_reject;
  logic signed [21:0] in_value [7];
  logic               pass_ready;
  logic [63:0]        total_first;
  logic               total_shift;
  logic               results_done;
  logic [31:0]        inlier_count;
  logic [31:0]        reject_count;
  logic               flag_range;
  logic               flag_walk;
  logic               flag_overflow;
  logic [15:0]        pass_sequence;

  always #0.5 clk = ~clk;

  mac_accumulator u_accumulator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_range_error (in_range_error),
    .in_walk_error  (in_walk_error),
    .in_reject      (in_reject),
    .in_overflow    (1'b0),
    .in_sequence    (SEQUENCE[pass]),
    .in_value       (in_value),
    .pass_ready     (pass_ready),
    .total_first    (total_first),
    .total_shift    (total_shift),
    .results_done   (results_done),
    .inlier_count   (inlier_count),
    .reject_count   (reject_count),
    .flag_range     (flag_range),
    .flag_walk      (flag_walk),
    .flag_overflow  (flag_overflow),
    .pass_sequence  (pass_sequence)
  );

  // PRODUCT ORDER
  int operand_a [28];
  int operand_b [28];

  initial begin
    automatic int n = 0;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        operand_a[n] = i;
        operand_b[n] = j;
        n++;
      end
    end
    for (int i = 0; i < 7; i++) begin
      operand_a[n] = i;
      operand_b[n] = 6;
      n++;
    end
  end

  function automatic string product_name(int n);
    string names [7] = '{"J0", "J1", "J2", "J3", "J4", "J5", "q"};
    return {names[operand_a[n]], "*", names[operand_b[n]]};
  endfunction

  // POINT STREAM
  int     pass = 0;
  longint offered;                    // points offered in this pass
  longint accepted;
  longint rejected;
  logic   feeding = 1'b0;
  logic   fed = 1'b0;

  function automatic int spread(longint point, int lane);
    logic [63:0] mix = 64'(point) * 64'h9E37_79B9_7F4A_7C15 + 64'(lane) * 64'hC2B2_AE3D_27D4_EB4F;
    mix ^= mix >> 29;
    mix *= 64'hBF58_476D_1CE4_E5B9;
    mix ^= mix >> 32;
    return int'(mix % 64'(2 * VALUE_MAX + 1)) - VALUE_MAX;
  endfunction

  function automatic int run_of(longint point);
    longint edge_point = 0;
    for (int run = 0; run < 4; run++) begin
      edge_point += RUN_POINTS[run];
      if (point < edge_point) return run;
    end
    return 3;
  endfunction

  function automatic longint pass_points(int index);
    longint total = 0;
    if (index == 1) return SMALL_POINTS;
    foreach (RUN_POINTS[run]) total += RUN_POINTS[run];
    return total + total / (REJECT_SPACING - 1);
  endfunction

  // Offered point k of the pass, with the accepted count before it. Rejected points carry values of
  // maximum magnitude and the signs of a back run, so a total that took one would show it.
  task automatic present(longint point, longint taken);
    logic reject;
    logic [6:0] negative;
    reject = pass == 0 ? (point % REJECT_SPACING) == REJECT_SPACING - 1 : (point % 7) == 3;
    in_first <= point == 0;
    in_last <= point == pass_points(pass) - 1;
    in_reject <= reject;
    in_range_error <= reject && (pass == 0 ? point / REJECT_SPACING == 0 : 1'b0);
    in_walk_error <= reject && (pass == 0 ? point / REJECT_SPACING == 1 : 1'b0);
    negative = NEGATIVE ^ ((reject || run_of(taken) % 2 == 1) ? TURNED : 7'd0);
    for (int i = 0; i < 7; i++) begin
      if (pass == 0) begin
        in_value[i] <= negative[i] ? -22'sd2097151 : 22'sd2097151;
      end else begin
        in_value[i] <= 22'(spread(point, i));
      end
    end
  endtask

  // REFERENCE TOTALS
  logic signed [63:0] expected [28];
  logic               expected_overflow;
  logic               expected_range;
  logic               expected_walk;

  function automatic logic signed [63:0] saturating_add(logic signed [63:0] total, logic signed [63:0] product,
                                                         output logic saturated);
    logic signed [64:0] sum;
    sum = 65'(total) + 65'(product);
    saturated = sum > 65'(TOTAL_MAX) || sum < 65'(TOTAL_MIN);
    if (sum > 65'(TOTAL_MAX)) return TOTAL_MAX;
    if (sum < 65'(TOTAL_MIN)) return TOTAL_MIN;
    return sum[63:0];
  endfunction

  // FEED
  logic started;

  always @(posedge clk) begin
    if (reset || !feeding) begin
      in_valid <= 1'b0;
      fed <= 1'b0;
      started = 1'b0;
    end else if (!started) begin
      started = 1'b1;
      offered = 0;
      accepted = 0;
      rejected = 0;
      foreach (expected[n]) expected[n] = '0;
      expected_overflow = 1'b0;
      expected_range = 1'b0;
      expected_walk = 1'b0;
      present(0, 0);
      in_valid <= 1'b1;
    end else if (in_valid && in_ready) begin
      expected_range |= in_range_error;
      expected_walk |= in_walk_error;
      if (in_reject) begin
        rejected++;
      end else begin
        accepted++;
        if (accepted > (1 << 20)) expected_overflow = 1'b1;
        for (int n = 0; n < 28; n++) begin
          logic saturated;
          expected[n] = saturating_add(expected[n], 64'(in_value[operand_a[n]]) * 64'(in_value[operand_b[n]]), saturated);
          expected_overflow |= saturated;
        end
      end
      offered++;
      if (in_last) begin
        in_valid <= 1'b0;
        fed <= 1'b1;
      end else begin
        present(offered, accepted);
      end
    end
  end

  // CHECKS
  int failures = 0;

  task automatic expect_equal(string what, logic [63:0] read, logic [63:0] reference);
    if (read !== reference) begin
      $display("FAIL %s: read %0d (%h), expected %0d (%h)", what, $signed(read), read, $signed(reference), reference);
      failures++;
    end
  endtask

  // Pass 0's reference must itself show the ordered saturation: each total at a limit, or back from one
  // by exactly the last back run
  task automatic check_reference();
    int held = 0;
    int returned = 0;
    for (int n = 0; n < 28; n++) begin
      if (expected[n] == TOTAL_MAX || expected[n] == TOTAL_MIN) begin
        held++;
      end else if (expected[n] == TOTAL_MAX - BACK_POINTS * PRODUCT_MAX
                   || expected[n] == TOTAL_MIN + BACK_POINTS * PRODUCT_MAX) begin
        returned++;
      end
    end
    $display("reference: %0d totals held at a limit, %0d returned from one", held, returned);
    if (held != 16 || returned != 12) begin
      $display("FAIL reference totals are not 16 held and 12 returned");
      failures++;
    end
  endtask

  task automatic check_counts();
    if (!pass_ready) begin
      $display("FAIL pass %0d: pass_ready fell before the totals were released", pass);
      failures++;
    end
    expect_equal($sformatf("pass %0d inlier count", pass), 64'(inlier_count), 64'(accepted));
    expect_equal($sformatf("pass %0d reject count", pass), 64'(reject_count), 64'(rejected));
    expect_equal($sformatf("pass %0d overflow flag", pass), 64'(flag_overflow), 64'(expected_overflow));
    expect_equal($sformatf("pass %0d range flag", pass), 64'(flag_range), 64'(expected_range));
    expect_equal($sformatf("pass %0d walk flag", pass), 64'(flag_walk), 64'(expected_walk));
    expect_equal($sformatf("pass %0d sequence", pass), 64'(pass_sequence), 64'(SEQUENCE[pass]));
  endtask

  // SEQUENCE
  // Pass 0 shifts the totals out back to back, as the result link does while res_ready is high, and
  // pass 1 leaves a cycle between shifts, as the link does while its output buffer is full. A total is
  // read in the cycle whose edge shifts it out.
  typedef enum {RESETTING, LOADING, FEEDING, WAITING, SHIFTING, RELEASING, FINISHING} step_t;

  step_t  step = RESETTING;
  longint cycles = 0;
  longint pass_start;
  int     wait_cycles;
  int     beat;

  initial begin
    reset = 1'b1;
    total_shift = 1'b0;
    results_done = 1'b0;
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      $display("FAIL time-out after %0d cycles in pass %0d, %0d points offered", cycles, pass, offered);
      $display("BENCH FAIL");
      $finish;
    end

    case (step)
      RESETTING: begin
        if (cycles == 4) begin
          reset <= 1'b0;
          step <= LOADING;
        end
      end

      LOADING: begin
        feeding <= 1'b1;
        pass_start = cycles;
        step <= FEEDING;
      end

      FEEDING: begin
        if (fed) begin
          feeding <= 1'b0;
          $display("pass %0d: %0d points accepted and %0d rejected in %0d cycles", pass, accepted, rejected,
                   cycles - pass_start);
          if (pass == 0) check_reference();
          wait_cycles = 0;
          step <= WAITING;
        end
      end

      WAITING: begin
        if (pass_ready) begin
          total_shift <= 1'b1;
          beat = 0;
          step <= SHIFTING;
        end else if (++wait_cycles > 1000) begin
          $display("FAIL pass %0d: pass_ready stayed low %0d cycles after the last point", pass, wait_cycles);
          failures++;
          step <= FINISHING;
        end
      end

      SHIFTING: begin
        if (total_shift) begin
          expect_equal($sformatf("pass %0d total %0d (%s)", pass, beat, product_name(beat)), total_first, expected[beat]);
          beat++;
          total_shift <= beat < 28 && pass == 0;
          if (beat == 28) begin
            step <= RELEASING;
          end
        end else begin
          total_shift <= 1'b1;
        end
      end

      RELEASING: begin
        if (!results_done) begin
          check_counts();
          results_done <= 1'b1;
        end else begin
          results_done <= 1'b0;
          if (pass == 1) begin
            step <= FINISHING;
          end else begin
            pass <= pass + 1;
            step <= LOADING;
          end
        end
      end

      FINISHING: begin
        if (failures == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %0d mismatches", failures);
        end
        $finish;
      end
    endcase
  end

endmodule
