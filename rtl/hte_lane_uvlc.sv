// UVLC bits of a quad pair's two u values, first bit in bit 0
module hte_lane_uvlc (
  input  logic        initial_row,
  input  logic [3:0]  u_first,
  input  logic [3:0]  u_second,
  output logic [15:0] bits,
  output logic [4:0]  length
);

  function automatic logic [2:0] prefix_bits(input logic [3:0] u);
    if (u == 4'd0) return 3'b000;
    if (u == 4'd1) return 3'b001;
    if (u == 4'd2) return 3'b010;
    if (u <= 4'd4) return 3'b100;
    return 3'b000;
  endfunction

  function automatic logic [2:0] prefix_length(input logic [3:0] u);
    if (u == 4'd0) return 3'd0;
    if (u == 4'd1) return 3'd1;
    if (u == 4'd2) return 3'd2;
    return 3'd3;
  endfunction

  function automatic logic [4:0] suffix_bits(input logic [3:0] u);
    if (u >= 4'd5) return 5'(u - 4'd5);
    if (u >= 4'd3) return 5'(u - 4'd3);
    return 5'd0;
  endfunction

  function automatic logic [2:0] suffix_length(input logic [3:0] u);
    if (u >= 4'd5) return 3'd5;
    if (u >= 4'd3) return 3'd1;
    return 3'd0;
  endfunction

  // fields in the order they are sent
  logic [3:0] a;
  logic [3:0] b;
  logic       single_bit;

  always_comb begin
    a = u_first;
    b = u_second;
    single_bit = 1'b0;
    if (initial_row && u_first != 4'd0 && u_second != 4'd0) begin
      if (u_first > 4'd2 && u_second > 4'd2) begin
        a = u_first - 4'd2;
        b = u_second - 4'd2;
      end else if (u_first > 4'd2) begin
        single_bit = 1'b1;
      end
    end
  end

  always_comb begin
    logic [4:0] field [4];
    logic [2:0] field_length [4];
    bits = 16'd0;
    length = 5'd0;
    field[0] = 5'(prefix_bits(a));
    field_length[0] = prefix_length(a);
    field[1] = single_bit ? 5'(b - 4'd1) : 5'(prefix_bits(b));
    field_length[1] = single_bit ? 3'd1 : prefix_length(b);
    field[2] = suffix_bits(a);
    field_length[2] = suffix_length(a);
    field[3] = single_bit ? 5'd0 : suffix_bits(b);
    field_length[3] = single_bit ? 3'd0 : suffix_length(b);
    for (int i = 0; i < 4; i++) begin
      field[i] = field[i] & ~(5'h1f << field_length[i]);
      bits = bits | (16'(field[i]) << length);
      length = length + 5'(field_length[i]);
    end
  end

endmodule
