// Environment of one store bank queue for the proof of its room flag
module store_room_env (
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

endmodule
