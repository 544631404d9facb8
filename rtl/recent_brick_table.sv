// Sixteen recently found bricks, fully associative on the key.
module recent_brick_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [38:0] key,
  output logic        hit,
  output logic [4:0]  hit_slot,
  input  logic        insert,
  input  logic [4:0]  insert_slot,
  input  logic        clear
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][38:0] entry_key;
  logic [ENTRIES-1:0][4:0]  entry_slot;
  logic [3:0]               victim;          // round-robin replacement
  logic [ENTRIES-1:0]       match;
  logic [ENTRIES-1:0]       entry_load;
  logic                     entry_clk [ENTRIES];

  // LOOK-UP
  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_key[i] == key;
      if (match[i]) begin
        hit_slot = hit_slot | entry_slot[i];
      end
    end
    hit = |match;
  end

  // VALID BITS AND VICTIM POINTER
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid[victim] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
    end else if (insert) begin
      victim <= victim + 4'd1;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [38:0] stored_key;
    logic [4:0]  stored_slot;

    assign entry_load[i] = insert && victim == 4'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_key <= key;
      stored_slot <= insert_slot;
    end

    assign entry_key[i] = stored_key;
    assign entry_slot[i] = stored_slot;
  end

endmodule
