// MEL run coder for one quad pair: up to three symbols and the block's closing
// bit a cycle. The state steps through the symbols in order; a run that reaches
// its threshold sends a one, and a significant symbol sends a zero and the run
// in exponent bits. Each symbol's code leaves separately (first bit in bit 0),
// so that joining them is left to the next pipeline stage.
module hte_lane_mel (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        block_first,
  input  logic        block_last,
  input  logic [2:0]  symbol_valid,
  input  logic [2:0]  symbol,
  output logic [2:0][5:0] code,
  output logic [2:0][2:0] code_length,
  output logic        close
);

  logic [3:0] state;
  logic [4:0] run;

  function automatic logic [2:0] exponent(input logic [3:0] k);
    case (k)
      4'd0, 4'd1, 4'd2: return 3'd0;
      4'd3, 4'd4, 4'd5: return 3'd1;
      4'd6, 4'd7, 4'd8: return 3'd2;
      4'd9, 4'd10:      return 3'd3;
      4'd11:            return 3'd4;
      default:          return 3'd5;
    endcase
  endfunction

  logic [3:0] next_state;
  logic [4:0] next_run;

  always_comb begin
    logic [3:0] k;
    logic [4:0] r;
    logic [2:0] e;
    k = block_first ? 4'd0 : state;
    r = block_first ? 5'd0 : run;
    for (int i = 0; i < 3; i++) begin
      e = exponent(k);
      code[i] = 6'd0;
      code_length[i] = 3'd0;
      if (symbol_valid[i] && !symbol[i]) begin
        if ((r | ~(5'h1f >> (3'd5 - e))) == 5'h1f) begin
          code[i] = 6'd1;
          code_length[i] = 3'd1;
          r = 5'd0;
          k = (k == 4'd12) ? k : k + 4'd1;
        end else begin
          r = r + 5'd1;
        end
      end else if (symbol_valid[i]) begin
        for (int b = 0; b < 5; b++) begin
          if (3'(b) < e) code[i][b + 1] = r[3'(e - 3'd1 - 3'(b))];
        end
        code_length[i] = e + 3'd1;
        r = 5'd0;
        k = (k == 4'd0) ? k : k - 4'd1;
      end
    end
    close = block_last && r != 5'd0;
    next_state = k;
    next_run = r;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= 4'd0;
      run <= 5'd0;
    end else if (enable) begin
      state <= next_state;
      run <= next_run;
    end
  end

endmodule
