// Ring interface: the serial register ring on ring_clk and the configuration
// and status crossings to clk. A frame is shifted in, performed or passed on,
// and shifted out again 34 ring_clk cycles after its first bit. A commit sends
// the committed set to clk through holding registers under a four-phase
// handshake, and the clk-side counters come back the same way. The fetch that
// clk makes after its reset is answered only once a set has been committed
// since the last ring reset, so clk cannot start on a set nobody committed.
module hte_ring #(
  parameter int LANES = 2
) (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk,
  input  logic        clk_reset_n,
  output logic        cfg_valid,
  output logic [11:0] cfg_budget,
  output logic [3:0]  cfg_plane_min,
  output logic [3:0]  cfg_plane_max,
  output logic [3:0]  cfg_plane_offset,
  output logic [7:0]  cfg_tile_bands,
  input  logic        event_band,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] event_band_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        event_overrun,
  input  logic        event_drop
);

  // frame fields
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_BUDGET = 8'h01;
  localparam logic [7:0] ADDRESS_PLANES = 8'h02;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h03;
  localparam logic [7:0] ADDRESS_TILE = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0] ADDRESS_BANDS = 8'h08;
  localparam logic [7:0] ADDRESS_OVERRUNS = 8'h09;
  localparam logic [7:0] ADDRESS_LAST = 8'h0A;
  localparam logic [7:0] ADDRESS_DROPS = 8'h0B;

  localparam logic [15:0] ID_VALUE = 16'h4854;
  localparam logic [11:0] RESET_BUDGET = 12'd1536;
  localparam logic [3:0] RESET_PLANE_MIN = 4'd0;
  localparam logic [3:0] RESET_PLANE_MAX = 4'd10;
  localparam logic [3:0] RESET_PLANE_OFFSET = 4'd0;
  localparam logic [7:0] RESET_TILE_BANDS = 8'd8;

  // After its own reset each side waits 2^N cycles before it trusts its
  // synchronized handshake inputs or touches holding registers. A request or
  // acknowledge cut short by the reset must first have left the other side's
  // synchronizer. 16 ring_clk and 32 clk cycles cover three cycles of each
  // clock while the clk period is under 4.3 ring_clk periods and the ring_clk
  // period under 9.6 clk periods.
  localparam int RING_SETTLE_BITS = 4;
  localparam int CLK_SETTLE_BITS = 5;

  // LAST keeps the lane bits that LANES needs (none for one lane), and the
  // others of bits 3:2 read as 0.
  localparam int LANE_BITS = $clog2(LANES);
  localparam int LAST_LOW_BITS = 2 + LANE_BITS;
  localparam int LAST_BITS = 12 + LAST_LOW_BITS;

  // settle after ring reset
  logic [RING_SETTLE_BITS-1:0] ring_settle_count;
  logic                        ring_settled;

  assign ring_settled = &ring_settle_count;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_settle_count <= '0;
    end else if (!ring_settled) begin
      ring_settle_count <= ring_settle_count + 1'b1;
    end
  end

  // receiver
  logic [31:0] receive_shift;
  logic [4:0]  receive_count;
  logic        receive_wait;
  logic        receive_done;

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame && !receive_wait) begin
      receive_shift <= {receive_shift[30:0], ring_in_data};
    end
  end

  // A frame cut short is dropped, and bits past the 32nd are ignored until
  // ring_in_frame falls. Reset starts in the waiting state for the same reason.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      receive_count <= '0;
      receive_wait  <= 1'b1;
      receive_done  <= 1'b0;
    end else begin
      receive_done <= 1'b0;
      if (!ring_in_frame) begin
        receive_count <= '0;
        receive_wait  <= 1'b0;
      end else if (!receive_wait) begin
        receive_count <= receive_count + 1'b1;
        if (receive_count == 5'd31) begin
          receive_done <= 1'b1;
          receive_wait <= 1'b1;
        end
      end
    end
  end

  // frame decode
  logic [1:0]  frame_op;
  logic [3:0]  frame_hop;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;
  logic        frame_access;
  logic        frame_local;
  logic        register_write;

  assign frame_op      = receive_shift[31:30];
  assign frame_hop     = receive_shift[29:26];
  assign frame_address = receive_shift[23:16];
  assign frame_data    = receive_shift[15:0];
  assign frame_access  = (frame_op == OP_WRITE) || (frame_op == OP_READ);
  assign frame_local   = frame_access && (frame_hop == 4'd0);
  assign register_write = receive_done && frame_local && (frame_op == OP_WRITE);

  // working and committed registers
  logic [11:0] work_budget;
  logic [3:0]  work_plane_min;
  logic [3:0]  work_plane_max;
  logic [3:0]  work_plane_offset;
  logic [7:0]  work_tile_bands;
  logic [11:0] committed_budget;
  logic [3:0]  committed_plane_min;
  logic [3:0]  committed_plane_max;
  logic [3:0]  committed_plane_offset;
  logic [7:0]  committed_tile_bands;
  logic        commit_write;
  logic        commit_done;

  assign commit_write = register_write && (frame_address == ADDRESS_COMMIT);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      work_budget       <= RESET_BUDGET;
      work_plane_min    <= RESET_PLANE_MIN;
      work_plane_max    <= RESET_PLANE_MAX;
      work_plane_offset <= RESET_PLANE_OFFSET;
      work_tile_bands   <= RESET_TILE_BANDS;
    end else if (register_write) begin
      case (frame_address)
        ADDRESS_BUDGET: work_budget <= frame_data[11:0];
        ADDRESS_PLANES: begin
          work_plane_min <= frame_data[3:0];
          work_plane_max <= frame_data[7:4];
        end
        ADDRESS_OFFSET: work_plane_offset <= frame_data[3:0];
        ADDRESS_TILE:   work_tile_bands <= frame_data[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      committed_budget       <= RESET_BUDGET;
      committed_plane_min    <= RESET_PLANE_MIN;
      committed_plane_max    <= RESET_PLANE_MAX;
      committed_plane_offset <= RESET_PLANE_OFFSET;
      committed_tile_bands   <= RESET_TILE_BANDS;
    end else if (commit_write) begin
      committed_budget       <= work_budget;
      committed_plane_min    <= work_plane_min;
      committed_plane_max    <= work_plane_max;
      committed_plane_offset <= work_plane_offset;
      committed_tile_bands   <= work_tile_bands;
    end
  end

  // committed since ring reset
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      commit_done <= 1'b0;
    end else if (commit_write) begin
      commit_done <= 1'b1;
    end
  end

  // configuration handshake, source side
  logic        config_request;
  logic        config_load;
  logic        config_release;
  logic        config_pending;
  logic        config_idle;
  logic        config_start;
  logic        config_acknowledge;
  logic        config_acknowledge_synced;
  logic        config_fetch;
  logic        config_fetch_synced;
  logic [11:0] config_hold_budget;
  logic [3:0]  config_hold_plane_min;
  logic [3:0]  config_hold_plane_max;
  logic [3:0]  config_hold_plane_offset;
  logic [7:0]  config_hold_tile_bands;
  logic        commit_busy;

  hte_sync u_config_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_synced)
  );

  hte_sync u_config_fetch_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (config_fetch),
    .data_out (config_fetch_synced)
  );

  assign config_idle = ring_settled && !config_load && !config_request && !config_release
                       && !config_acknowledge_synced;
  assign config_start = config_idle && (config_pending || (config_fetch_synced && commit_done));
  assign commit_busy = config_pending || config_load || config_request || config_release;

  // A commit during a transfer updates the committed set at once and is sent
  // when the current transfer has ended. A fetch that finds no commit since the
  // ring reset waits for the next one.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      config_pending <= 1'b0;
      config_load    <= 1'b0;
      config_request <= 1'b0;
      config_release <= 1'b0;
    end else begin
      config_pending <= commit_write || (config_pending && !config_start);
      config_load    <= config_start;
      if (config_load) begin
        config_request <= 1'b1;
      end else if (config_request && config_acknowledge_synced) begin
        config_request <= 1'b0;
        config_release <= 1'b1;
      end else if (config_release && !config_acknowledge_synced) begin
        config_release <= 1'b0;
      end
    end
  end

  // No reset on the holding registers, so a ring reset cannot change them under a request.
  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_hold_budget       <= committed_budget;
      config_hold_plane_min    <= committed_plane_min;
      config_hold_plane_max    <= committed_plane_max;
      config_hold_plane_offset <= committed_plane_offset;
      config_hold_tile_bands   <= committed_tile_bands;
    end
  end

  // status handshake, destination side
  logic                 status_request;
  logic                 status_request_synced;
  logic                 status_acknowledge;
  logic [15:0]          status_hold_bands;
  logic [15:0]          status_hold_overruns;
  logic [LAST_BITS-1:0] status_hold_last;
  logic [15:0]          status_hold_drops;
  logic [15:0]          status_bands;
  logic [15:0]          status_overruns;
  logic [LAST_BITS-1:0] status_last;
  logic [15:0]          status_drops;

  hte_sync u_status_request_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
      status_bands       <= '0;
      status_overruns    <= '0;
      status_last        <= '0;
      status_drops       <= '0;
    end else if (ring_settled) begin
      if (status_request_synced && !status_acknowledge) begin
        status_acknowledge <= 1'b1;
        status_bands       <= status_hold_bands;
        status_overruns    <= status_hold_overruns;
        status_last        <= status_hold_last;
        status_drops       <= status_hold_drops;
      end else if (!status_request_synced && status_acknowledge) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  // register read
  logic [15:0] read_value;

  always_comb begin
    case (frame_address)
      ADDRESS_ID:       read_value = ID_VALUE;
      ADDRESS_BUDGET:   read_value = {4'd0, work_budget};
      ADDRESS_PLANES:   read_value = {8'd0, work_plane_max, work_plane_min};
      ADDRESS_OFFSET:   read_value = {12'd0, work_plane_offset};
      ADDRESS_TILE:     read_value = {8'd0, work_tile_bands};
      ADDRESS_COMMIT:   read_value = {14'd0, commit_done, commit_busy};
      ADDRESS_BANDS:    read_value = status_bands;
      ADDRESS_OVERRUNS: read_value = status_overruns;
      ADDRESS_LAST:     read_value = {status_last[LAST_BITS-1:LAST_LOW_BITS],
                                      4'(status_last[LAST_LOW_BITS-1:0])};
      ADDRESS_DROPS:    read_value = status_drops;
      default:          read_value = 16'd0;
    endcase
  end

  // outgoing frame
  logic [31:0] forward_frame;

  always_comb begin
    if (frame_local) begin
      forward_frame = {OP_RESPONSE, 4'd0, 2'd0, frame_address,
                       (frame_op == OP_WRITE) ? frame_data : read_value};
    end else if (frame_access) begin
      forward_frame = {frame_op, frame_hop - 4'd1, receive_shift[25:0]};
    end else begin
      forward_frame = receive_shift;
    end
  end

  // transmitter
  logic [31:0] transmit_shift;
  logic [5:0]  transmit_count;

  always_ff @(posedge ring_clk) begin
    if (receive_done) begin
      transmit_shift <= forward_frame;
    end else if (transmit_count != 6'd0) begin
      transmit_shift <= {transmit_shift[30:0], 1'b0};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      transmit_count <= '0;
      ring_out_frame <= 1'b0;
      ring_out_data  <= 1'b0;
    end else begin
      if (receive_done) begin
        transmit_count <= 6'd32;
      end else if (transmit_count != 6'd0) begin
        transmit_count <= transmit_count - 1'b1;
      end
      ring_out_frame <= transmit_count != 6'd0;
      ring_out_data  <= (transmit_count != 6'd0) && transmit_shift[31];
    end
  end

  // settle after clk reset
  logic [CLK_SETTLE_BITS-1:0] clk_settle_count;
  logic                       clk_settled;

  assign clk_settled = &clk_settle_count;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      clk_settle_count <= '0;
    end else if (!clk_settled) begin
      clk_settle_count <= clk_settle_count + 1'b1;
    end
  end

  // configuration handshake, destination side
  logic config_request_synced;

  hte_sync u_config_request_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  // Every transfer answers a pending fetch, because it carries the committed set.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      config_acknowledge <= 1'b0;
      config_fetch       <= 1'b1;
      cfg_valid          <= 1'b0;
      cfg_budget         <= RESET_BUDGET;
      cfg_plane_min      <= RESET_PLANE_MIN;
      cfg_plane_max      <= RESET_PLANE_MAX;
      cfg_plane_offset   <= RESET_PLANE_OFFSET;
      cfg_tile_bands     <= RESET_TILE_BANDS;
    end else if (clk_settled) begin
      if (config_request_synced && !config_acknowledge) begin
        config_acknowledge <= 1'b1;
        config_fetch       <= 1'b0;
        cfg_valid          <= 1'b1;
        cfg_budget         <= config_hold_budget;
        cfg_plane_min      <= config_hold_plane_min;
        cfg_plane_max      <= config_hold_plane_max;
        cfg_plane_offset   <= config_hold_plane_offset;
        cfg_tile_bands     <= config_hold_tile_bands;
      end else if (!config_request_synced && config_acknowledge) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  // status counters
  logic [15:0]          count_bands;
  logic [15:0]          count_overruns;
  logic [LAST_BITS-1:0] count_last;
  logic [15:0]          count_drops;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      count_bands    <= '0;
      count_overruns <= '0;
      count_last     <= '0;
      count_drops    <= '0;
    end else begin
      if (event_band) begin
        count_bands <= count_bands + 1'b1;
        count_last  <= {event_band_info[15:4], LAST_LOW_BITS'(event_band_info[3:0])};
      end
      if (event_overrun) begin
        count_overruns <= count_overruns + 1'b1;
      end
      if (event_drop) begin
        count_drops <= count_drops + 1'b1;
      end
    end
  end

  // status handshake, source side
  logic status_acknowledge_synced;
  logic status_changed;
  logic status_load;
  logic status_release;
  logic status_start;

  hte_sync u_status_acknowledge_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  assign status_start = clk_settled && status_changed && !status_load && !status_request
                        && !status_release && !status_acknowledge_synced;

  // The changed flag starts set, so the cleared counters go out after rst_n.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      status_changed <= 1'b1;
      status_load    <= 1'b0;
      status_request <= 1'b0;
      status_release <= 1'b0;
    end else begin
      status_changed <= event_band || event_overrun || event_drop
                        || (status_changed && !status_start);
      status_load    <= status_start;
      if (status_load) begin
        status_request <= 1'b1;
      end else if (status_request && status_acknowledge_synced) begin
        status_request <= 1'b0;
        status_release <= 1'b1;
      end else if (status_release && !status_acknowledge_synced) begin
        status_release <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold_bands    <= count_bands;
      status_hold_overruns <= count_overruns;
      status_hold_last     <= count_last;
      status_hold_drops    <= count_drops;
    end
  end

endmodule
