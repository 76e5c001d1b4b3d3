// Clock gate for the proofs

// The proofs run on one clock, so the proof script turns each gated register's clock into a load enable and this
// gate drives nothing.
module ha_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
