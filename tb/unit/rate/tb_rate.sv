// Rate control unit testbench: every case of the reference file, bands overlapped
module tb_rate #(
  parameter int LANES = 2
);

  localparam int ESTIMATE_CYCLES = 20;
  localparam int MAX_CASES = 20000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  logic                   estimate_request = 1'b0;
  logic                   estimate_half = 1'b0;
  logic [11:0]            estimate_budget = '0;
  logic [3:0]             estimate_plane_min = '0;
  logic [3:0]             estimate_plane_max = '0;
  logic [3:0]             estimate_plane_offset = '0;
  logic [3:0]             hist_bin;
  logic [12:0]            hist_count = '0;
  logic                   code_ready = 1'b0;
  logic                   code_half = 1'b0;
  logic [11:0]            code_budget = '0;
  logic [7:0]             code_band_index = '0;
  logic                   code_band_last = 1'b0;
  logic                   code_start;
  logic [3:0]             code_plane;
  logic [LANES-1:0]       lane_done = '0;
  logic [LANES-1:0][11:0] lane_cleanup_bytes = '0;
  logic [LANES-1:0][11:0] lane_sigprop_bytes = '0;
  logic [LANES-1:0][11:0] lane_magref_bytes = '0;
  logic [LANES-1:0]       lane_cleanup_fits = '0;
  logic [LANES-1:0]       lane_refine_fits = '0;
  logic [LANES-1:0]       lane_magref_fits = '0;
  logic                   choice_valid;
  logic [1:0]             choice_lane;
  logic [1:0]             choice_passes;
  logic [3:0]             choice_plane;
  logic                   choice_overrun;
  logic [7:0]             choice_band_index;
  logic                   choice_band_last;
  logic                   cod_done = 1'b0;
  logic                   event_band;
  logic [15:0]            event_band_info;
  logic                   event_overrun;

  hte_rate #(
    .LANES (LANES)
  ) dut (
    .clk                   (clk),
    .reset_n               (reset_n),
    .estimate_request      (estimate_request),
    .estimate_half         (estimate_half),
    .estimate_budget       (estimate_budget),
    .estimate_plane_min    (estimate_plane_min),
    .estimate_plane_max    (estimate_plane_max),
    .estimate_plane_offset (estimate_plane_offset),
    .hist_bin              (hist_bin),
    .hist_count            (hist_count),
    .code_ready            (code_ready),
    .code_half             (code_half),
    .code_budget           (code_budget),
    .code_band_index       (code_band_index),
    .code_band_last        (code_band_last),
    .code_start            (code_start),
    .code_plane            (code_plane),
    .lane_done             (lane_done),
    .lane_cleanup_bytes    (lane_cleanup_bytes),
    .lane_sigprop_bytes    (lane_sigprop_bytes),
    .lane_magref_bytes     (lane_magref_bytes),
    .lane_cleanup_fits     (lane_cleanup_fits),
    .lane_refine_fits      (lane_refine_fits),
    .lane_magref_fits      (lane_magref_fits),
    .choice_valid          (choice_valid),
    .choice_lane           (choice_lane),
    .choice_passes         (choice_passes),
    .choice_plane          (choice_plane),
    .choice_overrun        (choice_overrun),
    .choice_band_index     (choice_band_index),
    .choice_band_last      (choice_band_last),
    .cod_done              (cod_done),
    .event_band            (event_band),
    .event_band_info       (event_band_info),
    .event_overrun         (event_overrun)
  );

  // cases
  int case_count;
  int snapshot [MAX_CASES][4];
  int histogram [MAX_CASES][16];
  int band [MAX_CASES][3];
  int lane_case [MAX_CASES][LANES][7];
  int expected [MAX_CASES][5];

  int errors = 0;
  int failed_cases = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // histogram of the half last requested, one cycle behind hist_bin
  int store_case = 0;

  always @(posedge clk) begin
    hist_count <= 13'(histogram[store_case][hist_bin]);
  end

  // the store drops code_ready once it sees code_start
  always @(posedge clk) begin
    if (code_start) begin
      code_ready <= 1'b0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // order of events seen at the outputs
  logic lanes_coding = 1'b0;
  logic output_pending = 1'b0;
  longint request_cycle [2];
  longint ready_cycle = 0;
  longint done_cycle = 0;
  longint last_lane_cycle = 0;
  longint start_cycle = 0;
  longint choice_cycle = 0;
  int start_count = 0;
  int choice_count = 0;
  logic [1:0]  seen_lane;
  logic [1:0]  seen_passes;
  logic [3:0]  seen_plane;
  logic        seen_overrun;
  logic [7:0]  seen_index;
  logic        seen_last;
  logic [15:0] seen_info;
  logic        seen_event_overrun;
  logic [3:0]  seen_code_plane;

  always @(posedge clk) begin
    if (choice_valid && choice_count > 0 && choice_cycle == cycle - 1) fail("choice_valid longer than one cycle");
    if (code_start && start_count > 0 && start_cycle == cycle - 1) fail("code_start longer than one cycle");
    if (reset_n && code_start) begin
      start_count++;
      start_cycle = cycle;
      seen_code_plane = code_plane;
      if (lanes_coding) fail("code_start while the lanes code");
      if (output_pending) fail("code_start before cod_done");
      lanes_coding = 1'b1;
    end
    if (reset_n && choice_valid) begin
      choice_count++;
      choice_cycle = cycle;
      seen_lane = choice_lane;
      seen_passes = choice_passes;
      seen_plane = choice_plane;
      seen_overrun = choice_overrun;
      seen_index = choice_band_index;
      seen_last = choice_band_last;
      seen_info = event_band_info;
      seen_event_overrun = event_overrun;
      if (!lanes_coding) fail("choice_valid without a band in the lanes");
      lanes_coding = 1'b0;
      output_pending = 1'b1;
    end
    if (event_band != choice_valid) fail("event_band apart from choice_valid");
    if (event_overrun && !choice_valid) fail("event_overrun apart from choice_valid");

  end

  task automatic request_estimate(input int index);
    int half = index % 2;
    @(negedge clk);
    store_case = index;
    estimate_request = 1'b1;
    estimate_half = half[0];
    estimate_budget = 12'(snapshot[index][0]);
    estimate_plane_min = 4'(snapshot[index][1]);
    estimate_plane_max = 4'(snapshot[index][2]);
    estimate_plane_offset = 4'(snapshot[index][3]);
    request_cycle[half] = cycle;
    @(negedge clk);
    estimate_request = 1'b0;
    estimate_budget = 12'($urandom);
    estimate_plane_min = 4'($urandom);
    estimate_plane_max = 4'($urandom);
    estimate_plane_offset = 4'($urandom);
  endtask

  task automatic report_lane(input int index, input int lane);
    idle(lane_case[index][lane][6]);
    lane_done[lane] = 1'b1;
    lane_cleanup_bytes[lane] = 12'(lane_case[index][lane][0]);
    lane_sigprop_bytes[lane] = 12'(lane_case[index][lane][1]);
    lane_magref_bytes[lane] = 12'(lane_case[index][lane][2]);
    lane_cleanup_fits[lane] = lane_case[index][lane][3] != 0;
    lane_refine_fits[lane] = lane_case[index][lane][4] != 0;
    lane_magref_fits[lane] = lane_case[index][lane][5] != 0;
    last_lane_cycle = cycle > last_lane_cycle ? cycle : last_lane_cycle;
    @(negedge clk);
    lane_done[lane] = 1'b0;
    lane_cleanup_bytes[lane] = 12'($urandom);
    lane_sigprop_bytes[lane] = 12'($urandom);
    lane_magref_bytes[lane] = 12'($urandom);
    lane_cleanup_fits[lane] = 1'($urandom);
    lane_refine_fits[lane] = 1'($urandom);
    lane_magref_fits[lane] = 1'($urandom);
  endtask

  task automatic run_case(input int index);
    int half = index % 2;
    int timeout;
    logic [15:0] info;

    // the store offers the band, sometimes before its estimate is done
    idle($urandom_range(0, 24));
    code_ready = 1'b1;
    code_half = half[0];
    code_budget = 12'(band[index][0]);
    code_band_index = 8'(band[index][1]);
    code_band_last = band[index][2] != 0;
    ready_cycle = cycle;

    // the band before is still on the output
    if (output_pending) begin
      idle($urandom_range(0, 30));
      cod_done = 1'b1;
      done_cycle = cycle;
      @(negedge clk);
      cod_done = 1'b0;
      output_pending = 1'b0;
    end

    timeout = 0;
    while (start_count <= index && timeout < 200) begin
      @(negedge clk);
      timeout++;
    end
    checks++;
    if (start_count <= index) begin
      fail($sformatf("case %0d: no code_start", index));
      return;
    end
    begin
      longint due = request_cycle[half] + ESTIMATE_CYCLES;
      if (ready_cycle + 1 > due) due = ready_cycle + 1;
      if (done_cycle + 2 > due) due = done_cycle + 2;
      if (start_cycle != due) begin
        fail($sformatf("case %0d: code_start at %0d, due at %0d", index, start_cycle, due));
      end
    end
    if (seen_code_plane != 4'(expected[index][0])) begin
      fail($sformatf("case %0d: plane %0d, expected %0d", index, seen_code_plane, expected[index][0]));
    end
    code_budget = 12'($urandom);
    code_band_index = 8'($urandom);
    code_band_last = 1'($urandom);

    // lanes report while the next band's estimate runs
    last_lane_cycle = 0;
    fork
      if (index + 1 < case_count) begin
        idle($urandom_range(0, 8));
        request_estimate(index + 1);
      end
    join_none
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int reporting_lane = lane;
      fork
        report_lane(index, reporting_lane);
      join_none
    end
    wait fork;

    timeout = 0;
    while (choice_count <= index && timeout < 20) begin
      @(negedge clk);
      timeout++;
    end
    checks++;
    if (choice_count <= index) begin
      fail($sformatf("case %0d: no choice", index));
      return;
    end
    if (choice_cycle != last_lane_cycle + 2) begin
      fail($sformatf("case %0d: choice %0d cycles after the last lane", index, choice_cycle - last_lane_cycle));
    end
    info = {8'(band[index][1]), 4'(expected[index][4]), 2'(expected[index][1]), 2'(expected[index][2])};
    if (seen_lane != 2'(expected[index][1])
        || seen_passes != 2'(expected[index][2])
        || seen_overrun != (expected[index][3] != 0)
        || seen_plane != 4'(expected[index][4])
        || seen_index != 8'(band[index][1])
        || seen_last != (band[index][2] != 0)
        || seen_info != info
        || seen_event_overrun != (expected[index][3] != 0)) begin
      fail($sformatf("case %0d: choice lane %0d passes %0d plane %0d overrun %0d info %h, expected %0d %0d %0d %0d %h",
                     index, seen_lane, seen_passes, seen_plane, seen_overrun, seen_info,
                     expected[index][1], expected[index][2], expected[index][4], expected[index][3], info));
    end
  endtask

  initial begin
    int file;
    int status;
    string path;

    if (!$value$plusargs("cases=%s", path)) path = "cases.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    status = $fscanf(file, "%d", case_count);
    if (case_count > MAX_CASES) $fatal(1, "too many cases");
    for (int index = 0; index < case_count; index++) begin
      for (int field = 0; field < 4; field++) status = $fscanf(file, "%d", snapshot[index][field]);
      for (int bin = 0; bin < 16; bin++) status = $fscanf(file, "%d", histogram[index][bin]);
      for (int field = 0; field < 3; field++) status = $fscanf(file, "%d", band[index][field]);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int field = 0; field < 7; field++) status = $fscanf(file, "%d", lane_case[index][lane][field]);
      end
      for (int field = 0; field < 5; field++) status = $fscanf(file, "%d", expected[index][field]);
    end
    $fclose(file);

    idle(3);
    reset_n = 1'b1;
    idle(2);

    request_estimate(0);
    for (int index = 0; index < case_count; index++) begin
      int errors_before;
      errors_before = errors;
      run_case(index);
      if (errors != errors_before) failed_cases++;
    end
    idle(5);

    if (start_count != case_count || choice_count != case_count) begin
      fail($sformatf("%0d starts and %0d choices for %0d cases", start_count, choice_count, case_count));
    end
    $display("rate: %0d cases, %0d checks", case_count, checks);
    $display("%0d passed, %0d failed", case_count - failed_cases, failed_cases);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $finish;
  end

endmodule
