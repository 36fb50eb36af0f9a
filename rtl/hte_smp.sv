// Sample input: DC level shift, tile framing and band starts.
// Words are counted as they are accepted, and every accepted word of a tile
// leaves on pix_* at the next edge, because the lifting cannot wait. The ready
// flop looks one word ahead and holds words 0, 256 and 768 of each band until
// the band before in the same store half has been taken for coding, has had its
// level-1 blocks read, and has been read completely.
module hte_smp (
  input  logic        clk,
  input  logic        reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] smp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_budget,
  input  logic [3:0]  cfg_plane_min,
  input  logic [3:0]  cfg_plane_max,
  input  logic [3:0]  cfg_plane_offset,
  input  logic [7:0]  cfg_tile_bands,
  input  logic [1:0]  half_taken,
  input  logic [1:0]  level1_free,
  input  logic [1:0]  half_free,
  output logic        band_start,
  output logic        band_half,
  output logic [11:0] band_budget,
  output logic [3:0]  band_plane_min,
  output logic [3:0]  band_plane_max,
  output logic [3:0]  band_plane_offset,
  output logic [7:0]  band_index,
  output logic        band_last,
  output logic        pix_valid,
  output logic [19:0] pix_data,
  output logic        pix_tile_start,
  output logic [7:0]  pix_tile_bands,
  output logic        event_drop
);

  import hte_pkg::BAND_ROWS;
  import hte_pkg::WORDS_PER_ROW;

  localparam int BAND_WORDS = BAND_ROWS * WORDS_PER_ROW;
  localparam logic [10:0] LAST_WORD = 11'(BAND_WORDS - 1);

  // The lifting writes level 1 from input row 2 on and the deep levels from
  // input row 6 on, so these rows wait for the reads of the band before.
  localparam logic [10:0] LEVEL1_WORD = 11'(2 * WORDS_PER_ROW);
  localparam logic [10:0] DEEP_WORD = 11'(6 * WORDS_PER_ROW);

  // framing state
  logic        in_tile;
  logic [10:0] word_count;
  logic [7:0]  band_count;
  logic        next_half;

  // tile snapshot
  logic [11:0] tile_budget;
  logic [3:0]  tile_plane_min;
  logic [3:0]  tile_plane_max;
  logic [3:0]  tile_plane_offset;
  logic [7:0]  tile_bands;

  // accepted word
  logic       transfer;
  logic       tile_start;
  logic       first_word;
  logic       band_end;
  logic       last_band;
  logic [7:0] cfg_bands;

  assign transfer = smp_valid & smp_ready;
  assign tile_start = transfer & ~in_tile & smp_data[31];
  assign first_word = tile_start | (transfer & in_tile & (word_count == '0));
  assign band_end = word_count == LAST_WORD;
  assign last_band = band_count == tile_bands - 8'd1;
  assign cfg_bands = (cfg_tile_bands == '0) ? 8'd1 : cfg_tile_bands;

  // word and band counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_tile <= 1'b0;
      word_count <= '0;
      band_count <= '0;
      next_half <= 1'b0;
    end else begin
      if (tile_start) begin
        in_tile <= 1'b1;
        word_count <= 11'd1;
        band_count <= '0;
      end else if (transfer && in_tile) begin
        word_count <= word_count + 11'd1;
        if (band_end) begin
          if (last_band) begin
            in_tile <= 1'b0;
            band_count <= '0;
          end else begin
            band_count <= band_count + 8'd1;
          end
        end
      end
      if (first_word) begin
        next_half <= ~next_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_budget <= cfg_budget;
      tile_plane_min <= cfg_plane_min;
      tile_plane_max <= cfg_plane_max;
      tile_plane_offset <= cfg_plane_offset;
      tile_bands <= cfg_bands;
    end
  end

  // ready, one word ahead
  logic [10:0] next_word;
  logic        opening_half;
  logic        current_half;
  logic        gate_open;

  // word_count is 0 outside a tile, so a tile start counts on to 1 like any word 0
  always_comb begin
    next_word = (transfer & (in_tile | smp_data[31])) ? word_count + 11'd1 : word_count;
    opening_half = next_half ^ first_word;
    current_half = ~next_half;
    if (next_word == '0) begin
      gate_open = half_taken[opening_half];
    end else if (next_word == LEVEL1_WORD) begin
      gate_open = level1_free[current_half];
    end else if (next_word == DEEP_WORD) begin
      gate_open = half_free[current_half];
    end else begin
      gate_open = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= cfg_valid & gate_open;
    end
  end

  // pixel output
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
      pix_tile_start <= 1'b0;
      band_start <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      pix_valid <= transfer & (in_tile | smp_data[31]);
      pix_tile_start <= tile_start;
      band_start <= first_word;
      event_drop <= transfer & ~in_tile & ~smp_data[31];
    end
  end

  // subtracting 512 from a 10-bit sample flips its top bit
  always_ff @(posedge clk) begin
    if (transfer) begin
      pix_data <= {~smp_data[25], smp_data[24:16], ~smp_data[9], smp_data[8:0]};
    end
  end

  assign pix_tile_bands = tile_bands;

  // band fields
  // They are read only with band_start. The snapshot and band_count do not
  // change from the band's first word until the next band ends, so they serve
  // as the band's fields directly.
  assign band_half = current_half;
  assign band_budget = tile_budget;
  assign band_plane_min = tile_plane_min;
  assign band_plane_max = tile_plane_max;
  assign band_plane_offset = tile_plane_offset;
  assign band_index = band_count;
  assign band_last = last_band;

endmodule
