// Read order of one band and the lanes' credits.
// The reader walks the cleanup scans of all ten blocks and then their
// refinement scans, one quad pair per issue, and moves to the next scan or
// block on the same edge, so a change costs no cycle. An issue needs a credit
// from every lane and no write waiting in the half. Levels 1 and 2 are written
// before the band is started, and a level-3 block waits for level3_ready.
module hte_store_reader #(
  parameter int LANES = 2,
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             start,
  input  logic             start_half,
  input  logic [1:0]       write_pending,
  input  logic [1:0]       level3_ready,
  input  logic [LANES-1:0] pair_credit,
  output logic             active,
  output logic             issue,
  output logic             read_half,
  output logic [8:0]       read_address,
  output logic [3:0]       read_block,
  output logic             read_scan,
  output logic             read_first,
  output logic             read_last,
  output logic             level1_done,
  output logic             band_done
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic [3:0] LAST_LEVEL1_BLOCK = 4'd2;
  localparam logic [3:0] FIRST_LEVEL3_BLOCK = 4'd6;
  localparam logic [3:0] LAST_BLOCK = 4'd9;

  // position in the band
  logic [1:0] line_pair;
  logic [4:0] column;

  // block shape
  logic       level1;
  logic       level2;
  logic [1:0] last_line_pair;
  logic [4:0] last_column;
  logic [1:0] level2_offset;
  logic [1:0] level3_offset;

  always_comb begin
    level1 = read_block < 4'd3;
    level2 = !level1 && read_block < 4'd6;
    level2_offset = 2'(read_block - 4'd3);
    level3_offset = 2'(read_block - 4'd6);
    if (level1) begin
      last_line_pair = 2'd3;
      last_column = 5'd31;
      read_address = {read_block[1:0], line_pair, column};
    end else if (level2) begin
      last_line_pair = 2'd1;
      last_column = 5'd15;
      read_address = {2'b11, level2_offset, line_pair[0], column[3:0]};
    end else begin
      last_line_pair = 2'd0;
      last_column = 5'd7;
      read_address = {4'b1111, level3_offset, column[2:0]};
    end
  end

  logic column_end;
  logic line_pair_end;

  assign column_end = column == last_column;
  assign line_pair_end = line_pair == last_line_pair;
  assign read_first = line_pair == '0 && column == '0;
  assign read_last = line_pair_end && column_end;

  // credits
  logic [LANES-1:0][CREDIT_BITS-1:0] credit;
  logic                              credit_ready;

  always_comb begin
    credit_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (credit[lane] == '0) begin
        credit_ready = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= CREDIT_BITS'(CREDITS);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= credit[lane] - CREDIT_BITS'(issue) + CREDIT_BITS'(pair_credit[lane]);
      end
    end
  end

  // issue, and the last reads of level 1 and of the band
  assign issue = active && credit_ready && !write_pending[read_half]
                 && (read_block < FIRST_LEVEL3_BLOCK || level3_ready[read_half]);
  assign level1_done = issue && read_last && read_scan && read_block == LAST_LEVEL1_BLOCK;
  assign band_done = issue && read_last && read_scan && read_block == LAST_BLOCK;

  // next quad pair
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      read_half <= 1'b0;
      read_block <= '0;
      read_scan <= 1'b0;
      line_pair <= '0;
      column <= '0;
    end else if (start && !active) begin
      active <= 1'b1;
      read_half <= start_half;
      read_block <= '0;
      read_scan <= 1'b0;
      line_pair <= '0;
      column <= '0;
    end else if (issue) begin
      if (read_last) begin
        line_pair <= '0;
        column <= '0;
        if (read_block != LAST_BLOCK) begin
          read_block <= read_block + 4'd1;
        end else if (!read_scan) begin
          read_block <= '0;
          read_scan <= 1'b1;
        end else begin
          active <= 1'b0;
        end
      end else if (read_scan && !line_pair[0] && last_line_pair != '0) begin
        line_pair[0] <= 1'b1;
      end else if (read_scan && last_line_pair != '0) begin
        line_pair[0] <= 1'b0;
        if (column_end) begin
          column <= '0;
          line_pair[1] <= 1'b1;
        end else begin
          column <= column + 5'd1;
        end
      end else if (column_end) begin
        column <= '0;
        line_pair <= line_pair + 2'd1;
      end else begin
        column <= column + 5'd1;
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n)
                     int'(credit[lane]) - int'(issue) + int'(pair_credit[lane]) <= CREDITS)
      else $error("lane %0d returned more credits than it was given", lane);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
