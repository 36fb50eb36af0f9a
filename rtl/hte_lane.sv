// Coding lane: codes every block of a band at its cleanup plane, then the
// refinement passes one plane below, into its own lane buffer. Quad pairs move
// from an eight-entry queue through one pipeline that stalls as a whole when a
// packer or the write port falls behind. The writer puts the five packers'
// bytes on the buffer's two fronts and reports whether one, two or three passes
// fit. While idle the lane serves the output unit's reads on both ports.
module hte_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         code_start,
  input  logic [3:0]   code_plane,
  input  logic         queue_valid,
  input  logic [134:0] queue_entry,
  output logic         queue_pop,
  output logic         lane_done,
  output logic [11:0]  cleanup_bytes,
  output logic [11:0]  sigprop_bytes,
  output logic [11:0]  magref_bytes,
  output logic         cleanup_fits,
  output logic         refine_fits,
  output logic         magref_fits,
  input  logic [3:0]   length_block,
  output logic [7:0]   length_mel,
  output logic [10:0]  length_magsgn,
  output logic [10:0]  length_vlc,
  output logic [9:0]   length_sigprop,
  output logic [9:0]   length_magref,
  input  logic         buffer_read,
  input  logic [8:0]   buffer_address_a,
  input  logic [8:0]   buffer_address_b,
  output logic [31:0]  buffer_data_a,
  output logic [31:0]  buffer_data_b
);

  // band control
  logic       busy;
  logic [3:0] plane;
  logic       band_coded;
  logic       writer_done;
  logic       cleanup_ok;
  logic       refine_ok;

  assign band_coded = plane != 4'd0;

  // The datapath clock runs from code_start until the band is written. The
  // control, the memory's input flops and the capture flops stay on clk, so
  // that idle reads and the next code_start are always seen.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = busy || code_start;

  hte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // head of the lanes' input queue
  logic advance;

  assign queue_pop = advance && queue_valid;

  // queue head
  // The decode reads the queue's head entry directly, so the queue's own
  // entry flops serve as the head register.
  logic [127:0] head_data;
  logic [3:0]   head_block;
  logic         head_scan;
  logic         head_first;
  logic         head_last;

  assign {head_last, head_first, head_scan, head_block, head_data} = queue_entry;

  // sample decode
  logic [7:0]       decoded_significant;
  logic [7:0][4:0]  decoded_exponent;
  logic [7:0][15:0] decoded_value;
  logic [7:0]       decoded_bit;
  logic [7:0]       decoded_sign;

  hte_lane_decode u_decode (
    .pair_data   (head_data),
    .plane       (plane),
    .significant (decoded_significant),
    .exponent    (decoded_exponent),
    .value       (decoded_value),
    .refine_bit  (decoded_bit),
    .sign        (decoded_sign)
  );

  logic             b_valid;
  logic [3:0]       b_block;
  logic             b_scan;
  logic             b_first;
  logic             b_last;
  logic [7:0]       b_significant;
  logic [7:0][4:0]  b_exponent;
  logic [7:0][14:0] b_value;
  logic [7:0]       b_bit;
  logic [7:0]       b_sign;
  logic [7:0][15:0] cleanup_value;

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
    end else if (code_start) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= queue_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (queue_pop) begin
      b_block <= head_block;
      b_scan <= head_scan;
      b_first <= head_first;
      b_last <= head_last;
      b_significant <= decoded_significant;
      b_exponent <= decoded_exponent;
      for (int n = 0; n < 8; n++) begin
        b_value[n] <= decoded_value[n][15:1];
      end
      b_bit <= decoded_bit;
      b_sign <= decoded_sign;
    end
  end

  // cleanup branch
  // bit 0 of a decoded value is the sign, held once in b_sign
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      cleanup_value[n] = {b_value[n], b_sign[n]};
    end
  end

  logic         cleanup_valid;
  logic         cleanup_last;
  logic         cleanup_empty;
  logic [3:0]   cleanup_block;
  logic [127:0] cleanup_magsgn;
  logic [7:0]   cleanup_magsgn_length;
  logic [33:0]  cleanup_vlc;
  logic [5:0]   cleanup_vlc_length;
  logic [19:0]  cleanup_mel;
  logic [4:0]   cleanup_mel_length;
  logic         row_write;
  logic [3:0]   row_write_bits;

  hte_lane_cleanup u_cleanup (
    .clk               (datapath_clk),
    .reset_n           (reset_n),
    .advance           (advance),
    .in_valid          (b_valid && !b_scan),
    .in_block          (b_block),
    .in_first          (b_first),
    .in_last           (b_last),
    .in_significant    (b_significant),
    .in_exponent       (b_exponent),
    .in_value          (cleanup_value),
    .out_valid         (cleanup_valid),
    .out_last          (cleanup_last),
    .out_empty         (cleanup_empty),
    .out_block         (cleanup_block),
    .out_magsgn        (cleanup_magsgn),
    .out_magsgn_length (cleanup_magsgn_length),
    .out_vlc           (cleanup_vlc),
    .out_vlc_length    (cleanup_vlc_length),
    .out_mel           (cleanup_mel),
    .out_mel_length    (cleanup_mel_length),
    .row_write         (row_write),
    .row_write_bits    (row_write_bits)
  );

  // empty blocks of the band
  logic [9:0] block_empty;
  logic       cleanup_take;

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      block_empty <= 10'd0;
    end else if (code_start) begin
      block_empty <= 10'd0;
    end else if (cleanup_take && cleanup_last) begin
      block_empty[cleanup_block] <= cleanup_empty;
    end
  end

  // refinement branch
  logic        refine_valid;
  logic        refine_last;
  logic [31:0] refine_sigprop;
  logic [5:0]  refine_sigprop_length;
  logic [15:0] refine_magref;
  logic [4:0]  refine_magref_length;

  hte_lane_refine u_refine (
    .clk                (datapath_clk),
    .reset_n            (reset_n),
    .advance            (advance),
    .band_start         (code_start),
    .band_coded         (band_coded),
    .writing            (cleanup_ok && refine_ok),
    .row_write          (row_write),
    .row_write_block    (b_block[1:0]),
    .row_write_bits     (row_write_bits),
    .in_valid           (b_valid && b_scan),
    .in_block           (b_block),
    .in_first           (b_first),
    .in_block_empty     (block_empty[b_block]),
    .in_significant     (b_significant),
    .in_bit             (b_bit),
    .in_sign            (b_sign),
    .out_valid          (refine_valid),
    .out_last           (refine_last),
    .out_sigprop        (refine_sigprop),
    .out_sigprop_length (refine_sigprop_length),
    .out_magref         (refine_magref),
    .out_magref_length  (refine_magref_length)
  );

  // packers
  // One forward packer takes MagSgn and then SigProp, one reverse packer VLC
  // and then MagRef. Each turns to its refinement stream when the writer first
  // enables that stream. The writer has then taken the end of the packer's
  // last cleanup block, so the packer is empty, and refinement strings wait
  // in the pipeline until both packers have turned.
  logic        forward_refine;
  logic        reverse_refine;

  logic        forward_in_valid;
  logic [31:0] forward_in_data;
  logic [5:0]  forward_in_length;
  logic        forward_in_last;
  logic        forward_in_ready;
  logic        reverse_in_valid;
  logic [33:0] reverse_in_data;
  logic [5:0]  reverse_in_length;
  logic        reverse_in_last;
  logic        reverse_in_ready;
  logic        mel_in_ready;

  logic [2:0]  forward_count;
  logic [31:0] forward_data;
  logic        forward_end;
  logic [2:0]  reverse_count;
  logic [31:0] reverse_data;
  logic        reverse_end;

  logic [2:0]  magsgn_count;
  logic [31:0] magsgn_data;
  logic        magsgn_end;
  logic        magsgn_enable;
  logic [2:0]  vlc_count;
  logic [31:0] vlc_data;
  logic        vlc_end;
  logic        vlc_enable;
  logic [2:0]  mel_count;
  logic [31:0] mel_data;
  logic        mel_end;
  logic        mel_enable;
  logic [2:0]  sigprop_count;
  logic [31:0] sigprop_data;
  logic        sigprop_end;
  logic        sigprop_enable;
  logic [2:0]  magref_count;
  logic [31:0] magref_data;
  logic        magref_end;
  logic        magref_enable;

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_refine <= 1'b0;
      reverse_refine <= 1'b0;
    end else if (code_start) begin
      forward_refine <= 1'b0;
      reverse_refine <= 1'b0;
    end else begin
      forward_refine <= forward_refine || sigprop_enable;
      reverse_refine <= reverse_refine || magref_enable;
    end
  end

  // forward splitter: a MagSgn string leaves in 32-bit chunks, a SigProp string in one
  logic [127:0] split_bits;
  logic [7:0]   split_length;
  logic         split_last;
  logic         split_active;
  logic         split_free;

  assign forward_in_valid = split_active;
  assign forward_in_data = split_bits[31:0];
  assign forward_in_length = (split_length >= 8'd32) ? 6'd32 : 6'(split_length);
  assign forward_in_last = split_last && split_length <= 8'd32;
  assign split_free = !split_active || (split_length <= 8'd32 && forward_in_ready);

  // the pipeline moves when every branch output can leave
  logic refine_take;

  assign cleanup_take = cleanup_valid && split_free && reverse_in_ready && mel_in_ready;
  assign refine_take = refine_valid && forward_refine && reverse_refine && split_free && reverse_in_ready;
  assign advance = busy && (!cleanup_valid || cleanup_take) && (!refine_valid || refine_take);

  logic cleanup_pass;
  logic refine_pass;

  assign cleanup_pass = cleanup_valid && advance;
  assign refine_pass = refine_valid && advance;

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      split_active <= 1'b0;
      split_bits <= '0;
      split_length <= 8'd0;
      split_last <= 1'b0;
    end else if (code_start) begin
      split_active <= 1'b0;
      split_length <= 8'd0;
      split_last <= 1'b0;
    end else if (cleanup_pass) begin
      split_bits <= cleanup_magsgn;
      split_length <= cleanup_ok ? cleanup_magsgn_length : 8'd0;
      split_last <= cleanup_last;
      split_active <= cleanup_last || (cleanup_ok && cleanup_magsgn_length != 8'd0);
    end else if (refine_pass) begin
      split_bits <= 128'(refine_sigprop);
      split_length <= 8'(refine_sigprop_length);
      split_last <= refine_last;
      split_active <= refine_last || refine_sigprop_length != 6'd0;
    end else if (split_active && forward_in_ready) begin
      split_bits <= split_bits >> 32;
      split_length <= (split_length >= 8'd32) ? split_length - 8'd32 : 8'd0;
      split_active <= split_length > 8'd32;
    end
  end

  hte_lane_magsgn_packer #(
    .IN_WIDTH  (32),
    .MSB_FIRST (1'b0)
  ) u_forward (
    .clk        (datapath_clk),
    .reset_n    (reset_n),
    .clear      (code_start),
    .pad_ones   (!forward_refine),
    .in_valid   (forward_in_valid),
    .in_data    (forward_in_data),
    .in_length  (forward_in_length),
    .in_last    (forward_in_last),
    .in_ready   (forward_in_ready),
    .out_enable (magsgn_enable || sigprop_enable),
    .out_count  (forward_count),
    .out_data   (forward_data),
    .out_end    (forward_end)
  );

  assign magsgn_count = forward_refine ? 3'd0 : forward_count;
  assign magsgn_data = forward_data;
  assign magsgn_end = forward_end && !forward_refine;
  assign sigprop_count = forward_refine ? forward_count : 3'd0;
  assign sigprop_data = forward_data;
  assign sigprop_end = forward_end && forward_refine;

  always_comb begin
    if (reverse_refine) begin
      reverse_in_valid = refine_pass;
      reverse_in_data = 34'(refine_magref);
      reverse_in_length = 6'(refine_magref_length);
      reverse_in_last = refine_last;
    end else begin
      reverse_in_valid = cleanup_pass;
      reverse_in_data = cleanup_vlc;
      reverse_in_length = cleanup_ok ? cleanup_vlc_length : 6'd0;
      reverse_in_last = cleanup_last;
    end
  end

  hte_lane_vlc_packer #(
    .IN_WIDTH (34)
  ) u_reverse (
    .clk        (datapath_clk),
    .reset_n    (reset_n),
    .clear      (code_start),
    .in_valid   (reverse_in_valid),
    .in_data    (reverse_in_data),
    .in_length  (reverse_in_length),
    .in_last    (reverse_in_last),
    .in_ready   (reverse_in_ready),
    .out_enable (vlc_enable || magref_enable),
    .out_count  (reverse_count),
    .out_data   (reverse_data),
    .out_end    (reverse_end)
  );

  assign vlc_count = reverse_refine ? 3'd0 : reverse_count;
  assign vlc_data = reverse_data;
  assign vlc_end = reverse_end && !reverse_refine;
  assign magref_count = reverse_refine ? reverse_count : 3'd0;
  assign magref_data = reverse_data;
  assign magref_end = reverse_end && reverse_refine;

  hte_lane_magsgn_packer #(
    .IN_WIDTH  (20),
    .MSB_FIRST (1'b1)
  ) u_mel (
    .clk        (datapath_clk),
    .reset_n    (reset_n),
    .clear      (code_start),
    .pad_ones   (1'b0),
    .in_valid   (cleanup_pass),
    .in_data    (cleanup_mel),
    .in_length  (cleanup_ok ? cleanup_mel_length : 5'd0),
    .in_last    (cleanup_last),
    .in_ready   (mel_in_ready),
    .out_enable (mel_enable),
    .out_count  (mel_count),
    .out_data   (mel_data),
    .out_end    (mel_end)
  );

  // writer
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  write_nibbles;

  hte_lane_writer u_writer (
    .clk            (datapath_clk),
    .reset_n        (reset_n),
    .band_start     (code_start),
    .band_coded     (band_coded),
    .block_empty    (block_empty),
    .magsgn_count   (magsgn_count),
    .magsgn_data    (magsgn_data),
    .magsgn_end     (magsgn_end),
    .magsgn_enable  (magsgn_enable),
    .sigprop_count  (sigprop_count),
    .sigprop_data   (sigprop_data),
    .sigprop_end    (sigprop_end),
    .sigprop_enable (sigprop_enable),
    .vlc_count      (vlc_count),
    .vlc_data       (vlc_data),
    .vlc_end        (vlc_end),
    .vlc_enable     (vlc_enable),
    .magref_count   (magref_count),
    .magref_data    (magref_data),
    .magref_end     (magref_end),
    .magref_enable  (magref_enable),
    .mel_count      (mel_count),
    .mel_data       (mel_data),
    .mel_end        (mel_end),
    .mel_enable     (mel_enable),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_nibbles  (write_nibbles),
    .cleanup_ok     (cleanup_ok),
    .refine_ok      (refine_ok),
    .done           (writer_done),
    .cleanup_total  (cleanup_bytes),
    .sigprop_total  (sigprop_bytes),
    .magref_total   (magref_bytes),
    .cleanup_fits   (cleanup_fits),
    .refine_fits    (refine_fits),
    .magref_fits    (magref_fits),
    .length_block   (length_block),
    .length_mel     (length_mel),
    .length_magsgn  (length_magsgn),
    .length_vlc     (length_vlc),
    .length_sigprop (length_sigprop),
    .length_magref  (length_magref)
  );

  // lane buffer ports
  logic        memory_a_enable;
  logic        memory_write;
  logic [8:0]  memory_a_address;
  logic [31:0] memory_write_data;
  logic [7:0]  memory_write_nibbles;
  logic [31:0] memory_write_mask;
  logic        memory_b_enable;
  logic [8:0]  memory_b_address;
  logic [31:0] memory_a_data;
  logic [31:0] memory_b_data;

  // band start and end
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      plane <= 4'd0;
      lane_done <= 1'b0;
    end else begin
      lane_done <= 1'b0;
      if (code_start) begin
        busy <= 1'b1;
        plane <= code_plane;
      end else if (busy && writer_done && !memory_write) begin
        busy <= 1'b0;
        lane_done <= 1'b1;
      end
    end
  end

  // lane buffer: every input from a flop, every output caught in a flop
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_a_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_a_address <= 9'd0;
      memory_write_data <= 32'd0;
      memory_write_nibbles <= 8'd0;
      memory_b_enable <= 1'b0;
      memory_b_address <= 9'd0;
    end else begin
      memory_a_enable <= busy ? write_valid : buffer_read;
      memory_write <= busy && write_valid;
      memory_a_address <= busy ? write_address : buffer_address_a;
      memory_write_data <= write_data;
      memory_write_nibbles <= write_nibbles;
      memory_b_enable <= !busy && buffer_read;
      memory_b_address <= buffer_address_b;
    end
  end

  // nibble enables fan out to the bit mask
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      memory_write_mask[8*lane +: 4] = {4{memory_write_nibbles[lane]}};
      memory_write_mask[8*lane+4 +: 4] = {4{memory_write_nibbles[4+lane]}};
    end
  end

  hte_sram_512x32_2p u_buffer (
    .clk          (clk),
    .a_enable     (memory_a_enable),
    .a_write      (memory_write),
    .a_address    (memory_a_address),
    .a_write_data (memory_write_data),
    .a_write_mask (memory_write_mask),
    .a_read_data  (memory_a_data),
    .b_enable     (memory_b_enable),
    .b_write      (1'b0),
    .b_address    (memory_b_address),
    .b_write_data (32'd0),
    .b_write_mask (32'd0),
    .b_read_data  (memory_b_data)
  );

  always_ff @(posedge clk) begin
    buffer_data_a <= memory_a_data;
    buffer_data_b <= memory_b_data;
  end

endmodule
