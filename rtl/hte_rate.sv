// Rate control: plane estimate, lane start and the choice of candidate.
// On estimate_request we read the histogram from bin 15 down, one bin a cycle,
// and keep the count and the bit sum of the coefficients above the plane, so
// bytes(q) needs only additions. The smallest plane in the limits whose
// estimate fits with a margin of 3/8 byte a bit is the safe plane; lane 0 goes
// one plane deeper if the plain estimate fits there, so lane 1 always codes
// at the safe plane or above. The result is offset, clamped and kept with its
// half. The lanes start when the store, the estimate and the output are all
// ready, and once every lane has reported we send the first candidate, deepest
// first, whose passes all fit the lane's buffer and whose total fits the budget.
module hte_rate #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   estimate_request,
  input  logic                   estimate_half,
  input  logic [11:0]            estimate_budget,
  input  logic [3:0]             estimate_plane_min,
  input  logic [3:0]             estimate_plane_max,
  input  logic [3:0]             estimate_plane_offset,
  output logic [3:0]             hist_bin,
  input  logic [12:0]            hist_count,
  input  logic                   code_ready,
  input  logic                   code_half,
  input  logic [11:0]            code_budget,
  input  logic [7:0]             code_band_index,
  input  logic                   code_band_last,
  output logic                   code_start,
  output logic [3:0]             code_plane,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0][11:0] lane_cleanup_bytes,
  input  logic [LANES-1:0][11:0] lane_sigprop_bytes,
  input  logic [LANES-1:0][11:0] lane_magref_bytes,
  input  logic [LANES-1:0]       lane_cleanup_fits,
  input  logic [LANES-1:0]       lane_refine_fits,
  input  logic [LANES-1:0]       lane_magref_fits,
  output logic                   choice_valid,
  output logic [1:0]             choice_lane,
  output logic [1:0]             choice_passes,
  output logic [3:0]             choice_plane,
  output logic                   choice_overrun,
  output logic [7:0]             choice_band_index,
  output logic                   choice_band_last,
  input  logic                   cod_done,
  output logic                   event_band,
  output logic [15:0]            event_band_info,
  output logic                   event_overrun
);

  localparam int CANDIDATES = 3 * LANES;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic [11:0] BUFFER_BYTES = 12'd2048;

  // estimate walk
  typedef enum logic [1:0] {
    ESTIMATE_IDLE,
    ESTIMATE_PRIME,
    ESTIMATE_WALK,
    ESTIMATE_FINISH
  } estimate_state_t;

  estimate_state_t estimate_state;
  logic        walk_half;
  logic [11:0] walk_budget;
  logic [3:0]  walk_plane_min;
  logic [3:0]  walk_plane_max;
  logic [3:0]  walk_offset;
  logic [3:0]  walk_bin;
  logic [3:0]  walk_plane;
  logic [3:0]  walk_best;
  logic [12:0] above_count;
  logic [16:0] above_bits;

  logic [16:0] next_bits;
  logic [17:0] safe_bits;
  logic        safe_fits;
  logic        next_fits;
  logic        walk_in_limits;
  logic        next_in_limits;
  logic [5:0]  offset_plane;
  logic [3:0]  final_plane;

  assign hist_bin = walk_bin;

  // above_bits is S2(q) - (q - 2) * S1(q), kept directly, and next_bits the same at q - 1
  assign next_bits = above_bits + {4'd0, above_count} + {4'd0, hist_count} + {3'd0, hist_count, 1'b0};

  // The plain estimate runs up to 1.7 times short of the cleanup bytes, and up to
  // 2.2 times when the band before left no level-3 bins, so the safe plane
  // takes it at 3 times: floor(3 * above_bits / 8) <= budget.
  assign safe_bits = {1'b0, above_bits} + {above_bits, 1'b0};
  assign safe_fits = safe_bits <= {3'b000, walk_budget, 3'b111};
  assign next_fits = next_bits[16:3] <= {2'b00, walk_budget};
  assign walk_in_limits = walk_plane >= walk_plane_min && walk_plane <= walk_plane_max;
  assign next_in_limits = walk_plane > walk_plane_min;

  // offset and clamp
  always_comb begin
    offset_plane = {2'b00, walk_best} + {{2{walk_offset[3]}}, walk_offset};
    if (offset_plane[5] || offset_plane < {2'b00, walk_plane_min}) begin
      final_plane = walk_plane_min;
    end else if (offset_plane > {2'b00, walk_plane_max}) begin
      final_plane = walk_plane_max;
    end else begin
      final_plane = offset_plane[3:0];
    end
  end

  // planes per half
  logic [1:0]      plane_ready;
  logic [1:0][3:0] plane_value;

  logic start_band;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_state <= ESTIMATE_IDLE;
      walk_half <= 1'b0;
      walk_budget <= '0;
      walk_plane_min <= '0;
      walk_plane_max <= '0;
      walk_offset <= '0;
      walk_bin <= '0;
      walk_plane <= '0;
      walk_best <= '0;
      above_count <= '0;
      above_bits <= '0;
      plane_ready <= '0;
      plane_value <= '0;
    end else begin
      if (start_band) begin
        plane_ready[code_half] <= 1'b0;
      end

      if (estimate_request) begin
        estimate_state <= ESTIMATE_PRIME;
        walk_half <= estimate_half;
        if (estimate_budget > 12'd2048) begin
          walk_budget <= 12'd2048;
        end else begin
          walk_budget <= estimate_budget;
        end
        walk_plane_min <= estimate_plane_min;
        if (estimate_plane_max > estimate_plane_min) begin
          walk_plane_max <= estimate_plane_max;
          walk_best <= estimate_plane_max;
        end else begin
          walk_plane_max <= estimate_plane_min;
          walk_best <= estimate_plane_min;
        end
        walk_offset <= estimate_plane_offset;
        walk_bin <= 4'd15;
        walk_plane <= 4'd15;
        above_count <= '0;
        above_bits <= '0;
        plane_ready[estimate_half] <= 1'b0;
      end else begin
        case (estimate_state)
          ESTIMATE_PRIME: begin
            walk_bin <= walk_bin - 4'd1;
            estimate_state <= ESTIMATE_WALK;
          end

          // hist_count is the count of bin walk_plane here
          ESTIMATE_WALK: begin
            if (safe_fits && walk_in_limits) begin
              if (next_fits && next_in_limits) begin
                walk_best <= walk_plane - 4'd1;
              end else begin
                walk_best <= walk_plane;
              end
            end
            above_bits <= next_bits;
            above_count <= above_count + hist_count;
            walk_bin <= walk_bin - 4'd1;
            walk_plane <= walk_plane - 4'd1;
            if (walk_plane == 4'd0) begin
              estimate_state <= ESTIMATE_FINISH;
            end
          end

          ESTIMATE_FINISH: begin
            plane_value[walk_half] <= final_plane;
            plane_ready[walk_half] <= 1'b1;
            estimate_state <= ESTIMATE_IDLE;
          end

          default: begin
          end
        endcase
      end
    end
  end

  // lane start
  // code_plane is the band's plane p for the whole band
  logic        lanes_busy;
  logic        output_busy;
  logic [11:0] band_limit;
  logic [7:0]  band_index;
  logic        band_last;

  assign start_band = code_ready && plane_ready[code_half] && !lanes_busy && !output_busy;

  // lane reports, candidates in order three, two, one pass
  logic [LANES-1:0] lane_reported;
  logic [CANDIDATES-1:0] candidate_fits;
  logic [CANDIDATES-1:0] report_fits;
  logic all_reported;

  assign all_reported = &lane_reported;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [13:0] one_pass;
      logic [13:0] two_passes;
      logic [13:0] three_passes;
      logic        two_valid;
      logic        three_valid;
      one_pass = {2'b00, lane_cleanup_bytes[lane]};
      two_passes = one_pass + {2'b00, lane_sigprop_bytes[lane]};
      three_passes = two_passes + {2'b00, lane_magref_bytes[lane]};
      two_valid = lane_cleanup_fits[lane] && lane_refine_fits[lane]
                  && (code_plane + 4'(lane)) != 4'd0;
      three_valid = two_valid && lane_magref_fits[lane];
      report_fits[3 * lane] = three_valid && three_passes <= {2'b00, band_limit};
      report_fits[3 * lane + 1] = two_valid && two_passes <= {2'b00, band_limit};
      report_fits[3 * lane + 2] = lane_cleanup_fits[lane] && one_pass <= {2'b00, band_limit};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_reported <= '0;
      candidate_fits <= '0;
    end else if (start_band) begin
      lane_reported <= '0;
      candidate_fits <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes_busy && lane_done[lane] && !lane_reported[lane]) begin
          lane_reported[lane] <= 1'b1;
          candidate_fits[3 * lane +: 3] <= report_fits[3 * lane +: 3];
        end
      end
    end
  end

  // first candidate that fits
  logic                 choice_found;
  logic [LANE_BITS-1:0] chosen_lane;
  logic [1:0]           chosen_passes;

  always_comb begin
    choice_found = 1'b0;
    chosen_lane = '0;
    chosen_passes = 2'd0;
    for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
      if (candidate_fits[candidate]) begin
        choice_found = 1'b1;
        chosen_lane = LANE_BITS'(candidate / 3);
        chosen_passes = 2'(3 - candidate % 3);
      end
    end
  end

  // band sequencing and choice
  // The status event is the choice itself, so it is sent from the choice
  // registers.
  logic                 choose;
  logic [LANE_BITS-1:0] lane_chosen;

  assign choose = lanes_busy && all_reported;
  assign choice_lane = 2'(lane_chosen);
  assign event_band = choice_valid;
  assign event_band_info = {choice_band_index, choice_plane, choice_lane, choice_passes};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lanes_busy <= 1'b0;
      output_busy <= 1'b0;
      code_start <= 1'b0;
      code_plane <= '0;
      band_limit <= '0;
      band_index <= '0;
      band_last <= 1'b0;
      choice_valid <= 1'b0;
      lane_chosen <= '0;
      choice_passes <= '0;
      choice_plane <= '0;
      choice_overrun <= 1'b0;
      choice_band_index <= '0;
      choice_band_last <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      code_start <= start_band;
      choice_valid <= choose;
      event_overrun <= choose && !choice_found;

      if (start_band) begin
        lanes_busy <= 1'b1;
        code_plane <= plane_value[code_half];
        band_index <= code_band_index;
        band_last <= code_band_last;
        if (code_budget > BUFFER_BYTES) begin
          band_limit <= BUFFER_BYTES;
        end else begin
          band_limit <= code_budget;
        end
      end

      if (choose) begin
        lanes_busy <= 1'b0;
        output_busy <= 1'b1;
        lane_chosen <= chosen_lane;
        choice_passes <= chosen_passes;
        choice_plane <= code_plane + 4'(chosen_lane);
        choice_overrun <= !choice_found;
        choice_band_index <= band_index;
        choice_band_last <= band_last;
      end else if (cod_done) begin
        output_busy <= 1'b0;
      end
    end
  end

endmodule
