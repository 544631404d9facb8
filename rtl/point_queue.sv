// First-in first-out queue of resolved points ahead of the pool read.
module point_queue #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    take;
  logic                    entry_clk [DEPTH];

  assign pop_valid = count != '0;
  assign push_ready = count != COUNT_BITS'(DEPTH) || pop;
  assign push = push_valid && push_ready;
  assign take = pop && pop_valid;
  assign pop_data = entry[head];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail == POINTER_BITS'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (take) begin
        head <= head == POINTER_BITS'(DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (push && !take) begin
        count <= count + 1'b1;
      end else if (take && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && tail == POINTER_BITS'(i)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

endmodule
