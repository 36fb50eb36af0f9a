// Exponent histogram of the store: a level-1 set and a deep set per half.
// Each cycle up to six level-1 and two deep coefficients are counted, two
// cycles after they arrive. A deep set is restarted by the first deep write
// after renew, so it keeps the band before until the new band's deep rows come.
module hte_store_histogram (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       coefficient_valid,
  input  logic [7:0]       coefficient_half,
  input  logic [7:0][15:0] coefficient_value,
  input  logic [1:0]       level1_clear,
  input  logic [1:0]       deep_renew,
  input  logic             read_half,
  input  logic [3:0]       read_bin,
  output logic [12:0]      read_count
);

  localparam int LEVEL1_COEFFICIENTS = 6;
  localparam int BINS = 16;

  function automatic logic [3:0] bit_length(input logic [15:0] value);
    logic [15:0] magnitude;
    magnitude = value[15] ? -value : value;
    bit_length = '0;
    for (int i = 0; i < 15; i++) begin
      if (magnitude[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  // exponents
  logic [7:0]      exponent_valid;
  logic [7:0]      exponent_half;
  logic [7:0][3:0] exponent;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      exponent_valid <= '0;
    end else begin
      exponent_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_half <= coefficient_half;
    for (int i = 0; i < 8; i++) begin
      exponent[i] <= bit_length(coefficient_value[i]);
    end
  end

  // increments per half and bin
  logic [1:0][BINS-1:0][2:0] level1_increment;
  logic [1:0][BINS-1:0][1:0] deep_increment;
  logic [1:0]                deep_write;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      deep_write[half] = 1'b0;
      for (int bin = 0; bin < BINS; bin++) begin
        level1_increment[half][bin] = '0;
        deep_increment[half][bin] = '0;
        for (int i = 0; i < 8; i++) begin
          if (exponent_valid[i] && exponent_half[i] == 1'(half) && exponent[i] == 4'(bin)) begin
            if (i < LEVEL1_COEFFICIENTS) begin
              level1_increment[half][bin] = level1_increment[half][bin] + 3'd1;
            end else begin
              deep_increment[half][bin] = deep_increment[half][bin] + 2'd1;
            end
          end
        end
      end
      for (int i = LEVEL1_COEFFICIENTS; i < 8; i++) begin
        if (exponent_valid[i] && exponent_half[i] == 1'(half)) begin
          deep_write[half] = 1'b1;
        end
      end
    end
  end

  // counts, wide enough for a band's 3,072 level-1 and 1,024 deep coefficients
  logic [1:0][BINS-1:0][11:0] level1_count;
  logic [1:0][BINS-1:0][10:0] deep_count;
  logic [1:0]                 deep_stale;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level1_count <= '0;
      deep_count <= '0;
      deep_stale <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          if (level1_clear[half]) begin
            level1_count[half][bin] <= '0;
          end else begin
            level1_count[half][bin] <= level1_count[half][bin] + 12'(level1_increment[half][bin]);
          end
          if (deep_write[half] && deep_stale[half]) begin
            deep_count[half][bin] <= 11'(deep_increment[half][bin]);
          end else begin
            deep_count[half][bin] <= deep_count[half][bin] + 11'(deep_increment[half][bin]);
          end
        end
        if (deep_renew[half]) begin
          deep_stale[half] <= 1'b1;
        end else if (deep_write[half]) begin
          deep_stale[half] <= 1'b0;
        end
      end
    end
  end

  // read: the band's own level 1 and the band before's deep set
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_count <= '0;
    end else begin
      read_count <= 13'(level1_count[read_half][read_bin]) + 13'(deep_count[!read_half][read_bin]);
    end
  end

endmodule
