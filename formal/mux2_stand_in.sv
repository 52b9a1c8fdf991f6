// Behavioural stand-in for the library's two-input multiplexer cell that rtl/clock_mux.sv places,
// written for the mutant proofs alone (the proofs read RTL, not the library)
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule
