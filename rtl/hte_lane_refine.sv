// SigProp and MagRef of one stripe column of four a job. Quad pairs come stripe
// by stripe, a column's upper pair before its lower one, and we hold each
// complete 4x4 group until the next group gives its left column, because
// membership looks at the right neighbours' cleanup significance. The flood
// stage visits the group column by column, top to bottom, and lets samples
// that became significant earlier in the scan make their neighbours members.
// For the two stripes of an 8-row block we keep a row of significance per
// block: row 4 from the cleanup scan, then row 3 as the first stripe left it.
module hte_lane_refine (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             advance,
  input  logic             band_start,
  input  logic             band_coded,
  input  logic             writing,

  input  logic             row_write,
  input  logic [1:0]       row_write_block,
  input  logic [3:0]       row_write_bits,

  input  logic             in_valid,
  input  logic [3:0]       in_block,
  input  logic             in_first,
  input  logic             in_block_empty,
  input  logic [7:0]       in_significant,
  input  logic [7:0]       in_bit,
  input  logic [7:0]       in_sign,

  output logic             out_valid,
  output logic             out_last,
  output logic [31:0]      out_sigprop,
  output logic [5:0]       out_sigprop_length,
  output logic [15:0]      out_magref,
  output logic [4:0]       out_magref_length
);

  // position of the incoming pair
  logic [4:0] column;
  logic       lower;
  logic       stripe;
  logic [4:0] last_column;
  logic       tall;
  logic       short_block;
  logic [4:0] here_column;
  logic       here_lower;
  logic       here_stripe;
  logic       completes;
  logic       stripe_end;
  logic       block_end;

  always_comb begin
    if (in_block < 4'd3) last_column = 5'd31;
    else if (in_block < 4'd6) last_column = 5'd15;
    else last_column = 5'd7;
    tall = in_block < 4'd3;
    short_block = in_block >= 4'd6;
    here_column = in_first ? 5'd0 : column;
    here_lower = in_first ? 1'b0 : lower;
    here_stripe = in_first ? 1'b0 : stripe;
    completes = short_block || here_lower;
    stripe_end = completes && here_column == last_column;
    block_end = stripe_end && (!tall || here_stripe);
  end

  // sample order in a pair: n = 4 * quad + {TL, BL, TR, BR}
  function automatic int sample_row(input int n);
    return (n % 4) % 2;
  endfunction

  function automatic int sample_column(input int n);
    return 2 * (n / 4) + (n % 4) / 2;
  endfunction

  logic [1:0][3:0] pair_significant;
  logic [1:0][3:0] pair_bit;
  logic [1:0][3:0] pair_sign;

  always_comb begin
    pair_significant = '0;
    pair_bit = '0;
    pair_sign = '0;
    for (int n = 0; n < 8; n++) begin
      pair_significant[sample_row(n)][sample_column(n)] = in_significant[n];
      pair_bit[sample_row(n)][sample_column(n)] = in_bit[n];
      pair_sign[sample_row(n)][sample_column(n)] = in_sign[n];
    end
  end

  // upper pair of the group being gathered, and the complete group held back
  logic [1:0][3:0] upper_significant;
  logic [1:0][3:0] upper_bit;
  logic [1:0][3:0] upper_sign;

  logic            held_valid;
  logic [3:0][3:0] held_significant;
  logic [3:0][3:0] held_bit;
  logic [3:0][3:0] held_sign;
  logic            held_rows4;
  logic            held_stripe_first;
  logic            held_stripe_last;
  logic            held_block_last;
  logic            held_empty;
  logic            held_tall;
  logic [1:0]      held_block;
  logic            held_stripe;
  logic            flush_pending;

  logic [3:0][3:0] group_significant;
  logic [3:0][3:0] group_bit;
  logic [3:0][3:0] group_sign;

  always_comb begin
    if (short_block) begin
      group_significant = {8'd0, pair_significant};
      group_bit = {8'd0, pair_bit};
      group_sign = {8'd0, pair_sign};
    end else begin
      group_significant = {pair_significant, upper_significant};
      group_bit = {pair_bit, upper_bit};
      group_sign = {pair_sign, upper_sign};
    end
  end

  // A completing group sends the held one on; a held group that ends its
  // stripe goes on by itself when no group completes in that cycle.
  logic step;
  logic issue_pair;
  logic issue_flush;

  assign step = advance && in_valid;
  assign issue_pair = step && completes && held_valid;
  assign issue_flush = advance && flush_pending && !(in_valid && completes);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= 5'd0;
      lower <= 1'b0;
      stripe <= 1'b0;
    end else if (step) begin
      if (!completes) begin
        column <= here_column;
        lower <= 1'b1;
        stripe <= here_stripe;
      end else if (here_column == last_column) begin
        column <= 5'd0;
        lower <= 1'b0;
        stripe <= !here_stripe;
      end else begin
        column <= here_column + 5'd1;
        lower <= 1'b0;
        stripe <= here_stripe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && !completes) begin
      upper_significant <= pair_significant;
      upper_bit <= pair_bit;
      upper_sign <= pair_sign;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (band_start) begin
      held_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (step && completes) begin
      held_valid <= 1'b1;
      flush_pending <= stripe_end;
    end else if (issue_flush) begin
      held_valid <= 1'b0;
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step && completes) begin
      held_significant <= group_significant;
      held_bit <= group_bit;
      held_sign <= group_sign;
      held_rows4 <= !short_block;
      held_stripe_first <= here_column == 5'd0;
      held_stripe_last <= stripe_end;
      held_block_last <= block_end;
      held_empty <= in_block_empty;
      held_tall <= tall;
      held_block <= in_block[1:0];
      held_stripe <= here_stripe;
    end
  end

  // job register: a held group and its right neighbours
  logic            job_valid;
  logic [3:0][3:0] job_significant;
  logic [3:0][3:0] job_bit;
  logic [3:0][3:0] job_sign;
  logic [3:0]      job_right;
  logic            job_rows4;
  logic            job_stripe_first;
  logic            job_stripe_last;
  logic            job_block_last;
  logic            job_empty;
  logic            job_tall;
  logic [1:0]      job_block;
  logic            job_stripe;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
    end else if (band_start) begin
      job_valid <= 1'b0;
    end else if (advance) begin
      job_valid <= issue_pair || issue_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (issue_pair || issue_flush)) begin
      job_significant <= held_significant;
      job_bit <= held_bit;
      job_sign <= held_sign;
      for (int r = 0; r < 4; r++) begin
        job_right[r] <= issue_pair && !held_stripe_last && group_significant[r][0];
      end
      job_rows4 <= held_rows4;
      job_stripe_first <= held_stripe_first;
      job_stripe_last <= held_stripe_last;
      job_block_last <= held_block_last;
      job_empty <= held_empty;
      job_tall <= held_tall;
      job_block <= held_block;
      job_stripe <= held_stripe;
    end
  end

  // rows kept for the 8-row blocks
  logic [2:0][127:0] row_store;
  logic [5:0]        row_window;
  logic              row_left;

  // left column as the previous job left it
  logic [3:0] left_final;

  // flood stage
  logic [3:0][3:0] member;
  logic [3:0][3:0] added;
  logic [3:0][3:0] final_significance;
  logic [5:0]      above;
  logic [5:0]      below;

  always_comb begin
    logic [4:0] head;
    head = row_store[job_block][4:0];
    row_window = {head, row_left};
    if (job_stripe_first) row_window[0] = 1'b0;
    if (job_stripe_last) row_window[5] = 1'b0;
    above = (job_tall && job_stripe) ? row_window : 6'd0;
    below = (job_tall && !job_stripe) ? row_window : 6'd0;
  end

  always_comb begin
    logic [5:0][5:0] known;
    logic            near;
    member = '0;
    added = '0;
    known = '0;
    // neighbours outside the group: row -1 above, row 4 (or 2) below, column -1 left, column 4 right
    for (int c = 0; c < 6; c++) begin
      known[0][c] = above[c];
    end
    for (int r = 0; r < 4; r++) begin
      known[r+1][0] = (r < 2 || job_rows4) && !job_stripe_first && left_final[r];
      known[r+1][5] = (r < 2 || job_rows4) && job_right[r];
      for (int c = 0; c < 4; c++) begin
        known[r+1][c+1] = job_significant[r][c];
      end
    end
    for (int c = 0; c < 6; c++) begin
      if (job_rows4) known[5][c] = below[c];
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        near = 1'b0;
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            if (dr != 0 || dc != 0) near = near || known[r+1+dr][c+1+dc];
          end
        end
        member[r][c] = (r < 2 || job_rows4) && !job_significant[r][c] && near;
        added[r][c] = member[r][c] && job_bit[r][c];
        // a new significance is seen by the samples visited after it
        known[r+1][c+1] = job_significant[r][c] || added[r][c];
      end
    end
    final_significance = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        final_significance[r][c] = job_significant[r][c] || added[r][c];
      end
    end
  end

  // row store: row 4 bits arrive in the cleanup scan; the first stripe leaves row 3
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (row_write && row_write_block == 2'(b)) begin
        row_store[b] <= {row_write_bits, row_store[b][127:4]};
      end else if (advance && job_valid && job_tall && job_block == 2'(b)) begin
        row_store[b] <= {job_stripe ? 4'd0
                                    : {final_significance[3][3], final_significance[3][2],
                                       final_significance[3][1], final_significance[3][0]},
                         row_store[b][127:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && job_valid) begin
      row_left <= row_store[job_block][3];
      for (int r = 0; r < 4; r++) begin
        left_final[r] <= final_significance[r][3];
      end
    end
  end

  // flood stage register
  logic        k_valid;
  logic        k_last;
  logic        k_active;
  logic        k_empty_stream;
  logic [15:0] k_member;
  logic [15:0] k_added;
  logic [15:0] k_significant;
  logic [15:0] k_bit;
  logic [15:0] k_sign;
  logic        sigprop_any;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      k_valid <= 1'b0;
      sigprop_any <= 1'b0;
    end else if (band_start) begin
      k_valid <= 1'b0;
      sigprop_any <= 1'b0;
    end else if (advance) begin
      k_valid <= job_valid;
      if (job_valid) begin
        sigprop_any <= job_block_last ? 1'b0 : (sigprop_any || member != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && job_valid) begin
      k_last <= job_block_last;
      k_active <= band_coded && writing && !job_empty;
      k_empty_stream <= band_coded && !job_empty && job_block_last && !sigprop_any && member == '0;
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          k_member[4*c+r] <= member[r][c];
          k_added[4*c+r] <= added[r][c];
          k_significant[4*c+r] <= job_significant[r][c] && (r < 2 || job_rows4);
          k_bit[4*c+r] <= job_bit[r][c];
          k_sign[4*c+r] <= job_sign[r][c];
        end
      end
    end
  end

  // compaction stage: member bits, new signs and refinement bits each packed low
  function automatic logic [4:0] ones_below(input logic [15:0] mask, input int i);
    return 5'($countones(mask & ((16'd1 << i) - 16'd1)));
  endfunction

  logic [15:0] member_bits;
  logic [15:0] sign_bits;
  logic [15:0] magref_bits;

  always_comb begin
    member_bits = 16'd0;
    sign_bits = 16'd0;
    magref_bits = 16'd0;
    for (int i = 0; i < 16; i++) begin
      if (k_member[i]) member_bits[4'(ones_below(k_member, i))] = k_bit[i];
      if (k_added[i]) sign_bits[4'(ones_below(k_added, i))] = k_sign[i];
      if (k_significant[i]) magref_bits[4'(ones_below(k_significant, i))] = k_bit[i];
    end
  end

  logic        p_valid;
  logic        p_last;
  logic        p_active;
  logic        p_empty_stream;
  logic [15:0] p_member_bits;
  logic [4:0]  p_member_count;
  logic [15:0] p_sign_bits;
  logic [4:0]  p_sign_count;
  logic [15:0] p_magref_bits;
  logic [4:0]  p_magref_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p_valid <= 1'b0;
    end else if (band_start) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= k_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && k_valid) begin
      p_last <= k_last;
      p_active <= k_active;
      p_empty_stream <= k_empty_stream;
      p_member_bits <= member_bits;
      p_member_count <= 5'($countones(k_member));
      p_sign_bits <= sign_bits;
      p_sign_count <= 5'($countones(k_added));
      p_magref_bits <= magref_bits;
      p_magref_count <= 5'($countones(k_significant));
    end
  end

  // strings out, the signs after the member bits, without a register of their own
  logic [31:0] sigprop_bits;
  logic [5:0]  sigprop_length;
  logic [4:0]  magref_length;

  always_comb begin
    sigprop_bits = 32'(p_member_bits) | (32'(p_sign_bits) << p_member_count);
    sigprop_length = 6'(p_member_count) + 6'(p_sign_count);
    magref_length = p_magref_count;
    if (!p_active) begin
      sigprop_length = 6'd0;
      magref_length = 5'd0;
    end else if (p_empty_stream) begin
      sigprop_bits = 32'd0;
      sigprop_length = 6'd8;
    end
  end

  assign out_valid = p_valid;
  assign out_last = p_last;
  assign out_sigprop = sigprop_bits;
  assign out_sigprop_length = sigprop_length;
  assign out_magref = p_magref_bits;
  assign out_magref_length = magref_length;

endmodule
