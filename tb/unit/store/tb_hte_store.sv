// Unit testbench of the coefficient store
module tb_hte_store;

  localparam int LANES = 2;
  localparam int BLOCKS = 10;
  localparam int ROW_CYCLES = 128;
  localparam int READ_LATENCY = 4;
  localparam int DONE_LATENCY = 3;
  localparam int CREDITS = 8;
  localparam int MAX_BANDS = 16;

  // run options
  int seed = 1;
  int bands = 8;
  int lanes_slow = 0;
  int deep_late = 0;
  int skewed = 0;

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
  logic             level1_done = 1'b0;
  logic             level1_done_half = 1'b0;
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
  logic [LANES-1:0] pair_credit = '0;

  hte_store #(.LANES(LANES)) dut (.*);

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
  int          level1_bins [MAX_BANDS][16];
  int          deep_bins [MAX_BANDS][16];

  function automatic int random_coefficient();
    int exponent = $urandom_range(0, 15);
    int magnitude = exponent == 0 ? 0 : $urandom_range(1 << (exponent - 1), (1 << exponent) - 1);
    return $urandom_range(0, 1) ? -magnitude : magnitude;
  endfunction

  task automatic make_band(input int band);
    for (int e = 0; e < 16; e++) begin
      level1_bins[band][e] = 0;
      deep_bins[band][e] = 0;
    end
    for (int block = 0; block < BLOCKS; block++) begin
      for (int row = 0; row < block_height(block); row++) begin
        for (int column = 0; column < block_width(block); column++) begin
          int value = random_coefficient();
          coefficient[band][block][row][column] = value;
          if (block < 3) begin
            level1_bins[band][bit_length(value)]++;
          end else begin
            deep_bins[band][bit_length(value)]++;
          end
        end
      end
    end
    field_budget[band] = 12'($urandom());
    field_plane_min[band] = 4'($urandom());
    field_plane_max[band] = 4'($urandom());
    field_plane_offset[band] = 4'($urandom());
    field_index[band] = 8'($urandom());
    field_last[band] = 1'($urandom());
  endtask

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

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // lifting model: input rows advance by a row clock that pauses while a
  // band waits for its half
  typedef struct {
    int band;
    int block;
    int row;
    int column;
    logic last_level2;
    logic last_level3;
  } deep_write_t;

  deep_write_t deep_queue [$];
  int   row_number = 0;
  int   row_slot = 0;
  int   bands_started = 0;
  int   skew [3];
  int   level2_done_cycle [MAX_BANDS];
  int   level3_done_cycle [MAX_BANDS];
  int   level1_done_cycle [MAX_BANDS];
  int   band_start_cycle [MAX_BANDS];
  int   pending_done_level [$];
  int   pending_done_band [$];
  int   pending_done_time [$];
  int   input_stall_cycles = 0;
  int   last_deep_slot = -4;

  task automatic queue_deep_rows();
    // level-2 row k of band n during row 16n+4k+7, level-3 row m during 16n+8m+15
    for (int band = 0; band < bands; band++) begin
      for (int k = 0; k < 4; k++) begin
        if (row_number == 16 * band + 4 * k + 7) begin
          for (int block = 3; block < 6; block++) begin
            for (int column = 0; column < 32; column++) begin
              deep_write_t item;
              item.band = band;
              item.block = block;
              item.row = k;
              item.column = column;
              item.last_level2 = k == 3 && block == 5 && column == 31;
              item.last_level3 = 1'b0;
              deep_queue.push_back(item);
            end
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (row_number == 16 * band + 8 * m + 15) begin
          for (int block = 6; block < 10; block++) begin
            for (int column = 0; column < 16; column++) begin
              deep_write_t item;
              item.band = band;
              item.block = block;
              item.row = m;
              item.column = column;
              item.last_level2 = 1'b0;
              item.last_level3 = m == 1 && block == 9 && column == 15;
              deep_queue.push_back(item);
            end
          end
        end
      end
    end
  endtask

  // store queue model, for the occupancy bound and the read gaps
  int queue_model [4];
  int arrivals [4];
  int arrivals_delayed [4];
  int arrivals_now [4];
  int queue_peak = 0;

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
  int   gap_deep = 0;
  int   lane_fill [LANES];
  int   lane_stall [LANES];

  // rate control model
  int   estimates_seen = 0;
  int   hist_reads_left = 0;
  int   hist_band = 0;
  int   hist_check_bin = -1;
  int   hist_presented_bin = -1;
  int   code_starts = 0;
  int   code_starts_seen = 0;
  int   code_delay = 0;
  int   estimate_expected_cycle [$];
  int   estimate_expected_half [$];

  // half_free history of the store
  logic [1:0] half_free_history [16];

  // one clock edge of the models; locals are automatic so their initial values apply every cycle
  always @(posedge clk) begin
    clock_edge();
  end

  task automatic clock_edge();
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit_model[lane] = CREDITS;
        lane_fill[lane] = 0;
        lane_stall[lane] = 0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        queue_model[bank] = 0;
        arrivals[bank] = 0;
        arrivals_delayed[bank] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        credit_model[lane] = CREDITS;
      end
    end else begin
      int slot;
      int x;
      logic issue_x;
      logic reason;
      logic [LANES-1:0] credit_next;
      cycle++;
      slot = cycle % 16;

      // outputs of this cycle ----------------------------------------

      // store queue model: a write is queued two cycles after it is presented
      for (int bank = 0; bank < 4; bank++) begin
        queue_model[bank] = queue_model[bank] - (queue_model[bank] > 0 ? 1 : 0) + arrivals_delayed[bank];
        if (queue_model[bank] > queue_peak) begin
          queue_peak = queue_model[bank];
        end
        arrivals_delayed[bank] = arrivals[bank];
        arrivals[bank] = 0;
        for (int port = 0; port < 4; port++) begin
          if (write_valid[port] && {write_half[port], write_column[port][0]} == 2'(bank)) begin
            arrivals[bank]++;
          end
        end
      end
      for (int half = 0; half < 2; half++) begin
        pending_history[slot][half] = queue_model[2 * half] > 0 || queue_model[2 * half + 1] > 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        credit_pulse_history[slot][lane] = pair_credit[lane];
      end
      half_free_history[slot] = half_free;

      // quad pairs against the expected order
      pair_arrived = pair_valid;
      if (pair_valid) begin
        if (expected.size() == 0) begin
          fail("quad pair with none expected");
        end else begin
          pair_t want = expected.pop_front();
          if (pair_data !== want.data) fail($sformatf("band %0d block %0d scan %0d: pair_data %h, expected %h",
                                                       want.band, want.block, want.scan, pair_data, want.data));
          if (pair_block !== want.block || pair_scan !== want.scan || pair_first !== want.first || pair_last !== want.last) begin
            fail($sformatf("band %0d: flags block %0d scan %0d first %0b last %0b, expected %0d %0d %0b %0b",
                           want.band, pair_block, pair_scan, pair_first, pair_last,
                           want.block, want.scan, want.first, want.last));
          end
          if (want.block >= 3 && want.block < 6 && cycle - level2_done_cycle[want.band] < DONE_LATENCY + READ_LATENCY) begin
            fail("level-2 block read before level2_done");
          end
          if (want.block >= 6 && cycle - level3_done_cycle[want.band] < DONE_LATENCY + READ_LATENCY) begin
            fail("level-3 block read before level3_done");
          end
          pairs_received++;
          pairs_band++;
          if (want.block == 9 && want.scan && want.last) begin
            // the half was freed the cycle after the last read was issued
            if (half_free_history[(cycle + 13) % 16][want.band % 2] !== 1'b1 ||
                half_free_history[(cycle + 12) % 16][want.band % 2] !== 1'b0) begin
              fail("half_free did not rise the cycle after the last read");
            end
            if (pairs_band != 1024) fail($sformatf("%0d quad pairs in band %0d", pairs_band, want.band));
            pairs_band = 0;
            reading_band = -1;
            bands_read++;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          lane_fill[lane]++;
          if (lane_fill[lane] > CREDITS) fail($sformatf("lane %0d input queue overflow", lane));
        end
      end

      // reads issued four cycles ago: every idle cycle of a band needs a reason
      x = cycle - READ_LATENCY;
      issue_x = pair_valid;
      if (reading_band >= 0 && x >= read_window_start && expected.size() > 0) begin
        pair_t next = expected[0];
        logic credit_short = 1'b0;
        logic write_wait = pending_history[(x + 16) % 16][reading_band % 2];
        logic deep_wait = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (credit_model[lane] == 0) credit_short = 1'b1;
        end
        if (next.block >= 3 && next.block < 6) deep_wait = x < level2_done_cycle[reading_band] + DONE_LATENCY;
        if (next.block >= 6) deep_wait = x < level3_done_cycle[reading_band] + DONE_LATENCY;
        if (pair_valid) begin
          if (credit_short) fail("read issued without a credit from every lane");
          if (write_wait) fail("read issued while a write waited in its half");
        end else begin
          if (!credit_short && !write_wait && !deep_wait) begin
            fail($sformatf("idle read cycle %0d without a reason (next block %0d scan %0d)", x, next.block, next.scan));
          end
          if (credit_short) gap_credit++;
          else if (write_wait) gap_write++;
          else if (deep_wait) gap_deep++;
        end
      end

      // lane credits as the store counts them, four cycles back
      for (int lane = 0; lane < LANES; lane++) begin
        credit_model[lane] = credit_model[lane] - (issue_x ? 1 : 0) + (credit_pulse_history[(x + 16) % 16][lane] ? 1 : 0);
        if (credit_model[lane] > CREDITS) fail("credit model above its start");
      end

      // half_free, checked one cycle after each change it must show
      for (int half = 0; half < 2; half++) begin
        if (half_free_history[(cycle + 15) % 16][half] === 1'b1 && !half_free[half]) begin
          if (!(band_start_cycle[bands_started - 1] == cycle - 1 && (bands_started - 1) % 2 == half)) begin
            fail("half_free fell without a band_start");
          end
        end
      end
      if (band_start && !half_free_history[(cycle + 15) % 16][band_half] && cycle > 1) begin
        fail("band_start into a half that was not free");
      end

      // estimate request and histogram reads
      if (estimate_expected_cycle.size() > 0 && estimate_expected_cycle[0] == cycle) begin
        if (!estimate_request) fail("estimate_request missing three cycles after level1_done");
        void'(estimate_expected_cycle.pop_front());
        void'(estimate_expected_half.pop_front());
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
        int want = level1_bins[hist_band][hist_check_bin] + (hist_band > 0 ? deep_bins[hist_band - 1][hist_check_bin] : 0);
        if (int'(hist_count) != want) begin
          fail($sformatf("band %0d bin %0d: hist_count %0d, expected %0d", hist_band, hist_check_bin, hist_count, want));
        end
      end

      // code_ready: some band has its estimate and has not started
      if (code_ready !== (estimates_seen > code_starts_seen)) begin
        fail($sformatf("code_ready %0b with %0d estimates and %0d starts", code_ready, estimates_seen, code_starts_seen));
      end
      if (code_ready) begin
        int band = code_starts_seen;
        if (code_half !== 1'(band % 2) || code_budget !== field_budget[band] ||
            code_band_index !== field_index[band] || code_band_last !== field_last[band]) begin
          fail("code fields");
        end
      end

      if (code_start) begin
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

      // lanes take quad pairs at random and return credits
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
        end
        credit_next[lane] = take && lane_fill[lane] > 0;
        if (credit_next[lane]) lane_fill[lane]--;
      end
      pair_credit <= credit_next;

      // lifting: row clock, level-1 writes on ports 0 to 2, deep writes on port 3
      write_valid <= '0;
      band_start <= 1'b0;
      level1_done <= 1'b0;
      level2_done <= 1'b0;
      level3_done <= 1'b0;
      begin
        logic tick = 1'b1;
        int   band_row = row_number % 16;
        int   new_band = row_number / 16;
        if (row_slot == 0 && band_row == 0 && new_band < bands && bands_started == new_band) begin
          if (half_free[new_band % 2]) begin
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
            if (row == 7 && row_slot == ROW_CYCLES - 1) begin
              level1_done <= 1'b1;
              level1_done_half <= 1'(band % 2);
              level1_done_cycle[band] = cycle + 1;
              estimate_expected_cycle.push_back(cycle + 1 + DONE_LATENCY);
              estimate_expected_half.push_back(band % 2);
            end
          end

          // port 3 fills the free slot of each bank while level 1 writes, else runs free
          if (deep_queue.size() > 0) begin
            logic level1_row_now = level1_row >= 0 && level1_row % 2 == 0 && level1_row / 16 < bands;
            logic may_write = level1_row_now ? row_slot - last_deep_slot >= 2 && row_slot % 2 == 1 : $urandom_range(0, 99) < 80;
            if (may_write) begin
              deep_write_t item = deep_queue.pop_front();
              write_valid[3] <= 1'b1;
              write_half[3] <= 1'(item.band % 2);
              write_block[3] <= 4'(item.block);
              write_row[3] <= 3'(item.row);
              write_column[3] <= 6'(item.column);
              write_data[3] <= half_quad(item.band, item.block, item.row, item.column);
              last_deep_slot = row_slot;
              if (item.last_level2 || item.last_level3) begin
                pending_done_level.push_back(item.last_level2 ? 2 : 3);
                pending_done_band.push_back(item.band);
                pending_done_time.push_back(cycle + 1 + (deep_late ? $urandom_range(0, 2500) : 0));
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

      // deep done pulses, possibly held back
      for (int i = 0; i < pending_done_time.size(); i++) begin
        if (pending_done_time[i] <= cycle + 1) begin
          if (pending_done_level[i] == 2) begin
            level2_done <= 1'b1;
            level2_done_half <= 1'(pending_done_band[i] % 2);
            level2_done_cycle[pending_done_band[i]] = cycle + 1;
          end else begin
            level3_done <= 1'b1;
            level3_done_half <= 1'(pending_done_band[i] % 2);
            level3_done_cycle[pending_done_band[i]] = cycle + 1;
          end
          pending_done_time.delete(i);
          pending_done_level.delete(i);
          pending_done_band.delete(i);
          break;
        end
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
    if ($value$plusargs("skewed=%d", skewed)) begin
    end
    void'($urandom(seed));
    for (int band = 0; band < bands; band++) begin
      make_band(band);
      level1_done_cycle[band] = 1 << 30;
      level2_done_cycle[band] = 1 << 30;
      level3_done_cycle[band] = 1 << 30;
    end
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    while (bands_read < bands && cycle < 200000) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    finish_test();
  end

  task automatic finish_test();
    if (bands_read != bands) fail($sformatf("%0d of %0d bands read", bands_read, bands));
    if (estimates_seen != bands) fail("estimate count");
    if (expected.size() != 0) fail("quad pairs missing");
    if (queue_peak > 8) fail("queue model above its depth");
    $display("store: %0d bands, %0d quad pairs, queue peak %0d, input stall %0d cycles, read gaps: credit %0d write %0d deep %0d",
             bands_read, pairs_received, queue_peak, input_stall_cycles, gap_credit, gap_write, gap_deep);
    if (errors == 0) begin
      $display("PASS tb_hte_store seed %0d", seed);
    end else begin
      $display("FAIL tb_hte_store seed %0d: %0d errors", seed, errors);
    end
    $finish;
  endtask

endmodule
