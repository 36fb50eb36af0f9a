// Writer testbench: random streams for the five packer ports, checked against
// the buffer layout, lengths, totals and fit flags that the streams imply
module tb_writer;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        band_start = 1'b0;
  logic        band_coded = 1'b1;
  logic [9:0]  block_empty = 10'd0;

  logic [4:0][2:0]  stream_count;
  logic [4:0][31:0] stream_data;
  logic [4:0]       stream_end;
  logic [4:0]       stream_enable;

  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  write_nibbles;
`ifdef WRITE_MASK
  logic [31:0] write_mask;
`endif
  logic        cleanup_ok;
  logic        refine_ok;
  logic        done;
  logic [11:0] cleanup_total;
  logic [11:0] sigprop_total;
  logic [11:0] magref_total;
  logic        cleanup_fits;
  logic        refine_fits;
  logic        magref_fits;
  logic [3:0]  length_block = 4'd0;
  logic [7:0]  length_mel;
  logic [10:0] length_magsgn;
  logic [10:0] length_vlc;
  logic [9:0]  length_sigprop;
  logic [9:0]  length_magref;

  // stream numbers
  localparam int MAGSGN = 0;
  localparam int SIGPROP = 1;
  localparam int VLC = 2;
  localparam int MAGREF = 3;
  localparam int MEL = 4;

  hte_lane_writer dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .band_start     (band_start),
    .band_coded     (band_coded),
    .block_empty    (block_empty),
    .magsgn_count   (stream_count[MAGSGN]),
    .magsgn_data    (stream_data[MAGSGN]),
    .magsgn_end     (stream_end[MAGSGN]),
    .magsgn_enable  (stream_enable[MAGSGN]),
    .sigprop_count  (stream_count[SIGPROP]),
    .sigprop_data   (stream_data[SIGPROP]),
    .sigprop_end    (stream_end[SIGPROP]),
    .sigprop_enable (stream_enable[SIGPROP]),
    .vlc_count      (stream_count[VLC]),
    .vlc_data       (stream_data[VLC]),
    .vlc_end        (stream_end[VLC]),
    .vlc_enable     (stream_enable[VLC]),
    .magref_count   (stream_count[MAGREF]),
    .magref_data    (stream_data[MAGREF]),
    .magref_end     (stream_end[MAGREF]),
    .magref_enable  (stream_enable[MAGREF]),
    .mel_count      (stream_count[MEL]),
    .mel_data       (stream_data[MEL]),
    .mel_end        (stream_end[MEL]),
    .mel_enable     (stream_enable[MEL]),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
`ifdef WRITE_MASK
    .write_mask     (write_mask),
`else
    .write_nibbles  (write_nibbles),
`endif
    .cleanup_ok     (cleanup_ok),
    .refine_ok      (refine_ok),
    .done           (done),
    .cleanup_total  (cleanup_total),
    .sigprop_total  (sigprop_total),
    .magref_total   (magref_total),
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

  always #5 clk = ~clk;

  // queue depths
  int up_depth;
  int down_depth;

`ifdef WRITE_MASK
  // Release 1.1's writer gives a bit mask and one queue depth for both fronts.
  initial begin
    up_depth = dut.QUEUE;
    down_depth = dut.QUEUE;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_nibbles[lane] = write_mask[8*lane];
      write_nibbles[4+lane] = write_mask[8*lane+4];
    end
  end
