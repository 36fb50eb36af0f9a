// Queue that takes up to four half-quads a cycle and sends one a cycle on write port 3 when popped
module hte_dwt_output_queue #(
  parameter int WIDTH = 47,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0]            push,
  input  logic [3:0][WIDTH-1:0] push_entry,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_entry,
  output logic                  empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS:0]       count;
  logic [2:0]                  push_count;

  // pushes packed in port order
  always_ff @(posedge clk) begin
    logic [POINTER_BITS-1:0] position;
    position = write_pointer;
    for (int p = 0; p < 4; p++) begin
      if (push[p]) begin
        entries[position] <= push_entry[p];
        position = position + POINTER_BITS'(1);
      end
    end
  end

  always_comb begin
    push_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      push_count = push_count + 3'(push[p]);
    end
  end

  assign head_valid = count != '0;
  assign head_entry = entries[read_pointer];
  assign empty = count == '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(pop);
    end
  end

  room: assert property (@(posedge clk) disable iff (!reset_n)
    32'(count) + 32'(push_count) - 32'(pop) <= DEPTH)
    else $error("hte_dwt_output_queue: overflow");

  pop_valid: assert property (@(posedge clk) disable iff (!reset_n) !pop || head_valid)
    else $error("hte_dwt_output_queue: pop while empty");

endmodule
