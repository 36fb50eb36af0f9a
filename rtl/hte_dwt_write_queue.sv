// Two-entry queue of row-buffer writes waiting for a free memory cycle
module hte_dwt_write_queue (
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

  logic [1:0][71:0] entries;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {push_address, push_data};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign head_valid = count != 2'd0;
  assign {head_address, head_data} = entries[read_pointer];

  room: assert property (@(posedge clk) disable iff (!reset_n)
    !(push && !pop && count == 2'd2))
    else $error("hte_dwt_write_queue: overflow");

endmodule
