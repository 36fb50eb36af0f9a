// Coded output: one packet a band from the chosen lane's buffer.
// We sweep the ten blocks' lengths once for the payload total and where the
// refinement streams start. The headers then go out, each block header formed
// from the lane's lengths as it is sent, while a second walk over the blocks
// cuts the buffer into pieces (MagSgn, MEL with VLC, SigProp and MagRef of
// each block). Each piece is read 8 bytes a cycle through both ports and
// packed into whole words in the cycle its data arrives. The buffer's read
// can not be held, so a read is issued only while the queue has room for
// every word on its way.
module hte_cod #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   choice_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             choice_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             choice_passes,
  input  logic [3:0]             choice_plane,
  input  logic                   choice_overrun,
  input  logic [7:0]             choice_band_index,
  input  logic                   choice_band_last,
  output logic [3:0]             length_block,
  input  logic [LANES-1:0][7:0]  length_mel,
  input  logic [LANES-1:0][10:0] length_magsgn,
  input  logic [LANES-1:0][10:0] length_vlc,
  input  logic [LANES-1:0][9:0]  length_sigprop,
  input  logic [LANES-1:0][9:0]  length_magref,
  output logic                   buffer_read,
  output logic [8:0]             buffer_address_a,
  output logic [8:0]             buffer_address_b,
  input  logic [LANES-1:0][31:0] buffer_data_a,
  input  logic [LANES-1:0][31:0] buffer_data_b,
  output logic [63:0]            cod_data,
  output logic                   cod_valid,
  output logic                   cod_last,
  input  logic                   cod_ready,
  output logic                   cod_done
);

  // A read's word reaches the queue or the output four cycles after the read
  // is issued (the lane's address flop, the memory, the lane's capture flop,
  // packing). Its credit comes back when the word is loaded into cod_data, so
  // four credits keep one word a cycle going and bound the queue at four.
  localparam int QUEUE_WORDS = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_WORDS);
  localparam int READ_STAGES = 3;
  localparam int BLOCKS = 10;
  localparam int PIECES = 4;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TOTAL,
    STATE_PAYLOAD
  } state_t;

  typedef enum logic [1:0] {
    PIECES_LOAD,
    PIECES_EMIT,
    PIECES_END,
    PIECES_DONE
  } pieces_state_t;

  // clock gate
  logic unit_active;
  logic gated_clk;

  hte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // band under way
  // The payload is the chosen candidate's total, at most the 2,048-byte
  // buffer, so 12 bits hold it and 9 bits count the packet's words.
  state_t               state;
  logic [LANE_BITS-1:0] band_lane;
  logic [1:0]           band_passes;
  logic [3:0]           band_plane;
  logic                 band_overrun;
  logic [7:0]           band_index;
  logic                 band_last;
  logic [3:0]           block;
  logic [11:0]          payload_bytes;
  logic [8:0]           last_word;
  logic [3:0]           header_index;

  // lengths of the chosen lane
  logic [7:0]  mel_length;
  logic [10:0] magsgn_length;
  logic [10:0] vlc_length;
  logic [9:0]  sigprop_length;
  logic [9:0]  magref_length;

  always_comb begin
    mel_length = '0;
    magsgn_length = '0;
    vlc_length = '0;
    sigprop_length = '0;
    magref_length = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (band_lane == LANE_BITS'(lane)) begin
        mel_length = length_mel[lane];
        magsgn_length = length_magsgn[lane];
        vlc_length = length_vlc[lane];
        sigprop_length = length_sigprop[lane];
        magref_length = length_magref[lane];
      end
    end
  end

  // segments of the block on length_block
  logic        block_empty;
  logic [1:0]  block_passes;
  logic [11:0] cleanup_length;
  logic [10:0] refine_length;

  always_comb begin
    block_empty = band_overrun
                  || (mel_length == '0 && magsgn_length == '0 && vlc_length == '0
                      && sigprop_length == '0 && magref_length == '0);
    block_passes = block_empty ? 2'd0 : band_passes;
    cleanup_length = block_empty ? '0 : 12'(mel_length) + 12'(magsgn_length) + 12'(vlc_length);
    case (block_passes)
      2'd2: refine_length = 11'(sigprop_length);
      2'd3: refine_length = 11'(sigprop_length) + 11'(magref_length);
      default: refine_length = '0;
    endcase
  end

  // header words, band header first
  // A block header needs its block on length_block, which the piece walk
  // shares, so it goes out only in a cycle where the port shows that block.
  logic [63:0] header_word;
  logic [3:0]  header_block;
  logic        header_ready;
  logic        headers_left;

  assign header_block = header_index - 4'd1;
  assign header_ready = header_index == '0 || length_block == header_block;
  assign headers_left = state == STATE_PAYLOAD && header_index <= 4'(BLOCKS);
  assign last_word = 9'(BLOCKS) + 9'((payload_bytes + 12'd7) >> 3);

  always_comb begin
    if (header_index == '0) begin
      header_word = {16'd0, 4'd0, payload_bytes, 8'd0, band_index, 6'd0, band_overrun, band_last,
                     band_plane, 2'(band_lane), band_overrun ? 2'd0 : band_passes};
    end else begin
      header_word = {32'd0, 1'b0, refine_length, cleanup_length, length_block, 2'd0,
                     block_passes};
    end
  end

  // payload credits
  logic [QUEUE_BITS:0] reserved;
  logic                room;

  assign room = reserved < (QUEUE_BITS + 1)'(QUEUE_WORDS);

  // piece walk
  // The fronts are byte addresses modulo 2048, so the downward cleanup front
  // starts at 0 and its first piece wraps to the top of the buffer.
  pieces_state_t pieces_state;
  logic [2:0]  piece_from;
  logic [10:0] held_magsgn;
  logic [11:0] held_downward;
  logic [9:0]  held_sigprop;
  logic [9:0]  held_magref;
  logic        held_empty;
  logic [10:0] magsgn_front;
  logic [10:0] downward_front;
  logic [10:0] sigprop_front;
  logic [10:0] magref_front;

  logic [PIECES-1:0] pieces_wanted;
  logic [PIECES-1:0] pieces_left;
  logic [2:0]  piece;
  logic        block_finished;
  logic        walk_ready;
  logic [10:0] downward_start;
  logic [10:0] magref_start;
  logic [10:0] piece_start;
  logic [11:0] piece_length;

  assign walk_ready = length_block == block;

  always_comb begin
    pieces_wanted[0] = held_magsgn != '0;
    pieces_wanted[1] = held_downward != '0;
    pieces_wanted[2] = held_sigprop != '0 && band_passes >= 2'd2;
    pieces_wanted[3] = held_magref != '0 && band_passes == 2'd3;
    if (band_overrun || held_empty) begin
      pieces_wanted = '0;
    end
    for (int index = 0; index < PIECES; index++) begin
      pieces_left[index] = pieces_wanted[index] && 3'(index) >= piece_from;
    end

    piece = 3'(PIECES - 1);
    for (int index = PIECES - 1; index >= 0; index--) begin
      if (pieces_left[index]) begin
        piece = 3'(index);
      end
    end
    block_finished = (pieces_left & (pieces_left - 4'd1)) == '0;

    downward_start = downward_front - held_downward[10:0];
    magref_start = magref_front - 11'(held_magref);
    case (piece)
      3'd0: begin
        piece_start = magsgn_front;
        piece_length = 12'(held_magsgn);
      end
      3'd1: begin
        piece_start = downward_start;
        piece_length = held_downward;
      end
      3'd2: begin
        piece_start = sigprop_front;
        piece_length = 12'(held_sigprop);
      end
      default: begin
        piece_start = magref_start;
        piece_length = 12'(held_magref);
      end
    endcase
  end

  // next piece and the piece being read
  logic        next_valid;
  logic        next_flush;
  logic [8:0]  next_word;
  logic [1:0]  next_offset;
  logic [11:0] next_span;
  logic        current_valid;
  logic        current_flush;
  logic [8:0]  current_word;
  logic [1:0]  current_offset;
  logic [11:0] current_span;

  logic       issue;
  logic       current_ends;
  logic [3:0] chunk_end;
  logic [3:0] chunk_count;
  logic       next_take;
  logic       next_free;
  logic       pieces_write;
  logic       pieces_flush;
  logic       pieces_step;
  logic       walk_advance;

  assign issue = state == STATE_PAYLOAD && current_valid && room;
  assign current_ends = current_flush || current_span <= 12'd8;
  assign chunk_end = current_span >= 12'd8 ? 4'd8 : current_span[3:0];
  assign chunk_count = chunk_end - 4'(current_offset);
  assign next_take = next_valid && (!current_valid || (issue && current_ends));
  assign next_free = !next_valid || next_take;
  assign pieces_step = state == STATE_PAYLOAD && pieces_state == PIECES_EMIT
                       && (pieces_left == '0 || next_free);
  assign pieces_write = pieces_step && pieces_left != '0;
  assign pieces_flush = state == STATE_PAYLOAD && pieces_state == PIECES_END && next_free;
  assign walk_advance = pieces_step && block_finished && block != 4'(BLOCKS - 1);

  // The read goes straight to the lane's own address flops, which are the
  // memory's input flops.
  assign buffer_read = issue && !current_flush;
  assign buffer_address_a = current_word;
  assign buffer_address_b = current_word + 9'd1;

  // read pipeline, stage 0 beside the lane's address flops
  logic [READ_STAGES-1:0]      read_valid;
  logic [READ_STAGES-1:0]      read_flush;
  logic [READ_STAGES-1:0][1:0] read_offset;
  logic [READ_STAGES-1:0][3:0] read_count;

  // realigner
  // One rotation puts the chunk's first byte behind the pending bytes, and
  // bytes outside the chunk are cleared so that padding comes out as zero.
  logic        chunk_valid;
  logic        chunk_flush;
  logic [1:0]  chunk_offset;
  logic [3:0]  chunk_bytes;
  logic [63:0] lane_data;
  logic [2:0]  turn;
  logic [63:0] aligned;

  logic [2:0]  fill;
  logic [63:0] pending;
  logic [63:0] merged;
  logic [3:0]  fill_total;
  logic [63:0] carried;
  logic        word_made;
  logic [63:0] word_data;
  logic [2:0]  fill_next;
  logic [63:0] pending_next;

  assign chunk_valid = read_valid[READ_STAGES-1];
  assign chunk_flush = read_flush[READ_STAGES-1];
  assign chunk_offset = read_offset[READ_STAGES-1];
  assign chunk_bytes = read_count[READ_STAGES-1];

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (band_lane == LANE_BITS'(lane)) begin
        lane_data = {buffer_data_b[lane], buffer_data_a[lane]};
      end
    end
    turn = 3'(chunk_offset) - fill;
    aligned = 64'({lane_data, lane_data} >> {turn, 3'b000});
    fill_total = 4'(fill) + chunk_bytes;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (3'(byte_index) < fill) begin
        merged[8 * byte_index +: 8] = pending[8 * byte_index +: 8];
      end else if (4'(byte_index) < fill_total) begin
        merged[8 * byte_index +: 8] = aligned[8 * byte_index +: 8];
      end else begin
        merged[8 * byte_index +: 8] = 8'd0;
      end
      carried[8 * byte_index +: 8] = 4'(byte_index) < fill_total - 4'd8 ? aligned[8 * byte_index +: 8]
                                                                        : 8'd0;
    end

    word_made = 1'b0;
    word_data = merged;
    fill_next = fill;
    pending_next = pending;
    if (chunk_valid && chunk_flush) begin
      word_made = fill != 3'd0;
      word_data = pending;
      fill_next = 3'd0;
      pending_next = '0;
    end else if (chunk_valid && fill_total >= 4'd8) begin
      word_made = 1'b1;
      fill_next = fill_total[2:0];
      pending_next = carried;
    end else if (chunk_valid) begin
      fill_next = fill_total[2:0];
      pending_next = merged;
    end
  end

  // queue in front of the output register
  logic [QUEUE_WORDS-1:0][63:0] queue;
  logic [QUEUE_BITS-1:0]        queue_read;
  logic [QUEUE_BITS-1:0]        queue_write;
  logic [QUEUE_BITS:0]          queue_count;
  logic [8:0]                   words_loaded;

  logic pop;
  logic output_free;
  logic queue_ready;
  logic load_header;
  logic load_from_queue;
  logic load_from_realigner;
  logic queue_push;
  logic release_credit;
  logic load_payload;
  logic band_end;

  assign pop = cod_valid && cod_ready;
  assign output_free = !cod_valid || pop;
  assign queue_ready = queue_count != '0;
  assign load_header = output_free && headers_left && header_ready;
  assign load_from_queue = output_free && !headers_left && queue_ready;
  assign load_from_realigner = output_free && !headers_left && !queue_ready && word_made;
  assign load_payload = load_from_queue || load_from_realigner;
  assign queue_push = word_made && !load_from_realigner;
  assign release_credit = chunk_valid && !word_made;
  assign band_end = pop && cod_last;

  assign unit_active = choice_valid || state != STATE_IDLE || reserved != '0 || cod_done;

  function automatic logic [QUEUE_BITS-1:0] queue_after(input logic [QUEUE_BITS-1:0] position);
    return position == QUEUE_BITS'(QUEUE_WORDS - 1) ? '0 : position + 1'b1;
  endfunction

  // length port
  // The sweep and the piece walk read the block named by block, and the
  // headers read theirs in between. A walk that waits for its block takes the
  // port in the next cycle, so the headers and the walk each get it at least
  // every other cycle.
  logic [3:0] header_index_next;
  logic [3:0] length_block_next;

  always_comb begin
    header_index_next = header_index + 4'(load_header);
    if (state == STATE_TOTAL) begin
      length_block_next = block == 4'(BLOCKS - 1) ? 4'd0 : block + 4'd1;
    end else if (state != STATE_PAYLOAD) begin
      length_block_next = '0;
    end else if (pieces_state == PIECES_LOAD && !walk_ready) begin
      length_block_next = block;
    end else if (header_index_next != '0 && header_index_next <= 4'(BLOCKS)) begin
      length_block_next = header_index_next - 4'd1;
    end else begin
      length_block_next = block + 4'(walk_advance);
    end
  end

  // band sequence
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      band_lane <= '0;
      band_passes <= '0;
      band_plane <= '0;
      band_overrun <= 1'b0;
      band_index <= '0;
      band_last <= 1'b0;
      block <= '0;
      length_block <= '0;
      payload_bytes <= '0;
    end else begin
      length_block <= length_block_next;
      case (state)
        STATE_IDLE: begin
          if (choice_valid) begin
            state <= STATE_TOTAL;
            band_lane <= choice_lane[LANE_BITS-1:0];
            band_passes <= choice_passes;
            band_plane <= choice_plane;
            band_overrun <= choice_overrun;
            band_index <= choice_band_index;
            band_last <= choice_band_last;
            block <= '0;
            payload_bytes <= '0;
          end
        end

        STATE_TOTAL: begin
          payload_bytes <= payload_bytes + cleanup_length + 12'(refine_length);
          if (block == 4'(BLOCKS - 1)) begin
            state <= STATE_PAYLOAD;
            block <= '0;
          end else begin
            block <= block + 4'd1;
          end
        end

        default: begin
          if (walk_advance) begin
            block <= block + 4'd1;
          end
        end
      endcase

      if (band_end) begin
        state <= STATE_IDLE;
      end
    end
  end

  // piece walk
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pieces_state <= PIECES_LOAD;
      piece_from <= '0;
      held_magsgn <= '0;
      held_downward <= '0;
      held_sigprop <= '0;
      held_magref <= '0;
      held_empty <= 1'b0;
      magsgn_front <= '0;
      downward_front <= '0;
      sigprop_front <= '0;
      magref_front <= '0;
    end else if (state == STATE_IDLE) begin
      pieces_state <= PIECES_LOAD;
      piece_from <= '0;
      magsgn_front <= '0;
      downward_front <= '0;
      sigprop_front <= '0;
      magref_front <= '0;
    end else if (state == STATE_TOTAL) begin
      sigprop_front <= sigprop_front + magsgn_length;
      magref_front <= magref_front - 11'(mel_length) - vlc_length;
    end else begin
      case (pieces_state)
        PIECES_LOAD: begin
          if (walk_ready) begin
            held_magsgn <= magsgn_length;
            held_downward <= 12'(mel_length) + 12'(vlc_length);
            held_sigprop <= sigprop_length;
            held_magref <= magref_length;
            held_empty <= block_empty;
            piece_from <= '0;
            pieces_state <= PIECES_EMIT;
          end
        end

        PIECES_EMIT: begin
          if (pieces_step) begin
            piece_from <= piece + 3'd1;
            if (block_finished) begin
              magsgn_front <= magsgn_front + held_magsgn;
              downward_front <= downward_start;
              sigprop_front <= sigprop_front + 11'(held_sigprop);
              magref_front <= magref_start;
              pieces_state <= block == 4'(BLOCKS - 1) ? PIECES_END : PIECES_LOAD;
            end
          end
        end

        PIECES_END: begin
          if (next_free) begin
            pieces_state <= PIECES_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // piece hand-over and reads
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      next_flush <= 1'b0;
      next_word <= '0;
      next_offset <= '0;
      next_span <= '0;
      current_valid <= 1'b0;
      current_flush <= 1'b0;
      current_word <= '0;
      current_offset <= '0;
      current_span <= '0;
      read_valid <= '0;
      read_flush <= '0;
      read_offset <= '0;
      read_count <= '0;
    end else begin
      if (state != STATE_PAYLOAD) begin
        next_valid <= 1'b0;
      end else if (pieces_write) begin
        next_valid <= 1'b1;
        next_flush <= 1'b0;
        next_word <= piece_start[10:2];
        next_offset <= piece_start[1:0];
        next_span <= 12'(piece_start[1:0]) + 12'(piece_length);
      end else if (pieces_flush) begin
        next_valid <= 1'b1;
        next_flush <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end

      if (state != STATE_PAYLOAD) begin
        current_valid <= 1'b0;
      end else if (next_take) begin
        current_valid <= 1'b1;
        current_flush <= next_flush;
        current_word <= next_word;
        current_offset <= next_offset;
        current_span <= next_span;
      end else if (issue && current_ends) begin
        current_valid <= 1'b0;
      end else if (issue) begin
        current_word <= current_word + 9'd2;
        current_offset <= '0;
        current_span <= current_span - 12'd8;
      end

      read_valid <= {read_valid[READ_STAGES-2:0], issue};
      read_flush <= {read_flush[READ_STAGES-2:0], current_flush};
      read_offset <= {read_offset[READ_STAGES-2:0], current_offset};
      read_count <= {read_count[READ_STAGES-2:0], chunk_count};
    end
  end

  // pending bytes
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
      pending <= '0;
    end else if (choice_valid && state == STATE_IDLE) begin
      fill <= '0;
      pending <= '0;
    end else begin
      fill <= fill_next;
      pending <= pending_next;
    end
  end

  // queue entries, read only while counted, so they need no reset
  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue[queue_write] <= word_data;
    end
  end

  // queue pointers and output register
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      words_loaded <= '0;
      header_index <= '0;
      cod_data <= '0;
      cod_valid <= 1'b0;
      cod_last <= 1'b0;
      cod_done <= 1'b0;
    end else begin
      reserved <= reserved + (QUEUE_BITS + 1)'(issue) - (QUEUE_BITS + 1)'(release_credit)
                  - (QUEUE_BITS + 1)'(load_payload);

      if (queue_push) begin
        queue_write <= queue_after(queue_write);
      end
      if (load_from_queue) begin
        queue_read <= queue_after(queue_read);
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(load_from_queue);

      if (load_header || load_payload) begin
        if (load_header) begin
          cod_data <= header_word;
        end else if (load_from_queue) begin
          cod_data <= queue[queue_read];
        end else begin
          cod_data <= word_data;
        end
        cod_valid <= 1'b1;
        cod_last <= words_loaded == last_word;
        words_loaded <= words_loaded + 9'd1;
      end else if (output_free) begin
        cod_data <= '0;
        cod_valid <= 1'b0;
        cod_last <= 1'b0;
      end

      header_index <= header_index_next;

      if (choice_valid && state == STATE_IDLE) begin
        words_loaded <= '0;
        header_index <= '0;
      end

      cod_done <= band_end;
    end
  end

endmodule
