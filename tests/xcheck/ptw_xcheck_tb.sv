`timescale 1ns / 1ps
// Applies both resets from an unknown start and requires every control output to be known.
module ptw_xcheck_tb;

  localparam realtime CORE_HALF = 0.625ns;
  localparam realtime CFG_HALF = 5ns;
  localparam int RESET_CYCLES = 16;     // cfg_clk cycles, 128 core_clk cycles
  localparam int RUN_CYCLES = 64;       // cfg_clk cycles after release
  localparam int SETTLE_CYCLES = 4;     // core_clk cycles into reset before the first sample
  localparam int OUTPUTS = 7;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic checking = 1'b0;

  wire iotlb_req_ready;
  wire iotlb_rsp_valid;
  wire axi_arvalid;
  wire axi_rready;
  wire inv_ready;
  wire inv_cpl_valid;
  wire reg_ack;

  // CLOCKS
  // The cfg clock starts off the core clock's grid, as the two are asynchronous.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #3.1ns;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // DESIGN
  // Requests stay idle and every ready from outside is high.
  ptw u_ptw (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .iotlb_req_valid (1'b0),
    .iotlb_req_ready (iotlb_req_ready),
    .iotlb_req_id    ('0),
    .iotlb_req_dev   ('0),
    .iotlb_req_dom   ('0),
    .iotlb_req_iova  ('0),
    .iotlb_req_acc   ('0),
    .iotlb_rsp_valid (iotlb_rsp_valid),
    .iotlb_rsp_ready (1'b1),
    .iotlb_rsp_id    (),
    .iotlb_rsp_frame (),
    .iotlb_rsp_size  (),
    .iotlb_rsp_perm  (),
    .iotlb_rsp_fault (),
    .iotlb_rsp_cause (),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b1),
    .axi_araddr      (),
    .axi_arid        (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_arcache     (),
    .axi_arprot      (),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       ('0),
    .axi_rid         ('0),
    .axi_rresp       ('0),
    .axi_rlast       (1'b0),
    .inv_valid       (1'b0),
    .inv_ready       (inv_ready),
    .inv_desc        ('0),
    .inv_cpl_valid   (inv_cpl_valid),
    .inv_cpl_ready   (1'b1),
    .inv_cpl_tag     (),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (reg_ack),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // SAMPLES
  // Each output is sampled at both edges of both clocks once checking has begun.
  string names [OUTPUTS] = '{"iotlb_req_ready", "iotlb_rsp_valid", "axi_arvalid", "axi_rready",
                             "inv_ready", "inv_cpl_valid", "reg_ack"};
  int    unknown [OUTPUTS];
  time   first [OUTPUTS];
  int    samples;

  wire [OUTPUTS-1:0] outputs = {reg_ack, inv_cpl_valid, inv_ready, axi_rready, axi_arvalid,
                                iotlb_rsp_valid, iotlb_req_ready};

  always @(core_clk or cfg_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            first[index] = $time;
          end
          unknown[index]++;
        end
      end
    end
  end

  // RESETS
  // Both resets are asserted together from the unknown start and released apart, the core first.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #1.3ns;
    cfg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge cfg_clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("XCHECK %s unknown in %0d of %0d samples, first at %0t", names[index], unknown[index],
                 samples, first[index]);
      end else begin
        $display("XCHECK %s known in all %0d samples", names[index], samples);
      end
    end
    if (unknown.sum() != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
