// Input queue of eight quad pairs, with a registered credit for each one taken
module hte_lane_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         push,
  input  logic [134:0] push_entry,
  input  logic         pop,
  output logic         head_valid,
  output logic [134:0] head_entry,
  output logic         credit
);

  logic [7:0][134:0] entry;
  logic [2:0]        write_index;
  logic [2:0]        read_index;
  logic [3:0]        count;

  assign head_valid = count != 4'd0;
  assign head_entry = entry[read_index];

  always_ff @(posedge clk) begin
    if (push) entry[write_index] <= push_entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      credit <= 1'b0;
    end else begin
      if (push) write_index <= write_index + 3'd1;
      if (pop) read_index <= read_index + 3'd1;
      count <= count + 4'(push) - 4'(pop);
      credit <= pop;
    end
  end

endmodule
