// Row-state memories with their request and capture registers and a fixed-priority arbiter
module hte_dwt_memory (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       level1_valid,
  input  logic [1:0]       level1_write,
  input  logic [1:0][7:0]  level1_address,
  input  logic [1:0][63:0] level1_data,
  input  logic [1:0]       first_ring_valid,
  input  logic [1:0][7:0]  first_ring_address,
  input  logic [1:0][63:0] first_ring_data,
  output logic [1:0]       first_ring_grant,
  input  logic [1:0]       second_ring_valid,
  input  logic [1:0][7:0]  second_ring_address,
  input  logic [1:0][63:0] second_ring_data,
  output logic [1:0]       second_ring_grant,
  input  logic             deep_valid,
  input  logic             deep_write,
  input  logic [7:0]       deep_address,
  input  logic [1:0][63:0] deep_data,
  output logic             deep_grant,
  output logic [1:0][63:0] read_data
);

  // arbitration for the next cycle
  logic [1:0]       next_enable;
  logic [1:0]       next_write;
  logic [1:0][7:0]  next_address;
  logic [1:0][63:0] next_data;
  logic [1:0]       taken;

  assign taken = level1_valid | first_ring_valid | second_ring_valid;
  assign deep_grant = deep_valid && taken == 2'b00;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      first_ring_grant[m] = !level1_valid[m] && first_ring_valid[m];
      second_ring_grant[m] = !level1_valid[m] && !first_ring_valid[m] && second_ring_valid[m];
      next_enable[m] = taken[m] || deep_grant;
      if (level1_valid[m]) begin
        next_write[m] = level1_write[m];
        next_address[m] = level1_address[m];
        next_data[m] = level1_data[m];
      end else if (first_ring_valid[m]) begin
        next_write[m] = 1'b1;
        next_address[m] = first_ring_address[m];
        next_data[m] = first_ring_data[m];
      end else if (second_ring_valid[m]) begin
        next_write[m] = 1'b1;
        next_address[m] = second_ring_address[m];
        next_data[m] = second_ring_data[m];
      end else begin
        next_write[m] = deep_write;
        next_address[m] = deep_address;
        next_data[m] = deep_data[m];
      end
    end
  end

  // request registers, the only drivers of the macro inputs
  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] write_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 2'b00;
      write <= 2'b00;
    end else begin
      enable <= next_enable;
      write <= next_write & next_enable;
    end
  end

  always_ff @(posedge clk) begin
    address <= next_address;
    write_data <= next_data;
  end

  // macros and their capture registers
  logic [1:0][63:0] macro_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    hte_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable[m]),
      .write      (write[m]),
      .address    (address[m]),
      .write_data (write_data[m]),
      .write_mask ({64{1'b1}}),
      .read_data  (macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
