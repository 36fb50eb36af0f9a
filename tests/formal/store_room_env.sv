// Environment of one store bank queue for the proofs of its room flag and of how long the flag
// holds port 3 (the refusal limits are checked only with CHECK_REFUSALS set)
module store_room_env #(
  parameter bit CHECK_REFUSALS = 1'b0,
  parameter int RUN_LIMIT = 7,
  parameter int WINDOW = 16,
  parameter int WINDOW_LIMIT = 13
) (
  input logic       clk,
  input logic       reset_n,
  input logic [2:0] level1,
  input logic       request
);

  logic [3:0] arriving;
  logic [3:0] push;
  logic       write3;
  logic       room;
  logic       empty;
  logic [0:0] head_entry;
  logic [1:0] level1_count;
  logic [5:0] recent;
  logic       started = 1'b0;

  // reset in the first cycle only
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    assume (reset_n == started);
  end

  // Level 1 writes at most three half-quads into the bank in any four cycles.
  assign level1_count = 2'(level1[0]) + 2'(level1[1]) + 2'(level1[2]);

  always @* begin
    assume (4'(level1_count) + 4'(recent[1:0]) + 4'(recent[3:2]) + 4'(recent[5:4]) <= 4'd3);
  end

  // Port 3 asks at will and sends on the flag into its write register; the
  // store's input register then pushes every presented write.
  assign arriving = {write3, level1};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write3 <= 1'b0;
      push <= '0;
      recent <= '0;
    end else begin
      write3 <= request && room;
      push <= arriving;
      recent <= {recent[3:0], level1_count};
    end
  end

  hte_store_queue #(
    .DEPTH (8),
    .WIDTH (1),
    .PORTS (4)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .push       (push),
    .push_entry ('0),
    .empty      (empty),
    .head_entry (head_entry),
    .arriving   (arriving),
    .room       (room)
  );

  // refusals of port 3, in a row and in the last WINDOW cycles
  logic                           refused;
  logic [7:0]                     run;
  logic [WINDOW-1:0]              history;
  logic [$clog2(WINDOW + 1)-1:0]  refusals;

  assign refused = request && !room;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run <= '0;
      history <= '0;
    end else begin
      run <= refused ? run + 8'(run != 8'hff) : 8'd0;
      history <= {history[WINDOW-2:0], refused};
    end
  end

  always_comb begin
    refusals = '0;
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      refusals = refusals + $bits(refusals)'(history[cycle]);
    end
  end

  always @(posedge clk) begin
    if (reset_n && CHECK_REFUSALS) begin
      assert (int'(run) <= RUN_LIMIT);
      assert (int'(refusals) <= WINDOW_LIMIT);
    end
  end

endmodule
