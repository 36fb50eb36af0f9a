// Reverse-stream byte packer (VLC, MagRef). Bits enter least significant first,
// up to IN_WIDTH a cycle, and leave as up to four bytes a cycle in production
// order. After a byte above 0x8F, seven ones take a byte of their own with a
// stuffed zero on top. As in the forward packer, the stuffing of all four
// bytes is resolved from flags of every start position, and a chunk marked
// last ends its block at a held bit boundary; the final byte is padded with
// zeros and every block starts as if the byte before it was above 0x8F.
module hte_lane_vlc_packer #(
  parameter int IN_WIDTH = 34,
  localparam int LENGTH_BITS = $clog2(IN_WIDTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   clear,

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
  logic             last_above;
  logic             boundary_valid;
  logic [5:0]       boundary;

  // seven ones and a value above 0x8F at each start
  logic [31:0] window;
  logic [24:0] sevens;
  logic [24:0] above;

  assign window = bits[31:0];

  always_comb begin
    for (int j = 0; j < 25; j++) begin
      sevens[j] = &window[j +: 7];
      above[j] = window[j+7] && (window[j+6] || window[j+5] || window[j+4]);
    end
  end

  // byte starts and widths
  logic [5:0] start [5];
  logic [3:0] stuffed;
  logic [3:0] is_above;

  always_comb begin
    logic previous_above;
    previous_above = last_above;
    start[0] = 6'd0;
    for (int k = 0; k < 4; k++) begin
      stuffed[k] = previous_above && sevens[start[k][4:0]];
      is_above[k] = !stuffed[k] && above[start[k][4:0]];
      start[k+1] = start[k] + (stuffed[k] ? 6'd7 : 6'd8);
      previous_above = is_above[k];
    end
  end

  // byte values, the last one of a block padded with zeros
  logic [7:0] plain [4];
  logic [7:0] padded [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] raw;
      logic [7:0] keep;
      logic [5:0] valid_bits;
      raw = window[start[k][4:0] +: 8];
      valid_bits = boundary - start[k];
      for (int i = 0; i < 8; i++) keep[i] = 6'(i) < valid_bits;
      plain[k] = stuffed[k] ? 8'h7f : raw;
      padded[k] = raw & keep;
    end
  end

  // which bytes leave this cycle
  logic        at_start;
  logic [3:0]  final_byte;
  logic [3:0]  available;
  logic [2:0]  taken;
  logic        resolved;
  logic [31:0] emit_data;
  logic [5:0]  consumed;
  logic        next_above;

  assign at_start = boundary_valid && boundary == 6'd0;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 4; k++) begin
      final_byte[k] = boundary_valid && !at_start && !seen && start[k+1] >= boundary;
      available[k] = final_byte[k] || (!seen && start[k+1] <= count);
      seen = seen || final_byte[k];
    end

    taken = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!available[k]) taken = 3'(k);
    end
    if (available == 4'hf) taken = 3'd4;
    if (!out_enable) taken = 3'd0;

    resolved = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (final_byte[k] && 3'(k) < taken) resolved = 1'b1;
    end
    if (at_start && out_enable) resolved = 1'b1;

    for (int k = 0; k < 4; k++) begin
      emit_data[8*k +: 8] = final_byte[k] ? padded[k] : plain[k];
    end

    consumed = resolved ? boundary : start[taken];
    case (taken)
      3'd1:    next_above = is_above[0];
      3'd2:    next_above = is_above[1];
      3'd3:    next_above = is_above[2];
      3'd4:    next_above = is_above[3];
      default: next_above = last_above;
    endcase
    if (resolved) next_above = 1'b1;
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
      last_above <= 1'b1;
      boundary_valid <= 1'b0;
      boundary <= 6'd0;
      out_count <= 3'd0;
      out_data <= 32'd0;
      out_end <= 1'b0;
    end else if (clear) begin
      bits <= '0;
      count <= 6'd0;
      last_above <= 1'b1;
      boundary_valid <= 1'b0;
      boundary <= 6'd0;
      out_count <= 3'd0;
      out_data <= 32'd0;
      out_end <= 1'b0;
    end else begin
      bits <= shifted;
      count <= count + take_length - consumed;
      last_above <= next_above;
      if (take && in_last) begin
        boundary_valid <= 1'b1;
        boundary <= count + take_length - consumed;
      end else if (resolved) begin
        boundary_valid <= 1'b0;
      end else begin
        boundary <= boundary - consumed;
      end
      out_count <= (at_start && out_enable) ? 3'd0 : taken;
      out_data <= emit_data;
      out_end <= resolved;
    end
  end

endmodule
