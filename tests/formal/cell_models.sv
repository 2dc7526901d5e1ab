// Cell models for the proofs

module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Pass the clock ungated. The proof steps every register at each clk
  // edge, and the gated registers of the block also test their own write
  // condition, so they change only where the gate would open.
  logic unused;

  assign GCLK   = CLK;
  assign unused = GATE | SCE;

endmodule
