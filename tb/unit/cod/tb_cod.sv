// Output unit testbench: lane models, cod_ready stalls and every word against the reference
module tb_cod #(
  parameter int LANES = 2
);

  localparam int BLOCKS = 10;
  localparam int BUFFER_BYTES = 2048;
  localparam int MEL_BLOCK_BYTES = 64;
  localparam int MAX_WORDS = 400;
  localparam longint TIMEOUT_CYCLES = 40000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  logic                   choice_valid = 1'b0;
  logic [1:0]             choice_lane = '0;
  logic [1:0]             choice_passes = '0;
  logic [3:0]             choice_plane = '0;
  logic                   choice_overrun = 1'b0;
  logic [7:0]             choice_band_index = '0;
  logic                   choice_band_last = 1'b0;
  logic [3:0]             length_block;
  logic [LANES-1:0][7:0]  length_mel;
  logic [LANES-1:0][10:0] length_magsgn;
  logic [LANES-1:0][10:0] length_vlc;
  logic [LANES-1:0][9:0]  length_sigprop;
  logic [LANES-1:0][9:0]  length_magref;
  logic                   buffer_read;
  logic [8:0]             buffer_address_a;
  logic [8:0]             buffer_address_b;
  logic [LANES-1:0][31:0] buffer_data_a;
  logic [LANES-1:0][31:0] buffer_data_b;
  logic [63:0]            cod_data;
  logic                   cod_valid;
  logic                   cod_last;
  logic                   cod_ready = 1'b0;
  logic                   cod_done;

  hte_cod #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .choice_valid      (choice_valid),
    .choice_lane       (choice_lane),
    .choice_passes     (choice_passes),
    .choice_plane      (choice_plane),
    .choice_overrun    (choice_overrun),
    .choice_band_index (choice_band_index),
    .choice_band_last  (choice_band_last),
    .length_block      (length_block),
    .length_mel        (length_mel),
    .length_magsgn     (length_magsgn),
    .length_vlc        (length_vlc),
    .length_sigprop    (length_sigprop),
    .length_magref     (length_magref),
    .buffer_read       (buffer_read),
    .buffer_address_a  (buffer_address_a),
    .buffer_address_b  (buffer_address_b),
    .buffer_data_a     (buffer_data_a),
    .buffer_data_b     (buffer_data_b),
    .cod_data          (cod_data),
    .cod_valid         (cod_valid),
    .cod_last          (cod_last),
    .cod_ready         (cod_ready),
    .cod_done          (cod_done)
  );

  // lane models: lengths from flops, buffer words three cycles after the address
  int          lengths [LANES][BLOCKS][5];
  logic [31:0] memory [LANES][512];
  logic [LANES-1:0][2:0][31:0] read_a;
  logic [LANES-1:0][2:0][31:0] read_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (length_block < 4'(BLOCKS)) begin
        length_mel[lane] = 8'(lengths[lane][length_block][0]);
        length_magsgn[lane] = 11'(lengths[lane][length_block][1]);
        length_vlc[lane] = 11'(lengths[lane][length_block][2]);
        length_sigprop[lane] = 10'(lengths[lane][length_block][3]);
        length_magref[lane] = 10'(lengths[lane][length_block][4]);
      end else begin
        length_mel[lane] = 8'hA5;
        length_magsgn[lane] = 11'h5A5;
        length_vlc[lane] = 11'h5A5;
        length_sigprop[lane] = 10'h2A5;
        length_magref[lane] = 10'h2A5;
      end
      buffer_data_a[lane] = read_a[lane][2];
      buffer_data_b[lane] = read_b[lane][2];
    end
  end

  // a port that was not read returns noise
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_a[lane][0] <= buffer_read ? memory[lane][buffer_address_a] : $urandom;
      read_b[lane][0] <= buffer_read ? memory[lane][buffer_address_b] : $urandom;
      read_a[lane][2:1] <= read_a[lane][1:0];
      read_b[lane][2:1] <= read_b[lane][1:0];
    end
  end

  // expected packet
  logic [63:0] expected [MAX_WORDS];
  int expected_count = 0;
  int position = 0;
  logic band_open = 1'b0;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // output checks
  // In a steady case every read after the first brings a whole word, so once
  // the first payload word is out, cod_valid must not drop before the last.
  // The last word may be a partial one, which comes a cycle later with the
  // flush.
  logic        steady = 1'b0;
  logic        payload_out = 1'b0;
  logic        held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  longint      last_transfer_cycle = 0;
  int          done_count = 0;
  longint      done_cycle = 0;
  longint      first_word_cycle = 0;
  longint      first_read_cycle = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (!cod_valid && (cod_data != '0 || cod_last)) fail("cod_data or cod_last not zero while idle");
      if (held && (!cod_valid || cod_data != held_data || cod_last != held_last)) begin
        fail("word changed before it was taken");
      end
      held = cod_valid && !cod_ready;
      held_data = cod_data;
      held_last = cod_last;

      if (band_open && steady && position == 11 && cod_valid) payload_out = 1'b1;
      if (band_open && payload_out && position < expected_count - 1 && !cod_valid) begin
        fail($sformatf("payload gap before word %0d of %0d in a steady case, mode %0d", position, expected_count, ready_mode));
      end
      if (band_open && position == 0 && cod_valid && first_word_cycle == 0) first_word_cycle = cycle;
      if (band_open && buffer_read && first_read_cycle == 0) first_read_cycle = cycle;
      if (cod_valid && cod_ready) begin
        if (!band_open || position >= expected_count) begin
          fail("word outside a band");
        end else begin
          if (cod_data != expected[position]) begin
            fail($sformatf("word %0d is %h, expected %h", position, cod_data, expected[position]));
          end
          if (cod_last != (position == expected_count - 1)) begin
            fail($sformatf("word %0d has cod_last %0d", position, cod_last));
          end
        end
        position++;
        if (cod_last) last_transfer_cycle = cycle;
      end

      if (cod_done) begin
        done_count++;
        done_cycle = cycle;
        if (cycle != last_transfer_cycle + 1) fail("cod_done not right after the last word");
      end
    end
  end

  // queue occupancy, to show that the hold cases fill the queue and never pass it
  int queue_most = 0;

  always @(posedge clk) begin
    if (int'(dut.queue_count) > queue_most) queue_most = int'(dut.queue_count);
    if (int'(dut.queue_count) > dut.QUEUE_WORDS) fail("queue holds more words than it has");
  end

  // cod_ready patterns: always, random, long holds, mostly low, and short holds
  // between short bursts while the reads run at full rate
  int ready_mode = 0;
  int hold_left = 0;
  int high_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: cod_ready = 1'b1;
      1: cod_ready = 1'($urandom);
      2: begin
        if (hold_left > 0) begin
          hold_left--;
          cod_ready = 1'b0;
        end else if ($urandom_range(0, 99) < 3) begin
          hold_left = $urandom_range(20, 300);
          cod_ready = 1'b0;
        end else begin
          cod_ready = 1'b1;
        end
      end
      3: cod_ready = $urandom_range(0, 99) < 15;
      default: begin
        if (hold_left > 0) begin
          hold_left--;
          cod_ready = 1'b0;
        end else if (high_left > 0) begin
          high_left--;
          cod_ready = 1'b1;
        end else begin
          hold_left = $urandom_range(4, 40);
          high_left = $urandom_range(1, 16);
          cod_ready = 1'b0;
        end
      end
    endcase
  end

  initial begin
    int file;
    int status;
    int case_count;
    int failed_cases;
    string path;
    int lane;
    int passes;
    int plane;
    int overrun;
    int index;
    int last;
    int mode;
    int gap;
    int steady_case;
    int steady_count;
    longint start_cycle;
    int payload_bytes;
    int slowest_loss;
    int full_rate_cases;

    failed_cases = 0;
    slowest_loss = 0;
    full_rate_cases = 0;
    steady_count = 0;
    if (!$value$plusargs("cases=%s", path)) path = "cases.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    status = $fscanf(file, "%d", case_count);

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int band = 0; band < case_count; band++) begin
      int errors_before;
      errors_before = errors;
      status = $fscanf(file, "%d %d %d %d %d %d %d %d %d", lane, passes, plane, overrun, index, last, mode, gap,
                       steady_case);
      for (int buffer = 0; buffer < LANES; buffer++) begin
        for (int block = 0; block < BLOCKS; block++) begin
          for (int stream = 0; stream < 5; stream++) begin
            status = $fscanf(file, "%d", lengths[buffer][block][stream]);
          end
        end
      end

      // cases must fit one lane buffer
      for (int buffer = 0; buffer < LANES; buffer++) begin
        int buffer_bytes;
        buffer_bytes = 0;
        for (int block = 0; block < BLOCKS; block++) begin
          if (lengths[buffer][block][0] > MEL_BLOCK_BYTES) begin
            $fatal(1, "band %0d: lane %0d block %0d has %0d MEL bytes", band, buffer, block,
                   lengths[buffer][block][0]);
          end
          for (int stream = 0; stream < 5; stream++) begin
            buffer_bytes += lengths[buffer][block][stream];
          end
        end
        if (buffer_bytes > BUFFER_BYTES) begin
          $fatal(1, "band %0d: lane %0d holds %0d bytes", band, buffer, buffer_bytes);
        end
      end

      for (int buffer = 0; buffer < LANES; buffer++) begin
        for (int word = 0; word < 512; word++) begin
          status = $fscanf(file, "%h", memory[buffer][word]);
        end
      end
      status = $fscanf(file, "%d", expected_count);
      for (int word = 0; word < expected_count; word++) begin
        status = $fscanf(file, "%h", expected[word]);
      end

      repeat (gap) @(negedge clk);
      ready_mode = mode;
      position = 0;
      steady = steady_case != 0;
      payload_out = 1'b0;
      steady_count += steady_case;
      first_word_cycle = 0;
      first_read_cycle = 0;
      band_open = 1'b1;
      choice_valid = 1'b1;
      choice_lane = 2'(lane);
      choice_passes = 2'(passes);
      choice_plane = 4'(plane);
      choice_overrun = overrun != 0;
      choice_band_index = 8'(index);
      choice_band_last = last != 0;
      start_cycle = cycle;
      @(negedge clk);
      choice_valid = 1'b0;
      choice_lane = 2'($urandom);
      choice_passes = 2'($urandom);
      choice_plane = 4'($urandom);
      choice_overrun = 1'($urandom);
      choice_band_index = 8'($urandom);
      choice_band_last = 1'($urandom);

      while (done_count <= band && cycle < start_cycle + TIMEOUT_CYCLES) begin
        @(negedge clk);
      end
      if (done_count <= band) begin
        fail($sformatf("band %0d: no cod_done", band));
        $fatal(1, "stuck");
      end
      if (position != expected_count) begin
        fail($sformatf("band %0d: %0d words, expected %0d", band, position, expected_count));
      end
      band_open = 1'b0;
      if (steady && !payload_out) fail($sformatf("band %0d: steady case without payload", band));

      // cycles from choice_valid to cod_done against 8 bytes a cycle
      payload_bytes = int'(expected[0][47:32]);
      if (mode == 0 && payload_bytes >= 1024) begin
        int loss;
        loss = int'(done_cycle - start_cycle) - (payload_bytes + 7) / 8;
        full_rate_cases++;
        if (loss > slowest_loss) slowest_loss = loss;
        if (band < 12) begin
          $display("band %0d: %0d payload bytes, choice_valid to first read %0d, to cod_valid %0d, to cod_done %0d cycles",
                   band, payload_bytes, first_read_cycle - start_cycle, first_word_cycle - start_cycle,
                   done_cycle - start_cycle);
        end
      end
      if (errors != errors_before) failed_cases++;
    end
    $fclose(file);

    $display("cod: %0d bands, at most %0d cycles beyond 8 bytes a cycle in %0d full-rate bands of 1 KiB or more",
             case_count, slowest_loss, full_rate_cases);
    $display("cod: %0d steady cases, queue held at most %0d of %0d words", steady_count, queue_most,
             dut.QUEUE_WORDS);
    if (steady_count > 0 && queue_most != dut.QUEUE_WORDS) begin
      fail("the steady cases never filled the queue");
      failed_cases++;
    end
    $display("%0d passed, %0d failed", case_count - failed_cases, failed_cases);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $finish;
  end

endmodule
