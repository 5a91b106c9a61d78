module ptw_tb;

  localparam int KEY_LINES = 1 << 14;
  localparam int EXP_LINES = 1 << 16;
  localparam int REQ_LINES = 1 << 15;
  localparam int CMD_LINES = 1 << 13;

  // COMMANDS
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_CONFIG     = 8'h01;
  localparam logic [7:0] OP_REQS       = 8'h02;
  localparam logic [7:0] OP_DRAIN      = 8'h03;
  localparam logic [7:0] OP_ISSUED     = 8'h04;
  localparam logic [7:0] OP_MEM        = 8'h05;
  localparam logic [7:0] OP_VERSION    = 8'h06;
  localparam logic [7:0] OP_INV        = 8'h07;
  localparam logic [7:0] OP_CPL        = 8'h08;
  localparam logic [7:0] OP_DELAY      = 8'h09;
  localparam logic [7:0] OP_KNOBS      = 8'h0A;
  localparam logic [7:0] OP_HOLD       = 8'h0B;
  localparam logic [7:0] OP_WAITHELD   = 8'h0C;
  localparam logic [7:0] OP_RELEASE    = 8'h0D;
  localparam logic [7:0] OP_POISON     = 8'h0F;
  localparam logic [7:0] OP_REGW       = 8'h12;
  localparam logic [7:0] OP_REGR       = 8'h13;
  localparam logic [7:0] OP_CORE_RESET = 8'h14;
  localparam logic [7:0] OP_CFG_RESET  = 8'h15;
  localparam logic [7:0] OP_COUNTERS   = 8'h17;
  localparam logic [7:0] OP_MEASURE    = 8'h18;
  localparam logic [7:0] OP_READCOUNT  = 8'h19;
  localparam logic [7:0] OP_NOACCEPT   = 8'h1A;
  localparam logic [7:0] OP_DTBASES    = 8'h1B;
  localparam logic [7:0] OP_WAITOUT    = 8'h1C;
  localparam logic [7:0] OP_NOCPL      = 8'h1D;
  localparam logic [7:0] OP_HEADER     = 8'h1E;
  localparam logic [7:0] OP_ANSWERED   = 8'h1F;

  // REGISTERS
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_DT_BASE_LO  = 12'h004;
  localparam logic [11:0] REG_DT_BASE_HI  = 12'h008;
  localparam logic [11:0] REG_COMMIT      = 12'h00C;
  localparam logic [11:0] REG_STATUS      = 12'h010;
  localparam logic [11:0] REG_HIT_COUNT   = 12'h020;
  localparam logic [11:0] REG_WALK_COUNT  = 12'h024;
  localparam logic [11:0] REG_FAULT_COUNT = 12'h028;

  // CLOCKS AND RESETS
  real  core_period;
  real  cfg_period;
  real  cfg_phase;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  // PORTS
  logic         iotlb_req_valid;
  logic         iotlb_req_ready;
  logic [7:0]   iotlb_req_id;
  logic [15:0]  iotlb_req_dev;
  logic [15:0]  iotlb_req_dom;
  logic [47:0]  iotlb_req_iova;
  logic [2:0]   iotlb_req_acc;
  logic         iotlb_rsp_valid;
  logic         iotlb_rsp_ready;
  logic [7:0]   iotlb_rsp_id;
  logic [39:0]  iotlb_rsp_frame;
  logic [1:0]   iotlb_rsp_size;
  logic [2:0]   iotlb_rsp_perm;
  logic         iotlb_rsp_fault;
  logic [3:0]   iotlb_rsp_cause;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [51:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [4:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         inv_valid;
  logic         inv_ready;
  logic [127:0] inv_desc;
  logic         inv_cpl_valid;
  logic         inv_cpl_ready;
  logic [15:0]  inv_cpl_tag;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ptw dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .iotlb_req_valid (iotlb_req_valid),
    .iotlb_req_ready (iotlb_req_ready),
    .iotlb_req_id    (iotlb_req_id),
    .iotlb_req_dev   (iotlb_req_dev),
    .iotlb_req_dom   (iotlb_req_dom),
    .iotlb_req_iova  (iotlb_req_iova),
    .iotlb_req_acc   (iotlb_req_acc),
    .iotlb_rsp_valid (iotlb_rsp_valid),
    .iotlb_rsp_ready (iotlb_rsp_ready),
    .iotlb_rsp_id    (iotlb_rsp_id),
    .iotlb_rsp_frame (iotlb_rsp_frame),
    .iotlb_rsp_size  (iotlb_rsp_size),
    .iotlb_rsp_perm  (iotlb_rsp_perm),
    .iotlb_rsp_fault (iotlb_rsp_fault),
    .iotlb_rsp_cause (iotlb_rsp_cause),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_desc        (inv_desc),
    .inv_cpl_valid   (inv_cpl_valid),
    .inv_cpl_ready   (inv_cpl_ready),
    .inv_cpl_tag     (inv_cpl_tag),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ptw_tb_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // PROTOCOL CHECKS
  ptw_tb_handshake #(.NAME("iotlb_rsp"), .WIDTH(58)) u_check_rsp (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (iotlb_rsp_valid),
    .ready   (iotlb_rsp_ready),
    .payload ({iotlb_rsp_id, iotlb_rsp_frame, iotlb_rsp_size, iotlb_rsp_perm, iotlb_rsp_fault, iotlb_rsp_cause})
  );

  ptw_tb_handshake #(.NAME("axi_ar"), .WIDTH(77)) u_check_ar (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (axi_arvalid),
    .ready   (axi_arready),
    .payload ({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot})
  );

  ptw_tb_handshake #(.NAME("inv_cpl"), .WIDTH(16)) u_check_cpl (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (inv_cpl_valid),
    .ready   (inv_cpl_ready),
    .payload (inv_cpl_tag)
  );

  // TEST DATA
  logic [127:0] key_lines [KEY_LINES];
  logic [63:0]  exp_lines [EXP_LINES];
  logic [63:0]  req_lines [REQ_LINES];
  logic [159:0] cmd_lines [CMD_LINES];
  string        test_name;
  int           seed;
  bit           trace;

  // RUN STATE
  int           errors;
  int           error_limit;
  bit           finished;
  int unsigned  cycle;
  logic [127:0] knobs;
  int           patched;
  int           minimum_taken;
  int           minimum_accepted;

  // REQUESTER
  int           queue [$];
  int           retry_queue [$];
  bit           offering;
  int           offer_index;
  int           gap_left;
  bit           busy [256];
  int           busy_request [256];
  int unsigned  busy_cycle [256];
  int           busy_minimum [256];
  int           busy_done [256];
  bit           busy_retry_first [256];
  int           busy_count;
  bit           accepted [REQ_LINES];
  bit           answered [REQ_LINES];
  bit           retried [REQ_LINES];
  int           retries [REQ_LINES];
  int unsigned  rsp_low_left;
  int unsigned  no_accept_until;

  // COUNTS SINCE THE LAST CORE RESET
  int           accepted_count;
  int           fault_count;
  int           disabled_count;
  int           response_count;

  // MEASUREMENT
  bit           measuring;
  int           measure_first;
  int           measure_last;
  int           measure_window;
  longint       measure_start;
  int           measure_count;
  int           measure_latency;
  int           measure_fastest;

  // INVALIDATION DRIVER
  logic [127:0] inv_queue [$];
  int           inv_closes [$];
  bit           inv_offering;
  int           inv_gap_left;
  logic [15:0]  wait_tags [$];
  int           wait_versions [$];
  int           wait_done [$];
  int           inv_sent_nonwait;
  int           inv_done_nonwait;
  int unsigned  cpl_low_left;
  int unsigned  no_completion_until;
  int           completions;

  // RESET MONITOR
  int unsigned  core_up_cycles;
  bit           inv_ready_seen;
  int unsigned  cfg_up_cycles;
  bit           reg_previous_ack;
  bit           reg_previous_req;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_check_rsp.errors + u_check_ar.errors + u_check_cpl.errors;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic int unsigned knob(input int field);
    return int'(knobs[field * 8 +: 8]);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // EXPECTED RESULTS
  function automatic logic [55:0] expected(input int key, input int version);
    logic [127:0] line;
    logic [55:0]  result;
    int           start;
    line = key_lines[key];
    start = int'(line[127:108]);
    result = '1;
    for (int i = 0; i < int'(line[107:100]); i++)
      if (int'(exp_lines[start + i][63:56]) <= version)
        result = exp_lines[start + i][55:0];
    return result;
  endfunction

  function automatic string describe(input logic [55:0] result);
    if (result[55])
      return $sformatf("fault cause %0d (frame %h size %0d perm %0d)", result[54:51], result[39:0],
                       result[50:49], result[48:46]);
    return $sformatf("frame %h size %0d perm %0d cause %0d", result[39:0], result[50:49], result[48:46],
                     result[54:51]);
  endfunction

  // REQUESTS
  task automatic offer(input bit immediate);
    int          index;
    logic [63:0] line;
    logic [127:0] key;
    if (offering || !core_rst_n)
      return;
    if (!immediate && gap_left > 0) begin
      gap_left--;
      return;
    end
    if (retry_queue.size() != 0)
      index = retry_queue[0];
    else if (queue.size() != 0)
      index = queue[0];
    else
      return;
    line = req_lines[index];
    if (busy[line[27:20]])
      return;
    if (retry_queue.size() != 0)
      void'(retry_queue.pop_front());
    else
      void'(queue.pop_front());
    key = key_lines[line[13:0]];
    offering = 1'b1;
    offer_index = index;
    iotlb_req_valid <= 1'b1;
    iotlb_req_id <= line[27:20];
    iotlb_req_dom <= key[95:80];
    iotlb_req_dev <= key[79:64];
    iotlb_req_iova <= key[47:0];
    iotlb_req_acc <= key[98:96];
  endtask

  task automatic take_request();
    int          id;
    logic [63:0] line;
    if (!(iotlb_req_valid && iotlb_req_ready))
      return;
    id = int'(iotlb_req_id);
    line = req_lines[offer_index];
    if (!offering || id != int'(line[27:20]))
      fail("request handshake without an offer");
    if (cycle < no_accept_until)
      fail($sformatf("request %0d accepted before the core could have loaded a configuration", offer_index));
    busy[id] = 1'b1;
    busy_count++;
    busy_request[id] = offer_index;
    busy_cycle[id] = cycle;
    busy_minimum[id] = minimum_accepted;
    busy_done[id] = inv_done_nonwait;
    busy_retry_first[id] = line[28] && !retried[offer_index];
    if (trace)
      $display("%0d accept ID %0d request %0d", cycle, id, offer_index);
    accepted[offer_index] = 1'b1;
    accepted_count++;
    if (measuring && offer_index >= measure_first && offer_index < measure_last) begin
      if (measure_start < 0)
        measure_start = longint'(cycle);
      if (longint'(cycle) - measure_start < longint'(measure_window))
        measure_count++;
    end
    offering = 1'b0;
    iotlb_req_valid <= 1'b0;
    if (knob(11) != 0 && chance(knob(11)))
      gap_left = 1 + $urandom % (knob(12) + 1);
    else
      gap_left = int'(req_lines[offer_index][51:36]);
  endtask

  task automatic take_response();
    int          id;
    int          index;
    int          key;
    int          low;
    bit          matched;
    logic [55:0] got;
    logic [55:0] want;
    if (!(iotlb_rsp_valid && iotlb_rsp_ready))
      return;
    id = int'(iotlb_rsp_id);
    if (!busy[id]) begin
      fail($sformatf("response on ID %0d, which has no request outstanding", id));
      return;
    end
    index = busy_request[id];
    key = int'(req_lines[index][19:0]);
    got = {iotlb_rsp_fault, iotlb_rsp_cause, iotlb_rsp_size, iotlb_rsp_perm, 6'd0, iotlb_rsp_frame};
    if (trace)
      $display("%0d response ID %0d request %0d key %0d: %s", cycle, id, index, key, describe(got));
    busy[id] = 1'b0;
    busy_count--;
    response_count++;
    if (iotlb_rsp_fault)
      fault_count++;

    if (iotlb_rsp_fault && iotlb_rsp_cause == 4'd1) begin
      if (!busy_retry_first[id] && inv_sent_nonwait <= busy_done[id])
        fail($sformatf("request %0d ID %0d answered retry with no invalidation pending", index, id));
      if (req_lines[index][29])
        fail($sformatf("request %0d ID %0d answered retry, but its walk matches no descriptor", index, id));
      retried[index] = 1'b1;
      retries[index]++;
      if (retries[index] > 16)
        fail($sformatf("request %0d retried more than 16 times", index));
      retry_queue.push_back(index);
      return;
    end
    if (busy_retry_first[id]) begin
      fail($sformatf("request %0d ID %0d: the walk matched the invalidation but answered %s", index, id,
                     describe(got)));
      retried[index] = 1'b1;
    end

    answered[index] = 1'b1;
    low = minimum_taken > busy_minimum[id] ? minimum_taken : busy_minimum[id];
    matched = 1'b0;
    for (int version = low; version <= patched; version++)
      if (got == expected(key, version))
        matched = 1'b1;
    if (!matched) begin
      want = expected(key, patched);
      fail($sformatf("request %0d ID %0d dom %h iova %h acc %0d: got %s, expected %s (versions %0d to %0d)",
                     index, id, key_lines[key][95:80], key_lines[key][47:0], key_lines[key][98:96],
                     describe(got), describe(want), low, patched));
    end
    if (iotlb_rsp_fault && iotlb_rsp_cause == 4'd2)
      disabled_count++;
    if (measuring && index >= measure_first && index < measure_last) begin
      if (int'(cycle - busy_cycle[id]) > measure_latency)
        measure_latency = int'(cycle - busy_cycle[id]);
      if (int'(cycle - busy_cycle[id]) < measure_fastest)
        measure_fastest = int'(cycle - busy_cycle[id]);
    end
  endtask

  task automatic drive_response_ready();
    bit ready;
    ready = 1'b1;
    if (knobs[120])
      ready = 1'b0;
    else if (rsp_low_left != 0) begin
      ready = 1'b0;
      rsp_low_left--;
    end else if (chance(knob(0))) begin
      ready = 1'b0;
      rsp_low_left = $urandom % (knob(1) + 1);
    end
    iotlb_rsp_ready <= ready;
  endtask

  // INVALIDATION DESCRIPTORS AND COMPLETIONS
  task automatic offer_descriptor(input bit immediate);
    if (inv_offering || inv_queue.size() == 0 || !core_rst_n)
      return;
    if (!immediate && inv_gap_left > 0) begin
      inv_gap_left--;
      return;
    end
    inv_offering = 1'b1;
    inv_valid <= 1'b1;
    inv_desc <= inv_queue[0];
  endtask

  task automatic take_descriptor();
    logic [127:0] descriptor;
    if (!(inv_valid && inv_ready))
      return;
    if (!inv_offering) begin
      fail("descriptor handshake without an offer");
      return;
    end
    descriptor = inv_queue.pop_front();
    if (trace)
      $display("%0d descriptor %h taken, %0d reads outstanding", cycle, descriptor, u_memory.outstanding_now());
    if (descriptor[3:0] == 4'd3) begin
      wait_tags.push_back(descriptor[47:32]);
      wait_versions.push_back(inv_closes[0]);
      wait_done.push_back(inv_sent_nonwait);
    end else if (descriptor[3:0] < 4'd3) begin
      inv_sent_nonwait++;
    end
    void'(inv_closes.pop_front());
    inv_offering = 1'b0;
    inv_valid <= 1'b0;
    if (chance(knob(9)))
      inv_gap_left = 1 + $urandom % (knob(10) + 1);
    else
      inv_gap_left = 0;
  endtask

  task automatic take_completion();
    if (!(inv_cpl_valid && inv_cpl_ready))
      return;
    if (cycle < no_completion_until)
      fail("wait completed while a walk that was in flight at its acceptance was still held");
    if (wait_tags.size() == 0) begin
      fail($sformatf("completion with tag %h and no wait outstanding", inv_cpl_tag));
      return;
    end
    if (inv_cpl_tag != wait_tags[0])
      fail($sformatf("completion tag %h, expected %h", inv_cpl_tag, wait_tags[0]));
    if (wait_versions[0] > minimum_taken)
      minimum_taken = wait_versions[0];
    if (wait_done[0] > inv_done_nonwait)
      inv_done_nonwait = wait_done[0];
    void'(wait_tags.pop_front());
    void'(wait_versions.pop_front());
    void'(wait_done.pop_front());
    completions++;
  endtask

  task automatic drive_completion_ready();
    bit ready;
    ready = 1'b1;
    if (knobs[122])
      ready = 1'b0;
    else if (cpl_low_left != 0) begin
      ready = 1'b0;
      cpl_low_left--;
    end else if (chance(knob(7))) begin
      ready = 1'b0;
      cpl_low_left = $urandom % (knob(8) + 1);
    end
    inv_cpl_ready <= ready;
  endtask

  // CORE SIDE, ONE EDGE AT A TIME
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      take_response();
      take_request();
      take_completion();
      take_descriptor();
      offer(1'b0);
      offer_descriptor(1'b0);
      drive_response_ready();
      drive_completion_ready();
    end
    if (total_errors() >= error_limit)
      finish_run();
  end

  // The requester, the memory and the command unit are reset with the core.
  always @(negedge core_rst_n) begin
    iotlb_req_valid <= 1'b0;
    iotlb_rsp_ready <= 1'b0;
    inv_valid <= 1'b0;
    inv_cpl_ready <= 1'b0;
  end

  task automatic core_reset_partners();
    for (int id = 0; id < 256; id++)
      busy[id] = 1'b0;
    busy_count = 0;
    if (offering)
      queue.push_front(offer_index);
    offering = 1'b0;
    gap_left = 0;
    inv_queue.delete();
    inv_closes.delete();
    inv_offering = 1'b0;
    wait_tags.delete();
    wait_versions.delete();
    wait_done.delete();
    inv_done_nonwait = inv_sent_nonwait;
    minimum_taken = patched;
    accepted_count = 0;
    fault_count = 0;
    disabled_count = 0;
    rsp_low_left = 0;
    cpl_low_left = 0;
  endtask

  // RESET AND PORT MONITORS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (iotlb_req_ready === 1'b1 || iotlb_rsp_valid === 1'b1 || axi_arvalid === 1'b1 || axi_rready === 1'b1
          || inv_ready === 1'b1 || inv_cpl_valid === 1'b1)
        fail($sformatf("core port active at an edge in reset: req_ready %b rsp_valid %b arvalid %b rready %b inv_ready %b cpl_valid %b",
                       iotlb_req_ready, iotlb_rsp_valid, axi_arvalid, axi_rready, inv_ready, inv_cpl_valid));
      core_up_cycles = 0;
      inv_ready_seen = 1'b0;
    end else begin
      core_up_cycles++;
      if (inv_ready)
        inv_ready_seen = 1'b1;
      if (core_up_cycles == 32 && !inv_ready_seen)
        fail("inv_ready did not rise within 32 cycles of the core reset release");
      if (core_up_cycles > 16) begin
        if ($isunknown({iotlb_req_ready, iotlb_rsp_valid, axi_arvalid, axi_rready, inv_ready, inv_cpl_valid}))
          fail("core control output unknown after reset");
        if (axi_rready !== 1'b1)
          fail("axi_rready low while the core is out of reset");
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (reg_ack === 1'b1)
        fail("reg_ack high at a cfg_clk edge in reset");
      cfg_up_cycles = 0;
      reg_previous_ack = 1'b0;
      reg_previous_req = 1'b0;
    end else begin
      cfg_up_cycles++;
      if (cfg_up_cycles > 8) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown after reset");
        if (reg_ack && reg_previous_ack)
          fail("reg_ack high in two cycles in a row");
        if (reg_ack && !reg_previous_req)
          fail("reg_ack without a request in the cycle before");
        if (!reg_ack && reg_rdata != 32'd0)
          fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
      reg_previous_ack = reg_ack;
      reg_previous_req = reg_req;
    end
  end

  // REGISTER PORT
  // Register inputs change and outputs are sampled at the falling edge of cfg_clk, where the
  // block's registered outputs have settled, so no access depends on the order of events at the
  // rising edge.
  task automatic register_access(input bit now, input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    if (!now) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n)
        return;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        @(negedge cfg_clk);
        done = cfg_rst_n;
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > 32) begin
        fail($sformatf("register access to %h not acknowledged", address));
        reg_req = 1'b0;
        return;
      end
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    register_access(1'b0, 1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write to %h did not complete", address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    register_access(1'b0, 1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic wait_loaded();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      register_read(REG_STATUS, status);
      if (status[2:0] == 3'b101)
        return;
    end
    fail($sformatf("STATUS stayed %b after a commit", status[2:0]));
  endtask

  task automatic configure(input logic [23:0] a, input logic [51:0] base);
    logic [31:0] low;
    logic [31:0] high;
    low = {base[31:12], 12'd0};
    high = {12'd0, base[51:32]};
    if (a[16]) begin
      low[11:0] = 12'($urandom);
      high[31:20] = 12'($urandom);
    end
    register_write(REG_DT_BASE_LO, low);
    register_write(REG_DT_BASE_HI, high);
    register_write(REG_CTRL, {31'd0, a[0]});
    register_write(REG_COMMIT, 32'd1);
    if (!a[1])
      wait_loaded();
    if (a[2])
      minimum_accepted = int'(a[15:8]);
  endtask

  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] walks;
    logic [31:0] faults;
    for (int poll = 0; poll < 40; poll++) begin
      repeat (8) @(posedge cfg_clk);
      register_read(REG_HIT_COUNT, hits);
      register_read(REG_WALK_COUNT, walks);
      register_read(REG_FAULT_COUNT, faults);
      if (faults == 32'(fault_count) && hits + walks == 32'(accepted_count - disabled_count)) begin
        $display("counters: %0d hits, %0d walks, %0d faults", hits, walks, faults);
        return;
      end
    end
    fail($sformatf("counters: %0d hits and %0d walks for %0d lookups, %0d faults for %0d fault responses",
                   hits, walks, accepted_count - disabled_count, faults, fault_count));
  endtask

  // Every request of the hit window must count as one hit and start no walk.
  task automatic check_hit_counts(input logic [31:0] hits_before, input logic [31:0] walks_before,
                                  input int count);
    logic [31:0] hits;
    logic [31:0] walks;
    for (int poll = 0; poll < 40; poll++) begin
      repeat (8) @(posedge cfg_clk);
      register_read(REG_HIT_COUNT, hits);
      register_read(REG_WALK_COUNT, walks);
      if (hits == hits_before + 32'(count) && walks == walks_before)
        return;
    end
    fail($sformatf("hit window of %0d requests: HIT_COUNT %0d to %0d, WALK_COUNT %0d to %0d", count,
                   hits_before, hits, walks_before, walks));
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (queue.size() != 0 || retry_queue.size() != 0 || offering || busy_count != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests still outstanding, %0d queued, after %0d cycles", busy_count,
                       queue.size() + retry_queue.size(), limit));
        for (int id = 0; id < 256; id++)
          if (busy[id])
            $display("  outstanding: ID %0d request %0d accepted at cycle %0d", id, busy_request[id], busy_cycle[id]);
        finish_run();
      end
    end
  endtask

  // RESETS
  task automatic core_reset(input logic [23:0] a, input logic [127:0] b);
    int           waited;
    logic [127:0] descriptor;
    if (b[32]) begin
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
      end while (!(axi_arvalid && !axi_arready) && waited < 20000);
      if (waited >= 20000)
        fail("no read address waited for axi_arready before the core reset");
    end
    @(posedge core_clk);
    #(core_period * real'(b[15:0]) / 65536.0);
    core_rst_n = 1'b0;
    core_reset_partners();
    repeat (int'(a)) @(posedge core_clk);
    @(posedge core_clk);
    #(core_period * real'(b[31:16]) / 65536.0);
    core_rst_n = 1'b1;

    // an access in the first cycle after the release
    offer(1'b1);
    if (b[33]) begin
      descriptor = '0;
      descriptor[3:0] = 4'd3;
      descriptor[47:32] = 16'($urandom);
      inv_queue.push_back(descriptor);
      inv_closes.push_back(patched);
      offer_descriptor(1'b1);
    end
  endtask

  task automatic cfg_reset(input logic [23:0] a, input logic [127:0] b);
    bit          access_done;
    logic [31:0] unused;
    bit          done;
    int          waited;
    access_done = 1'b1;
    if (b[32]) begin
      access_done = 1'b0;
      fork
        begin
          register_access(1'b0, 1'b1, REG_COMMIT, 32'd1, unused, done);
          access_done = 1'b1;
        end
      join_none
    end
    repeat ((b[55:48] == 8'd0) ? 1 : int'(b[55:48])) @(posedge cfg_clk);
    #(cfg_period * real'(b[15:0]) / 65536.0);
    cfg_rst_n = 1'b0;
    repeat (int'(a)) @(posedge cfg_clk);
    wait (access_done);
    @(posedge cfg_clk);
    #(cfg_period * real'(b[31:16]) / 65536.0);
    reg_req = 1'b0;
    cfg_rst_n = 1'b1;
    if (b[34]) begin
      register_access(1'b1, 1'b1, b[47:36], b[127:96], unused, done);
      if (!done)
        fail("register write presented in the first cycle after the cfg reset did not complete");
    end
  endtask

  // SEQUENCER
  task automatic run_commands();
    int           pc;
    logic [159:0] line;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [127:0] b;
    logic [31:0]  data;
    logic [31:0]  hits_before;
    logic [31:0]  walks_before;
    int           waited;
    pc = 0;
    forever begin
      line = cmd_lines[pc];
      pc++;
      op = line[159:152];
      a = line[151:128];
      b = line[127:0];
      case (op)
        OP_HEADER: begin
          fork
            begin
              #(real'(a) * 1000.0);
              fail($sformatf("watchdog: %0d us passed at command %0d", a, pc));
              finish_run();
            end
          join_none
        end
        OP_END: begin
          drain(200000);
          return;
        end
        OP_CONFIG:
          configure(a, b[51:0]);
        OP_REQS:
          for (int index = int'(b[31:0]); index < int'(b[63:32]); index++)
            queue.push_back(index);
        OP_DRAIN:
          drain(a == 0 ? 400000 : int'(a));
        OP_ISSUED: begin
          waited = 0;
          while (!accepted[int'(b[31:0])]) begin
            @(posedge core_clk);
            waited++;
            if (waited > 200000) begin
              fail($sformatf("request %0d never accepted", b[31:0]));
              finish_run();
            end
          end
        end
        OP_ANSWERED: begin
          waited = 0;
          for (int index = int'(b[31:0]); index < int'(b[63:32]); index++)
            while (!answered[index]) begin
              @(posedge core_clk);
              waited++;
              if (waited > int'(a)) begin
                fail($sformatf("request %0d not answered within %0d cycles", index, a));
                finish_run();
              end
            end
        end
        OP_MEM:
          u_memory.patch(b[115:64], b[63:0], b[121:120]);
        OP_VERSION:
          patched = int'(a);
        OP_INV: begin
          inv_queue.push_back(b);
          inv_closes.push_back(int'(a));
        end
        OP_CPL: begin
          waited = 0;
          while (inv_queue.size() != 0 || inv_offering || wait_tags.size() != 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > (a[22:0] == 0 ? 200000 : int'(a[22:0]))) begin
              if (!a[23]) begin
                fail("wait completion missing");
                finish_run();
              end
              break;
            end
          end
        end
        OP_DELAY:
          wait_core(int'(a));
        OP_KNOBS: begin
          knobs = b;
          u_memory.set_knobs(b);
        end
        OP_HOLD:
          u_memory.hold(b[51:0]);
        OP_WAITHELD: begin
          waited = 0;
          while (u_memory.held_count < int'(a)) begin
            @(posedge core_clk);
            waited++;
            if (waited > 20000) begin
              fail("the held read never arrived");
              finish_run();
            end
          end
        end
        OP_RELEASE:
          if (a == 0)
            u_memory.release_all();
          else
            u_memory.release_except(b[51:0]);
        OP_POISON:
          u_memory.set_poison(int'(a), b[39:0]);
        OP_REGW:
          register_write(a[11:0], b[31:0]);
        OP_REGR: begin
          register_read(a[11:0], data);
          if ((data & b[63:32]) != (b[31:0] & b[63:32]))
            fail($sformatf("register %h read %h, expected %h under mask %h", a[11:0], data, b[31:0],
                           b[63:32]));
        end
        OP_CORE_RESET:
          core_reset(a, b);
        OP_CFG_RESET:
          cfg_reset(a, b);
        OP_COUNTERS:
          check_counters();
        OP_MEASURE: begin
          logic [127:0] saved;
          saved = knobs;
          knobs = {8'd0, knobs[119:0]} & {72'd0, 16'hFFFF, 40'd0};
          u_memory.set_knobs(knobs);
          measure_first = int'(b[31:0]);
          measure_last = int'(b[63:32]);
          repeat (40) @(posedge cfg_clk);
          register_read(REG_HIT_COUNT, hits_before);
          register_read(REG_WALK_COUNT, walks_before);
          measure_window = int'(a);
          measure_start = -1;
          measure_count = 0;
          measure_latency = 0;
          measure_fastest = 1 << 30;
          measuring = 1'b1;
          for (int index = measure_first; index < measure_last; index++)
            queue.push_back(index);
          drain(400000);
          measuring = 1'b0;
          $display("FIGURE lookup_mps %0.1f", real'(measure_count) * 1000.0 / (real'(measure_window) * core_period));
          $display("FIGURE hit_latency_cycles %0d", measure_latency);
          check_hit_counts(hits_before, walks_before, measure_last - measure_first);
          // with hits only and the response port free, one lookup a cycle, each answered at edge 5
          if (measure_count != measure_window)
            fail($sformatf("%0d hits accepted in a window of %0d cycles", measure_count, measure_window));
          if (measure_fastest != 5 || measure_latency != 5)
            fail($sformatf("hit latency from %0d to %0d cycles, expected 5", measure_fastest, measure_latency));
          knobs = saved;
          u_memory.set_knobs(saved);
        end
        OP_READCOUNT: begin
          if (a == 0)
            u_memory.clear_counts();
          else if (u_memory.domain_reads != int'(b[15:0]) || u_memory.pte_reads != int'(b[31:16]))
            fail($sformatf("walk made %0d domain reads and %0d PTE reads, expected %0d and %0d",
                           u_memory.domain_reads, u_memory.pte_reads, b[15:0], b[31:16]));
          else
            $display("walk read count: %0d domain read, %0d PTE reads", u_memory.domain_reads, u_memory.pte_reads);
        end
        OP_NOACCEPT: begin
          no_accept_until = cycle + int'(a);
          wait_core(int'(a));
          if (!offering)
            fail("no request was offered while the core waited for a configuration");
        end
        OP_DTBASES:
          u_memory.set_dt_base(int'(a), b[51:0]);
        OP_WAITOUT: begin
          waited = 0;
          while (u_memory.outstanding_now() < int'(a)) begin
            @(posedge core_clk);
            waited++;
            if (waited > 20000) begin
              fail($sformatf("fewer than %0d reads ever outstanding", a));
              finish_run();
            end
          end
        end
        OP_NOCPL: begin
          no_completion_until = cycle + int'(a);
          wait_core(int'(a));
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_period = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the cfg clock runs at an odd offset from the core clock
    cfg_phase = 0.37 + 0.83 * real'(seed % 7);
    #(cfg_phase);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // A run that never reaches its own watchdog still ends.
  initial begin
    #5ms;
    fail("run did not finish within 5 ms");
    finish_run();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 10;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    knobs = '0;
    patched = 0;
    minimum_taken = 0;
    minimum_accepted = 0;
    offering = 1'b0;
    offer_index = 0;
    gap_left = 0;
    busy_count = 0;
    rsp_low_left = 0;
    no_accept_until = 0;
    accepted_count = 0;
    fault_count = 0;
    disabled_count = 0;
    response_count = 0;
    measuring = 1'b0;
    inv_offering = 1'b0;
    inv_gap_left = 0;
    inv_sent_nonwait = 0;
    inv_done_nonwait = 0;
    cpl_low_left = 0;
    no_completion_until = 0;
    completions = 0;
    core_up_cycles = 0;
    inv_ready_seen = 1'b0;
    cfg_up_cycles = 0;
    reg_previous_ack = 1'b0;
    reg_previous_req = 1'b0;
    for (int id = 0; id < 256; id++) begin
      busy[id] = 1'b0;
      busy_retry_first[id] = 1'b0;
    end
    for (int i = 0; i < REQ_LINES; i++) begin
      accepted[i] = 1'b0;
      answered[i] = 1'b0;
      retried[i] = 1'b0;
      retries[i] = 0;
      req_lines[i] = '0;
    end
    for (int i = 0; i < KEY_LINES; i++)
      key_lines[i] = '0;
    for (int i = 0; i < EXP_LINES; i++)
      exp_lines[i] = '0;
    for (int i = 0; i < CMD_LINES; i++)
      cmd_lines[i] = '0;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    iotlb_req_valid = 1'b0;
    iotlb_req_id = '0;
    iotlb_req_dev = '0;
    iotlb_req_dom = '0;
    iotlb_req_iova = '0;
    iotlb_req_acc = '0;
    iotlb_rsp_ready = 1'b0;
    inv_valid = 1'b0;
    inv_desc = '0;
    inv_cpl_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $readmemh({"tests/cases/", test_name, "_key.hex"}, key_lines);
    $readmemh({"tests/cases/", test_name, "_exp.hex"}, exp_lines);
    $readmemh({"tests/cases/", test_name, "_req.hex"}, req_lines);
    $readmemh({"tests/cases/", test_name, "_cmd.hex"}, cmd_lines);
    if (u_memory.load({"tests/cases/", test_name, "_mem.hex"}) == 0 || cmd_lines[0][159:152] != OP_HEADER) begin
      fail($sformatf("test %s: no test data in tests/cases", test_name));
      finish_run();
    end
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    repeat (12) @(posedge cfg_clk);
    #(cfg_period * 0.3);
    cfg_rst_n = 1'b1;
    #(core_period * 2.3);
    core_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    run_commands();
    wait_core(20);
    $display("%0d responses, %0d completions, %0d reads at most outstanding", response_count, completions,
             u_memory.max_outstanding);
    finish_run();
  end

endmodule
