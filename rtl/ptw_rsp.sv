// Response queue for hits and walks, with the registered IOTLB response port.
module ptw_rsp (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          scan_en,

  // LOOKUP ANSWERS
  input  logic          hit_valid,
  input  logic [7:0]    hit_id,
  input  logic [51:12]  hit_frame,
  input  logic [1:0]    hit_size,
  input  logic [2:0]    hit_perm,
  input  logic [2:0]    hit_cause,

  // WALK ANSWERS
  input  logic          walk_valid,
  input  logic [7:0]    walk_id,
  input  logic [51:12]  walk_frame,
  input  logic [1:0]    walk_size,
  input  logic [2:0]    walk_perm,
  input  logic [2:0]    walk_cause,

  // QUEUE STATE
  output logic [3:0]    used,
  output logic [3:0]    total,
  output logic          taken,
  output logic          cnt_fault,

  // IOTLB RESPONSE
  output logic          iotlb_rsp_valid,
  input  logic          iotlb_rsp_ready,
  output logic [7:0]    iotlb_rsp_id,
  output logic [39:0]   iotlb_rsp_frame,
  output logic [1:0]    iotlb_rsp_size,
  output logic [2:0]    iotlb_rsp_perm,
  output logic          iotlb_rsp_fault,
  output logic [3:0]    iotlb_rsp_cause
);

  // QUEUE
  // Two writes a cycle, with the lookup answer first and the walk answer behind it.
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;
  logic [2:0]       walk_ptr;
  logic [7:0][55:0] slot;
  logic [55:0]      hit_word;
  logic [55:0]      walk_word;
  logic             out_valid;
  logic             out_load;
  logic [55:0]      head;

  assign hit_word = {hit_id, hit_frame, hit_size, hit_perm, hit_cause};
  assign walk_word = {walk_id, walk_frame, walk_size, walk_perm, walk_cause};
  assign walk_ptr = write_ptr + 3'(hit_valid);

  for (genvar e = 0; e < 8; e++) begin : g_slot
    logic hit_here;
    logic walk_here;
    logic        slot_clk;
    logic [55:0] word;

    assign hit_here = hit_valid & (write_ptr == 3'(e));
    assign walk_here = walk_valid & (walk_ptr == 3'(e));

    ptw_clock_gate u_gate (
      .clk     (clk),
      .en      (hit_here | walk_here),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= hit_here ? hit_word : walk_word;
    end

    assign slot[e] = word;
  end

  assign out_load = (count != 4'd0) & (~out_valid | taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      out_valid <= 1'b0;
      cnt_fault <= 1'b0;
    end else begin
      cnt_fault <= out_load & (head[2:0] != 3'd0);
      write_ptr <= write_ptr + 3'(hit_valid) + 3'(walk_valid);
      read_ptr <= read_ptr + 3'(out_load);
      count <= count + 4'(hit_valid) + 4'(walk_valid) - 4'(out_load);
      out_valid <= out_load | (out_valid & ~taken);
    end
  end

  // OUTPUT REGISTER
  assign head = slot[read_ptr];

  always_ff @(posedge clk) begin
    if (out_load) begin
      iotlb_rsp_id <= head[55:48];
      iotlb_rsp_frame <= head[47:8];
      iotlb_rsp_size <= head[7:6];
      iotlb_rsp_perm <= head[5:3];
      iotlb_rsp_cause <= {1'b0, head[2:0]};
      iotlb_rsp_fault <= head[2:0] != 3'd0;
    end
  end

  // Only the port sees the asynchronous reset gate. Logic inside uses the ungated signal, so that
  // the raw reset reaches nothing but the port; the synchronous reset clears that logic a cycle later.
  assign iotlb_rsp_valid = out_valid & rst_async_n;
  assign taken = out_valid & iotlb_rsp_ready;
  assign used = count;
  assign total = count + 4'(out_valid);

endmodule
