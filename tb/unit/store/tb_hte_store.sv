// Unit testbench of the coefficient store and the lanes' input queue
module tb_hte_store;

  localparam int LANES = 2;
  localparam int BLOCKS = 10;
  localparam int ROW_CYCLES = 128;
  localparam int READ_LATENCY = 3;
  localparam int DONE_LATENCY = 3;
  localparam int CREDITS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int LAST_BIN = 12;
  localparam int MAX_BANDS = 16;

  // run options
  int seed = 1;
  int bands = 8;
  int lanes_slow = 0;
  int deep_late = 0;
  int tile_bands = 0;
  int skewed = 0;
  int lane_hold = 0;
  int deep_aligned = 0;
  int full_bin = 0;
  int deep_pressure = 0;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // ports
  logic             test_mode = 1'b0;
  logic [3:0]       write_valid = '0;
  logic [3:0]       write_half = '0;
  logic [3:0][3:0]  write_block = '0;
  logic [3:0][2:0]  write_row = '0;
  logic [3:0][5:0]  write_column = '0;
  logic [3:0][31:0] write_data = '0;
  logic             level2_done = 1'b0;
  logic             level2_done_half = 1'b0;
  logic             level3_done = 1'b0;
  logic             level3_done_half = 1'b0;
  logic             band_start = 1'b0;
  logic             band_half = 1'b0;
  logic [11:0]      band_budget = '0;
  logic [3:0]       band_plane_min = '0;
  logic [3:0]       band_plane_max = '0;
  logic [3:0]       band_plane_offset = '0;
  logic [7:0]       band_index = '0;
  logic             band_last = 1'b0;
  logic [1:0]       half_taken;
  logic [1:0]       level1_free;
  logic [1:0]       half_free;
  logic             estimate_request;
  logic             estimate_half;
  logic [11:0]      estimate_budget;
  logic [3:0]       estimate_plane_min;
  logic [3:0]       estimate_plane_max;
  logic [3:0]       estimate_plane_offset;
  logic [3:0]       hist_bin = '0;
  logic [12:0]      hist_count;
  logic             code_ready;
  logic             code_half;
  logic [11:0]      code_budget;
  logic [7:0]       code_band_index;
  logic             code_band_last;
  logic             code_start = 1'b0;
  logic             pair_valid;
  logic [127:0]     pair_data;
  logic [3:0]       pair_block;
  logic             pair_scan;
  logic             pair_first;
  logic             pair_last;
  logic [LANES-1:0] pair_credit;
  logic [3:0]       bank_room;

  hte_store #(.LANES(LANES)) dut (.*);

  // the lanes' input queue, popped by the lane model
  logic [LANES-1:0]          lane_take = '0;
  logic [LANES-1:0]          lane_pop;
  logic [LANES-1:0]          head_valid;
  logic [LANES-1:0][134:0]   head_entry;

  assign lane_pop = lane_take & head_valid;

  hte_lane_queue #(.LANES(LANES)) u_lane_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push       (pair_valid),
    .push_entry ({pair_last, pair_first, pair_scan, pair_block, pair_data}),
    .pop        (lane_pop),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .credit     (pair_credit)
  );

  // occupancy of the store's write queues
  int bank_count [4];

  assign bank_count[0] = int'(dut.g_queue[0].u_queue.count);
  assign bank_count[1] = int'(dut.g_queue[1].u_queue.count);
  assign bank_count[2] = int'(dut.g_queue[2].u_queue.count);
  assign bank_count[3] = int'(dut.g_queue[3].u_queue.count);

  // block table
  function automatic int block_width(input int block);
    return block < 3 ? 128 : block < 6 ? 64 : 32;
  endfunction

  function automatic int block_height(input int block);
    return block < 3 ? 8 : block < 6 ? 4 : 2;
  endfunction

  function automatic logic [15:0] sign_magnitude(input int value);
    return value < 0 ? {1'b1, 15'(-value)} : 16'(value);
  endfunction

  function automatic int bit_length(input int value);
    int magnitude = value < 0 ? -value : value;
    int length = 0;
    while (magnitude != 0) begin
      length++;
      magnitude >>= 1;
    end
    return length;
  endfunction

  // band content and fields
  int          coefficient [MAX_BANDS][BLOCKS][8][128];
  logic [11:0] field_budget [MAX_BANDS];
  logic [3:0]  field_plane_min [MAX_BANDS];
  logic [3:0]  field_plane_max [MAX_BANDS];
  logic [3:0]  field_plane_offset [MAX_BANDS];
  logic [7:0]  field_index [MAX_BANDS];
  logic        field_last [MAX_BANDS];
  int          upper_counts [MAX_BANDS][16];
  int          level3_counts [MAX_BANDS][16];

  // Coefficients of 10-bit samples stay under 4,096 in magnitude. With
  // full_bin every coefficient has that exponent, so from the second band on
  // the bin holds all 4,096 of a band and needs the full 13-bit count.
  function automatic int random_coefficient();
    int exponent = full_bin > 0 ? full_bin : $urandom_range(0, LAST_BIN);
    int magnitude = exponent == 0 ? 0 : $urandom_range(1 << (exponent - 1), (1 << exponent) - 1);
    return $urandom_range(0, 1) ? -magnitude : magnitude;
  endfunction

  task automatic make_band(input int band);
    for (int e = 0; e < 16; e++) begin
      upper_counts[band][e] = 0;
      level3_counts[band][e] = 0;
    end
    for (int block = 0; block < BLOCKS; block++) begin
      for (int row = 0; row < block_height(block); row++) begin
        for (int column = 0; column < block_width(block); column++) begin
          int value = random_coefficient();
          coefficient[band][block][row][column] = value;
          if (block < 6) begin
            upper_counts[band][bit_length(value)]++;
          end else begin
            level3_counts[band][bit_length(value)]++;
          end
        end
      end
    end
    field_budget[band] = 12'($urandom());
    field_plane_min[band] = 4'($urandom());
    field_plane_max[band] = 4'($urandom());
    field_plane_offset[band] = 4'($urandom());
    field_index[band] = 8'($urandom());
    field_last[band] = tile_bands > 0 ? tile_end(band) : 1'($urandom());
  endtask

  function automatic logic tile_end(input int band);
    return tile_bands > 0 && band % tile_bands == tile_bands - 1;
  endfunction

  // The estimate sees the band's own levels 1 and 2 and the level 3 of the
  // band before, whose rows are complete by then.
  // Bin 0 reads as zero.
  function automatic int histogram_count(input int band, input int bin);
    if (bin == 0) return 0;
    return upper_counts[band][bin] + (band > 0 ? level3_counts[band - 1][bin] : 0);
  endfunction

  function automatic logic [31:0] half_quad(input int band, input int block, input int row, input int quad_column);
    return {16'(coefficient[band][block][row][2 * quad_column + 1]), 16'(coefficient[band][block][row][2 * quad_column])};
  endfunction

  // expected quad pairs, in read order
  typedef struct {
    logic [127:0] data;
    logic [3:0]   block;
    logic         scan;
    logic         first;
    logic         last;
    int           band;
  } pair_t;

  pair_t expected [$];

  function automatic logic [63:0] quad(input int band, input int block, input int line_pair, input int quad_column);
    int top = 2 * line_pair;
    int left = 2 * quad_column;
    return {sign_magnitude(coefficient[band][block][top + 1][left + 1]),
            sign_magnitude(coefficient[band][block][top + 1][left]),
            sign_magnitude(coefficient[band][block][top][left + 1]),
            sign_magnitude(coefficient[band][block][top][left])};
  endfunction

  task automatic expect_band(input int band);
    for (int scan = 0; scan < 2; scan++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        int line_pairs = block_height(block) / 2;
        int columns = block_width(block) / 4;
        int stripe = line_pairs > 1 ? 2 : 1;
        int order_line [$];
        int order_column [$];
        order_line = {};
        order_column = {};
        if (scan == 0) begin
          for (int line = 0; line < line_pairs; line++) begin
            for (int column = 0; column < columns; column++) begin
              order_line.push_back(line);
              order_column.push_back(column);
            end
          end
        end else begin
          for (int first = 0; first < line_pairs; first += stripe) begin
            for (int column = 0; column < columns; column++) begin
              for (int offset = 0; offset < stripe; offset++) begin
                order_line.push_back(first + offset);
                order_column.push_back(column);
              end
            end
          end
        end
        for (int i = 0; i < order_line.size(); i++) begin
          pair_t pair;
          pair.data = {quad(band, block, order_line[i], 2 * order_column[i] + 1),
                       quad(band, block, order_line[i], 2 * order_column[i])};
          pair.block = 4'(block);
          pair.scan = 1'(scan);
          pair.first = i == 0;
          pair.last = i == order_line.size() - 1;
          pair.band = band;
          expected.push_back(pair);
        end
      end
    end
  endtask

  // checking
  int errors = 0;
  int cycle = 0;
  logic finishing = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12 || finishing) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Lifting model: input rows advance by a row clock that pauses, as the
  // sample input does, before rows 0, 2 and 6 of a band until the store lets
  // go of the half (half_taken, level1_free, half_free).
  typedef struct {
    int band;
    int block;
    int row;
    int column;
    int done_level;
  } deep_write_t;

  localparam int GATE_ROW [3] = '{0, 2, 6};
  localparam int NEVER = 1 << 30;

  deep_write_t deep_queue [$];
  int   row_number = 0;
  int   row_slot = 0;
  int   bands_started = 0;
  int   skew [3];
  int   level2_done_cycle [MAX_BANDS];
  int   level3_done_cycle [MAX_BANDS];
  int   band_start_cycle [MAX_BANDS];
  int   taken_cycle [MAX_BANDS];
  int   level2_pending_band [$];
  int   level2_pending_time [$];
  int   level3_pending_band [$];
  int   level3_pending_time [$];
  int   level2_last_time = 0;
  int   level3_last_time = 0;
  int   input_stall_cycles = 0;
  int   gate_stall_cycles [3] = '{0, 0, 0};
  int   last_deep_slot = -4;
  int   step_left = 0;
  int   last_step_start = -NEVER;
  int   level3_writes_taken = 0;

  // The last write of a level carries its done pulse. With deep_aligned a row
  // goes out column by column, every block of a column in a row, and two
  // columns of the same bank follow each other (0, 2, 1, 3, 4, 6, ...).
  task automatic queue_deep_row(input int band, input int level, input int row);
    int first_block = level == 2 ? 3 : 6;
    int last_block = level == 2 ? 5 : 9;
    int last_row = level == 2 ? 3 : 1;
    int columns = level == 2 ? 32 : 16;
    deep_write_t items [$];
    for (int block = first_block; block <= last_block; block++) begin
      for (int column = 0; column < columns; column++) begin
        deep_write_t item;
        item.band = band;
        item.block = block;
        item.row = row;
        item.column = column;
        item.done_level = 0;
        items.push_back(item);
      end
    end
    if (deep_pressure) begin
      items.sort() with ((item.column % 2) * 4096 + item.column * 16 + item.block);
    end else if (deep_aligned) begin
      items.sort() with ((item.column / 4) * 4096 + (item.column % 2) * 2048 + ((item.column / 2) % 2) * 1024 + item.block);
    end
    if (row == last_row) items[items.size() - 1].done_level = level;
    foreach (items[i]) deep_queue.push_back(items[i]);
  endtask

  // writes of the step at the head of the deep queue: up to four half-quads
  // for one bank, as a level-3 step of the lifting has
  function automatic int step_length();
    int length = 0;
    while (length < 4 && length < deep_queue.size() && deep_queue[length].band % 2 == deep_queue[0].band % 2
           && deep_queue[length].column % 2 == deep_queue[0].column % 2) begin
      length++;
    end
    return length;
  endfunction

  // Level-2 row k of band n is written during input row 16n+4k+7 and level-3
  // row m during 16n+8m+17, so level2_done comes about 2,550 cycles after the
  // band's first word and level3_done about 3,280, as in the slice. Level-3
  // row 1 then lands while the band is read. The last band of a tile has no
  // following input, so all its remaining rows come at row 16n+16. With
  // deep_aligned the deep rows come with the band's own level-1 writes, level 2
  // one row later and level 3 at 16n+8m+8.
  task automatic queue_deep_rows();
    for (int band = 0; band < bands; band++) begin
      int flush_row = tile_end(band) ? 16 * band + 16 : NEVER;
      for (int k = 0; k < 4; k++) begin
        int row = 16 * band + 4 * k + 7 + (deep_aligned || deep_pressure);
        if (row_number == (row < flush_row ? row : flush_row)) queue_deep_row(band, 2, k);
      end
      for (int m = 0; m < 2; m++) begin
        int row = deep_aligned || deep_pressure ? 16 * band + 8 * m + 8 : 16 * band + 8 * m + 17;
        if (row_number == (row < flush_row ? row : flush_row)) queue_deep_row(band, 3, m);
      end
    end
  endtask

  // store queue model, for the occupancy bound and the read gaps
  int queue_model [4];
  int arrivals [4];
  int arrivals_delayed [4];
  int arrivals_now [4];
  int queue_peak = 0;
  int bank_peak = 0;
  int level1_arrivals [4];
  int level1_arrivals_delayed [4];
  int full_bursts = 0;
  int room_waits = 0;

  // histories, indexed by cycle modulo 16
  int   credit_model [LANES];
  logic pending_history [16][2];
  logic credit_pulse_history [16][LANES];
  logic pair_arrived;

  // reads in flight
  int   reading_band = -1;
  int   read_window_start = 0;
  int   pairs_received = 0;
  int   pairs_band = 0;
  int   bands_read = 0;
  int   gap_credit = 0;
  int   gap_write = 0;
  int   gap_level3 = 0;
  pair_t lane_expected [LANES][$];
  int   lane_stall [LANES];
  int   lane_taken [LANES];

  // rate control model
  int   estimates_seen = 0;
  int   hist_reads_left = 0;
  int   hist_band = 0;
  int   hist_check_bin = -1;
  int   hist_presented_bin = -1;
  int   full_reads = 0;
  int   neighbour_reads = 0;
  int   code_starts = 0;
  int   code_starts_seen = 0;
  int   code_delay = 0;
  int   estimate_expected_cycle [$];
  int   estimate_expected_band [$];

  // Half flags: what the store showed, and the events that move them, by
  // cycle modulo 16. Reads are known four cycles after their issue, so the
  // flags are checked four cycles late against a model of their own.
  logic [2:0][1:0] flag_history [16];
  logic [1:0]      band_start_event [16];
  logic [1:0]      taken_event [16];
  logic [1:0]      level1_read_event [16];
  logic [1:0]      last_read_event [16];
  logic [2:0][1:0] flag_model;
  string           flag_name [3] = '{"half_taken", "level1_free", "half_free"};

  // one clock edge of the models; locals are automatic so their initial values apply every cycle
  always @(posedge clk) begin
    clock_edge();
  end

  task automatic clock_edge();
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit_model[lane] = CREDITS;
        lane_expected[lane] = {};
        lane_stall[lane] = 0;
        lane_taken[lane] = 0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        queue_model[bank] = 0;
        arrivals[bank] = 0;
        arrivals_delayed[bank] = 0;
        level1_arrivals[bank] = 0;
        level1_arrivals_delayed[bank] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        credit_model[lane] = CREDITS;
      end
      flag_model = '1;
      for (int i = 0; i < 16; i++) begin
        band_start_event[i] = '0;
        taken_event[i] = '0;
        level1_read_event[i] = '0;
        last_read_event[i] = '0;
      end
    end else begin
      int slot;
      int x;
      logic issue_x;
      logic reason;
      pair_t want_copy;
      cycle++;
      slot = cycle % 16;

      // outputs of this cycle ----------------------------------------

      // store queue model: a write is queued two cycles after it is presented
      for (int bank = 0; bank < 4; bank++) begin
        queue_model[bank] = queue_model[bank] - (queue_model[bank] > 0 ? 1 : 0) + arrivals_delayed[bank];
        if (level1_arrivals_delayed[bank] == 3 && queue_model[bank] == QUEUE_DEPTH) begin
          full_bursts++;
        end
        if (queue_model[bank] > queue_peak) begin
          queue_peak = queue_model[bank];
        end
        if (queue_model[bank] > QUEUE_DEPTH) begin
          fail($sformatf("bank %0d: %0d writes waiting, over the queue depth of %0d", bank, queue_model[bank], QUEUE_DEPTH));
        end
        if (bank_count[bank] > bank_peak) begin
          bank_peak = bank_count[bank];
        end
        arrivals_delayed[bank] = arrivals[bank];
        level1_arrivals_delayed[bank] = level1_arrivals[bank];
        arrivals[bank] = 0;
        level1_arrivals[bank] = 0;
        for (int port = 0; port < 4; port++) begin
          if (write_valid[port] && {write_half[port], write_column[port][0]} == 2'(bank)) begin
            arrivals[bank]++;
            if (port < 3) level1_arrivals[bank]++;
          end
        end
      end
      for (int half = 0; half < 2; half++) begin
        pending_history[slot][half] = queue_model[2 * half] > 0 || queue_model[2 * half + 1] > 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        credit_pulse_history[slot][lane] = pair_credit[lane];
      end
      flag_history[slot] = {half_free, level1_free, half_taken};
      band_start_event[slot] = band_start ? 2'b01 << band_half : 2'b00;
      taken_event[slot] = code_start && code_ready ? 2'b01 << code_half : 2'b00;
      level1_read_event[(cycle + 16 - READ_LATENCY) % 16] = '0;
      last_read_event[(cycle + 16 - READ_LATENCY) % 16] = '0;

      // quad pairs against the expected order
      pair_arrived = pair_valid;
      if (pair_valid) begin
        if (expected.size() == 0) begin
          fail("quad pair with none expected");
        end else begin
          pair_t want = expected.pop_front();
          want_copy = want;
          if (pair_data !== want.data) fail($sformatf("band %0d block %0d scan %0d: pair_data %h, expected %h",
                                                       want.band, want.block, want.scan, pair_data, want.data));
          if (pair_block !== want.block || pair_scan !== want.scan || pair_first !== want.first || pair_last !== want.last) begin
            fail($sformatf("band %0d: flags block %0d scan %0d first %0b last %0b, expected %0d %0d %0b %0b",
                           want.band, pair_block, pair_scan, pair_first, pair_last,
                           want.block, want.scan, want.first, want.last));
          end
          if (cycle - level2_done_cycle[want.band] < DONE_LATENCY + READ_LATENCY) begin
            fail($sformatf("band %0d block %0d read before its level2_done", want.band, want.block));
          end
          if (want.block >= 6 && cycle - level3_done_cycle[want.band] < DONE_LATENCY + READ_LATENCY) begin
            fail($sformatf("band %0d block %0d read before its level3_done", want.band, want.block));
          end
          pairs_received++;
          pairs_band++;
          if (want.block == 2 && want.scan && want.last) begin
            level1_read_event[(cycle + 16 - READ_LATENCY) % 16] = 2'b01 << (want.band % 2);
          end
          if (want.block == 9 && want.scan && want.last) begin
            last_read_event[(cycle + 16 - READ_LATENCY) % 16] = 2'b01 << (want.band % 2);
            if (pairs_band != 1024) fail($sformatf("%0d quad pairs in band %0d", pairs_band, want.band));
            pairs_band = 0;
            reading_band = -1;
            bands_read++;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          lane_expected[lane].push_back(want_copy);
          if (lane_expected[lane].size() > CREDITS) fail($sformatf("lane %0d input queue overflow", lane));
        end
      end

      // quad pairs that the lanes take from their queue
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_pop[lane]) begin
          if (lane_expected[lane].size() == 0) begin
            fail($sformatf("lane %0d took a quad pair with none expected", lane));
          end else begin
            pair_t want = lane_expected[lane].pop_front();
            if (head_entry[lane] !== {want.last, want.first, want.scan, want.block, want.data}) begin
              fail($sformatf("lane %0d: band %0d block %0d scan %0d: queue entry %h, expected %h", lane, want.band,
                             want.block, want.scan, head_entry[lane], {want.last, want.first, want.scan, want.block, want.data}));
            end
            lane_taken[lane]++;
          end
        end
      end

      // reads issued four cycles ago: every idle cycle of a band needs a reason
      x = cycle - READ_LATENCY;
      issue_x = pair_valid;
      if (reading_band >= 0 && x >= read_window_start && expected.size() > 0) begin
        pair_t next = expected[0];
        logic credit_short = 1'b0;
        logic write_wait = pending_history[(x + 16) % 16][reading_band % 2];
        logic level3_wait = next.block >= 6 && x < level3_done_cycle[reading_band] + DONE_LATENCY;
        for (int lane = 0; lane < LANES; lane++) begin
          if (credit_model[lane] == 0) credit_short = 1'b1;
        end
        if (pair_valid) begin
          if (credit_short) fail("read issued without a credit from every lane");
          if (write_wait) fail("read issued while a write waited in its half");
        end else begin
          if (!credit_short && !write_wait && !level3_wait) begin
            fail($sformatf("idle read cycle %0d without a reason (next block %0d scan %0d)", x, next.block, next.scan));
          end
          if (credit_short) gap_credit++;
          else if (write_wait) gap_write++;
          else gap_level3++;
        end
      end

      // lane credits as the store counts them, four cycles back
      for (int lane = 0; lane < LANES; lane++) begin
        credit_model[lane] = credit_model[lane] - (issue_x ? 1 : 0) + (credit_pulse_history[(x + 16) % 16][lane] ? 1 : 0);
        if (credit_model[lane] > CREDITS) fail("credit model above its start");
      end

      // half flags of cycle x against their model
      if (x >= 1) begin
        int previous = (x + 15) % 16;
        flag_model[0] = (flag_model[0] & ~band_start_event[previous]) | taken_event[previous];
        flag_model[1] = (flag_model[1] & ~taken_event[previous]) | level1_read_event[previous];
        flag_model[2] = (flag_model[2] & ~taken_event[previous]) | last_read_event[previous];
        for (int flag = 0; flag < 3; flag++) begin
          if (flag_history[(x + 16) % 16][flag] !== flag_model[flag]) begin
            fail($sformatf("%s %b at cycle %0d, expected %b", flag_name[flag], flag_history[(x + 16) % 16][flag], x, flag_model[flag]));
            flag_model[flag] = flag_history[(x + 16) % 16][flag];
          end
        end
      end

      // estimate request and histogram reads
      if (estimate_expected_cycle.size() > 0 && estimate_expected_cycle[0] == cycle) begin
        if (!estimate_request) fail($sformatf("estimate_request of band %0d missing three cycles after level2_done",
                                              estimate_expected_band[0]));
        void'(estimate_expected_cycle.pop_front());
        void'(estimate_expected_band.pop_front());
      end else if (estimate_request) begin
        fail("estimate_request at an unexpected cycle");
      end
      if (estimate_request) begin
        int band = estimates_seen;
        if (estimate_half !== 1'(band % 2)) fail("estimate_half");
        if ({estimate_budget, estimate_plane_min, estimate_plane_max, estimate_plane_offset} !==
            {field_budget[band], field_plane_min[band], field_plane_max[band], field_plane_offset[band]}) begin
          fail("estimate fields");
        end
        estimates_seen++;
        hist_band = band;
        hist_reads_left = 16;
      end
      if (hist_check_bin >= 0) begin
        int want = histogram_count(hist_band, hist_check_bin);
        if (int'(hist_count) != want) begin
          fail($sformatf("band %0d bin %0d: hist_count %0d, expected %0d", hist_band, hist_check_bin, hist_count, want));
        end
      end

      // full bin: 3,840 in the first band, 4,096 after it, zero next to it
      if (full_bin > 0 && hist_check_bin >= 0) begin
        int neighbour = full_bin == LAST_BIN ? full_bin - 1 : full_bin + 1;
        if (hist_check_bin == full_bin) begin
          int want = hist_band == 0 ? 3840 : 4096;
          if (int'(hist_count) != want) begin
            fail($sformatf("band %0d full bin %0d: hist_count %0d, expected %0d", hist_band, full_bin, hist_count, want));
          end else if (want == 4096) begin
            full_reads++;
          end
        end
        if (hist_check_bin == neighbour) begin
          if (hist_count !== 13'd0) begin
            fail($sformatf("band %0d bin %0d next to the full bin: hist_count %0d, expected 0", hist_band, neighbour, hist_count));
          end else begin
            neighbour_reads++;
          end
        end
      end

      // code_ready: the next band to code has had its level2_done seen
      if (code_starts_seen < bands &&
          code_ready !== (cycle >= level2_done_cycle[code_starts_seen] + DONE_LATENCY)) begin
        fail($sformatf("code_ready %0b for band %0d, level2_done at cycle %0d", code_ready, code_starts_seen,
                       level2_done_cycle[code_starts_seen]));
      end
      if (code_starts_seen >= bands && code_ready) begin
        fail("code_ready with every band taken");
      end
      if (code_ready && code_starts_seen < bands) begin
        int band = code_starts_seen;
        if (code_half !== 1'(band % 2) || code_budget !== field_budget[band] ||
            code_band_index !== field_index[band] || code_band_last !== field_last[band]) begin
          fail("code fields");
        end
      end

      if (code_start) begin
        taken_cycle[code_starts_seen] = cycle;
        code_starts_seen++;
      end

      // inputs of the next cycle -------------------------------------

      // rate control: sixteen bins, then a start once the band before is read
      hist_check_bin = hist_presented_bin;
      hist_presented_bin = -1;
      if (hist_reads_left > 0) begin
        hist_bin <= 4'(16 - hist_reads_left);
        hist_presented_bin = 16 - hist_reads_left;
        hist_reads_left--;
        code_delay = lanes_slow ? $urandom_range(0, 3000) : $urandom_range(0, 40);
      end
      code_start <= 1'b0;
      if (code_ready && hist_reads_left == 0 && hist_presented_bin < 0 && hist_check_bin < 0 && reading_band < 0 && code_starts < bands) begin
        if (code_delay > 0) begin
          code_delay--;
        end else begin
          code_start <= 1'b1;
          expect_band(code_starts);
          reading_band = code_starts;
          read_window_start = cycle + 3;
          code_starts++;
        end
      end

      // Lanes take quad pairs at random, and the queue returns the credits. With
      // lane_hold, lane 1 stops for thousands of cycles while lane 0 runs on.
      for (int lane = 0; lane < LANES; lane++) begin
        logic take;
        if (lane_stall[lane] > 0) begin
          lane_stall[lane]--;
          take = 1'b0;
        end else if (lanes_slow) begin
          take = $urandom_range(0, 99) < 30;
          if ($urandom_range(0, 199) == 0) lane_stall[lane] = $urandom_range(10, 200);
        end else begin
          take = $urandom_range(0, 99) < 95;
          if (lane_hold && lane == 1 && $urandom_range(0, 999) == 0) lane_stall[lane] = $urandom_range(1000, 4000);
        end
        lane_take[lane] <= take;
      end

      // lifting: row clock, level-1 writes on ports 0 to 2, deep writes on port 3
      write_valid <= '0;
      band_start <= 1'b0;
      level2_done <= 1'b0;
      level3_done <= 1'b0;
      begin
        logic tick = 1'b1;
        int   band_row = row_number % 16;
        int   new_band = row_number / 16;
        if (row_slot == 0 && new_band < bands && (band_row == GATE_ROW[1] || band_row == GATE_ROW[2])) begin
          int gate = band_row == GATE_ROW[1] ? 1 : 2;
          if (!(gate == 1 ? level1_free[new_band % 2] : half_free[new_band % 2])) begin
            tick = 1'b0;
            input_stall_cycles++;
            gate_stall_cycles[gate]++;
          end
        end
        if (row_slot == 0 && band_row == GATE_ROW[0] && new_band < bands && bands_started == new_band) begin
          if (half_taken[new_band % 2]) begin
            band_start <= 1'b1;
            band_half <= 1'(new_band % 2);
            band_budget <= field_budget[new_band];
            band_plane_min <= field_plane_min[new_band];
            band_plane_max <= field_plane_max[new_band];
            band_plane_offset <= field_plane_offset[new_band];
            band_index <= field_index[new_band];
            band_last <= field_last[new_band];
            band_start_cycle[new_band] = cycle + 1;
            bands_started++;
          end else begin
            tick = 1'b0;
            input_stall_cycles++;
            gate_stall_cycles[0]++;
          end
        end
        if (tick && lanes_slow && $urandom_range(0, 99) < 3) begin
          tick = 1'b0;
        end
        if (tick) begin
          int level1_row = row_number - 2;
          if (row_slot == 0) begin
            queue_deep_rows();
            for (int port = 0; port < 3; port++) begin
              skew[port] = skewed ? $urandom_range(0, 1) : 0;
            end
          end
          if (level1_row >= 0 && level1_row % 2 == 0 && level1_row / 16 < bands) begin
            int band = level1_row / 16;
            int row = (level1_row % 16) / 2;
            for (int port = 0; port < 3; port++) begin
              int offset = row_slot - skew[port];
              if (offset >= 0 && offset % 2 == 0) begin
                int column = offset / 2;
                write_valid[port] <= 1'b1;
                write_half[port] <= 1'(band % 2);
                write_block[port] <= 4'(port);
                write_row[port] <= 3'(row);
                write_column[port] <= 6'(column);
                write_data[port] <= half_quad(band, port, row, column);
              end
            end
          end

          // port 3 fills the free slot of each bank while level 1 writes, else runs free
          if (deep_queue.size() > 0) begin
            logic level1_row_now = level1_row >= 0 && level1_row % 2 == 0 && level1_row / 16 < bands;
            logic may_write = level1_row_now ? row_slot - last_deep_slot >= 2 && row_slot % 2 == 1 : $urandom_range(0, 99) < 80;
            logic room = bank_room[{1'(deep_queue[0].band % 2), 1'(deep_queue[0].column % 2)}];
            // With deep_pressure port 3 writes a bank at a time into the half
            // that level 1 is writing, in runs of 16 cycles every 48 that
            // start two cycles after a level-1 burst of that bank. From a
            // drained queue such a run brings a later burst onto a queue of
            // six, the worst case that the room limit allows.
            if (deep_pressure) begin
              int phase = row_slot - 2 * (deep_queue[0].column % 2) - 2;
              may_write = level1_row_now ? (phase + 48) % 48 < 16 : $urandom_range(0, 9) != 0;
            end
            // Full rate: a step writes up to four half-quads of one bank on
            // consecutive cycles, steps start eight cycles apart, and each step
            // ends in a cycle in which level 1 writes the same bank. Two such
            // steps in a row fill the bank's queue to eight, as the slice does.
            if (deep_aligned && level1_row_now) begin
              if (step_left == 0) begin
                int length = step_length();
                int bank_slot = 2 * (deep_queue[0].column % 2);
                if (cycle - last_step_start >= 8 && (row_slot + length - 1) % 4 == bank_slot) begin
                  step_left = length;
                  last_step_start = cycle;
                end
              end
              may_write = step_left > 0 && room;
              if (may_write) step_left--;
            end else if (deep_aligned) begin
              step_left = 0;
            end
            if (may_write && !room) begin
              may_write = 1'b0;
              room_waits++;
            end
            if (may_write) begin
              deep_write_t item = deep_queue.pop_front();
              write_valid[3] <= 1'b1;
              write_half[3] <= 1'(item.band % 2);
              write_block[3] <= 4'(item.block);
              write_row[3] <= 3'(item.row);
              write_column[3] <= 6'(item.column);
              write_data[3] <= half_quad(item.band, item.block, item.row, item.column);
              last_deep_slot = row_slot;

              if (item.block >= 6 && taken_cycle[item.band] <= cycle) begin
                level3_writes_taken++;
              end
              if (item.done_level == 2) begin
                int done_time = cycle + 1 + (deep_late ? $urandom_range(0, 300) : 0);
                level2_last_time = done_time > level2_last_time ? done_time : level2_last_time + 1;
                level2_pending_band.push_back(item.band);
                level2_pending_time.push_back(level2_last_time);
              end
              if (item.done_level == 3) begin
                int done_time = cycle + 1 + (deep_late ? $urandom_range(0, 2500) : 0);
                level3_last_time = done_time > level3_last_time ? done_time : level3_last_time + 1;
                level3_pending_band.push_back(item.band);
                level3_pending_time.push_back(level3_last_time);
              end
            end
          end

          row_slot++;
          if (row_slot == ROW_CYCLES) begin
            row_slot = 0;
            row_number++;
            last_deep_slot = -4;
          end
        end
      end

      // done pulses in band order, possibly held back
      if (level2_pending_time.size() > 0 && level2_pending_time[0] <= cycle + 1) begin
        int band = level2_pending_band.pop_front();
        void'(level2_pending_time.pop_front());
        level2_done <= 1'b1;
        level2_done_half <= 1'(band % 2);
        level2_done_cycle[band] = cycle + 1;
        estimate_expected_cycle.push_back(cycle + 1 + DONE_LATENCY);
        estimate_expected_band.push_back(band);
      end
      if (level3_pending_time.size() > 0 && level3_pending_time[0] <= cycle + 1) begin
        int band = level3_pending_band.pop_front();
        void'(level3_pending_time.pop_front());
        level3_done <= 1'b1;
        level3_done_half <= 1'(band % 2);
        level3_done_cycle[band] = cycle + 1;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("bands=%d", bands)) begin
    end
    if ($value$plusargs("lanes_slow=%d", lanes_slow)) begin
    end
    if ($value$plusargs("deep_late=%d", deep_late)) begin
    end
    if ($value$plusargs("tile_bands=%d", tile_bands)) begin
    end
    if ($value$plusargs("skewed=%d", skewed)) begin
    end
    if ($value$plusargs("lane_hold=%d", lane_hold)) begin
    end
    if ($value$plusargs("deep_aligned=%d", deep_aligned)) begin
    end
    if ($value$plusargs("full_bin=%d", full_bin)) begin
    end
    if ($value$plusargs("deep_pressure=%d", deep_pressure)) begin
    end
    void'($urandom(seed));
    for (int band = 0; band < bands; band++) begin
      make_band(band);
      level2_done_cycle[band] = NEVER;
      level3_done_cycle[band] = NEVER;
      taken_cycle[band] = NEVER;
    end
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    while ((bands_read < bands || lane_expected[0].size() > 0 || lane_expected[1].size() > 0) && cycle < 200000) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    finish_test();
  end

  task automatic finish_test();
    finishing = 1'b1;
    if (bands_read != bands) fail($sformatf("%0d of %0d bands read", bands_read, bands));
    if (estimates_seen != bands) fail("estimate count");
    if (code_starts_seen != bands) fail("code_start count");
    if (expected.size() != 0) fail("quad pairs missing");
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane] != pairs_received) fail($sformatf("lane %0d took %0d of %0d quad pairs", lane, lane_taken[lane], pairs_received));
    end
    if (bank_peak != queue_peak) fail($sformatf("write queue peak %0d, the model's %0d", bank_peak, queue_peak));
    if (full_bin > 0 && (full_reads != bands - 1 || neighbour_reads != bands)) begin
      fail($sformatf("full bin %0d read at 4,096 in %0d of %0d bands, its neighbour at 0 in %0d of %0d",
                     full_bin, full_reads, bands - 1, neighbour_reads, bands));
    end
    if (deep_aligned && queue_peak != QUEUE_DEPTH) fail($sformatf("full-rate writes reached %0d entries, not %0d", queue_peak, QUEUE_DEPTH));
    if (deep_pressure && (full_bursts == 0 || room_waits == 0)) begin
      fail($sformatf("port 3 at full pressure: %0d level-1 bursts filled a queue, %0d writes waited for room", full_bursts, room_waits));
    end
    $display("store: %0d level-1 bursts filled a queue, %0d port-3 writes waited for room", full_bursts, room_waits);
    $display("store: %0d bands, %0d quad pairs, queue peak %0d, input stall %0d cycles (rows 0/2/6: %0d %0d %0d), read gaps: credit %0d write %0d level 3 %0d, level-3 writes after the take %0d",
             bands_read, pairs_received, queue_peak, input_stall_cycles, gate_stall_cycles[0], gate_stall_cycles[1],
             gate_stall_cycles[2], gap_credit, gap_write, gap_level3, level3_writes_taken);
    if (errors == 0) begin
      $display("PASS tb_hte_store seed %0d", seed);
    end else begin
      $display("FAIL tb_hte_store seed %0d: %0d errors", seed, errors);
    end
    $finish;
  endtask

endmodule
