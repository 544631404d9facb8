// NoC pass-through: two register stages for the flit link and two for the credit return.
module noc_pass
  import waiuku_pkg::*;
(
  input  logic                       clk,
  input  logic [NOC_FLIT_BITS-1:0]   flit_in,
  output logic [NOC_FLIT_BITS-1:0]   flit_out,
  input  logic [NOC_CREDIT_BITS-1:0] credit_in,
  output logic [NOC_CREDIT_BITS-1:0] credit_out
);

  logic [NOC_FLIT_BITS-1:0]   flit_west;        // stage 1, west end
  logic [NOC_FLIT_BITS-1:0]   flit_east;        // stage 2, east end
  logic [NOC_CREDIT_BITS-1:0] credit_east;      // stage 1, east end
  logic [NOC_CREDIT_BITS-1:0] credit_west;      // stage 2, west end

  // FLIT LINK
  always_ff @(posedge clk) begin
    flit_west <= flit_in;
    flit_east <= flit_west;
  end

  assign flit_out = flit_east;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    credit_east <= credit_in;
    credit_west <= credit_east;
  end

  assign credit_out = credit_west;

endmodule
