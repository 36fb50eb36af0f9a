// Tile framing of the sample words and a short queue of six-column groups
module hte_dwt_input (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             pix_valid,
  input  logic [19:0]      pix_data,
  input  logic             pix_tile_start,
  input  logic [7:0]       pix_tile_bands,
  input  logic             group_pop,
  output logic             group_valid,
  output logic [5:0][9:0]  group_samples,
  output logic [5:0]       group_index,
  output logic [1:0]       group_kind,
  output logic             group_first_update,
  output logic [10:0]      group_row,
  output logic             group_half,
  output logic             group_done
);

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_ODD = 2'd1;
  localparam logic [1:0] KIND_EVEN = 2'd2;
  localparam logic [1:0] KIND_LAST = 2'd3;
  localparam int DEPTH = 2;
  localparam int ENTRY_BITS = 60 + 6 + 2 + 1 + 11 + 1 + 1;

  // input register
  logic        word_valid;
  logic [19:0] word_data;
  logic        word_start;
  logic [7:0]  word_bands;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= pix_data;
    word_start <= pix_tile_start;
    word_bands <= pix_tile_bands;
  end

  // position in the tile
  logic        in_tile;
  logic [6:0]  word;
  logic [5:0]  group;
  logic [1:0]  slot;
  logic [11:0] row;
  logic [11:0] last_row;
  logic        half;

  logic        take;
  logic [6:0]  word_now;
  logic [5:0]  group_now;
  logic [1:0]  slot_now;
  logic [11:0] row_now;
  logic [11:0] last_row_now;
  logic [7:0]  bands_now;

  assign take = word_valid && (word_start || in_tile);
  assign bands_now = (word_bands == 8'd0) ? 8'd1 : word_bands;
  assign word_now = word_start ? 7'd0 : word;
  assign group_now = word_start ? 6'd0 : group;
  assign slot_now = word_start ? 2'd0 : slot;
  assign row_now = word_start ? 12'd0 : row;
  assign last_row_now = word_start ? {bands_now - 8'd1, 4'hf} : last_row;

  logic row_end;
  logic group_end;

  assign row_end = word_now == 7'd127;
  assign group_end = slot_now == 2'd2 || row_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_tile <= 1'b0;
      word <= 7'd0;
      group <= 6'd0;
      slot <= 2'd0;
      row <= 12'd0;
      last_row <= 12'd0;
      half <= 1'b0;
    end else if (take) begin
      last_row <= last_row_now;
      word <= word_now + 7'd1;
      slot <= group_end ? 2'd0 : slot_now + 2'd1;
      group <= row_end ? 6'd0 : (group_end ? group_now + 6'd1 : group_now);
      row <= row_end ? row_now + 12'd1 : row_now;
      in_tile <= !(row_end && row_now == last_row_now);
      if (row_end && row_now[3:0] == 4'hf) begin
        half <= !half;
      end
    end
  end

  // group assembly
  logic [3:0][9:0] gathered;

  always_ff @(posedge clk) begin
    if (take && slot_now != 2'd2) begin
      gathered[{slot_now[0], 1'b0}] <= word_data[9:0];
      gathered[{slot_now[0], 1'b1}] <= word_data[19:10];
    end
  end

  logic [5:0][9:0] samples_now;

  always_comb begin
    samples_now = {word_data, gathered};
    if (slot_now == 2'd1) begin
      samples_now[3:2] = word_data;
    end
  end

  // row kind and the level-1 rows it completes
  logic [1:0]  kind_now;
  logic [10:0] output_row;
  logic        band_edge;

  always_comb begin
    if (row_now == 12'd0) begin
      kind_now = KIND_FIRST;
    end else if (row_now == last_row_now) begin
      kind_now = KIND_LAST;
    end else if (row_now[0]) begin
      kind_now = KIND_ODD;
    end else begin
      kind_now = KIND_EVEN;
    end
  end

  assign band_edge = kind_now == KIND_EVEN && row_now[3:0] == 4'h0;
  assign output_row = (kind_now == KIND_LAST) ? row_now[11:1] : row_now[11:1] - 11'd1;

  // queue
  // A framed row takes 129 cycles for 128 of input, so a group waits up to two
  // cycles for its phase and one more for each framed row before it. At most
  // three framed rows come in a row (a tile's last even row, its last row and
  // the next tile's first row), so a group waits at most five cycles, and only
  // one more group arrives in that time.
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic       read_pointer;
  logic       write_pointer;
  logic [1:0] count;
  logic       push;

  assign push = take && group_end;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {
        samples_now,
        group_now,
        kind_now,
        row_now == 12'd2,
        output_row,
        half ^ band_edge,
        band_edge || kind_now == KIND_LAST
      };
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (group_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(group_pop);
    end
  end

  assign group_valid = count != 2'd0;
  assign {
    group_samples,
    group_index,
    group_kind,
    group_first_update,
    group_row,
    group_half,
    group_done
  } = entries[read_pointer];

  // A full queue would drop a group, because the input never waits.
  queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    !(push && !group_pop && count == 2'(DEPTH)))
    else $error("hte_dwt_input: group queue overflow");

endmodule
