// Coefficient store: two halves of two 512x64 banks, one band per half.
// Half-quads from the lifting are registered, turned to sign-magnitude and
// queued per bank, and each queue writes its bank whenever it holds an entry.
// Once level2_done of a band is seen, the store asks rate control for the
// estimate from the histogram, and when the band is taken its quad pairs go
// out to the lanes in the cycles that no write waits in that half, the
// level-3 blocks only after level3_done.
// Three flags per half tell the sample input how far the next band of the
// half may be written while this one is still being read.
module hte_store #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic [3:0]       write_valid,
  input  logic [3:0]       write_half,
  input  logic [3:0][3:0]  write_block,
  input  logic [3:0][2:0]  write_row,
  input  logic [3:0][5:0]  write_column,
  input  logic [3:0][31:0] write_data,
  input  logic             level2_done,
  input  logic             level2_done_half,
  input  logic             level3_done,
  input  logic             level3_done_half,
  input  logic             band_start,
  input  logic             band_half,
  input  logic [11:0]      band_budget,
  input  logic [3:0]       band_plane_min,
  input  logic [3:0]       band_plane_max,
  input  logic [3:0]       band_plane_offset,
  input  logic [7:0]       band_index,
  input  logic             band_last,
  output logic [3:0]       bank_room,
  output logic [1:0]       half_taken,
  output logic [1:0]       level1_free,
  output logic [1:0]       half_free,
  output logic             estimate_request,
  output logic             estimate_half,
  output logic [11:0]      estimate_budget,
  output logic [3:0]       estimate_plane_min,
  output logic [3:0]       estimate_plane_max,
  output logic [3:0]       estimate_plane_offset,
  // hist_count is the count of the hist_bin presented one cycle earlier
  input  logic [3:0]       hist_bin,
  output logic [12:0]      hist_count,
  output logic             code_ready,
  output logic             code_half,
  output logic [11:0]      code_budget,
  output logic [7:0]       code_band_index,
  output logic             code_band_last,
  input  logic             code_start,
  output logic             pair_valid,
  output logic [127:0]     pair_data,
  output logic [3:0]       pair_block,
  output logic             pair_scan,
  output logic             pair_first,
  output logic             pair_last,
  input  logic [LANES-1:0] pair_credit
);

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int DEEP_PORT = 3;
  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_BITS = 36;
  localparam logic [3:0] FIRST_LEVEL3_BLOCK = 4'd6;

  // A done pulse takes effect three cycles late, once the last write of its
  // level has passed the input register into the queues and the histogram.
  localparam int DONE_DELAY = 3;

  // Input registers. Ports 0 to 2 always carry blocks 0 to 2, so only port 3
  // has a block register. A coefficient of 10-bit samples stays under 4,096 in
  // magnitude, so 13 bits of each are kept.
  logic [3:0]       input_valid;
  logic [3:0]       input_half;
  logic [3:0]       input_block;
  logic [3:0][2:0]  input_row;
  logic [3:0][5:0]  input_column;
  logic [3:0][25:0] input_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_half <= write_half;
    input_block <= write_block[DEEP_PORT];
    input_row <= write_row;
    input_column <= write_column;
    for (int port = 0; port < PORTS; port++) begin
      input_data[port] <= {write_data[port][28:16], write_data[port][12:0]};
    end
  end

  logic [3:0][3:0] port_block;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_block[port] = port == DEEP_PORT ? input_block : 4'(port);
    end
  end

  // sign-magnitude half-quads and their bank addresses
  function automatic logic [12:0] sign_magnitude(input logic [12:0] value);
    logic [11:0] magnitude;
    magnitude = value[12] ? 12'(-value) : value[11:0];
    return {value[12] && magnitude != '0, magnitude};
  endfunction

  function automatic logic [8:0] store_address(
    input logic [3:0] block,
    input logic [1:0] line_pair,
    input logic [4:0] pair_column
  );
    if (block < 4'd3) begin
      return {block[1:0], line_pair, pair_column};
    end else if (block < 4'd6) begin
      return {2'b11, 2'(block - 4'd3), line_pair[0], pair_column[3:0]};
    end
    return {4'b1111, 2'(block - 4'd6), pair_column[2:0]};
  endfunction

  logic [PORTS-1:0][ENTRY_BITS-1:0] entry;
  logic [BANKS-1:0][PORTS-1:0]      push;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      entry[port] = {
        input_row[port][0],
        store_address(port_block[port], input_row[port][2:1], input_column[port][5:1]),
        sign_magnitude(input_data[port][25:13]),
        sign_magnitude(input_data[port][12:0])
      };
      for (int bank = 0; bank < BANKS; bank++) begin
        push[bank][port] = input_valid[port] && {input_half[port], input_column[port][0]} == 2'(bank);
      end
    end
  end

  // write queues, each with the room flag of port 3
  logic [BANKS-1:0]                 queue_empty;
  logic [BANKS-1:0][ENTRY_BITS-1:0] queue_head;
  logic [BANKS-1:0][PORTS-1:0]      arriving;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        arriving[bank][port] = write_valid[port] && {write_half[port], write_column[port][0]} == 2'(bank);
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    hte_store_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (ENTRY_BITS),
      .PORTS (PORTS)
    ) u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .test_mode  (test_mode),
      .push       (push[bank]),
      .push_entry (entry),
      .empty      (queue_empty[bank]),
      .head_entry (queue_head[bank]),
      .arriving   (arriving[bank]),
      .room       (bank_room[bank])
    );
  end

  // band fields per half
  logic [1:0][11:0] half_budget;
  logic [1:0][3:0]  half_plane_min;
  logic [1:0][3:0]  half_plane_max;
  logic [1:0][3:0]  half_plane_offset;
  logic [1:0][7:0]  half_band_index;
  logic [1:0]       half_band_last;

  always_ff @(posedge clk) begin
    if (band_start) begin
      half_budget[band_half] <= band_budget;
      half_plane_min[band_half] <= band_plane_min;
      half_plane_max[band_half] <= band_plane_max;
      half_plane_offset[band_half] <= band_plane_offset;
      half_band_index[band_half] <= band_index;
      half_band_last[band_half] <= band_last;
    end
  end

  // done pulses, delayed
  logic [DONE_DELAY-2:0] level2_delay;
  logic [DONE_DELAY-2:0] level3_delay;
  logic [DONE_DELAY-2:0] level2_delay_half;
  logic [DONE_DELAY-2:0] level3_delay_half;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level2_delay <= '0;
      level3_delay <= '0;
    end else begin
      level2_delay <= {level2_delay[DONE_DELAY-3:0], level2_done};
      level3_delay <= {level3_delay[DONE_DELAY-3:0], level3_done};
    end
  end

  always_ff @(posedge clk) begin
    level2_delay_half <= {level2_delay_half[DONE_DELAY-3:0], level2_done_half};
    level3_delay_half <= {level3_delay_half[DONE_DELAY-3:0], level3_done_half};
  end

  logic level2_seen;
  logic level3_seen;
  logic level2_seen_half;
  logic level3_seen_half;

  assign level2_seen = level2_delay[DONE_DELAY-2];
  assign level3_seen = level3_delay[DONE_DELAY-2];
  assign level2_seen_half = level2_delay_half[DONE_DELAY-2];
  assign level3_seen_half = level3_delay_half[DONE_DELAY-2];

  // estimate request, registered with the last delay stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_request <= 1'b0;
      estimate_half <= 1'b0;
    end else begin
      estimate_request <= level2_seen;
      if (level2_seen) begin
        estimate_half <= level2_seen_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level2_seen) begin
      estimate_budget <= half_budget[level2_seen_half];
      estimate_plane_min <= half_plane_min[level2_seen_half];
      estimate_plane_max <= half_plane_max[level2_seen_half];
      estimate_plane_offset <= half_plane_offset[level2_seen_half];
    end
  end

  // histogram
  logic [1:0] band_start_half;

  assign band_start_half = {band_start && band_half, band_start && !band_half};

  hte_store_histogram u_histogram (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_valid        (input_valid),
    .port_half         (input_half),
    .deep_level3       (input_block >= FIRST_LEVEL3_BLOCK),
    .coefficient_value (input_data),
    .clear             (band_start_half),
    .level3_renew      (band_start_half),
    .read_half         (estimate_half),
    .read_bin          (hist_bin),
    .read_count        (hist_count)
  );

  // band state per half
  logic [1:0] band_written;
  logic [1:0] level3_ready;
  logic [1:0] read_waiting;
  logic       next_read_half;
  logic       code_taken;
  logic       reader_start;

  logic       reader_active;
  logic       read_issue;
  logic       read_half;
  logic [8:0] read_address;
  logic [3:0] read_block;
  logic       read_scan;
  logic       read_first;
  logic       read_last;
  logic       read_level1_done;
  logic       read_band_done;

  assign code_ready = band_written[code_half];
  assign code_budget = half_budget[code_half];
  assign code_band_index = half_band_index[code_half];
  assign code_band_last = half_band_last[code_half];
  assign code_taken = code_start && code_ready;
  assign reader_start = !reader_active && read_waiting[next_read_half];

  // Nothing that the reads or rate control still need of a band may change at
  // band_start, because the next band of the half starts while this one is read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_taken <= 2'b11;
      level1_free <= 2'b11;
      half_free <= 2'b11;
      band_written <= '0;
      level3_ready <= '0;
      read_waiting <= '0;
      code_half <= 1'b0;
      next_read_half <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (band_start_half[half]) begin
          half_taken[half] <= 1'b0;
        end else if (code_taken && code_half == 1'(half)) begin
          half_taken[half] <= 1'b1;
        end

        if (code_taken && code_half == 1'(half)) begin
          level1_free[half] <= 1'b0;
          half_free[half] <= 1'b0;
          band_written[half] <= 1'b0;
          read_waiting[half] <= 1'b1;
        end else begin
          if (read_level1_done && read_half == 1'(half)) begin
            level1_free[half] <= 1'b1;
          end
          if (read_band_done && read_half == 1'(half)) begin
            half_free[half] <= 1'b1;
          end
          if (level2_seen && level2_seen_half == 1'(half)) begin
            band_written[half] <= 1'b1;
          end
          if (reader_start && next_read_half == 1'(half)) begin
            read_waiting[half] <= 1'b0;
          end
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (level3_seen && level3_seen_half == 1'(half)) begin
          level3_ready[half] <= 1'b1;
        end else if (read_band_done && read_half == 1'(half)) begin
          level3_ready[half] <= 1'b0;
        end
      end
      if (code_taken) begin
        code_half <= !code_half;
      end
      if (reader_start) begin
        next_read_half <= !next_read_half;
      end
    end
  end

  // reads
  logic [1:0] write_pending;

  assign write_pending = {!(&queue_empty[3:2]), !(&queue_empty[1:0])};

  hte_store_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (reader_start),
    .start_half    (next_read_half),
    .write_pending (write_pending),
    .level3_ready  (level3_ready),
    .pair_credit   (pair_credit),
    .active        (reader_active),
    .issue         (read_issue),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_block    (read_block),
    .read_scan     (read_scan),
    .read_first    (read_first),
    .read_last     (read_last),
    .level1_done   (read_level1_done),
    .band_done     (read_band_done)
  );

  // bank inputs, all from flops
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][8:0]  bank_address;
  logic [BANKS-1:0][31:0] bank_data;
  logic [BANKS-1:0]       bank_mask_upper;
  logic [BANKS-1:0]       bank_mask_lower;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [BANKS-1:0][63:0] capture;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic read_here;

    assign read_here = read_issue && read_half == 1'(bank / 2);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= !queue_empty[bank] || read_here;
        bank_write[bank] <= !queue_empty[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!queue_empty[bank]) begin
        bank_address[bank] <= queue_head[bank][34:26];
        bank_data[bank] <= {queue_head[bank][25], 3'b000, queue_head[bank][24:13],
                            queue_head[bank][12], 3'b000, queue_head[bank][11:0]};
        bank_mask_upper[bank] <= queue_head[bank][35];
        bank_mask_lower[bank] <= !queue_head[bank][35];
      end else if (read_here) begin
        bank_address[bank] <= read_address;
      end
    end

    hte_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data ({bank_data[bank], bank_data[bank]}),
      .write_mask ({{32{bank_mask_upper[bank]}}, {32{bank_mask_lower[bank]}}}),
      .read_data  (bank_read_data[bank])
    );

    // capture at the macro, no logic in front
    always_ff @(posedge clk) begin
      capture[bank] <= bank_read_data[bank];
    end
  end

  // quad pair fields alongside the read: address, memory, capture
  logic [2:0]      flight_valid;
  logic [2:0]      flight_half;
  logic [2:0][3:0] flight_block;
  logic [2:0]      flight_scan;
  logic [2:0]      flight_first;
  logic [2:0]      flight_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_half <= {flight_half[1:0], read_half};
    flight_block <= {flight_block[1:0], read_block};
    flight_scan <= {flight_scan[1:0], read_scan};
    flight_first <= {flight_first[1:0], read_first};
    flight_last <= {flight_last[1:0], read_last};
  end

  // The quad pair leaves straight from the capture flops, and the lanes'
  // queue registers it.
  assign pair_valid = flight_valid[2];
  assign pair_data = flight_half[2] ? {capture[3], capture[2]} : {capture[1], capture[0]};
  assign pair_block = flight_block[2];
  assign pair_scan = flight_scan[2];
  assign pair_first = flight_first[2];
  assign pair_last = flight_last[2];

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!reset_n) !(code_start && !code_ready))
    else $error("code_start while no band is ready to code");

  // The input registers keep 13 bits of a coefficient and no block of ports 0 to 2.
  for (genvar port = 0; port < PORTS; port++) begin : g_input_check
    for (genvar side = 0; side < 2; side++) begin : g_side
      assert property (@(posedge clk) disable iff (!reset_n)
                       !write_valid[port] || write_data[port][16 * side +: 16] inside {[16'hf001 : 16'hffff], [16'h0000 : 16'h0fff]})
        else $error("coefficient %0d on port %0d at 4,096 or more in magnitude", $signed(write_data[port][16 * side +: 16]), port);
    end
    if (port != DEEP_PORT) begin : g_block
      assert property (@(posedge clk) disable iff (!reset_n) !write_valid[port] || write_block[port] == 4'(port))
        else $error("block %0d on port %0d", write_block[port], port);
    end
  end

  // The input gates at words 256 and 768 keep the next band's writes off the
  // blocks that are still to be read, and these checks hold them to it.
  for (genvar port = 0; port < PORTS - 1; port++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n) !(write_valid[port] && !level1_free[write_half[port]]))
      else $error("level-1 write on port %0d into half %0d before its level-1 blocks were read", port, write_half[port]);
  end

  // Port 3 writes only on a room flag, and level 1 writes at most three
  // half-quads into a bank in any four cycles, as the room limit assumes.
  logic [BANKS-1:0] room_shown;

  always_ff @(posedge clk) begin
    room_shown <= bank_room;
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   !write_valid[DEEP_PORT] || room_shown[{write_half[DEEP_PORT], write_column[DEEP_PORT][0]}])
    else $error("port-3 write into bank %0d without room", {write_half[DEEP_PORT], write_column[DEEP_PORT][0]});

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_burst_check
    int level1_now;
    int level1_recent [3];

    always_comb begin
      level1_now = 0;
      for (int port = 0; port < DEEP_PORT; port++) begin
        level1_now += int'(write_valid[port] && {write_half[port], write_column[port][0]} == 2'(bank));
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        level1_recent <= '{0, 0, 0};
      end else begin
        level1_recent <= '{level1_now, level1_recent[0], level1_recent[1]};
      end
    end

    assert property (@(posedge clk) disable iff (!reset_n)
                     level1_now + level1_recent[0] + level1_recent[1] + level1_recent[2] <= 3)
      else $error("level 1 wrote more than three half-quads into bank %0d in four cycles", bank);
  end

  // A band's own level-3 rows may still come while it is read, but not once
  // its level3_done has been seen.
  assert property (@(posedge clk) disable iff (!reset_n)
                   !(write_valid[3] && write_block[3] < FIRST_LEVEL3_BLOCK && !half_free[write_half[3]]))
    else $error("level-2 write into half %0d before the half was read", write_half[3]);

  assert property (@(posedge clk) disable iff (!reset_n)
                   !(write_valid[3] && !half_free[write_half[3]] && level3_ready[write_half[3]]))
    else $error("level-3 write into half %0d after its band's level 3 and before the half was read", write_half[3]);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
