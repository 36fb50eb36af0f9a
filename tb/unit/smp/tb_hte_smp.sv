// Unit testbench of the sample input
module tb_hte_smp;

  localparam int BAND_WORDS = 2048;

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

  // half_free model of the store: low from the cycle after band_start
  // until a random time later
  int busy_left [2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_free <= 2'b11;
      busy_left[0] <= 0;
      busy_left[1] <= 0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (band_start && band_half == 1'(h)) begin
          half_free[h] <= 1'b0;
          busy_left[h] <= release_short ? $urandom_range(0, 6) : $urandom_range(4200, 7000);
        end else if (!half_free[h]) begin
          if (busy_left[h] == 0) begin
            half_free[h] <= 1'b1;
          end else begin
            busy_left[h] <= busy_left[h] - 1;
          end
        end
      end
    end
  end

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

  int errors = 0;
  int accepted = 0;
  int dropped = 0;
  int bands_seen = 0;
  int tiles_seen = 0;
  int ready_low_gated = 0;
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
      if (smp_valid && smp_ready) begin
        accepted++;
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

      // ready for the next cycle: a word that may open a band needs its half free
      if (!cfg_valid) begin
        expect_ready = 1'b0;
      end else if ((model_waiting || model_words_left == 0) && !half_free[model_band_number % 2]) begin
        expect_ready = 1'b0;
        ready_low_gated++;
      end else begin
        expect_ready = 1'b1;
      end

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
      word[31] = 1'($urandom_range(0, 99) < 40);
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
      release_short = tiles_seen % 4 != 2;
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
      if (!reset_done && tiles_seen == tiles / 2 && !model_waiting && $urandom_range(0, 999) == 0) begin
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
    smp_valid = 1'b0;
    repeat (10) @(negedge clk);
    finish_test();
  end

  task automatic finish_test();
    if (tiles_seen != tiles) fail($sformatf("%0d tiles framed, %0d sent", tiles_seen, tiles));
    if (dropped == 0) fail("no drop exercised");
    if (!reset_done) fail("no reset in mid-traffic");
    if (ready_low_gated == 0) fail("half_free gating never exercised");
    if (longest_full_rate < BAND_WORDS) fail("never a whole band at full rate");
    $display("smp: %0d words accepted, %0d dropped, %0d bands in %0d tiles, %0d gated cycles, longest ready run %0d",
             accepted, dropped, bands_seen, tiles_seen, ready_low_gated, longest_full_rate);
    if (errors == 0) begin
      $display("PASS tb_hte_smp seed %0d", seed);
    end else begin
      $display("FAIL tb_hte_smp seed %0d: %0d errors", seed, errors);
    end
    $finish;
  endtask

endmodule
