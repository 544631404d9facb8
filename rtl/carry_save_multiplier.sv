// Radix-4 Booth sum of products that leaves its result as a sum and a carry vector.
module carry_save_multiplier #(
  parameter int A_WIDTH = 22,
  parameter int B_WIDTH = 22,    // recoded operand
  parameter int WIDTH = 48,
  parameter int TERMS = 1,
  parameter int ADDENDS = 0
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0]  a,          // signed
  input  logic [TERMS-1:0][B_WIDTH-1:0]  b,          // signed
  input  logic                           negate,
  input  logic [ADDENDS:0][WIDTH-1:0]    addend,     // rows 0 to ADDENDS-1 are added
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // sum + carry equals the total modulo 2^WIDTH. For one term and no addend
  // it equals a * b + 2^WIDTH exactly once WIDTH is at least
  // A_WIDTH + 2 * ceil(B_WIDTH / 2) + tree levels - 1, because every tree
  // bit from there up is a constant.

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = TERMS * (DIGITS + 1) + ADDENDS;
  localparam int TREE_WIDTH = WIDTH + 2;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  // Each partial product is kept positive by inverting its sign bit. The
  // weights of those sign bits are taken back by one constant.
  function automatic logic [TREE_WIDTH-1:0] sign_constant();
    logic [TREE_WIDTH-1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < DIGITS; k++) begin
        total = total - (TREE_WIDTH'(1) << (A_WIDTH + 2 * k));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [TREE_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [LEVELS:0][ROWS-1:0][TREE_WIDTH-1:0] tree;

  // BOOTH RECODING AND ROWS
  // The +1 of a negated row goes into a free low bit of the next row.
  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      logic [2*DIGITS:0] b_extended;
      logic [DIGITS-1:0] negative;
      b_extended = {(2 * DIGITS)'(signed'(b[t])), 1'b0};
      for (int k = 0; k < DIGITS; k++) begin
        logic [2:0]            triple;
        logic                  one;
        logic                  two;
        logic [A_WIDTH:0]      magnitude;
        logic [A_WIDTH:0]      partial;
        logic [TREE_WIDTH-1:0] row;
        triple = b_extended[2*k +: 3];
        one = triple[1] ^ triple[0];
        two = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
        magnitude = ({(A_WIDTH + 1){one}} & (A_WIDTH + 1)'(signed'(a[t]))) | ({(A_WIDTH + 1){two}} & {a[t], 1'b0});
        negative[k] = triple[2] ^ negate;
        partial = magnitude ^ {(A_WIDTH + 1){negative[k]}};
        row = TREE_WIDTH'({!partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * k);
        if (k > 0) begin
          row[2*k-2] = negative[k-1];
        end
        tree[0][t*(DIGITS+1)+k] = row;
      end
      tree[0][t*(DIGITS+1)+DIGITS] = TREE_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
      if (t == 0) begin
        tree[0][DIGITS] = tree[0][DIGITS] + SIGN_CONSTANT;
      end
    end
    for (int r = 0; r < ADDENDS; r++) begin
      tree[0][TERMS*(DIGITS+1)+r] = TREE_WIDTH'(addend[r]);
    end
  end

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [TREE_WIDTH-1:0] x;
      logic [TREE_WIDTH-1:0] y;
      logic [TREE_WIDTH-1:0] z;
      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end

    for (genvar r = OUTPUTS; r < ROWS; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  assign sum = tree[LEVELS][0][WIDTH-1:0];
  assign carry = tree[LEVELS][1][WIDTH-1:0];

endmodule
