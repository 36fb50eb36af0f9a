module hte_ring (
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
  input  logic [15:0] event_band_info,
  input  logic        event_overrun,
  input  logic        event_drop
);
endmodule
