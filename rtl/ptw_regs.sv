// Register file on cfg_clk with its configuration and counter crossings to core_clk.
module ptw_regs (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_rst_async_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         core_cfg_valid,
  output logic         core_cfg_en,
  output logic [51:12] core_cfg_dt_base,
  input  logic         core_cnt_hit,
  input  logic         core_cnt_walk,
  input  logic         core_cnt_fault
);

  localparam logic [9:0] WordCtrl       = 10'h000;
  localparam logic [9:0] WordDtBaseLo   = 10'h001;
  localparam logic [9:0] WordDtBaseHi   = 10'h002;
  localparam logic [9:0] WordCommit     = 10'h003;
  localparam logic [9:0] WordStatus     = 10'h004;
  localparam logic [9:0] WordHitCount   = 10'h008;
  localparam logic [9:0] WordWalkCount  = 10'h009;
  localparam logic [9:0] WordFaultCount = 10'h00A;

  // Core cycles between a core reset and the first snapshot, as a power of two
  localparam int SettleBits = 6;

  // CFG DOMAIN

  logic         cfg_reg_ack;
  logic [31:0]  cfg_reg_rdata;
  logic [31:0]  cfg_read_data;
  logic [9:0]   cfg_word;
  logic         cfg_write;
  logic         cfg_commit;

  logic         cfg_ctrl_en;
  logic [51:12] cfg_dt_base;
  logic         cfg_committed;
  logic         cfg_commit_en;
  logic [51:12] cfg_commit_dt_base;

  logic         cfg_send_pending;      // a committed set waits for the crossing
  logic         cfg_send_req;
  logic         cfg_send_ack;          // core acknowledge, synchronized
  logic         cfg_send_start;
  logic         cfg_send_busy;
  logic         cfg_send_en;
  logic [51:12] cfg_send_dt_base;
  logic         cfg_core_loaded;       // core_cfg_valid, synchronized

  logic         cfg_snap_req;          // core snapshot request, synchronized
  logic         cfg_snap_seen;
  logic [31:0]  cfg_hit_count;
  logic [31:0]  cfg_walk_count;
  logic [31:0]  cfg_fault_count;

  // CORE DOMAIN

  logic                  core_load_req;     // cfg send request, synchronized
  logic                  core_load_seen;
  logic                  core_load;

  logic [31:0]           core_hit_count;
  logic [31:0]           core_walk_count;
  logic [31:0]           core_fault_count;

  logic [SettleBits-1:0] core_snap_settle;
  logic                  core_snap_settled;
  logic                  core_snap_req;
  logic                  core_snap_ack;     // cfg snapshot acknowledge, synchronized
  logic                  core_snap_start;
  logic [31:0]           core_snap_hit;
  logic [31:0]           core_snap_walk;
  logic [31:0]           core_snap_fault;

  // REGISTER PORT

  assign cfg_word = reg_addr[11:2];
  assign cfg_write = reg_req && cfg_reg_ack && reg_we;
  assign cfg_commit = cfg_write && cfg_word == WordCommit && reg_wdata[0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reg_ack <= 1'b0;
      cfg_reg_rdata <= '0;
    end else begin
      cfg_reg_ack <= reg_req && !cfg_reg_ack;
      cfg_reg_rdata <= (reg_req && !cfg_reg_ack && !reg_we) ? cfg_read_data : '0;
    end
  end

  assign reg_ack = cfg_reg_ack && cfg_rst_async_n;
  assign reg_rdata = cfg_reg_rdata;

  // Read data
  always_comb begin
    cfg_read_data = '0;
    case (cfg_word)
      WordCtrl:       cfg_read_data[0] = cfg_ctrl_en;
      WordDtBaseLo:   cfg_read_data[31:12] = cfg_dt_base[31:12];
      WordDtBaseHi:   cfg_read_data[19:0] = cfg_dt_base[51:32];
      WordStatus:     cfg_read_data[2:0] = {cfg_core_loaded, cfg_send_busy, cfg_committed};
      WordHitCount:   cfg_read_data = cfg_hit_count;
      WordWalkCount:  cfg_read_data = cfg_walk_count;
      WordFaultCount: cfg_read_data = cfg_fault_count;
      default:        cfg_read_data = '0;
    endcase
  end

  // Control registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ctrl_en <= 1'b0;
      cfg_dt_base <= '0;
    end else if (cfg_write) begin
      case (cfg_word)
        WordCtrl:     cfg_ctrl_en <= reg_wdata[0];
        WordDtBaseLo: cfg_dt_base[31:12] <= reg_wdata[31:12];
        WordDtBaseHi: cfg_dt_base[51:32] <= reg_wdata[19:0];
        default:      ;
      endcase
    end
  end

  // Committed set
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_committed <= 1'b0;
      cfg_commit_en <= 1'b0;
      cfg_commit_dt_base <= '0;
    end else if (cfg_commit) begin
      cfg_committed <= 1'b1;
      cfg_commit_en <= cfg_ctrl_en;
      cfg_commit_dt_base <= cfg_dt_base;
    end
  end

  // CONFIGURATION CROSSING, CFG SIDE

  // A core without a configuration gets the last committed set again.
  assign cfg_send_start = cfg_rst_n && !cfg_send_req && !cfg_send_ack &&
                          (cfg_send_pending || (cfg_committed && !cfg_core_loaded));
  assign cfg_send_busy = cfg_send_req || cfg_send_ack || cfg_send_pending;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_send_pending <= 1'b0;
      cfg_send_req <= 1'b0;
    end else begin
      cfg_send_pending <= cfg_commit || (cfg_send_pending && !cfg_send_start);
      if (cfg_send_start) begin
        cfg_send_req <= 1'b1;
      end else if (cfg_send_ack) begin
        cfg_send_req <= 1'b0;
      end
    end
  end

  // The send bus has no reset. A cfg reset then cannot change a word that the core side is still loading
  // from a request cut short by that reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_send_start) begin
      cfg_send_en <= cfg_commit_en;
      cfg_send_dt_base <= cfg_commit_dt_base;
    end
  end

  ptw_sync #(
    .WIDTH (3)
  ) u_cfg_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     ({core_load_seen, core_cfg_valid, core_snap_req}),
    .q     ({cfg_send_ack, cfg_core_loaded, cfg_snap_req})
  );

  // COUNTER CROSSING, CFG SIDE

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_snap_seen <= 1'b0;
      cfg_hit_count <= '0;
      cfg_walk_count <= '0;
      cfg_fault_count <= '0;
    end else begin
      cfg_snap_seen <= cfg_snap_req;
      if (cfg_snap_req && !cfg_snap_seen) begin
        cfg_hit_count <= core_snap_hit;
        cfg_walk_count <= core_snap_walk;
        cfg_fault_count <= core_snap_fault;
      end
    end
  end

  // CONFIGURATION CROSSING, CORE SIDE

  ptw_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({cfg_send_req, cfg_snap_seen}),
    .q     ({core_load_req, core_snap_ack})
  );

  // The edge register doubles as the acknowledge. It resets low, so a request still high after a core reset loads again.
  assign core_load = core_load_req && !core_load_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_load_seen <= 1'b0;
      core_cfg_valid <= 1'b0;
      core_cfg_en <= 1'b0;
      core_cfg_dt_base <= '0;
    end else begin
      core_load_seen <= core_load_req;
      if (core_load) begin
        core_cfg_valid <= 1'b1;
        core_cfg_en <= cfg_send_en;
        core_cfg_dt_base <= cfg_send_dt_base;
      end
    end
  end

  // COUNTER CROSSING, CORE SIDE

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_hit_count <= '0;
      core_walk_count <= '0;
      core_fault_count <= '0;
    end else begin
      core_hit_count <= core_hit_count + 32'(core_cnt_hit);
      core_walk_count <= core_walk_count + 32'(core_cnt_walk);
      core_fault_count <= core_fault_count + 32'(core_cnt_fault);
    end
  end

  // A core reset can cut a request that the cfg side has already sampled and will load two cfg cycles later.
  // The first snapshot after the reset waits 64 core cycles (eight cfg cycles), so that load and its
  // acknowledge are over before the snapshot bus changes.
  assign core_snap_settled = &core_snap_settle;
  assign core_snap_start = core_rst_n && core_snap_settled && !core_snap_req && !core_snap_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_snap_settle <= '0;
      core_snap_req <= 1'b0;
    end else begin
      if (!core_snap_settled) begin
        core_snap_settle <= core_snap_settle + 1'b1;
      end
      if (core_snap_start) begin
        core_snap_req <= 1'b1;
      end else if (core_snap_ack) begin
        core_snap_req <= 1'b0;
      end
    end
  end

  // The snapshot bus has no reset, for the same reason as the send bus.
  always_ff @(posedge core_clk) begin
    if (core_snap_start) begin
      core_snap_hit <= core_hit_count;
      core_snap_walk <= core_walk_count;
      core_snap_fault <= core_fault_count;
    end
  end

endmodule
