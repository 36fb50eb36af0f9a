// Unit testbench of the sample input
module tb_hte_smp;

  localparam int BAND_WORDS = 2048;
  localparam int GATES = 3;
  localparam int GATE_WORD [GATES] = '{0, 256, 768};

  // random seed and run length from the command line
  int seed = 1;
  int tiles = 16;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] smp_data;
  logic        smp_valid;
  logic        smp_ready;
  logic        cfg_valid;
  logic [11:0] cfg_budget;
  logic [3:0]  cfg_plane_min;
  logic [3:0]  cfg_plane_max;
  logic [3:0]  cfg_plane_offset;
  logic [7:0]  cfg_tile_bands;
  logic [1:0]  half_taken;
  logic [1:0]  level1_free;
  logic [1:0]  half_free;
  logic        band_start;
  logic        band_half;
  logic [11:0] band_budget;
  logic [3:0]  band_plane_min;
  logic [3:0]  band_plane_max;
  logic [3:0]  band_plane_offset;
  logic [7:0]  band_index;
  logic        band_last;
  logic        pix_valid;
  logic [19:0] pix_data;
  logic        pix_tile_start;
  logic [7:0]  pix_tile_bands;
  logic        event_drop;

  hte_smp dut (.*);

  // stimulus modes
  int valid_percent;
  int flag_percent;
  logic release_short;
  logic release_now = 1'b0;

  // Store model: a band_start takes the half, the band is taken for coding a
  // while later, and its reads then free the level-1 blocks and the whole half.
  // A band is taken only once the band before in its half is read, as the lanes
  // code one band at a time. In long mode one of the three steps of each band
  // is slow, in turn, so that every gate of the next band closes now and then.
  logic [1:0] model_taken;
  logic [1:0] model_level1;
  logic [1:0] model_free;
  int         take_left [2];
  int         level1_left [2];
  int         free_left [2];
  int         slow_step [2];
  int         slow_turn;

  // long delays are in cycles at full rate, stretched to the offered rate
  function automatic int store_delay(input int long_low, input int long_high);
    if (release_now) return 0;
    if (release_short) return $urandom_range(0, 6);
    return $urandom_range(long_low, long_high) * 100 / valid_percent;
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      model_taken <= 2'b11;
      model_level1 <= 2'b11;
      model_free <= 2'b11;
      slow_turn <= 0;
      for (int h = 0; h < 2; h++) begin
        take_left[h] <= 0;
        level1_left[h] <= 0;
        free_left[h] <= 0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (band_start && band_half == 1'(h)) begin
          if (!release_short) slow_turn <= (slow_turn + 1) % 3;
          slow_step[h] <= slow_turn;
          model_taken[h] <= 1'b0;
          take_left[h] <= slow_turn == 0 ? store_delay(4500, 9000) : store_delay(2500, 4000);
        end else if (!model_taken[h]) begin
          if (take_left[h] > 0) begin
            take_left[h] <= take_left[h] - 1;
          end else if (model_free[h]) begin
            model_taken[h] <= 1'b1;
            model_level1[h] <= 1'b0;
            model_free[h] <= 1'b0;
            level1_left[h] <= slow_step[h] == 1 ? store_delay(1500, 4000) : store_delay(300, 900);
            free_left[h] <= slow_step[h] == 2 ? store_delay(1500, 4000) : store_delay(50, 400);
          end
        end
        if (!model_level1[h]) begin
          if (level1_left[h] > 0) begin
            level1_left[h] <= level1_left[h] - 1;
          end else begin
            model_level1[h] <= 1'b1;
          end
        end
        if (!model_free[h] && model_level1[h]) begin
          if (free_left[h] > 0) begin
            free_left[h] <= free_left[h] - 1;
          end else begin
            model_free[h] <= 1'b1;
          end
        end
      end
    end
  end

  // directed tests hold one flag low on top of the model
  logic [GATES-1:0][1:0] hold = '0;

  assign half_taken = model_taken & ~hold[0];
  assign level1_free = model_level1 & ~hold[1];
  assign half_free = model_free & ~hold[2];

  // reference framing, written from the specification
  typedef struct packed {
    logic [11:0] budget;
    logic [3:0]  plane_min;
    logic [3:0]  plane_max;
    logic [3:0]  plane_offset;
    logic [7:0]  bands;
  } snapshot_t;

  logic      model_waiting = 1'b1;
  int        model_words_left;
  int        model_bands_left;
  int        model_band_number;
  int        model_band_in_tile;
  snapshot_t model_snapshot;

  // expectations for the next cycle
  logic        expect_ready = 1'b0;
  logic        expect_pix_valid = 1'b0;
  logic [19:0] expect_pix_data;
  logic        expect_tile_start = 1'b0;
  logic [7:0]  expect_tile_bands;
  logic        expect_band_start = 1'b0;
  logic        expect_band_half;
  snapshot_t   expect_band_snapshot;
  logic [7:0]  expect_band_index;
  logic        expect_band_last;
  logic        expect_drop = 1'b0;
  int          next_word;
  int          next_gate;

  int errors = 0;
  int accepted = 0;
  int dropped = 0;
  int bands_seen = 0;
  int tiles_seen = 0;
  int gated_cycles [GATES] = '{0, 0, 0};
  int random_gated [GATES] = '{0, 0, 0};
  int random_tiles = 0;
  int cycles = 0;
  int longest_full_rate = 0;
  int full_rate_run = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycles, what);
    end
  endtask

  function automatic snapshot_t config_now();
    snapshot_t value;
    value.budget = cfg_budget;
    value.plane_min = cfg_plane_min;
    value.plane_max = cfg_plane_max;
    value.plane_offset = cfg_plane_offset;
    value.bands = (cfg_tile_bands == 0) ? 8'd1 : cfg_tile_bands;
    return value;
  endfunction

  function automatic logic [9:0] shifted(input logic [9:0] sample);
    return 10'(int'(sample) - 512);
  endfunction

  function automatic logic gate_flag(input int gate, input int half);
    case (gate)
      0: return half_taken[half];
      1: return level1_free[half];
      default: return half_free[half];
    endcase
  endfunction

  function automatic logic model_flag(input int gate, input int half);
    case (gate)
      0: return model_taken[half];
      1: return model_level1[half];
      default: return model_free[half];
    endcase
  endfunction

  // directed gate tests, stepped at each edge after the reference model
  typedef enum int {DIRECTED_IDLE, DIRECTED_ARM, DIRECTED_APPROACH, DIRECTED_HOLD, DIRECTED_RELEASED} directed_state_t;

  directed_state_t directed_state = DIRECTED_IDLE;
  int directed_gate;
  logic directed_tile_start;
  int directed_half;
  int directed_hold_cycles;
  int directed_held;
  int directed_release_cycle;
  int directed_passed [GATES] = '{0, 0, 0};

  // index in its band of this cycle's accepted word, -1 for none
  int accepted_word;

  task automatic directed_step();
    case (directed_state)
      // hold the flag while the band is still well short of the gated word
      DIRECTED_ARM: begin
        if (directed_gate == 0 ? next_word >= 1024 && (model_bands_left == 1) == directed_tile_start
                               : next_word > 0 && next_word < GATE_WORD[directed_gate] - 64) begin
          directed_half = directed_gate == 0 ? (model_band_number + 1) % 2 : model_band_number % 2;
          hold[directed_gate][directed_half] <= 1'b1;
          directed_state = DIRECTED_APPROACH;
        end
      end

      DIRECTED_APPROACH: begin
        if (next_word == GATE_WORD[directed_gate]) begin
          directed_held = 0;
          directed_state = DIRECTED_HOLD;
        end
      end

      // ready stays low for the whole hold, then the flag rises at this edge
      DIRECTED_HOLD: begin
        if (smp_ready) fail($sformatf("word %0d offered while its flag was held low", GATE_WORD[directed_gate]));
        directed_held++;
        if (directed_held >= directed_hold_cycles && model_flag(directed_gate, directed_half)) begin
          hold[directed_gate][directed_half] <= 1'b0;
          directed_release_cycle = cycles;
          directed_state = DIRECTED_RELEASED;
        end
      end

      // the flag is high in the next cycle, and the word goes in the one after
      DIRECTED_RELEASED: begin
        if (cycles == directed_release_cycle + 1 && smp_ready) begin
          fail($sformatf("word %0d offered in the cycle its flag rose", GATE_WORD[directed_gate]));
        end
        if (cycles == directed_release_cycle + 2) begin
          if (!(smp_valid && smp_ready) || accepted_word != GATE_WORD[directed_gate]) begin
            fail($sformatf("word %0d not taken in the cycle after its flag rose", GATE_WORD[directed_gate]));
          end else begin
            directed_passed[directed_gate]++;
          end
          directed_state = DIRECTED_IDLE;
        end
      end

      default: begin
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (!reset_n) begin
      if (smp_ready !== 1'b0) fail("smp_ready high in reset");
      model_waiting = 1'b1;
      model_words_left = 0;
      model_band_number = 0;
      expect_ready = 1'b0;
      expect_pix_valid = 1'b0;
      expect_tile_start = 1'b0;
      expect_band_start = 1'b0;
      expect_drop = 1'b0;
    end else begin
      cycles++;

      // outputs against last cycle's expectations
      if (smp_ready !== expect_ready) fail($sformatf("smp_ready %0b, expected %0b", smp_ready, expect_ready));
      if (pix_valid !== expect_pix_valid) fail("pix_valid");
      if (expect_pix_valid && pix_data !== expect_pix_data) fail($sformatf("pix_data %h, expected %h", pix_data, expect_pix_data));
      if (pix_tile_start !== expect_tile_start) fail("pix_tile_start");
      if (expect_tile_start && pix_tile_bands !== expect_tile_bands) fail("pix_tile_bands");
      if (event_drop !== expect_drop) fail("event_drop");
      if (band_start !== expect_band_start) fail("band_start");
      if (expect_band_start) begin
        if (band_half !== expect_band_half) fail("band_half");
        if ({band_budget, band_plane_min, band_plane_max, band_plane_offset} !==
            {expect_band_snapshot.budget, expect_band_snapshot.plane_min,
             expect_band_snapshot.plane_max, expect_band_snapshot.plane_offset}) fail("band snapshot");
        if (band_index !== expect_band_index) fail($sformatf("band_index %0d, expected %0d", band_index, expect_band_index));
        if (band_last !== expect_band_last) fail("band_last");
      end

      // this cycle's transfer
      expect_pix_valid = 1'b0;
      expect_tile_start = 1'b0;
      expect_band_start = 1'b0;
      expect_drop = 1'b0;
      accepted_word = -1;
      if (smp_valid && smp_ready) begin
        accepted++;
        if (!model_waiting || smp_data[31]) begin
          accepted_word = (model_waiting || model_words_left == 0) ? 0 : BAND_WORDS - model_words_left;
        end
        if (model_waiting && !smp_data[31]) begin
          expect_drop = 1'b1;
          dropped++;
        end else begin
          if (model_waiting) begin
            model_waiting = 1'b0;
            model_snapshot = config_now();
            model_bands_left = int'(model_snapshot.bands);
            model_band_in_tile = 0;
            model_words_left = 0;
            expect_tile_start = 1'b1;
            expect_tile_bands = model_snapshot.bands;
            tiles_seen++;
          end
          if (model_words_left == 0) begin
            expect_band_start = 1'b1;
            expect_band_half = 1'(model_band_number % 2);
            expect_band_snapshot = model_snapshot;
            expect_band_index = 8'(model_band_in_tile);
            expect_band_last = model_bands_left == 1;
            model_words_left = BAND_WORDS;
            bands_seen++;
          end
          expect_pix_valid = 1'b1;
          expect_pix_data = {shifted(smp_data[25:16]), shifted(smp_data[9:0])};
          model_words_left--;
          if (model_words_left == 0) begin
            model_band_number++;
            model_band_in_tile++;
            model_bands_left--;
            if (model_bands_left == 0) begin
              model_waiting = 1'b1;
            end
          end
        end
      end

      // ready for the next cycle: words 0, 256 and 768 wait for their flag
      next_word = (model_waiting || model_words_left == 0) ? 0 : BAND_WORDS - model_words_left;
      next_gate = -1;
      for (int gate = 0; gate < GATES; gate++) begin
        if (next_word == GATE_WORD[gate]) next_gate = gate;
      end
      expect_ready = cfg_valid;
      if (next_gate >= 0 && !gate_flag(next_gate, model_band_number % 2)) begin
        expect_ready = 1'b0;
        gated_cycles[next_gate]++;
      end
      directed_step();

      // full rate: ready held high over a whole band
      if (smp_ready) begin
        full_rate_run++;
        if (full_rate_run > longest_full_rate) begin
          longest_full_rate = full_rate_run;
        end
      end else begin
        full_rate_run = 0;
      end
    end
  end

  // stimulus, applied at the falling edge; valid holds its word until taken
  logic last_transfer = 1'b0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    last_transfer <= smp_valid & smp_ready;
  end

  task automatic change_config();
    cfg_budget = 12'($urandom());
    cfg_plane_min = 4'($urandom());
    cfg_plane_max = 4'($urandom());
    cfg_plane_offset = 4'($urandom());
    cfg_tile_bands = 8'($urandom_range(0, 3));
  endtask

  task automatic offer_word();
    logic [31:0] word;
    word = $urandom();
    if (model_waiting) begin
      word[31] = release_now || 1'($urandom_range(0, 99) < 40);
    end else begin
      word[31] = 1'($urandom_range(0, 99) < flag_percent);
    end
    smp_data = word;
    smp_valid = 1'b1;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("tiles=%d", tiles)) begin
    end
    void'($urandom(seed));
    smp_valid = 1'b0;
    smp_data = '0;
    cfg_valid = 1'b0;
    valid_percent = 100;
    flag_percent = 30;
    release_short = 1;
    change_config();

    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // a tile start offered before the configuration arrives must wait
    smp_data = 32'h8000_0000;
    smp_valid = 1'b1;
    repeat (20) @(negedge clk);
    if (accepted != 0) fail("word accepted before cfg_valid");
    cfg_valid = 1'b1;

    while (tiles_seen < tiles || !model_waiting) begin
      @(negedge clk);

      // traffic varies from tile to tile
      valid_percent = (tiles_seen % 3 == 1) ? 100 : 60 + tiles_seen % 40;
      release_short = tiles_seen % 4 == 0 || tiles_seen % 4 == 3;
      if (!smp_valid || last_transfer) begin
        if (tiles_seen == tiles && model_waiting) begin
          smp_valid = 1'b0;
        end else if ($urandom_range(0, 99) < valid_percent) begin
          offer_word();
        end else begin
          smp_valid = 1'b0;
        end
      end

      // one reset in mid-traffic, with the configuration fetched again after it
      if (!reset_done && tiles_seen == tiles / 2 && !model_waiting && $urandom_range(0, 299) == 0) begin
        reset_done = 1'b1;
        reset_n = 1'b0;
        cfg_valid = 1'b0;
        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        repeat (6) @(negedge clk);
        cfg_valid = 1'b1;
      end

      // configuration changes at random, also right at tile starts
      if ($urandom_range(0, 499) == 0 || (model_waiting && $urandom_range(0, 3) == 0)) begin
        change_config();
      end
    end
    random_tiles = tiles_seen;
    for (int gate = 0; gate < GATES; gate++) begin
      random_gated[gate] = gated_cycles[gate];
    end

    // directed gate tests at full rate, with the store releasing at once
    release_now = 1'b1;
    cfg_tile_bands = 8'd3;
    for (int round = 0; round < 2; round++) begin
      // word 0 inside a tile, word 0 at a tile start, word 256, word 768
      for (int variant = 0; variant < 4; variant++) begin
        directed_gate = variant < 2 ? 0 : variant - 1;
        directed_tile_start = variant == 1;
        directed_hold_cycles = $urandom_range(3, 60);
        directed_state = DIRECTED_ARM;
        while (directed_state != DIRECTED_IDLE && cycles < 2000000) begin
          @(negedge clk);
          if (!smp_valid || last_transfer) begin
            offer_word();
          end
        end
      end
    end

    smp_valid = 1'b0;
    repeat (10) @(negedge clk);
    finish_test();
  end

  task automatic finish_test();
    if (random_tiles != tiles) fail($sformatf("%0d tiles framed, %0d sent", random_tiles, tiles));
    if (dropped == 0) fail("no drop exercised");
    if (!reset_done) fail("no reset in mid-traffic");
    for (int gate = 0; gate < GATES; gate++) begin
      if (random_gated[gate] == 0) fail($sformatf("gate at word %0d never closed in random traffic", GATE_WORD[gate]));
    end
    if (directed_passed[0] != 4 || directed_passed[1] != 2 || directed_passed[2] != 2) begin
      fail($sformatf("directed gate tests passed %0d, %0d and %0d times, expected 4, 2 and 2",
                     directed_passed[0], directed_passed[1], directed_passed[2]));
    end
    if (longest_full_rate < BAND_WORDS) fail("never a whole band at full rate");
    $display("smp: %0d words accepted, %0d dropped, %0d bands in %0d tiles, gated cycles at words 0/256/768: %0d %0d %0d, longest ready run %0d",
             accepted, dropped, bands_seen, tiles_seen, random_gated[0], random_gated[1], random_gated[2], longest_full_rate);
    if (errors == 0) begin
      $display("PASS tb_hte_smp seed %0d", seed);
    end else begin
      $display("FAIL tb_hte_smp seed %0d: %0d errors", seed, errors);
    end
    $finish;
  endtask

endmodule
