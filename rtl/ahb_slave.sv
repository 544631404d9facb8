// AHB-Lite slave in front of the fabric register file.
module ahb_slave (
  input  logic        clk,
  input  logic        reset,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_refused
);

  logic       address_taken;
  logic [2:0] taken_history;
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_word;
  logic       phase_legal;
  logic       error_first;
  logic       error_second;

  // ADDRESS PHASE
  assign address_taken = hsel & hready & htrans[1];

  // The data-phase flag has no plain reset, so that a transfer addressed in the
  // first cycle after rst_fab_n rises is kept and stalled until the reset ends.
  // In reset a flag older than three cycles is dropped, which clears a power-up
  // state and a transfer cut by the reset while the bus is idle.
  always_ff @(posedge clk) begin
    taken_history <= {taken_history[1:0], address_taken};
  end

  always_ff @(posedge clk) begin
    if (hready) begin
      phase_valid <= address_taken;
    end else if (reset && taken_history == 3'b000) begin
      phase_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      phase_write <= hwrite;
      phase_word  <= haddr[11:2];
      phase_legal <= (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    end
  end

  // DATA PHASE
  assign error_first = phase_valid & ~reset & ~error_second & (~phase_legal | access_refused);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // The second cycle of an ERROR response ends the transfer whatever the
  // internal reset does, so a response that has begun is always completed.
  assign hreadyout = error_second | (~(phase_valid & reset) & ~error_first);
  assign hresp     = error_first | error_second;
  assign hrdata    = access_read_data;

  // REGISTER ACCESS
  assign access_valid      = phase_valid & ~reset & ~error_second & phase_legal & ~access_refused;
  assign access_write      = phase_write;
  assign access_word       = phase_word;
  assign access_write_data = hwdata;

endmodule
