// Proof harness of the lane's sample decode: an insignificant sample has the exponent 0
module decode_exponent (
  input logic [127:0] pair_data,
  input logic [3:0]   plane
);

  logic [7:0]       significant;
  logic [7:0][4:0]  exponent;

  hte_lane_decode dut (
    .pair_data   (pair_data),
    .plane       (plane),
    .significant (significant),
    .exponent    (exponent),
    .value       (),
    .refine_bit  (),
    .sign        ()
  );

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      assert (significant[n] || exponent[n] == 5'd0);
    end
  end

endmodule
