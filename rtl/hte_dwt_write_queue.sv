// Queue of row-buffer writes waiting for a free memory cycle
module hte_dwt_write_queue #(
  parameter int DATA_BITS = 64,
  parameter int DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 push,
  input  logic [7:0]           push_address,
  input  logic [DATA_BITS-1:0] push_data,
  output logic                 head_valid,
  output logic [7:0]           head_address,
  output logic [DATA_BITS-1:0] head_data,
  input  logic                 pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][DATA_BITS+7:0] entries;
  logic [COUNT_BITS-1:0]           count;
  logic [DEPTH-1:0]                write_slot;
  logic [DEPTH-1:0]                read_slot;

  // slot pointers, one-hot, none for a single entry
  if (DEPTH == 1) begin : g_single
    assign write_slot = 1'b1;
    assign read_slot = 1'b1;
  end else begin : g_pointers
    logic [$clog2(DEPTH)-1:0] read_pointer;
    logic [$clog2(DEPTH)-1:0] write_pointer;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end

    assign write_slot = DEPTH'(1) << write_pointer;
    assign read_slot = DEPTH'(1) << read_pointer;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_slot[e]) begin
        entries[e] <= {push_address, push_data};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_comb begin
    {head_address, head_data} = entries[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_slot[e]) begin
        {head_address, head_data} = entries[e];
      end
    end
  end

  assign head_valid = count != '0;

  room: assert property (@(posedge clk) disable iff (!reset_n)
    !(push && !pop && count == COUNT_BITS'(DEPTH)))
    else $error("hte_dwt_write_queue: overflow");

endmodule
