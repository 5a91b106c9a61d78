// AXI read master: address skid buffer, read capture and PTE lane select.
module ptw_axi_rd #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,

  // READS FROM THE WALK
  input  logic          req_valid,
  output logic          req_space,
  input  logic [4:0]    req_id,
  input  logic [51:3]   req_addr,
  input  logic          req_table,

  // AR CHANNEL
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [51:0]   axi_araddr,
  output logic [4:0]    axi_arid,
  output logic [2:0]    axi_arsize,

  // R CHANNEL
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [4:0]    axi_rid,
  input  logic [1:0]    axi_rresp,

  // BEAT TO THE WALK
  output logic          beat_valid,
  output logic [4:0]    beat_id,
  output logic          beat_error,
  output logic          beat_v,
  output logic [2:0]    beat_perm,
  output logic          beat_large,
  output logic [51:12]  beat_addr,
  output logic [51:12]  beat_root
);

  localparam int N = NUM_CONTEXTS;

  // AR OUTPUT REGISTER AND SKID ENTRY
  logic         out_valid;
  logic [51:3]  out_addr;
  logic [4:0]   out_id;
  logic         out_table;
  logic         skid_valid;
  logic [51:3]  skid_addr;
  logic [4:0]   skid_id;
  logic         skid_table;
  logic         out_free;
  logic         count_ok;

  assign out_free = ~out_valid | axi_arready;
  assign req_space = ~skid_valid & count_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | req_valid;
      skid_valid <= skid_valid & req_valid;
    end else begin
      skid_valid <= skid_valid | req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_addr <= skid_addr;
      out_id <= skid_id;
      out_table <= skid_table;
    end else if (out_free & req_valid) begin
      out_addr <= req_addr;
      out_id <= req_id;
      out_table <= req_table;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid & (skid_valid | ~out_free)) begin
      skid_addr <= req_addr;
      skid_id <= req_id;
      skid_table <= req_table;
    end
  end

  // Only the port sees the asynchronous reset gate. Logic inside uses the ungated signal, so that
  // the raw reset reaches nothing but the port; the synchronous reset clears that logic a cycle later.
  assign axi_arvalid = out_valid & rst_async_n;
  assign axi_araddr = {out_addr, 3'b000};
  assign axi_arid = out_id;
  assign axi_arsize = out_table ? 3'd5 : 3'd3;

  // READS OUTSTANDING BY ID
  // A read is outstanding from its address handshake, so a beat on an ID whose address still waits is
  // dropped. The lane of each read is kept from its address, so that the beat can be cut down at once.
  logic [N-1:0]      outstanding;
  logic [N-1:0][1:0] lane;
  logic [N-1:0]      issue_here;
  logic [N-1:0]      sent_here;
  logic [N-1:0]      return_here;
  logic              beat_known;

  logic         cap_valid;
  logic [4:0]   cap_id;
  logic         cap_error;
  logic [3:0][44:0] cap_lane;
  logic         cap_clk;

  for (genvar c = 0; c < N; c++) begin : g_id
    assign issue_here[c] = req_valid & (req_id == 5'(c));
    assign sent_here[c] = out_valid & axi_arready & (out_id == 5'(c));
    assign return_here[c] = cap_valid & (cap_id == 5'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[c] <= 1'b0;
      end else if (sent_here[c]) begin
        outstanding[c] <= 1'b1;
      end else if (return_here[c]) begin
        outstanding[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_here[c]) begin
        lane[c] <= req_addr[4:3];
      end
    end
  end

  // With more contexts than the 16 reads allowed, a count holds the total.
  if (N > 16) begin : g_count
    logic [4:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 5'd0;
      end else begin
        count <= count + 5'(req_valid) - 5'(return_here != '0);
      end
    end

    assign count_ok = count < 5'd16;
  end else begin : g_no_count
    assign count_ok = 1'b1;
  end

  // R CAPTURE
  // Only the PTE fields of each 64-bit lane are taken: V, R, W, X, S and the address [51:12].
  assign axi_rready = rst_async_n;

  always_comb begin
    beat_known = 1'b0;
    for (int c = 0; c < N; c++) begin
      beat_known = beat_known | (outstanding[c] & ~return_here[c] & (axi_rid == 5'(c)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= axi_rvalid & beat_known;
    end
  end

  ptw_clock_gate u_cap_gate (
    .clk     (clk),
    .en      (axi_rvalid),
    .test_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_id <= axi_rid;
    cap_error <= axi_rresp[1];
    for (int l = 0; l < 4; l++) begin
      cap_lane[l] <= {axi_rdata[64 * l + 12 +: 40], axi_rdata[64 * l + 7], axi_rdata[64 * l +: 4]};
    end
  end

  // fields that the walk ignores
  logic unused_fields;

  always_comb begin
    unused_fields = axi_rresp[0];
    for (int l = 0; l < 4; l++) begin
      unused_fields = unused_fields
                      ^ (^{axi_rdata[64 * l + 4 +: 3], axi_rdata[64 * l + 8 +: 4], axi_rdata[64 * l + 52 +: 12]});
    end
  end

  // LANE SELECT
  logic [1:0]  cap_lane_select;
  logic [44:0] cap_pte;
  logic        beat_clk;

  always_comb begin
    cap_lane_select = '0;
    for (int c = 0; c < N; c++) begin
      cap_lane_select = cap_lane_select | (lane[c] & {2{return_here[c]}});
    end
  end

  assign cap_pte = cap_lane[cap_lane_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= return_here != '0;
    end
  end

  ptw_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (cap_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id <= cap_id;
    beat_error <= cap_error;
    beat_v <= cap_pte[0];
    beat_perm <= cap_pte[3:1];
    beat_large <= cap_pte[4];
    beat_addr <= cap_pte[44:5];
    beat_root <= cap_lane[1][44:5];
  end

endmodule
