// Proof harness of the lifting: the memory-1 ring-write queue of levels 2 and 3 never holds two entries
//
// PROOF 0 proves the bound for any level-1 memory use that keeps the window rule below, and
// PROOF 1 proves that level 1 and the first ring keep it. PROOF 2 and 3 prove the spacing and
// latency of level-1 ring pushes that PROOF 1 assumes.
module mutant24_ring_queue #(
  parameter int PROOF = 0,
  parameter int WINDOW = 7,
  parameter int FREE = 5,
  parameter int REFUSAL = 5,
  parameter int SPACING = 8,
  parameter int LATENCY_MIN = 8,
  parameter int LATENCY_MAX = 10
) (
  input logic        clk,
  input logic        reset_n,
  input logic        test_mode,
  input logic        pix_valid,
  input logic [19:0] pix_data,
  input logic        pix_tile_start,
  input logic [7:0]  pix_tile_bands
);

  localparam int PROOF_DEEP = 0;
  localparam int PROOF_LEVEL1 = 1;
  localparam int PROOF_SPACING = 2;
  localparam int PROOF_LATENCY = 3;

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_ODD = 2'd1;
  localparam logic [1:0] KIND_EVEN = 2'd2;
  localparam logic [1:0] KIND_LAST = 2'd3;

  hte_dwt dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_tile_start   (pix_tile_start),
    .pix_tile_bands   (pix_tile_bands),
    .write_valid      (),
    .write_half       (),
    .write_block      (),
    .write_row        (),
    .write_column     (),
    .write_data       (),
    .level1_done      (),
    .level1_done_half (),
    .level2_done      (),
    .level2_done_half (),
    .level3_done      (),
    .level3_done_half ()
  );

  // reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // spacing of level-1 pushes into the memory-1 ring queue
  logic [3:0] since_push;
  logic       close_push;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      since_push <= 4'hf;
    end else if (dut.first_push[1]) begin
      since_push <= 4'd1;
    end else if (since_push != 4'hf) begin
      since_push <= since_push + 4'd1;
    end
  end

  assign close_push = dut.first_push[1] && since_push < 4'(SPACING);

  // latency from the even-row read of a group to its ring pushes
  logic [LATENCY_MAX-1:0] read_history;
  logic                   read_before;
  logic [1:0]             late_push;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[LATENCY_MAX-2:0], dut.u_level1.issue && dut.group_kind[1]};
    end
  end

  assign read_before = |read_history[LATENCY_MAX-1:LATENCY_MIN-1];
  assign late_push = dut.first_push & {2{!read_before}};

  // window rule
  // A burst is FREE cycles out of WINDOW in which level 1 and the first ring leave both memories
  // free, so the level-2/3 engine can be granted. Memory 1 must then be free for the second ring
  // within REFUSAL cycles.
  localparam int HISTORY = WINDOW + REFUSAL - 1;

  logic [1:0]         taken;
  logic [HISTORY-1:0] free_history;
  logic [REFUSAL-2:0] busy_history;
  logic               refused;
  logic               burst;

  assign taken = dut.level1_valid | dut.first_ring_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      free_history <= '0;
      busy_history <= '0;
    end else begin
      free_history <= {free_history[HISTORY-2:0], taken == 2'b00};
      busy_history <= {busy_history[REFUSAL-3:0], taken[1]};
    end
  end

  assign refused = taken[1] && &busy_history;
  assign burst = $countones(free_history[HISTORY-1:REFUSAL-1]) >= FREE;

  // properties of each task
  always_ff @(posedge clk) begin
    if (reset_n) begin
      case (PROOF)
        PROOF_DEEP: begin
          level1_window: assume (!(refused && burst));
          one_entry: assert (dut.u_deep.g_ring[1].u_queue.count <= 2'd1);
          one_entry_reached: cover (dut.u_deep.g_ring[1].u_queue.count == 2'd1);
        end
        PROOF_LEVEL1: begin
          push_spacing: assume (!close_push);
          push_latency: assume (late_push == 2'b00);
          level1_window_holds: assert (!(refused && burst));
        end
        PROOF_SPACING: begin
          push_spacing_holds: assert (!close_push);
        end
        default: begin
          push_latency_holds: assert (late_push == 2'b00);
        end
      endcase
    end
  end

  // input and level-1 invariants
  // These make the window rule provable by induction, and are proved with it. The input queue's
  // room is the sample queue's own assertion, which every simulation checks, and the start-of-tile
  // word comes only between tiles, as the sample input sends it.
  if (PROOF == PROOF_LEVEL1) begin : g_level1
    logic [1:0]  newest;
    logic [5:0]  newest_index;
    logic [1:0]  newest_kind;
    logic [1:0]  row_kind;
    logic [11:0] previous_row;
    logic [1:0]  previous_row_kind;

    assign newest = dut.u_input.write_pointer - 2'd1;
    assign newest_index = dut.u_input.entries[newest][21:16];
    assign newest_kind = dut.u_input.entries[newest][15:14];
    assign previous_row = dut.u_input.row - 12'd1;

    always_comb begin
      if (dut.u_input.row == 12'd0) begin
        row_kind = KIND_FIRST;
      end else if (dut.u_input.row == dut.u_input.last_row) begin
        row_kind = KIND_LAST;
      end else if (dut.u_input.row[0]) begin
        row_kind = KIND_ODD;
      end else begin
        row_kind = KIND_EVEN;
      end
      if (dut.u_input.row == 12'd0 || !dut.u_input.in_tile) begin
        previous_row_kind = KIND_LAST;
      end else if (previous_row == 12'd0) begin
        previous_row_kind = KIND_FIRST;
      end else if (previous_row[0]) begin
        previous_row_kind = KIND_ODD;
      end else begin
        previous_row_kind = KIND_EVEN;
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_order
      logic [1:0] here;
      logic [1:0] next;
      logic [5:0] here_index;
      logic [5:0] next_index;

      assign here = dut.u_input.read_pointer + 2'(k);
      assign next = here + 2'd1;
      assign here_index = dut.u_input.entries[here][21:16];
      assign next_index = dut.u_input.entries[next][21:16];

      always_ff @(posedge clk) begin
        if (reset_n) begin
          queue_order: assert (dut.u_input.count <= 3'(k + 1)
                               || (here_index == 6'd42 && next_index == 6'd0)
                               || (next_index == here_index + 6'd1
                                   && dut.u_input.entries[next][15:14] == dut.u_input.entries[here][15:14]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        group_queue_room: assume (!(dut.u_input.push && !dut.group_pop && dut.u_input.count == 3'd4));
        tile_start_between_tiles: assume (!(dut.u_input.word_valid && dut.u_input.word_start
                                            && dut.u_input.in_tile));

        word_position: assert (dut.u_input.word == 7'(3 * dut.u_input.group) + 7'(dut.u_input.slot)
                               && dut.u_input.slot != 2'd3 && dut.u_input.group <= 6'd42
                               && !(dut.u_input.group == 6'd42 && dut.u_input.slot == 2'd2));
        tile_rows: assert (dut.u_input.in_tile
                           ? dut.u_input.last_row[3:0] == 4'hf && dut.u_input.row <= dut.u_input.last_row
                           : dut.u_input.word == 7'd0);
        tile_end_row: assert (dut.u_input.in_tile || dut.u_input.row == dut.u_input.last_row + 12'd1
                              || (dut.u_input.row == 12'd0 && dut.u_input.last_row == 12'd0));
        queue_pointers: assert (dut.u_input.count <= 3'd4
                                && 2'(dut.u_input.write_pointer - dut.u_input.read_pointer)
                                   == 2'(dut.u_input.count));
        queue_newest: assert (dut.u_input.count == 3'd0
                              || newest_index == (dut.u_input.group == 6'd0 ? 6'd42 : dut.u_input.group - 6'd1));
        queue_kind: assert (dut.u_input.count == 3'd0
                            || newest_kind == (dut.u_input.group == 6'd0 ? previous_row_kind : row_kind));
        issue_order: assert (!(dut.u_level1.issue_valid && dut.u_level1.issue_kind == KIND_EVEN
                               && dut.group_valid && dut.group_kind == KIND_EVEN)
                             || dut.group_index == dut.u_level1.issue_index + 6'd1);
      end
    end
  end

endmodule

// Row-state memory without contents: its read data is free in every task.
module hte_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);
endmodule
