// IOTLB request register with its skid entry and the credit check for new requests.
module ptw_intake (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,
  input  logic          cfg_valid,

  // IOTLB REQUEST
  input  logic          iotlb_req_valid,
  output logic          iotlb_req_ready,
  input  logic [7:0]    iotlb_req_id,
  input  logic [15:0]   iotlb_req_dom,
  input  logic [47:12]  iotlb_req_iova,
  input  logic [2:0]    iotlb_req_acc,

  // TO THE LOOKUP
  output logic          new_valid,
  input  logic          new_grant,
  output logic [7:0]    new_id,
  output logic [15:0]   new_dom,
  output logic [47:12]  new_iova,
  output logic [2:0]    new_acc,

  // CREDIT EVENTS
  input  logic [3:0]    rsp_used,
  input  logic [3:0]    miss_used,
  input  logic          replay_grant,
  input  logic          hit_valid,
  input  logic          walk_valid,
  input  logic          hit_release,
  input  logic          resolve_valid,
  input  logic          miss_valid,
  output logic          replay_ok,
  output logic          finish_ok
);

  // REQUEST ENTRIES
  logic             accept;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_d;
  logic [1:0][62:0] entry;

  assign accept = iotlb_req_valid & ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [62:0] word;

    ptw_clock_gate u_gate (
      .clk     (clk),
      .en      (accept & (write_ptr == 1'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {iotlb_req_id, iotlb_req_dom, iotlb_req_iova, iotlb_req_acc};
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ new_grant;
      count <= count_d;
    end
  end

  assign new_valid = count != 2'd0;
  assign {new_id, new_dom, new_iova, new_acc} = entry[read_ptr];

  // CREDITS
  // Every accepted lookup holds a response slot until it resolves, and a miss-buffer slot until it
  // hits or takes its entry, so the pipeline never stalls after the read. Ready and the two grants are
  // registered, so they count the slots of the next cycle without the ones freed at this edge. A walk
  // answer leaves a slot for a request, and a replay leaves one more for a walk answer.
  logic [3:0] lookup_rsp;
  logic [3:0] lookup_miss;
  logic [3:0] lookup_rsp_d;
  logic [3:0] lookup_miss_d;
  logic [4:0] rsp_bound;
  logic [4:0] rsp_after;
  logic [4:0] miss_bound;
  logic       ready;
  logic       ready_d;

  assign count_d = count + 2'(accept) - 2'(new_grant);
  assign lookup_rsp_d = lookup_rsp + 4'(accept) + 4'(replay_grant) - 4'(resolve_valid);
  assign lookup_miss_d = lookup_miss + 4'(accept) - 4'(hit_release) - 4'(miss_valid);
  assign rsp_bound = 5'(rsp_used) + 5'(hit_valid) + 5'(walk_valid) + 5'(lookup_rsp_d);
  assign miss_bound = 5'(miss_used) + 5'(lookup_miss_d) + 5'(miss_valid);
  assign ready_d = cfg_valid & (count_d != 2'd2) & (rsp_bound < 5'd8) & (miss_bound < 5'd8);
  assign rsp_after = rsp_bound + 5'(ready_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_rsp <= 4'd0;
      lookup_miss <= 4'd0;
      ready <= 1'b0;
      finish_ok <= 1'b0;
      replay_ok <= 1'b0;
    end else begin
      lookup_rsp <= lookup_rsp_d;
      lookup_miss <= lookup_miss_d;
      ready <= ready_d;
      finish_ok <= rsp_after < 5'd8;
      replay_ok <= rsp_after < 5'd7;
    end
  end

  // Only the port sees the asynchronous reset gate. Logic inside uses the ungated signal, so that
  // the raw reset reaches nothing but the port; the synchronous reset clears that logic a cycle later.
  assign iotlb_req_ready = ready & rst_async_n;

endmodule
