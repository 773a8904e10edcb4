// Runs the routed netlist from all-X through both resets and watches the control outputs for X.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 400;

  // DUT
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic [8:0] scan_out;
  logic [63:0] rd_data;
  logic [31:0] reg_rdata;
  logic rd_valid, rd_last, reg_ack;

  cpa_engine dut (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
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
    .rst_n       (rst_n),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_ready    (1'b1),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (9'h000),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(HOST_PERIOD_NS / 2) host_clk = ~host_clk;

  // RESETS
  // Each reset is released on its own clock's falling edge, away from the registers' edge.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge host_clk);
    host_rst_n = 1'b1;
  end

  // MONITOR
  // The control outputs are sampled on each falling edge from release on. rd_data and reg_rdata may
  // be X while rd_valid or reg_ack is low, so only X with their strobe high counts against them.
  localparam int SIGNALS = 14;
  string names [SIGNALS] = '{"rd_valid", "rd_last", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                             "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "rd_data", "reg_ack",
                             "scan_out[8]", "reg_rdata"};
  int samples [SIGNALS];
  int unknown [SIGNALS];
  real first_unknown [SIGNALS];
  int data_unknown_idle = 0;
  int rdata_unknown_idle = 0;

  function automatic void sample(int index, logic unknown_now);
    samples[index]++;
    if (unknown_now) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      sample(0, $isunknown(rd_valid));
      sample(1, $isunknown(rd_last));
      for (int chain = 0; chain < 8; chain++) begin
        sample(2 + chain, $isunknown(scan_out[chain]));
      end
      sample(10, rd_valid !== 1'b0 && $isunknown(rd_data));
      data_unknown_idle += rd_valid === 1'b0 && $isunknown(rd_data);
    end
  end

  always @(negedge host_clk) begin
    if (host_rst_n) begin
      sample(11, $isunknown(reg_ack));
      sample(12, $isunknown(scan_out[8]));
      sample(13, reg_ack !== 1'b0 && $isunknown(reg_rdata));
      rdata_unknown_idle += reg_ack === 1'b0 && $isunknown(reg_rdata);
    end
  end

  // VERDICT
  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("SIGNAL %s samples %0d unknown %0d first_ns %0.3f", names[index], samples[index], unknown[index],
               unknown[index] ? first_unknown[index] : -1.0);
    end
    $display("IDLE rd_data_unknown %0d reg_rdata_unknown %0d", data_unknown_idle, rdata_unknown_idle);
    $display("RESET X DONE");
    $finish;
  end

endmodule
