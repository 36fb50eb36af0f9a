// Horizontal 5/3 lifting of the low and high rows of one level, a sample pair of each a cycle at most
module hte_dwt_horizontal #(
  parameter int WIDTH = 16,
  parameter int TAG_BITS = 8
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     in_valid,
  input  logic [1:0][WIDTH-1:0]    in_even,
  input  logic [1:0][WIDTH-1:0]    in_odd,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [TAG_BITS-1:0]      in_tag,
  output logic                     out_valid,
  output logic [1:0][1:0][WIDTH-1:0] out_low,
  output logic [1:0][1:0][WIDTH-1:0] out_high,
  output logic [5:0]               out_column,
  output logic                     out_last,
  output logic [TAG_BITS-1:0]      out_tag
);

  // previous pair
  logic [1:0][WIDTH-1:0] previous_even;
  logic [1:0][WIDTH-1:0] previous_odd;
  logic                  previous_first;
  logic [TAG_BITS-1:0]   previous_tag;
  logic                  final_pending;

  logic emit;

  assign emit = in_valid && !in_first;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_even <= in_even;
      previous_odd <= in_odd;
      previous_first <= in_first;
      previous_tag <= in_tag;
    end
  end

  // predict step
  logic                  predict_valid;
  logic [1:0][WIDTH-1:0] predict_even;
  logic [1:0][WIDTH-1:0] predict_high;
  logic                  predict_first;
  logic                  predict_last;
  logic [TAG_BITS-1:0]   predict_tag;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      final_pending <= 1'b0;
      predict_valid <= 1'b0;
    end else begin
      final_pending <= in_valid && in_last;
      predict_valid <= emit || final_pending;
    end
  end

  // The closing pair takes the cycle after the last pair, which can only carry
  // the first pair of the next row, and a first pair emits nothing. The last
  // pair is then still in the previous-pair registers.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic signed [WIDTH:0] sum;
      sum = (WIDTH+1)'(signed'(previous_even[r])) + (WIDTH+1)'(signed'(in_even[r]));
      predict_even[r] <= previous_even[r];
      if (emit) begin
        predict_high[r] <= previous_odd[r] - WIDTH'(sum >>> 1);
      end else begin
        predict_high[r] <= previous_odd[r] - previous_even[r];
      end
    end
    predict_first <= emit && previous_first;
    predict_last <= !emit;
    predict_tag <= previous_tag;
  end

  closing_alone: assert property (@(posedge clk) disable iff (!reset_n)
    final_pending |-> !emit)
    else $error("hte_dwt_horizontal: a pair follows the last pair of a row");

  // update step
  logic [1:0][WIDTH-1:0] high_previous;
  logic [1:0][WIDTH-1:0] low;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic signed [WIDTH+1:0] sum;
      sum = (WIDTH+2)'(signed'(predict_first ? predict_high[r] : high_previous[r]))
          + (WIDTH+2)'(signed'(predict_high[r])) + (WIDTH+2)'(2);
      low[r] = predict_even[r] + WIDTH'(sum >>> 2);
    end
  end

  // pairing of neighbouring coefficients
  logic [6:0]            index;
  logic [6:0]            index_next;
  logic [1:0][WIDTH-1:0] held_low;
  logic [1:0][WIDTH-1:0] held_high;

  assign index_next = predict_first ? 7'd0 : index;

  always_ff @(posedge clk) begin
    if (predict_valid) begin
      high_previous <= predict_high;
      if (!index_next[0]) begin
        held_low <= low;
        held_high <= predict_high;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      index <= 7'd0;
      out_valid <= 1'b0;
    end else begin
      if (predict_valid) begin
        index <= index_next + 7'd1;
      end
      out_valid <= predict_valid && index_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (predict_valid && index_next[0]) begin
      for (int r = 0; r < 2; r++) begin
        out_low[r] <= {low[r], held_low[r]};
        out_high[r] <= {predict_high[r], held_high[r]};
      end
      out_column <= index_next[6:1];
      out_last <= predict_last;
      out_tag <= predict_tag;
    end
  end

endmodule
