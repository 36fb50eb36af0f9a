// Scan shift through every chain of the placed hte_slice netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int COMPARED = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         cod_last;
  logic         cod_valid;
  logic         smp_ready;
  logic         pt_out_valid;
  logic         ring_out_data;
  logic         ring_out_frame;
  logic [63:0]  cod_data;
  logic [255:0] pt_out_data;
  logic [14:0]  pt_out_tag;

  hte_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_data       (32'd0),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cod_data       (cod_data),
    .cod_valid      (cod_valid),
    .cod_last       (cod_last),
    .cod_ready      (1'b0),
    .pt_in_data     (256'd0),
    .pt_in_valid    (1'b0),
    .pt_in_tag      (15'd0),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag)
  );

  always #4.3475 clk = ~clk;

  initial begin
    #3.7;
    forever #12.5 ring_clk = ~ring_clk;
  end

  int lengths [CHAINS];
  int wrong [CHAINS];
  int errors = 0;

  // Each chain gets its own pseudo-random sequence, so a chain that is
  // shorter, longer or joined to another one cannot line up by chance.
  bit patterns [CHAINS][$];

  function automatic void make_pattern(input int chain, input int bits);
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int i = 0; i < bits; i++) begin
      patterns[chain].push_back(state[0]);
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
  endfunction

  // one chain: pattern in from the first edge, checked at the far end
  task automatic shift(input int chain);
    int length;
    length = lengths[chain];
    scan_in[chain] = patterns[chain][0];
    for (int edge_count = 1; edge_count < length + COMPARED; edge_count++) begin
      if (chain == RING_CHAIN) @(negedge ring_clk); else @(negedge clk);
      if (edge_count >= length) begin
        if (scan_out[chain] !== patterns[chain][edge_count - length]) begin
          if (errors < 20)
            $error("chain %0d: scan_out %b after %0d edges, expected bit %0d of the pattern (%b)", chain,
                   scan_out[chain], edge_count, edge_count - length, patterns[chain][edge_count - length]);
          errors++;
          wrong[chain]++;
        end
      end
      scan_in[chain] = patterns[chain][edge_count];
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      make_pattern(chain, lengths[chain] + COMPARED);
    end

    // inputs change on falling edges, clear of the shifting edge
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %s", chain, lengths[chain],
               wrong[chain] == 0 ? "pass" : $sformatf("FAIL, %0d of %0d bits wrong", wrong[chain], COMPARED));
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d wrong bits", errors);
    $finish;
  end

endmodule
