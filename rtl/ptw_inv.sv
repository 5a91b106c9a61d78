// Invalidation queue, active descriptor, sweep counters and wait completion.
module ptw_inv
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,
  input  logic                    scan_en,

  // DESCRIPTOR AND COMPLETION PORTS
  input  logic                    inv_valid,
  output logic                    inv_ready,
  input  logic [127:0]            inv_desc,
  output logic                    inv_cpl_valid,
  input  logic                    inv_cpl_ready,
  output logic [15:0]             inv_cpl_tag,

  // HEAD, COMPARED AT THE ACCEPTING EDGE
  output logic                    accept,
  output logic                    kill_valid,
  output logic                    head_domain,
  output logic                    head_iova,
  output logic                    head_gpa,
  output logic [15:0]             head_dom,
  output logic [47:12]            head_base,
  output logic [47:12]            head_keep,

  // ACTIVE DESCRIPTOR
  output logic                    sweep_busy,
  output logic                    act_domain,
  output logic                    act_iova,
  output logic                    act_gpa,
  output logic [15:0]             act_dom,
  output logic [47:12]            act_base,
  output logic [47:12]            act_keep,

  // SWEEP REQUESTS
  output logic                    splinter_sweep_valid,
  output logic [7:0]              splinter_sweep_set,
  input  logic                    splinter_sweep_grant,
  output logic                    gpsc_sweep_valid,
  output logic [6:0]              gpsc_sweep_set,
  input  logic                    gpsc_sweep_grant,
  output logic                    s2wc_sweep_valid,
  output logic [6:0]              s2wc_sweep_set,
  input  logic                    s2wc_sweep_grant,

  // WAIT
  input  logic [NUM_CONTEXTS-1:0] ctx_busy,
  input  logic [3:0]              rsp_total,
  input  logic                    rsp_taken
);

  // QUEUE
  // Seven entries behind the head register make the eight descriptors of the queue. Ready is a flop
  // that stays low until the cycle after the synchronous reset ends.
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [2:0]       count;
  logic [2:0]       count_d;
  logic             space;
  logic [6:0][77:0] slot;
  logic             push;
  logic             head_load;
  logic [77:0]      next;

  // Only the port sees the asynchronous reset gate. Logic inside uses the ungated signal, so that
  // the raw reset reaches nothing but the port; the synchronous reset clears that logic a cycle later.
  assign inv_ready = space & rst_async_n;
  assign push = inv_valid & space;
  assign count_d = count + 3'(push) - 3'(head_load);

  for (genvar e = 0; e < 7; e++) begin : g_slot
    logic        slot_clk;
    logic [77:0] word;

    ptw_clock_gate u_gate (
      .clk     (clk),
      .en      (push & (write_ptr == 3'(e))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {inv_desc[111:76], inv_desc[47:16], inv_desc[13:8], inv_desc[3:0]};
    end

    assign slot[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 3'd0;
      space <= 1'b0;
    end else begin
      space <= count_d != 3'd7;
      if (push) begin
        write_ptr <= (write_ptr == 3'd6) ? 3'd0 : write_ptr + 3'd1;
      end
      if (head_load) begin
        read_ptr <= (read_ptr == 3'd6) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= count_d;
    end
  end

  // fields that no descriptor uses
  logic unused_fields;

  assign unused_fields = ^{inv_desc[127:112], inv_desc[75:48], inv_desc[15:14], inv_desc[7:4]};

  // HEAD REGISTER
  // The range mask is decoded here, so the compare at acceptance starts from flops.
  logic        head_valid;
  logic        head_wait;
  logic [15:0] head_tag;
  logic        busy;
  logic        waiting;
  logic        sweeping;
  logic        cpl_valid;

  always_comb begin
    next = '0;
    for (int e = 0; e < 7; e++) begin
      next = next | (slot[e] & {78{read_ptr == 3'(e)}});
    end
  end

  assign busy = sweeping | waiting | cpl_valid;
  assign accept = head_valid & ~busy;
  assign head_load = (count != 3'd0) & (~head_valid | accept);
  assign kill_valid = accept & (head_domain | head_iova | head_gpa);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (accept) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_domain <= next[3:0] == 4'd0;
      head_iova <= next[3:0] == 4'd1;
      head_gpa <= next[3:0] == 4'd2;
      head_wait <= next[3:0] == 4'd3;
      head_keep <= range_keep(next[9:4]);
      head_dom <= next[25:10];
      head_tag <= next[41:26];
      head_base <= next[77:42];
    end
  end

  // ACTIVE DESCRIPTOR AND SWEEP
  // The sweep stays busy one cycle past the last clear, so that no lookup or walk-cache hit sees an
  // entry before its clear.
  logic [8:0] splinter_count;
  logic [7:0] gpsc_count;
  logic [7:0] s2wc_count;
  logic       drain;
  logic       issued;
  logic       start_sweep;

  assign start_sweep = kill_valid;
  assign issued = splinter_count[8] & gpsc_count[7] & s2wc_count[7];

  always_ff @(posedge clk) begin
    if (start_sweep) begin
      act_domain <= head_domain;
      act_iova <= head_iova;
      act_gpa <= head_gpa;
      act_dom <= head_dom;
      act_base <= head_base;
      act_keep <= head_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      drain <= 1'b0;
      splinter_count <= '0;
      gpsc_count <= '0;
      s2wc_count <= '0;
    end else if (start_sweep) begin
      sweeping <= 1'b1;
      drain <= 1'b0;
      splinter_count <= '0;
      gpsc_count <= '0;
      s2wc_count <= '0;
    end else begin
      splinter_count <= splinter_count + 9'(splinter_sweep_grant);
      gpsc_count <= gpsc_count + 8'(gpsc_sweep_grant);
      s2wc_count <= s2wc_count + 8'(s2wc_sweep_grant);
      if (sweeping & issued) begin
        drain <= 1'b1;
        sweeping <= ~drain;
      end
    end
  end

  assign sweep_busy = sweeping;
  assign splinter_sweep_valid = sweeping & ~splinter_count[8];
  assign splinter_sweep_set = splinter_count[7:0];
  assign gpsc_sweep_valid = sweeping & ~gpsc_count[7];
  assign gpsc_sweep_set = gpsc_count[6:0];
  assign s2wc_sweep_valid = sweeping & ~s2wc_count[7];
  assign s2wc_sweep_set = s2wc_count[6:0];

  // WAIT
  // Responses leave in the order they were made, so counting the ones queued at acceptance is enough.
  logic [NUM_CONTEXTS-1:0] wait_walks;
  logic [3:0]              wait_responses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      cpl_valid <= 1'b0;
      wait_walks <= '0;
      wait_responses <= 4'd0;
    end else if (accept & head_wait) begin
      waiting <= 1'b1;
      wait_walks <= ctx_busy;
      wait_responses <= rsp_total - 4'(rsp_taken);
    end else begin
      wait_walks <= wait_walks & ctx_busy;
      if (wait_responses != 4'd0) begin
        wait_responses <= wait_responses - 4'(rsp_taken);
      end
      if (waiting & (wait_walks == '0) & (wait_responses == 4'd0)) begin
        waiting <= 1'b0;
        cpl_valid <= 1'b1;
      end
      if (cpl_valid & inv_cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & head_wait) begin
      inv_cpl_tag <= head_tag;
    end
  end

  assign inv_cpl_valid = cpl_valid & rst_async_n;

endmodule
