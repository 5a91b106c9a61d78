// Splinter-cache port arbitration, valid bits, tag compare and way mux.
module ptw_lookup
  import ptw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_en,

  // NEW LOOKUP
  input  logic                  new_valid,
  output logic                  new_grant,
  input  logic [7:0]            new_id,
  input  logic [15:0]           new_dom,
  input  logic [47:12]          new_iova,
  input  logic [2:0]            new_acc,

  // REPLAY FROM THE MISS BUFFER
  input  logic                  replay_valid,
  output logic                  replay_grant,
  input  logic [2:0]            replay_entry,
  input  logic [7:0]            replay_id,
  input  logic [15:0]           replay_dom,
  input  logic [47:12]          replay_iova,
  input  logic [2:0]            replay_acc,

  // FILL
  input  logic                  fill_read,
  input  logic                  fill_slot,
  input  logic                  fill_write,
  input  logic [15:0]           fill_dom,
  input  logic [47:12]          fill_iova,
  input  logic [E_BITS-1:0]     fill_entry,
  input  logic [2:0]            fill_way,
  output logic                  check_valid,
  output logic                  check_dup,
  output logic [2:0]            check_victim,

  // SWEEP
  input  logic                  sweep_valid,
  input  logic [7:0]            sweep_set,
  output logic                  sweep_grant,
  input  logic                  sweep_busy,
  input  logic                  act_domain,
  input  logic                  act_iova,
  input  logic                  act_gpa,
  input  logic [15:0]           act_dom,
  input  logic [47:12]          act_base,
  input  logic [47:12]          act_keep,

  // RESOLVED LOOKUPS
  output logic                  rsp_valid,
  output logic [7:0]            rsp_id,
  output logic [51:12]          rsp_frame,
  output logic [1:0]            rsp_size,
  output logic [2:0]            rsp_perm,
  output logic [2:0]            rsp_cause,
  output logic                  miss_valid,
  output logic [7:0]            miss_id,
  output logic [15:0]           miss_dom,
  output logic [47:12]          miss_iova,
  output logic [2:0]            miss_acc,
  output logic                  replay_done,
  output logic [2:0]            replay_done_entry,
  output logic                  replay_done_miss,
  output logic                  hit_release,
  output logic                  resolve_valid,
  output logic                  cnt_hit,

  // SPLINTER WAYS
  output logic [7:0]            way_ce,
  output logic [7:0]            way_we,
  output logic [7:0]            way_addr,
  output logic [127:0]          way_wdata,
  input  logic [7:0][127:0]     way_rdata
);

  // PORT ARBITRATION
  // Fills go first and the sweep next. Lookups wait for the whole sweep, and replays go before new
  // requests. A fill that is dropped in its write cycle still holds the port, which keeps its compare
  // off this path.
  logic       fill_op;
  logic       lookup_open;
  logic       lookup_go;
  logic       read_go;
  logic       stage_load;
  logic [7:0] port_set;
  logic [7:0] fill_way_onehot;
  logic [255:0][7:0] valid;

  assign fill_op = fill_read | fill_slot;
  assign sweep_grant = sweep_valid & ~fill_op;
  assign lookup_open = ~fill_op & ~sweep_busy;
  assign replay_grant = replay_valid & lookup_open;
  assign new_grant = new_valid & lookup_open & ~replay_valid;
  assign lookup_go = replay_grant | new_grant;
  assign read_go = fill_read | sweep_grant | (lookup_go & cfg_en);
  assign stage_load = fill_read | sweep_grant | lookup_go;

  always_comb begin
    if (fill_op) begin
      port_set = fill_iova[19:12];
    end else if (sweep_busy) begin
      port_set = sweep_set;
    end else if (replay_valid) begin
      port_set = replay_iova[19:12];
    end else begin
      port_set = new_iova[19:12];
    end
  end

  assign fill_way_onehot = 8'b1 << fill_way;
  assign way_addr = port_set;
  assign way_ce = fill_write ? fill_way_onehot : {8{read_go}};
  assign way_we = fill_write ? fill_way_onehot : 8'd0;
  assign way_wdata = {12'd0, fill_entry};

  // READ STAGE
  // The valid bits of the set are read with the address. Clears at that edge are missed, but only fills
  // read during a sweep, and for them an entry that is being cleared can only cost a write.
  logic [7:0]   rd_valid;
  logic         rd_lookup;
  logic         rd_fill;
  logic         rd_sweep;
  logic [7:0]   rd_set;
  logic [15:0]  rd_dom;
  logic [47:12] rd_iova;
  logic [7:0]   rd_id;
  logic [2:0]   rd_acc;
  logic         rd_replay;
  logic [2:0]   rd_entry;
  logic         rd_disabled;
  logic         rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_lookup <= 1'b0;
      rd_fill <= 1'b0;
      rd_sweep <= 1'b0;
    end else begin
      rd_lookup <= lookup_go;
      rd_fill <= fill_read;
      rd_sweep <= sweep_grant;
    end
  end

  ptw_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (stage_load),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_set <= port_set;
    rd_valid <= valid[port_set];
    rd_disabled <= lookup_go & ~cfg_en;
    rd_replay <= replay_valid;
    rd_entry <= replay_entry;
    if (fill_read) begin
      rd_dom <= fill_dom;
      rd_iova <= fill_iova;
    end else if (replay_valid) begin
      rd_dom <= replay_dom;
      rd_iova <= replay_iova;
    end else begin
      rd_dom <= new_dom;
      rd_iova <= new_iova;
    end
    if (replay_valid) begin
      rd_id <= replay_id;
      rd_acc <= replay_acc;
    end else begin
      rd_id <= new_id;
      rd_acc <= new_acc;
    end
  end

  // VALID BITS
  // Kept in flops, in groups of 16 sets behind one clock gate each. A fill that writes at the edge of
  // a sweep clear keeps its entry.
  logic              clear_valid;
  logic [7:0]        clear_set;
  logic [7:0]        clear_mask;
  logic [7:0]        fill_set;

  assign fill_set = fill_iova[19:12];

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic            group_en;
    logic            group_clk;
    logic [15:0][7:0] bits;

    assign group_en = ~rst_n
                      | (fill_write & (fill_set[7:4] == 4'(g)))
                      | (clear_valid & (clear_set[7:4] == 4'(g)));

    ptw_clock_gate u_gate (
      .clk     (clk),
      .en      (group_en),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 8; w++) begin
          bits[s][w] <= rst_n
                        & ((fill_write & (fill_set == 8'(g * 16 + s)) & fill_way_onehot[w])
                           | (bits[s][w] & ~(clear_valid & (clear_set == 8'(g * 16 + s)) & clear_mask[w])));
        end
      end
    end

    for (genvar s = 0; s < 16; s++) begin : g_set
      assign valid[g * 16 + s] = bits[s];
    end
  end

  // COMPARE
  logic [7:0]        set_valid;
  logic [7:0][44:0]  payload;
  logic [7:0]        hit_way;
  logic [7:0]        sweep_way;
  logic [7:0]        free_way;
  logic [7:0]        clear_block;
  logic              hit;
  logic [51:12]      hit_frame;
  logic [2:0]        hit_perm;
  logic [1:0]        hit_size;
  logic [2:0]        victim;
  logic [2:0]        victim_turn;

  assign set_valid = rd_valid;

  for (genvar w = 0; w < 8; w++) begin : g_way
    logic [E_BITS-1:0] entry;
    logic [47:12]      entry_page;
    logic [47:12]      entry_gpa;
    logic              dom_match;
    logic              act_match;

    assign entry = way_rdata[w][E_BITS-1:0];
    assign entry_page = {entry[E_TAG +: 28], rd_set};
    assign entry_gpa = {entry[E_GPA +: 27], 9'd0};
    assign hit_way[w] = set_valid[w]
                        & (entry[E_DOM +: 16] == rd_dom)
                        & (entry[E_TAG +: 28] == rd_iova[47:20]);
    assign dom_match = entry[E_DOM +: 16] == act_dom;
    assign act_match = dom_match
                       & (act_domain
                          | (act_iova & overlap(act_base, act_keep, entry_page, page_keep(entry[E_SIZE +: 2])))
                          | (act_gpa & overlap(act_base, act_keep, entry_gpa, page_keep(2'd1))));
    assign sweep_way[w] = set_valid[w] & act_match;
    assign payload[w] = entry[E_FRAME +: 45];
  end

  always_comb begin
    hit_frame = '0;
    hit_perm = '0;
    hit_size = '0;
    for (int w = 0; w < 8; w++) begin
      {hit_size, hit_perm, hit_frame} = {hit_size, hit_perm, hit_frame} | (payload[w] & {45{hit_way[w]}});
    end
  end

  assign hit = hit_way != 8'd0;
  assign free_way = ~set_valid;
  assign victim = (free_way != 8'd0) ? 3'(index_of(first_one(32'(free_way)))) : victim_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_turn <= 3'd0;
    end else if (fill_write) begin
      victim_turn <= victim_turn + 3'd1;
    end
  end

  // sweep clears, a cycle after the compare
  assign clear_block = (fill_write & (fill_set == rd_set)) ? fill_way_onehot : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= rd_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_sweep) begin
      clear_set <= rd_set;
      clear_mask <= sweep_way & ~clear_block;
    end
  end

  // HIT STAGE
  logic         hq_lookup;
  logic         hq_hit;
  logic [51:12] hq_frame;
  logic [2:0]   hq_perm;
  logic [1:0]   hq_size;
  logic [7:0]   hq_id;
  logic [2:0]   hq_acc;
  logic [15:0]  hq_dom;
  logic [47:12] hq_iova;
  logic         hq_replay;
  logic [2:0]   hq_entry;
  logic         hq_disabled;
  logic         hq_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_lookup <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      hq_lookup <= rd_lookup;
      check_valid <= rd_fill;
    end
  end

  ptw_clock_gate u_hq_gate (
    .clk     (clk),
    .en      (rd_lookup | rd_fill),
    .test_en (scan_en),
    .gclk    (hq_clk)
  );

  always_ff @(posedge hq_clk) begin
    hq_hit <= hit & ~rd_disabled;
    hq_frame <= hit_frame;
    hq_perm <= hit_perm;
    hq_size <= hit_size;
    hq_id <= rd_id;
    hq_acc <= rd_acc;
    hq_dom <= rd_dom;
    hq_iova <= rd_iova;
    hq_replay <= rd_replay;
    hq_entry <= rd_entry;
    hq_disabled <= rd_disabled;
    check_victim <= victim;
  end

  assign check_dup = hq_hit;

  // RESOLVE
  logic       answered;
  logic [2:0] cause;

  always_comb begin
    if (hq_disabled) begin
      cause = CAUSE_DISABLED;
    end else if (hq_hit & ((hq_acc & ~hq_perm) != 3'd0)) begin
      cause = CAUSE_PERM;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  assign answered = hq_hit | hq_disabled;
  assign rsp_valid = hq_lookup & answered;
  assign rsp_id = hq_id;
  assign rsp_cause = cause;
  assign rsp_frame = (cause == CAUSE_NONE) ? hq_frame : '0;
  assign rsp_size = (cause == CAUSE_NONE) ? hq_size : '0;
  assign rsp_perm = (cause == CAUSE_NONE) ? hq_perm : '0;

  assign miss_valid = hq_lookup & ~answered & ~hq_replay;
  assign miss_id = hq_id;
  assign miss_dom = hq_dom;
  assign miss_iova = hq_iova;
  assign miss_acc = hq_acc;

  assign replay_done = hq_lookup & hq_replay;
  assign replay_done_entry = hq_entry;
  assign replay_done_miss = ~answered;

  assign hit_release = hq_lookup & answered & ~hq_replay;
  assign resolve_valid = hq_lookup;
  assign cnt_hit = hq_lookup & hq_hit;

endmodule
