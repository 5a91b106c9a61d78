// Nested page-table walker with its splinter cache and walk caches.
module ptw
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 23
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // IOTLB REQUEST AND RESPONSE
  input  logic         iotlb_req_valid,
  output logic         iotlb_req_ready,
  input  logic [7:0]   iotlb_req_id,
  input  logic [15:0]  iotlb_req_dev,
  input  logic [15:0]  iotlb_req_dom,
  input  logic [47:0]  iotlb_req_iova,
  input  logic [2:0]   iotlb_req_acc,
  output logic         iotlb_rsp_valid,
  input  logic         iotlb_rsp_ready,
  output logic [7:0]   iotlb_rsp_id,
  output logic [39:0]  iotlb_rsp_frame,
  output logic [1:0]   iotlb_rsp_size,
  output logic [2:0]   iotlb_rsp_perm,
  output logic         iotlb_rsp_fault,
  output logic [3:0]   iotlb_rsp_cause,

  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [51:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // INVALIDATION QUEUE AND WAIT COMPLETION
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [127:0] inv_desc,
  output logic         inv_cpl_valid,
  input  logic         inv_cpl_ready,
  output logic [15:0]  inv_cpl_tag,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN AND TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int N = NUM_CONTEXTS;

  // RESETS AND CONFIGURATION
  logic         clk;
  logic         rst_n;
  logic         rst_async_n;
  logic         cfg_rst_sync_n;
  logic         cfg_rst_async_n;
  logic         cfg_valid;
  logic         cfg_en;
  logic [51:12] cfg_dt_base;
  logic         cnt_hit;
  logic         cnt_walk;
  logic         cnt_fault;

  assign clk = core_clk;

  ptw_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_n       (rst_n)
  );

  ptw_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (cfg_rst_async_n),
    .rst_n       (cfg_rst_sync_n)
  );

  ptw_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_sync_n),
    .cfg_rst_async_n  (cfg_rst_async_n),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_cfg_valid   (cfg_valid),
    .core_cfg_en      (cfg_en),
    .core_cfg_dt_base (cfg_dt_base),
    .core_cnt_hit     (cnt_hit),
    .core_cnt_walk    (cnt_walk),
    .core_cnt_fault   (cnt_fault)
  );

  // INTAKE
  logic         new_valid;
  logic         new_grant;
  logic [7:0]   new_id;
  logic [15:0]  new_dom;
  logic [47:12] new_iova;
  logic [2:0]   new_acc;
  logic [3:0]   rsp_used;
  logic [3:0]   rsp_total;
  logic         rsp_taken;
  logic [3:0]   miss_used;
  logic         replay_ok;
  logic         finish_ok;
  logic         hit_release;
  logic         resolve_valid;
  logic         finish_valid;

  // lookup answers and misses
  logic         hit_valid;
  logic [7:0]   hit_id;
  logic [51:12] hit_frame;
  logic [1:0]   hit_size;
  logic [2:0]   hit_perm;
  logic [2:0]   hit_cause;
  logic         miss_valid;
  logic [7:0]   miss_id;
  logic [15:0]  miss_dom;
  logic [47:12] miss_iova;
  logic [2:0]   miss_acc;

  // replays
  logic         replay_valid;
  logic         replay_grant;
  logic [2:0]   replay_entry;
  logic [7:0]   replay_id;
  logic [15:0]  replay_dom;
  logic [47:12] replay_iova;
  logic [2:0]   replay_acc;
  logic         replay_done;
  logic [2:0]   replay_done_entry;
  logic         replay_done_miss;

  ptw_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .iotlb_req_valid (iotlb_req_valid),
    .iotlb_req_ready (iotlb_req_ready),
    .iotlb_req_id    (iotlb_req_id),
    .iotlb_req_dom   (iotlb_req_dom),
    .iotlb_req_iova  (iotlb_req_iova[47:12]),
    .iotlb_req_acc   (iotlb_req_acc),
    .new_valid       (new_valid),
    .new_grant       (new_grant),
    .new_id          (new_id),
    .new_dom         (new_dom),
    .new_iova        (new_iova),
    .new_acc         (new_acc),
    .rsp_used        (rsp_used),
    .miss_used       (miss_used),
    .replay_grant    (replay_grant),
    .hit_valid       (hit_valid),
    .walk_valid      (finish_valid),
    .hit_release     (hit_release),
    .resolve_valid   (resolve_valid),
    .miss_valid      (miss_valid),
    .replay_ok       (replay_ok),
    .finish_ok       (finish_ok)
  );

  // SPLINTER CACHE
  logic                fill_read;
  logic                fill_slot;
  logic                fill_write;
  logic [15:0]         fill_dom;
  logic [47:12]        fill_iova;
  logic [E_BITS-1:0]   fill_entry;
  logic [2:0]          fill_way;
  logic                check_valid;
  logic                check_dup;
  logic [2:0]          check_victim;
  logic [7:0]          way_ce;
  logic [7:0]          way_we;
  logic [7:0]          way_addr;
  logic [127:0]        way_wdata;
  logic [7:0][127:0]   way_rdata;

  // invalidation
  logic         inv_accept;
  logic         kill_valid;
  logic         head_domain;
  logic         head_iova;
  logic         head_gpa;
  logic [15:0]  head_dom;
  logic [47:12] head_base;
  logic [47:12] head_keep;
  logic         sweep_busy;
  logic         act_domain;
  logic         act_iova;
  logic         act_gpa;
  logic [15:0]  act_dom;
  logic [47:12] act_base;
  logic [47:12] act_keep;
  logic         splinter_sweep_valid;
  logic [7:0]   splinter_sweep_set;
  logic         splinter_sweep_grant;
  logic         gpsc_sweep_valid;
  logic [6:0]   gpsc_sweep_set;
  logic         gpsc_sweep_grant;
  logic         s2wc_sweep_valid;
  logic [6:0]   s2wc_sweep_set;
  logic         s2wc_sweep_grant;

  ptw_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_en            (cfg_en),
    .new_valid         (new_valid),
    .new_grant         (new_grant),
    .new_id            (new_id),
    .new_dom           (new_dom),
    .new_iova          (new_iova),
    .new_acc           (new_acc),
    .replay_valid      (replay_valid),
    .replay_grant      (replay_grant),
    .replay_entry      (replay_entry),
    .replay_id         (replay_id),
    .replay_dom        (replay_dom),
    .replay_iova       (replay_iova),
    .replay_acc        (replay_acc),
    .fill_read         (fill_read),
    .fill_slot         (fill_slot),
    .fill_write        (fill_write),
    .fill_dom          (fill_dom),
    .fill_iova         (fill_iova),
    .fill_entry        (fill_entry),
    .fill_way          (fill_way),
    .check_valid       (check_valid),
    .check_dup         (check_dup),
    .check_victim      (check_victim),
    .sweep_valid       (splinter_sweep_valid),
    .sweep_set         (splinter_sweep_set),
    .sweep_grant       (splinter_sweep_grant),
    .sweep_busy        (sweep_busy),
    .act_domain        (act_domain),
    .act_iova          (act_iova),
    .act_gpa           (act_gpa),
    .act_dom           (act_dom),
    .act_base          (act_base),
    .act_keep          (act_keep),
    .rsp_valid         (hit_valid),
    .rsp_id            (hit_id),
    .rsp_frame         (hit_frame),
    .rsp_size          (hit_size),
    .rsp_perm          (hit_perm),
    .rsp_cause         (hit_cause),
    .miss_valid        (miss_valid),
    .miss_id           (miss_id),
    .miss_dom          (miss_dom),
    .miss_iova         (miss_iova),
    .miss_acc          (miss_acc),
    .replay_done       (replay_done),
    .replay_done_entry (replay_done_entry),
    .replay_done_miss  (replay_done_miss),
    .hit_release       (hit_release),
    .resolve_valid     (resolve_valid),
    .cnt_hit           (cnt_hit),
    .way_ce            (way_ce),
    .way_we            (way_we),
    .way_addr          (way_addr),
    .way_wdata         (way_wdata),
    .way_rdata         (way_rdata)
  );

  ptw_sram_256x128 u_way [7:0] (
    .clk   (clk),
    .ce    (way_ce),
    .we    (way_we),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way_rdata)
  );

  // MISS BUFFER
  logic [N-1:0]        ctx_busy;
  logic [N-1:0]        ctx_live;
  logic [N-1:0][15:0]  ctx_dom;
  logic [N-1:0][47:12] ctx_iova;
  logic                dispatch_valid;
  logic [4:0]          dispatch_ctx;
  logic [7:0]          dispatch_id;
  logic [15:0]         dispatch_dom;
  logic [47:12]        dispatch_iova;
  logic [2:0]          dispatch_acc;

  ptw_miss #(
    .NUM_CONTEXTS (N)
  ) u_miss (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_en            (cfg_en),
    .miss_valid        (miss_valid),
    .miss_id           (miss_id),
    .miss_dom          (miss_dom),
    .miss_iova         (miss_iova),
    .miss_acc          (miss_acc),
    .replay_done       (replay_done),
    .replay_done_entry (replay_done_entry),
    .replay_done_miss  (replay_done_miss),
    .replay_ok         (replay_ok),
    .replay_valid      (replay_valid),
    .replay_grant      (replay_grant),
    .replay_entry      (replay_entry),
    .replay_id         (replay_id),
    .replay_dom        (replay_dom),
    .replay_iova       (replay_iova),
    .replay_acc        (replay_acc),
    .ctx_busy          (ctx_busy),
    .ctx_live          (ctx_live),
    .ctx_dom           (ctx_dom),
    .ctx_iova          (ctx_iova),
    .dispatch_valid    (dispatch_valid),
    .dispatch_ctx      (dispatch_ctx),
    .dispatch_id       (dispatch_id),
    .dispatch_dom      (dispatch_dom),
    .dispatch_iova     (dispatch_iova),
    .dispatch_acc      (dispatch_acc),
    .used              (miss_used),
    .cnt_walk          (cnt_walk)
  );

  // WALK CONTEXTS
  logic         ar_valid;
  logic         ar_space;
  logic [4:0]   ar_id;
  logic [51:3]  ar_addr;
  logic         ar_table;
  logic         beat_valid;
  logic [4:0]   beat_id;
  logic         beat_error;
  logic         beat_v;
  logic [2:0]   beat_perm;
  logic         beat_large;
  logic [51:12] beat_addr;
  logic [51:12] beat_root;

  // walk caches
  logic         gpsc_lookup_valid;
  logic         gpsc_lookup_grant;
  logic [4:0]   gpsc_lookup_ctx;
  logic [15:0]  gpsc_lookup_dom;
  logic [47:21] gpsc_lookup_key;
  logic         gpsc_result_valid;
  logic [4:0]   gpsc_result_ctx;
  logic         gpsc_result_hit;
  logic [35:0]  gpsc_result_data;
  logic         gpsc_fill_valid;
  logic [15:0]  gpsc_fill_dom;
  logic [47:21] gpsc_fill_key;
  logic [35:0]  gpsc_fill_data;
  logic         s2wc_lookup_valid;
  logic         s2wc_lookup_grant;
  logic [4:0]   s2wc_lookup_ctx;
  logic [15:0]  s2wc_lookup_dom;
  logic [47:12] s2wc_lookup_key;
  logic         s2wc_result_valid;
  logic [4:0]   s2wc_result_ctx;
  logic         s2wc_result_hit;
  logic [44:0]  s2wc_result_data;
  logic         s2wc_fill_valid;
  logic [15:0]  s2wc_fill_dom;
  logic [47:12] s2wc_fill_key;
  logic [44:0]  s2wc_fill_data;

  // answers and fills
  logic         fill_free;
  logic [7:0]   walk_id;
  logic [51:12] walk_frame;
  logic [1:0]   walk_size;
  logic [2:0]   walk_perm;
  logic [2:0]   walk_cause;
  logic         load_valid;
  logic [4:0]   load_ctx;
  logic [15:0]  load_dom;
  logic [47:12] load_iova;
  logic [51:12] load_frame;
  logic [2:0]   load_perm;
  logic [1:0]   load_size;
  logic [47:21] load_gpa;
  logic         fill_done;
  logic [4:0]   fill_done_ctx;

  ptw_walk #(
    .NUM_CONTEXTS (N)
  ) u_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_dt_base       (cfg_dt_base),
    .dispatch_valid    (dispatch_valid),
    .dispatch_ctx      (dispatch_ctx),
    .dispatch_id       (dispatch_id),
    .dispatch_dom      (dispatch_dom),
    .dispatch_iova     (dispatch_iova),
    .dispatch_acc      (dispatch_acc),
    .ctx_busy          (ctx_busy),
    .ctx_live          (ctx_live),
    .ctx_dom           (ctx_dom),
    .ctx_iova          (ctx_iova),
    .ar_valid          (ar_valid),
    .ar_space          (ar_space),
    .ar_id             (ar_id),
    .ar_addr           (ar_addr),
    .ar_table          (ar_table),
    .beat_valid        (beat_valid),
    .beat_id           (beat_id),
    .beat_error        (beat_error),
    .beat_v            (beat_v),
    .beat_perm         (beat_perm),
    .beat_large        (beat_large),
    .beat_addr         (beat_addr),
    .beat_root         (beat_root),
    .gpsc_lookup_valid (gpsc_lookup_valid),
    .gpsc_lookup_grant (gpsc_lookup_grant),
    .gpsc_lookup_ctx   (gpsc_lookup_ctx),
    .gpsc_lookup_dom   (gpsc_lookup_dom),
    .gpsc_lookup_key   (gpsc_lookup_key),
    .gpsc_result_valid (gpsc_result_valid),
    .gpsc_result_ctx   (gpsc_result_ctx),
    .gpsc_result_hit   (gpsc_result_hit),
    .gpsc_result_data  (gpsc_result_data),
    .gpsc_fill_valid   (gpsc_fill_valid),
    .gpsc_fill_dom     (gpsc_fill_dom),
    .gpsc_fill_key     (gpsc_fill_key),
    .gpsc_fill_data    (gpsc_fill_data),
    .s2wc_lookup_valid (s2wc_lookup_valid),
    .s2wc_lookup_grant (s2wc_lookup_grant),
    .s2wc_lookup_ctx   (s2wc_lookup_ctx),
    .s2wc_lookup_dom   (s2wc_lookup_dom),
    .s2wc_lookup_key   (s2wc_lookup_key),
    .s2wc_result_valid (s2wc_result_valid),
    .s2wc_result_ctx   (s2wc_result_ctx),
    .s2wc_result_hit   (s2wc_result_hit),
    .s2wc_result_data  (s2wc_result_data),
    .s2wc_fill_valid   (s2wc_fill_valid),
    .s2wc_fill_dom     (s2wc_fill_dom),
    .s2wc_fill_key     (s2wc_fill_key),
    .s2wc_fill_data    (s2wc_fill_data),
    .rsp_ok            (finish_ok),
    .fill_free         (fill_free),
    .inv_accept        (inv_accept),
    .finish_valid      (finish_valid),
    .rsp_id            (walk_id),
    .rsp_frame         (walk_frame),
    .rsp_size          (walk_size),
    .rsp_perm          (walk_perm),
    .rsp_cause         (walk_cause),
    .fill_valid        (load_valid),
    .fill_ctx          (load_ctx),
    .fill_dom          (load_dom),
    .fill_iova         (load_iova),
    .fill_frame        (load_frame),
    .fill_perm         (load_perm),
    .fill_size         (load_size),
    .fill_gpa          (load_gpa),
    .fill_done         (fill_done),
    .fill_done_ctx     (fill_done_ctx),
    .kill_valid        (kill_valid),
    .kill_domain       (head_domain),
    .kill_iova         (head_iova),
    .kill_gpa          (head_gpa),
    .kill_dom          (head_dom),
    .kill_base         (head_base),
    .kill_keep         (head_keep)
  );

  // WALK CACHES
  logic [3:0]        gpsc_ce;
  logic [3:0]        gpsc_we;
  logic [6:0]        gpsc_addr;
  logic [127:0]      gpsc_wdata;
  logic [3:0][63:0]  gpsc_rdata;
  logic [3:0]        s2wc_ce;
  logic [3:0]        s2wc_we;
  logic [6:0]        s2wc_addr;
  logic [127:0]      s2wc_wdata;
  logic [3:0][63:0]  s2wc_rdata;

  ptw_walk_cache #(
    .KEY_LOW    (21),
    .DATA_W     (36),
    .IOVA_KEYED (1'b1)
  ) u_gpsc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (gpsc_lookup_valid),
    .lookup_grant (gpsc_lookup_grant),
    .lookup_ctx   (gpsc_lookup_ctx),
    .lookup_dom   (gpsc_lookup_dom),
    .lookup_key   (gpsc_lookup_key),
    .result_valid (gpsc_result_valid),
    .result_ctx   (gpsc_result_ctx),
    .result_hit   (gpsc_result_hit),
    .result_data  (gpsc_result_data),
    .fill_valid   (gpsc_fill_valid),
    .fill_dom     (gpsc_fill_dom),
    .fill_key     (gpsc_fill_key),
    .fill_data    (gpsc_fill_data),
    .sweep_valid  (gpsc_sweep_valid),
    .sweep_set    (gpsc_sweep_set),
    .sweep_grant  (gpsc_sweep_grant),
    .filter_on    (sweep_busy),
    .act_domain   (act_domain),
    .act_iova     (act_iova),
    .act_gpa      (act_gpa),
    .act_dom      (act_dom),
    .act_base     (act_base),
    .act_keep     (act_keep),
    .ram_ce       (gpsc_ce),
    .ram_we       (gpsc_we),
    .ram_addr     (gpsc_addr),
    .ram_wdata    (gpsc_wdata),
    .ram_rdata    (gpsc_rdata)
  );

  ptw_sram_128x64 u_gpsc_ram [3:0] (
    .clk   (clk),
    .ce    (gpsc_ce),
    .we    (gpsc_we),
    .addr  (gpsc_addr),
    .wdata ({2{gpsc_wdata}}),
    .rdata (gpsc_rdata)
  );

  ptw_walk_cache #(
    .KEY_LOW    (12),
    .DATA_W     (45),
    .IOVA_KEYED (1'b0)
  ) u_s2wc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (s2wc_lookup_valid),
    .lookup_grant (s2wc_lookup_grant),
    .lookup_ctx   (s2wc_lookup_ctx),
    .lookup_dom   (s2wc_lookup_dom),
    .lookup_key   (s2wc_lookup_key),
    .result_valid (s2wc_result_valid),
    .result_ctx   (s2wc_result_ctx),
    .result_hit   (s2wc_result_hit),
    .result_data  (s2wc_result_data),
    .fill_valid   (s2wc_fill_valid),
    .fill_dom     (s2wc_fill_dom),
    .fill_key     (s2wc_fill_key),
    .fill_data    (s2wc_fill_data),
    .sweep_valid  (s2wc_sweep_valid),
    .sweep_set    (s2wc_sweep_set),
    .sweep_grant  (s2wc_sweep_grant),
    .filter_on    (sweep_busy),
    .act_domain   (act_domain),
    .act_iova     (act_iova),
    .act_gpa      (act_gpa),
    .act_dom      (act_dom),
    .act_base     (act_base),
    .act_keep     (act_keep),
    .ram_ce       (s2wc_ce),
    .ram_we       (s2wc_we),
    .ram_addr     (s2wc_addr),
    .ram_wdata    (s2wc_wdata),
    .ram_rdata    (s2wc_rdata)
  );

  ptw_sram_128x64 u_s2wc_ram [3:0] (
    .clk   (clk),
    .ce    (s2wc_ce),
    .we    (s2wc_we),
    .addr  (s2wc_addr),
    .wdata ({2{s2wc_wdata}}),
    .rdata (s2wc_rdata)
  );

  // AXI READ PORT
  ptw_axi_rd #(
    .NUM_CONTEXTS (N)
  ) u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (rst_async_n),
    .scan_en     (scan_en),
    .req_valid   (ar_valid),
    .req_space   (ar_space),
    .req_id      (ar_id),
    .req_addr    (ar_addr),
    .req_table   (ar_table),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arsize  (axi_arsize),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .beat_valid  (beat_valid),
    .beat_id     (beat_id),
    .beat_error  (beat_error),
    .beat_v      (beat_v),
    .beat_perm   (beat_perm),
    .beat_large  (beat_large),
    .beat_addr   (beat_addr),
    .beat_root   (beat_root)
  );

  assign axi_arlen = 8'd0;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b011;

  // PENDING FILL
  ptw_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_ctx     (load_ctx),
    .load_dom     (load_dom),
    .load_iova    (load_iova),
    .load_frame   (load_frame),
    .load_perm    (load_perm),
    .load_size    (load_size),
    .load_gpa     (load_gpa),
    .free         (fill_free),
    .done         (fill_done),
    .done_ctx     (fill_done_ctx),
    .read_req     (fill_read),
    .write_slot   (fill_slot),
    .write_req    (fill_write),
    .fill_dom     (fill_dom),
    .fill_iova    (fill_iova),
    .fill_entry   (fill_entry),
    .fill_way     (fill_way),
    .check_valid  (check_valid),
    .check_dup    (check_dup),
    .check_victim (check_victim),
    .kill_valid   (kill_valid),
    .kill_domain  (head_domain),
    .kill_iova    (head_iova),
    .kill_gpa     (head_gpa),
    .kill_dom     (head_dom),
    .kill_base    (head_base),
    .kill_keep    (head_keep),
    .filter_on    (sweep_busy),
    .act_domain   (act_domain),
    .act_iova     (act_iova),
    .act_gpa      (act_gpa),
    .act_dom      (act_dom),
    .act_base     (act_base),
    .act_keep     (act_keep)
  );

  // RESPONSES
  ptw_rsp u_rsp (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid),
    .hit_id          (hit_id),
    .hit_frame       (hit_frame),
    .hit_size        (hit_size),
    .hit_perm        (hit_perm),
    .hit_cause       (hit_cause),
    .walk_valid      (finish_valid),
    .walk_id         (walk_id),
    .walk_frame      (walk_frame),
    .walk_size       (walk_size),
    .walk_perm       (walk_perm),
    .walk_cause      (walk_cause),
    .used            (rsp_used),
    .total           (rsp_total),
    .taken           (rsp_taken),
    .cnt_fault       (cnt_fault),
    .iotlb_rsp_valid (iotlb_rsp_valid),
    .iotlb_rsp_ready (iotlb_rsp_ready),
    .iotlb_rsp_id    (iotlb_rsp_id),
    .iotlb_rsp_frame (iotlb_rsp_frame),
    .iotlb_rsp_size  (iotlb_rsp_size),
    .iotlb_rsp_perm  (iotlb_rsp_perm),
    .iotlb_rsp_fault (iotlb_rsp_fault),
    .iotlb_rsp_cause (iotlb_rsp_cause)
  );

  // INVALIDATION
  ptw_inv #(
    .NUM_CONTEXTS (N)
  ) u_inv (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_async_n          (rst_async_n),
    .scan_en              (scan_en),
    .inv_valid            (inv_valid),
    .inv_ready            (inv_ready),
    .inv_desc             (inv_desc),
    .inv_cpl_valid        (inv_cpl_valid),
    .inv_cpl_ready        (inv_cpl_ready),
    .inv_cpl_tag          (inv_cpl_tag),
    .accept               (inv_accept),
    .kill_valid           (kill_valid),
    .head_domain          (head_domain),
    .head_iova            (head_iova),
    .head_gpa             (head_gpa),
    .head_dom             (head_dom),
    .head_base            (head_base),
    .head_keep            (head_keep),
    .sweep_busy           (sweep_busy),
    .act_domain           (act_domain),
    .act_iova             (act_iova),
    .act_gpa              (act_gpa),
    .act_dom              (act_dom),
    .act_base             (act_base),
    .act_keep             (act_keep),
    .splinter_sweep_valid (splinter_sweep_valid),
    .splinter_sweep_set   (splinter_sweep_set),
    .splinter_sweep_grant (splinter_sweep_grant),
    .gpsc_sweep_valid     (gpsc_sweep_valid),
    .gpsc_sweep_set       (gpsc_sweep_set),
    .gpsc_sweep_grant     (gpsc_sweep_grant),
    .s2wc_sweep_valid     (s2wc_sweep_valid),
    .s2wc_sweep_set       (s2wc_sweep_set),
    .s2wc_sweep_grant     (s2wc_sweep_grant),
    .ctx_busy             (ctx_busy),
    .rsp_total            (rsp_total),
    .rsp_taken            (rsp_taken)
  );

  // SCAN
  // The chains are stitched after synthesis, which drives scan_out.
  assign scan_out = 8'd0;

  // Inputs that the function does not read
  logic unused_ports;

  assign unused_ports = ^{iotlb_req_dev, iotlb_req_iova[11:0], axi_rlast, scan_in};

endmodule
