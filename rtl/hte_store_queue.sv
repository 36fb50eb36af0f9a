// Write queue of one store bank: up to PORTS entries in a cycle, one out.
// The bank takes the head in every cycle that the queue holds an entry, because
// writes go before reads. The room flag lets the one port that can wait write
// only as far as the others' worst bursts still fit.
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
  input  logic [PORTS-1:0]            arriving,
  output logic                        room
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PUSH_BITS = $clog2(PORTS + 1);

  // A write sent on the flag lands two cycles later, with one unseen write
  // ahead of it and perhaps a level-1 burst beside it.
  localparam int ROOM_LIMIT = DEPTH - 2;  // its own write and the unseen one, as three drains cover a burst

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     tail;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       next_count;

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

  // room for the next cycle's writer, from the entries presented for the next cycle
  logic [PUSH_BITS-1:0] arrivals;

  always_comb begin
    arrivals = '0;
    for (int port = 0; port < PORTS; port++) begin
      arrivals = arrivals + PUSH_BITS'(arriving[port]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      room <= 1'b1;
    end else begin
      room <= (COUNT_BITS + 1)'(next_count) + (COUNT_BITS + 1)'(arrivals) <= (COUNT_BITS + 1)'(ROOM_LIMIT);
    end
  end

`ifdef FORMAL
  always @(posedge clk) begin
    if (reset_n) begin
      assert ({1'b0, next_count} <= (COUNT_BITS + 1)'(DEPTH));
    end
  end
`endif

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!reset_n) int'(count) - int'(!empty) + int'(pushes) <= DEPTH)
    else $error("store write queue overflow: %0d entries held, %0d more", count, pushes);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
