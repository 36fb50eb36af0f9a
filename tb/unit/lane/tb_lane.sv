// Lane testbench: bands of quad pairs from a case file, checked against the
// model's lengths, totals, fit flags and the buffer bytes of valid candidates
module tb_lane;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         code_start = 1'b0;
  logic [3:0]   code_plane = 4'd0;
  logic         pair_valid = 1'b0;
  logic [127:0] pair_data = '0;
  logic [3:0]   pair_block = 4'd0;
  logic         pair_scan = 1'b0;
  logic         pair_first = 1'b0;
  logic         pair_last = 1'b0;
  logic         pair_credit;
  logic         queue_valid;
  logic [134:0] queue_entry;
  logic         queue_pop;
  logic         lane_done;
  logic [11:0]  cleanup_bytes;
  logic [11:0]  sigprop_bytes;
  logic [11:0]  magref_bytes;
  logic         cleanup_fits;
  logic         refine_fits;
  logic         magref_fits;
  logic [3:0]   length_block = 4'd0;
  logic [7:0]   length_mel;
  logic [10:0]  length_magsgn;
  logic [10:0]  length_vlc;
  logic [9:0]   length_sigprop;
  logic [9:0]   length_magref;
  logic         buffer_read = 1'b0;
  logic [8:0]   buffer_address_a = 9'd0;
  logic [8:0]   buffer_address_b = 9'd0;
  logic [31:0]  buffer_data_a;
  logic [31:0]  buffer_data_b;

  hte_lane_queue #(.LANES(1)) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .push       (pair_valid),
    .push_entry ({pair_last, pair_first, pair_scan, pair_block, pair_data}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_entry (queue_entry),
    .credit     (pair_credit)
  );

  hte_lane dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (1'b0),
    .code_start       (code_start),
    .code_plane       (code_plane),
    .queue_valid      (queue_valid),
    .queue_entry      (queue_entry),
    .queue_pop        (queue_pop),
    .lane_done        (lane_done),
    .cleanup_bytes    (cleanup_bytes),
    .sigprop_bytes    (sigprop_bytes),
    .magref_bytes     (magref_bytes),
    .cleanup_fits     (cleanup_fits),
    .refine_fits      (refine_fits),
    .magref_fits      (magref_fits),
    .length_block     (length_block),
    .length_mel       (length_mel),
    .length_magsgn    (length_magsgn),
    .length_vlc       (length_vlc),
    .length_sigprop   (length_sigprop),
    .length_magref    (length_magref),
    .buffer_read      (buffer_read),
    .buffer_address_a (buffer_address_a),
    .buffer_address_b (buffer_address_b),
    .buffer_data_a    (buffer_data_a),
    .buffer_data_b    (buffer_data_b)
  );

  always #5 clk = ~clk;

  // cycles in which refinement strings wait on MagSgn bits still in the splitter or the forward packer
  int handover_cycles = 0;

  always @(posedge clk) begin
    if (dut.refine_valid && !dut.forward_refine && (dut.split_active || dut.u_forward.count != 6'd0)) begin
      handover_cycles++;
    end
  end

  // the writer's downward states
  localparam logic [2:0] DOWN_MEL = 3'd1;
  localparam logic [2:0] DOWN_COPY = 3'd2;
  localparam logic [2:0] DOWN_PATCH = 3'd3;
  localparam logic [2:0] DOWN_MAGREF = 3'd4;

  // Where the refinement fronts meet: the cycle and both write queues then.
  // magref_first counts the cycles in which a stopped MagRef's word goes to
  // port A ahead of a waiting upward word, down_behind those in which a
  // MagRef word waits behind one.
  int   meet_cycle = -1;
  int   meet_down_words = 0;
  int   meet_up_words = 0;
  int   magref_first_cycles = 0;
  int   down_behind_cycles = 0;
  logic magref_ok_before = 1'b1;

  always @(posedge clk) begin
    if (dut.busy && magref_ok_before && !dut.u_writer.magref_ok) begin
      meet_cycle = cycles_total - band_start_cycle;
      meet_down_words = int'(dut.u_writer.down_queue_count);
      meet_up_words = int'(dut.u_writer.up_queue_count);
    end
    if (dut.busy && !dut.u_writer.magref_ok && dut.u_writer.down_pop && dut.u_writer.up_queue_count != 2'd0
        && !dut.u_writer.down_turn) begin
      magref_first_cycles++;
    end
    if (dut.busy && dut.u_writer.down_queue_count != 2'd0 && dut.u_writer.up_queue_count != 2'd0
        && !dut.u_writer.down_turn && dut.u_writer.down_state == DOWN_MAGREF) begin
      down_behind_cycles++;
    end
    magref_ok_before = dut.u_writer.magref_ok;
  end

  // cycles in which a finished block's MEL bytes (40 to 54) wait in the
  // staging store for the downward front while the reverse packer already
  // holds VLC bits of the next block
  int mel_wait_cycles = 0;

  always @(posedge clk) begin
    if (dut.busy && dut.u_writer.mel_done_count != 2'd0 && dut.u_writer.mel_done_bytes[0] >= 7'd40
        && dut.u_writer.mel_done_bytes[0] <= 7'd54 && !dut.reverse_refine && dut.u_reverse.count != 6'd0
        && (dut.u_writer.down_state == DOWN_MEL || dut.u_writer.down_state == DOWN_COPY
            || dut.u_writer.down_state == DOWN_PATCH)) begin
      mel_wait_cycles++;
    end
  end

  // Cycles in which the lane stalls while the lower pair of a refinement
  // group waits and its signs differ from those kept of the upper pair, so
  // that a sign register loaded outside the upper pair's step would lose them.
  int sign_wait_cycles = 0;

  always @(posedge clk) begin
    if (dut.busy && !dut.advance && dut.b_valid && dut.b_scan && !dut.u_refine.short_block
        && dut.u_refine.here_lower && dut.u_refine.pair_sign != dut.u_refine.upper_sign) begin
      sign_wait_cycles++;
    end
  end

  // cycles in which the cleanup stage offers an 11-bit MEL string
  int mel_long_cycles = 0;

  always @(posedge clk) begin
    if (dut.busy && dut.u_cleanup.out_valid && dut.u_cleanup.out_mel_length >= 5'd11) begin
      mel_long_cycles++;
    end
  end

  // the store's side of the credits
  int credits = 8;
  int credit_errors = 0;

  always @(posedge clk) begin
    if (pair_credit) credits++;
    if (credits > 8) credit_errors++;
  end

  // one band from the case file
  typedef struct {
    logic [3:0]   block;
    logic         scan;
    logic         first;
    logic         last;
    logic [127:0] data;
  } pair_t;

  pair_t pairs [$];
  int    file;
  int    dump = 0;
  int    gap_percent = 20;
  int    band_gaps = 20;
  int    seed = 1;
  int    bands_passed = 0;
  int    bands_failed = 0;
  int    cycles_total = 0;
  int    pairs_total = 0;
  int    band_start_cycle = 0;

  task automatic send_pairs();
    int index;
    index = 0;
    while (index < pairs.size()) begin
      @(negedge clk);
      pair_valid = 1'b0;
      if (credits > 0 && $urandom_range(0, 99) >= band_gaps) begin
        pair_valid = 1'b1;
        pair_block = pairs[index].block;
        pair_scan = pairs[index].scan;
        pair_first = pairs[index].first;
        pair_last = pairs[index].last;
        pair_data = pairs[index].data;
        credits--;
        index++;
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
  endtask

  int read_words [512];

  task automatic read_buffer();
    for (int step = 0; step < 256 + 3; step++) begin
      @(negedge clk);
      buffer_read = step < 256;
      buffer_address_a = 9'(step);
      buffer_address_b = 9'(step + 256);
      if (step >= 3) begin
        read_words[step - 3] = buffer_data_a;
        read_words[step - 3 + 256] = buffer_data_b;
      end
    end
    @(negedge clk);
    buffer_read = 1'b0;
  endtask

  initial begin
    string path;
    string dump_path;
    int    band_count;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", path)) path = "lane_cases.txt";
    if ($value$plusargs("dump=%s", dump_path)) dump = $fopen(dump_path, "w");
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "bands %d\n", band_count));

    repeat (4) @(posedge clk);
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int band = 0; band < band_count; band++) begin
      int plane;
      int pair_count;
      int gaps;
      int expect_cleanup_fits;
      int expect_refine_fits;
      int expect_magref_fits;
      int check_cleanup;
      int check_refine;
      int expect_cleanup;
      int expect_sigprop;
      int expect_magref;
      int lengths [10][5];
      int word_count;
      int errors;
      int word_errors;
      int start_cycle;
      int done_cycle;
      string label;

      // a band with its own gap percentage keeps its timing whatever runs before it
      void'($fscanf(file, "band %d %d %d %s\n", plane, pair_count, gaps, label));
      band_gaps = gaps < 0 ? gap_percent : gaps;
      pairs.delete();
      for (int i = 0; i < pair_count; i++) begin
        pair_t p;
        int block;
        int scan;
        int first;
        int last;
        void'($fscanf(file, "%d %d %d %d %h\n", block, scan, first, last, p.data));
        p.block = 4'(block);
        p.scan = scan[0];
        p.first = first[0];
        p.last = last[0];
        pairs.push_back(p);
      end
      void'($fscanf(file, "expect %d %d %d %d %d %d %d %d\n", expect_cleanup_fits, expect_refine_fits,
                    expect_magref_fits, check_cleanup, check_refine, expect_cleanup, expect_sigprop,
                    expect_magref));
      for (int b = 0; b < 10; b++) begin
        void'($fscanf(file, "%d %d %d %d %d\n", lengths[b][0], lengths[b][1], lengths[b][2],
                      lengths[b][3], lengths[b][4]));
      end

      // code the band
      errors = 0;
      word_errors = 0;
      @(negedge clk);
      code_start = 1'b1;
      code_plane = 4'(plane);
      @(negedge clk);
      code_start = 1'b0;
      start_cycle = cycles_total;
      band_start_cycle = cycles_total;
      handover_cycles = 0;
      meet_cycle = -1;
      meet_down_words = 0;
      meet_up_words = 0;
      magref_first_cycles = 0;
      down_behind_cycles = 0;
      mel_wait_cycles = 0;
      sign_wait_cycles = 0;
      mel_long_cycles = 0;
      fork
        send_pairs();
        begin
          int waited;
          waited = 0;
          while (!lane_done && waited < 20000) begin
            @(posedge clk);
            waited++;
          end
          done_cycle = cycles_total;
          if (!lane_done) begin
            $display("band %0d (%s): no lane_done", band, label);
            errors++;
          end
        end
      join
      repeat (2) @(negedge clk);

      // results
      if (cleanup_fits !== expect_cleanup_fits[0] || refine_fits !== expect_refine_fits[0]
          || magref_fits !== expect_magref_fits[0]) begin
        $display("band %0d (%s): fits %0d %0d %0d, expected %0d %0d %0d", band, label,
                 cleanup_fits, refine_fits, magref_fits, expect_cleanup_fits, expect_refine_fits,
                 expect_magref_fits);
        errors++;
      end
      if (check_cleanup != 0 && cleanup_bytes !== 12'(expect_cleanup)) begin
        $display("band %0d (%s): cleanup bytes %0d, expected %0d", band, label, cleanup_bytes, expect_cleanup);
        errors++;
      end
      if (check_refine != 0 && (sigprop_bytes !== 12'(expect_sigprop) || magref_bytes !== 12'(expect_magref))) begin
        $display("band %0d (%s): refinement bytes %0d %0d, expected %0d %0d", band, label,
                 sigprop_bytes, magref_bytes, expect_sigprop, expect_magref);
        errors++;
      end
      for (int b = 0; b < 10; b++) begin
        length_block = 4'(b);
        #1;
        if (check_cleanup != 0 && (int'(length_mel) != lengths[b][0] || int'(length_magsgn) != lengths[b][1]
                                   || int'(length_vlc) != lengths[b][2])) begin
          $display("band %0d (%s) block %0d: MEL %0d MagSgn %0d VLC %0d, expected %0d %0d %0d", band, label, b,
                   length_mel, length_magsgn, length_vlc, lengths[b][0], lengths[b][1], lengths[b][2]);
          errors++;
        end
        if (check_refine != 0 && (int'(length_sigprop) != lengths[b][3] || int'(length_magref) != lengths[b][4])) begin
          $display("band %0d (%s) block %0d: SigProp %0d MagRef %0d, expected %0d %0d", band, label, b,
                   length_sigprop, length_magref, lengths[b][3], lengths[b][4]);
          errors++;
        end
      end

      // buffer bytes
      read_buffer();
      if (dump != 0) begin
        for (int i = 0; i < 512; i++) $fdisplay(dump, "%0d %0d %08x", band, i, read_words[i]);
      end
      void'($fscanf(file, "words %d\n", word_count));
      for (int i = 0; i < word_count; i++) begin
        int          index;
        logic [31:0] expected;
        logic [31:0] mask;
        void'($fscanf(file, "%d %h %h\n", index, expected, mask));
        if (((read_words[index] ^ expected) & mask) != 32'd0) begin
          if (word_errors < 8) begin
            $display("band %0d (%s) word %0d: %08x, expected %08x under %08x", band, label, index,
                     read_words[index], expected, mask);
          end
          word_errors++;
        end
      end

      if (word_errors != 0) begin
        $display("band %0d (%s): %0d of %0d buffer words wrong", band, label, word_errors, word_count);
        errors++;
      end

      if (errors == 0) begin
        bands_passed++;
        $display("ok   band %0d (%s) plane %0d, %0d pairs in %0d cycles, meet %0d queued %0d/%0d magref-first %0d down-behind %0d, mel-wait %0d, handover %0d, sign-wait %0d, mel-long %0d",
                 band, label, plane, pair_count, done_cycle - start_cycle, meet_cycle, meet_down_words, meet_up_words,
                 magref_first_cycles, down_behind_cycles, mel_wait_cycles, handover_cycles, sign_wait_cycles,
                 mel_long_cycles);
      end else begin
        bands_failed++;
        $display("FAIL band %0d (%s) plane %0d: %0d errors (meet %0d queued %0d/%0d magref-first %0d down-behind %0d, mel-wait %0d, handover %0d, sign-wait %0d, mel-long %0d)",
                 band, label, plane, errors, meet_cycle, meet_down_words, meet_up_words, magref_first_cycles,
                 down_behind_cycles, mel_wait_cycles, handover_cycles, sign_wait_cycles, mel_long_cycles);
      end
      pairs_total += pair_count;
    end

    if (credit_errors != 0) begin
      $display("FAIL more than 8 credits returned");
      bands_failed++;
    end
    $display("%0d passed, %0d failed", bands_passed, bands_failed);
    $display("%0d pairs in %0d cycles", pairs_total, cycles_total);
    $finish;
  end

  always @(posedge clk) cycles_total++;

endmodule
