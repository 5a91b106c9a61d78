module ptw_walk_rules #(
  parameter int CONTEXTS = 16
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [CONTEXTS-1:0][2:0]      state,
  input logic [CONTEXTS-1:0][2:0]      cause,
  input logic                          fill_free,
  input logic                          fill_done,
  input logic [4:0]                    fill_done_ctx
);

  // context states of ptw_walk
  localparam logic [2:0] S_S2 = 3'd3;
  localparam logic [2:0] S_HOST = 3'd4;
  localparam logic [2:0] S_GUEST = 3'd5;
  localparam logic [2:0] S_DONE = 3'd6;
  localparam logic [2:0] S_FILL = 3'd7;

  // GUEST-PHYSICAL MATCH WINDOW
  // A host walk starts at the stage-2 walk-cache lookup, hit or miss, and that state lasts about two
  // cycles, too short for a descriptor from the ports to be aimed at it.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic host_walk;
    logic finished;

    assign host_walk = (state[c] == S_S2) | (state[c] == S_HOST) | (state[c] == S_GUEST);
    assign finished = (state[c] == S_DONE) & (cause[c] == 3'd0);

    always @(posedge clk) begin
      if (rst_n && g_ctx[c].gpa_exposed !== (host_walk | finished)) begin
        $display("ERROR %0t ps: guest-physical window rule broken: context %0d in state %0d has its window %s, but a page matches from the start of its host walk (stage-2 lookup) until its guest read returns, and a finished translation until it answers",
                 $time, c, state[c], g_ctx[c].gpa_exposed ? "open" : "closed");
        $display("BENCH FAIL");
        $finish(0);
      end
    end

    // END OF A FINISHED WALK
    // The fill that a context waits on must be over, written, found cached or dropped, when the
    // context leaves its fill state. A walk that ended early only lets a second miss start a walk,
    // which the ports allow.
    always @(posedge clk) begin
      if (rst_n && state[c] == S_FILL && fill_done && fill_done_ctx == 5'(c) && !fill_free) begin
        $display("ERROR %0t ps: live walk rule broken: context %0d left its fill state while its fill was still pending, but a finished walk stays live until its fill is written, found cached or dropped",
                 $time, c);
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  end

endmodule

bind ptw_walk ptw_walk_rules #(.CONTEXTS(NUM_CONTEXTS)) u_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .state         (all_state),
  .cause         (all_cause),
  .fill_free     (fill_free),
  .fill_done     (fill_done),
  .fill_done_ctx (fill_done_ctx)
);

module ptw_regs_rules (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         core_snap_req,
  input logic [95:0]  core_snap,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         cfg_send_req,
  input logic [40:0]  cfg_send
);

  // HELD BUSES
  // A crossing bus is loaded at the edge at which its request rises and must not change while the
  // request is high. Simulation has no metastability, so a bus that changes while the other clock
  // samples it still passes a value, and only this check sees it.
  bit           core_held;
  logic [95:0]  core_last;
  bit           cfg_held;
  logic [40:0]  cfg_last;

  always @(posedge core_clk) begin
    if (core_rst_n && core_held && core_snap_req && core_snap !== core_last) begin
      $display("ERROR %0t ps: held bus rule broken: the counter snapshot changed from %h to %h while its request was high",
               $time, core_last, core_snap);
      $display("BENCH FAIL");
      $finish(0);
    end
    core_held = core_rst_n && core_snap_req;
    core_last = core_snap;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_held && cfg_send_req && cfg_send !== cfg_last) begin
      $display("ERROR %0t ps: held bus rule broken: the configuration send bus changed from %h to %h while its request was high",
               $time, cfg_last, cfg_send);
      $display("BENCH FAIL");
      $finish(0);
    end
    cfg_held = cfg_rst_n && cfg_send_req;
    cfg_last = cfg_send;
  end

endmodule

bind ptw_regs ptw_regs_rules u_rules (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .core_snap_req (core_snap_req),
  .core_snap     ({core_snap_hit, core_snap_walk, core_snap_fault}),
  .cfg_clk       (cfg_clk),
  .cfg_rst_n     (cfg_rst_n),
  .cfg_send_req  (cfg_send_req),
  .cfg_send      ({cfg_send_en, cfg_send_dt_base})
);
