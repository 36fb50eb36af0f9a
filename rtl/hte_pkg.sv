// Shared sizes and the code-block table of one band
package hte_pkg;

  // band geometry
  localparam int TILE_COLUMNS = 256;
  localparam int BAND_ROWS = 16;
  localparam int WORDS_PER_ROW = TILE_COLUMNS / 2;
  localparam int BLOCKS = 10;

  // configuration fields
  localparam int BUDGET_BITS = 12;
  localparam int PLANE_BITS = 4;
  localparam int TILE_BANDS_BITS = 8;

  // code-block table, in store order: HL1 LH1 HH1 HL2 LH2 HH2 LL3 HL3 LH3 HH3
  function automatic int block_level(input int block);
    if (block < 3) return 1;
    if (block < 6) return 2;
    return 3;
  endfunction

  function automatic int block_width(input int block);
    if (block < 3) return 128;
    if (block < 6) return 64;
    return 32;
  endfunction

  function automatic int block_height(input int block);
    if (block < 3) return 8;
    if (block < 6) return 4;
    return 2;
  endfunction

  // quad pairs in one line pair, and the block's first store address
  function automatic int block_pairs_per_line(input int block);
    return block_width(block) / 4;
  endfunction

  function automatic int block_base(input int block);
    if (block < 3) return 128 * block;
    if (block < 6) return 384 + 32 * (block - 3);
    return 480 + 8 * (block - 6);
  endfunction

endpackage
