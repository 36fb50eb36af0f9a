// Three-level reversible 5/3 lifting of a tile, streamed by rows
//
// Level 1 lifts the input rows as they arrive, three cycles for every six
// columns, and sends HL1, LH1 and HH1 straight to ports 0 to 2. Its low band
// goes into a ring of four row buffers, and every completed LL1 row pair
// becomes a job for the shared level-2/3 engine, which writes LL2 into a second
// ring and posts the level-3 jobs in turn. Both row-state memories hold
// everything, and level 1 owns fixed slots of a three-cycle frame.
//
// Address   Memory 0                       Memory 1
// 0-42      x[2n], d[n-1] of group g,      same for columns 6g+3 to 6g+5
//           columns 6g to 6g+2 (3 x 21 b)
// 64-85     odd row of even groups g,      odd row of odd groups
//           6 x 10 b at 64 + g/2
// 96-159    LL1 ring, slot q at 96 + 16q,  columns 8w+4 to 8w+7
//           word w: columns 8w to 8w+3
// 160-175   level-2 high row, as the ring  as the ring
// 176-207   LL2 ring, slot q at 176 + 8q   as the ring
// 208-215   level-3 high row               as the ring
//
// Phase  Memory 0                 Memory 1
// 0      read x, d of group g     read x, d of group g
// 1      odd row of g if g even   odd row of g if g odd
// 2      write x, d of group g-1  write x, d of group g-1
// Odd rows are written two groups at a time at one address. These writes, the
// ring writes and the level-2/3 steps take the cycles left over, in that order,
// and a level-2/3 access needs both memories free.
module hte_dwt (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             pix_valid,
  input  logic [19:0]      pix_data,
  input  logic             pix_tile_start,
  input  logic [7:0]       pix_tile_bands,
  output logic [3:0]       write_valid,
  output logic [3:0]       write_half,
  output logic [3:0][3:0]  write_block,
  output logic [3:0][2:0]  write_row,
  output logic [3:0][5:0]  write_column,
  output logic [3:0][31:0] write_data,
  input  logic [3:0]       bank_room,
  output logic             level1_done,
  output logic             level1_done_half,
  output logic             level2_done,
  output logic             level2_done_half,
  output logic             level3_done,
  output logic             level3_done_half
);

  // groups of six columns
  logic            group_valid;
  logic [5:0][9:0] group_samples;
  logic [5:0]      group_index;
  logic [1:0]      group_kind;
  logic            group_first_update;
  logic [10:0]     group_row;
  logic            group_half;
  logic            group_done;
  logic            group_pop;

  hte_dwt_input u_input (
    .clk                (clk),
    .reset_n            (reset_n),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_tile_start     (pix_tile_start),
    .pix_tile_bands     (pix_tile_bands),
    .group_pop          (group_pop),
    .group_valid        (group_valid),
    .group_samples      (group_samples),
    .group_index        (group_index),
    .group_kind         (group_kind),
    .group_first_update (group_first_update),
    .group_row          (group_row),
    .group_half         (group_half),
    .group_done         (group_done)
  );

  // level-1 vertical lifting
  logic [1:0][63:0] read_data;
  logic [1:0]       level1_valid;
  logic [1:0]       level1_write;
  logic [1:0][7:0]  level1_address;
  logic [1:0][63:0] level1_data;
  logic             pair_valid;
  logic [1:0][11:0] pair_low;
  logic [1:0][11:0] pair_high;
  logic             pair_first;
  logic             pair_last;
  logic [13:0]      pair_tag;

  hte_dwt_level1 u_level1 (
    .clk                (clk),
    .reset_n            (reset_n),
    .group_valid        (group_valid),
    .group_samples      (group_samples),
    .group_index        (group_index),
    .group_kind         (group_kind),
    .group_first_update (group_first_update),
    .group_row          (group_row),
    .group_half         (group_half),
    .group_done         (group_done),
    .group_pop          (group_pop),
    .read_data          (read_data),
    .request_valid      (level1_valid),
    .request_write      (level1_write),
    .request_address    (level1_address),
    .request_data       (level1_data),
    .pair_valid         (pair_valid),
    .pair_low           (pair_low),
    .pair_high          (pair_high),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .pair_tag           (pair_tag)
  );

  // level-1 horizontal lifting, whose values stay within 12 bits
  logic                  lifted_valid;
  logic [1:0][1:0][11:0] lifted_low;
  logic [1:0][1:0][11:0] lifted_high;
  logic [5:0]            lifted_column;
  logic                  lifted_last;
  logic [13:0]           lifted_tag;

  hte_dwt_horizontal #(.WIDTH(12), .TAG_BITS(14)) u_horizontal (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (pair_valid),
    .in_even    ({pair_high[0], pair_low[0]}),
    .in_odd     ({pair_high[1], pair_low[1]}),
    .in_first   (pair_first),
    .in_last    (pair_last),
    .in_tag     (pair_tag),
    .out_valid  (lifted_valid),
    .out_low    (lifted_low),
    .out_high   (lifted_high),
    .out_column (lifted_column),
    .out_last   (lifted_last),
    .out_tag    (lifted_tag)
  );

  logic [10:0] row;
  logic        half;
  logic        band_done;
  logic        tile_end;

  assign {row, half, band_done, tile_end} = lifted_tag;

  // level-1 write ports
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      write_valid[p] = lifted_valid;
      write_half[p] = half;
      write_block[p] = 4'(p);
      write_row[p] = row[2:0];
      write_column[p] = lifted_column;
    end
    for (int c = 0; c < 2; c++) begin
      write_data[0][16*c +: 16] = 16'(signed'(lifted_high[0][c]));
      write_data[1][16*c +: 16] = 16'(signed'(lifted_low[1][c]));
      write_data[2][16*c +: 16] = 16'(signed'(lifted_high[1][c]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level1_done <= 1'b0;
    end else begin
      level1_done <= lifted_valid && lifted_last && band_done;
    end
  end

  always_ff @(posedge clk) begin
    level1_done_half <= half;
  end

  // LL1 into the first ring
  logic [1:0]            first_push;
  logic [7:0]            first_push_address;
  logic [3:0][11:0]      first_push_data;
  logic [1:0][3:0][11:0] first_ring_head;
  logic [1:0]            first_ring_valid;
  logic [1:0][7:0]       first_ring_address;
  logic [1:0][63:0]      first_ring_data;
  logic [1:0]            first_ring_grant;

  hte_dwt_ring_packer #(.WIDTH(12), .BASE(8'd96), .ROW_WORDS(16)) u_packer (
    .clk          (clk),
    .pair_valid   (lifted_valid),
    .pair_data    (lifted_low[0]),
    .pair_column  (lifted_column),
    .slot         (row[1:0]),
    .push         (first_push),
    .push_address (first_push_address),
    .push_data    (first_push_data)
  );

  // A memory frees a cycle for this ring at least every six cycles, and the
  // packer fills a word for it at most every eight, so one word of room is enough.
  for (genvar m = 0; m < 2; m++) begin : g_ring
    hte_dwt_write_queue #(.DATA_BITS(48), .DEPTH(1)) u_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .push         (first_push[m]),
      .push_address (first_push_address),
      .push_data    (first_push_data),
      .head_valid   (first_ring_valid[m]),
      .head_address (first_ring_address[m]),
      .head_data    (first_ring_head[m]),
      .pop          (first_ring_grant[m])
    );

    for (genvar c = 0; c < 4; c++) begin : g_column
      assign first_ring_data[m][16*c +: 16] = 16'(signed'(first_ring_head[m][c]));
    end
  end

  // level-2 job for each buffered LL1 row pair, and the tile's closing row
  logic       post_valid;
  logic       post_first;
  logic       post_final;
  logic [1:0] post_slot;
  logic [9:0] post_row;
  logic       post_half;
  logic       post_done;
  logic       row_buffered;
  logic       band_edge;

  assign row_buffered = lifted_valid && lifted_last;
  assign band_edge = row[2:0] == 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= row_buffered && (tile_end || (!row[0] && row != 11'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (row_buffered) begin
      if (tile_end) begin
        post_first <= 1'b0;
        post_final <= 1'b1;
        post_slot <= row[1:0] - 2'd1;
        post_row <= row[10:1];
        post_half <= half;
        post_done <= 1'b1;
      end else begin
        post_first <= row == 11'd2;
        post_final <= 1'b0;
        post_slot <= row[1:0];
        post_row <= row[10:1] - 10'd1;
        post_half <= half ^ band_edge;
        post_done <= band_edge;
      end
    end
  end

  // level-2 and level-3 engine, clock stopped while idle
  logic             deep_clk;
  logic             deep_active;
  logic             deep_valid;
  logic             deep_write;
  logic [7:0]       deep_address;
  logic [1:0][63:0] deep_data;
  logic             deep_grant;
  logic [1:0]       second_ring_valid;
  logic [1:0][7:0]  second_ring_address;
  logic [1:0][63:0] second_ring_data;
  logic [1:0]       second_ring_grant;

  hte_clock_gate u_deep_gate (
    .clk         (clk),
    .enable      (deep_active),
    .test_enable (test_mode),
    .gated_clk   (deep_clk)
  );

  hte_dwt_deep u_deep (
    .clk              (deep_clk),
    .reset_n          (reset_n),
    .post_valid       (post_valid),
    .post_first       (post_first),
    .post_final       (post_final),
    .post_slot        (post_slot),
    .post_row         (post_row),
    .post_half        (post_half),
    .post_done        (post_done),
    .request_valid    (deep_valid),
    .request_write    (deep_write),
    .request_address  (deep_address),
    .request_data     (deep_data),
    .request_grant    (deep_grant),
    .read_data        (read_data),
    .ring_valid       (second_ring_valid),
    .ring_address     (second_ring_address),
    .ring_data        (second_ring_data),
    .ring_grant       (second_ring_grant),
    .write_valid      (write_valid[3]),
    .write_half       (write_half[3]),
    .write_block      (write_block[3]),
    .write_row        (write_row[3]),
    .write_column     (write_column[3]),
    .write_data       (write_data[3]),
    .bank_room        (bank_room),
    .level2_done      (level2_done),
    .level2_done_half (level2_done_half),
    .level3_done      (level3_done),
    .level3_done_half (level3_done_half),
    .active           (deep_active)
  );

  // row-state memories
  hte_dwt_memory u_memory (
    .clk                 (clk),
    .reset_n             (reset_n),
    .level1_valid        (level1_valid),
    .level1_write        (level1_write),
    .level1_address      (level1_address),
    .level1_data         (level1_data),
    .first_ring_valid    (first_ring_valid),
    .first_ring_address  (first_ring_address),
    .first_ring_data     (first_ring_data),
    .first_ring_grant    (first_ring_grant),
    .second_ring_valid   (second_ring_valid),
    .second_ring_address (second_ring_address),
    .second_ring_data    (second_ring_data),
    .second_ring_grant   (second_ring_grant),
    .deep_valid          (deep_valid),
    .deep_write          (deep_write),
    .deep_address        (deep_address),
    .deep_data           (deep_data),
    .deep_grant          (deep_grant),
    .read_data           (read_data)
  );

`ifndef SYNTHESIS
  // Row numbers held in the ring words, to check every level-2/3 read against
  // the row its job expects. A step held back by port 3 can fall so far behind
  // that level 1 (or level 2) has already written a later row into the slot.
  logic [1:0][63:0][10:0] first_ring_row;
  logic [1:0][31:0][10:0] second_ring_row;
  logic [1:0][10:0]       first_pending_row;
  logic [1:0][10:0]       second_pending_row;

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (first_push[m]) first_pending_row[m] <= row;
      if (u_deep.ring_push[m]) second_pending_row[m] <= 11'(u_deep.out_row);
      if (first_ring_grant[m]) first_ring_row[m][6'(first_ring_address[m] - 8'd96)] <= first_pending_row[m];
      if (second_ring_grant[m]) second_ring_row[m][5'(second_ring_address[m] - 8'd176)] <= second_pending_row[m];
    end
  end

  logic [1:0]  deep_read_op;
  logic [10:0] deep_read_expected;
  logic [1:0][10:0] deep_read_found;

  assign deep_read_op = u_deep.op[1:0];
  assign deep_read_expected = {u_deep.job_row, 1'b0}
                            + ((deep_read_op == 2'd2 && !u_deep.job_final) ? 11'd2 : 11'(deep_read_op == 2'd1));

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      deep_read_found[m] = u_deep.job_level ? second_ring_row[m][5'(deep_address - 8'd176)]
                                            : first_ring_row[m][6'(deep_address - 8'd96)];
    end
  end

  ring_row_read: assert property (@(posedge clk) disable iff (!reset_n)
    !(deep_grant && !deep_write && u_deep.op < 3'd3 && deep_read_found != {2{deep_read_expected}}))
    else $error("hte_dwt: level-%0d step read ring address %0d holding rows %0d/%0d, its job needs row %0d",
                u_deep.job_level ? 3 : 2, deep_address, deep_read_found[0], deep_read_found[1], deep_read_expected);
`endif

endmodule
