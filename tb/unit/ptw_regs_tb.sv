// Unit testbench of the register file and its clock-domain crossings.
`timescale 1ns / 100fs

module ptw_regs_tb;

  localparam logic [11:0] AddrCtrl       = 12'h000;
  localparam logic [11:0] AddrDtBaseLo   = 12'h004;
  localparam logic [11:0] AddrDtBaseHi   = 12'h008;
  localparam logic [11:0] AddrCommit     = 12'h00C;
  localparam logic [11:0] AddrStatus     = 12'h010;
  localparam logic [11:0] AddrHitCount   = 12'h020;
  localparam logic [11:0] AddrWalkCount  = 12'h024;
  localparam logic [11:0] AddrFaultCount = 12'h028;

  localparam logic [31:0] StatusCommitted = 32'h1;
  localparam logic [31:0] StatusBusy      = 32'h2;
  localparam logic [31:0] StatusLoaded    = 32'h4;

  // CLOCKS AND RESETS

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_in_n = 1'b0;
  logic core_rst_in_n = 1'b0;
  logic cfg_rst_n;
  logic cfg_rst_async_n;
  logic core_rst_n;
  logic core_rst_async_n;

  always #5 cfg_clk = ~cfg_clk;

  // core_clk runs 1 ps fast, so its phase to cfg_clk drifts through the run.
  initial begin
    #0.37;
    forever #0.6245 core_clk = ~core_clk;
  end

  ptw_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_in_n),
    .test_mode   (1'b0),
    .rst_async_n (cfg_rst_async_n),
    .rst_n       (cfg_rst_n)
  );

  ptw_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_in_n),
    .test_mode   (1'b0),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_rst_n)
  );

  // DUT

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         core_cfg_valid;
  logic         core_cfg_en;
  logic [51:12] core_cfg_dt_base;
  logic         core_cnt_hit = 1'b0;
  logic         core_cnt_walk = 1'b0;
  logic         core_cnt_fault = 1'b0;

  ptw_regs dut (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_rst_async_n  (cfg_rst_async_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_cfg_valid   (core_cfg_valid),
    .core_cfg_en      (core_cfg_en),
    .core_cfg_dt_base (core_cfg_dt_base),
    .core_cnt_hit     (core_cnt_hit),
    .core_cnt_walk    (core_cnt_walk),
    .core_cnt_fault   (core_cnt_fault)
  );

  // RESULTS

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  function automatic void fail(input string what);
    failed++;
    $display("FAIL at %0.1f ns: %s", $realtime, what);
  endfunction

  initial begin
    #1ms;
    fail("watchdog expired");
    $fatal(1, "ptw_regs_tb: watchdog expired");
  end

  // REGISTER PORT MONITOR

  logic ack_before = 1'b0;

  always @(negedge cfg_clk) begin
    if (reg_ack && ack_before) fail("reg_ack high in two consecutive cycles");
    if (!reg_ack && cfg_rst_async_n && reg_rdata != '0) fail("reg_rdata not zero outside an ack cycle");
    if (!cfg_rst_async_n && reg_ack) fail("reg_ack high during cfg reset");
    ack_before = reg_ack;
  end

  // CORE CONFIGURATION MONITOR

  logic [40:0] committed_sets [$];   // every set committed so far, as {en, dt_base}
  logic [40:0] core_loads [$];       // every set the core loaded, in order
  logic        valid_before = 1'b0;
  logic [40:0] core_before = '0;

  function automatic bit was_committed(input logic [40:0] set);
    foreach (committed_sets[index]) begin
      if (committed_sets[index] == set) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (core_cfg_valid) begin
      if (!valid_before || {core_cfg_en, core_cfg_dt_base} != core_before) begin
        core_loads.push_back({core_cfg_en, core_cfg_dt_base});
        if (!was_committed({core_cfg_en, core_cfg_dt_base})) begin
          fail($sformatf("core loaded a set never committed: en %0b dt_base 0x%010x", core_cfg_en, core_cfg_dt_base));
        end
      end
    end else begin
      if (core_cfg_en || core_cfg_dt_base != '0) fail("core holds a configuration while not valid");
      if (valid_before && core_rst_n) fail("core_cfg_valid fell without a core reset");
    end
    valid_before = core_cfg_valid;
    core_before = {core_cfg_en, core_cfg_dt_base};
  end

  // CROSSING BUS MONITORS

  // A bus must not change while its transfer is open, nor after the first synchronizer stage of the
  // receiving side has taken the request that loads it. Changes are found by sampling on the falling
  // edge, and are dated to the last rising edge of the sending clock.
  logic        send_open_before = 1'b0;
  logic [40:0] send_bus_before = '0;
  logic        snap_open_before = 1'b0;
  logic [95:0] snap_bus_before = '0;
  realtime     cfg_edge = 0.0;
  realtime     core_edge = 0.0;
  realtime     send_bus_changed = 0.0;
  realtime     snap_bus_changed = 0.0;
  realtime     send_req_taken = 0.0;
  realtime     snap_req_taken = 0.0;

  always @(posedge cfg_clk) cfg_edge = $realtime;
  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge dut.u_core_sync.sync_stage[0][1]) send_req_taken = $realtime;
  always @(posedge dut.u_cfg_sync.sync_stage[0][0]) snap_req_taken = $realtime;

  always @(negedge cfg_clk) begin
    if ({dut.cfg_send_en, dut.cfg_send_dt_base} != send_bus_before) begin
      send_bus_changed = cfg_edge;
      if (send_open_before && (dut.cfg_send_req || dut.cfg_send_ack)) fail("send bus changed while its transfer was open");
    end
    send_open_before = dut.cfg_send_req || dut.cfg_send_ack;
    send_bus_before = {dut.cfg_send_en, dut.cfg_send_dt_base};
  end

  always @(negedge core_clk) begin
    if ({dut.core_snap_hit, dut.core_snap_walk, dut.core_snap_fault} != snap_bus_before) begin
      snap_bus_changed = core_edge;
      if (snap_open_before && (dut.core_snap_req || dut.core_snap_ack)) fail("snapshot bus changed while its transfer was open");
    end
    snap_open_before = dut.core_snap_req || dut.core_snap_ack;
    snap_bus_before = {dut.core_snap_hit, dut.core_snap_walk, dut.core_snap_fault};
  end

  always @(posedge core_clk) begin
    if (core_rst_n && dut.core_load &&
        ({dut.cfg_send_en, dut.cfg_send_dt_base} != send_bus_before ? cfg_edge : send_bus_changed) >= send_req_taken) begin
      fail("core loaded a send bus that changed after its request was taken");
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && dut.cfg_snap_req && !dut.cfg_snap_seen &&
        ({dut.core_snap_hit, dut.core_snap_walk, dut.core_snap_fault} != snap_bus_before ? core_edge : snap_bus_changed) >= snap_req_taken) begin
      fail("cfg side loaded a snapshot bus that changed after its request was taken");
    end
  end

  // COUNTER MODEL

  logic        pulses_on = 1'b0;
  logic [31:0] hit_expected = '0;
  logic [31:0] walk_expected = '0;
  logic [31:0] fault_expected = '0;
  bit          counts_held [logic [95:0]];   // every triple the core counters held
  logic [95:0] copy_before = '0;

  always @(negedge core_clk) begin
    core_cnt_hit = pulses_on && $urandom_range(0, 2) == 0;
    core_cnt_walk = pulses_on && $urandom_range(0, 6) == 0;
    core_cnt_fault = pulses_on && $urandom_range(0, 30) == 0;
    if (!$isunknown({dut.core_hit_count, dut.core_walk_count, dut.core_fault_count})) begin
      counts_held[{dut.core_hit_count, dut.core_walk_count, dut.core_fault_count}] = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_expected <= '0;
      walk_expected <= '0;
      fault_expected <= '0;
    end else begin
      hit_expected <= hit_expected + 32'(core_cnt_hit);
      walk_expected <= walk_expected + 32'(core_cnt_walk);
      fault_expected <= fault_expected + 32'(core_cnt_fault);
    end
  end

  // A copy is either the cfg reset value or a triple that the core held at one moment.
  always @(negedge cfg_clk) begin
    logic [95:0] copy;
    copy = {dut.cfg_hit_count, dut.cfg_walk_count, dut.cfg_fault_count};
    if (copy != copy_before && copy != '0 && !counts_held.exists(copy)) begin
      fail($sformatf("counter copies 0x%024x were never held by the core", copy));
    end
    copy_before = copy;
  end

  // REGISTER ACCESS

  logic         shadow_en = 1'b0;
  logic [51:12] shadow_dt_base = '0;
  int           writes_since_reset = 0;

  // Called after a rising cfg_clk edge, returns 1 ns after the edge that completes the transfer.
  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    check(reg_ack, $sformatf("ack one cycle after the request to 0x%03x", addr));
    rdata = reg_rdata;
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
    writes_since_reset++;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_access(1'b0, addr, '0, data);
    check(data == value, $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", addr, data, value));
  endtask

  task automatic program_set(input logic en, input logic [51:12] dt_base);
    write_reg(AddrCtrl, {31'h0, en});
    write_reg(AddrDtBaseLo, {dt_base[31:12], 12'h0});
    write_reg(AddrDtBaseHi, {12'h0, dt_base[51:32]});
    shadow_en = en;
    shadow_dt_base = dt_base;
  endtask

  task automatic commit_set();
    committed_sets.push_back({shadow_en, shadow_dt_base});
    write_reg(AddrCommit, 32'h1);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #1;
  endtask

  // Polls STATUS until the transfer is over and the core holds a set.
  task automatic wait_loaded();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_access(1'b0, AddrStatus, '0, status);
      polls++;
    end while ((status & (StatusBusy | StatusLoaded)) != StatusLoaded && polls < 50);
    check((status & (StatusBusy | StatusLoaded)) == StatusLoaded, $sformatf("transfer ended with STATUS 0x%0x", status));
  endtask

  task automatic wait_core_valid(input logic value);
    int cycles = 0;
    while (core_cfg_valid !== value && cycles < 100) begin
      wait_cycles(1);
      cycles++;
    end
    check(core_cfg_valid === value, $sformatf("core_cfg_valid reached %0b", value));
  endtask

  task automatic expect_core(input logic en, input logic [51:12] dt_base, input string when);
    check(core_cfg_valid && core_cfg_en == en && core_cfg_dt_base == dt_base,
          $sformatf("%s: core holds valid %0b en %0b dt_base 0x%010x, expected en %0b dt_base 0x%010x",
                    when, core_cfg_valid, core_cfg_en, core_cfg_dt_base, en, dt_base));
  endtask

  task automatic expect_counts();
    expect_reg(AddrHitCount, hit_expected);
    expect_reg(AddrWalkCount, walk_expected);
    expect_reg(AddrFaultCount, fault_expected);
  endtask

  // Raises a write, asserts the raw cfg reset inside its ack cycle and checks the first access after the reset.
  task automatic cfg_reset_during_write(input logic [11:0] addr, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge cfg_clk);
    #3.7;
    cfg_rst_in_n = 1'b0;
    shadow_en = 1'b0;
    shadow_dt_base = '0;
    writes_since_reset = 0;
    repeat (3) @(posedge cfg_clk);
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    #2.3;
    cfg_rst_in_n = 1'b1;
    @(posedge cfg_rst_n);
    #1;
    check(!dut.cfg_reg_ack, "no ack pending when the cfg reset ends");
    expect_reg(AddrHitCount, 32'h0);
  endtask

  task automatic core_reset_pulse(input int cycles);
    #0.83;
    core_rst_in_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.29;
    core_rst_in_n = 1'b1;
  endtask

  // SEQUENCE

  initial begin
    logic [51:12] set_a;
    logic [51:12] set_b;
    logic [51:12] set_c;
    logic [51:12] set_d;
    int           loads_before;

    set_a = 40'h12345_6789A;
    set_b = 40'hFEDCB_A9876;
    set_c = 40'h00000_00001;
    set_d = 40'h80000_00000;

    // Power-on reset, released in the two domains at unrelated times
    wait_cycles(4);
    core_rst_in_n = 1'b1;
    #3.3;
    cfg_rst_in_n = 1'b1;
    wait (cfg_rst_n && core_rst_n);
    wait_cycles(2);

    // RESET VALUES
    expect_reg(AddrCtrl, 32'h0);
    expect_reg(AddrDtBaseLo, 32'h0);
    expect_reg(AddrDtBaseHi, 32'h0);
    expect_reg(AddrCommit, 32'h0);
    expect_reg(AddrStatus, 32'h0);
    expect_reg(AddrHitCount, 32'h0);
    expect_reg(AddrWalkCount, 32'h0);
    expect_reg(AddrFaultCount, 32'h0);
    check(!core_cfg_valid && !core_cfg_en && core_cfg_dt_base == '0, "core configuration cleared after reset");

    // READ AND WRITE
    write_reg(AddrCtrl, 32'hFFFF_FFFF);
    expect_reg(AddrCtrl, 32'h1);
    write_reg(AddrDtBaseLo, 32'hFFFF_FFFF);
    expect_reg(AddrDtBaseLo, 32'hFFFF_F000);
    write_reg(AddrDtBaseHi, 32'hFFFF_FFFF);
    expect_reg(AddrDtBaseHi, 32'h000F_FFFF);
    write_reg(AddrCtrl, 32'hFFFF_FFFE);
    expect_reg(AddrCtrl, 32'h0);
    write_reg(AddrDtBaseLo | 12'h3, 32'h1234_5ABC);
    expect_reg(AddrDtBaseLo, 32'h1234_5000);
    write_reg(AddrDtBaseHi, 32'hABC0_6789);
    expect_reg(AddrDtBaseHi | 12'h2, 32'h0000_6789);
    write_reg(AddrStatus, 32'hFFFF_FFFF);
    write_reg(AddrHitCount, 32'hFFFF_FFFF);
    write_reg(AddrWalkCount, 32'hFFFF_FFFF);
    write_reg(AddrFaultCount, 32'hFFFF_FFFF);
    write_reg(12'h014, 32'hFFFF_FFFF);
    write_reg(12'h400, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    write_reg(AddrCommit, 32'hFFFF_FFFE);
    expect_reg(AddrStatus, 32'h0);
    expect_reg(AddrHitCount, 32'h0);
    expect_reg(AddrWalkCount, 32'h0);
    expect_reg(AddrFaultCount, 32'h0);
    expect_reg(12'h014, 32'h0);
    expect_reg(12'h01C, 32'h0);
    expect_reg(12'h02C, 32'h0);
    expect_reg(12'h400, 32'h0);
    expect_reg(12'hFFC, 32'h0);
    expect_reg(AddrCtrl, 32'h0);
    expect_reg(AddrDtBaseLo, 32'h1234_5000);
    expect_reg(AddrDtBaseHi, 32'h0000_6789);

    // NOTHING BEFORE COMMIT
    wait_cycles(40);
    check(!core_cfg_valid && core_loads.size() == 0, "nothing reaches the core before a commit");

    // COMMIT LOADS THE CORE
    pulses_on = 1'b1;
    program_set(1'b1, set_a);
    commit_set();
    expect_reg(AddrStatus, StatusCommitted | StatusBusy);
    wait_loaded();
    expect_core(1'b1, set_a, "after the first commit");
    expect_reg(AddrStatus, StatusCommitted | StatusLoaded);

    // WRITES WITHOUT COMMIT
    program_set(1'b0, set_b);
    wait_cycles(30);
    expect_core(1'b1, set_a, "after writes without a commit");
    expect_reg(AddrCtrl, 32'h0);
    expect_reg(AddrDtBaseLo, {set_b[31:12], 12'h0});

    // COMMITS WHILE A TRANSFER IS OPEN
    // The core is held in reset, so the resend of set A stays open while B, C and D are committed.
    loads_before = core_loads.size();
    core_rst_in_n = 1'b0;
    wait_cycles(6);
    expect_reg(AddrStatus, StatusCommitted | StatusBusy);
    program_set(1'b0, set_b);
    commit_set();
    program_set(1'b1, set_c);
    commit_set();
    program_set(1'b0, set_d);
    commit_set();
    expect_reg(AddrStatus, StatusCommitted | StatusBusy);
    core_rst_in_n = 1'b1;
    wait_loaded();
    expect_core(1'b0, set_d, "after commits during an open transfer");
    check(core_loads.size() == loads_before + 2 && core_loads[loads_before] == {1'b1, set_a},
          $sformatf("only the open set and the newest commit were loaded (%0d loads)", core_loads.size() - loads_before));

    // CFG RESET AFTER AN ODD NUMBER OF WRITES
    if (writes_since_reset % 2 == 0) write_reg(AddrCtrl, 32'h1);
    check(writes_since_reset % 2 == 1, "odd number of writes before the cfg reset");
    wait_cycles(20);
    loads_before = core_loads.size();
    cfg_reset_during_write(AddrDtBaseLo, 32'h5555_5000);
    write_reg(AddrCtrl, 32'h1);
    expect_reg(AddrCtrl, 32'h1);
    expect_reg(AddrDtBaseLo, 32'h0);
    expect_reg(AddrDtBaseHi, 32'h0);
    expect_reg(AddrStatus, StatusLoaded);
    wait_cycles(40);
    expect_core(1'b0, set_d, "after a cfg reset that followed an odd number of writes");
    check(core_loads.size() == loads_before, "no load after the cfg reset");

    // CFG RESET AFTER AN EVEN NUMBER OF WRITES
    program_set(1'b1, set_b);
    commit_set();
    wait_loaded();
    expect_core(1'b1, set_b, "after a commit following the cfg reset");
    if (writes_since_reset % 2 == 1) write_reg(AddrDtBaseHi, 32'h0);
    check(writes_since_reset % 2 == 0, "even number of writes before the cfg reset");
    wait_cycles(20);
    loads_before = core_loads.size();
    cfg_reset_during_write(AddrCommit, 32'h1);
    expect_reg(AddrStatus, StatusLoaded);
    wait_cycles(40);
    expect_core(1'b1, set_b, "after a cfg reset that followed an even number of writes");
    check(core_loads.size() == loads_before, "no load after the cfg reset");

    // CORE RESET WITH NOTHING COMMITTED
    core_reset_pulse(5);
    wait_core_valid(1'b0);
    check(!core_cfg_en && core_cfg_dt_base == '0, "core reset clears the configuration");
    wait_cycles(60);
    check(!core_cfg_valid, "no resend without a commit since the cfg reset");
    expect_reg(AddrStatus, 32'h0);
    program_set(1'b1, set_c);
    commit_set();
    wait_loaded();
    expect_core(1'b1, set_c, "after a commit that follows a core reset");

    // CORE RESET ALONE
    loads_before = core_loads.size();
    program_set(1'b0, set_a);
    core_reset_pulse(3);
    wait_core_valid(1'b0);
    check(!core_cfg_en && core_cfg_dt_base == '0, "core reset clears the configuration");
    wait_core_valid(1'b1);
    expect_core(1'b1, set_c, "after the resend");
    check(core_loads.size() == loads_before + 1, "one load by the resend");
    wait_loaded();

    // COUNTERS ARRIVE
    wait_cycles(100);
    pulses_on = 1'b0;
    wait_cycles(20);
    check(hit_expected != 0 && walk_expected != 0 && fault_expected != 0, "every counter saw pulses");
    expect_counts();

    // RESETS DURING TRANSFERS
    pulses_on = 1'b1;
    for (int round = 0; round < 90; round++) begin
      program_set(round[0], {set_a[51:20], round[7:0]});
      commit_set();
      wait_cycles($urandom_range(0, 4));
      case (round % 3)
        0: core_reset_pulse($urandom_range(0, 1) == 0 ? 1 : $urandom_range(2, 40));
        1: begin
          #(0.1 + $urandom_range(0, 99) * 0.1);
          cfg_rst_in_n = 1'b0;
          wait_cycles($urandom_range(1, 4));
          cfg_rst_in_n = 1'b1;
        end
        default: begin
          #(0.1 + $urandom_range(0, 99) * 0.1);
          cfg_rst_in_n = 1'b0;
          core_reset_pulse($urandom_range(1, 40));
          #(0.01 + $urandom_range(0, 99) * 0.01);
          cfg_rst_in_n = 1'b1;
        end
      endcase
      wait (cfg_rst_async_n && cfg_rst_n && core_rst_async_n && core_rst_n);
      wait_cycles($urandom_range(1, 30));
    end
    shadow_en = 1'b0;
    shadow_dt_base = 40'h0F0F0_0F0F0;
    program_set(shadow_en, shadow_dt_base);
    commit_set();
    wait_loaded();
    expect_core(shadow_en, shadow_dt_base, "after the reset rounds");
    pulses_on = 1'b0;
    wait_cycles(20);
    expect_counts();

    $display("ptw_regs_tb: ended at %0.1f ns", $realtime);
    $display("ptw_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ptw_regs_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
