module hte_dwt (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             pix_valid,
  input  logic [19:0]      pix_data,
  input  logic             pix_tile_start,
  input  logic [7:0]       pix_tile_bands,
  output logic [3:0]       write_valid,
  output logic [3:0]       write_half,
  output logic [3:0][3:0]  write_block,
  output logic [3:0][2:0]  write_row,
  output logic [3:0][5:0]  write_column,
  output logic [3:0][31:0] write_data,
  output logic             level1_done,
  output logic             level1_done_half,
  output logic             level2_done,
  output logic             level2_done_half,
  output logic             level3_done,
  output logic             level3_done_half
);
endmodule