`else
  initial begin
    up_depth = dut.UP_DEPTH;
    down_depth = dut.DOWN_DEPTH;
  end
`endif

  // band contents: bytes of each stream, block after block
  int   lengths [5][10];
  byte  bytes [5][16384];
  int   sizes [5];
  int   full = 0;
  int   seed = 1;

  // Packer models. Like the real packers they register what they give out,
  // so bytes come one cycle after the enable that let them go. A block ends
  // at least eight cycles after the one before it, because the smallest
  // block has eight quad pairs and the lane takes one a cycle.
  int   block [5];
  int   offset [5];
  int   base [5];
  int   since_end [5];
  logic active = 1'b0;

  // MEL byte counts for the enabled cycles of a directed band, taken in turn
  int   mel_steps [$];

  always @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      stream_count[s] <= 3'd0;
      stream_end[s] <= 1'b0;
      since_end[s] = since_end[s] + 1;
      if (active && stream_enable[s] && block[s] < 10) begin
        int remaining;
        int wanted;
        logic [31:0] data;
        logic        last;
        logic        stepped;
        remaining = lengths[s][block[s]] - offset[s];
        stepped = s == MEL && mel_steps.size() != 0;
        if (stepped) wanted = mel_steps.pop_front();
        else wanted = full ? 4 : $urandom_range(0, 4);
        last = 1'b0;
        if (remaining <= wanted) begin
          wanted = remaining;
          // a block sometimes ends a cycle after its last byte, with no byte
          last = full || stepped || remaining == 0 || $urandom_range(0, 1) == 1;
          if (since_end[s] < 8) last = 1'b0;
        end
        data = $urandom();
        for (int i = 0; i < wanted; i++) data[8*i +: 8] = bytes[s][base[s] + offset[s] + i];
        stream_count[s] <= 3'(wanted);
        stream_data[s] <= data;
        stream_end[s] <= last;
        offset[s] = offset[s] + wanted;
        if (last) begin
          base[s] = base[s] + lengths[s][block[s]];
          offset[s] = 0;
          block[s] = block[s] + 1;
          since_end[s] = 0;
        end
      end
    end
  end

  // lane buffer, one byte an entry
  byte buffer [2048];

  always @(posedge clk) begin
    if (write_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        int address;
        address = 4 * int'(write_address) + lane;
        if (write_nibbles[lane]) buffer[address][3:0] = write_data[8*lane +: 4];
        if (write_nibbles[4+lane]) buffer[address][7:4] = write_data[8*lane+4 +: 4];
      end
    end
  end

  // queue load: cycles with a front's queue full, and port A's busy cycles
  int up_full = 0;
  int down_full = 0;
  int port_busy = 0;

  always @(posedge clk) begin
    if (active) begin
      if (int'(dut.up_queue_count) == up_depth) up_full++;
      if (int'(dut.down_queue_count) == down_depth) down_full++;
      if (write_valid) port_busy++;
    end
  end

  // Cycles in which a front's final flush finds its queue without room and
  // waits. Upward ones count only once the downward front is done, the state
  // in which release 1.1's writer dropped the part word.
  localparam logic [1:0] UP_FLUSH = 2'd2;
  localparam logic [2:0] DOWN_FLUSH = 3'd5;
  localparam logic [2:0] DOWN_DONE = 3'd6;

  int flush_up = 0;
  int flush_down = 0;

  always @(posedge clk) begin
    if (active && dut.cleanup_ok && dut.up_state == UP_FLUSH && dut.up_pending_lanes != 4'd0 && !dut.up_room
        && dut.down_state == DOWN_DONE) begin
      flush_up++;
    end
    if (active && dut.cleanup_ok && dut.magref_ok && dut.down_state == DOWN_FLUSH
        && dut.down_pending_lanes != 4'd0 && !dut.down_room) begin
      flush_down++;
    end
  end

  // cycles in which the MEL packer waits on a staging store of 15 or 16 words
  int staging_full = 0;

  always @(posedge clk) begin
    if (active && !dut.mel_enable && dut.staging_used >= 5'd15) staging_full++;
  end

  // three MEL bytes arriving on 14 whole words and a part word of three
  // bytes, and cycles with all 16 words in use
  int mel_burst = 0;
  int staging_whole = 0;

  always @(posedge clk) begin
    if (active && stream_count[MEL] == 3'd3 && dut.staging_used == 5'd14 && dut.mel_lane == 2'd3
        && dut.mel_done_count == 2'd1) begin
      mel_burst++;
    end
    if (active && dut.staging_used == 5'd16) staging_whole++;
  end

  // one band's lengths, drawn at a scale, some squeezed against the buffer's end
  task automatic draw_band(input int number);
    int scale;
    int cleanup;
    int sigprop;
    int magref;
    int mode;
    scale = (number % 5 == 0) ? 20 : (number % 5 == 1) ? 60 : 200;
    mode = number % 6;
    band_coded = (number % 11) != 7;
    for (int b = 0; b < 10; b++) begin
      block_empty[b] = $urandom_range(0, 9) == 0;
      if (block_empty[b]) begin
        for (int s = 0; s < 5; s++) lengths[s][b] = 0;
      end else begin
        lengths[MAGSGN][b] = $urandom_range(0, scale);
        lengths[VLC][b] = 1 + $urandom_range(0, scale / 2);
        lengths[MEL][b] = $urandom_range(0, 16);
        lengths[SIGPROP][b] = band_coded ? $urandom_range(0, scale / 2) : 0;
        lengths[MAGREF][b] = band_coded ? $urandom_range(0, scale / 2) : 0;
      end
    end
    // One long MEL stream between two short ones. The staging store holds
    // 16 words, and the lane never has more than two blocks' MEL bytes in it
    // that are together that long.
    if (number % 3 == 0) begin
      int long_block;
      long_block = $urandom_range(1, 8);
      if (!block_empty[long_block]) lengths[MEL][long_block] = $urandom_range(40, 56);
      if (!block_empty[long_block - 1]) lengths[MEL][long_block - 1] = $urandom_range(0, 2);
      if (!block_empty[long_block + 1]) lengths[MEL][long_block + 1] = $urandom_range(0, 2);
    end
    if (block_empty[9]) begin
      block_empty[9] = 1'b0;
      lengths[MAGSGN][9] = 1;
      lengths[VLC][9] = 1;
      lengths[MEL][9] = 1;
      lengths[SIGPROP][9] = 0;
      lengths[MAGREF][9] = 0;
    end
    cleanup = 0;
    sigprop = 0;
    magref = 0;
    for (int b = 0; b < 10; b++) begin
      cleanup += lengths[MAGSGN][b] + lengths[MEL][b] + (block_empty[b] ? 0 : lengths[VLC][b] + 1);
      sigprop += lengths[SIGPROP][b];
      magref += lengths[MAGREF][b];
    end
    // refinement ends at the buffer's last byte or one past it
    if (band_coded && scale == 200 && cleanup < 2000) begin
      if (mode == 2 || mode == 3) begin
        lengths[SIGPROP][9] = 2048 + (mode - 2) - cleanup - (sigprop - lengths[SIGPROP][9]);
        if (lengths[SIGPROP][9] < 0 || lengths[SIGPROP][9] > 1000) lengths[SIGPROP][9] = 0;
      end else if (mode == 4 || mode == 5) begin
        lengths[MAGREF][9] = 2048 + (mode - 4) - cleanup - sigprop - (magref - lengths[MAGREF][9]);
        if (lengths[MAGREF][9] < 0 || lengths[MAGREF][9] > 1000) lengths[MAGREF][9] = 0;
      end
    end
    fill_bytes();
  endtask

  task automatic fill_bytes();
    for (int s = 0; s < 5; s++) begin
      sizes[s] = 0;
      for (int b = 0; b < 10; b++) begin
        for (int i = 0; i < lengths[s][b]; i++) bytes[s][sizes[s]++] = byte'($urandom());
      end
    end
  endtask

  // Directed bands, run with every packer at four bytes a cycle. Their
  // lengths come from a search in which a final flush found its queue without
  // room: in band 0 the downward one with MagRef still writing, in band 1 the
  // upward one after the downward front was done. Band 1 reaches its state
  // only after band 0, because the writer keeps its port turn from one band
  // to the next.
  task automatic flush_band(input int number);
    if (number == 0) begin
      lengths[MAGSGN] = '{48, 55, 110, 111, 119, 48, 0, 0, 0, 191};
      lengths[SIGPROP] = '{94, 59, 71, 21, 72, 48, 0, 0, 0, 36};
      lengths[VLC] = '{85, 83, 17, 90, 76, 99, 0, 0, 0, 60};
      lengths[MAGREF] = '{23, 43, 26, 15, 48, 65, 0, 0, 0, 167};
      lengths[MEL] = '{2, 15, 9, 4, 11, 9, 0, 0, 0, 11};
      block_empty = 10'b0111000000;
    end else begin
      lengths[MAGSGN] = '{28, 58, 29, 0, 47, 55, 8, 50, 0, 18};
      lengths[SIGPROP] = '{3, 22, 22, 0, 10, 24, 29, 24, 0, 24};
      lengths[VLC] = '{11, 18, 1, 0, 29, 19, 17, 13, 0, 24};
      lengths[MAGREF] = '{28, 16, 20, 0, 13, 21, 10, 5, 0, 13};
      lengths[MEL] = '{9, 5, 15, 0, 14, 15, 1, 44, 0, 10};
      block_empty = 10'b0100001000;
    end
    band_coded = 1'b1;
    fill_bytes();
  endtask

  // Directed band: blocks 2 and 3 with 60 MEL bytes each, the most the writer
  // takes, and block 2's VLC long enough that its MEL bytes wait in the
  // staging store while block 3's arrive.
  task automatic mel_band();
    lengths[MAGSGN] = '{40, 30, 20, 60, 10, 10, 10, 10, 10, 10};
    lengths[SIGPROP] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5};
    lengths[VLC] = '{20, 20, 200, 30, 10, 10, 10, 10, 10, 10};
    lengths[MAGREF] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5};
    lengths[MEL] = '{3, 1, 60, 60, 2, 0, 4, 1, 1, 2};
    block_empty = 10'd0;
    band_coded = 1'b1;
    fill_bytes();
  endtask

  // Directed bands: block 0's MEL bytes (13 words in band 0, 14 in band 1)
  // wait behind its long VLC while block 1's arrive at the MEL packer's own
  // pace. Block 1 brings the store to 14 whole words and three bytes, holds
  // back a whole 0xFF for a cycle and then gives three bytes at once (0xFF, a
  // seven-bit byte and an eight-bit byte), as a 15-bit quad pair of the first
  // line pair does after a held 0xFF. The two bytes of the next cycle fill
  // the store's last word, and the byte after them must wait for block 0's
  // copy. Elsewhere the MEL packer gives at most two bytes a cycle, so block
  // 0 takes two a cycle and block 1 one, with two empty cycles at its start.
  task automatic mel_stop_band(input int number);
    int first;
    int leading;
    lengths[MAGSGN] = '{30, 20, 10, 10, 10, 10, 10, 10, 10, 10};
    lengths[SIGPROP] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5};
    lengths[VLC] = '{200, 20, 10, 10, 10, 10, 10, 10, 10, 10};
    lengths[MAGREF] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5};
    lengths[MEL] = '{number == 0 ? 51 : 54, 18, 2, 1, 0, 3, 1, 2, 0, 1};
    block_empty = 10'd0;
    band_coded = 1'b1;
    fill_bytes();
    leading = number == 0 ? 7 : 3;
    mel_steps.delete();
    for (int i = 0; i < lengths[MEL][0] / 2; i++) mel_steps.push_back(2);
    if (lengths[MEL][0] % 2 != 0) mel_steps.push_back(1);
    mel_steps.push_back(0);
    mel_steps.push_back(0);
    for (int i = 0; i < leading; i++) mel_steps.push_back(1);
    mel_steps.push_back(3);
    mel_steps.push_back(2);
    mel_steps.push_back(1);

    // MEL values as the packer gives them: no 0xFF but the planned ones, and
    // a seven-bit byte after each
    for (int i = 0; i < sizes[MEL]; i++) begin
      if (bytes[MEL][i] == 8'hff) bytes[MEL][i] = 8'hfe;
    end
    first = lengths[MEL][0] + leading;
    bytes[MEL][first - 1] = 8'h5a;
    bytes[MEL][first] = 8'hff;
    bytes[MEL][first + 1] = bytes[MEL][first + 1] & 8'h7f;
    bytes[MEL][first + 3] = 8'hff;
    bytes[MEL][first + 4] = bytes[MEL][first + 4] & 8'h7f;
  endtask

  int bands_passed = 0;
  int bands_failed = 0;

  task automatic check_band(input int number, input int cycles);
    int  cleanup;
    int  sigprop;
    int  magref;
    int  mel_fits;
    int  expect_cleanup_fits;
    int  expect_refine_fits;
    int  expect_magref_fits;
    int  expected [2048];
    int  errors;
    int  byte_errors;
    int  position;
    int  index [5];
    errors = cycles < 0 ? 1 : 0;
    byte_errors = 0;
    cleanup = 0;
    sigprop = 0;
    magref = 0;
    mel_fits = 1;
    for (int b = 0; b < 10; b++) begin
      cleanup += lengths[MAGSGN][b] + lengths[MEL][b] + (block_empty[b] ? 0 : lengths[VLC][b] + 1);
      sigprop += lengths[SIGPROP][b];
      magref += lengths[MAGREF][b];
      if (lengths[MEL][b] > 64) mel_fits = 0;
    end
    expect_cleanup_fits = mel_fits && cleanup <= 2048;
    expect_refine_fits = expect_cleanup_fits && band_coded && cleanup + sigprop <= 2048;
    expect_magref_fits = expect_refine_fits && cleanup + sigprop + magref <= 2048;

    if (cleanup_fits !== 1'(expect_cleanup_fits) || refine_fits !== 1'(expect_refine_fits)
        || magref_fits !== 1'(expect_magref_fits)) begin
      $display("band %0d: fits %0d %0d %0d, expected %0d %0d %0d", number, cleanup_fits, refine_fits,
               magref_fits, expect_cleanup_fits, expect_refine_fits, expect_magref_fits);
      errors++;
    end

    // expected bytes of the valid candidates, -1 where nothing is sent
    for (int i = 0; i < 2048; i++) expected[i] = -1;
    for (int s = 0; s < 5; s++) index[s] = 0;
    if (expect_cleanup_fits) begin
      position = 0;
      for (int i = 0; i < sizes[MAGSGN]; i++) expected[position++] = int'(bytes[MAGSGN][i]) & 255;
      if (expect_refine_fits) begin
        for (int i = 0; i < sizes[SIGPROP]; i++) expected[position++] = int'(bytes[SIGPROP][i]) & 255;
      end
      position = 2047;
      for (int b = 0; b < 10; b++) begin
        int scup;
        scup = lengths[MEL][b] + lengths[VLC][b] + 1;
        if (!block_empty[b]) begin
          expected[position--] = scup >> 4;
          for (int i = 0; i < lengths[VLC][b]; i++) begin
            int value;
            value = int'(bytes[VLC][index[VLC] + i]) & 255;
            if (i == 0) value = (value & 8'hf0) | (scup & 15);
            expected[position--] = value;
          end
        end
        for (int i = lengths[MEL][b] - 1; i >= 0; i--) expected[position--] = int'(bytes[MEL][index[MEL] + i]) & 255;
        index[VLC] += lengths[VLC][b];
        index[MEL] += lengths[MEL][b];
      end
      if (expect_magref_fits) begin
        for (int i = 0; i < sizes[MAGREF]; i++) expected[position--] = int'(bytes[MAGREF][i]) & 255;
      end
    end
    for (int i = 0; i < 2048; i++) begin
      if (expected[i] >= 0 && (int'(buffer[i]) & 255) != expected[i]) begin
        if (byte_errors < 6) $display("band %0d byte %0d: %02x, expected %02x", number, i, buffer[i], expected[i]);
        byte_errors++;
      end
    end
    if (byte_errors != 0) begin
      $display("band %0d: %0d buffer bytes wrong", number, byte_errors);
      errors++;
    end

    // totals and lengths
    if (expect_cleanup_fits) begin
      if (cleanup_total !== 12'(cleanup)) begin
        $display("band %0d: cleanup total %0d, expected %0d", number, cleanup_total, cleanup);
        errors++;
      end
      if (band_coded && (sigprop_total !== 12'(sigprop) || magref_total !== 12'(magref))) begin
        $display("band %0d: refinement totals %0d %0d, expected %0d %0d", number, sigprop_total, magref_total,
                 sigprop, magref);
        errors++;
      end
      for (int b = 0; b < 10; b++) begin
        length_block = 4'(b);
        #1;
        if (int'(length_mel) != lengths[MEL][b] || int'(length_magsgn) != lengths[MAGSGN][b]
            || int'(length_vlc) != (block_empty[b] ? 0 : lengths[VLC][b] + 1)
            || (band_coded && (int'(length_sigprop) != lengths[SIGPROP][b]
                               || int'(length_magref) != lengths[MAGREF][b]))) begin
          $display("band %0d block %0d: lengths %0d %0d %0d %0d %0d", number, b, length_mel, length_magsgn,
                   length_vlc, length_sigprop, length_magref);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      bands_passed++;
      $display("ok   band %0d (%0d %0d %0d bytes, fits %0d%0d%0d) in %0d cycles, flush-up %0d flush-down %0d", number,
               cleanup, sigprop, magref, expect_cleanup_fits, expect_refine_fits, expect_magref_fits, cycles,
               flush_up, flush_down);
    end else begin
      bands_failed++;
      $display("FAIL band %0d (%0d %0d %0d bytes): %0d errors", number, cleanup, sigprop, magref, errors);
    end
  endtask

  initial begin
    int    band_count;
    string directed;
    band_count = 40;
    directed = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bands=%d", band_count));
    void'($value$plusargs("full=%d", full));
    void'($value$plusargs("directed=%s", directed));
    if (directed == "flush-full") begin
      band_count = 2;
      full = 1;
    end else if (directed == "mel-limit" || directed == "mel-stop") begin
      band_count = 2;
    end else if (directed != "") begin
      $display("FAIL no directed band %s", directed);
      $finish;
    end
    void'($urandom(seed));
    for (int s = 0; s < 5; s++) begin
      stream_count[s] = 3'd0;
      stream_data[s] = 32'd0;
      stream_end[s] = 1'b0;
    end

    repeat (3) @(posedge clk);
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int number = 0; number < band_count; number++) begin
      int cycles;
      if (directed == "flush-full") flush_band(number);
      else if (directed == "mel-limit") mel_band();
      else if (directed == "mel-stop") mel_stop_band(number);
      else draw_band(number);
      // the second band of mel-limit runs with every packer at four bytes a cycle
      if (directed == "mel-limit") full = number;
      for (int i = 0; i < 2048; i++) buffer[i] = byte'($urandom());
      for (int s = 0; s < 5; s++) begin
        block[s] = 0;
        offset[s] = 0;
        base[s] = 0;
        since_end[s] = 0;
      end
      flush_up = 0;
      flush_down = 0;
      staging_full = 0;
      mel_burst = 0;
      staging_whole = 0;
      @(negedge clk);
      band_start = 1'b1;
      @(negedge clk);
      band_start = 1'b0;
      active = 1'b1;
      cycles = 0;
      while (!done && cycles < 20000) begin
        @(negedge clk);
        cycles++;
      end
      active = 1'b0;
      if (!done) $display("band %0d: no done", number);
      check_band(number, done ? cycles : -1);
      if (directed == "flush-full" && (number == 0 ? flush_down : flush_up) == 0) begin
        $display("FAIL band %0d (%s): flush-up %0d flush-down %0d, so the band missed its state", number, directed,
                 flush_up, flush_down);
        bands_failed++;
      end
      if (directed == "mel-limit") begin
        $display("band %0d (%s): staging store full in %0d cycles", number, directed, staging_full);
        if (staging_full == 0) begin
          $display("FAIL band %0d (%s): the staging store never filled", number, directed);
          bands_failed++;
        end
      end
      if (directed == "mel-stop") begin
        $display("band %0d (%s): three bytes on 14 words and three in %0d cycles, 16 words in %0d cycles",
                 number, directed, mel_burst, staging_whole);
        if (mel_burst == 0 || staging_whole == 0 || mel_steps.size() != 0) begin
          $display("FAIL band %0d (%s): the band missed its state", number, directed);
          bands_failed++;
        end
      end
    end

    // With every packer at four bytes a cycle both queues must fill up, or
    // this run did not test what it is for.
    $display("queues full: up in %0d cycles, down in %0d, port A busy in %0d", up_full, down_full, port_busy);
    if (full != 0 && directed == "" && (up_full == 0 || down_full == 0)) begin
      $display("FAIL a queue was never full");
      bands_failed++;
    end
    $display("%0d passed, %0d failed", bands_passed, bands_failed);
    $finish;
  end

endmodule
