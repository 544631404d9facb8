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
  // back at 0, so the totals stand in order for the result. After a reset
  // the ring turns with zeros fed in until every total has been cleared.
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
  logic       clear_turn;       // ring turns by N with zeros fed in
  logic       clear_end;
  logic [2:0] output_slot;      // ring entry of the next result beat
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
  // The totals form a ring that turns by N with every group, so column c
  // always adds into position c. The result is read from the first N
  // entries, and the ring turns with zeros fed in once they have been sent,
  // which also clears it.
  logic signed [63:0] total [PRODUCTS];
  logic signed [63:0] total_sum [COLUMNS];
  logic               column_saturated [COLUMNS];
  logic               total_clk;

  // The product's final adder is folded into the total. The bias 2^48 of
  // the carry-save pair is taken off by the ones above bit 47.
  always_comb begin
    saturated = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      logic [64:0] addend_a;
      logic [64:0] addend_b;
      logic [64:0] addend_c;
      logic [64:0] wide;
      addend_a = 65'(total[c]);
      addend_b = 65'(product_sum[c]);
      addend_c = {{(65 - PRODUCT_BITS){1'b1}}, product_carry[c]};
      wide = (addend_a ^ addend_b ^ addend_c)
           + (((addend_a & addend_b) | (addend_a & addend_c) | (addend_b & addend_c)) << 1);
      column_saturated[c] = wide[64] != wide[63];
      if (clear_turn) begin
        total_sum[c] = '0;
      end else if (!column_saturated[c]) begin
        total_sum[c] = wide[63:0];
      end else if (wide[64]) begin
        total_sum[c] = {1'b1, 63'd0};
      end else begin
        total_sum[c] = {1'b0, {63{1'b1}}};
      end
      saturated = saturated | (product_valid & product_rotate & column_saturated[c]);
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      ((product_valid & product_rotate) | clear_turn | reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // The ring flops have an inverting output, so the totals are stored
  // inverted in every other block of N entries. Each move then takes the
  // flop output as it is and needs no inverter. Entries 0 to N-1 hold true
  // values.
  always_ff @(posedge total_clk) begin
    for (int i = 0; i < PRODUCTS - COLUMNS; i++) begin
      total[i] <= ~total[i+COLUMNS];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (((PRODUCTS - COLUMNS + c) / COLUMNS) % 2 == 1) begin
        total[PRODUCTS-COLUMNS+c] <= ~total_sum[c];
      end else begin
        total[PRODUCTS-COLUMNS+c] <= total_sum[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || results_done) begin
      pass_ready <= 1'b0;
    end else if (product_valid & product_end) begin
      pass_ready <= 1'b1;
    end
  end

  assign total_first = total[5'(output_slot)];

endmodule
