// Unit testbench of the lifting: plays a stimulus file and logs every write and done pulse
module tb_hte_dwt;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  logic             test_mode;
  logic             pix_valid;
  logic [19:0]      pix_data;
  logic             pix_tile_start;
  logic [7:0]       pix_tile_bands;
  logic [3:0]       write_valid;
  logic [3:0]       write_half;
  logic [3:0][3:0]  write_block;
  logic [3:0][2:0]  write_row;
  logic [3:0][5:0]  write_column;
  logic [3:0][31:0] write_data;
  logic [3:0]       bank_room;
  logic             level1_done;
  logic             level1_done_half;
  logic             level2_done;
  logic             level2_done_half;
  logic             level3_done;
  logic             level3_done_half;

  hte_dwt dut (.*);

  int cycle = 0;
  int log_file;
  int output_peak = 0;
  int deep_cycles = 0;
  int group_peak = 0;
  int ring_peak = 0;
  int second_peak = 0;
  int third_peak = 0;
  int room_hold = 0;
  int seed = 1;
  int port_waits = 0;
  int step_holds = 0;

  // queue occupancy and the cycles the level-2/3 clock runs
  always @(posedge clk) begin
    if (int'(dut.u_deep.u_output.count) > output_peak) output_peak = int'(dut.u_deep.u_output.count);
    if (dut.deep_active) deep_cycles++;
    if (int'(dut.u_input.count) > group_peak) group_peak = int'(dut.u_input.count);
    if (int'(dut.u_deep.g_ring[0].u_queue.count) > ring_peak) ring_peak = int'(dut.u_deep.g_ring[0].u_queue.count);
    if (int'(dut.u_deep.g_ring[1].u_queue.count) > ring_peak) ring_peak = int'(dut.u_deep.g_ring[1].u_queue.count);
    if (int'(dut.u_deep.second_count) > second_peak) second_peak = int'(dut.u_deep.second_count);
    if (int'(dut.u_deep.third_count) > third_peak) third_peak = int'(dut.u_deep.third_count);
    if (dut.u_deep.output_valid && !dut.u_deep.output_pop) port_waits++;
    if (dut.u_deep.job_valid && dut.u_deep.op == 3'd4 && dut.u_deep.pace >= dut.u_deep.pace_cycles
        && !dut.u_deep.output_room) step_holds++;
  end

  // Store room: with +room_hold=N each bank refuses port 3 for runs of one to
  // +room_run cycles (eight unless given), a run starting in N cycles of 100.
  // With +room_pattern every bank follows the same string of 1 (refused) and 0
  // (room), repeated from reset.
  int    refuse [4] = '{0, 0, 0, 0};
  int    room_run = 8;
  string room_pattern = "";
  int    pattern_cycle = 0;
  int    refused_cycles = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (room_pattern.len() > 0) begin
        refuse[bank] = int'(reset_n && room_pattern[pattern_cycle % room_pattern.len()] == "1");
      end else if (refuse[bank] > 0) begin
        refuse[bank]--;
      end else if (room_hold > 0 && $urandom_range(0, 99) < room_hold) begin
        refuse[bank] = $urandom_range(1, room_run);
      end
      bank_room[bank] <= refuse[bank] == 0;
      if (refuse[bank] != 0) refused_cycles++;
    end
    if (reset_n) pattern_cycle++;
  end

  // log of the outputs, sampled at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n) begin
      for (int p = 0; p < 4; p++) begin
        if (write_valid[p]) begin
          $fdisplay(log_file, "W %0d %0d %0d %0d %0d %0d %08x", cycle, p, write_half[p],
                    write_block[p], write_row[p], write_column[p], write_data[p]);
        end
      end
      if (level1_done) $fdisplay(log_file, "D %0d 1 %0d", cycle, level1_done_half);
      if (level2_done) $fdisplay(log_file, "D %0d 2 %0d", cycle, level2_done_half);
      if (level3_done) $fdisplay(log_file, "D %0d 3 %0d", cycle, level3_done_half);
    end
  end

  // stimulus: "P start bands data band_end" for a word, "I cycles" for a gap, "R cycles" for a reset
  initial begin
    string stimulus_name;
    string log_name;
    int    stimulus;
    string kind;
    int    start;
    int    bands;
    int    data;
    int    count;
    int    band_end;
    int    drain;

    test_mode = 1'b0;
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    if (!$value$plusargs("drain=%d", drain)) drain = 6000;
    if ($value$plusargs("room_hold=%d", room_hold)) begin
    end
    if ($value$plusargs("room_run=%d", room_run)) begin
    end
    if ($value$plusargs("room_pattern=%s", room_pattern)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    pix_valid = 1'b0;
    pix_data = '0;
    pix_tile_start = 1'b0;
    pix_tile_bands = '0;

    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    while ($fscanf(stimulus, "%s", kind) == 1) begin
      if (kind == "P") begin
        void'($fscanf(stimulus, "%d %d %x %d", start, bands, data, band_end));
        @(posedge clk);
        if (band_end != 0) $fdisplay(log_file, "L %0d", cycle);
        #1;
        pix_valid = 1'b1;
        pix_tile_start = start[0];
        pix_tile_bands = 8'(bands);
        pix_data = 20'(data);
      end else if (kind == "I") begin
        void'($fscanf(stimulus, "%d", count));
        @(posedge clk);
        #1;
        pix_valid = 1'b0;
        pix_tile_start = 1'b0;
        repeat (count - 1) @(posedge clk);
      end else begin
        void'($fscanf(stimulus, "%d", count));
        @(posedge clk);
        #1;
        pix_valid = 1'b0;
        pix_tile_start = 1'b0;
        reset_n = 1'b0;
        $fdisplay(log_file, "R %0d", cycle);
        repeat (count) @(posedge clk);
        #1 reset_n = 1'b1;
      end
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_tile_start = 1'b0;
    repeat (drain) @(posedge clk);
    $fdisplay(log_file, "E %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, output_peak, deep_cycles, group_peak, ring_peak,
              second_peak, third_peak, port_waits, step_holds, refused_cycles);
    $fclose(log_file);
    $finish;
  end

endmodule
