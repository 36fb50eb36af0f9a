// Self-checking top-level testbench of hte_slice, driven by model vectors
`timescale 1ns / 1ps

module hte_slice_tb;

  localparam int INPUT_DEPTH = 131072;
  localparam int OUTPUT_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 1024;
  localparam int RING_LATENCY = 34;
  localparam int RING_FRAMES = 4096;
  localparam int STALL_LIMIT = 30000;
  localparam int POLL_LIMIT = 64;
  localparam int BAND_STARTS = 64;
  localparam longint NO_HOLD = 64'h0000_0000_FFFF_FFFF;
  localparam int HEADER_OVERRUN = 9;
  localparam logic [7:0] REG_OVERRUNS = 8'h09;

  // script opcodes, as written by the vector generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SIZES = 8'h01;
  localparam logic [7:0] OP_WATCHDOG = 8'h02;
  localparam logic [7:0] OP_MODE = 8'h03;
  localparam logic [7:0] OP_FEED = 8'h04;
  localparam logic [7:0] OP_WAIT_IN = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT = 8'h06;
  localparam logic [7:0] OP_HOLD_OUT = 8'h07;
  localparam logic [7:0] OP_SKIP_OUT = 8'h08;
  localparam logic [7:0] OP_ALT = 8'h09;
  localparam logic [7:0] OP_RING = 8'h0A;
  localparam logic [7:0] OP_POLL = 8'h0B;
  localparam logic [7:0] OP_RING_RESET = 8'h0C;
  localparam logic [7:0] OP_RST_ASSERT = 8'h0D;
  localparam logic [7:0] OP_RST_RELEASE = 8'h0E;
  localparam logic [7:0] OP_DELAY = 8'h0F;
  localparam logic [7:0] OP_IN_BELOW = 8'h10;
  localparam logic [7:0] OP_READ_MAYBE = 8'h11;
  localparam logic [7:0] OP_FIGURES = 8'h12;
  localparam logic [7:0] OP_INPUT_STALLS = 8'h13;
  localparam logic [7:0] OP_INPUT_LEAD = 8'h14;
  localparam logic [7:0] OP_OUT_REACHED = 8'h15;
  localparam logic [7:0] OP_NO_INPUT = 8'h16;
  localparam logic [7:0] OP_OVERRUNS = 8'h17;
  localparam logic [7:0] OP_BANDS = 8'h18;
  localparam logic [7:0] OP_EMPTY = 8'h19;

  // ring frame flags of OP_RING
  localparam int FLAG_CHECK = 16;
  localparam int FLAG_MAYBE = 17;
  localparam int FLAG_AT_ONCE = 18;
  localparam int FLAG_NO_WAIT = 19;
  localparam int FLAG_COMMITTED = 20;

  // ports
  logic         clk;
  logic         rst_n;
  logic [31:0]  smp_data;
  logic         smp_valid;
  logic         smp_ready;
  logic [63:0]  cod_data;
  logic         cod_valid;
  logic         cod_last;
  logic         cod_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_data;
  logic         ring_in_frame;
  logic         ring_out_data;
  logic         ring_out_frame;
  logic [255:0] pt_in_data;
  logic         pt_in_valid;
  logic [14:0]  pt_in_tag;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [14:0]  pt_out_tag;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hte_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cod_data       (cod_data),
    .cod_valid      (cod_valid),
    .cod_last       (cod_last),
    .cod_ready      (cod_ready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_in_tag      (pt_in_tag),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag)
  );

  // vectors
  logic [31:0] input_words [INPUT_DEPTH];
  logic [67:0] output_words [OUTPUT_DEPTH];
  logic [63:0] script [SCRIPT_DEPTH];
  string       test_name;
  string       vectors;

  // run state shared by the processes below, all set at time zero because a
  // netlist simulation fills variables without an initial value at random
  longint cycle = 0;
  longint last_progress = 0;
  longint watchdog_limit = 1000000;
  int     input_total = 0;
  int     output_total = 0;
  int     accepted = 0;
  int     feed_limit = 0;
  int     out_pointer = 0;
  longint hold_at = NO_HOLD;
  int     valid_stall = 0;
  int     ready_stall = 0;
  int     hold_period = 0;
  int     hold_length = 0;
  bit     alt_armed = 0;
  bit     alt_skip = 0;
  int     alt_a = 0;
  int     alt_b = 0;
  int     alt_end = 0;
  bit     clk_checks = 0;
  bit     ring_checks = 0;
  longint input_stall_cycles = 0;
  longint band_start_cycle [BAND_STARTS];
  longint header_cycle [BAND_STARTS];
  int     packets_offered = 0;
  bit     packet_open = 0;
  longint last_word_cycle = 0;
  bit     header_next = 1;
  int     bands_coded = 0;
  int     bands_empty = 0;
  int     overrun_headers = 0;
  bit     finished = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t (clk cycle %0d, test %s): %s", $realtime, cycle, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  real clk_period_ns;

  initial begin
    clk = 1'b0;
    clk_period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever #12.5 ring_clk = ~ring_clk;
  end

  // sample input, output check, pass-through and watchdogs
  logic [255:0] pt_data_sent [2];
  logic         pt_valid_sent [2];
  logic [14:0]  pt_tag_sent [2];
  int           pt_edges = 0;
  logic         cod_valid_before = 1'b0;
  logic         cod_ready_before = 1'b0;
  logic [63:0]  cod_data_before = '0;
  logic         cod_last_before = 1'b0;
  logic         rst_n_before = 1'b0;

  function automatic logic [31:0] junk_word();
    return $urandom();
  endfunction

  always @(posedge clk) begin
    logic [64:0] expected;
    logic [64:0] observed;
    bit          long_hold;

    cycle++;

    // pass-through: every beat one cycle later, also in reset
    if (pt_edges >= 2) begin
      if (pt_out_data !== pt_data_sent[1] || pt_out_valid !== pt_valid_sent[1] || pt_out_tag !== pt_tag_sent[1])
        fail($sformatf("pass-through: got valid %b tag %h, expected valid %b tag %h (data %s)",
                       pt_out_valid, pt_out_tag, pt_valid_sent[1], pt_tag_sent[1],
                       pt_out_data === pt_data_sent[1] ? "equal" : "differs"));
    end
    pt_edges++;
    pt_data_sent[1] = pt_data_sent[0];
    pt_valid_sent[1] = pt_valid_sent[0];
    pt_tag_sent[1] = pt_tag_sent[0];
    pt_data_sent[0] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    pt_valid_sent[0] = 1'($urandom());
    pt_tag_sent[0] = 15'($urandom());
    pt_in_data <= pt_data_sent[0];
    pt_in_valid <= pt_valid_sent[0];
    pt_in_tag <= pt_tag_sent[0];

    // The RTL ties scan_out low, but in the routed netlist each bit carries the last flop of its
    // chain, so the scan outputs are not checked here.
    if (clk_checks) begin
      if ($isunknown(smp_ready) || $isunknown(cod_valid) || $isunknown(cod_last))
        fail($sformatf("unknown control output: smp_ready %b cod_valid %b cod_last %b", smp_ready, cod_valid, cod_last));
      if (!rst_n && smp_ready)
        fail("smp_ready high while rst_n is asserted");

      // output stream rules
      if (!cod_valid && (cod_data !== 64'd0 || cod_last !== 1'b0))
        fail($sformatf("cod_data %h cod_last %b while cod_valid is low", cod_data, cod_last));
      if (rst_n && rst_n_before && cod_valid_before && !cod_ready_before) begin
        if (!cod_valid || cod_data !== cod_data_before || cod_last !== cod_last_before)
          fail($sformatf("output changed while not taken: %b %h %b after %h %b",
                         cod_valid, cod_data, cod_last, cod_data_before, cod_last_before));
      end

      // first offer of each packet, for the input lead
      if (!rst_n) begin
        packet_open = 1'b0;
      end else if (cod_valid && !packet_open) begin
        if (packets_offered < BAND_STARTS)
          header_cycle[packets_offered] = cycle;
        packets_offered++;
        packet_open = 1'b1;
      end
      if (cod_valid && cod_ready && cod_last)
        packet_open = 1'b0;

      // OVERRUNS counts from rst_n, and a packet cut short by rst_n is followed by a header.
      if (!rst_n) begin
        header_next = 1'b1;
        overrun_headers = 0;
      end

      // output words against the model
      if (cod_valid && cod_ready) begin
        observed = {cod_last, cod_data};
        if (alt_armed && out_pointer == alt_a) begin
          alt_armed = 1'b0;
          if (observed === output_words[alt_b][64:0]) begin
            out_pointer = alt_b;
            $display("note: tile after the interrupted commit took the new set");
          end else begin
            alt_skip = 1'b1;
            $display("note: tile after the interrupted commit kept the previous set");
          end
        end
        if (out_pointer >= output_total)
          fail($sformatf("output word %h beyond the %0d expected", cod_data, output_total));
        expected = output_words[out_pointer][64:0];
        if (observed !== expected)
          fail($sformatf("output word %0d: got %h last %b, expected %h last %b",
                         out_pointer, cod_data, cod_last, expected[63:0], expected[64]));
        out_pointer++;
        if (alt_skip && out_pointer == alt_b) begin
          out_pointer = alt_end;
          alt_skip = 1'b0;
        end

        // band counts from the headers
        if (header_next && cod_data[HEADER_OVERRUN]) begin
          bands_empty++;
          overrun_headers++;
        end else if (header_next) begin
          bands_coded++;
        end
        header_next = cod_last;
        last_progress = cycle;
      end

      // input stream
      if (smp_valid && smp_ready) begin
        if (accepted < BAND_STARTS * 2048 && accepted % 2048 == 0)
          band_start_cycle[accepted / 2048] = cycle;
        accepted++;
        if (accepted == input_total)
          last_word_cycle = cycle;
        last_progress = cycle;
      end else if (smp_valid && accepted > 0 && accepted < input_total) begin
        input_stall_cycles++;
      end
    end

    if (!smp_valid || smp_ready) begin
      if (accepted < feed_limit && $urandom_range(99) >= valid_stall) begin
        smp_valid <= 1'b1;
        smp_data <= input_words[accepted];
      end else begin
        smp_valid <= 1'b0;
        smp_data <= junk_word();
      end
    end

    long_hold = hold_period != 0 && (cycle % hold_period) < hold_length;
    cod_ready <= clk_checks && out_pointer < hold_at && !long_hold && $urandom_range(99) >= ready_stall;

    cod_valid_before = cod_valid;
    cod_ready_before = cod_ready;
    cod_data_before = cod_data;
    cod_last_before = cod_last;
    rst_n_before = rst_n;

    if (!finished && cycle > watchdog_limit)
      fail($sformatf("watchdog: the run took more than %0d cycles", watchdog_limit));
    if (!finished && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles (%0d of %0d words in, %0d of %0d out)",
                     STALL_LIMIT, accepted, input_total, out_pointer, output_total));
  end

  // ring frames: expectations from the control process, checks here
  logic [31:0] frame_expected [RING_FRAMES];
  logic [31:0] frame_mask [RING_FRAMES];
  bit          frame_maybe [RING_FRAMES];
  logic [15:0] frame_data [RING_FRAMES];
  bit          frame_taken [RING_FRAMES];
  int          frames_sent = 0;
  int          frames_seen = 0;
  int          frames_due = 0;
  int          frames_resolved = 0;
  longint      frame_due [RING_FRAMES];
  longint      ring_cycle = 0;
  bit          in_active = 0;
  bit          in_lost = 0;
  int          in_bits = 0;
  longint      in_start = 0;
  bit          out_active = 0;
  bit          out_ignore = 0;
  int          out_bits = 0;
  longint      out_start = 0;
  logic [31:0] out_shift = '0;

  task automatic resolve(input int index, input bit taken, input logic [15:0] data);
    frame_taken[index] = taken;
    frame_data[index] = data;
    frames_resolved = index + 1;
    last_progress = cycle;
  endtask

  always @(posedge ring_clk) begin
    int index;

    ring_cycle++;

    if (!ring_rst_n) begin
      // frames in flight are lost, and the transmitter must be quiet
      if (ring_checks && ring_out_frame !== 1'b0)
        fail("ring_out_frame high while ring_rst_n is asserted");
      for (int i = frames_due; i < frames_seen; i++)
        resolve(i, 1'b0, 16'd0);
      frames_due = frames_seen;
      if (in_active)
        in_lost = 1'b1;
      out_active = 1'b0;
      out_ignore = 1'b1;
    end

    // frames arriving
    if (ring_in_frame) begin
      if (!in_active) begin
        in_active = 1'b1;
        in_bits = 0;
        in_start = ring_cycle;
        in_lost = !ring_rst_n;
      end
      in_bits++;
      if (in_bits == 32) begin
        index = frames_seen;
        if (verbose)
          $display("%t ring frame %0d in at ring cycle %0d%s", $realtime, index, in_start, in_lost ? ", lost" : "");
        if (in_lost) begin
          resolve(index, 1'b0, 16'd0);
        end else begin
          frame_due[index] = in_start + RING_LATENCY;
        end
        frames_seen++;
        if (in_lost)
          frames_due = frames_seen;
      end
    end else begin
      in_active = 1'b0;
    end

    // frames leaving
    if (ring_checks) begin
      if ($isunknown(ring_out_frame) || $isunknown(ring_out_data))
        fail($sformatf("unknown ring output: frame %b data %b", ring_out_frame, ring_out_data));
      if (!ring_out_frame && ring_out_data)
        fail("ring_out_data high while ring_out_frame is low");
    end

    if (out_ignore) begin
      if (ring_rst_n && !ring_out_frame)
        out_ignore = 1'b0;
    end else if (ring_out_frame) begin
      if (!out_active) begin
        out_active = 1'b1;
        out_bits = 0;
        out_start = ring_cycle;
        if (frames_due >= frames_seen)
          fail($sformatf("ring frame leaves at ring cycle %0d, none due", ring_cycle));
        if (frame_due[frames_due] != ring_cycle)
          fail($sformatf("ring frame leaves at ring cycle %0d, frame %0d is due at %0d", ring_cycle,
                         frames_due, frame_due[frames_due]));
      end
      out_shift = {out_shift[30:0], ring_out_data};
      out_bits++;
      if (out_bits > 32)
        fail("ring frame longer than 32 bits");
    end else if (out_active) begin
      out_active = 1'b0;
      index = frames_due;
      if (verbose)
        $display("%t ring frame %h out at ring cycle %0d", $realtime, out_shift, out_start);
      if (out_bits != 32)
        fail($sformatf("ring frame of %0d bits", out_bits));
      if ((out_shift & frame_mask[index]) !== (frame_expected[index] & frame_mask[index]))
        fail($sformatf("ring frame %0d: got %h, expected %h (mask %h)", index, out_shift,
                       frame_expected[index], frame_mask[index]));
      frames_due++;
      resolve(index, 1'b1, out_shift[15:0]);
    end

    // a frame that should have started by now
    if (!out_ignore && frames_due < frames_seen && !out_active && frame_due[frames_due] < ring_cycle) begin
      if (frame_maybe[frames_due]) begin
        frames_due++;
        resolve(frames_due - 1, 1'b0, 16'd0);
      end else begin
        fail($sformatf("no ring frame %0d ring cycles after frame %0d arrived (due at ring cycle %0d)",
                       RING_LATENCY, frames_due, frame_due[frames_due]));
      end
    end
  end

  // ring master
  function automatic logic [31:0] answer(input logic [31:0] frame, input logic [15:0] data);
    logic [1:0] op;
    logic [3:0] hop;
    op = frame[31:30];
    hop = frame[29:26];
    if ((op == 2'd1 || op == 2'd2) && hop == 4'd0)
      return {2'd3, 4'd0, 2'd0, frame[23:16], data};
    if (op == 2'd1 || op == 2'd2)
      return {op, hop - 4'd1, frame[25:0]};
    return frame;
  endfunction

  // ring inputs change on the falling edge, clear of the sampling edge
  task automatic ring_send(input logic [31:0] frame, input bit at_once);
    for (int i = 31; i >= 0; i--) begin
      if (i != 31 || !at_once)
        @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
  endtask

  task automatic ring_frame(input logic [31:0] frame, input logic [23:0] flags, input bit wait_answer,
                            output logic [15:0] data, output bit taken);
    int index;
    bit access;
    access = (frame[31:30] == 2'd1 || frame[31:30] == 2'd2) && frame[29:26] == 4'd0;
    index = frames_sent;
    frames_sent++;
    frame_expected[index] = answer(frame, frame[31:30] == 2'd1 ? frame[15:0] : flags[15:0]);
    if (access && frame[31:30] == 2'd2 && !flags[FLAG_CHECK])
      frame_mask[index] = 32'hFFFF_0000;
    else if (access && frame[31:30] == 2'd2 && flags[FLAG_COMMITTED])
      frame_mask[index] = 32'hFFFF_0002;
    else
      frame_mask[index] = 32'hFFFF_FFFF;
    frame_maybe[index] = flags[FLAG_MAYBE];
    ring_send(frame, flags[FLAG_AT_ONCE]);
    data = 16'd0;
    taken = 1'b0;
    if (wait_answer) begin
      while (frames_resolved <= index)
        @(posedge ring_clk);
      data = frame_data[index];
      taken = frame_taken[index];
    end
  endtask

  // control
  bit          maybe_taken = 0;
  bit          verbose = 0;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_script();
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [15:0] data;
    bit          taken;
    int          tries;
    longint      band_cycles;
    longint      lead;
    int          lead_bands;
    int          accepted_before;

    for (int step = 0; step < SCRIPT_DEPTH; step++) begin
      op = script[step][63:56];
      a = script[step][55:32];
      b = script[step][31:0];
      if ($isunknown(script[step]))
        fail($sformatf("script step %0d is unknown: missing vectors in %s?", step, vectors));
      if (verbose)
        $display("%t step %0d: op %h a %h b %h (%0d words in, %0d out)", $realtime, step, op, a, b, accepted, out_pointer);
      case (op)
        OP_SIZES: begin
          input_total = int'(a);
          output_total = int'(b);
        end
        OP_WATCHDOG: watchdog_limit = longint'(b);
        OP_MODE: begin
          valid_stall = int'(a[7:0]);
          ready_stall = int'(a[15:8]);
          hold_period = int'(b[15:0]);
          hold_length = int'(b[31:16]);
        end
        OP_FEED: feed_limit = int'(b);
        OP_WAIT_IN: while (accepted < int'(b)) @(negedge clk);
        OP_WAIT_OUT: while (out_pointer < int'(b)) @(negedge clk);
        OP_HOLD_OUT: hold_at = longint'(b);
        OP_SKIP_OUT: out_pointer = int'(b);
        OP_ALT: begin
          alt_a = int'(a);
          alt_b = int'(b[31:16]);
          alt_end = int'(b[15:0]);
          alt_armed = 1'b1;
        end
        OP_RING: begin
          ring_frame(b, a, !a[FLAG_NO_WAIT], data, taken);
          if (a[FLAG_MAYBE])
            maybe_taken = taken;
        end
        OP_POLL: begin
          tries = 0;
          do begin
            ring_frame(b, 24'd0, 1'b1, data, taken);
            tries++;
            if (tries > POLL_LIMIT)
              fail("COMMIT stays busy");
          end while (data[0]);
        end
        OP_RING_RESET: begin
          fork
            if (!a[16])
              ring_frame(b, 24'd0, 1'b0, data, taken);
            begin
              // reset edges between clock edges, so no flop sees both at once
              repeat (int'(a[7:0])) @(posedge ring_clk);
              @(negedge ring_clk);
              ring_rst_n = 1'b0;
              repeat (int'(a[15:8])) @(negedge ring_clk);
              ring_rst_n = 1'b1;
            end
          join
        end
        OP_RST_ASSERT: begin
          @(negedge clk);
          rst_n = 1'b0;
        end
        OP_RST_RELEASE: begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        OP_DELAY: wait_clk(int'(b));
        OP_IN_BELOW: begin
          if (accepted >= int'(b))
            fail($sformatf("step %0d finished after word %0d was accepted", step - 1, b));
        end
        OP_READ_MAYBE: begin
          ring_frame(b, 24'd0, 1'b1, data, taken);
          if (data !== (maybe_taken ? a[15:0] : b[15:0]))
            fail($sformatf("register %h reads %h after a write that was %s", b[23:16], data,
                           maybe_taken ? "answered" : "not answered"));
        end
        OP_FIGURES: begin
          band_cycles = last_word_cycle - band_start_cycle[(input_total - 1) / int'(a)];
          for (int band = 1; band <= (input_total - 1) / int'(a); band++) begin
            if (band_start_cycle[band] - band_start_cycle[band - 1] > band_cycles)
              band_cycles = band_start_cycle[band] - band_start_cycle[band - 1];
          end
          $display("FIGURE band_cycles %0d", band_cycles);
          $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
        end
        OP_INPUT_STALLS: begin
          if (input_stall_cycles > longint'(b))
            fail($sformatf("the input stalled for %0d cycles, at most %0d expected", input_stall_cycles, b));
        end
        OP_INPUT_LEAD: begin
          // lead of band n's first word over the offer of band n - 2's header
          lead = 0;
          lead_bands = 0;
          for (int band = 2; band < BAND_STARTS && band <= (accepted - 1) / 2048; band++) begin
            if (band - 2 < packets_offered) begin
              if (header_cycle[band - 2] - band_start_cycle[band] > lead)
                lead = header_cycle[band - 2] - band_start_cycle[band];
              if (header_cycle[band - 2] - band_start_cycle[band] >= longint'(b))
                lead_bands++;
            end
          end
          $display("FIGURE input_lead_cycles %0d", lead);
          $display("FIGURE input_lead_bands %0d", lead_bands);
          if (lead_bands < int'(a))
            fail($sformatf("%0d bands led the header two bands back by %0d cycles, %0d expected (best lead %0d)",
                           lead_bands, b, a, lead));
        end
        OP_NO_INPUT: begin
          accepted_before = accepted;
          for (int wait_cycle = 0; wait_cycle < int'(b); wait_cycle++) begin
            @(negedge clk);
            if (accepted != accepted_before)
              fail($sformatf("sample word %0d accepted %0d cycles into a wait of %0d in which none may be",
                             accepted_before, wait_cycle + 1, b));
          end
        end
        OP_OVERRUNS: begin
          ring_frame({2'd2, 4'd0, 2'd0, REG_OVERRUNS, 16'd0}, 24'd0, 1'b1, data, taken);
          if (!taken)
            fail("no response to the OVERRUNS read");
          if (a[0])
            $display("FIGURE overruns %0d", data);
          if (data !== 16'(overrun_headers))
            fail($sformatf("OVERRUNS reads %0d, but %0d band headers since rst_n had the overrun bit",
                           data, overrun_headers));
        end
        OP_BANDS: begin
          $display("FIGURE bands_coded %0d", bands_coded);
          $display("FIGURE bands_empty %0d", bands_empty);
          if (bands_empty > int'(b))
            fail($sformatf("%0d bands sent empty, at most %0d expected", bands_empty, b));
          if (bands_coded + bands_empty != int'(a))
            fail($sformatf("%0d bands sent, %0d expected", bands_coded + bands_empty, a));
        end
        OP_EMPTY: begin
          $display("FIGURE %s_bands_empty %0d", test_name, bands_empty);
          if (bands_empty > int'(b))
            fail($sformatf("%0d bands sent empty, at most %0d expected", bands_empty, b));
        end
        OP_OUT_REACHED: begin
          if (out_pointer < int'(b))
            fail($sformatf("%0d output words after step %0d, expected %0d", out_pointer, step - 1, b));
        end
        OP_END: begin
          while (accepted < input_total || out_pointer < output_total) @(negedge clk);
          finished = 1'b1;
          hold_at = NO_HOLD;
          wait_clk(500);
          if (out_pointer != output_total)
            fail($sformatf("%0d output words, expected %0d", out_pointer, output_total));
          return;
        end
        default: fail($sformatf("script step %0d has opcode %h", step, op));
      endcase
      last_progress = cycle;
    end
    fail("script has no end");
  endtask

  // The vectors are read from beside this file, not from the folder the bench
  // runs in, so that a patched copy of the bench reads its own.
  function automatic string source_folder();
    string path = `__FILE__;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == "/")
        return path.substr(0, i - 1);
    end
    return ".";
  endfunction

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    vectors = {source_folder(), "/vectors/", test_name};
    $readmemh({vectors, "/input.hex"}, input_words);
    $readmemh({vectors, "/output.hex"}, output_words);
    $readmemh({vectors, "/script.hex"}, script);

    cycle = 0;
    last_progress = 0;
    watchdog_limit = 1000000;
    hold_at = NO_HOLD;
    feed_limit = 0;
    accepted = 0;
    out_pointer = 0;
    input_stall_cycles = 0;
    smp_valid = 1'b0;
    smp_data = 32'd0;
    cod_ready = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets from the start; the ring takes frames once its reset has
    // passed the synchronizer
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clk_checks = 1'b1;
    ring_checks = 1'b1;
    repeat (8) @(negedge ring_clk);

    run_script();
    $display("test %s: %0d words in, %0d words out, %0d ring frames, %0d cycles",
             test_name, accepted, out_pointer, frames_sent, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
