// Proof harness of the lane writer: mutant 108 changes no output
//
// The writer and its mutant copy take the same inputs and start from zeros, and every output of
// the two must agree in every cycle. The upward inputs come from a free forward packer through
// the lane's turn to SigProp, which the writer's first SigProp enable sets and the band start
// clears. PROOF 1 puts in the opposite mutant (no SigProp entry is ever written) and PROOF 2
// frees sigprop_end from the turn; both must fail. PROOF 3 must fail too: it shows that the
// mutant's extra write is reached, a SigProp end after the last block.
module mutant108_sigprop_entry #(
  parameter int PROOF = 0
) (
  input logic        clk,
  input logic        reset_n,
  input logic        band_start,
  input logic        band_coded,
  input logic [9:0]  block_empty,
  input logic [2:0]  forward_count,
  input logic [31:0] forward_data,
  input logic        forward_end,
  input logic        free_sigprop_end,
  input logic [2:0]  vlc_count,
  input logic [31:0] vlc_data,
  input logic        vlc_end,
  input logic [2:0]  magref_count,
  input logic [31:0] magref_data,
  input logic        magref_end,
  input logic [2:0]  mel_count,
  input logic [31:0] mel_data,
  input logic        mel_end,
  input logic [3:0]  length_block
);

  localparam int PROOF_MUTANT = 0;
  localparam int PROOF_NO_ENTRY = 1;
  localparam int PROOF_FREE_END = 2;
  localparam int PROOF_REACH = 3;

  // forward packer's streams, as the lane splits them
  logic        forward_refine;
  logic        sigprop_enable;
  logic [2:0]  magsgn_count;
  logic        magsgn_end;
  logic [2:0]  sigprop_count;
  logic        sigprop_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_refine <= 1'b0;
    end else if (band_start) begin
      forward_refine <= 1'b0;
    end else begin
      forward_refine <= forward_refine || sigprop_enable;
    end
  end

  assign magsgn_count = forward_refine ? 3'd0 : forward_count;
  assign magsgn_end = forward_end && !forward_refine;
  assign sigprop_count = forward_refine ? forward_count : 3'd0;
  assign sigprop_end = (PROOF == PROOF_FREE_END) ? free_sigprop_end : forward_end && forward_refine;

  // both writers' outputs
  typedef struct packed {
    logic        magsgn_enable;
    logic        sigprop_enable;
    logic        vlc_enable;
    logic        magref_enable;
    logic        mel_enable;
    logic        write_valid;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic [7:0]  write_nibbles;
    logic        cleanup_ok;
    logic        refine_ok;
    logic        done;
    logic [11:0] cleanup_total;
    logic [11:0] sigprop_total;
    logic [11:0] magref_total;
    logic        cleanup_fits;
    logic        refine_fits;
    logic        magref_fits;
    logic [7:0]  length_mel;
    logic [10:0] length_magsgn;
    logic [10:0] length_vlc;
    logic [9:0]  length_sigprop;
    logic [9:0]  length_magref;
  } writer_outputs_t;

  writer_outputs_t reference;
  writer_outputs_t mutant;

  assign sigprop_enable = reference.sigprop_enable;

`define WRITER_PORTS(result) \
    .clk            (clk), \
    .reset_n        (reset_n), \
    .band_start     (band_start), \
    .band_coded     (band_coded), \
    .block_empty    (block_empty), \
    .magsgn_count   (magsgn_count), \
    .magsgn_data    (forward_data), \
    .magsgn_end     (magsgn_end), \
    .magsgn_enable  (result.magsgn_enable), \
    .sigprop_count  (sigprop_count), \
    .sigprop_data   (forward_data), \
    .sigprop_end    (sigprop_end), \
    .sigprop_enable (result.sigprop_enable), \
    .vlc_count      (vlc_count), \
    .vlc_data       (vlc_data), \
    .vlc_end        (vlc_end), \
    .vlc_enable     (result.vlc_enable), \
    .magref_count   (magref_count), \
    .magref_data    (magref_data), \
    .magref_end     (magref_end), \
    .magref_enable  (result.magref_enable), \
    .mel_count      (mel_count), \
    .mel_data       (mel_data), \
    .mel_end        (mel_end), \
    .mel_enable     (result.mel_enable), \
    .write_valid    (result.write_valid), \
    .write_address  (result.write_address), \
    .write_data     (result.write_data), \
    .write_nibbles  (result.write_nibbles), \
    .cleanup_ok     (result.cleanup_ok), \
    .refine_ok      (result.refine_ok), \
    .done           (result.done), \
    .cleanup_total  (result.cleanup_total), \
    .sigprop_total  (result.sigprop_total), \
    .magref_total   (result.magref_total), \
    .cleanup_fits   (result.cleanup_fits), \
    .refine_fits    (result.refine_fits), \
    .magref_fits    (result.magref_fits), \
    .length_block   (length_block), \
    .length_mel     (result.length_mel), \
    .length_magsgn  (result.length_magsgn), \
    .length_vlc     (result.length_vlc), \
    .length_sigprop (result.length_sigprop), \
    .length_magref  (result.length_magref)

  hte_lane_writer_original u_reference (
    `WRITER_PORTS(reference)
  );

  if (PROOF == PROOF_NO_ENTRY) begin : g_copy
    hte_lane_writer_stuck0 u_mutant (
      `WRITER_PORTS(mutant)
    );
  end else begin : g_copy
    hte_lane_writer_stuck1 u_mutant (
      `WRITER_PORTS(mutant)
    );
  end

`undef WRITER_PORTS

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

  // A SigProp end outside UP_SIGPROP comes only after the last block, when up_block is 10.
  localparam logic [1:0] UP_MAGSGN = 2'd0;
  localparam logic [1:0] UP_SIGPROP = 2'd1;

  logic [1:0] up_state;
  logic [3:0] up_block;

  assign up_state = u_reference.up_state;
  assign up_block = u_reference.up_block;

  always_comb begin
    if (PROOF == PROOF_MUTANT && started) begin
      turned_after_magsgn: assert (!forward_refine || up_state != UP_MAGSGN);
      block_in_pass: assert (up_state > UP_SIGPROP || up_block <= 4'd9);
      block_after_pass: assert (up_state <= UP_SIGPROP || up_block == 4'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      same_outputs: assert (mutant == reference);
      if (PROOF == PROOF_REACH) begin
        no_late_end: assert (!(reset_n && !band_start && sigprop_end && up_state > UP_SIGPROP));
      end
    end
  end

endmodule
