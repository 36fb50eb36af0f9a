// Output unit from reset with free inputs: length_block never passes LIMIT
module cod_length_block #(
  parameter int LIMIT = 9
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic                  test_mode,
  input logic                  choice_valid,
  input logic [1:0]            choice_lane,
  input logic [1:0]            choice_passes,
  input logic [3:0]            choice_plane,
  input logic                  choice_overrun,
  input logic [7:0]            choice_band_index,
  input logic                  choice_band_last,
  input logic [1:0][7:0]       length_mel,
  input logic [1:0][10:0]      length_magsgn,
  input logic [1:0][10:0]      length_vlc,
  input logic [1:0][9:0]       length_sigprop,
  input logic [1:0][9:0]       length_magref,
  input logic [1:0][31:0]      buffer_data_a,
  input logic [1:0][31:0]      buffer_data_b,
  input logic                  cod_ready
);

  logic [3:0]  length_block;
  logic        buffer_read;
  logic [8:0]  buffer_address_a;
  logic [8:0]  buffer_address_b;
  logic [63:0] cod_data;
  logic        cod_valid;
  logic        cod_last;
  logic        cod_done;
  logic        started = 1'b0;

  hte_cod #(
    .LANES (2)
  ) u_cod (.*);

  // reset in the first cycle only
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!reset_n);
    if (started) length_in_table: assert (length_block <= 4'(LIMIT));
  end

endmodule
