// Unit testbench of hte_ring on two free-running asynchronous clocks
module tb_ring #(
  parameter int LANES = 2
);

  // clocks, in ps
  int unsigned clk_ps = 8695;
  int unsigned ring_ps = 25000;
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(1 + $urandom_range(clk_ps));
        forever begin
          clk = 1'b1;
          #(clk_ps / 2);
          clk = 1'b0;
          #(clk_ps - clk_ps / 2);
        end
      end
      begin
        #(1 + $urandom_range(ring_ps));
        forever begin
          ring_clk = 1'b1;
          #(ring_ps / 2);
          ring_clk = 1'b0;
          #(ring_ps - ring_ps / 2);
        end
      end
    join_none
  end

  // resets through the slice's own synchronizers
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clk_reset_n;
  logic ring_reset_n;
  logic ring_reset_seen = 1'b0;

  hte_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (clk_reset_n)
  );

  hte_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_reset_n)
  );

  // unit under test
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic        cfg_valid;
  logic [11:0] cfg_budget;
  logic [3:0]  cfg_plane_min;
  logic [3:0]  cfg_plane_max;
  logic [3:0]  cfg_plane_offset;
  logic [7:0]  cfg_tile_bands;
  logic        event_band = 1'b0;
  logic [15:0] event_band_info = '0;
  logic        event_overrun = 1'b0;
  logic        event_drop = 1'b0;

  hte_ring #(
    .LANES (LANES)
  ) dut (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .clk              (clk),
    .clk_reset_n      (clk_reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_budget       (cfg_budget),
    .cfg_plane_min    (cfg_plane_min),
    .cfg_plane_max    (cfg_plane_max),
    .cfg_plane_offset (cfg_plane_offset),
    .cfg_tile_bands   (cfg_tile_bands),
    .event_band       (event_band),
    .event_band_info  (event_band_info),
    .event_overrun    (event_overrun),
    .event_drop       (event_drop)
  );

  // result counting
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR [%s] %s", $time, test_name, message);
  endfunction

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
    $display("%0t test %s", $time, name);
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      tests_passed++;
    end else begin
      tests_failed++;
      $display("FAILED %s", test_name);
    end
  endtask

  // ring cycle count and frame fields
  longint ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic logic [31:0] make_frame(input logic [1:0] op, input logic [3:0] hop,
                                             input logic [7:0] address, input logic [15:0] data);
    return {op, hop, 2'b00, address, data};
  endfunction

  // ring monitor: pairs every accepted input frame with the frame that leaves
  typedef struct {
    logic [31:0] frame;
    longint      start;
    int          index;
  } frame_record_t;

  frame_record_t   expect_queue[$];
  logic [31:0]     out_frames[int];
  logic [15:0]     expect_read[int];
  int              monitor_in_count = 0;
  int              monitor_out_count = 0;
  int              monitor_lost = 0;

  logic            monitor_armed = 1'b0;
  int              monitor_in_length = 0;
  logic [31:0]     monitor_in_bits;
  longint          monitor_in_start;
  int              monitor_out_length = 0;
  logic [31:0]     monitor_out_bits;
  longint          monitor_out_start;

  task automatic check_forward(input frame_record_t sent, input logic [31:0] seen,
                               input longint seen_start);
    logic [1:0] op;
    logic [3:0] hop;
    logic [31:0] expected;
    op = sent.frame[31:30];
    hop = sent.frame[29:26];
    if (seen_start - sent.start != 34) begin
      fail($sformatf("frame %0d left %0d cycles after it arrived", sent.index,
                     seen_start - sent.start));
    end
    if ((op == 2'd1 || op == 2'd2) && hop == 4'd0) begin
      if (seen[31:16] != {2'd3, 4'd0, 2'd0, sent.frame[23:16]}) begin
        fail($sformatf("frame %08h answered as %08h", sent.frame, seen));
      end
      if (op == 2'd1 && seen[15:0] != sent.frame[15:0]) begin
        fail($sformatf("write %08h answered with data %04h", sent.frame, seen[15:0]));
      end
      if (expect_read.exists(sent.index) && seen[15:0] != expect_read[sent.index]) begin
        fail($sformatf("read %08h gave %04h, expected %04h", sent.frame, seen[15:0],
                       expect_read[sent.index]));
      end
    end else begin
      if (op == 2'd1 || op == 2'd2) begin
        expected = {op, hop - 4'd1, sent.frame[25:0]};
      end else begin
        expected = sent.frame;
      end
      if (seen != expected) begin
        fail($sformatf("frame %08h forwarded as %08h, expected %08h", sent.frame, seen,
                       expected));
      end
    end
  endtask

  always @(posedge ring_clk) begin
    frame_record_t sent;

    // input side
    if (!ring_reset_n) begin
      monitor_armed = 1'b0;
      monitor_in_length = 0;
    end else if (!ring_in_frame) begin
      monitor_armed = 1'b1;
      monitor_in_length = 0;
    end else if (monitor_armed) begin
      if (monitor_in_length == 0) begin
        monitor_in_start = ring_cycle;
      end
      monitor_in_bits = {monitor_in_bits[30:0], ring_in_data};
      monitor_in_length++;
      if (monitor_in_length == 32) begin
        expect_queue.push_back('{monitor_in_bits, monitor_in_start, monitor_in_count});
        monitor_in_count++;
        monitor_armed = 1'b0;
      end
    end

    // output side
    // The synchronized reset holds random values until the first reset reaches it, so the check
    // waits for that reset.
    if (!ring_reset_n) begin
      ring_reset_seen = 1'b1;
    end
    if (ring_reset_seen && ring_reset_n && !ring_out_frame && ring_out_data) begin
      fail("ring_out_data high outside a frame");
    end
    if (!ring_reset_n) begin
      monitor_lost += expect_queue.size();
      expect_queue.delete();
      monitor_out_length = 0;
    end else if (ring_out_frame) begin
      if (monitor_out_length == 0) begin
        monitor_out_start = ring_cycle;
      end
      monitor_out_bits = {monitor_out_bits[30:0], ring_out_data};
      monitor_out_length++;
      if (monitor_out_length == 32) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected frame %08h", monitor_out_bits));
        end else begin
          sent = expect_queue.pop_front();
          check_forward(sent, monitor_out_bits, monitor_out_start);
          out_frames[sent.index] = monitor_out_bits;
          monitor_out_count++;
        end
      end else if (monitor_out_length > 32) begin
        fail("ring_out_frame longer than 32 cycles");
      end
    end else begin
      if (monitor_out_length != 0 && monitor_out_length != 32) begin
        fail($sformatf("output frame of %0d cycles", monitor_out_length));
      end
      monitor_out_length = 0;
    end
  end

  // ring master
  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // driven on the falling edge, so every bit is sampled by the unit and the monitor alike
  task automatic send_frame(input logic [31:0] frame, input int gap);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data  = frame[bit_index];
    end
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data  = 1'b0;
    end
  endtask

  task automatic ring_transact(input logic [31:0] frame, output logic [31:0] answer);
    int index;
    index = monitor_in_count;
    send_frame(frame, 1);
    for (int wait_cycles = 0; wait_cycles < 80 && !out_frames.exists(index); wait_cycles++) begin
      @(posedge ring_clk);
    end
    if (out_frames.exists(index)) begin
      answer = out_frames[index];
    end else begin
      fail($sformatf("no answer to frame %08h", frame));
      answer = '0;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] answer;
    ring_transact(make_frame(2'd1, 4'd0, address, data), answer);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] answer;
    ring_transact(make_frame(2'd2, 4'd0, address, 16'd0), answer);
    data = answer[15:0];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] data;
    ring_read(address, data);
    if (data != expected) begin
      fail($sformatf("register %02h reads %04h, expected %04h", address, data, expected));
    end
  endtask

  // register model of the working set, packed as {budget, min, max, offset, tile bands}
  localparam logic [31:0] RESET_SET = {12'd1536, 4'd0, 4'd10, 4'd0, 8'd8};

  logic [31:0] model_work = RESET_SET;
  logic [31:0] model_committed = RESET_SET;
  bit          model_commit_done = 1'b0;
  bit          allowed_sets[logic [31:0]];

  function automatic logic [15:0] model_register(input logic [7:0] address);
    case (address)
      8'h00: return 16'h4854;
      8'h01: return {4'd0, model_work[31:20]};
      8'h02: return {8'd0, model_work[15:12], model_work[19:16]};
      8'h03: return {12'd0, model_work[11:8]};
      8'h04: return {8'd0, model_work[7:0]};
      8'h05: return {14'd0, model_commit_done, 1'b0};
      default: return 16'd0;
    endcase
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [15:0] data);
    case (address)
      8'h01: model_work[31:20] = data[11:0];
      8'h02: model_work[19:12] = {data[3:0], data[7:4]};
      8'h03: model_work[11:8] = data[3:0];
      8'h04: model_work[7:0] = data[7:0];
      8'h05: begin
        model_committed = model_work;
        model_commit_done = 1'b1;
        allowed_sets[model_work] = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    model_write(address, data);
    ring_write(address, data);
  endtask

  task automatic write_set(input logic [31:0] set);
    write_register(8'h01, {4'd0, set[31:20]});
    write_register(8'h02, {8'd0, set[15:12], set[19:16]});
    write_register(8'h03, {12'd0, set[11:8]});
    write_register(8'h04, {8'd0, set[7:0]});
  endtask

  task automatic ring_reset_model();
    model_work = RESET_SET;
    model_committed = RESET_SET;
    model_commit_done = 1'b0;
  endtask

  // a set that differs from the given one in every field
  function automatic logic [31:0] fresh_set(input logic [31:0] old);
    logic [31:0] set;
    set = $urandom();
    if (set[31:20] == old[31:20]) set[31:20] = ~old[31:20];
    if (set[19:16] == old[19:16]) set[19:16] = ~old[19:16];
    if (set[15:12] == old[15:12]) set[15:12] = ~old[15:12];
    if (set[11:8] == old[11:8]) set[11:8] = ~old[11:8];
    if (set[7:0] == old[7:0]) set[7:0] = ~old[7:0];
    return set;
  endfunction

  // Checks start once both resets have been applied, because flops start random.
  logic checking = 1'b0;

  initial begin
    wait (!clk_reset_n && !ring_reset_n);
    @(posedge ring_clk);
    @(posedge clk);
    #1;
    checking = 1'b1;
  end

  // clk-side configuration checker
  logic [31:0] cfg_set;
  logic [31:0] cfg_seen = '0;
  logic        cfg_valid_seen = 1'b0;
  int          cfg_changes = 0;

  assign cfg_set = {cfg_budget, cfg_plane_min, cfg_plane_max, cfg_plane_offset, cfg_tile_bands};

  always @(posedge clk) begin
    if (checking && cfg_valid && (!cfg_valid_seen || cfg_set != cfg_seen)) begin
      if (!allowed_sets.exists(cfg_set)) begin
        fail($sformatf("clk side took set %08h, which was never committed", cfg_set));
      end
      cfg_changes++;
    end
    if (checking && cfg_valid && !cfg_valid_seen && !model_commit_done) begin
      fail("cfg_valid rose with nothing committed since the ring reset");
    end
    if (cfg_valid_seen && !cfg_valid && clk_reset_n) begin
      fail("cfg_valid fell without rst_n");
    end
    cfg_seen = cfg_set;
    cfg_valid_seen = cfg_valid;
  end

  task automatic wait_cfg(input logic [31:0] set);
    int cycles;
    cycles = 0;
    while (!(cfg_valid && cfg_set == set) && cycles < 400) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (!(cfg_valid && cfg_set == set)) begin
      fail($sformatf("clk side holds %08h (valid %0b), expected %08h", cfg_set, cfg_valid, set));
    end
  endtask

  // clk-side events and the status model, sampled as the unit samples them
  // The events drive all 16 bits of the band information at random, so the
  // model clears the lane bits that LANES cannot reach (bit 3 with two lanes,
  // bits 3:2 with one), which LAST reads as 0.
  localparam int LANE_BITS = $clog2(LANES);
  localparam int LAST_LOW_BITS = 2 + LANE_BITS;
  localparam int LAST_BITS = 12 + LAST_LOW_BITS;
  localparam logic [15:0] LAST_MASK = 16'hFFF0 | 16'((1 << LAST_LOW_BITS) - 1);

  logic        events_on = 1'b0;
  logic        band_request = 1'b0;
  logic [15:0] band_request_info;
  logic [15:0] model_bands = '0;
  logic [15:0] model_overruns = '0;
  logic [15:0] model_last = '0;
  logic [15:0] model_drops = '0;
  bit          status_history[logic [63:0]];

  initial begin
    status_history[64'd0] = 1'b1;
  end

  always @(posedge clk) begin
    if (!clk_reset_n) begin
      model_bands = '0;
      model_overruns = '0;
      model_last = '0;
      model_drops = '0;
    end else begin
      if (event_band) begin
        model_bands++;
        model_last = event_band_info & LAST_MASK;
      end
      if (event_overrun) model_overruns++;
      if (event_drop) model_drops++;
    end
    status_history[{model_bands, model_overruns, model_last, model_drops}] = 1'b1;

    event_band      <= (events_on && ($urandom_range(7) == 0)) || band_request;
    event_band_info <= band_request ? band_request_info : 16'($urandom());
    band_request = 1'b0;
    event_overrun   <= events_on && ($urandom_range(15) == 0);
    event_drop      <= events_on && ($urandom_range(5) == 0);
  end

  // ring-side status is checked against the clk side's history, so a mix shows
  logic [15:0] ring_last;
  logic [63:0] ring_status;
  logic [63:0] ring_status_seen = '0;

  assign ring_last = 16'(dut.status_last);
  assign ring_status = {dut.status_bands, dut.status_overruns,
                        ring_last[LAST_BITS-1:LAST_LOW_BITS],
                        4'(ring_last[LAST_LOW_BITS-1:0]), dut.status_drops};

  always @(posedge ring_clk) begin
    if (checking && ring_status != ring_status_seen && !status_history.exists(ring_status)) begin
      fail($sformatf("ring side took status %016h, which the clk side never held", ring_status));
    end
    ring_status_seen = ring_status;
  end

  task automatic expect_status();
    expect_register(8'h08, model_bands);
    expect_register(8'h09, model_overruns);
    expect_register(8'h0A, model_last);
    expect_register(8'h0B, model_drops);
  endtask

  task automatic run_events(input int ring_count);
    events_on = 1'b1;
    ring_cycles(ring_count);
    events_on = 1'b0;
    clk_cycles(4);
  endtask

  // reset pulses of random length
  task automatic pulse_ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    #($urandom_range(ring_ps));
    ring_rst_n = 1'b1;
    ring_reset_model();
  endtask

  task automatic pulse_clk_reset(input int cycles);
    rst_n = 1'b0;
    clk_cycles(cycles);
    if (cfg_valid) begin
      fail("cfg_valid high in rst_n");
    end
    #($urandom_range(clk_ps));
    rst_n = 1'b1;
  endtask

  // wait until the ring side is out of reset and has settled
  task automatic ring_settle();
    wait (ring_reset_n);
    ring_cycles(20);
  endtask

  // Local accesses stay on the map or just past it, and commits stay rare. A
  // COMMIT read is only predictable while no transfer can be running.
  task automatic random_frame(input bit commits, output logic [31:0] frame,
                              output bit committed);
    logic [1:0] op;
    logic [3:0] hop;
    logic [7:0] address;
    frame = $urandom();
    op = frame[31:30];
    hop = frame[29:26];
    committed = 1'b0;
    if ((op == 2'd1 || op == 2'd2) && hop == 4'd0) begin
      address = 8'($urandom_range(15));
      if (address == 8'h05 && op == 2'd1 && (!commits || $urandom_range(3) != 0)) begin
        address = 8'h06;
      end
      frame[23:16] = address;
      if (op == 2'd1) begin
        model_write(address, frame[15:0]);
        committed = address == 8'h05;
      end else if (address < 8'h08 && (address != 8'h05 || !commits)) begin
        expect_read[monitor_in_count] = model_register(address);
      end
    end
  endtask

  task automatic check_frame_count();
    if (monitor_out_count + monitor_lost != monitor_in_count) begin
      fail($sformatf("%0d frames in, %0d out, %0d lost", monitor_in_count, monitor_out_count,
                     monitor_lost));
    end
  endtask

  // Frames pass while cfg_valid is watched for clk_count cycles after clk_reset_n.
  task automatic expect_no_fetch(input int clk_count);
    logic [31:0] frame;
    bit committed;
    bit done;
    int base;
    int valid_cycles;
    done = 1'b0;
    valid_cycles = 0;
    base = monitor_in_count;
    fork
      begin
        wait (clk_reset_n);
        repeat (clk_count) begin
          @(posedge clk);
          if (cfg_valid !== 1'b0) valid_cycles++;
        end
        done = 1'b1;
      end
      begin
        ring_settle();
        while (!done) begin
          random_frame(1'b0, frame, committed);
          send_frame(frame, 1 + $urandom_range(3));
        end
      end
    join
    ring_cycles(40);
    check_frame_count();
    if (monitor_in_count - base < 8) begin
      fail($sformatf("only %0d frames passed while cfg_valid was watched", monitor_in_count - base));
    end
    if (valid_cycles != 0) begin
      fail($sformatf("cfg_valid high for %0d of %0d clk cycles with nothing committed",
                     valid_cycles, clk_count));
    end
  endtask

  // tests
  task automatic test_power_up();
    begin_test("power_up");
    #(3 * ring_ps + $urandom_range(ring_ps));
    ring_rst_n = 1'b1;
    #($urandom_range(4 * ring_ps));
    rst_n = 1'b1;
    expect_no_fetch(2000);
    for (int address = 0; address < 16; address++) begin
      expect_register(8'(address), model_register(8'(address)));
    end
    expect_register(8'hFF, 16'd0);
    if (cfg_valid) begin
      fail("cfg_valid high with nothing committed");
    end
    end_test();
  endtask

  task automatic test_first_commit();
    logic [31:0] set;
    begin_test("first_commit");
    set = fresh_set(model_committed);
    write_set(set);
    ring_cycles(100);
    if (cfg_valid) begin
      fail("cfg_valid high before the first commit");
    end
    write_register(8'h05, 16'h0001);
    wait_cfg(set);
    ring_cycles(20);
    expect_register(8'h05, 16'h0002);
    end_test();
  endtask

  task automatic test_traffic();
    int base;
    int count;
    bit committed;
    bit frame_committed;
    logic [31:0] frame;
    begin_test("traffic");
    base = monitor_in_count;
    count = 400;
    committed = 1'b0;
    for (int index = 0; index < count; index++) begin
      random_frame(1'b1, frame, frame_committed);
      committed |= frame_committed;
      send_frame(frame, ($urandom_range(2) == 0) ? 1 + $urandom_range(5) : 1);
    end
    ring_cycles(40);
    check_frame_count();
    if (monitor_in_count - base != count) begin
      fail($sformatf("monitor took %0d of %0d frames", monitor_in_count - base, count));
    end
    if (committed) begin
      wait_cfg(model_committed);
    end
    end_test();
  endtask

  task automatic test_registers();
    begin_test("registers");
    write_register(8'h01, 16'hFFFF);
    expect_register(8'h01, 16'h0FFF);
    write_register(8'h02, 16'h5A3C);
    expect_register(8'h02, 16'h003C);
    write_register(8'h03, 16'h00F9);
    expect_register(8'h03, 16'h0009);
    write_register(8'h04, 16'h1200);
    expect_register(8'h04, 16'h0000);
    write_register(8'h00, 16'h1234);
    expect_register(8'h00, 16'h4854);
    write_register(8'h08, 16'h1234);
    expect_register(8'h08, model_bands);
    write_register(8'h07, 16'hBEEF);
    expect_register(8'h07, 16'h0000);
    write_register(8'h40, 16'hBEEF);
    expect_register(8'h40, 16'h0000);
    for (int address = 1; address < 5; address++) begin
      expect_register(8'(address), model_register(8'(address)));
    end
    end_test();
  endtask

  task automatic test_commit();
    logic [31:0] set;
    begin_test("commit");
    for (int round = 0; round < 6; round++) begin
      set = fresh_set(model_committed);
      write_set(set);
      if (cfg_set == set) begin
        fail("clk side took the working set before the commit");
      end
      write_register(8'h05, 16'h0001);
      wait_cfg(set);
      expect_register(8'h05, 16'h0002);
    end
    end_test();
  endtask

  task automatic test_status();
    begin_test("status");
    run_events(600);
    ring_cycles(40);
    expect_status();
    if (model_bands == 0 || model_drops == 0 || model_overruns == 0) begin
      fail("too few events to check the status path");
    end
    end_test();
  endtask

  // each lane index the slice can choose reads back from LAST's lane field
  task automatic test_last_lane();
    logic [15:0] info;
    logic [15:0] data;
    begin_test("last_lane");
    for (int lane = 0; lane < LANES; lane++) begin
      info = 16'($urandom());
      info[3:2] = 2'(lane);
      @(negedge clk);
      band_request_info = info;
      band_request = 1'b1;
      wait (!band_request);
      clk_cycles(4);
      ring_cycles(40);
      ring_read(8'h0A, data);
      if (data[3:2] != 2'(lane)) begin
        fail($sformatf("LAST lane field reads %0d after a band of lane %0d", data[3:2], lane));
      end
      if (data != info) begin
        fail($sformatf("LAST reads %04h after a band with information %04h", data, info));
      end
    end
    expect_status();
    end_test();
  endtask

  task automatic test_clk_reset();
    logic [31:0] frame;
    begin_test("clk_reset");
    fork
      begin
        ring_cycles(3);
        pulse_clk_reset(1 + $urandom_range(20));
      end
      begin
        // forwarding goes on through rst_n
        for (int index = 0; index < 4; index++) begin
          frame = $urandom();
          frame[29:26] = 4'd1 + 4'($urandom_range(14));
          send_frame(frame, 1);
        end
      end
    join
    ring_cycles(60);
    wait_cfg(model_committed);
    ring_cycles(10);
    expect_status();
    expect_register(8'h08, 16'd0);
    expect_register(8'h05, 16'h0002);
    end_test();
  endtask

  task automatic test_clk_reset_during_ring_reset();
    begin_test("clk_reset_during_ring_reset");
    write_set(fresh_set(model_committed));
    write_register(8'h05, 16'h0001);
    wait_cfg(model_committed);
    ring_rst_n = 1'b0;
    ring_cycles(2);
    rst_n = 1'b0;
    clk_cycles(3);
    rst_n = 1'b1;
    ring_cycles(100);
    if (cfg_valid) begin
      fail("cfg_valid rose while the ring side was in reset");
    end
    ring_rst_n = 1'b1;
    ring_reset_model();
    ring_settle();
    expect_register(8'h01, 16'd1536);
    expect_register(8'h05, 16'h0000);
    expect_no_fetch(2000);
    write_set(fresh_set(model_committed));
    write_register(8'h05, 16'h0001);
    wait_cfg(model_committed);
    end_test();
  endtask

  task automatic test_ring_reset_then_clk_reset();
    logic [31:0] kept_set;
    logic [31:0] new_set;
    bit done;
    int disturbed;
    begin_test("ring_reset_then_clk_reset");
    kept_set = fresh_set(cfg_set);
    write_set(kept_set);
    write_register(8'h05, 16'h0001);
    wait_cfg(kept_set);
    ring_cycles(20);
    expect_register(8'h05, 16'h0002);

    // ring_rst_n alone
    done = 1'b0;
    disturbed = 0;
    fork
      begin
        while (!done) begin
          @(posedge clk);
          if (!(cfg_valid && cfg_set == kept_set)) disturbed++;
        end
      end
      begin
        pulse_ring_reset(1 + $urandom_range(10));
        ring_settle();
        expect_register(8'h01, 16'd1536);
        expect_register(8'h05, 16'h0000);
        ring_cycles(200);
        done = 1'b1;
      end
    join
    if (disturbed != 0) begin
      fail($sformatf("ring_rst_n moved the clk side off %08h for %0d clk cycles", kept_set,
                     disturbed));
    end

    // then rst_n alone
    pulse_clk_reset(1 + $urandom_range(20));
    expect_no_fetch(2000);
    new_set = fresh_set(kept_set);
    write_set(new_set);
    write_register(8'h05, 16'h0001);
    wait_cfg(new_set);
    ring_cycles(20);
    expect_register(8'h05, 16'h0002);
    end_test();
  endtask

  task automatic test_commit_while_busy();
    logic [31:0] first_set;
    logic [31:0] second_set;
    begin_test("commit_while_busy");
    rst_n = 1'b0;
    first_set = fresh_set(model_committed);
    write_set(first_set);
    write_register(8'h05, 16'h0001);
    expect_register(8'h05, 16'h0003);
    second_set = fresh_set(first_set);
    write_set(second_set);
    write_register(8'h05, 16'h0001);
    expect_register(8'h05, 16'h0003);
    if (cfg_valid) begin
      fail("cfg_valid high in rst_n");
    end
    #($urandom_range(ring_ps));
    rst_n = 1'b1;
    wait_cfg(second_set);
    ring_cycles(20);
    expect_register(8'h05, 16'h0002);
    end_test();
  endtask

  // a ring reset at each phase of a commit: the clk side keeps the old set or takes the new one
  task automatic test_ring_reset_sweep();
    logic [31:0] old_set;
    logic [31:0] new_set;
    int kept;
    int taken;
    begin_test("ring_reset_sweep");
    kept = 0;
    taken = 0;
    events_on = 1'b1;
    for (int step = 0; step < 48; step++) begin
      old_set = cfg_set;
      new_set = fresh_set(old_set);
      write_set(new_set);
      send_frame(make_frame(2'd1, 4'd0, 8'h05, 16'h0001), 1);
      model_write(8'h05, 16'h0001);
      #(step * ring_ps / 4);
      pulse_ring_reset(1 + $urandom_range(3));
      ring_settle();
      ring_cycles(20);
      if (!cfg_valid) begin
        fail("cfg_valid fell on a ring reset");
      end
      if (cfg_set == old_set) begin
        kept++;
      end else if (cfg_set == new_set) begin
        taken++;
      end else begin
        fail($sformatf("clk side holds %08h, neither %08h nor %08h", cfg_set, old_set, new_set));
      end
      expect_register(8'h01, 16'd1536);
      expect_register(8'h05, 16'd0);
      new_set = fresh_set(cfg_set);
      write_set(new_set);
      write_register(8'h05, 16'h0001);
      wait_cfg(new_set);
    end
    events_on = 1'b0;
    $display("ring reset sweep: old set kept %0d times, new set taken %0d times", kept, taken);
    if (kept == 0 || taken == 0) begin
      fail("the sweep missed the transfer window");
    end
    end_test();
  endtask

  // a clk reset at each phase of a commit: the fetch brings the new set
  task automatic test_clk_reset_sweep();
    logic [31:0] new_set;
    begin_test("clk_reset_sweep");
    events_on = 1'b1;
    for (int step = 0; step < 32; step++) begin
      new_set = fresh_set(cfg_set);
      write_set(new_set);
      send_frame(make_frame(2'd1, 4'd0, 8'h05, 16'h0001), 1);
      model_write(8'h05, 16'h0001);
      #(step * clk_ps / 2);
      pulse_clk_reset(1 + $urandom_range(3));
      wait_cfg(new_set);
    end
    events_on = 1'b0;
    clk_cycles(4);
    ring_cycles(40);
    expect_status();
    end_test();
  endtask

  // a ring reset inside a frame: the tail after release is not taken
  task automatic test_ring_reset_in_frame();
    logic [31:0] frame;
    begin_test("ring_reset_in_frame");
    frame = make_frame(2'd1, 4'd0, 8'h01, 16'h0123);
    fork
      send_frame(frame, 1);
      begin
        ring_cycles(6);
        ring_rst_n = 1'b0;
        ring_cycles(2);
        ring_rst_n = 1'b1;
        ring_reset_model();
      end
    join
    ring_settle();
    expect_register(8'h01, 16'd1536);
    send_frame(make_frame(2'd0, 4'd3, 8'h11, 16'h2222), 1);
    ring_cycles(40);
    if (monitor_out_count + monitor_lost != monitor_in_count) begin
      fail("a frame after the reset went missing");
    end
    end_test();
  endtask

  // ring reset clears the status copies, and the next change refreshes them
  task automatic test_status_after_ring_reset();
    begin_test("status_after_ring_reset");
    run_events(200);
    ring_cycles(40);
    expect_status();
    pulse_ring_reset(2);
    ring_settle();
    for (int address = 8; address < 12; address++) begin
      expect_register(8'(address), 16'd0);
    end
    run_events(200);
    ring_cycles(40);
    expect_status();
    end_test();
  endtask

  initial begin
    test_power_up();
    test_first_commit();
    test_traffic();
    test_registers();
    test_commit();
    test_status();
    test_last_lane();
    test_clk_reset();
    test_clk_reset_during_ring_reset();
    test_ring_reset_then_clk_reset();
    test_commit_while_busy();
    test_ring_reset_sweep();
    test_clk_reset_sweep();
    test_ring_reset_in_frame();
    test_status_after_ring_reset();
    test_traffic();
    test_name = "end";
    $display("clk %0d ps, ring_clk %0d ps, seed %0d: %0d frames checked, %0d lost in resets",
             clk_ps, ring_ps, seed, monitor_out_count, monitor_lost);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || errors != 0) begin
      $fatal(1, "ring unit test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000 * ring_ps + 64'd200_000 * clk_ps);
    $fatal(1, "timeout in test %s", test_name);
  end

endmodule
