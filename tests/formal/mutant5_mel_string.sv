// Proof harness of the lane's MEL path: mutant 5 changes no MEL byte
//
// The cleanup's MEL string goes to two MEL packers wired as the lane wires its own, the second
// reading bit BIT of the string as 1, which is what the mutant does to the lane's packer. The
// packers must give the same bytes, ends and input ready in every cycle. PROOF 1 moves the
// stuck bit into the strings' range and PROOF 2 drops the input assumption; both must fail.
// PROOF 3 must fail too: it shows that an 11-bit string reaches the packers.
module mutant5_mel_string #(
  parameter int PROOF = 0
) (
  input logic             clk,
  input logic             reset_n,
  input logic             advance,
  input logic             in_valid,
  input logic [3:0]       in_block,
  input logic             in_first,
  input logic             in_last,
  input logic [7:0]       in_significant,
  input logic [7:0][4:0]  in_exponent,
  input logic [7:0][15:0] in_value,
  input logic             code_start,
  input logic             cleanup_ok,
  input logic             mel_enable
);

  localparam int PROOF_MUTANT = 0;
  localparam int PROOF_LOW_BIT = 1;
  localparam int PROOF_FREE_EXPONENT = 2;
  localparam int PROOF_REACH = 3;

  localparam int BIT = (PROOF == PROOF_LOW_BIT) ? 2 : 13;

  logic        cleanup_valid;
  logic        cleanup_last;
  logic [19:0] cleanup_mel;
  logic [4:0]  cleanup_mel_length;

  hte_lane_cleanup dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .advance           (advance),
    .in_valid          (in_valid),
    .in_block          (in_block),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_significant    (in_significant),
    .in_exponent       (in_exponent),
    .in_value          (in_value),
    .out_valid         (cleanup_valid),
    .out_last          (cleanup_last),
    .out_empty         (),
    .out_block         (),
    .out_magsgn        (),
    .out_magsgn_length (),
    .out_vlc           (),
    .out_vlc_length    (),
    .out_mel           (cleanup_mel),
    .out_mel_length    (cleanup_mel_length),
    .row_write         (),
    .row_write_bits    ()
  );

  // MEL packers, as in the lane
  logic        cleanup_pass;
  logic [4:0]  mel_length;
  logic [19:0] mutant_mel;

  assign cleanup_pass = cleanup_valid && advance;
  assign mel_length = cleanup_ok ? cleanup_mel_length : 5'd0;
  assign mutant_mel = cleanup_mel | (20'd1 << BIT);

  logic        reference_ready;
  logic [2:0]  reference_count;
  logic [31:0] reference_data;
  logic        reference_end;
  logic        mutant_ready;
  logic [2:0]  mutant_count;
  logic [31:0] mutant_data;
  logic        mutant_end;

  hte_lane_magsgn_packer #(
    .IN_WIDTH  (20),
    .MSB_FIRST (1'b1)
  ) u_reference (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (code_start),
    .pad_ones   (1'b0),
    .in_valid   (cleanup_pass),
    .in_data    (cleanup_mel),
    .in_length  (mel_length),
    .in_last    (cleanup_last),
    .in_ready   (reference_ready),
    .out_enable (mel_enable),
    .out_count  (reference_count),
    .out_data   (reference_data),
    .out_end    (reference_end)
  );

  hte_lane_magsgn_packer #(
    .IN_WIDTH  (20),
    .MSB_FIRST (1'b1)
  ) u_mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (code_start),
    .pad_ones   (1'b0),
    .in_valid   (cleanup_pass),
    .in_data    (mutant_mel),
    .in_length  (mel_length),
    .in_last    (cleanup_last),
    .in_ready   (mutant_ready),
    .out_enable (mel_enable),
    .out_count  (mutant_count),
    .out_data   (mutant_data),
    .out_end    (mutant_end)
  );

  // reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // The lane's sample decode gives an insignificant sample the exponent 0, and the lane's
  // quad-pair register loads significance and exponents together.
  always_comb begin
    if (PROOF != PROOF_FREE_EXPONENT && in_valid) begin
      for (int n = 0; n < 8; n++) begin
        assume (in_significant[n] || in_exponent[n] == 5'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      same_ready: assert (mutant_ready == reference_ready);
      same_count: assert (mutant_count == reference_count);
      same_data: assert (mutant_data == reference_data);
      same_end: assert (mutant_end == reference_end);
      if (cleanup_valid) begin
        string_bound: assert (cleanup_mel_length <= 5'd11);
      end
      if (PROOF == PROOF_REACH) begin
        no_longest_string: assert (!(cleanup_pass && cleanup_ok && cleanup_mel_length == 5'd11));
      end
    end
  end

endmodule
