// Exponent histogram of the store: per half, one set for levels 1 and 2 and
// one for level 3. Up to eight coefficients are counted each cycle, two cycles
// after they arrive. The first set is cleared by band_start. A level-3 set is
// restarted by the first level-3 write after renew, so it keeps the band before
// until the new band's level-3 rows come, and a read adds the other half's
// level-3 set, the band before's, to the half's own levels 1 and 2.
// Only bins 1 to 12 are kept. Rate control never uses bin 0, and no coefficient
// of 10-bit samples reaches 4,096, so bins 13 to 15 stay empty. All four read
// as zero.
module hte_store_histogram (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       port_valid,
  input  logic [3:0]       port_half,
  input  logic             deep_level3,
  input  logic [7:0][12:0] coefficient_value,
  input  logic [1:0]       clear,
  input  logic [1:0]       level3_renew,
  input  logic             read_half,
  input  logic [3:0]       read_bin,
  output logic [12:0]      read_count
);

  localparam int PORTS = 4;
  localparam int COEFFICIENTS = 8;
  localparam int DEEP_PORT = 3;
  localparam int LAST_BIN = 12;

  function automatic logic [3:0] bit_length(input logic [12:0] value);
    logic [11:0] magnitude;
    magnitude = value[12] ? 12'(-value) : value[11:0];
    bit_length = '0;
    for (int i = 0; i < 12; i++) begin
      if (magnitude[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  // exponents
  logic [PORTS-1:0]             exponent_valid;
  logic [PORTS-1:0]             exponent_half;
  logic                         exponent_level3;
  logic [COEFFICIENTS-1:0][3:0] exponent;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      exponent_valid <= '0;
    end else begin
      exponent_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_half <= port_half;
    exponent_level3 <= deep_level3;
    for (int i = 0; i < COEFFICIENTS; i++) begin
      exponent[i] <= bit_length(coefficient_value[i]);
    end
  end

  // increments per half and bin
  logic [1:0][LAST_BIN:1][3:0] upper_increment;
  logic [1:0][LAST_BIN:1][1:0] level3_increment;
  logic [1:0]                  level3_write;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      level3_write[half] = exponent_valid[DEEP_PORT] && exponent_half[DEEP_PORT] == 1'(half) && exponent_level3;
      for (int bin = 1; bin <= LAST_BIN; bin++) begin
        upper_increment[half][bin] = '0;
        level3_increment[half][bin] = '0;
        for (int i = 0; i < COEFFICIENTS; i++) begin
          if (exponent_valid[i / 2] && exponent_half[i / 2] == 1'(half) && exponent[i] == 4'(bin)) begin
            if (i / 2 == DEEP_PORT && exponent_level3) begin
              level3_increment[half][bin] = level3_increment[half][bin] + 2'd1;
            end else begin
              upper_increment[half][bin] = upper_increment[half][bin] + 4'd1;
            end
          end
        end
      end
    end
  end

  // counts, wide enough for a band's 3,840 coefficients of levels 1 and 2 and
  // its 256 of level 3
  logic [1:0][LAST_BIN:1][11:0] upper_count;
  logic [1:0][LAST_BIN:1][8:0]  level3_count;
  logic [1:0]                   level3_stale;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      upper_count <= '0;
      level3_count <= '0;
      level3_stale <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int bin = 1; bin <= LAST_BIN; bin++) begin
          if (clear[half]) begin
            upper_count[half][bin] <= '0;
          end else begin
            upper_count[half][bin] <= upper_count[half][bin] + 12'(upper_increment[half][bin]);
          end
          if (level3_write[half] && level3_stale[half]) begin
            level3_count[half][bin] <= 9'(level3_increment[half][bin]);
          end else begin
            level3_count[half][bin] <= level3_count[half][bin] + 9'(level3_increment[half][bin]);
          end
        end
        if (level3_renew[half]) begin
          level3_stale[half] <= 1'b1;
        end else if (level3_write[half]) begin
          level3_stale[half] <= 1'b0;
        end
      end
    end
  end

  // read: own levels 1 and 2, and level 3 of the band before
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_count <= '0;
    end else if (read_bin == 4'd0 || read_bin > 4'(LAST_BIN)) begin
      read_count <= '0;
    end else begin
      read_count <= 13'(upper_count[read_half][read_bin]) + 13'(level3_count[!read_half][read_bin]);
    end
  end

endmodule
