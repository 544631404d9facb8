// Product sequencer, MAC columns and the 28 totals with the pass counts and flags.
module mac_accumulator
  import waiuku_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_range_error,
  input  logic               in_walk_error,
  input  logic               in_reject,
  input  logic               in_overflow,
  input  logic [15:0]        in_sequence,
  input  logic signed [21:0] in_value [7],
  output logic               pass_ready,      // totals, counts and flags are final
  output logic [63:0]        total_first,     // total 0, or the next one while shifting out
  input  logic               total_shift,
  input  logic               results_done,
  output logic [31:0]        inlier_count,
  output logic [31:0]        reject_count,
  output logic               flag_range,
  output logic               flag_walk,
  output logic               flag_overflow,
  output logic [15:0]        pass_sequence
);

  localparam int COLUMNS = MAC_COLUMNS;
  localparam int PRODUCTS = 28;

  // Operands of each total: J[i]*J[j] row by row, then J[i]*q, then q*q.
  localparam logic [2:0] OPERAND_A [PRODUCTS] = '{
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2,
    3'd2, 3'd3, 3'd3, 3'd3, 3'd4, 3'd4, 3'd5, 3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6
  };
  localparam logic [2:0] OPERAND_B [PRODUCTS] = '{
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd2, 3'd3, 3'd4,
    3'd5, 3'd3, 3'd4, 3'd5, 3'd4, 3'd5, 3'd5, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6
  };

  typedef enum logic [1:0] {
    CLEAR,
    ISSUE,
    ALIGN,
    WAIT
  } sequencer_state_t;

  // SEQUENCER
  // Every group of N products moves position on by N, whether or not all
  // columns are used. At a pass end, empty groups follow until position is
  // back at 0, so the result is read from total 0 on. After a reset the
  // totals are cleared N at a time, following position.
  sequencer_state_t   state;
  logic [4:0]         position;        // total taken by column 0
  logic               current_valid;
  logic               current_last;
  logic [4:0]         current_remaining;
  logic signed [21:0] current_value [7];
  logic               current_clk;

  logic [4:0] current_count;
  logic       current_done;
  logic       slot_free;
  logic       same_pass;
  logic       take_accepted;
  logic       take_rejected;
  logic [4:0] next_count;
  logic       rotate;
  logic       finish;
  logic [4:0] position_step;
  logic [4:0] position_after;
  logic       group_end;
  logic       group_valid;
  logic       clear_turn;       // N totals from position on are cleared
  logic       clear_end;
  logic [2:0] output_slot;      // column of the next result beat
  logic       output_turn;

  always_comb begin
    if (!current_valid) begin
      current_count = 5'd0;
    end else if (current_remaining < 5'(COLUMNS)) begin
      current_count = current_remaining;
    end else begin
      current_count = 5'(COLUMNS);
    end
    current_done = current_valid & (current_remaining <= 5'(COLUMNS));
    slot_free = !current_valid | current_done;
    same_pass = !(current_valid & current_last);

    take_accepted = (state == ISSUE) & in_valid & !in_reject & same_pass & slot_free;
    take_rejected = (state == ISSUE) & in_valid & in_reject & same_pass & (!in_last | slot_free);
    next_count = take_accepted ? 5'(COLUMNS) - current_count : 5'd0;

    if (position >= 5'(PRODUCTS - COLUMNS)) begin
      position_step = position - 5'(PRODUCTS - COLUMNS);
    end else begin
      position_step = position + 5'(COLUMNS);
    end

    output_turn = total_shift & ((output_slot == 3'(COLUMNS - 1)) | (5'(output_slot) == 5'(PRODUCTS - 1) - position));
    clear_turn = (state == CLEAR) | output_turn;
    clear_end = position >= 5'(PRODUCTS - COLUMNS);

    if (state == CLEAR) begin
      rotate = 1'b0;
      finish = 1'b0;
      position_after = position_step;
      group_end = 1'b0;
    end else if (state == WAIT) begin
      rotate = 1'b0;
      finish = 1'b0;
      position_after = output_turn ? position_step : position;
      group_end = 1'b0;
    end else if (state == ALIGN) begin
      rotate = 1'b1;
      finish = 1'b0;
      position_after = position_step;
      group_end = position_step == 5'd0;
    end else begin
      rotate = (state == ISSUE) & (current_valid | take_accepted);
      finish = (state == ISSUE) & ((current_done & current_last) | (take_rejected & in_last));
      position_after = rotate ? position_step : position;
      group_end = finish & (position_after == 5'd0);
    end
    group_valid = rotate | group_end;
  end

  assign in_ready = take_accepted | take_rejected;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEAR;
      position <= 5'd0;
      output_slot <= 3'd0;
      current_valid <= 1'b0;
      current_last <= 1'b0;
      current_remaining <= 5'd0;
    end else begin
      position <= position_after;
      if (output_turn) begin
        output_slot <= 3'd0;
      end else if (total_shift) begin
        output_slot <= output_slot + 3'd1;
      end
      case (state)
        CLEAR: begin
          if (clear_end) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (finish) begin
            state <= group_end ? WAIT : ALIGN;
          end
        end
        ALIGN: begin
          if (group_end) begin
            state <= WAIT;
          end
        end
        default: begin
          if (results_done) begin
            state <= ISSUE;
          end
        end
      endcase
      if (take_accepted) begin
        current_valid <= 1'b1;
        current_last <= in_last;
        current_remaining <= 5'(PRODUCTS) - next_count;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end else if (current_valid) begin
        current_remaining <= current_remaining - 5'(COLUMNS);
      end
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take_accepted | reset),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_value <= in_value;
  end

  // PASS COUNTS AND FLAGS
  logic take;
  logic saturated;

  assign take = take_accepted | take_rejected;

  always_ff @(posedge clk) begin
    if (reset || results_done) begin
      inlier_count <= '0;
      reject_count <= '0;
      flag_range <= 1'b0;
      flag_walk <= 1'b0;
      flag_overflow <= 1'b0;
    end else begin
      if (take_accepted) begin
        inlier_count <= inlier_count + 32'd1;
      end
      if (take_rejected) begin
        reject_count <= reject_count + 32'd1;
      end
      if (take) begin
        flag_range <= flag_range | in_range_error;
        flag_walk <= flag_walk | in_walk_error;
      end
      if ((take_accepted & (in_overflow | (inlier_count[31:20] != '0))) | saturated) begin
        flag_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_sequence <= '0;
    end else if (take & in_first) begin
      pass_sequence <= in_sequence;
    end
  end

  // OPERAND SELECT
  // An unused column multiplies by zero, so it adds nothing.
  logic               issue_valid;
  logic               issue_rotate;
  logic               issue_end;
  logic signed [21:0] issue_a [COLUMNS];
  logic signed [21:0] issue_b [COLUMNS];
  logic               issue_clk;

  logic signed [21:0] select_a [COLUMNS];
  logic signed [21:0] select_b [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [5:0] slot;
      logic [4:0] index;
      logic       used;
      slot = 6'(position) + 6'(c);
      index = (slot >= 6'(PRODUCTS)) ? 5'(slot - 6'(PRODUCTS)) : 5'(slot);
      used = (state == ISSUE) & (5'(c) < current_count + next_count);
      if (5'(c) < current_count) begin
        select_a[c] = current_value[OPERAND_A[index]];
        select_b[c] = current_value[OPERAND_B[index]];
      end else begin
        select_a[c] = in_value[OPERAND_A[index]];
        select_b[c] = in_value[OPERAND_B[index]];
      end
      if (!used) begin
        select_b[c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_rotate <= 1'b0;
      issue_end <= 1'b0;
    end else begin
      issue_valid <= group_valid;
      issue_rotate <= rotate;
      issue_end <= group_end;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (group_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_a <= select_a;
    issue_b <= select_b;
  end

  // PRODUCTS IN CARRY-SAVE FORM
  localparam int PRODUCT_BITS = 48;

  logic                    product_valid;
  logic                    product_rotate;
  logic                    product_end;
  logic [PRODUCT_BITS-1:0] product_sum [COLUMNS];
  logic [PRODUCT_BITS-1:0] product_carry [COLUMNS];
  logic [PRODUCT_BITS-1:0] tree_sum [COLUMNS];
  logic [PRODUCT_BITS-1:0] tree_carry [COLUMNS];
  logic                    product_clk;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    carry_save_multiplier #(
      .A_WIDTH (22),
      .B_WIDTH (22),
      .WIDTH   (PRODUCT_BITS)
    ) u_multiplier (
      .a      (issue_a[c]),
      .b      (issue_b[c]),
      .negate (1'b0),
      .addend ('0),
      .sum    (tree_sum[c]),
      .carry  (tree_carry[c])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_rotate <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= issue_valid;
      product_rotate <= issue_rotate;
      product_end <= issue_end;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // TOTALS
  // Entry i holds the total of product i. Each turn adds the N columns into
  // the N entries from the totals' position on and moves that position by
  // N, so it follows the sequencer's position two stages later. The result
  // is read through the same select, and the entries are cleared by a turn
  // with zeros once they have been sent.
  localparam int BLOCK = (PRODUCTS % COLUMNS == 0) ? COLUMNS : 1;
  localparam int BLOCKS = PRODUCTS / BLOCK;
  localparam int STEP = COLUMNS / BLOCK;

  logic               total_turn;
  // One-hot block of column 0's total, in a copy for each half of each
  // column: bits 31 to 0 (low) and 63 to 32 with the saturation flag (high)
  logic [BLOCKS-1:0]  total_at_low [COLUMNS];
  logic [BLOCKS-1:0]  total_at_high [COLUMNS];
  logic signed [63:0] total [PRODUCTS];
  logic               total_over [PRODUCTS];
  logic signed [63:0] total_raw [COLUMNS];
  logic signed [63:0] total_in [COLUMNS];
  logic               next_over [COLUMNS];
  logic               next_sign [COLUMNS];
  logic               column_max [COLUMNS];
  logic               column_min [COLUMNS];
  logic signed [63:0] total_sum [COLUMNS];
  logic               sum_over [COLUMNS];
  logic               column_saturated [COLUMNS];
  logic               block_write [BLOCKS];
  logic signed [63:0] total_next [PRODUCTS];
  logic               over_next [PRODUCTS];

  assign total_turn = (product_valid & product_rotate) | clear_turn;

  // The select is held in a copy for each half of each column. One copy
  // reached 256 select inputs spread over all columns, and its buffer tree
  // was the worst path after placement.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (reset) begin
        total_at_low[c] <= BLOCKS'(1);
        total_at_high[c] <= BLOCKS'(1);
      end else if (total_turn) begin
        total_at_low[c] <= {total_at_low[c][BLOCKS-STEP-1:0], total_at_low[c][BLOCKS-1:BLOCKS-STEP]};
        total_at_high[c] <= {total_at_high[c][BLOCKS-STEP-1:0], total_at_high[c][BLOCKS-1:BLOCKS-STEP]};
      end
    end
  end

  // Column select
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      total_raw[c] = '0;
      next_over[c] = 1'b0;
      next_sign[c] = 1'b0;
      for (int k = 0; k < BLOCKS; k++) begin
        for (int b = 0; b < 64; b++) begin
          total_raw[c][b] = total_raw[c][b] | (total[(k*BLOCK+c)%PRODUCTS][b] & (b < 32 ? total_at_low[c][k] : total_at_high[c][k]));
        end
        next_over[c] = next_over[c] | (total_over[(k*BLOCK+COLUMNS+c)%PRODUCTS] & total_at_high[c][k]);
        next_sign[c] = next_sign[c] | (total[(k*BLOCK+COLUMNS+c)%PRODUCTS][63] & total_at_high[c][k]);
      end
    end
  end

  // A saturated sum is stored as the adder gave it, with its over flag, and
  // is clamped where it is read. This keeps the clamp's 64-bit select off
  // the end of the add. The clamp registers are loaded a turn ahead from the
  // next N entries, which the current turn never writes. An over sum with
  // bit 63 set has passed the top.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (reset) begin
        column_max[c] <= 1'b0;
        column_min[c] <= 1'b0;
      end else if (total_turn) begin
        column_max[c] <= next_over[c] & next_sign[c];
        column_min[c] <= next_over[c] & !next_sign[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      total_in[c][63] = (total_raw[c][63] | column_min[c]) & !column_max[c];
      total_in[c][62:0] = (total_raw[c][62:0] | {63{column_max[c]}}) & {63{!column_min[c]}};
    end
  end

  // The product's final adder is folded into the total. The bias 2^48 of
  // the carry-save pair is taken off by the ones above bit 47.
  always_comb begin
    saturated = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      logic [64:0] addend_a;
      logic [64:0] addend_b;
      logic [64:0] addend_c;
      logic [64:0] wide;
      addend_a = 65'(total_in[c]);
      addend_b = 65'(product_sum[c]);
      addend_c = {{(65 - PRODUCT_BITS){1'b1}}, product_carry[c]};
      wide = (addend_a ^ addend_b ^ addend_c)
           + (((addend_a & addend_b) | (addend_a & addend_c) | (addend_b & addend_c)) << 1);
      column_saturated[c] = wide[64] != wide[63];
      if (clear_turn) begin
        total_sum[c] = '0;
        sum_over[c] = 1'b0;
      end else begin
        total_sum[c] = wide[63:0];
        sum_over[c] = column_saturated[c];
      end
      saturated = saturated | (product_valid & product_rotate & column_saturated[c]);
    end
  end

  // Write select
  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      block_write[j] = 1'b0;
      for (int r = 0; r < BLOCK; r++) begin
        total_next[j*BLOCK+r] = total_sum[(STEP-1)*BLOCK+r];
        over_next[j*BLOCK+r] = sum_over[(STEP-1)*BLOCK+r];
      end
      for (int d = 0; d < STEP; d++) begin
        if (total_at_low[0][(j-d+BLOCKS)%BLOCKS]) begin
          block_write[j] = total_turn;
          for (int r = 0; r < BLOCK; r++) begin
            total_next[j*BLOCK+r] = total_sum[d*BLOCK+r];
            over_next[j*BLOCK+r] = sum_over[d*BLOCK+r];
          end
        end
      end
    end
  end

  // Each block of N entries has its own clock gate, open only in the turn
  // that writes it. When N does not divide 28 a turn can start at any
  // entry, so every entry gets a gate of its own.
  for (genvar j = 0; j < BLOCKS; j++) begin : g_block
    logic               block_clk;
    logic signed [63:0] block_total [BLOCK];
    logic [BLOCK-1:0]   block_over;

    clock_gate u_total_gate (
      .clk         (clk),
      .enable      (block_write[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      for (int r = 0; r < BLOCK; r++) begin
        block_total[r] <= total_next[j*BLOCK+r];
        block_over[r] <= over_next[j*BLOCK+r];
      end
    end

    for (genvar r = 0; r < BLOCK; r++) begin : g_entry
      assign total[j*BLOCK+r] = block_total[r];
      assign total_over[j*BLOCK+r] = block_over[r];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || results_done) begin
      pass_ready <= 1'b0;
    end else if (product_valid & product_end) begin
      pass_ready <= 1'b1;
    end
  end

  assign total_first = total_in[output_slot];

endmodule
