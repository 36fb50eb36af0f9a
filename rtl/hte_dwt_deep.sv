// Level-2 and level-3 lifting, one row job at a time, on the memory cycles level 1 leaves free
//
// A job lifts one row pair of the low band below: it reads the previous even
// row, the odd row and the next even row from the row buffers, with the high
// row kept from the job before, eight columns a step, and writes the new high
// row back. Every access goes to both memories at one address, so a step waits
// until both are free. The steps are paced to what write port 3 can carry.
// Level-2 and level-3 values stay within 13 bits, and the rows are held at
// that width. The predict step works in place on the odd row, and the update
// step runs as the old high row returns.
module hte_dwt_deep (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             post_valid,
  input  logic             post_first,
  input  logic             post_final,
  input  logic [1:0]       post_slot,
  input  logic [9:0]       post_row,
  input  logic             post_half,
  input  logic             post_done,
  output logic             request_valid,
  output logic             request_write,
  output logic [7:0]       request_address,
  output logic [1:0][63:0] request_data,
  input  logic             request_grant,
  input  logic [1:0][63:0] read_data,
  output logic [1:0]       ring_valid,
  output logic [1:0][7:0]  ring_address,
  output logic [1:0][63:0] ring_data,
  input  logic [1:0]       ring_grant,
  output logic             write_valid,
  output logic             write_half,
  output logic [3:0]       write_block,
  output logic [2:0]       write_row,
  output logic [5:0]       write_column,
  output logic [31:0]      write_data,
  input  logic [3:0]       bank_room,
  output logic             level2_done,
  output logic             level2_done_half,
  output logic             level3_done,
  output logic             level3_done_half,
  output logic             active
);

  localparam logic [2:0] OP_PREVIOUS = 3'd0;
  localparam logic [2:0] OP_ODD = 3'd1;
  localparam logic [2:0] OP_NEXT = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_HIGH = 3'd4;
  localparam int JOB_BITS = 16;
  localparam int WIDTH = 13;
  localparam int OUTPUT_DEPTH = 16;

  // job queues, level 3 first
  logic [JOB_BITS-1:0] post_job;
  logic                third_post;
  logic [JOB_BITS-1:0] third_job;
  logic [1:0][JOB_BITS-1:0] second_entries;
  logic [1:0][JOB_BITS-1:0] third_entries;
  logic [1:0]          second_count;
  logic [1:0]          third_count;
  logic                second_pop;
  logic                third_pop;

  assign post_job = {post_first, post_final, post_slot, post_row, post_half, post_done};

  // A push in the same cycle as a pop lands behind the entry that moves down.
  always_ff @(posedge clk) begin
    if (second_pop) begin
      second_entries[0] <= second_entries[1];
    end
    if (post_valid) begin
      second_entries[1'(second_count - 2'(second_pop))] <= post_job;
    end
    if (third_pop) begin
      third_entries[0] <= third_entries[1];
    end
    if (third_post) begin
      third_entries[1'(third_count - 2'(third_pop))] <= third_job;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      second_count <= 2'd0;
      third_count <= 2'd0;
    end else begin
      second_count <= second_count + 2'(post_valid) - 2'(second_pop);
      third_count <= third_count + 2'(third_post) - 2'(third_pop);
    end
  end

  second_queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    !(post_valid && !second_pop && second_count == 2'd2))
    else $error("hte_dwt_deep: level-2 job queue overflow");

  third_queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    !(third_post && !third_pop && third_count == 2'd2))
    else $error("hte_dwt_deep: level-3 job queue overflow");

  // current job
  logic       job_valid;
  logic       job_level;
  logic       job_first;
  logic       job_final;
  logic [1:0] job_slot;
  logic [9:0] job_row;
  logic       job_half;
  logic       job_done;
  logic [4:0] step;
  logic [2:0] op;
  logic [3:0] pace;
  logic       high_ready;
  logic       start;

  assign start = !job_valid && (third_count != 2'd0 || second_count != 2'd0);
  assign third_pop = start && third_count != 2'd0;
  assign second_pop = start && third_count == 2'd0;

  // sizes of the job's level
  logic [4:0] steps;
  logic [3:0] pace_cycles;
  logic [7:0] ring_base;
  logic [7:0] ring_words;
  logic [7:0] high_base;

  assign steps = job_level ? 5'd8 : 5'd16;
  assign pace_cycles = job_level ? 4'd7 : 4'd5;
  assign ring_base = job_level ? 8'd176 : 8'd96;
  assign ring_words = job_level ? 8'd8 : 8'd16;
  assign high_base = job_level ? 8'd208 : 8'd160;

  // request of the current operation
  logic [1:0] slot_previous;
  logic [1:0] slot_odd;
  logic [1:0] op_slot;
  logic [7:0] ring_row_base;

  assign slot_previous = job_final ? job_slot : job_slot - 2'd2;
  assign slot_odd = job_final ? job_slot + 2'd1 : job_slot - 2'd1;

  always_comb begin
    case (op)
      OP_PREVIOUS: op_slot = slot_previous;
      OP_ODD: op_slot = slot_odd;
      default: op_slot = job_slot;
    endcase
  end

  assign ring_row_base = ring_base + 8'(op_slot) * ring_words;

  logic [7:0][WIDTH-1:0] even_row;
  logic [7:0][WIDTH-1:0] high_row;
  logic [7:0][WIDTH-1:0] updated_high;
  logic [1:0][63:0]      high_word;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      high_word[c / 4][16 * (c % 4) +: 16] = 16'(signed'(updated_high[c]));
    end
  end

  logic output_room;

  always_comb begin
    request_valid = job_valid;
    if (op == OP_HIGH && (pace < pace_cycles || !output_room)) begin
      request_valid = 1'b0;
    end
    if (op == OP_WRITE && !high_ready) begin
      request_valid = 1'b0;
    end
    request_write = op == OP_WRITE;
    case (op)
      OP_WRITE: request_address = high_base + 8'(step) - 8'd1;
      OP_HIGH: request_address = high_base + 8'(step);
      default: request_address = ring_row_base + 8'(step);
    endcase
    request_data = high_word;
  end

  // sequence of a step: previous, odd and next rows, write of the last step's
  // high row, then this step's old high row
  logic granted;
  logic last_step;

  assign granted = request_valid && request_grant;
  assign last_step = step == steps - 5'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
      step <= 5'd0;
      op <= OP_PREVIOUS;
      pace <= 4'd0;
    end else begin
      if (granted && op == OP_HIGH) begin
        pace <= 4'd0;
      end else if (pace != 4'hf) begin
        pace <= pace + 4'd1;
      end
      if (start) begin
        job_valid <= 1'b1;
        step <= 5'd0;
        op <= OP_PREVIOUS;
      end else if (granted) begin
        case (op)
          OP_PREVIOUS: op <= OP_ODD;
          OP_ODD: op <= OP_NEXT;
          OP_NEXT: op <= (step == 5'd0) ? OP_HIGH : OP_WRITE;
          OP_WRITE: begin
            if (step == steps) begin
              job_valid <= 1'b0;
            end
            op <= OP_HIGH;
          end
          default: begin
            step <= step + 5'd1;
            op <= last_step ? OP_WRITE : OP_PREVIOUS;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_level <= third_count != 2'd0;
      {job_first, job_final, job_slot, job_row, job_half, job_done} <= (third_count != 2'd0) ? third_entries[0] : second_entries[0];
    end
  end

  // read returns, three cycles after the grant
  logic [3:1]      return_valid;
  logic [3:1][2:0] return_op;
  logic [3:1]      return_first;
  logic [3:1]      return_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], granted && op != OP_WRITE};
    end
  end

  always_ff @(posedge clk) begin
    return_op <= {return_op[2:1], op};
    return_first <= {return_first[2:1], step == 5'd0};
    return_last <= {return_last[2:1], last_step};
  end

  logic [7:0][WIDTH-1:0] returned;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      returned[c] = read_data[c / 4][16 * (c % 4) +: WIDTH];
    end
  end

  // predict step in place on the odd row
  logic lift;
  logic next_return;

  assign lift = return_valid[3] && return_op[3] == OP_HIGH;
  assign next_return = return_valid[3] && return_op[3] == OP_NEXT;

  always_ff @(posedge clk) begin
    if (return_valid[3] && return_op[3] == OP_PREVIOUS) begin
      even_row <= returned;
    end
    if (return_valid[3] && return_op[3] == OP_ODD) begin
      high_row <= returned;
    end
    if (next_return) begin
      for (int c = 0; c < 8; c++) begin
        logic signed [WIDTH:0] sum;
        sum = (WIDTH+1)'(signed'(even_row[c])) + (WIDTH+1)'(signed'(returned[c]));
        high_row[c] <= high_row[c] - WIDTH'(sum >>> 1);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      high_ready <= 1'b0;
    end else begin
      if (lift) begin
        high_ready <= 1'b1;
      end else if (granted && op == OP_WRITE) begin
        high_ready <= 1'b0;
      end
    end
  end

  // update step when the old high row returns
  logic                  pair_valid;
  logic [7:0][WIDTH-1:0] updated_low;
  logic                  updated_first;
  logic                  updated_last;
  logic [13:0]           updated_tag;
  logic [3:0]            serial;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      updated_low[5:0] <= updated_low[7:2];
    end
    if (lift) begin
      for (int c = 0; c < 8; c++) begin
        logic signed [WIDTH+1:0] sum;
        sum = (WIDTH+2)'(signed'(job_first ? high_row[c] : returned[c]))
            + (WIDTH+2)'(signed'(high_row[c])) + (WIDTH+2)'(2);
        updated_low[c] <= even_row[c] + WIDTH'(sum >>> 2);
      end
      updated_high <= high_row;
      updated_first <= return_first[3];
      updated_last <= return_last[3];
      updated_tag <= {job_level, job_row, job_half, job_done, job_final};
    end
  end

  // four pairs to the horizontal lifting, one bit a pair
  logic [1:0][WIDTH-1:0] pair_high;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      serial <= 4'd0;
    end else begin
      serial <= {serial[2:0], lift};
    end
  end

  assign pair_valid = serial != 4'd0;

  // The high row stays in place until the next step writes it back.
  always_comb begin
    pair_high = updated_high[1:0];
    for (int k = 1; k < 4; k++) begin
      if (serial[k]) begin
        pair_high = updated_high[2*k +: 2];
      end
    end
  end

  logic                        lifted_valid;
  logic [1:0][1:0][WIDTH-1:0] lifted_low;
  logic [1:0][1:0][WIDTH-1:0] lifted_high;
  logic [5:0]                  lifted_column;
  logic                        lifted_last;
  logic [13:0]                 lifted_tag;

  hte_dwt_horizontal #(.WIDTH(WIDTH), .TAG_BITS(14)) u_horizontal (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (pair_valid),
    .in_even    ({pair_high[0], updated_low[0]}),
    .in_odd     ({pair_high[1], updated_low[1]}),
    .in_first   (updated_first && serial[0]),
    .in_last    (updated_last && serial[3]),
    .in_tag     (updated_tag),
    .out_valid  (lifted_valid),
    .out_low    (lifted_low),
    .out_high   (lifted_high),
    .out_column (lifted_column),
    .out_last   (lifted_last),
    .out_tag    (lifted_tag)
  );

  // The horizontal lifting settles four cycles after its last pair.
  logic [2:0] drain;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain <= 3'd0;
    end else if (pair_valid) begin
      drain <= 3'd4;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // tag fields
  logic       out_level;
  logic [9:0] out_row;
  logic       out_half;
  logic       out_done;
  logic       out_final;
  logic [1:0] out_block_row;

  assign {out_level, out_row, out_half, out_done, out_final} = lifted_tag;
  assign out_block_row = out_level ? {1'b0, out_row[0]} : out_row[1:0];

  // level-2 low band to the level-3 row buffers
  localparam int RING_WIDTH = 12;

  logic [1:0]                       ring_push;
  logic [7:0]                       ring_push_address;
  logic [3:0][RING_WIDTH-1:0]       ring_push_data;
  logic [1:0][3:0][RING_WIDTH-1:0]  ring_head;

  hte_dwt_ring_packer #(.WIDTH(RING_WIDTH), .BASE(8'd176), .ROW_WORDS(8)) u_packer (
    .clk          (clk),
    .pair_valid   (lifted_valid && !out_level),
    .pair_data    ({RING_WIDTH'(lifted_low[0][1]), RING_WIDTH'(lifted_low[0][0])}),
    .pair_column  (lifted_column),
    .slot         (out_row[1:0]),
    .push         (ring_push),
    .push_address (ring_push_address),
    .push_data    (ring_push_data)
  );

  // A word goes to each memory every other step, and a step cannot take its
  // high-row read while a ring write waits, so one word of room is enough.
  for (genvar m = 0; m < 2; m++) begin : g_ring
    hte_dwt_write_queue #(.DATA_BITS(4 * RING_WIDTH), .DEPTH(1)) u_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .push         (ring_push[m]),
      .push_address (ring_push_address),
      .push_data    (ring_push_data),
      .head_valid   (ring_valid[m]),
      .head_address (ring_address[m]),
      .head_data    (ring_head[m]),
      .pop          (ring_grant[m])
    );

    for (genvar c = 0; c < 4; c++) begin : g_column
      assign ring_data[m][16*c +: 16] = 16'(signed'(ring_head[m][c]));
    end
  end

  // level-3 job once a level-2 low row is buffered
  always_comb begin
    third_post = 1'b0;
    third_job = '0;
    if (lifted_valid && lifted_last && !out_level) begin
      if (out_final) begin
        third_post = 1'b1;
        third_job = {1'b0, 1'b1, out_row[1:0] - 2'd1, 1'b0, out_row[9:1], out_half, 1'b1};
      end else if (!out_row[0] && out_row != 10'd0) begin
        third_post = 1'b1;
        third_job = {
          out_row == 10'd2,
          1'b0,
          out_row[1:0],
          1'b0,
          out_row[9:1] - 9'd1,
          out_half ^ (out_row[1:0] == 2'd0),
          out_row[1:0] == 2'd0
        };
      end
    end
  end

  // half-quads for write port 3, with the block less 3 and the row and quad
  // column at the widths of level 2
  localparam int ENTRY_BITS = 2 * WIDTH + 12;

  logic [3:0]                 output_push;
  logic [3:0][ENTRY_BITS-1:0] output_entry;
  logic                       output_valid;
  logic [ENTRY_BITS-1:0]      output_head;
  logic                       output_empty;

  assign output_push = {{3{lifted_valid}}, lifted_valid && out_level};
  assign output_entry[0] = {lifted_low[0], 3'd3, out_block_row, lifted_column[4:0], out_half, 1'b0};
  assign output_entry[1] = {lifted_high[0], out_level ? 3'd4 : 3'd0, out_block_row, lifted_column[4:0], out_half, 1'b0};
  assign output_entry[2] = {lifted_low[1], out_level ? 3'd5 : 3'd1, out_block_row, lifted_column[4:0], out_half, 1'b0};
  assign output_entry[3] = {lifted_high[1], out_level ? 3'd6 : 3'd2, out_block_row, lifted_column[4:0], out_half, lifted_last && out_done};

  logic output_pop;

  hte_dwt_output_queue #(.WIDTH(ENTRY_BITS), .DEPTH(OUTPUT_DEPTH)) u_output (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (output_push),
    .push_entry (output_entry),
    .pop        (output_pop),
    .head_valid (output_valid),
    .head_entry (output_head),
    .empty      (output_empty)
  );

  logic [1:0][WIDTH-1:0] head_pair;
  logic [2:0]            head_block;
  logic [1:0]            head_row;
  logic [4:0]            head_quad;
  logic                  head_half;
  logic                  head_done;
  logic                  write_done;
  logic [1:0][WIDTH-1:0] write_pair;
  logic [1:0]            write_pair_row;
  logic [4:0]            write_quad;

  assign {head_pair, head_block, head_row, head_quad, head_half, head_done} = output_head;

  // The store's bank queue may be too full for the head, which then waits.
  assign output_pop = output_valid && bank_room[{head_half, head_quad[0]}];

  // Places in the output queue are taken when a step starts its high-row read,
  // for all the half-quads that the step will push: one quad for the first
  // step of a row, three for the last (the horizontal lifting's closing pair)
  // and two for the others, of three half-quads at level 2 and four at level 3.
  // A step waits until the queue has room for all of them, so the queue never
  // overflows however long port 3 waits.
  logic [1:0] step_quads;
  logic [3:0] step_entries;
  logic [4:0] committed;
  logic [4:0] committed_next;
  logic       high_granted;

  assign step_quads = step == 5'd0 ? 2'd1 : (last_step ? 2'd3 : 2'd2);
  assign step_entries = job_level ? {step_quads, 2'b00} : 4'(step_quads) * 4'd3;
  assign high_granted = granted && op == OP_HIGH;
  assign committed_next = committed + (high_granted ? 5'(step_entries) : 5'd0) - 5'(output_pop);

  // The step and level are settled at least a cycle before a high-row read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      committed <= 5'd0;
      output_room <= 1'b1;
    end else begin
      committed <= committed_next;
      output_room <= 6'(committed_next) + 6'(step_entries) <= 6'(OUTPUT_DEPTH);
    end
  end

  committed_count: assert property (@(posedge clk) disable iff (!reset_n)
    !(output_pop && committed == 5'd0) && !(!job_valid && return_valid == '0 && serial == '0 && drain == '0
                                            && output_empty && committed != 5'd0))
    else $error("hte_dwt_deep: %0d output places taken with the output queue drained", committed);

  assign write_data = {16'(signed'(write_pair[1])), 16'(signed'(write_pair[0]))};
  assign write_row = {1'b0, write_pair_row};
  assign write_column = {1'b0, write_quad};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_done <= 1'b0;
      level2_done <= 1'b0;
      level3_done <= 1'b0;
    end else begin
      write_valid <= output_pop;
      write_done <= output_pop && head_done;
      level2_done <= write_done && write_block < 4'd6;
      level3_done <= write_done && write_block >= 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (output_pop) begin
      write_pair <= head_pair;
      write_block <= 4'(head_block) + 4'd3;
      write_pair_row <= head_row;
      write_quad <= head_quad;
      write_half <= head_half;
    end
    level2_done_half <= write_half;
    level3_done_half <= write_half;
  end

  assign active = post_valid || job_valid || second_count != 2'd0 || third_count != 2'd0
               || return_valid != '0 || pair_valid
               || drain != 3'd0 || ring_valid != 2'b00 || !output_empty
               || write_valid || write_done || level2_done || level3_done;

endmodule
