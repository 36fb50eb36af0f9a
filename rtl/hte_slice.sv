// HTJ2K encoder slice: one 256-column tile component in, coded bands out
module hte_slice #(
  parameter int LANES = 2
) (
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // sample input
  input  logic [31:0]  smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,

  // ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // coded output
  output logic [63:0]  cod_data,
  output logic         cod_valid,
  output logic         cod_last,
  input  logic         cod_ready,

  // pass-through bus
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  input  logic [14:0]  pt_in_tag,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  output logic [14:0]  pt_out_tag
);

  import hte_pkg::*;

  // resets
  logic clk_reset_n;
  logic ring_reset_n;

  hte_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_reset_n)
  );

  hte_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // committed configuration and status events
  logic                       cfg_valid;
  logic [BUDGET_BITS-1:0]     cfg_budget;
  logic [PLANE_BITS-1:0]      cfg_plane_min;
  logic [PLANE_BITS-1:0]      cfg_plane_max;
  logic [PLANE_BITS-1:0]      cfg_plane_offset;
  logic [TILE_BANDS_BITS-1:0] cfg_tile_bands;
  logic                       event_band;
  logic [15:0]                event_band_info;
  logic                       event_overrun;
  logic                       event_drop;

  hte_ring #(
    .LANES (LANES)
  ) u_ring (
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

  // sample framing
  logic [1:0]                 half_taken;
  logic [1:0]                 level1_free;
  logic [1:0]                 half_free;
  logic                       band_start;
  logic                       band_half;
  logic [BUDGET_BITS-1:0]     band_budget;
  logic [PLANE_BITS-1:0]      band_plane_min;
  logic [PLANE_BITS-1:0]      band_plane_max;
  logic [PLANE_BITS-1:0]      band_plane_offset;
  logic [TILE_BANDS_BITS-1:0] band_index;
  logic                       band_last;
  logic                       pix_valid;
  logic [19:0]                pix_data;
  logic                       pix_tile_start;
  logic [TILE_BANDS_BITS-1:0] pix_tile_bands;

  hte_smp u_smp (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .cfg_valid         (cfg_valid),
    .cfg_budget        (cfg_budget),
    .cfg_plane_min     (cfg_plane_min),
    .cfg_plane_max     (cfg_plane_max),
    .cfg_plane_offset  (cfg_plane_offset),
    .cfg_tile_bands    (cfg_tile_bands),
    .half_taken        (half_taken),
    .level1_free       (level1_free),
    .half_free         (half_free),
    .band_start        (band_start),
    .band_half         (band_half),
    .band_budget       (band_budget),
    .band_plane_min    (band_plane_min),
    .band_plane_max    (band_plane_max),
    .band_plane_offset (band_plane_offset),
    .band_index        (band_index),
    .band_last         (band_last),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_tile_start    (pix_tile_start),
    .pix_tile_bands    (pix_tile_bands),
    .event_drop        (event_drop)
  );

  // lifting
  logic [3:0]       write_valid;
  logic [3:0]       write_half;
  logic [3:0][3:0]  write_block;
  logic [3:0][2:0]  write_row;
  logic [3:0][5:0]  write_column;
  logic [3:0][31:0] write_data;
  logic             level2_done;
  logic             level2_done_half;
  logic             level3_done;
  logic             level3_done_half;
  logic [3:0]       bank_room;

  hte_dwt u_dwt (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .test_mode        (test_mode),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_tile_start   (pix_tile_start),
    .pix_tile_bands   (pix_tile_bands),
    .write_valid      (write_valid),
    .write_half       (write_half),
    .write_block      (write_block),
    .write_row        (write_row),
    .write_column     (write_column),
    .write_data       (write_data),
    .bank_room        (bank_room),
    .level1_done      (),
    .level1_done_half (),
    .level2_done      (level2_done),
    .level2_done_half (level2_done_half),
    .level3_done      (level3_done),
    .level3_done_half (level3_done_half)
  );

  // coefficient store
  logic                       estimate_request;
  logic                       estimate_half;
  logic [BUDGET_BITS-1:0]     estimate_budget;
  logic [PLANE_BITS-1:0]      estimate_plane_min;
  logic [PLANE_BITS-1:0]      estimate_plane_max;
  logic [PLANE_BITS-1:0]      estimate_plane_offset;
  logic [3:0]                 hist_bin;
  logic [12:0]                hist_count;
  logic                       code_ready;
  logic                       code_half;
  logic [BUDGET_BITS-1:0]     code_budget;
  logic [TILE_BANDS_BITS-1:0] code_band_index;
  logic                       code_band_last;
  logic                       code_start;
  logic [PLANE_BITS-1:0]      code_plane;
  logic                       pair_valid;
  logic [127:0]               pair_data;
  logic [3:0]                 pair_block;
  logic                       pair_scan;
  logic                       pair_first;
  logic                       pair_last;
  logic [LANES-1:0]           pair_credit;

  hte_store #(
    .LANES (LANES)
  ) u_store (
    .clk                   (clk),
    .reset_n               (clk_reset_n),
    .test_mode             (test_mode),
    .write_valid           (write_valid),
    .write_half            (write_half),
    .write_block           (write_block),
    .write_row             (write_row),
    .write_column          (write_column),
    .write_data            (write_data),
    .level2_done           (level2_done),
    .level2_done_half      (level2_done_half),
    .level3_done           (level3_done),
    .level3_done_half      (level3_done_half),
    .bank_room             (bank_room),
    .band_start            (band_start),
    .band_half             (band_half),
    .band_budget           (band_budget),
    .band_plane_min        (band_plane_min),
    .band_plane_max        (band_plane_max),
    .band_plane_offset     (band_plane_offset),
    .band_index            (band_index),
    .band_last             (band_last),
    .half_taken            (half_taken),
    .level1_free           (level1_free),
    .half_free             (half_free),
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
    .pair_valid            (pair_valid),
    .pair_data             (pair_data),
    .pair_block            (pair_block),
    .pair_scan             (pair_scan),
    .pair_first            (pair_first),
    .pair_last             (pair_last),
    .pair_credit           (pair_credit)
  );

  // lanes' input queue
  logic [LANES-1:0]          queue_valid;
  logic [LANES-1:0][134:0]   queue_entry;
  logic [LANES-1:0]          queue_pop;

  hte_lane_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk        (clk),
    .reset_n    (clk_reset_n),
    .test_mode  (test_mode),
    .push       (pair_valid),
    .push_entry ({pair_last, pair_first, pair_scan, pair_block, pair_data}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_entry (queue_entry),
    .credit     (pair_credit)
  );

  // coding lanes
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0][11:0]  lane_cleanup_bytes;
  logic [LANES-1:0][11:0]  lane_sigprop_bytes;
  logic [LANES-1:0][11:0]  lane_magref_bytes;
  logic [LANES-1:0]        lane_cleanup_fits;
  logic [LANES-1:0]        lane_refine_fits;
  logic [LANES-1:0]        lane_magref_fits;
  logic [3:0]              length_block;
  logic [LANES-1:0][7:0]   length_mel;
  logic [LANES-1:0][10:0]  length_magsgn;
  logic [LANES-1:0][10:0]  length_vlc;
  logic [LANES-1:0][9:0]   length_sigprop;
  logic [LANES-1:0][9:0]   length_magref;
  logic                    buffer_read;
  logic [8:0]              buffer_address_a;
  logic [8:0]              buffer_address_b;
  logic [LANES-1:0][31:0]  buffer_data_a;
  logic [LANES-1:0][31:0]  buffer_data_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    hte_lane u_coder (
      .clk              (clk),
      .reset_n          (clk_reset_n),
      .test_mode        (test_mode),
      .code_start       (code_start),
      .code_plane       (code_plane + PLANE_BITS'(lane)),
      .queue_valid      (queue_valid[lane]),
      .queue_entry      (queue_entry[lane]),
      .queue_pop        (queue_pop[lane]),
      .lane_done        (lane_done[lane]),
      .cleanup_bytes    (lane_cleanup_bytes[lane]),
      .sigprop_bytes    (lane_sigprop_bytes[lane]),
      .magref_bytes     (lane_magref_bytes[lane]),
      .cleanup_fits     (lane_cleanup_fits[lane]),
      .refine_fits      (lane_refine_fits[lane]),
      .magref_fits      (lane_magref_fits[lane]),
      .length_block     (length_block),
      .length_mel       (length_mel[lane]),
      .length_magsgn    (length_magsgn[lane]),
      .length_vlc       (length_vlc[lane]),
      .length_sigprop   (length_sigprop[lane]),
      .length_magref    (length_magref[lane]),
      .buffer_read      (buffer_read),
      .buffer_address_a (buffer_address_a),
      .buffer_address_b (buffer_address_b),
      .buffer_data_a    (buffer_data_a[lane]),
      .buffer_data_b    (buffer_data_b[lane])
    );
  end

  // rate control
  logic                       choice_valid;
  logic [1:0]                 choice_lane;
  logic [1:0]                 choice_passes;
  logic [PLANE_BITS-1:0]      choice_plane;
  logic                       choice_overrun;
  logic [TILE_BANDS_BITS-1:0] choice_band_index;
  logic                       choice_band_last;
  logic                       cod_done;

  hte_rate #(
    .LANES (LANES)
  ) u_rate (
    .clk                   (clk),
    .reset_n               (clk_reset_n),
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

  // coded output
  hte_cod #(
    .LANES (LANES)
  ) u_cod (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .test_mode         (test_mode),
    .choice_valid      (choice_valid),
    .choice_lane       (choice_lane),
    .choice_passes     (choice_passes),
    .choice_plane      (choice_plane),
    .choice_overrun    (choice_overrun),
    .choice_band_index (choice_band_index),
    .choice_band_last  (choice_band_last),
    .length_block      (length_block),
    .length_mel        (length_mel),
    .length_magsgn     (length_magsgn),
    .length_vlc        (length_vlc),
    .length_sigprop    (length_sigprop),
    .length_magref     (length_magref),
    .buffer_read       (buffer_read),
    .buffer_address_a  (buffer_address_a),
    .buffer_address_b  (buffer_address_b),
    .buffer_data_a     (buffer_data_a),
    .buffer_data_b     (buffer_data_b),
    .cod_data          (cod_data),
    .cod_valid         (cod_valid),
    .cod_last          (cod_last),
    .cod_ready         (cod_ready),
    .cod_done          (cod_done)
  );

  // pass-through register
  hte_pt u_pt (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_tag    (pt_in_tag),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_tag   (pt_out_tag)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
