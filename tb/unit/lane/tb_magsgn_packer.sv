// Random test of the forward packer against a bit-serial reference.
// MODE 0 packs MagSgn, 1 SigProp, 2 MEL, and 3 MagSgn and then SigProp, with the
// padding turned once the MagSgn bytes have all left, as the lane does.
module tb_magsgn_packer #(
  parameter int MODE = 0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit MSB_FIRST = MODE == 2;
  bit pad_ones = MODE == 0 || MODE == 3;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [5:0]  in_length = '0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic        out_enable = 1'b1;
  logic [2:0]  out_count;
  logic [31:0] out_data;
  logic        out_end;

  hte_lane_magsgn_packer #(
    .IN_WIDTH  (32),
    .MSB_FIRST (MSB_FIRST)
  ) dut (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (1'b0),
    .pad_ones   (pad_ones),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_length  (in_length),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .out_enable (out_enable),
    .out_count  (out_count),
    .out_data   (out_data),
    .out_end    (out_end)
  );

  always #5 clk = ~clk;

  // reference, one bit at a time
  byte unsigned expected [$];
  int           expected_ends [$];
  int unsigned  ref_value = 0;
  int           ref_count = 0;
  int           ref_capacity = 8;
  int           ref_start = 0;

  task automatic ref_emit();
    expected.push_back(8'(ref_value));
    ref_capacity = (ref_value == 32'hff) ? 7 : 8;
    ref_value = 0;
    ref_count = 0;
  endtask

  task automatic ref_bit(input bit value);
    if (MSB_FIRST) ref_value = (ref_value << 1) | int'(value);
    else ref_value |= int'(value) << ref_count;
    ref_count++;
    if (ref_count == ref_capacity) ref_emit();
  endtask

  task automatic ref_finish();
    if (pad_ones) begin
      if (ref_count != 0) begin
        ref_value |= ((1 << (ref_capacity - ref_count)) - 1) << ref_count;
        ref_emit();
      end
      if (expected.size() > ref_start && expected[$] == 8'hff) void'(expected.pop_back());
    end else begin
      if (ref_count != 0) begin
        if (MSB_FIRST) ref_value <<= ref_capacity - ref_count;
        ref_emit();
      end
      if (expected.size() == ref_start || expected[$] == 8'hff) expected.push_back(8'h00);
    end
    ref_value = 0;
    ref_count = 0;
    ref_capacity = 8;
    ref_start = expected.size();
    expected_ends.push_back(expected.size());
  endtask

  // collected output
  byte unsigned produced [$];
  int           produced_ends [$];

  always @(posedge clk) begin
    if (reset_n) begin
      for (int k = 0; k < int'(out_count); k++) produced.push_back(out_data[8*k +: 8]);
      if (out_end) produced_ends.push_back(produced.size());
    end
  end

  // one input word, held until taken
  task automatic send(input logic [31:0] value, input int length, input bit last);
    bit accepted;
    accepted = 1'b0;
    while (!accepted) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = value;
      in_length = 6'(length);
      in_last = last;
      out_enable = ($urandom_range(0, 5) != 0);
      #1;
      accepted = in_ready;
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  int errors = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    reset_n = 1'b1;

    for (int segment = 0; segment < 400; segment++) begin
      int words;
      int mode;
      int bits_sent;
      words = $urandom_range(0, 40);
      mode = $urandom_range(0, 4);
      bits_sent = 0;
      if (MODE == 3 && segment == 200) begin
        @(negedge clk);
        out_enable = 1'b1;
        while (produced_ends.size() != expected_ends.size()) @(negedge clk);
        pad_ones = 1'b0;
      end
      for (int w = 0; w < words; w++) begin
        logic [31:0] value;
        int          length;
        length = (mode == 0) ? $urandom_range(0, 32) : (mode == 1) ? 32 : $urandom_range(0, 9);
        value = (mode == 3 || $urandom_range(0, 3) == 0) ? 32'hffff_ffff : $urandom();
        if (mode == 4) value = $urandom_range(0, 1) ? 32'hffff_ffff : 32'h7fff_ffff;
        if (!pad_ones && w == words - 1 && bits_sent + length == 0) length = 8;
        send(value, length, w == words - 1);
        for (int b = 0; b < length; b++) ref_bit(value[b]);
        bits_sent += length;
        if ($urandom_range(0, 4) == 0) @(negedge clk);
      end
      if (words == 0) begin
        send(32'd0, pad_ones ? 0 : 8, 1'b1);
        if (!pad_ones) for (int b = 0; b < 8; b++) ref_bit(1'b0);
      end
      ref_finish();
    end
    @(negedge clk);
    out_enable = 1'b1;
    repeat (10) @(posedge clk);

    if (produced.size() != expected.size()) begin
      $display("%0d bytes, expected %0d", produced.size(), expected.size());
      errors++;
    end
    foreach (expected[i]) begin
      if (i < produced.size() && produced[i] != expected[i]) begin
        $display("byte %0d: %02x, expected %02x", i, produced[i], expected[i]);
        errors++;
        break;
      end
    end
    if (produced_ends.size() != expected_ends.size()) begin
      $display("%0d block ends, expected %0d", produced_ends.size(), expected_ends.size());
      errors++;
    end else begin
      foreach (expected_ends[i]) begin
        if (produced_ends[i] != expected_ends[i]) begin
          $display("block %0d ends after byte %0d, expected %0d", i, produced_ends[i], expected_ends[i]);
          errors++;
          break;
        end
      end
    end
    if (errors == 0) $display("PASS tb_magsgn_packer mode %0d, %0d bytes", MODE, expected.size());
    else $display("FAIL tb_magsgn_packer mode %0d: %0d errors", MODE, errors);
    $finish;
  end

endmodule
