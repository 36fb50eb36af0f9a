// Cleanup pass of one quad pair a cycle, from decoded samples to the bit strings
// of the three cleanup streams. The quad stage finds significance, exponents,
// contexts and the exponent bound from the line pair above, which we keep as
// two maxima per quad pair column in a shift register. The code stage looks up
// the CxtVLC words, codes MEL symbols and UVLC, and cuts the magnitudes to their
// lengths; the join stage builds each quad's strings, and the two quads'
// magnitudes are joined on the way out without a register of their own. Every
// stage moves on advance.
module hte_lane_cleanup (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             advance,

  input  logic             in_valid,
  input  logic [3:0]       in_block,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [7:0]       in_significant,
  input  logic [7:0][4:0]  in_exponent,
  input  logic [7:0][15:0] in_value,

  output logic             out_valid,
  output logic             out_last,
  output logic             out_empty,
  output logic [3:0]       out_block,
  output logic [127:0]     out_magsgn,
  output logic [7:0]       out_magsgn_length,
  output logic [33:0]      out_vlc,
  output logic [5:0]       out_vlc_length,
  output logic [19:0]      out_mel,
  output logic [4:0]       out_mel_length,
  output logic             row_write,
  output logic [3:0]       row_write_bits
);

  // position in the block
  logic [4:0] column;
  logic [1:0] line_pair;
  logic [4:0] last_column;
  logic [4:0] position_column;
  logic [1:0] position_line_pair;

  always_comb begin
    if (in_block < 4'd3) last_column = 5'd31;
    else if (in_block < 4'd6) last_column = 5'd15;
    else last_column = 5'd7;
    position_column = in_first ? 5'd0 : column;
    position_line_pair = in_first ? 2'd0 : line_pair;
  end

  logic step;
  assign step = advance && in_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= 5'd0;
      line_pair <= 2'd0;
    end else if (step) begin
      if (position_column == last_column) begin
        column <= 5'd0;
        line_pair <= position_line_pair + 2'd1;
      end else begin
        column <= position_column + 5'd1;
        line_pair <= position_line_pair;
      end
    end
  end

  // line pair above: per column the larger exponent of columns 4j-1, 4j and of 4j+1, 4j+2
  logic [31:0][4:0] above_left;
  logic [31:0][4:0] above_middle;
  logic [4:0]       above_end;
  logic [4:0]       left_corner;

  logic [4:0] x_here;
  logic [4:0] y_here;
  logic [4:0] x_next;
  logic       initial_row;

  assign initial_row = position_line_pair == 2'd0;
  assign x_here = above_left[0];
  assign y_here = above_middle[0];
  assign x_next = (position_column == last_column) ? above_end : above_left[1];

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [4:0] new_left;
  logic [4:0] new_middle;
  logic [3:0] rho_left_of_pair;
  logic [4:0] corner_of_pair;

  // The quad stage register holds the pair to the left, so its rho serves here.
  logic [1:0][3:0] c_rho;

  assign rho_left_of_pair = (position_column == 5'd0) ? 4'd0 : c_rho[1];
  assign corner_of_pair = (position_column == 5'd0) ? 5'd0 : left_corner;
  assign new_left = larger(corner_of_pair, in_exponent[1]);
  assign new_middle = larger(in_exponent[3], in_exponent[5]);

  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < 32; i++) begin
        if (5'(i) == last_column) begin
          above_left[i] <= new_left;
          above_middle[i] <= new_middle;
        end else if (i < 31) begin
          above_left[i] <= above_left[i+1];
          above_middle[i] <= above_middle[i+1];
        end
      end
      if (position_column == last_column) begin
        above_end <= in_exponent[7];
      end
    end
  end

  // quad stage
  logic [1:0][3:0] rho;
  logic [1:0][4:0] largest;
  logic [1:0][2:0] context_value;
  logic [1:0][4:0] bound;
  logic [1:0][3:0] u;
  logic [1:0][3:0] emb;

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      logic [4:0] kappa;
      logic [4:0] neighbour;
      logic [3:0] left;
      rho[quad] = in_significant[4*quad +: 4];
      largest[quad] = larger(larger(in_exponent[4*quad], in_exponent[4*quad+1]),
                             larger(in_exponent[4*quad+2], in_exponent[4*quad+3]));
      left = (quad == 0) ? rho_left_of_pair : rho[0];
      if (initial_row) begin
        context_value[quad] = {left[3], left[2], left[0] | left[1]};
      end else if (quad == 0) begin
        context_value[quad] = {y_here != 5'd0, left[2] | left[3], x_here != 5'd0};
      end else begin
        context_value[quad] = {x_next != 5'd0, left[2] | left[3], y_here != 5'd0};
      end
      neighbour = (quad == 0) ? larger(x_here, y_here) : larger(y_here, x_next);
      kappa = 5'd1;
      if (!initial_row && (rho[quad] & (rho[quad] - 4'd1)) != 4'd0 && neighbour > 5'd2) begin
        kappa = neighbour - 5'd1;
      end
      bound[quad] = larger(largest[quad], kappa);
      u[quad] = 4'(bound[quad] - kappa);
      for (int n = 0; n < 4; n++) begin
        emb[quad][n] = u[quad] != 4'd0 && in_exponent[4*quad+n] == bound[quad];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      left_corner <= in_exponent[7];
    end
  end

  // block significance so far
  logic block_any;
  logic pair_any;

  assign pair_any = in_significant != 8'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      block_any <= 1'b0;
    end else if (step) begin
      block_any <= (in_first ? 1'b0 : block_any) || pair_any;
    end
  end

  // quad stage register
  logic             c_valid;
  logic             c_first;
  logic             c_last;
  logic             c_empty;
  logic [3:0]       c_block;
  logic             c_initial;
  logic [1:0][2:0]  c_context;
  logic [1:0][4:0]  c_bound;
  logic [1:0][3:0]  c_u;
  logic [1:0][3:0]  c_emb;
  logic [7:0][15:0] c_value;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      c_first <= in_first;
      c_last <= in_last;
      c_empty <= !((in_first ? 1'b0 : block_any) || pair_any);
      c_block <= in_block;
      c_initial <= initial_row;
      c_rho <= rho;
      c_context <= context_value;
      c_bound <= bound;
      c_u <= u;
      c_emb <= emb;
      c_value <= in_value;
    end
  end

  // code stage: CxtVLC words
  logic [1:0][13:0] rom_word;

  for (genvar quad = 0; quad < 2; quad++) begin : u_rom
    hte_lane_vlc_rom u_table (
      .address ({c_initial, c_context[quad], c_rho[quad], c_emb[quad]}),
      .word    (rom_word[quad])
    );
  end

  // magnitude and sign bits kept per sample
  logic [7:0][15:0] field;
  logic [7:0][4:0]  field_length;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [4:0] kept;
      kept = c_bound[n / 4] - 5'(rom_word[n / 4][10 + n % 4]);
      field_length[n] = c_rho[n / 4][n % 4] ? kept : 5'd0;
      for (int i = 0; i < 16; i++) begin
        field[n][i] = c_value[n][i] && 5'(i) < field_length[n];
      end
    end
  end

  // MEL symbols and UVLC
  logic [2:0]      symbol_valid;
  logic [2:0]      symbol;
  logic [2:0][5:0] mel_code;
  logic [2:0][2:0] mel_code_length;
  logic            mel_close;
  logic [15:0] uvlc_bits;
  logic [4:0]  uvlc_length;

  always_comb begin
    symbol_valid[0] = c_context[0] == 3'd0;
    symbol[0] = c_rho[0] != 4'd0;
    symbol_valid[1] = c_context[1] == 3'd0;
    symbol[1] = c_rho[1] != 4'd0;
    symbol_valid[2] = c_initial && c_u[0] != 4'd0 && c_u[1] != 4'd0;
    symbol[2] = c_u[0] > 4'd2 && c_u[1] > 4'd2;
  end

  hte_lane_mel u_mel (
    .clk          (clk),
    .reset_n      (reset_n),
    .enable       (advance && c_valid),
    .block_first  (c_first),
    .block_last   (c_last),
    .symbol_valid (symbol_valid),
    .symbol       (symbol),
    .code         (mel_code),
    .code_length  (mel_code_length),
    .close        (mel_close)
  );

  hte_lane_uvlc u_uvlc (
    .initial_row (c_initial),
    .u_first     (c_u[0]),
    .u_second    (c_u[1]),
    .bits        (uvlc_bits),
    .length      (uvlc_length)
  );

  // code stage register
  logic             d_valid;
  logic             d_first;
  logic             d_last;
  logic             d_empty;
  logic [3:0]       d_block;
  logic [1:0][6:0]  d_codeword;
  logic [1:0][2:0]  d_codeword_length;
  logic [15:0]      d_uvlc;
  logic [4:0]       d_uvlc_length;
  logic [2:0][5:0] d_mel_code;
  logic [2:0][2:0] d_mel_code_length;
  logic            d_mel_close;
  logic [7:0][15:0] d_field;
  logic [7:0][4:0]  d_field_length;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && c_valid) begin
      d_first <= c_first;
      d_last <= c_last;
      d_empty <= c_empty;
      d_block <= c_block;
      for (int quad = 0; quad < 2; quad++) begin
        d_codeword[quad] <= rom_word[quad][6:0];
        d_codeword_length[quad] <= rom_word[quad][9:7];
      end
      d_uvlc <= uvlc_bits;
      d_uvlc_length <= uvlc_length;
      d_mel_code <= mel_code;
      d_mel_code_length <= mel_code_length;
      d_mel_close <= mel_close;
      d_field <= field;
      d_field_length <= field_length;
    end
  end

  // join stage: VLC string with the Scup placeholder ahead of a block's first bits
  logic        vlc_started;
  logic        vlc_leading;
  logic [29:0] vlc_body;
  logic [4:0]  vlc_body_length;
  logic [33:0] vlc_bits;
  logic [5:0]  vlc_length;

  always_comb begin
    logic [13:0] codewords;
    logic [3:0]  codewords_length;
    codewords = 14'(d_codeword[0]) | (14'(d_codeword[1]) << d_codeword_length[0]);
    codewords_length = 4'(d_codeword_length[0]) + 4'(d_codeword_length[1]);
    vlc_body = 30'(codewords) | (30'(d_uvlc) << codewords_length);
    vlc_body_length = 5'(codewords_length) + d_uvlc_length;
    vlc_leading = (d_first || !vlc_started) && vlc_body_length != 5'd0;
    vlc_bits = vlc_leading ? {vlc_body, 4'hf} : 34'(vlc_body);
    vlc_length = 6'(vlc_body_length) + (vlc_leading ? 6'd4 : 6'd0);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vlc_started <= 1'b0;
    end else if (advance && d_valid) begin
      vlc_started <= (d_first ? 1'b0 : vlc_started) || vlc_body_length != 5'd0;
    end
  end

  // join stage: MEL codes in sending order
  logic [19:0] mel_bits;
  logic [4:0]  mel_length;

  always_comb begin
    mel_bits = 20'd0;
    mel_length = 5'd0;
    for (int i = 0; i < 3; i++) begin
      mel_bits = mel_bits | (20'(d_mel_code[i]) << mel_length);
      mel_length = mel_length + 5'(d_mel_code_length[i]);
    end
    if (d_mel_close) begin
      mel_bits = mel_bits | (20'd1 << mel_length);
      mel_length = mel_length + 5'd1;
    end
  end

  // join stage: magnitudes of each quad
  logic [1:0][63:0] quad_bits;
  logic [1:0][6:0]  quad_length;

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [5:0]  low_length;
      logic [5:0]  high_length;
      low = 32'(d_field[4*quad]) | (32'(d_field[4*quad+1]) << d_field_length[4*quad]);
      low_length = 6'(d_field_length[4*quad]) + 6'(d_field_length[4*quad+1]);
      high = 32'(d_field[4*quad+2]) | (32'(d_field[4*quad+3]) << d_field_length[4*quad+2]);
      high_length = 6'(d_field_length[4*quad+2]) + 6'(d_field_length[4*quad+3]);
      quad_bits[quad] = 64'(low) | (64'(high) << low_length);
      quad_length[quad] = 7'(low_length) + 7'(high_length);
    end
  end

  // join stage register
  logic             e_valid;
  logic             e_last;
  logic             e_empty;
  logic [3:0]       e_block;
  logic [1:0][63:0] e_quad;
  logic [1:0][6:0]  e_quad_length;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      e_valid <= 1'b0;
    end else if (advance) begin
      e_valid <= d_valid;
    end
  end

  logic [33:0] e_vlc;
  logic [5:0]  e_vlc_length;
  logic [19:0] e_mel;
  logic [4:0]  e_mel_length;

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      e_last <= d_last;
      e_empty <= d_empty;
      e_block <= d_block;
      e_quad <= quad_bits;
      e_quad_length <= quad_length;
      e_vlc <= vlc_bits;
      e_vlc_length <= vlc_length;
      e_mel <= mel_bits;
      e_mel_length <= mel_length;
    end
  end

  // both quads' magnitudes in one string
  assign out_valid = e_valid;
  assign out_last = e_last;
  assign out_empty = e_empty;
  assign out_block = e_block;
  assign out_magsgn = 128'(e_quad[0]) | (128'(e_quad[1]) << e_quad_length[0]);
  assign out_magsgn_length = 8'(e_quad_length[0]) + 8'(e_quad_length[1]);
  assign out_vlc = e_vlc;
  assign out_vlc_length = e_vlc_length;
  assign out_mel = e_mel;
  assign out_mel_length = e_mel_length;

  // row 4 of the 8-row blocks, for the refinement of their first stripe
  assign row_write = step && in_block < 4'd3 && position_line_pair == 2'd2;
  assign row_write_bits = {in_significant[6], in_significant[4], in_significant[2], in_significant[0]};

endmodule
