// Write queue of one store bank: up to PORTS entries in a cycle, one out.
// The bank takes the head in every cycle that the queue holds an entry, because
// writes go before reads.
module hte_store_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 36,
  parameter int PORTS = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_entry,
  output logic                        empty,
  output logic [WIDTH-1:0]            head_entry,
  output logic [$clog2(DEPTH+1)-1:0]  next_count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PUSH_BITS = $clog2(PORTS + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     tail;
  logic [COUNT_BITS-1:0]       count;

  // slots of this cycle's entries, in port order
  logic [PORTS-1:0][POINTER_BITS-1:0] slot;
  logic [PUSH_BITS-1:0]               pushes;

  always_comb begin
    pushes = '0;
    for (int port = 0; port < PORTS; port++) begin
      slot[port] = tail + POINTER_BITS'(pushes);
      pushes = pushes + PUSH_BITS'(push[port]);
    end
  end

  // Each entry sits behind its own clock gate, which saves the load mux of every bit.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             write;
    logic [WIDTH-1:0] value;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    always_comb begin
      write = 1'b0;
      value = push_entry[0];
      for (int port = 0; port < PORTS; port++) begin
        if (push[port] && slot[port] == POINTER_BITS'(index)) begin
          write = 1'b1;
          value = push_entry[port];
        end
      end
    end

    hte_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= value;
    end

    assign entries[index] = stored;
  end

  // pointers
  assign empty = count == '0;
  assign head_entry = entries[head];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail + POINTER_BITS'(pushes);
      head <= head + POINTER_BITS'(!empty);
      count <= next_count;
    end
  end

  assign next_count = count + COUNT_BITS'(pushes) - COUNT_BITS'(!empty);

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!reset_n) int'(count) - int'(!empty) + int'(pushes) <= DEPTH)
    else $error("store write queue overflow: %0d entries held, %0d more", count, pushes);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
