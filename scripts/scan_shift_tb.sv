// Shifts a pseudo-random pattern through all nine scan chains of the routed netlist at 25 MHz.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 8;
  localparam real PERIOD_NS = 40.0;

  // DUT
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] rd_data;
  logic [31:0] reg_rdata;
  logic rd_valid, rd_last, reg_ack;

  cpa_engine dut (
    .host_clk    (host_clk),
    .host_rst_n  (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'h00),
    .reg_wdata   (32'h0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tone_a      (12'h000),
    .tone_b      (12'h000),
    .adc_sample0 (14'h0000),
    .adc_sample1 (14'h0000),
    .clk         (clk),
    .rst_n       (1'b1),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_ready    (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks rise in the middle of each period, and scan_in changes on the falling edge,
  // so every bit has half a period of setup and hold at the first flop.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) host_clk = ~host_clk;

  // PATTERN
  int length [CHAINS];
  logic pattern [CHAINS][2 * MAX_LENGTH];
  int matched [CHAINS];
  int unknown [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int cycles;

  initial begin
    logic [15:0] lfsr;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;

      // The pattern starts 1101 0010 and goes on as a 16-bit LFSR seeded by the chain.
      lfsr = 16'hACE1 ^ (16'(chain) << 4);
      for (int index = 0; index < 2 * MAX_LENGTH; index++) begin
        if (index < 8) begin
          pattern[chain][index] = 8'b1101_0010 >> (7 - index);
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      matched[chain] = 0;
      unknown[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = 2 * longest + EXTRA_BITS;

    // SHIFT
    // At falling edge m, before scan_in moves on, a chain of length L shows bit m - L.
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - length[chain];
        if (bit_index >= 0 && bit_index < length[chain] + EXTRA_BITS) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] === pattern[chain][bit_index]) begin
            matched[chain]++;
          end else begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== pattern[chain][bit_index] && first_wrong[chain] < 0) begin
            first_wrong[chain] = bit_index;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_index < length[chain] + EXTRA_BITS) ? pattern[chain][edge_index] : 1'b0;
      end
      #(PERIOD_NS);
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d bits %0d matched %0d wrong %0d unknown %0d first_miss %0d",
               chain, length[chain], length[chain] + EXTRA_BITS, matched[chain], wrong[chain],
               unknown[chain], first_wrong[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
