// Lane buffer writer. Bytes go to two fronts of the 2,048-byte buffer: upward
// MagSgn of blocks 0 to 9 and then SigProp, downward each block's VLC, its MEL
// and then MagRef. Each front gathers bytes into words and queues masked word
// writes for port A, and MEL bytes wait in a staging store until the block's
// VLC has ended. Where the refinement fronts meet, SigProp goes on up to the
// lowest cleanup byte over MagRef's bytes, and MagRef stops, so the two-pass
// candidate survives a MagRef overflow.
module hte_lane_writer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         band_start,
  input  logic         band_coded,
  input  logic [9:0]   block_empty,

  input  logic [2:0]   magsgn_count,
  input  logic [31:0]  magsgn_data,
  input  logic         magsgn_end,
  output logic         magsgn_enable,
  input  logic [2:0]   sigprop_count,
  input  logic [31:0]  sigprop_data,
  input  logic         sigprop_end,
  output logic         sigprop_enable,
  input  logic [2:0]   vlc_count,
  input  logic [31:0]  vlc_data,
  input  logic         vlc_end,
  output logic         vlc_enable,
  input  logic [2:0]   magref_count,
  input  logic [31:0]  magref_data,
  input  logic         magref_end,
  output logic         magref_enable,
  input  logic [2:0]   mel_count,
  input  logic [31:0]  mel_data,
  input  logic         mel_end,
  output logic         mel_enable,

  output logic         write_valid,
  output logic [8:0]   write_address,
  output logic [31:0]  write_data,
  output logic [7:0]   write_nibbles,

  output logic         cleanup_ok,
  output logic         refine_ok,
  output logic         done,
  output logic [11:0]  cleanup_total,
  output logic [11:0]  sigprop_total,
  output logic [11:0]  magref_total,
  output logic         cleanup_fits,
  output logic         refine_fits,
  output logic         magref_fits,

  input  logic [3:0]   length_block,
  output logic [7:0]   length_mel,
  output logic [10:0]  length_magsgn,
  output logic [10:0]  length_vlc,
  output logic [9:0]   length_sigprop,
  output logic [9:0]   length_magref
);

  localparam int UP_DEPTH = 3;
  localparam int DOWN_DEPTH = 2;

  typedef enum logic [2:0] {
    DOWN_VLC,
    DOWN_MEL,
    DOWN_COPY,
    DOWN_PATCH,
    DOWN_MAGREF,
    DOWN_FLUSH,
    DOWN_DONE
  } down_state_t;

  typedef enum logic [1:0] {
    UP_MAGSGN,
    UP_SIGPROP,
    UP_FLUSH,
    UP_DONE
  } up_state_t;

  // Word write queues, one a front. A packer's bytes come a cycle after its
  // enable, and a queue enables while it holds one word at most. The
  // downward queue never waits two cycles for port A, so it holds two words.
  // The upward one waits behind a stopped MagRef's last words and can reach
  // three. A write mask has a bit per nibble, low nibbles in bits 3:0,
  // because the Scup patch writes a low nibble alone.
  logic [UP_DEPTH-1:0][31:0]   up_queue_data;
  logic [1:0]                  up_queue_count;
  logic [DOWN_DEPTH-1:0][8:0]  down_queue_address;
  logic [DOWN_DEPTH-1:0][31:0] down_queue_data;
  logic [DOWN_DEPTH-1:0][7:0]  down_queue_nibbles;
  logic [1:0]                  down_queue_count;

  logic        up_push;
  logic [31:0] up_push_data;
  logic        down_push;
  logic [8:0]  down_push_address;
  logic [31:0] down_push_data;
  logic [7:0]  down_push_nibbles;
  logic        up_pop;
  logic        down_pop;

  // fronts and checks
  up_state_t   up_state;
  down_state_t down_state;
  logic [11:0] up_position;
  logic [11:0] down_position;
  logic        down_unstarted;
  logic        mel_over;
  logic        magref_ok;

  logic up_room;
  logic down_room;

  assign up_room = up_queue_count <= 2'd1;
  assign down_room = down_queue_count <= 2'd1;

  // upward bytes of this cycle
  logic [2:0]  up_count;
  logic [31:0] up_data;
  logic        up_writing;
  logic [2:0]  down_count;
  logic [31:0] down_data;
  logic        down_writing;

  // refinement checks: SigProp against the cleanup, MagRef against SigProp
  logic [2:0] sigprop_now;
  logic [2:0] magref_now;
  logic       sigprop_fit_now;
  logic       sigprop_writing;
  logic       magref_fit_now;
  logic       magref_writing;

  // From DOWN_MAGREF on, block_top is the highest free byte below the cleanup.
  logic [11:0] block_top;

  always_comb begin
    up_count = 3'd0;
    up_data = magsgn_data;
    if (up_state == UP_MAGSGN) begin
      up_count = magsgn_count;
    end else if (up_state == UP_SIGPROP) begin
      up_count = sigprop_count;
      up_data = sigprop_data;
    end
    down_count = 3'd0;
    down_data = vlc_data;
    if (down_state == DOWN_VLC) begin
      down_count = vlc_count;
    end else if (down_state == DOWN_MAGREF) begin
      down_count = magref_count;
      down_data = magref_data;
    end

    sigprop_now = (up_state == UP_SIGPROP) ? up_count : 3'd0;
    magref_now = (down_state == DOWN_MAGREF) ? down_count : 3'd0;
    sigprop_fit_now = 13'(up_position) + 13'(sigprop_now) <= 13'(block_top) + 13'd1;
    sigprop_writing = cleanup_ok && refine_ok && sigprop_fit_now;
    magref_fit_now = 13'(up_position) + 13'(sigprop_now) + 13'(magref_now) <= 13'(down_position) + 13'd1;
    magref_writing = sigprop_writing && magref_ok && magref_fit_now;

    up_writing = (up_state == UP_MAGSGN) ? cleanup_ok : sigprop_writing;
    down_writing = (down_state == DOWN_VLC) ? cleanup_ok : magref_writing;
  end

  // enables: no waiting once the front has stopped writing
  // Refinement bytes wait until both fronts hold all cleanup bytes, so the
  // fronts' positions give an exact check for them.
  logic cleanup_placed;

  assign cleanup_placed = up_state != UP_MAGSGN
                          && (down_state == DOWN_MAGREF || down_state == DOWN_FLUSH || down_state == DOWN_DONE);
  assign magsgn_enable = up_state == UP_MAGSGN && (up_room || !cleanup_ok);
  assign sigprop_enable = up_state == UP_SIGPROP && cleanup_placed
                          && (up_room || !cleanup_ok || !refine_ok);
  assign vlc_enable = down_state == DOWN_VLC && !vlc_end && (down_room || !cleanup_ok);
  assign magref_enable = down_state == DOWN_MAGREF && cleanup_placed
                         && (down_room || !cleanup_ok || !refine_ok || !magref_ok);

  // Upward gatherer. The front only climbs, so its part word holds the lanes
  // below the front and every queued word but a final flush is whole. Until
  // the flush the queue holds the words right below the front's word.
  logic [31:0] up_pending;
  logic [3:0]  up_pending_lanes;
  logic        up_flush;
  logic        up_flushed;

  assign up_pending_lanes = up_flushed ? 4'd0 : 4'((4'd1 << up_position[1:0]) - 4'd1);

  logic [63:0] up_placed;
  logic [7:0]  up_lanes;

  // bytes beyond the count are cleared before they are placed
  function automatic logic [31:0] kept_bytes(input logic [31:0] data, input logic [2:0] count);
    logic [31:0] kept;
    for (int i = 0; i < 4; i++) kept[8*i +: 8] = (3'(i) < count) ? data[8*i +: 8] : 8'd0;
    return kept;
  endfunction

  always_comb begin
    up_placed = 64'(kept_bytes(up_data, up_count)) << {up_position[1:0], 3'b000};
    up_lanes = 8'((8'd1 << up_count) - 8'd1) << up_position[1:0];
  end

  always_comb begin
    logic [31:0] placed;
    logic [3:0]  lanes;
    placed = up_placed[31:0];
    lanes = up_lanes[3:0];
    up_push = 1'b0;
    up_push_data = up_pending | placed;
    if (up_writing && up_count != 3'd0 && lanes[3]) begin
      up_push = 1'b1;
    end
    if (up_flush) begin
      up_push = 1'b1;
      up_push_data = up_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (band_start || up_flush) begin
      up_pending <= 32'd0;
    end else if (up_writing && up_count != 3'd0) begin
      up_pending <= up_lanes[3] ? up_placed[63:32] : (up_pending | up_placed[31:0]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      up_flushed <= 1'b0;
    end else if (band_start) begin
      up_flushed <= 1'b0;
    end else if (up_flush) begin
      up_flushed <= 1'b1;
    end
  end

  // downward gatherer, bytes placed from the top lane down
  logic [31:0] down_pending;
  logic [3:0]  down_pending_lanes;
  logic        down_flush;
  logic        down_gather_push;
  logic [31:0] down_gather_data;
  logic [3:0]  down_gather_lanes;
  logic [31:0] down_next_pending;
  logic [3:0]  down_next_lanes;

  // Bytes are reversed and shifted down from the top lane. A part-select
  // with a moving base is avoided here, because one synthesis reader
  // drops such writes.
  always_comb begin
    logic [63:0] placed;
    logic [7:0]  lanes;
    logic [31:0] kept;
    logic [5:0]  shift;
    // lanes 7..4 stand for the current word, 3..0 for the word below
    kept = kept_bytes(down_data, down_count);
    shift = {2'd3 - down_position[1:0], 3'b000};
    placed = {kept[7:0], kept[15:8], kept[23:16], kept[31:24], 32'd0} >> shift;
    lanes = 8'(8'hff << (4'd8 - 4'(down_count))) >> shift[5:3];
    down_gather_push = down_writing && down_count != 3'd0 && lanes[4];
    down_gather_data = down_pending | placed[63:32];
    down_gather_lanes = down_pending_lanes | lanes[7:4];
    down_next_pending = lanes[4] ? placed[31:0] : (down_pending | placed[63:32]);
    down_next_lanes = lanes[4] ? lanes[3:0] : (down_pending_lanes | lanes[7:4]);
  end

  always_ff @(posedge clk) begin
    if (band_start || down_flush) begin
      down_pending <= 32'd0;
      down_pending_lanes <= 4'd0;
    end else if (down_writing && down_count != 3'd0) begin
      down_pending <= down_next_pending;
      down_pending_lanes <= down_next_lanes;
    end
  end

  // MEL staging store, 16 words, a block starting at a word boundary
  logic [15:0][31:0] staging;
  logic [3:0]        staging_write;
  logic [4:0]        staging_used;
  logic [1:0]        mel_lane;
  logic [6:0]        mel_bytes;

  // Finished MEL blocks by their byte counts. Blocks take whole words in
  // order, so the oldest one starts where the used words begin.
  logic [1:0][6:0]   mel_done_bytes;
  logic [3:0]        mel_done_start;
  logic [1:0]        mel_done_count;
  logic              mel_done_pop;
  logic [4:0]        mel_free_words;

  assign mel_enable = (staging_used <= 5'd14 && mel_done_count <= 2'd1) || mel_over || !cleanup_ok;

  // Bytes are written lane by lane, so a word is never read back to merge.
  // Lanes past a block's last byte keep stale bytes, which the copy masks.
  logic [63:0] mel_placed;
  logic [7:0]  mel_lanes;
  logic        mel_write;

  assign mel_lane = mel_bytes[1:0];

  always_comb begin
    mel_placed = 64'(mel_data) << {mel_lane, 3'b000};
    mel_lanes = 8'((8'd1 << mel_count) - 8'd1) << mel_lane;
    mel_write = mel_count != 3'd0 && !mel_over && 8'(mel_bytes) + 8'(mel_count) <= 8'd64;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staging_write <= 4'd0;
      staging_used <= 5'd0;
      mel_bytes <= 7'd0;
      mel_done_count <= 2'd0;
      mel_over <= 1'b0;
    end else if (band_start) begin
      staging_write <= 4'd0;
      staging_used <= 5'd0;
      mel_bytes <= 7'd0;
      mel_done_count <= 2'd0;
      mel_over <= 1'b0;
    end else begin
      logic [4:0] fill;
      logic [3:0] next_write;
      logic [4:0] written;
      logic [7:0] bytes_now;
      fill = 5'(mel_lane) + 5'(mel_count);
      next_write = staging_write;
      written = 5'd0;
      bytes_now = 8'(mel_bytes) + 8'(mel_count);
      if (mel_count != 3'd0 && !mel_over && bytes_now <= 8'd64) begin
        if (fill >= 5'd4) begin
          next_write = staging_write + 4'd1;
          written = 5'd1;
        end
      end
      if (bytes_now > 8'd64) begin
        mel_over <= 1'b1;
      end
      if (mel_end) begin
        // the last partial word counts as used
        if (fill[1:0] != 2'd0 && !mel_over && bytes_now <= 8'd64) begin
          next_write = next_write + 4'd1;
          written = written + 5'd1;
        end
        mel_bytes <= 7'd0;
      end else begin
        mel_bytes <= bytes_now[6:0];
      end
      staging_write <= next_write;
      staging_used <= staging_used + written - (mel_done_pop ? mel_free_words : 5'd0);
      case ({mel_end, mel_done_pop})
        2'b10: mel_done_count <= mel_done_count + 2'd1;
        2'b01: mel_done_count <= mel_done_count - 2'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 16; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mel_write && 4'(word) == staging_write && mel_lanes[lane]) begin
          staging[word][8*lane +: 8] <= mel_placed[8*lane +: 8];
        end
        if (mel_write && 4'(word) == staging_write + 4'd1 && mel_lanes[4+lane]) begin
          staging[word][8*lane +: 8] <= mel_placed[32+8*lane +: 8];
        end
      end
    end
    if (mel_done_pop) begin
      mel_done_bytes[0] <= mel_done_bytes[1];
    end
    if (mel_end) begin
      logic slot;
      slot = mel_done_count[0] ^ mel_done_pop;
      if (mel_done_count == 2'd2) slot = 1'b1;
      mel_done_bytes[slot] <= 7'(8'(mel_bytes) + 8'(mel_count));
    end
  end

  // downward sequence of a block: VLC, MEL copy, Scup patch
  logic [3:0]  down_block;
  logic [10:0] down_block_bytes;
  logic [6:0]  copy_bytes;
  logic [3:0]  copy_read;
  logic [4:0]  copy_words;
  logic [4:0]  copy_step;
  logic [11:0] copy_low;
  logic [31:8] copy_previous;
  logic        patch_second;
  logic [11:0] scup;

  // the block's MEL and VLC counts hold still through the copy and patch
  assign scup = 12'(copy_bytes) + 12'(down_block_bytes) + 12'd1;

  assign mel_free_words = 5'((8'(mel_done_bytes[0]) + 8'd3) >> 2);

  // The oldest finished MEL block and the downward front hold still from its
  // copy to the end of its patch, so the copy's place, size and staging words
  // come from them. Its lowest byte is right below its VLC.
  assign copy_bytes = mel_done_bytes[0];
  assign copy_low = down_position + 12'd1 - 12'(copy_bytes);
  assign copy_words = 5'(down_position[11:2] - copy_low[11:2]) + 5'd1;
  assign mel_done_start = staging_write - staging_used[3:0];
  assign copy_read = mel_done_start + copy_step[3:0];

  // copy words: the staging bytes turned by the destination's lane
  logic [31:0] copy_word;
  logic [3:0]  copy_lanes;
  logic [8:0]  copy_address;

  always_comb begin
    logic [31:0] current;
    logic [1:0]  turn;
    logic [11:0] word_base;
    current = staging[copy_read];
    turn = copy_low[1:0];
    case (turn)
      2'd1:    copy_word = {current[23:0], copy_previous[31:24]};
      2'd2:    copy_word = {current[15:0], copy_previous[31:16]};
      2'd3:    copy_word = {current[7:0], copy_previous[31:8]};
      default: copy_word = current;
    endcase
    word_base = {copy_low[11:2] + 10'(copy_step), 2'b00};
    copy_address = word_base[10:2];
    for (int lane = 0; lane < 4; lane++) begin
      logic [11:0] address;
      address = word_base + 12'(lane);
      copy_lanes[lane] = address >= copy_low && address < down_position + 12'd1;
    end
  end

  // patch words
  logic [8:0]  patch_address;
  logic [31:0] patch_data;
  logic [7:0]  patch_nibbles;

  always_comb begin
    logic [1:0] lane;
    lane = block_top[1:0];
    patch_data = 32'd0;
    patch_nibbles = 8'd0;
    if (!patch_second) begin
      patch_address = block_top[10:2];
      patch_data = 32'(scup[11:4]) << {lane, 3'b000};
      patch_nibbles = {4'd1 << lane, 4'd1 << lane};
      if (lane != 2'd0) begin
        patch_data = patch_data | (32'(scup[3:0]) << {lane - 2'd1, 3'b000});
        patch_nibbles[3:0] = patch_nibbles[3:0] | (4'd1 << (lane - 2'd1));
      end
    end else begin
      patch_address = block_top[10:2] - 9'd1;
      patch_data[31:24] = {4'd0, scup[3:0]};
      patch_nibbles = 8'b0000_1000;
    end
  end

  // per-block counts
  // MagSgn then SigProp share the upward block counters, and MagRef takes
  // the downward ones after the last MEL copy. A refinement count keeps to
  // its low 10 bits.
  logic [10:0] up_block_bytes;
  logic [3:0]  up_block;

  logic [9:0][6:0]  store_mel;
  logic [9:0][10:0] store_magsgn;
  logic [9:0][10:0] store_vlc;
  logic [9:0][9:0]  store_sigprop;
  logic [9:0][9:0]  store_magref;

  assign length_mel = {1'b0, store_mel[length_block]};
  assign length_magsgn = store_magsgn[length_block];
  assign length_vlc = store_vlc[length_block];
  assign length_sigprop = store_sigprop[length_block];
  assign length_magref = store_magref[length_block];

  logic block_is_empty;

  // The lane sets a block's empty flag before its MEL packer ends the block,
  // so the flag is ready once the block's MEL is finished.
  assign block_is_empty = block_empty[down_block];

  always_comb begin
    down_push = 1'b0;
    down_push_address = down_position[10:2];
    down_push_data = down_gather_data;
    down_push_nibbles = {down_gather_lanes, down_gather_lanes};
    down_flush = 1'b0;
    if (down_gather_push) begin
      down_push = 1'b1;
    end
    case (down_state)
      DOWN_MEL: begin
        if (mel_done_count != 2'd0) begin
          if (!block_is_empty && cleanup_ok && down_pending_lanes != 4'd0 && down_room) begin
            down_flush = 1'b1;
            down_push = 1'b1;
            down_push_data = down_pending;
            down_push_nibbles = {down_pending_lanes, down_pending_lanes};
          end
        end
      end
      DOWN_COPY: begin
        if (cleanup_ok && down_room) begin
          down_push = 1'b1;
          down_push_address = copy_address;
          down_push_data = copy_word;
          down_push_nibbles = {copy_lanes, copy_lanes};
        end
      end
      DOWN_PATCH: begin
        if (cleanup_ok && down_room) begin
          down_push = 1'b1;
          down_push_address = patch_address;
          down_push_data = patch_data;
          down_push_nibbles = patch_nibbles;
        end
      end
      // A stopped MagRef's last partial word is dropped, because SigProp
      // may have written over its bytes since.
      DOWN_FLUSH: begin
        if (cleanup_ok && magref_ok && down_pending_lanes != 4'd0 && down_room) begin
          down_flush = 1'b1;
          down_push = 1'b1;
          down_push_data = down_pending;
          down_push_nibbles = {down_pending_lanes, down_pending_lanes};
        end
      end
      default: ;
    endcase
  end

  always_comb begin
    up_flush = up_state == UP_FLUSH && up_pending_lanes != 4'd0 && up_room && cleanup_ok;
  end

  // sequencing and counting
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      up_state <= UP_MAGSGN;
      down_state <= DOWN_VLC;
      up_position <= 12'd0;
      down_position <= 12'd2046;
      down_unstarted <= 1'b1;
      down_block <= 4'd0;
      block_top <= 12'd2047;
      down_block_bytes <= 11'd0;
      copy_step <= 5'd0;
      copy_previous <= 24'd0;
      patch_second <= 1'b0;
      cleanup_ok <= 1'b1;
      refine_ok <= 1'b1;
      magref_ok <= 1'b1;
      up_block_bytes <= 11'd0;
      up_block <= 4'd0;
      sigprop_total <= 12'd0;
      magref_total <= 12'd0;
    end else if (band_start) begin
      up_state <= UP_MAGSGN;
      down_state <= DOWN_VLC;
      up_position <= 12'd0;
      down_position <= 12'd2046;
      down_unstarted <= 1'b1;
      down_block <= 4'd0;
      block_top <= 12'd2047;
      down_block_bytes <= 11'd0;
      copy_step <= 5'd0;
      patch_second <= 1'b0;
      cleanup_ok <= 1'b1;
      refine_ok <= 1'b1;
      magref_ok <= 1'b1;
      up_block_bytes <= 11'd0;
      up_block <= 4'd0;
      sigprop_total <= 12'd0;
      magref_total <= 12'd0;
    end else begin
      // live fit checks
      if (!cleanup_placed
          && up_position > down_position + 12'd1 + (down_unstarted ? 12'd1 : 12'd0)) begin
        cleanup_ok <= 1'b0;
      end
      if (mel_over) begin
        cleanup_ok <= 1'b0;
      end
      if ((sigprop_now != 3'd0 || magref_now != 3'd0) && !magref_fit_now) begin
        magref_ok <= 1'b0;
      end
      if (sigprop_now != 3'd0 && !sigprop_fit_now) begin
        refine_ok <= 1'b0;
        magref_ok <= 1'b0;
      end

      // upward front
      // a front moves only for the bytes it takes
      if (up_writing) begin
        up_position <= up_position + 12'(up_count);
      end
      case (up_state)
        UP_MAGSGN: begin
          if (magsgn_end) begin
            store_magsgn[up_block] <= up_block_bytes + 11'(magsgn_count);
            up_block_bytes <= 11'd0;
            up_block <= up_block + 4'd1;
            if (up_block == 4'd9) begin
              up_block <= 4'd0;
              up_state <= UP_SIGPROP;
            end
          end else begin
            up_block_bytes <= up_block_bytes + 11'(magsgn_count);
          end
        end
        UP_SIGPROP: begin
          if (sigprop_end) begin
            store_sigprop[up_block] <= up_block_bytes[9:0] + 10'(sigprop_count);
            up_block_bytes <= 11'd0;
            up_block <= up_block + 4'd1;
            sigprop_total <= sigprop_total + 12'(up_block_bytes[9:0]) + 12'(sigprop_count);
            if (up_block == 4'd9) up_state <= UP_FLUSH;
          end else begin
            up_block_bytes <= up_block_bytes + 11'(sigprop_count);
          end
        end
        // a flush that finds the queue full waits for room
        UP_FLUSH: begin
          if ((up_pending_lanes == 4'd0 || !cleanup_ok) && down_state == DOWN_DONE) up_state <= UP_DONE;
        end
        default: ;
      endcase

      // downward front
      case (down_state)
        DOWN_VLC: begin
          if (down_writing) down_position <= down_position - 12'(down_count);
          if (down_count != 3'd0) down_unstarted <= 1'b0;
          down_block_bytes <= down_block_bytes + 11'(vlc_count);
          if (vlc_end) down_state <= DOWN_MEL;
        end
        DOWN_MEL: begin
          if (mel_done_count != 2'd0 && !(cleanup_ok && !block_is_empty && down_pending_lanes != 4'd0)) begin
            if (block_is_empty || !cleanup_ok) begin
              store_mel[down_block] <= block_is_empty ? 7'd0 : mel_done_bytes[0];
              store_vlc[down_block] <= block_is_empty ? 11'd0 : down_block_bytes + 11'd1;
              down_block_bytes <= 11'd0;
              down_block <= down_block + 4'd1;
              down_unstarted <= 1'b1;
              if (down_block == 4'd9) begin
                down_block <= 4'd0;
                down_state <= DOWN_MAGREF;
                down_position <= block_top;
              end else begin
                down_state <= DOWN_VLC;
              end
            end else begin
              copy_step <= 5'd0;
              down_state <= (mel_done_bytes[0] == 7'd0) ? DOWN_PATCH : DOWN_COPY;
              patch_second <= 1'b0;
            end
          end
        end
        DOWN_COPY: begin
          if (!cleanup_ok || down_room) begin
            copy_previous <= staging[copy_read][31:8];
            copy_step <= copy_step + 5'd1;
            if (copy_step + 5'd1 == copy_words) begin
              down_state <= DOWN_PATCH;
            end
          end
        end
        DOWN_PATCH: begin
          if (!cleanup_ok || down_room) begin
            if (block_top[1:0] == 2'd0 && !patch_second) begin
              patch_second <= 1'b1;
            end else begin
              store_mel[down_block] <= copy_bytes;
              store_vlc[down_block] <= down_block_bytes + 11'd1;
              down_block_bytes <= 11'd0;
              down_block <= down_block + 4'd1;
              down_unstarted <= 1'b1;
              block_top <= copy_low - 12'd1;
              if (down_block == 4'd9) begin
                down_block <= 4'd0;
                down_state <= DOWN_MAGREF;
                down_position <= copy_low - 12'd1;
              end else begin
                down_state <= DOWN_VLC;
                down_position <= copy_low - 12'd2;
              end
            end
          end
        end
        DOWN_MAGREF: begin
          if (down_writing) down_position <= down_position - 12'(down_count);
          if (magref_end) begin
            store_magref[down_block] <= down_block_bytes[9:0] + 10'(magref_count);
            down_block_bytes <= 11'd0;
            down_block <= down_block + 4'd1;
            magref_total <= magref_total + 12'(down_block_bytes[9:0]) + 12'(magref_count);
            if (down_block == 4'd9) down_state <= DOWN_FLUSH;
          end else begin
            down_block_bytes <= down_block_bytes + 11'(magref_count);
          end
        end
        // a flush that finds the queue full waits for room
        DOWN_FLUSH: begin
          if (down_pending_lanes == 4'd0 || !cleanup_ok || !magref_ok) down_state <= DOWN_DONE;
        end
        default: ;
      endcase
    end
  end

  // cleanup total: MagSgn at its block ends, MEL and VLC when the downward block is done
  logic [11:0] magsgn_add;
  logic [11:0] down_add;

  always_comb begin
    magsgn_add = (up_state == UP_MAGSGN && magsgn_end) ? 12'(up_block_bytes) + 12'(magsgn_count) : 12'd0;
    down_add = 12'd0;
    if (down_state == DOWN_MEL && mel_done_count != 2'd0 && !block_is_empty && !cleanup_ok) begin
      down_add = 12'(mel_done_bytes[0]) + 12'(down_block_bytes) + 12'd1;
    end
    if (down_state == DOWN_PATCH && (!cleanup_ok || down_room) && !(block_top[1:0] == 2'd0 && !patch_second)) begin
      down_add = scup;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cleanup_total <= 12'd0;
    end else if (band_start) begin
      cleanup_total <= 12'd0;
    end else begin
      cleanup_total <= cleanup_total + magsgn_add + down_add;
    end
  end

  // the block's MEL leaves the staging store once the downward sequence is past it
  logic mel_release;
  assign mel_release = (down_state == DOWN_MEL && mel_done_count != 2'd0
                        && (block_is_empty || !cleanup_ok))
                       || (down_state == DOWN_PATCH && (!cleanup_ok || down_room)
                           && !(block_top[1:0] == 2'd0 && !patch_second));

  assign mel_done_pop = mel_release;

  // queues
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      up_queue_count <= 2'd0;
      down_queue_count <= 2'd0;
    end else if (band_start) begin
      up_queue_count <= 2'd0;
      down_queue_count <= 2'd0;
    end else begin
      up_queue_count <= up_queue_count + 2'(up_push) - 2'(up_pop);
      down_queue_count <= down_queue_count + 2'(down_push) - 2'(down_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (up_pop) begin
      for (int i = 0; i < UP_DEPTH - 1; i++) begin
        up_queue_data[i] <= up_queue_data[i+1];
      end
    end
    if (up_push) begin
      logic [1:0] slot;
      slot = up_queue_count - 2'(up_pop);
      up_queue_data[slot] <= up_push_data;
    end
    if (down_pop) begin
      for (int i = 0; i < DOWN_DEPTH - 1; i++) begin
        down_queue_address[i] <= down_queue_address[i+1];
        down_queue_data[i] <= down_queue_data[i+1];
        down_queue_nibbles[i] <= down_queue_nibbles[i+1];
      end
    end
    if (down_push) begin
      logic slot;
      slot = 1'(down_queue_count - 2'(down_pop));
      down_queue_address[slot] <= down_push_address;
      down_queue_data[slot] <= down_push_data;
      down_queue_nibbles[slot] <= down_push_nibbles;
    end
  end

  // port A, the two fronts taking turns
  // Once MagRef has stopped, its queued words go first. SigProp words pushed
  // from then on may cover the same bytes and must land after them.
  logic down_turn;

  always_comb begin
    down_pop = 1'b0;
    up_pop = 1'b0;
    if (down_queue_count != 2'd0 && (down_turn || up_queue_count == 2'd0 || !magref_ok)) begin
      down_pop = 1'b1;
    end else if (up_queue_count != 2'd0) begin
      up_pop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      down_turn <= 1'b0;
    end else if (down_pop || up_pop) begin
      down_turn <= up_pop;
    end
  end

  // the upward head: its address counted back from the front, its lanes
  // whole unless it is the flushed part word
  logic [8:0] up_head_address;
  logic [3:0] up_head_lanes;

  always_comb begin
    up_head_address = up_position[10:2] + 9'(up_flushed) - 9'(up_queue_count);
    up_head_lanes = 4'hf;
    if (up_flushed && up_queue_count == 2'd1) up_head_lanes = 4'((4'd1 << up_position[1:0]) - 4'd1);
  end

  always_comb begin
    write_valid = down_pop || up_pop;
    write_address = down_pop ? down_queue_address[0] : up_head_address;
    write_data = down_pop ? down_queue_data[0] : up_queue_data[0];
    write_nibbles = down_pop ? down_queue_nibbles[0] : {up_head_lanes, up_head_lanes};
  end

  // band results
  assign done = up_state == UP_DONE && down_state == DOWN_DONE
                && up_queue_count == 2'd0 && down_queue_count == 2'd0;

  always_comb begin
    logic [12:0] cleanup_sum;
    logic [13:0] sigprop_sum;
    logic [13:0] all_sum;
    cleanup_sum = 13'(cleanup_total);
    sigprop_sum = 14'(cleanup_total) + 14'(sigprop_total);
    all_sum = sigprop_sum + 14'(magref_total);
    cleanup_fits = cleanup_ok && !mel_over && cleanup_sum <= 13'd2048;
    refine_fits = cleanup_fits && band_coded && refine_ok && sigprop_sum <= 14'd2048;
    magref_fits = refine_fits && magref_ok && all_sum <= 14'd2048;
  end

endmodule
