module hte_cod #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   choice_valid,
  input  logic [1:0]             choice_lane,
  input  logic [1:0]             choice_passes,
  input  logic [3:0]             choice_plane,
  input  logic                   choice_overrun,
  input  logic [7:0]             choice_band_index,
  input  logic                   choice_band_last,
  output logic [3:0]             length_block,
  input  logic [LANES-1:0][7:0]  length_mel,
  input  logic [LANES-1:0][10:0] length_magsgn,
  input  logic [LANES-1:0][10:0] length_vlc,
  input  logic [LANES-1:0][9:0]  length_sigprop,
  input  logic [LANES-1:0][9:0]  length_magref,
  output logic                   buffer_read,
  output logic [8:0]             buffer_address_a,
  output logic [8:0]             buffer_address_b,
  input  logic [LANES-1:0][31:0] buffer_data_a,
  input  logic [LANES-1:0][31:0] buffer_data_b,
  output logic [63:0]            cod_data,
  output logic                   cod_valid,
  output logic                   cod_last,
  input  logic                   cod_ready,
  output logic                   cod_done
);
endmodule
