// Forward byte packer with a stuffed bit after every 0xFF (MagSgn, SigProp, MEL).
// Bits enter least significant first, up to IN_WIDTH a cycle, and leave as up to
// four bytes a cycle. We flag every bit position where eight ones start and
// resolve the widths of the four bytes (seven after an 0xFF, else eight) as a
// short chain on those flags, so the position update closes in one cycle. A
// chunk marked last ends its block at a bit boundary held beside the bits; the
// byte that reaches it is padded and the next block starts on a fresh byte.
//
// A whole 0xFF that ends exactly at the last bit is held back until more bits
// or the block end come. MagSgn (pad_ones high) pads with ones and never ends a
// block in 0xFF, so it drops that byte at the block end. SigProp and MEL pad
// with zeros and follow a final 0xFF with 0x00. MEL fills bytes from the most
// significant bit, so after an 0xFF its stuffed zero comes first. The choice of
// padding only leaves the bytes' values, so the position loop is the same for
// all three. pad_ones must only change while the packer is empty.
module hte_lane_magsgn_packer #(
  parameter int IN_WIDTH = 32,
  parameter bit MSB_FIRST = 1'b0,
  localparam int LENGTH_BITS = $clog2(IN_WIDTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   clear,
  input  logic                   pad_ones,

  input  logic                   in_valid,
  input  logic [IN_WIDTH-1:0]    in_data,
  input  logic [LENGTH_BITS-1:0] in_length,
  input  logic                   in_last,
  output logic                   in_ready,

  input  logic                   out_enable,
  output logic [2:0]             out_count,
  output logic [31:0]            out_data,
  output logic                   out_end
);

  localparam int WIDTH = IN_WIDTH + 16;

  logic [WIDTH-1:0] bits;
  logic [5:0]       count;
  logic             last_ff;
  logic             boundary_valid;
  logic [5:0]       boundary;

  // eight ones from each start
  logic [31:0] window;
  logic [24:0] ones;

  assign window = bits[31:0];

  always_comb begin
    for (int j = 0; j < 25; j++) begin
      ones[j] = &window[j +: 8];
    end
  end

  // byte starts and widths
  logic [5:0] start [5];
  logic [3:0] is_ff;
  logic [3:0] short_byte;

  always_comb begin
    logic previous_ff;
    previous_ff = last_ff;
    start[0] = 6'd0;
    for (int k = 0; k < 4; k++) begin
      short_byte[k] = previous_ff;
      is_ff[k] = !previous_ff && ones[start[k][4:0]];
      start[k+1] = start[k] + (previous_ff ? 6'd7 : 6'd8);
      previous_ff = is_ff[k];
    end
  end

  // byte values, the last one of a block padded
  logic [7:0] plain [4];
  logic [7:0] padded [4];

  function automatic logic [7:0] compose(input logic [7:0] raw, input logic seven);
    logic [7:0] value;
    if (MSB_FIRST) begin
      for (int i = 0; i < 8; i++) value[7-i] = raw[i];
      if (seven) value = {1'b0, value[7:1]};
    end else begin
      value = raw;
      if (seven) value[7] = 1'b0;
    end
    return value;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] raw;
      logic [7:0] keep;
      logic [5:0] valid_bits;
      raw = window[start[k][4:0] +: 8];
      valid_bits = boundary - start[k];
      for (int i = 0; i < 8; i++) keep[i] = 6'(i) < valid_bits;
      plain[k] = compose(raw, short_byte[k]);
      padded[k] = compose(pad_ones ? (raw | ~keep) : (raw & keep), short_byte[k]);
    end
  end

  // which bytes leave this cycle
  logic       at_start;
  logic [3:0] final_byte;
  logic [3:0] available;
  logic [2:0] taken;
  logic       ending;
  logic       resolved;
  logic [2:0] emit_count;
  logic [31:0] emit_data;
  logic [5:0] consumed;
  logic       next_last_ff;

  assign at_start = boundary_valid && boundary == 6'd0;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 4; k++) begin
      final_byte[k] = boundary_valid && !at_start && !seen && start[k+1] >= boundary;
      seen = seen || final_byte[k];
      available[k] = final_byte[k]
                     || (!seen && start[k+1] <= count
                         && !(!boundary_valid && is_ff[k] && start[k+1] == count));
    end

    taken = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!available[k]) taken = 3'(k);
    end
    if (available == 4'hf) taken = 3'd4;
    if (!out_enable) taken = 3'd0;

    // Without padding ones a final 0xFF leaves as it is and the block stays
    // open at a boundary of zero, so the 0x00 after it goes out next cycle.
    ending = 1'b0;
    resolved = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (final_byte[k] && 3'(k) < taken) begin
        ending = 1'b1;
        resolved = pad_ones || !is_ff[k] || start[k+1] != boundary;
      end
    end
    if (at_start && out_enable) begin
      ending = 1'b1;
      resolved = 1'b1;
    end

    emit_data = 32'd0;
    emit_count = taken;
    for (int k = 0; k < 4; k++) begin
      emit_data[8*k +: 8] = final_byte[k] ? padded[k] : plain[k];
    end
    for (int k = 0; k < 4; k++) begin
      if (pad_ones && final_byte[k] && 3'(k) < taken && padded[k] == 8'hff) begin
        emit_count = 3'(k);
      end
    end
    if (at_start) begin
      emit_count = (!pad_ones && last_ff && out_enable) ? 3'd1 : 3'd0;
      emit_data = 32'd0;
    end

    consumed = ending ? boundary : start[taken];
    case (taken)
      3'd1:    next_last_ff = is_ff[0];
      3'd2:    next_last_ff = is_ff[1];
      3'd3:    next_last_ff = is_ff[2];
      3'd4:    next_last_ff = is_ff[3];
      default: next_last_ff = last_ff;
    endcase
    if (resolved) next_last_ff = 1'b0;
  end

  // input acceptance from registered state only
  logic                take;
  logic [5:0]          take_length;
  logic [IN_WIDTH-1:0] take_data;

  always_comb begin
    if (boundary_valid) begin
      in_ready = count <= 6'(WIDTH - IN_WIDTH) && !in_last;
    end else if (out_enable) begin
      in_ready = count <= 6'd46;
    end else begin
      in_ready = count <= 6'(WIDTH - IN_WIDTH);
    end
  end

  assign take = in_valid && in_ready;
  assign take_length = take ? 6'(in_length) : 6'd0;

  always_comb begin
    for (int j = 0; j < IN_WIDTH; j++) begin
      take_data[j] = take && in_data[j] && (LENGTH_BITS'(j) < in_length);
    end
  end

  logic [WIDTH+IN_WIDTH-1:0] merged;
  logic [WIDTH-1:0]          shifted;

  assign merged = {{IN_WIDTH{1'b0}}, bits} | ({{WIDTH{1'b0}}, take_data} << count);
  assign shifted = WIDTH'(merged >> consumed);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bits <= '0;
      count <= 6'd0;
      last_ff <= 1'b0;
      boundary_valid <= 1'b0;
      boundary <= 6'd0;
      out_count <= 3'd0;
      out_data <= 32'd0;
      out_end <= 1'b0;
    end else if (clear) begin
      bits <= '0;
      count <= 6'd0;
      last_ff <= 1'b0;
      boundary_valid <= 1'b0;
      boundary <= 6'd0;
      out_count <= 3'd0;
      out_data <= 32'd0;
      out_end <= 1'b0;
    end else begin
      bits <= shifted;
      count <= count + take_length - consumed;
      last_ff <= next_last_ff;
      if (take && in_last) begin
        boundary_valid <= 1'b1;
        boundary <= count + take_length - consumed;
      end else begin
        boundary <= boundary - consumed;
        if (resolved) boundary_valid <= 1'b0;
      end
      out_count <= emit_count;
      out_data <= emit_data;
      out_end <= resolved;
    end
  end

endmodule
