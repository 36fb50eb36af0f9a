// Pass-through register stage. No reset and no clock gate, so a reset of
// this slice never drops a beat meant for the slices beyond.
module hte_pt (
  input  logic         clk,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  input  logic [14:0]  pt_in_tag,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  output logic [14:0]  pt_out_tag
);

  always_ff @(posedge clk) begin
    pt_out_data  <= pt_in_data;
    pt_out_valid <= pt_in_valid;
    pt_out_tag   <= pt_in_tag;
  end

endmodule
