// Walk contexts, their schedulers and the invalidation match of every context.
module ptw_walk
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [51:12]                   cfg_dt_base,

  // WALK START
  input  logic                           dispatch_valid,
  input  logic [4:0]                     dispatch_ctx,
  input  logic [7:0]                     dispatch_id,
  input  logic [15:0]                    dispatch_dom,
  input  logic [47:12]                   dispatch_iova,
  input  logic [2:0]                     dispatch_acc,

  // CONTEXT STATUS
  output logic [NUM_CONTEXTS-1:0]        ctx_busy,
  output logic [NUM_CONTEXTS-1:0]        ctx_live,
  output logic [NUM_CONTEXTS-1:0][15:0]  ctx_dom,
  output logic [NUM_CONTEXTS-1:0][47:12] ctx_iova,

  // READ ADDRESS
  output logic                           ar_valid,
  input  logic                           ar_space,
  output logic [4:0]                     ar_id,
  output logic [51:3]                    ar_addr,
  output logic                           ar_table,

  // READ DATA
  input  logic                           beat_valid,
  input  logic [4:0]                     beat_id,
  input  logic                           beat_error,
  input  logic                           beat_v,
  input  logic [2:0]                     beat_perm,
  input  logic                           beat_large,
  input  logic [51:12]                   beat_addr,
  input  logic [51:12]                   beat_root,

  // GUEST PAGING-STRUCTURE CACHE
  output logic                           gpsc_lookup_valid,
  input  logic                           gpsc_lookup_grant,
  output logic [4:0]                     gpsc_lookup_ctx,
  output logic [15:0]                    gpsc_lookup_dom,
  output logic [47:21]                   gpsc_lookup_key,
  input  logic                           gpsc_result_valid,
  input  logic [4:0]                     gpsc_result_ctx,
  input  logic                           gpsc_result_hit,
  input  logic [35:0]                    gpsc_result_data,
  output logic                           gpsc_fill_valid,
  output logic [15:0]                    gpsc_fill_dom,
  output logic [47:21]                   gpsc_fill_key,
  output logic [35:0]                    gpsc_fill_data,

  // STAGE-2 WALK CACHE
  output logic                           s2wc_lookup_valid,
  input  logic                           s2wc_lookup_grant,
  output logic [4:0]                     s2wc_lookup_ctx,
  output logic [15:0]                    s2wc_lookup_dom,
  output logic [47:12]                   s2wc_lookup_key,
  input  logic                           s2wc_result_valid,
  input  logic [4:0]                     s2wc_result_ctx,
  input  logic                           s2wc_result_hit,
  input  logic [44:0]                    s2wc_result_data,
  output logic                           s2wc_fill_valid,
  output logic [15:0]                    s2wc_fill_dom,
  output logic [47:12]                   s2wc_fill_key,
  output logic [44:0]                    s2wc_fill_data,

  // ANSWER AND FILL
  input  logic                           rsp_ok,
  input  logic                           fill_free,
  input  logic                           inv_accept,
  output logic                           finish_valid,
  output logic [7:0]                     rsp_id,
  output logic [51:12]                   rsp_frame,
  output logic [1:0]                     rsp_size,
  output logic [2:0]                     rsp_perm,
  output logic [2:0]                     rsp_cause,
  output logic                           fill_valid,
  output logic [4:0]                     fill_ctx,
  output logic [15:0]                    fill_dom,
  output logic [47:12]                   fill_iova,
  output logic [51:12]                   fill_frame,
  output logic [2:0]                     fill_perm,
  output logic [1:0]                     fill_size,
  output logic [47:21]                   fill_gpa,
  input  logic                           fill_done,
  input  logic [4:0]                     fill_done_ctx,

  // KILL FROM THE DESCRIPTOR HEAD
  input  logic                           kill_valid,
  input  logic                           kill_domain,
  input  logic                           kill_iova,
  input  logic                           kill_gpa,
  input  logic [15:0]                    kill_dom,
  input  logic [47:12]                   kill_base,
  input  logic [47:12]                   kill_keep
);

  localparam int N = NUM_CONTEXTS;

  // Context states. A walk goes TABLE, GPSC, then S2 before each host walk, HOST for host reads,
  // GUEST for guest reads, and DONE once it can answer.
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_TABLE = 3'd1;
  localparam logic [2:0] S_GPSC = 3'd2;
  localparam logic [2:0] S_S2 = 3'd3;
  localparam logic [2:0] S_HOST = 3'd4;
  localparam logic [2:0] S_GUEST = 3'd5;
  localparam logic [2:0] S_DONE = 3'd6;
  localparam logic [2:0] S_FILL = 3'd7;

  // PER-CONTEXT VIEWS FOR THE SHARED MUXES
  logic [N-1:0]        ar_request;
  logic [N-1:0]        gpsc_request;
  logic [N-1:0]        s2wc_request;
  (* keep *) logic [N-1:0] finish_request;  // one net a context, where an ECO can gate the answer
  logic [N-1:0]        beat_here;
  logic [N-1:0]        ar_grant;
  logic [N-1:0]        gpsc_grant;
  logic [N-1:0]        s2wc_grant;
  logic [N-1:0]        finish_grant;
  logic [N-1:0][7:0]   all_id;
  logic [N-1:0][2:0]   all_acc;
  logic [N-1:0][2:0]   all_state;
  logic [N-1:0]        all_killed;
  logic [N-1:0][51:12] all_htable;
  logic [N-1:0][47:12] all_gtable;
  logic [N-1:0][8:0]   all_index;
  logic [N-1:0][1:0]   all_glevel;
  logic [N-1:0][1:0]   all_hlevel;
  logic [N-1:0][1:0]   all_gsize;
  logic [N-1:0][1:0]   all_hsize;
  logic [N-1:0][2:0]   all_gperm;
  logic [N-1:0][2:0]   all_hperm;
  logic [N-1:0][2:0]   all_cause;

  // CONTEXTS
  for (genvar c = 0; c < N; c++) begin : g_ctx
    logic [2:0]   state;
    logic         pend;        // a read or walk-cache lookup is out
    logic         killed;
    logic [7:0]   id;
    logic [15:0]  dom;
    logic [47:12] iova;
    logic [2:0]   acc;
    logic [51:12] hroot;
    logic [51:12] htable;      // host table, then host frame of the page translated
    logic [47:12] gtable;      // guest table page, then final guest-physical page
    logic [1:0]   glevel;
    logic [1:0]   hlevel;
    logic         final_page;  // the host walk translates the final page
    logic [1:0]   gsize;
    logic [1:0]   hsize;
    logic [2:0]   gperm;
    logic [2:0]   hperm;
    logic [2:0]   cause;

    logic         start;
    logic         gpsc_here;
    logic         s2wc_here;
    logic         fill_done_here;
    logic         walking;
    logic         step;
    (* keep *) logic kill_here;  // one net, where an ECO can change which walks a descriptor kills
    logic         fill_wanted;
    logic         host_leaf;
    logic         guest_leaf;
    logic [51:12] host_frame;
    logic [47:12] guest_page;
    logic [2:0]   beat_cause;
    logic [2:0]   step_state;
    logic [2:0]   state_d;
    logic         pend_d;
    logic         killed_d;
    logic [51:12] htable_d;
    logic [47:12] gtable_d;
    logic [1:0]   glevel_d;
    logic [1:0]   hlevel_d;
    logic         final_page_d;
    logic [1:0]   gsize_d;
    logic [1:0]   hsize_d;
    logic [2:0]   gperm_d;
    logic [2:0]   hperm_d;
    logic [2:0]   cause_d;
    logic         has_result;
    logic [1:0]   result_size;
    logic [47:12] iova_keep;
    logic [47:12] gpa_keep;
    (* keep *) logic gpa_wide;  // one net, where an ECO can widen the guest-physical compare
    logic         gpa_exposed;
    logic         match;
    logic         req_clk;
    logic         root_clk;
    logic         walk_clk;
    logic [8:0]   index;

    // events
    assign start = dispatch_valid & (dispatch_ctx == 5'(c));
    assign walking = (state != S_IDLE) & (state != S_DONE) & (state != S_FILL);
    assign beat_here[c] = beat_valid & (beat_id == 5'(c)) & pend
                          & ((state == S_TABLE) | (state == S_HOST) | (state == S_GUEST));
    assign gpsc_here = gpsc_result_valid & (gpsc_result_ctx == 5'(c)) & pend & (state == S_GPSC);
    assign s2wc_here = s2wc_result_valid & (s2wc_result_ctx == 5'(c)) & pend & (state == S_S2);
    assign fill_done_here = fill_done & (fill_done_ctx == 5'(c)) & (state == S_FILL);
    assign step = beat_here[c] | gpsc_here | s2wc_here;

    // requests
    assign ar_request[c] = ~killed & ~pend & ((state == S_TABLE) | (state == S_HOST) | (state == S_GUEST));
    assign gpsc_request[c] = ~killed & ~pend & (state == S_GPSC);
    assign s2wc_request[c] = ~killed & ~pend & (state == S_S2);
    assign fill_wanted = ~killed & (cause == CAUSE_NONE);
    assign finish_request[c] = (state == S_DONE) & (~fill_wanted | fill_free);

    // beat decode
    assign host_leaf = (hlevel == 2'd0) | ((hlevel != 2'd3) & beat_large);
    assign guest_leaf = (glevel == 2'd0) | ((glevel != 2'd3) & beat_large);
    assign host_frame[51:30] = beat_addr[51:30];
    assign host_frame[29:21] = (hlevel == 2'd2) ? gtable[29:21] : beat_addr[29:21];
    assign host_frame[20:12] = (hlevel != 2'd0) ? gtable[20:12] : beat_addr[20:12];
    assign guest_page[47:30] = beat_addr[47:30];
    assign guest_page[29:21] = (glevel == 2'd2) ? iova[29:21] : beat_addr[29:21];
    assign guest_page[20:12] = (glevel != 2'd0) ? iova[20:12] : beat_addr[20:12];

    always_comb begin
      beat_cause = CAUSE_NONE;
      if (beat_error) begin
        beat_cause = CAUSE_BUS;
      end else if (!beat_v) begin
        if (state == S_TABLE) begin
          beat_cause = CAUSE_DOMAIN;
        end else if (state == S_HOST) begin
          beat_cause = CAUSE_HOST;
        end else begin
          beat_cause = CAUSE_GUEST;
        end
      end
    end

    // next walk state after a beat or a walk-cache result
    always_comb begin
      step_state = state;
      if (beat_here[c]) begin
        if (beat_cause != CAUSE_NONE) begin
          step_state = S_DONE;
        end else if (state == S_TABLE) begin
          step_state = S_GPSC;
        end else if (state == S_HOST) begin
          if (!host_leaf) begin
            step_state = S_HOST;
          end else if (final_page) begin
            step_state = S_DONE;
          end else begin
            step_state = S_GUEST;
          end
        end else begin
          step_state = S_S2;
        end
      end
      if (gpsc_here) begin
        step_state = S_S2;
      end
      if (s2wc_here) begin
        if (!s2wc_result_hit) begin
          step_state = S_HOST;
        end else if (final_page) begin
          step_state = S_DONE;
        end else begin
          step_state = S_GUEST;
        end
      end
    end

    // control
    always_comb begin
      state_d = state;
      pend_d = pend;
      killed_d = killed;
      if (ar_grant[c] | gpsc_grant[c] | s2wc_grant[c]) begin
        pend_d = 1'b1;
      end
      if (step) begin
        pend_d = 1'b0;
        if (!killed) begin
          state_d = step_state;
        end
      end
      if (killed & ~pend & walking) begin
        state_d = S_DONE;
      end
      if (kill_here) begin
        killed_d = 1'b1;
      end
      if (finish_grant[c]) begin
        state_d = fill_wanted ? S_FILL : S_IDLE;
      end
      if (fill_done_here) begin
        state_d = S_IDLE;
      end
      if (start) begin
        state_d = S_TABLE;
        pend_d = 1'b0;
        killed_d = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= S_IDLE;
        pend <= 1'b0;
        killed <= 1'b0;
      end else begin
        state <= state_d;
        pend <= pend_d;
        killed <= killed_d;
      end
    end

    // walk fields
    always_comb begin
      htable_d = htable;
      gtable_d = gtable;
      glevel_d = glevel;
      hlevel_d = hlevel;
      final_page_d = final_page;
      gsize_d = gsize;
      hsize_d = hsize;
      gperm_d = gperm;
      hperm_d = hperm;
      cause_d = cause;
      if (start) begin
        final_page_d = 1'b0;
        cause_d = CAUSE_NONE;
      end
      if (beat_here[c]) begin
        cause_d = beat_cause;
        if (state == S_TABLE) begin
          gtable_d = beat_addr[47:12];
          glevel_d = 2'd3;
        end else if (state == S_HOST) begin
          if (host_leaf) begin
            htable_d = host_frame;
            hsize_d = hlevel;
            hperm_d = beat_perm;
          end else begin
            htable_d = beat_addr;
            hlevel_d = hlevel - 2'd1;
          end
        end else begin
          if (guest_leaf) begin
            gtable_d = guest_page;
            gsize_d = glevel;
            gperm_d = beat_perm;
            final_page_d = 1'b1;
          end else begin
            gtable_d = beat_addr[47:12];
            glevel_d = glevel - 2'd1;
          end
        end
      end
      if (gpsc_here & gpsc_result_hit) begin
        gtable_d = gpsc_result_data;
        glevel_d = 2'd0;
      end
      if (s2wc_here) begin
        if (s2wc_result_hit) begin
          htable_d = s2wc_result_data[39:0];
          hperm_d = s2wc_result_data[42:40];
          hsize_d = s2wc_result_data[44:43];
        end else begin
          htable_d = hroot;
          hlevel_d = 2'd3;
        end
      end
    end

    ptw_clock_gate u_req_gate (
      .clk     (clk),
      .en      (start),
      .test_en (scan_en),
      .gclk    (req_clk)
    );

    ptw_clock_gate u_root_gate (
      .clk     (clk),
      .en      (beat_here[c] & (state == S_TABLE)),
      .test_en (scan_en),
      .gclk    (root_clk)
    );

    ptw_clock_gate u_walk_gate (
      .clk     (clk),
      .en      (start | step),
      .test_en (scan_en),
      .gclk    (walk_clk)
    );

    always_ff @(posedge req_clk) begin
      id <= dispatch_id;
      dom <= dispatch_dom;
      iova <= dispatch_iova;
      acc <= dispatch_acc;
    end

    always_ff @(posedge root_clk) begin
      hroot <= beat_root;
    end

    always_ff @(posedge walk_clk) begin
      htable <= htable_d;
      gtable <= gtable_d;
      glevel <= glevel_d;
      hlevel <= hlevel_d;
      final_page <= final_page_d;
      gsize <= gsize_d;
      hsize <= hsize_d;
      gperm <= gperm_d;
      hperm <= hperm_d;
      cause <= cause_d;
    end

    // invalidation match, from the state held before the accepting edge
    assign has_result = (state == S_DONE) & (cause == CAUSE_NONE);
    assign result_size = (gsize < hsize) ? gsize : hsize;
    assign iova_keep = has_result ? page_keep(result_size) : page_keep(2'd2);
    assign gpa_exposed = has_result | (state == S_S2) | (state == S_HOST) | (state == S_GUEST);
    assign gpa_wide = has_result;
    assign gpa_keep = gpa_wide ? page_keep(2'd1) : page_keep(2'd0);
    assign match = (dom == kill_dom)
                   & (kill_domain
                      | (kill_iova & overlap(kill_base, kill_keep, iova, iova_keep))
                      | (kill_gpa & gpa_exposed & overlap(kill_base, kill_keep, gtable, gpa_keep)));
    assign kill_here = kill_valid & (state != S_IDLE) & (state != S_FILL) & ~killed & match;

    // read index, bits [11:3] of the next read
    always_comb begin
      index = {dom[6:0], 2'b00};
      if (state == S_HOST) begin
        case (hlevel)
          2'd3: index = gtable[47:39];
          2'd2: index = gtable[38:30];
          2'd1: index = gtable[29:21];
          default: index = gtable[20:12];
        endcase
      end else if (state == S_GUEST) begin
        case (glevel)
          2'd3: index = iova[47:39];
          2'd2: index = iova[38:30];
          2'd1: index = iova[29:21];
          default: index = iova[20:12];
        endcase
      end
    end

    // status
    assign ctx_busy[c] = state != S_IDLE;
    assign ctx_live[c] = (state != S_IDLE) & ~killed & ~((state == S_DONE) & (cause != CAUSE_NONE));
    assign ctx_dom[c] = dom;
    assign ctx_iova[c] = iova;
    assign all_index[c] = index;
    assign all_id[c] = id;
    assign all_acc[c] = acc;
    assign all_state[c] = state;
    assign all_killed[c] = killed;
    assign all_htable[c] = htable;
    assign all_gtable[c] = gtable;
    assign all_glevel[c] = glevel;
    assign all_hlevel[c] = hlevel;
    assign all_gsize[c] = gsize;
    assign all_hsize[c] = hsize;
    assign all_gperm[c] = gperm;
    assign all_hperm[c] = hperm;
    assign all_cause[c] = cause;
  end

  // TURNS
  // Each shared resource serves its waiting contexts in turn: the pick starts at the context after
  // the one granted last, so that no context is passed over more than once by each other context.
  logic [N-1:0] ar_turn;
  logic [N-1:0] gpsc_turn;
  logic [N-1:0] s2wc_turn;
  logic [N-1:0] finish_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_turn <= '0;
      gpsc_turn <= '0;
      s2wc_turn <= '0;
      finish_turn <= '0;
    end else begin
      if (ar_grant != '0) begin
        ar_turn <= N'(turn_after(32'(ar_grant)));
      end
      if (gpsc_grant != '0) begin
        gpsc_turn <= N'(turn_after(32'(gpsc_grant)));
      end
      if (s2wc_grant != '0) begin
        s2wc_turn <= N'(turn_after(32'(s2wc_grant)));
      end
      if (finish_grant != '0) begin
        finish_turn <= N'(turn_after(32'(finish_grant)));
      end
    end
  end

  // READ ISSUE
  logic [N-1:0] ar_pick;
  logic [51:12] ar_htable;
  logic [8:0]   ar_index;
  logic [15:0]  ar_dom;
  logic [4:0]   ar_ctx;
  logic         ar_is_table;
  logic [9:0]   table_low;
  logic [51:21] table_high;
  logic [51:21] base_high_next;

  assign ar_pick = N'(pick_in_turn(32'(ar_request), 32'(ar_turn)));
  assign ar_valid = (ar_request != '0) & ar_space;
  assign ar_grant = ar_space ? ar_pick : '0;

  always_comb begin
    ar_htable = '0;
    ar_index = '0;
    ar_dom = '0;
    ar_is_table = 1'b0;
    for (int c = 0; c < N; c++) begin
      ar_htable = ar_htable | (all_htable[c] & {40{ar_pick[c]}});
      ar_index = ar_index | (all_index[c] & {9{ar_pick[c]}});
      ar_dom = ar_dom | (ctx_dom[c] & {16{ar_pick[c]}});
      ar_is_table = ar_is_table | (ar_pick[c] & (all_state[c] == S_TABLE));
    end
  end

  // The table address is DT_BASE + domain x 32. Only a carry of the low nine bits of the page reaches
  // the upper bits, so they are chosen between the base and its increment.
  assign table_low = {1'b0, cfg_dt_base[20:12]} + {1'b0, ar_dom[15:7]};
  assign base_high_next = cfg_dt_base[51:21] + 31'd1;
  assign table_high = table_low[9] ? base_high_next : cfg_dt_base[51:21];
  assign ar_ctx = index_of(32'(ar_pick));
  assign ar_id = ar_ctx;
  assign ar_table = ar_is_table;
  assign ar_addr = ar_is_table ? {table_high, table_low[8:0], ar_dom[6:0], 2'b00} : {ar_htable, ar_index};

  // WALK-CACHE LOOKUPS
  logic [N-1:0] gpsc_pick;
  logic [N-1:0] s2wc_pick;

  assign gpsc_pick = N'(pick_in_turn(32'(gpsc_request), 32'(gpsc_turn)));
  assign s2wc_pick = N'(pick_in_turn(32'(s2wc_request), 32'(s2wc_turn)));
  assign gpsc_lookup_valid = gpsc_request != '0;
  assign s2wc_lookup_valid = s2wc_request != '0;
  assign gpsc_grant = gpsc_lookup_grant ? gpsc_pick : '0;
  assign s2wc_grant = s2wc_lookup_grant ? s2wc_pick : '0;
  assign gpsc_lookup_ctx = index_of(32'(gpsc_pick));
  assign s2wc_lookup_ctx = index_of(32'(s2wc_pick));

  always_comb begin
    gpsc_lookup_dom = '0;
    gpsc_lookup_key = '0;
    s2wc_lookup_dom = '0;
    s2wc_lookup_key = '0;
    for (int c = 0; c < N; c++) begin
      gpsc_lookup_dom = gpsc_lookup_dom | (ctx_dom[c] & {16{gpsc_pick[c]}});
      gpsc_lookup_key = gpsc_lookup_key | (ctx_iova[c][47:21] & {27{gpsc_pick[c]}});
      s2wc_lookup_dom = s2wc_lookup_dom | (ctx_dom[c] & {16{s2wc_pick[c]}});
      s2wc_lookup_key = s2wc_lookup_key | (all_gtable[c] & {36{s2wc_pick[c]}});
    end
  end

  // WALK-CACHE FILLS
  // At most one beat arrives a cycle, so one mux serves both fills. A context that was killed before
  // its beat fills nothing, because its read may have returned after the sweep.
  logic         beat_any;
  logic [15:0]  beat_dom;
  logic [47:21] beat_iova;
  logic [47:12] beat_gtable;
  logic [2:0]   beat_state;
  logic         beat_killed;
  logic [1:0]   beat_glevel;
  logic [1:0]   beat_hlevel;
  logic         beat_good;
  logic         beat_host_leaf;
  logic         beat_guest_leaf;

  always_comb begin
    beat_dom = '0;
    beat_iova = '0;
    beat_gtable = '0;
    beat_state = '0;
    beat_killed = 1'b0;
    beat_glevel = '0;
    beat_hlevel = '0;
    for (int c = 0; c < N; c++) begin
      beat_dom = beat_dom | (ctx_dom[c] & {16{beat_here[c]}});
      beat_iova = beat_iova | (ctx_iova[c][47:21] & {27{beat_here[c]}});
      beat_gtable = beat_gtable | (all_gtable[c] & {36{beat_here[c]}});
      beat_state = beat_state | (all_state[c] & {3{beat_here[c]}});
      beat_killed = beat_killed | (all_killed[c] & beat_here[c]);
      beat_glevel = beat_glevel | (all_glevel[c] & {2{beat_here[c]}});
      beat_hlevel = beat_hlevel | (all_hlevel[c] & {2{beat_here[c]}});
    end
  end

  assign beat_any = beat_here != '0;
  assign beat_good = beat_any & ~beat_killed & ~beat_error & beat_v;
  assign beat_host_leaf = (beat_hlevel == 2'd0) | ((beat_hlevel != 2'd3) & beat_large);
  assign beat_guest_leaf = (beat_glevel == 2'd0) | ((beat_glevel != 2'd3) & beat_large);

  assign s2wc_fill_valid = beat_good & (beat_state == S_HOST) & beat_host_leaf;
  assign s2wc_fill_dom = beat_dom;
  assign s2wc_fill_key = beat_gtable;
  assign s2wc_fill_data[39:18] = beat_addr[51:30];
  assign s2wc_fill_data[17:9] = (beat_hlevel == 2'd2) ? beat_gtable[29:21] : beat_addr[29:21];
  assign s2wc_fill_data[8:0] = (beat_hlevel != 2'd0) ? beat_gtable[20:12] : beat_addr[20:12];
  assign s2wc_fill_data[42:40] = beat_perm;
  assign s2wc_fill_data[44:43] = beat_hlevel;

  assign gpsc_fill_valid = beat_good & (beat_state == S_GUEST) & ~beat_guest_leaf & (beat_glevel == 2'd1);
  assign gpsc_fill_dom = beat_dom;
  assign gpsc_fill_key = beat_iova;
  assign gpsc_fill_data = beat_addr[47:12];

  // ANSWER AND FILL HANDOFF
  // No walk answers at an edge that accepts a descriptor, so that a walk matched at that edge still
  // answers with a retry.
  logic [N-1:0] finish_pick;
  logic [7:0]   fin_id;
  logic [15:0]  fin_dom;
  logic [47:12] fin_iova;
  logic [2:0]   fin_acc;
  logic [51:12] fin_frame;
  logic [47:21] fin_gpa;
  logic [1:0]   fin_gsize;
  logic [1:0]   fin_hsize;
  logic [2:0]   fin_gperm;
  logic [2:0]   fin_hperm;
  logic [2:0]   fin_cause;
  logic         fin_killed;
  logic [2:0]   fin_perm;
  logic [1:0]   fin_size;
  logic [2:0]   answer_cause;

  assign finish_pick = N'(pick_in_turn(32'(finish_request), 32'(finish_turn)));
  assign finish_valid = (finish_request != '0) & rsp_ok & ~inv_accept;
  assign finish_grant = finish_valid ? finish_pick : '0;

  always_comb begin
    fin_id = '0;
    fin_dom = '0;
    fin_iova = '0;
    fin_acc = '0;
    fin_frame = '0;
    fin_gpa = '0;
    fin_gsize = '0;
    fin_hsize = '0;
    fin_gperm = '0;
    fin_hperm = '0;
    fin_cause = '0;
    fin_killed = 1'b0;
    for (int c = 0; c < N; c++) begin
      fin_id = fin_id | (all_id[c] & {8{finish_pick[c]}});
      fin_dom = fin_dom | (ctx_dom[c] & {16{finish_pick[c]}});
      fin_iova = fin_iova | (ctx_iova[c] & {36{finish_pick[c]}});
      fin_acc = fin_acc | (all_acc[c] & {3{finish_pick[c]}});
      fin_frame = fin_frame | (all_htable[c] & {40{finish_pick[c]}});
      fin_gpa = fin_gpa | (all_gtable[c][47:21] & {27{finish_pick[c]}});
      fin_gsize = fin_gsize | (all_gsize[c] & {2{finish_pick[c]}});
      fin_hsize = fin_hsize | (all_hsize[c] & {2{finish_pick[c]}});
      fin_gperm = fin_gperm | (all_gperm[c] & {3{finish_pick[c]}});
      fin_hperm = fin_hperm | (all_hperm[c] & {3{finish_pick[c]}});
      fin_cause = fin_cause | (all_cause[c] & {3{finish_pick[c]}});
      fin_killed = fin_killed | (all_killed[c] & finish_pick[c]);
    end
  end

  assign fin_perm = fin_gperm & fin_hperm;
  assign fin_size = (fin_gsize < fin_hsize) ? fin_gsize : fin_hsize;

  always_comb begin
    if (fin_killed) begin
      answer_cause = CAUSE_RETRY;
    end else if (fin_cause != CAUSE_NONE) begin
      answer_cause = fin_cause;
    end else if ((fin_acc & ~fin_perm) != 3'd0) begin
      answer_cause = CAUSE_PERM;
    end else begin
      answer_cause = CAUSE_NONE;
    end
  end

  assign rsp_id = fin_id;
  assign rsp_cause = answer_cause;
  assign rsp_frame = (answer_cause == CAUSE_NONE) ? fin_frame : '0;
  assign rsp_size = (answer_cause == CAUSE_NONE) ? fin_size : '0;
  assign rsp_perm = (answer_cause == CAUSE_NONE) ? fin_perm : '0;

  assign fill_valid = finish_valid & ~fin_killed & (fin_cause == CAUSE_NONE);
  assign fill_ctx = index_of(32'(finish_pick));
  assign fill_dom = fin_dom;
  assign fill_iova = fin_iova;
  assign fill_frame = fin_frame;
  assign fill_perm = fin_perm;
  assign fill_size = fin_size;
  assign fill_gpa = fin_gpa;

endmodule
