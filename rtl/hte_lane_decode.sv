// Sample decode of one quad pair at plane q, in the standard's sample order
module hte_lane_decode (
  input  logic [127:0]   pair_data,
  input  logic [3:0]     plane,
  output logic [7:0]     significant,
  output logic [7:0][4:0] exponent,
  output logic [7:0][15:0] value,
  output logic [7:0]     refine_bit,
  output logic [7:0]     sign
);

  // quad 0 holds samples 0 to 3, quad 1 samples 4 to 7, each TL, BL, TR, BR
  logic [7:0][15:0] sample;

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      sample[4*quad+0] = pair_data[64*quad +: 16];
      sample[4*quad+1] = pair_data[64*quad+32 +: 16];
      sample[4*quad+2] = pair_data[64*quad+16 +: 16];
      sample[4*quad+3] = pair_data[64*quad+48 +: 16];
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [15:0] magnitude;
      logic [14:0] mu;
      logic [14:0] below;
      logic [4:0]  length;
      magnitude = {1'b0, sample[n][14:0]};
      mu = 15'(magnitude >> plane);
      below = mu - 15'd1;
      length = 5'd0;
      for (int i = 0; i < 15; i++) begin
        if (below[i]) length = 5'(i + 1);
      end
      significant[n] = mu != 15'd0;
      exponent[n] = significant[n] ? length + 5'd1 : 5'd0;
      value[n] = {below, sample[n][15]};
      refine_bit[n] = (plane != 4'd0) && magnitude[plane - 4'd1];
      sign[n] = sample[n][15];
    end
  end

endmodule
