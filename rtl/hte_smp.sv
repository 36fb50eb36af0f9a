// Sample input: DC level shift, tile framing and band starts.
// Words are counted as they are accepted, and every accepted word of a tile
// leaves on pix_* at the next edge, because the lifting cannot wait. The ready
// flop looks one word ahead: when the next word would open a band, it stays low
// until the store half of that band is free.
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
  logic opens_band;
  logic opening_half;

  always_comb begin
    if (transfer) begin
      opens_band = in_tile ? band_end : ~smp_data[31];
    end else begin
      opens_band = ~in_tile | (word_count == '0);
    end
    opening_half = next_half ^ first_word;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= cfg_valid & (~opens_band | half_free[opening_half]);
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
    if (tile_start) begin
      pix_tile_bands <= cfg_bands;
    end
  end

  // band fields
  always_ff @(posedge clk) begin
    if (tile_start) begin
      band_half <= next_half;
      band_budget <= cfg_budget;
      band_plane_min <= cfg_plane_min;
      band_plane_max <= cfg_plane_max;
      band_plane_offset <= cfg_plane_offset;
      band_index <= '0;
      band_last <= cfg_bands == 8'd1;
    end else if (first_word) begin
      band_half <= next_half;
      band_budget <= tile_budget;
      band_plane_min <= tile_plane_min;
      band_plane_max <= tile_plane_max;
      band_plane_offset <= tile_plane_offset;
      band_index <= band_count;
      band_last <= last_band;
    end
  end

endmodule
