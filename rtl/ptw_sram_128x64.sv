// Walk-cache memory of 128 words of 64 bits.
module ptw_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro's clock pin draws its energy at every edge, enabled or not, and a walk cache is
  // accessed only while walks run. Its clock therefore runs only in cycles with an access, and
  // the output holds between reads, which no reader uses.
  logic ram_clk;

  ptw_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (1'b0),
    .gclk    (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
