// Forward byte packer with a stuffed bit after every 0xFF (MagSgn, SigProp).
// Bits enter least significant first, up to 32 a cycle, and leave as up to four
// bytes a cycle. We flag every bit position where eight ones start, then resolve
// the width of the four bytes (seven after an 0xFF, else eight) as a short chain
// on those flags, so the position update closes in one cycle.
module hte_lane_magsgn_packer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_length,
  output logic        in_ready,

  input  logic        out_enable,
  output logic [2:0]  out_count,
  output logic [31:0] out_data,
  output logic        out_retract,

  input  logic        finish,
  output logic        finish_done,
  output logic        empty
);

  localparam int WIDTH = 48;

  logic [WIDTH-1:0] bits;
  logic [5:0]       count;
  logic             last_ff;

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
  logic [3:0] width [4];
  logic [3:0] is_ff;

  always_comb begin
    start[0] = 6'd0;
    for (int k = 0; k < 4; k++) begin
      if (k == 0) begin
        width[k] = last_ff ? 4'd7 : 4'd8;
        is_ff[k] = !last_ff && ones[start[k][4:0]];
      end else begin
        width[k] = is_ff[k-1] ? 4'd7 : 4'd8;
        is_ff[k] = !is_ff[k-1] && ones[start[k][4:0]];
      end
      start[k+1] = start[k] + 6'(width[k]);
    end
  end

  // bytes ready to leave
  logic [2:0]  ready_bytes;
  logic [5:0]  consumed;
  logic [31:0] byte_data;
  logic        next_last_ff;

  always_comb begin
    ready_bytes = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (start[k+1] <= count) begin
        ready_bytes = 3'(k + 1);
      end
    end
    if (!out_enable) begin
      ready_bytes = 3'd0;
    end

    consumed = start[ready_bytes];
    case (ready_bytes)
      3'd1:    next_last_ff = is_ff[0];
      3'd2:    next_last_ff = is_ff[1];
      3'd3:    next_last_ff = is_ff[2];
      3'd4:    next_last_ff = is_ff[3];
      default: next_last_ff = last_ff;
    endcase

    for (int k = 0; k < 4; k++) begin
      byte_data[8*k +: 8] = window[start[k][4:0] +: 8];
      if (width[k] == 4'd7) begin
        byte_data[8*k+7] = 1'b0;
      end
    end
  end

  // input acceptance from registered state only
  logic       take;
  logic [5:0] take_length;
  logic [31:0] take_data;

  assign in_ready = !finish && (out_enable ? (count <= 6'd46) : (count <= 6'd16));
  assign take = in_valid && in_ready;
  assign take_length = take ? in_length : 6'd0;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      take_data[j] = take && in_data[j] && (6'(j) < in_length);
    end
  end

  logic [WIDTH+31:0] merged;
  logic [WIDTH-1:0]  shifted;

  assign merged = {32'd0, bits} | ({{WIDTH{1'b0}}, take_data} << count);
  assign shifted = WIDTH'(merged >> consumed);

  // final byte, padded with ones
  logic       drained;
  logic [7:0] tail;

  assign drained = count < (last_ff ? 6'd7 : 6'd8);
  assign empty = (count == 6'd0);

  always_comb begin
    tail = bits[7:0] | (8'hff << count[2:0]);
    if (last_ff) begin
      tail[7] = 1'b0;
    end
  end

  logic closing;
  assign closing = finish && drained && out_enable && !finish_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bits <= '0;
      count <= 6'd0;
      last_ff <= 1'b0;
      out_count <= 3'd0;
      out_data <= 32'd0;
      out_retract <= 1'b0;
      finish_done <= 1'b0;
    end else if (closing) begin
      bits <= '0;
      count <= 6'd0;
      last_ff <= 1'b0;
      out_count <= (count != 6'd0 && tail != 8'hff) ? 3'd1 : 3'd0;
      out_data <= {24'd0, tail};
      out_retract <= (count == 6'd0) && last_ff;
      finish_done <= 1'b1;
    end else begin
      bits <= shifted;
      count <= count + take_length - consumed;
      last_ff <= next_last_ff;
      out_count <= ready_bytes;
      out_data <= byte_data;
      out_retract <= 1'b0;
      finish_done <= 1'b0;
    end
  end

endmodule
