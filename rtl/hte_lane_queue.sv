// Input queue of eight quad pairs, shared by the lanes.
// Every lane takes every quad pair, so an entry is written once and each lane
// has its own read pointer and a registered credit for each quad pair it takes.
// The store's credits hold each lane to eight entries, so a slot is written
// again only after every lane has taken it.
module hte_lane_queue #(
  parameter int LANES = 2,
  parameter int DEPTH = 8,
  parameter int WIDTH = 135
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_entry,
  input  logic [LANES-1:0]            pop,
  output logic [LANES-1:0]            head_valid,
  output logic [LANES-1:0][WIDTH-1:0] head_entry,
  output logic [LANES-1:0]            credit
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // The store presents a quad pair straight from its capture flops. The entry
  // is written at once but counted a cycle later, so the lanes see it when a
  // register in front of the queue would have delivered it.
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0]       write_index;
  logic                        push_late;
  logic [INDEX_BITS:0]         tail;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    hte_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(index)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entries[index] = stored;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
      push_late <= 1'b0;
      tail <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      push_late <= push;
      tail <= tail + (INDEX_BITS + 1)'(push_late);
    end
  end

  // read side per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [INDEX_BITS:0] read_pointer;

    assign head_valid[lane] = read_pointer != tail;
    assign head_entry[lane] = entries[read_pointer[INDEX_BITS-1:0]];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_pointer <= '0;
        credit[lane] <= 1'b0;
      end else begin
        read_pointer <= read_pointer + (INDEX_BITS + 1)'(pop[lane]);
        credit[lane] <= pop[lane];
      end
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!reset_n) !(pop[lane] && !head_valid[lane]))
      else $error("lane %0d took a quad pair from an empty queue", lane);

    logic [INDEX_BITS:0] unread;

    assign unread = tail + (INDEX_BITS + 1)'(push_late) - read_pointer;

    assert property (@(posedge clk) disable iff (!reset_n) !push || int'(unread) - int'(pop[lane]) < DEPTH)
      else $error("quad pair written over an entry that lane %0d has not taken", lane);
    /* verilator lint_on SYNCASYNCNET */
`endif
  end

endmodule
