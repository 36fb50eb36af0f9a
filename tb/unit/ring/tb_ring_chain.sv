// Two hte_ring slices in a chain, with slice 1's ring reset swept across its frames
module tb_ring_chain;

  // clocks, in ps
  int unsigned clk1_ps = 8695;
  int unsigned clk2_ps = 8695;
  int unsigned ring_ps = 25000;
  int unsigned seed = 1;

  logic clk1 = 1'b0;
  logic clk2 = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("clk1_ps=%d", clk1_ps));
    void'($value$plusargs("clk2_ps=%d", clk2_ps));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(1 + $urandom_range(clk1_ps));
        forever begin
          clk1 = 1'b1;
          #(clk1_ps / 2);
          clk1 = 1'b0;
          #(clk1_ps - clk1_ps / 2);
        end
      end
      begin
        #(1 + $urandom_range(clk2_ps));
        forever begin
          clk2 = 1'b1;
          #(clk2_ps / 2);
          clk2 = 1'b0;
          #(clk2_ps - clk2_ps / 2);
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
  logic rst1_n = 1'b0;
  logic rst2_n = 1'b0;
  logic ring_rst1_n = 1'b0;
  logic ring_rst2_n = 1'b0;
  logic clk_reset1_n;
  logic clk_reset2_n;
  logic ring_reset1_n;
  logic ring_reset2_n;

  hte_reset_sync u_clk_reset1 (
    .clk         (clk1),
    .reset_in_n  (rst1_n),
    .test_mode   (1'b0),
    .reset_out_n (clk_reset1_n)
  );

  hte_reset_sync u_ring_reset1 (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst1_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_reset1_n)
  );

  hte_reset_sync u_clk_reset2 (
    .clk         (clk2),
    .reset_in_n  (rst2_n),
    .test_mode   (1'b0),
    .reset_out_n (clk_reset2_n)
  );

  hte_reset_sync u_ring_reset2 (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst2_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_reset2_n)
  );

  // slice 1
  logic        ring_in_data1 = 1'b0;
  logic        ring_in_frame1 = 1'b0;
  logic        ring_out_data1;
  logic        ring_out_frame1;
  logic        cfg_valid1;
  logic [11:0] cfg_budget1;
  logic [3:0]  cfg_plane_min1;
  logic [3:0]  cfg_plane_max1;
  logic [3:0]  cfg_plane_offset1;
  logic [7:0]  cfg_tile_bands1;

  hte_ring u_slice1 (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset1_n),
    .ring_in_data     (ring_in_data1),
    .ring_in_frame    (ring_in_frame1),
    .ring_out_data    (ring_out_data1),
    .ring_out_frame   (ring_out_frame1),
    .clk              (clk1),
    .clk_reset_n      (clk_reset1_n),
    .cfg_valid        (cfg_valid1),
    .cfg_budget       (cfg_budget1),
    .cfg_plane_min    (cfg_plane_min1),
    .cfg_plane_max    (cfg_plane_max1),
    .cfg_plane_offset (cfg_plane_offset1),
    .cfg_tile_bands   (cfg_tile_bands1),
    .event_band       (1'b0),
    .event_band_info  (16'd0),
    .event_overrun    (1'b0),
    .event_drop       (1'b0)
  );

  // slice 2, fed by slice 1
  logic        ring_out_data2;
  logic        ring_out_frame2;
  logic        cfg_valid2;
  logic [11:0] cfg_budget2;
  logic [3:0]  cfg_plane_min2;
  logic [3:0]  cfg_plane_max2;
  logic [3:0]  cfg_plane_offset2;
  logic [7:0]  cfg_tile_bands2;

  hte_ring u_slice2 (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset2_n),
    .ring_in_data     (ring_out_data1),
    .ring_in_frame    (ring_out_frame1),
    .ring_out_data    (ring_out_data2),
    .ring_out_frame   (ring_out_frame2),
    .clk              (clk2),
    .clk_reset_n      (clk_reset2_n),
    .cfg_valid        (cfg_valid2),
    .cfg_budget       (cfg_budget2),
    .cfg_plane_min    (cfg_plane_min2),
    .cfg_plane_max    (cfg_plane_max2),
    .cfg_plane_offset (cfg_plane_offset2),
    .cfg_tile_bands   (cfg_tile_bands2),
    .event_band       (1'b0),
    .event_band_info  (16'd0),
    .event_overrun    (1'b0),
    .event_drop       (1'b0)
  );

  // error reporting
  int    errors = 0;
  int    error_limit = 40;
  string point = "power-up";

  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("%0t ERROR [%s] %s", $time, point, message);
    end
  endfunction

  function automatic string decode(input logic [31:0] word);
    return $sformatf("%08h (op %0d, hop %0d, address %02h, data %04h)", word, word[31:30],
                     word[29:26], word[23:16], word[15:0]);
  endfunction

  longint ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Checks start once every reset has been applied, because flops start random.
  logic checking = 1'b0;

  initial begin
    wait (!clk_reset1_n && !clk_reset2_n && !ring_reset1_n && !ring_reset2_n);
    @(posedge ring_clk);
    @(posedge clk1);
    @(posedge clk2);
    #1;
    checking = 1'b1;
  end

  // register models, a set packed as {budget, min, max, offset, tile bands}
  localparam logic [31:0] RESET_SET = {12'd1536, 4'd0, 4'd10, 4'd0, 8'd8};

  logic [31:0] model_work[1:2];
  logic [31:0] model_committed[1:2];
  bit          allowed_sets[logic [32:0]];
  int          model_writes[1:2];
  int          model_commits[1:2];
  int          model_reads[1:2];

  initial begin
    for (int slice = 1; slice <= 2; slice++) begin
      model_work[slice] = RESET_SET;
      model_committed[slice] = RESET_SET;
      model_writes[slice] = 0;
      model_commits[slice] = 0;
      model_reads[slice] = 0;
      allowed_sets[{slice == 2, RESET_SET}] = 1'b1;
    end
  end

  function automatic logic [15:0] model_register(input int slice, input logic [7:0] address);
    case (address)
      8'h00: return 16'h4854;
      8'h01: return {4'd0, model_work[slice][31:20]};
      8'h02: return {8'd0, model_work[slice][15:12], model_work[slice][19:16]};
      8'h03: return {12'd0, model_work[slice][11:8]};
      8'h04: return {8'd0, model_work[slice][7:0]};
      default: return 16'd0;
    endcase
  endfunction

  function automatic void model_write(input int slice, input logic [7:0] address,
                                      input logic [15:0] data);
    model_writes[slice]++;
    case (address)
      8'h01: model_work[slice][31:20] = data[11:0];
      8'h02: model_work[slice][19:12] = {data[3:0], data[7:4]};
      8'h03: model_work[slice][11:8] = data[3:0];
      8'h04: model_work[slice][7:0] = data[7:0];
      8'h05: begin
        model_committed[slice] = model_work[slice];
        allowed_sets[{slice == 2, model_work[slice]}] = 1'b1;
        model_commits[slice]++;
      end
      default: ;
    endcase
  endfunction

  // expected frames, each with the cycle its first bit reached the slice
  typedef struct {
    logic [31:0] word;
    logic [31:0] mask;
    longint      start;
    int          id;
    bit          optional;
    bit          resolved;
  } expect_t;

  // The busy and commit flags of COMMIT depend on the clk side, so only its zero bits are compared.
  function automatic expect_t pass_frame(input int slice, input logic [31:0] word,
                                         input longint start, input int id);
    expect_t entry;
    logic [1:0] op;
    logic [3:0] hop;
    logic [7:0] address;
    op = word[31:30];
    hop = word[29:26];
    address = word[23:16];
    entry.start = start;
    entry.id = id;
    entry.optional = 1'b0;
    entry.resolved = 1'b1;
    entry.mask = '1;
    if ((op == 2'd1 || op == 2'd2) && hop == 4'd0) begin
      if (op == 2'd1) begin
        entry.word = {2'd3, 4'd0, 2'd0, address, word[15:0]};
        model_write(slice, address, word[15:0]);
      end else begin
        entry.word = {2'd3, 4'd0, 2'd0, address, model_register(slice, address)};
        if (address == 8'h05) begin
          entry.mask[1:0] = 2'b00;
        end
        model_reads[slice]++;
      end
    end else if (op == 2'd1 || op == 2'd2) begin
      entry.word = {op, hop - 4'd1, word[25:0]};
    end else begin
      entry.word = word;
    end
    return entry;
  endfunction

  // stimulus log
  typedef struct {
    int          id;
    longint      start;
    logic [31:0] word;
    int          length;
  } sent_t;

  sent_t sent_frames[$];
  int    sent_id[longint];
  int    sent_count = 0;

  function automatic string describe_input(input longint cycle);
    sent_t frame;
    string length;
    for (int index = sent_frames.size() - 1; index >= 0; index--) begin
      frame = sent_frames[index];
      if (frame.start <= cycle) begin
        if (frame.length >= 0 && cycle - frame.start >= longint'(frame.length)) begin
          return $sformatf("the gap after frame %0d", frame.id);
        end
        length = (frame.length < 0) ? "still high" : $sformatf("%0d cycles", frame.length);
        return $sformatf("bit %0d of frame %0d (%08h, marker %s)", cycle - frame.start, frame.id,
                         frame.word, length);
      end
    end
    return "no frame";
  endfunction

  // slice 1 receiver model
  expect_t     expect1[$];
  logic        in1_armed = 1'b0;
  logic        in1_optional = 1'b0;
  int          in1_length = 0;
  logic [31:0] in1_bits = '0;
  longint      in1_start = 0;
  logic        low_at_reset1 = 1'b0;
  logic        in_reset1 = 1'b0;
  logic        tail1 = 1'b0;
  logic        long_tail_active = 1'b0;

  // slice 1 output
  int          out1_length = 0;
  logic [31:0] out1_bits = '0;
  longint      out1_start = 0;
  logic        out1_matched = 1'b0;
  logic        out1_from_tail = 1'b0;

  // slice 2 output, seen by slice 3
  expect_t     expect2[$];
  int          out2_length = 0;
  logic [31:0] out2_bits = '0;
  longint      out2_start = 0;
  logic        out2_matched = 1'b0;

  // counts
  int taken1 = 0;
  int whole1 = 0;
  int lost1 = 0;
  int cut1 = 0;
  int optional_taken = 0;
  int optional_dropped = 0;
  int arrived3 = 0;
  int resets1 = 0;
  int releases_in_frame = 0;
  int releases_in_long = 0;
  int receive_phase_hits[32];
  int send_phase_hits[32];

  initial begin
    foreach (receive_phase_hits[phase]) receive_phase_hits[phase] = 0;
    foreach (send_phase_hits[phase]) send_phase_hits[phase] = 0;
  end

  function automatic void slice1_sent(input bit cut);
    expect_t entry;
    string   word;
    word = cut ? $sformatf("%0d bits of %08h, cut by the reset", out1_length, out1_bits)
         : decode(out1_bits);
    if (out1_from_tail) begin
      fail($sformatf("slice 1 raised ring_out_frame at cycle %0d while its ring_in_frame had been high since before the release, and sent %s taken from %s",
                     out1_start, word, describe_input(out1_start - 34)));
    end
    if (!out1_matched) begin
      fail($sformatf("slice 1 sent %s at cycle %0d with no frame taken 34 cycles before, at %s",
                     word, out1_start, describe_input(out1_start - 34)));
      return;
    end
    if (cut) begin
      return;
    end
    entry = expect1.pop_front();
    if ((out1_bits & entry.mask) != (entry.word & entry.mask)) begin
      fail($sformatf("frame %0d left slice 1 as %s, expected %s", entry.id, decode(out1_bits),
                     decode(entry.word)));
      return;
    end
    whole1++;
    expect2.push_back(pass_frame(2, out1_bits, out1_start, entry.id));
  endfunction

  always @(posedge ring_clk) begin
    expect_t entry;
    if (checking) begin

      // reset of slice 1: phase coverage and losses
      if (!ring_reset1_n) begin
        if (!in_reset1) begin
          resets1++;
          if (ring_in_frame1 && in1_armed) begin
            receive_phase_hits[in1_length]++;
          end
          if (out1_length > 0 && out1_length < 32) begin
            send_phase_hits[out1_length]++;
          end else if (out1_length == 0 && expect1.size() > 0
                       && expect1[0].start + 34 == ring_cycle) begin
            send_phase_hits[0]++;
          end
        end
        in1_armed = 1'b0;
        in1_optional = 1'b0;
        in1_length = 0;
        low_at_reset1 = !ring_in_frame1;
        tail1 = ring_in_frame1;
        in_reset1 = 1'b1;
        model_work[1] = RESET_SET;
        model_committed[1] = RESET_SET;
      end else begin
        tail1 = tail1 && ring_in_frame1;
        if (in_reset1 && tail1) begin
          releases_in_frame++;
          if (long_tail_active) begin
            releases_in_long++;
          end
        end

        // A frame whose first bit is the first cycle out of reset may be taken or dropped.
        if (!ring_in_frame1) begin
          in1_armed = 1'b1;
          in1_optional = 1'b0;
          in1_length = 0;
        end else begin
          if (in_reset1 && low_at_reset1) begin
            in1_armed = 1'b1;
            in1_optional = 1'b1;
          end
          if (in1_armed) begin
            if (in1_length == 0) begin
              in1_start = ring_cycle;
            end
            in1_bits = {in1_bits[30:0], ring_in_data1};
            in1_length++;
            if (in1_length == 32) begin
              in1_armed = 1'b0;
              if (in1_optional) begin
                entry.word = in1_bits;
                entry.start = in1_start;
                entry.id = sent_id.exists(in1_start) ? sent_id[in1_start] : -1;
                entry.optional = 1'b1;
                entry.resolved = 1'b0;
                expect1.push_back(entry);
              end else begin
                expect1.push_back(pass_frame(1, in1_bits, in1_start,
                                             sent_id.exists(in1_start) ? sent_id[in1_start] : -1));
                taken1++;
              end
            end
          end
        end
        in_reset1 = 1'b0;
      end

      // slice 1 output
      if (ring_reset1_n && !ring_out_frame1 && ring_out_data1) begin
        fail("slice 1 drives ring_out_data outside a frame");
      end
      if (!ring_reset1_n) begin
        if (out1_length == 32) begin
          slice1_sent(1'b0);
        end else if (out1_length > 0) begin
          slice1_sent(1'b1);
          cut1++;
        end
        out1_length = 0;
        foreach (expect1[index]) begin
          if (expect1[index].resolved) begin
            lost1++;
          end else begin
            optional_dropped++;
          end
        end
        expect1.delete();
      end else if (ring_out_frame1) begin
        if (out1_length == 0) begin
          out1_start = ring_cycle;
          out1_from_tail = tail1;
          out1_matched = expect1.size() > 0 && expect1[0].start + 34 == ring_cycle;
          if (out1_matched && !expect1[0].resolved) begin
            expect1[0] = pass_frame(1, expect1[0].word, expect1[0].start, expect1[0].id);
            optional_taken++;
            taken1++;
          end
        end
        out1_bits = {out1_bits[30:0], ring_out_data1};
        out1_length++;
        if (out1_length == 33) begin
          fail($sformatf("ring_out_frame of slice 1 high for more than 32 cycles from cycle %0d",
                         out1_start));
        end
      end else begin
        if (out1_length == 32) begin
          slice1_sent(1'b0);
        end else if (out1_length > 0) begin
          if (out1_length < 32) begin
            fail($sformatf("ring_out_frame of slice 1 was high for %0d cycles from cycle %0d without a reset",
                           out1_length, out1_start));
          end
          if (out1_matched) begin
            void'(expect1.pop_front());
          end
        end
        out1_length = 0;
      end
      while (expect1.size() > 0 && expect1[0].start + 34 < ring_cycle
             && !(out1_length > 0 && out1_matched)) begin
        entry = expect1.pop_front();
        if (entry.optional && !entry.resolved) begin
          optional_dropped++;
        end else begin
          fail($sformatf("frame %0d, %s, did not leave slice 1 at cycle %0d", entry.id,
                         decode(entry.word), entry.start + 34));
        end
      end

      // slice 2 output
      if (ring_reset2_n && !ring_out_frame2 && ring_out_data2) begin
        fail("slice 2 drives ring_out_data outside a frame");
      end
      if (!ring_reset2_n) begin
        out2_length = 0;
        expect2.delete();
      end else if (ring_out_frame2) begin
        if (out2_length == 0) begin
          out2_start = ring_cycle;
          out2_matched = expect2.size() > 0 && expect2[0].start + 34 == ring_cycle;
        end
        out2_bits = {out2_bits[30:0], ring_out_data2};
        out2_length++;
        if (out2_length == 33) begin
          fail($sformatf("ring_out_frame of slice 2 high for more than 32 cycles from cycle %0d",
                         out2_start));
        end
      end else if (out2_length > 0) begin
        if (!out2_matched) begin
          fail($sformatf("slice 2 sent %s to slice 3 at cycle %0d with no frame due (%0d cycles)",
                         decode(out2_bits), out2_start, out2_length));
        end else begin
          entry = expect2.pop_front();
          if (out2_length != 32) begin
            fail($sformatf("slice 2 sent frame %0d with the marker high for %0d cycles",
                           entry.id, out2_length));
          end else if ((out2_bits & entry.mask) != (entry.word & entry.mask)) begin
            fail($sformatf("frame %0d left slice 2 as %s, expected %s", entry.id,
                           decode(out2_bits), decode(entry.word)));
          end else begin
            arrived3++;
          end
        end
        out2_length = 0;
      end
      while (expect2.size() > 0 && expect2[0].start + 34 < ring_cycle
             && !(out2_length > 0 && out2_matched)) begin
        entry = expect2.pop_front();
        fail($sformatf("frame %0d, %s, did not leave slice 2 at cycle %0d", entry.id,
                       decode(entry.word), entry.start + 34));
      end
    end
  end

  // clk-side configuration: every set taken must have been committed to that slice
  logic [31:0] cfg_set[1:2];
  logic [31:0] cfg_seen[1:2];
  logic        cfg_valid_seen[1:2];
  int          cfg_changes[1:2];

  assign cfg_set[1] = {cfg_budget1, cfg_plane_min1, cfg_plane_max1, cfg_plane_offset1,
                       cfg_tile_bands1};
  assign cfg_set[2] = {cfg_budget2, cfg_plane_min2, cfg_plane_max2, cfg_plane_offset2,
                       cfg_tile_bands2};

  initial begin
    for (int slice = 1; slice <= 2; slice++) begin
      cfg_seen[slice] = '0;
      cfg_valid_seen[slice] = 1'b0;
      cfg_changes[slice] = 0;
    end
  end

  function automatic void check_cfg(input int slice, input logic valid, input logic reset_n);
    if (checking && valid && (!cfg_valid_seen[slice] || cfg_set[slice] != cfg_seen[slice])) begin
      if (!allowed_sets.exists({slice == 2, cfg_set[slice]})) begin
        fail($sformatf("clk side of slice %0d took %08h, which was never committed there", slice,
                       cfg_set[slice]));
      end
      cfg_changes[slice]++;
    end
    if (checking && cfg_valid_seen[slice] && !valid && reset_n) begin
      fail($sformatf("cfg_valid of slice %0d fell without rst_n", slice));
    end
    cfg_seen[slice] = cfg_set[slice];
    cfg_valid_seen[slice] = valid;
  endfunction

  always @(posedge clk1) begin
    check_cfg(1, cfg_valid1, clk_reset1_n);
  end

  always @(posedge clk2) begin
    check_cfg(2, cfg_valid2, clk_reset2_n);
  end

  task automatic wait_cfg(input int slice, input logic [31:0] set);
    int cycles;
    cycles = 0;
    while (!(cfg_valid_seen[slice] && cfg_seen[slice] == set) && cycles < 1000) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (!(cfg_valid_seen[slice] && cfg_seen[slice] == set)) begin
      fail($sformatf("clk side of slice %0d holds %08h (valid %0b), expected %08h", slice,
                     cfg_seen[slice], cfg_valid_seen[slice], set));
    end
  endtask

  // Ring reset of slice 1, asserted and released between rising edges. A frame
  // can be dropped on arrival only if its marker overlaps the reset or the release.
  int pulses = 0;
  int drop_allowance = 0;

  task automatic pulse_slice1_reset(input int delay, input int length);
    repeat (delay) @(negedge ring_clk);
    #(1 + $urandom_range(ring_ps / 4 - 2));
    ring_rst1_n = 1'b0;
    pulses++;
    drop_allowance += 2 + (length + 3) / 33;
    if (length == 0) begin
      #(1 + $urandom_range(ring_ps / 8));
    end else begin
      repeat (length) @(negedge ring_clk);
      #(1 + $urandom_range(ring_ps / 2 - 2));
    end
    ring_rst1_n = 1'b1;
  endtask

  // frame source for slice 1, driven on the falling edge
  localparam int TAIL_TRAIL = 6;

  function automatic logic [31:0] make_frame(input logic [1:0] op, input logic [3:0] hop,
                                             input logic [7:0] address, input logic [15:0] data);
    return {op, hop, 2'b00, address, data};
  endfunction

  // Extra bits keep the marker high past the 32nd. A tail frame also holds it high
  // for 32 + TAIL_TRAIL cycles after slice 1 leaves reset, and fills that stretch
  // with the poison frame when the release falls after bit 32, so a receiver that
  // restarts at the release reads the poison frame exactly.
  task automatic send_frame(input logic [31:0] word, input int gap, input int extra = 0,
                            input bit tail = 1'b0, input logic [31:0] poison = '0,
                            input int reset_delay = -1, input int reset_length = 0);
    int length;
    int since_release;
    bit in_reset;
    bit poison_on;
    bit hold;
    length = 0;
    since_release = -1;
    in_reset = 1'b0;
    poison_on = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (length == 0) begin
        sent_frames.push_back('{sent_count, ring_cycle, word, -1});
        sent_id[ring_cycle] = sent_count;
        sent_count++;
        long_tail_active = tail;
        if (reset_delay >= 0) begin
          fork
            pulse_slice1_reset(reset_delay, reset_length);
          join_none
        end
      end
      if (tail) begin
        if (!ring_reset1_n) begin
          in_reset = 1'b1;
        end else if (in_reset) begin
          in_reset = 1'b0;
          since_release = 0;
          poison_on = length >= 32;
        end
      end
      hold = in_reset || (since_release >= 0 && since_release < 32 + TAIL_TRAIL);
      if (length >= 32 + extra && !hold) begin
        break;
      end
      ring_in_frame1 = 1'b1;
      if (length < 32) begin
        ring_in_data1 = word[31 - length];
      end else if (poison_on && since_release < 32) begin
        ring_in_data1 = poison[31 - since_release];
      end else begin
        ring_in_data1 = 1'($urandom_range(1));
      end
      length++;
      if (since_release >= 0) begin
        since_release++;
      end
    end
    sent_frames[$].length = length;
    long_tail_active = 1'b0;
    ring_in_frame1 = 1'b0;
    ring_in_data1 = 1'b0;
    repeat (gap - 1) @(negedge ring_clk);
  endtask

  // Local accesses stay on the register map or just past it, with COMMIT often enough.
  function automatic logic [31:0] access_frame(input logic [3:0] hop);
    logic [1:0] op;
    logic [7:0] address;
    op = ($urandom_range(2) == 0) ? 2'd2 : 2'd1;
    case ($urandom_range(11))
      0: address = 8'($urandom());
      1, 2: address = 8'h05;
      3: address = 8'(8 + $urandom_range(7));
      4: address = 8'h00;
      default: address = 8'(1 + $urandom_range(3));
    endcase
    return make_frame(op, hop, address, 16'($urandom()));
  endfunction

  function automatic logic [31:0] config_frame();
    logic [7:0] address;
    address = ($urandom_range(3) == 0) ? 8'h05 : 8'(1 + $urandom_range(3));
    return make_frame(2'd1, ($urandom_range(3) == 0) ? 4'd0 : 4'd1, address, 16'($urandom()));
  endfunction

  function automatic logic [31:0] random_frame();
    int kind;
    kind = $urandom_range(99);
    if (kind < 20) return access_frame(4'd0);
    if (kind < 45) return access_frame(4'd1);
    if (kind < 60) return access_frame(4'(2 + $urandom_range(13)));
    if (kind < 75) return {2'd0, 30'($urandom())};
    if (kind < 85) return {2'd3, 30'($urandom())};
    return $urandom();
  endfunction

  function automatic int stream_gap();
    int kind;
    kind = $urandom_range(9);
    if (kind < 7) return 1;
    if (kind < 9) return 2 + $urandom_range(4);
    return 8 + $urandom_range(60);
  endfunction

  function automatic int stream_extra();
    return ($urandom_range(15) == 0) ? 1 + $urandom_range(40) : 0;
  endfunction

  task automatic send_random(input int count);
    repeat (count) send_frame(random_frame(), stream_gap(), stream_extra());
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

  task automatic commit_set(input int slice, input logic [31:0] set);
    logic [3:0] hop;
    hop = 4'(slice - 1);
    send_frame(make_frame(2'd1, hop, 8'h01, {4'd0, set[31:20]}), 1);
    send_frame(make_frame(2'd1, hop, 8'h02, {8'd0, set[15:12], set[19:16]}), 1);
    send_frame(make_frame(2'd1, hop, 8'h03, {12'd0, set[11:8]}), 1);
    send_frame(make_frame(2'd1, hop, 8'h04, {8'd0, set[7:0]}), 1);
    send_frame(make_frame(2'd1, hop, 8'h05, 16'h0001), 1);
  endtask

  task automatic read_all(input int slice);
    for (int address = 0; address < 16; address++) begin
      send_frame(make_frame(2'd2, 4'(slice - 1), 8'(address), 16'($urandom())), 1);
    end
  endtask

  // One reset of slice 1, at a bit phase of the frame it receives or of the frame it sends.
  // A long frame holds the marker high across the release.
  task automatic sweep_point(input bit send_side, input int phase, input int length,
                             input bit long_frame);
    logic [31:0] target;
    logic [31:0] poison;
    string       side;
    string       duration;
    string       frames;
    side = send_side ? "send" : "receive";
    if (length == 0) begin
      duration = "under a cycle";
    end else if (length == 1) begin
      duration = "1 cycle";
    end else begin
      duration = $sformatf("%0d cycles", length);
    end
    frames = long_frame ? "long frame" : "32-bit frames";
    point = $sformatf("%s phase %0d, reset %s, %s", side, phase, duration, frames);
    poison = config_frame();
    poison[29:26] = ($urandom_range(3) == 0) ? 4'd0 : 4'd1;
    repeat (1 + $urandom_range(2)) begin
      send_frame(random_frame(), ($urandom_range(3) == 0) ? stream_gap() : 1);
    end
    target = config_frame();
    if (send_side) begin
      send_frame(target, 1, 0, 1'b0, '0, 34 + phase, length);
      if (long_frame) begin
        send_frame(config_frame(), 1, 1 + $urandom_range(7), 1'b1, poison);
      end else begin
        send_frame(random_frame(), 1);
      end
    end else begin
      if (long_frame) begin
        send_frame(target, 1, 1 + $urandom_range(7), 1'b1, poison, phase, length);
      end else begin
        send_frame(target, 1, 0, 1'b0, '0, phase, length);
      end
    end
    send_random(1 + $urandom_range(2));
    send_frame(make_frame(2'd2, 4'd1, 8'(1 + $urandom_range(3)), 16'd0), stream_gap());
  endtask

  // resets at random moments of random length
  task automatic random_resets(input int count);
    bit done;
    done = 1'b0;
    point = "random resets";
    fork
      begin
        repeat (count) begin
          repeat (20 + $urandom_range(200)) @(negedge ring_clk);
          pulse_slice1_reset(0, ($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(60));
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          if ($urandom_range(7) == 0) begin
            send_frame(config_frame(), 1, 40 + $urandom_range(60));
          end else begin
            send_frame(random_frame(), stream_gap(), stream_extra());
          end
        end
      end
    join
  endtask

  localparam int RESET_LENGTHS[4] = '{0, 1, 4, 11};

  initial begin
    logic [31:0] set1;
    logic [31:0] set2;
    bit          phases_missed;

    // power-up
    #(3 * ring_ps + $urandom_range(ring_ps));
    ring_rst1_n = 1'b1;
    ring_rst2_n = 1'b1;
    #($urandom_range(4 * ring_ps));
    rst1_n = 1'b1;
    rst2_n = 1'b1;
    wait (ring_reset1_n && ring_reset2_n);
    repeat (20) @(posedge ring_clk);

    // traffic with no reset
    point = "traffic";
    commit_set(2, fresh_set(RESET_SET));
    commit_set(1, fresh_set(RESET_SET));
    send_random(600);

    // reset sweep
    for (int side = 0; side < 2; side++) begin
      foreach (RESET_LENGTHS[length]) begin
        for (int phase = 0; phase < 32; phase++) begin
          sweep_point(side == 1, phase, RESET_LENGTHS[length], 1'b0);
          sweep_point(side == 1, phase, RESET_LENGTHS[length], 1'b1);
        end
      end
    end

    random_resets(150);

    // final configuration of both slices, then every register read back
    point = "final";
    repeat (80) @(negedge ring_clk);
    set1 = fresh_set(model_committed[1]);
    set2 = fresh_set(model_committed[2]);
    commit_set(1, set1);
    commit_set(2, set2);
    read_all(1);
    read_all(2);
    repeat (200) @(negedge ring_clk);
    wait_cfg(1, set1);
    wait_cfg(2, set2);

    // accounting
    if (expect1.size() != 0 || expect2.size() != 0) begin
      fail($sformatf("%0d frames still due from slice 1 and %0d from slice 2", expect1.size(),
                     expect2.size()));
    end
    if (taken1 != whole1 + lost1 || whole1 != arrived3) begin
      fail($sformatf("slice 1 took %0d, sent %0d whole and lost %0d, slice 3 received %0d",
                     taken1, whole1, lost1, arrived3));
    end
    if (sent_count - taken1 - optional_dropped > drop_allowance) begin
      fail($sformatf("%0d of %0d frames were dropped on arrival, where %0d resets allow %0d",
                     sent_count - taken1 - optional_dropped, sent_count, pulses, drop_allowance));
    end
    phases_missed = 1'b0;
    for (int phase = 0; phase < 32; phase++) begin
      if (receive_phase_hits[phase] < $size(RESET_LENGTHS)
          || send_phase_hits[phase] < $size(RESET_LENGTHS)) begin
        phases_missed = 1'b1;
      end
    end
    if (phases_missed) begin
      fail("the sweep did not reset slice 1 at every phase with every length");
    end
    if (model_commits[2] < 50 || model_reads[2] < 200 || releases_in_long < 200) begin
      fail($sformatf("too little coverage: %0d commits and %0d reads on slice 2, %0d releases in a long frame",
                     model_commits[2], model_reads[2], releases_in_long));
    end

    point = "end";
    $display("chain: clk1 %0d ps, clk2 %0d ps, ring_clk %0d ps, seed %0d", clk1_ps, clk2_ps,
             ring_ps, seed);
    $display("chain: %0d frames sent, %0d taken by slice 1, %0d lost in its resets (%0d cut while sent), %0d passed it whole, %0d reached slice 3",
             sent_count, taken1, lost1, cut1, whole1, arrived3);
    $display("chain: slice 2 took %0d writes with %0d commits and answered %0d reads, slice 1 took %0d writes, %0d commits and %0d reads",
             model_writes[2], model_commits[2], model_reads[2], model_writes[1], model_commits[1],
             model_reads[1]);
    $display("chain: %0d resets of slice 1, %0d released inside a frame, %0d inside a long frame, frames starting on release %0d taken %0d dropped",
             resets1, releases_in_frame, releases_in_long, optional_taken, optional_dropped);
    $display("chain: clk-side sets taken %0d by slice 1 and %0d by slice 2, %0d errors",
             cfg_changes[1], cfg_changes[2], errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "ring chain test failed with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000 * ring_ps);
    $fatal(1, "timeout at %s", point);
  end

endmodule
