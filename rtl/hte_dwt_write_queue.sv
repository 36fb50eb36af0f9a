// Queue of row-buffer writes waiting for a free memory cycle
module hte_dwt_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [7:0]  push_address,
  input  logic [63:0] push_data,
  output logic        head_valid,
  output logic [7:0]  head_address,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][71:0]  entries;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] read_slot;

  // A single entry is always slot 0.
  assign write_slot = (DEPTH > 1) ? write_pointer : '0;
  assign read_slot = (DEPTH > 1) ? read_pointer : '0;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_slot] <= {push_address, push_data};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign {head_address, head_data} = entries[read_slot];

  room: assert property (@(posedge clk) disable iff (!reset_n)
    !(push && !pop && count == (POINTER_BITS+1)'(DEPTH)))
    else $error("hte_dwt_write_queue: overflow");

endmodule
