// Four-state check: no control output of hte_slice is unknown after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int BAND_WORDS = 2048;
  localparam int CYCLE_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [31:0]  smp_data = 32'd0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [63:0]  cod_data;
  logic         cod_valid;
  logic         cod_last;
  logic         cod_ready = 1'b1;
  logic         ring_in_data = 1'b0;
  logic         ring_in_frame = 1'b0;
  logic         ring_out_data;
  logic         ring_out_frame;
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [14:0]  pt_in_tag = '0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [14:0]  pt_out_tag;
  logic [7:0]   scan_out;

  hte_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .cod_data       (cod_data),
    .cod_valid      (cod_valid),
    .cod_last       (cod_last),
    .cod_ready      (cod_ready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_in_tag      (pt_in_tag),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag)
  );

  always #4.3475 clk = ~clk;

  initial begin
    #3.7;
    forever #12.5 ring_clk = ~ring_clk;
  end

  // checks from the second clock edge in reset
  int  clk_edges;
  int  ring_edges;
  int  errors;

  int  packets;
  int  words_out;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > 2) begin
      if ($isunknown({smp_ready, cod_valid, cod_last, pt_out_valid})) begin
        $error("unknown at clk edge %0d: smp_ready %b cod_valid %b cod_last %b pt_out_valid %b",
               clk_edges, smp_ready, cod_valid, cod_last, pt_out_valid);
        errors++;
      end
      if (cod_valid === 1'b1 && $isunknown(cod_data)) begin
        $error("unknown cod_data %h in output word %0d", cod_data, words_out);
        errors++;
      end
    end
    if (cod_valid === 1'b1 && cod_ready) begin
      words_out++;
      if (cod_last === 1'b1)
        packets++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges > 2 && $isunknown({ring_out_frame, ring_out_data})) begin
      $error("unknown at ring edge %0d: ring_out_frame %b ring_out_data %b",
             ring_edges, ring_out_frame, ring_out_data);
      errors++;
    end
  end

  // one ring frame, most significant bit first
  task automatic ring_send(input logic [31:0] frame);
    for (int i = 31; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // a read of ID, so the transmitter leaves idle, then a commit of the
    // reset values, without which the slice takes no sample
    ring_send({2'd2, 4'd0, 2'd0, 8'h00, 16'd0});
    ring_send({2'd1, 4'd0, 2'd0, 8'h05, 16'd1});

    // three bands of a tile at full rate, so that the first band is coded and sent
    for (int word = 0; word < 3 * BAND_WORDS; word++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = {word == 0, 5'd0, 10'($urandom_range(1023)), 6'd0, 10'($urandom_range(1023))};
      do @(posedge clk); while (!smp_ready);
    end
    @(negedge clk);
    smp_valid = 1'b0;

    while (packets == 0 && clk_edges < CYCLE_LIMIT)
      @(negedge clk);
    repeat (200) @(negedge clk);
    if (packets == 0) begin
      $error("no band left the slice within %0d cycles", CYCLE_LIMIT);
      errors++;
    end
    if (errors == 0)
      $display("XCHECK PASS: %0d words out", words_out);
    else
      $display("XCHECK FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
