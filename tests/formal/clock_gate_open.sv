// Clock gate held open for the proof: the entries' data play no part in the count
module hte_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
