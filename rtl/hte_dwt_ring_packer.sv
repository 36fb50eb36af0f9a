// Packs low-band coefficient pairs into row-buffer words, four columns to each memory
module hte_dwt_ring_packer #(
  parameter int WIDTH = 16,
  parameter logic [7:0] BASE = 8'd0,
  parameter int ROW_WORDS = 16
) (
  input  logic                  clk,
  input  logic                  pair_valid,
  input  logic [1:0][WIDTH-1:0] pair_data,
  input  logic [5:0]            pair_column,
  input  logic [1:0]            slot,
  output logic [1:0]            push,
  output logic [7:0]            push_address,
  output logic [3:0][WIDTH-1:0] push_data
);

  logic [1:0][WIDTH-1:0] held;

  always_ff @(posedge clk) begin
    if (pair_valid && !pair_column[0]) begin
      held <= pair_data;
    end
  end

  // Columns 8w to 8w+3 go to memory 0 and 8w+4 to 8w+7 to memory 1, same address.
  assign push[0] = pair_valid && pair_column[0] && !pair_column[1];
  assign push[1] = pair_valid && pair_column[0] && pair_column[1];
  assign push_address = BASE + 8'(slot) * 8'(ROW_WORDS) + 8'(pair_column[5:2]);
  assign push_data = {pair_data, held};

endmodule
