`timescale 1ns / 1ps
// Shifts a pattern through every scan chain of the netlist and prints what leaves each cycle.
module ptw_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam realtime HALF_PERIOD = 5ns;

  logic              core_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  string             pattern_file;

  // CLOCKS
  // Both clocks shift at 10 ns, in phase.
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  // DESIGN
  // Test mode bypasses the reset synchronizers, so the resets stay inactive; every functional
  // input is held low.
  ptw u_ptw (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .axi_arready     (1'b0),
    .axi_rlast       (1'b0),
    .axi_rvalid      (1'b0),
    .axi_rdata       ('0),
    .axi_rid         ('0),
    .axi_rresp       ('0),
    .inv_cpl_ready   (1'b0),
    .inv_valid       (1'b0),
    .inv_desc        ('0),
    .iotlb_req_valid (1'b0),
    .iotlb_req_acc   ('0),
    .iotlb_req_dev   ('0),
    .iotlb_req_dom   ('0),
    .iotlb_req_id    ('0),
    .iotlb_req_iova  ('0),
    .iotlb_rsp_ready (1'b0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0)
  );

  // SHIFT
  // The outputs are sampled at the falling edge, before the next pattern bit is driven.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN needs +pattern=FILE and +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN %0d cycles, more than %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $display("SHIFT %0d %b %b", cycle, pattern[cycle], scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
