// Level-1 vertical lifting on a three-cycle frame of fixed memory slots
//
// Each even-row group of six columns takes one frame: both memories read the
// even-row words at phase 0, the odd-row word is read at phase 1, and the
// updated even-row words of the frame before are written at phase 2. Odd-row
// groups only write their word, in any cycle that memory is free. The fetched
// words of a frame are held until the next fetch, so the update step and the
// write-back take them from there.
module hte_dwt_level1 (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             group_valid,
  input  logic [5:0][9:0]  group_samples,
  input  logic [5:0]       group_index,
  input  logic [1:0]       group_kind,
  input  logic             group_first_update,
  input  logic [10:0]      group_row,
  input  logic             group_half,
  input  logic             group_done,
  output logic             group_pop,
  input  logic [1:0][63:0] read_data,
  output logic [1:0]       request_valid,
  output logic [1:0]       request_write,
  output logic [1:0][7:0]  request_address,
  output logic [1:0][63:0] request_data,
  output logic             pair_valid,
  output logic [1:0][11:0] pair_low,
  output logic [1:0][11:0] pair_high,
  output logic             pair_first,
  output logic             pair_last,
  output logic [13:0]      pair_tag
);

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_ODD = 2'd1;
  localparam logic [1:0] KIND_EVEN = 2'd2;
  localparam logic [1:0] KIND_LAST = 2'd3;
  localparam logic [7:0] ODD_BASE = 8'd64;

  // frame phase
  logic [1:0] phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // frame stages
  logic             issue_valid;
  logic [1:0]       issue_kind;
  logic [5:0]       issue_index;
  logic [5:0][9:0]  issue_samples;
  logic             issue_first_update;
  logic [13:0]      issue_tag;

  logic             fetched_valid;
  logic [1:0]       fetched_kind;
  logic [5:0]       fetched_index;
  logic [5:0][9:0]  fetched_samples;
  logic             fetched_first_update;
  logic [13:0]      fetched_tag;
  logic [5:0][9:0]  fetched_even;
  logic [5:0][10:0] fetched_high;

  logic [5:0][10:0] predicted_high;

  logic             updated_valid;
  logic [5:0]       updated_index;
  logic [13:0]      updated_tag;
  logic [5:0][10:0] updated_low;
  logic [5:0][10:0] updated_high;

  logic framed_head;
  logic issue;

  assign framed_head = group_valid && group_kind != KIND_ODD;
  assign issue = framed_head && phase == 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      fetched_valid <= 1'b0;
      updated_valid <= 1'b0;
    end else begin
      if (phase == 2'd2) begin
        issue_valid <= issue;
        fetched_valid <= issue_valid;
      end
      if (phase == 2'd1) begin
        updated_valid <= fetched_valid && fetched_kind != KIND_FIRST;
      end
    end
  end

  // issue at phase 2, fetch the even-row words at phase 2 of the frame
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_kind <= group_kind;
      issue_index <= group_index;
      issue_samples <= group_samples;
      issue_first_update <= group_first_update;
      issue_tag <= {group_row, group_half, group_done, group_kind == KIND_LAST};
    end
    if (phase == 2'd2) begin
      fetched_kind <= issue_kind;
      fetched_index <= issue_index;
      fetched_samples <= issue_samples;
      fetched_first_update <= issue_first_update;
      fetched_tag <= issue_tag;
      for (int c = 0; c < 3; c++) begin
        fetched_even[c] <= read_data[0][21*c +: 10];
        fetched_high[c] <= read_data[0][21*c+10 +: 11];
        fetched_even[c+3] <= read_data[1][21*c +: 10];
        fetched_high[c+3] <= read_data[1][21*c+10 +: 11];
      end
    end
  end

  // predict step at phase 0, when the odd-row word has arrived
  logic [63:0]      odd_word;
  logic [5:0][9:0]  odd_samples;
  logic [5:0][9:0]  next_samples;
  logic [5:0][10:0] predict;

  assign odd_word = read_data[fetched_index[0]];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic signed [10:0] sum;
      if (fetched_kind == KIND_LAST) begin
        odd_samples[c] = fetched_samples[c];
        next_samples[c] = fetched_even[c];
      end else begin
        odd_samples[c] = odd_word[10*c +: 10];
        next_samples[c] = fetched_samples[c];
      end
      sum = 11'(signed'(fetched_even[c])) + 11'(signed'(next_samples[c]));
      predict[c] = 11'(signed'(odd_samples[c])) - 11'(sum >>> 1);
      if (fetched_kind == KIND_FIRST) begin
        predict[c] = 11'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      predicted_high <= predict;
    end
  end

  // update step at phase 1, then a shift of one pair at phases 2 and 0
  always_ff @(posedge clk) begin
    if (phase != 2'd1) begin
      updated_low[3:0] <= updated_low[5:2];
      updated_high[3:0] <= updated_high[5:2];
    end else begin
      updated_index <= fetched_index;
      updated_tag <= fetched_tag;
      for (int c = 0; c < 6; c++) begin
        logic signed [12:0] sum;
        logic [10:0] low;
        sum = 13'(signed'(fetched_first_update ? predicted_high[c] : fetched_high[c])) + 13'(signed'(predicted_high[c])) + 13'sd2;
        low = 11'(signed'(fetched_even[c])) + 11'(sum >>> 2);
        updated_low[c] <= low;
        updated_high[c] <= predicted_high[c];
      end
    end
  end

  // pairs to the horizontal lifting at phases 2, 0 and 1
  logic [1:0] pair_index;
  logic       last_group;

  assign pair_index = (phase == 2'd2) ? 2'd0 : ((phase == 2'd0) ? 2'd1 : 2'd2);
  assign last_group = updated_index == 6'd42;
  assign pair_valid = updated_valid && !(last_group && pair_index == 2'd2);
  assign pair_low = {12'(signed'(updated_low[1])), 12'(signed'(updated_low[0]))};
  assign pair_high = {12'(signed'(updated_high[1])), 12'(signed'(updated_high[0]))};
  assign pair_first = updated_index == 6'd0 && pair_index == 2'd0;
  assign pair_last = last_group && pair_index == 2'd1;
  assign pair_tag = updated_tag;

  // memory requests for the next cycle
  // An odd row is written two groups at a time, both memories at one address,
  // so the level-2/3 steps lose one cycle in six to it rather than one in three.
  logic             odd_head;
  logic             last_input_group;
  logic             odd_hold;
  logic             odd_write;
  logic             odd_pair;
  logic             odd_blocked;
  logic [5:0][9:0]  odd_held;
  logic             write_back;
  logic [1:0]       odd_read;
  logic [1:0][63:0] even_words;

  assign odd_head = group_valid && group_kind == KIND_ODD;
  assign odd_pair = group_index[0];
  assign odd_hold = odd_head && !odd_pair && !last_input_group;
  assign write_back = phase == 2'd1 && fetched_valid && fetched_kind inside {KIND_FIRST, KIND_EVEN};
  assign odd_read[0] = phase == 2'd0 && issue_valid && issue_kind == KIND_EVEN && !issue_index[0];
  assign odd_read[1] = phase == 2'd0 && issue_valid && issue_kind == KIND_EVEN && issue_index[0];

  assign last_input_group = group_index == 6'd42;

  always_ff @(posedge clk) begin
    if (odd_hold) begin
      odd_held <= group_samples;
    end
  end

  always_comb begin
    even_words = '0;
    for (int c = 0; c < 3; c++) begin
      even_words[0][21*c +: 21] = {predicted_high[c], fetched_samples[c]};
      even_words[1][21*c +: 21] = {predicted_high[c+3], fetched_samples[c+3]};
    end
  end

  assign odd_blocked = write_back || odd_read[0] || (odd_pair && odd_read[1]);
  assign odd_write = odd_head && !odd_hold && !odd_blocked;
  assign group_pop = issue || odd_hold || odd_write;

  always_comb begin
    request_valid = '0;
    request_write = '0;
    request_address = '0;
    request_data = '0;
    if (issue && group_kind inside {KIND_EVEN, KIND_LAST}) begin
      request_valid = 2'b11;
      request_address = {2{2'b00, group_index}};
    end
    for (int m = 0; m < 2; m++) begin
      if (odd_read[m]) begin
        request_valid[m] = 1'b1;
        request_address[m] = ODD_BASE + 8'(issue_index[5:1]);
      end
    end
    if (write_back) begin
      request_valid = 2'b11;
      request_write = 2'b11;
      request_address = {2{2'b00, fetched_index}};
      request_data = even_words;
    end
    if (odd_write) begin
      request_valid = {odd_pair, 1'b1};
      request_write = {odd_pair, 1'b1};
      request_address = {2{ODD_BASE + 8'(group_index[5:1])}};
      request_data = {{4'd0, group_samples}, {4'd0, odd_pair ? odd_held : group_samples}};
    end
  end

endmodule
