// Random test of the MagSgn packer against a bit-serial reference
module tb_magsgn_packer;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        in_valid;
  logic [31:0] in_data;
  logic [5:0]  in_length;
  logic        in_ready;
  logic        out_enable;
  logic [2:0]  out_count;
  logic [31:0] out_data;
  logic        out_retract;
  logic        finish;
  logic        finish_done;
  logic        empty;

  hte_lane_magsgn_packer dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_length   (in_length),
    .in_ready    (in_ready),
    .out_enable  (out_enable),
    .out_count   (out_count),
    .out_data    (out_data),
    .out_retract (out_retract),
    .finish      (finish),
    .finish_done (finish_done),
    .empty       (empty)
  );

  always #5 clk = ~clk;

  // reference packer, one bit at a time
  byte unsigned expected [$];
  int  unsigned ref_tmp;
  int           ref_used;
  int           ref_max;

  task automatic ref_bit(input bit value);
    ref_tmp |= int'(value) << ref_used;
    ref_used++;
    if (ref_used == ref_max) begin
      expected.push_back(8'(ref_tmp));
      ref_max = (ref_tmp == 32'hff) ? 7 : 8;
      ref_tmp = 0;
      ref_used = 0;
    end
  endtask

  task automatic ref_finish();
    if (ref_used != 0) begin
      ref_tmp |= ((1 << (ref_max - ref_used)) - 1) << ref_used;
      if (ref_tmp != 32'hff) expected.push_back(8'(ref_tmp));
    end else if (ref_max == 7) begin
      void'(expected.pop_back());
    end
    ref_tmp = 0;
    ref_used = 0;
    ref_max = 8;
  endtask

  // collected output
  byte unsigned produced [$];

  always @(posedge clk) begin
    if (reset_n) begin
      for (int k = 0; k < int'(out_count); k++) produced.push_back(out_data[8*k +: 8]);
      if (out_retract) void'(produced.pop_back());
    end
  end

  int errors = 0;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ref_tmp = 0;
    ref_used = 0;
    ref_max = 8;
    in_valid = 1'b0;
    in_data = '0;
    in_length = '0;
    out_enable = 1'b1;
    finish = 1'b0;
    repeat (3) @(posedge clk);
    reset_n = 1'b1;

    for (int segment = 0; segment < 300; segment++) begin
      int words;
      int mode;
      words = $urandom_range(0, 60);
      mode = $urandom_range(0, 3);
      for (int w = 0; w < words; w++) begin
        logic [31:0] value;
        int          length;
        bit          accepted;
        length = (mode == 0) ? $urandom_range(0, 32) : (mode == 1) ? 32 : $urandom_range(0, 9);
        value = (mode == 3 || $urandom_range(0, 3) == 0) ? 32'hffff_ffff : $urandom();
        if ($urandom_range(0, 7) == 0) value = value & 32'h7fff_7fff;
        accepted = 1'b0;
        while (!accepted) begin
          @(negedge clk);
          in_valid = 1'b1;
          in_data = value;
          in_length = 6'(length);
          out_enable = ($urandom_range(0, 5) != 0);
          #1;
          accepted = in_ready;
          @(posedge clk);
        end
        for (int b = 0; b < length; b++) ref_bit(value[b]);
        if ($urandom_range(0, 4) == 0) begin
          @(negedge clk);
          in_valid = 1'b0;
          @(posedge clk);
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      out_enable = 1'b1;
      finish = 1'b1;
      do @(negedge clk); while (!finish_done);
      finish = 1'b0;
      ref_finish();
      @(posedge clk);
      @(posedge clk);
      if (produced.size() != expected.size()) begin
        $display("segment %0d: %0d bytes, expected %0d", segment, produced.size(), expected.size());
        errors++;
      end else begin
        foreach (expected[i]) begin
          if (produced[i] != expected[i]) begin
            $display("segment %0d byte %0d: %02x, expected %02x", segment, i, produced[i], expected[i]);
            errors++;
            break;
          end
        end
      end
      produced.delete();
      expected.delete();
    end
    if (errors == 0) $display("PASS tb_magsgn_packer");
    else $display("FAIL tb_magsgn_packer: %0d errors", errors);
    $finish;
  end

endmodule
