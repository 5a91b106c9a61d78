// Miss buffer: parks misses, starts walks and replays misses whose walk has ended.
module ptw_miss
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           cfg_en,

  // FROM THE LOOKUP
  input  logic                           miss_valid,
  input  logic [7:0]                     miss_id,
  input  logic [15:0]                    miss_dom,
  input  logic [47:12]                   miss_iova,
  input  logic [2:0]                     miss_acc,
  input  logic                           replay_done,
  input  logic [2:0]                     replay_done_entry,
  input  logic                           replay_done_miss,

  // REPLAY
  input  logic                           replay_ok,
  output logic                           replay_valid,
  input  logic                           replay_grant,
  output logic [2:0]                     replay_entry,
  output logic [7:0]                     replay_id,
  output logic [15:0]                    replay_dom,
  output logic [47:12]                   replay_iova,
  output logic [2:0]                     replay_acc,

  // WALK CONTEXTS
  input  logic [NUM_CONTEXTS-1:0]        ctx_busy,
  input  logic [NUM_CONTEXTS-1:0]        ctx_live,
  input  logic [NUM_CONTEXTS-1:0][15:0]  ctx_dom,
  input  logic [NUM_CONTEXTS-1:0][47:12] ctx_iova,
  output logic                           dispatch_valid,
  output logic [4:0]                     dispatch_ctx,
  output logic [7:0]                     dispatch_id,
  output logic [15:0]                    dispatch_dom,
  output logic [47:12]                   dispatch_iova,
  output logic [2:0]                     dispatch_acc,

  output logic [3:0]                     used,
  output logic                           cnt_walk
);

  localparam int N = NUM_CONTEXTS;

  localparam logic [2:0] M_FREE = 3'd0;
  localparam logic [2:0] M_PEND = 3'd1;    // needs a walk
  localparam logic [2:0] M_WAIT = 3'd2;    // waits on a live walk of its page
  localparam logic [2:0] M_REPLAY = 3'd3;  // wants the splinter port
  localparam logic [2:0] M_LOOK = 3'd4;    // replay in flight

  logic [7:0][2:0]  state;
  logic [7:0][62:0] request;
  logic [7:0]       free_entry;
  logic [7:0]       pend_entry;
  logic [7:0]       replay_entry_vec;
  logic [7:0]       alloc;

  for (genvar e = 0; e < 8; e++) begin : g_view
    assign free_entry[e] = state[e] == M_FREE;
    assign pend_entry[e] = state[e] == M_PEND;
    assign replay_entry_vec[e] = state[e] == M_REPLAY;
  end

  assign alloc = miss_valid ? 8'(first_one(32'(free_entry))) : 8'd0;

  // DISPATCH CANDIDATE
  // One parked miss a cycle, in turn, is compared with the live walks and started, parked on a walk, or
  // sent to replay when translation is disabled. The candidate and its request are taken a cycle ahead,
  // and it leaves the pool meanwhile, so it is still parked when it is decided.
  logic [2:0]   turn;
  logic [7:0]   pool;
  logic [7:0]   upper;
  logic [7:0]   next_candidate;
  logic [7:0]   candidate;
  logic         candidate_any;
  logic [62:0]  next_request;
  logic [62:0]  candidate_request;
  logic [N-1:0] same_page;
  logic [N-1:0] free_ctx;
  logic         park;
  logic         start;
  logic         resend;
  logic [4:0]   park_ctx;

  assign pool = pend_entry & ~candidate;
  assign upper = pool & ~((8'd1 << turn) - 8'd1);
  assign next_candidate = (upper != 8'd0) ? 8'(first_one(32'(upper))) : 8'(first_one(32'(pool)));
  assign candidate_any = candidate != 8'd0;

  always_comb begin
    next_request = '0;
    for (int e = 0; e < 8; e++) begin
      next_request = next_request | (request[e] & {63{next_candidate[e]}});
    end
  end

  always_ff @(posedge clk) begin
    candidate_request <= next_request;
  end

  for (genvar c = 0; c < N; c++) begin : g_ctx
    assign same_page[c] = ctx_live[c]
                          & (ctx_dom[c] == candidate_request[54:39])
                          & (ctx_iova[c] == candidate_request[38:3]);
  end

  assign free_ctx = N'(first_one(32'(~ctx_busy)));
  assign resend = candidate_any & ~cfg_en;
  assign park = candidate_any & cfg_en & (same_page != '0);
  assign start = candidate_any & cfg_en & (same_page == '0) & (free_ctx != '0);
  assign park_ctx = index_of(first_one(32'(same_page)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 8'd0;
      turn <= 3'd0;
    end else begin
      candidate <= next_candidate;
      if (next_candidate != 8'd0) begin
        turn <= 3'(index_of(32'(next_candidate))) + 3'd1;
      end
    end
  end

  assign dispatch_valid = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_walk <= 1'b0;
    end else begin
      cnt_walk <= start;
    end
  end
  assign dispatch_ctx = index_of(32'(free_ctx));
  assign {dispatch_id, dispatch_dom, dispatch_iova, dispatch_acc} = candidate_request;

  // REPLAY
  logic [7:0] replay_pick;

  assign replay_pick = 8'(first_one(32'(replay_entry_vec)));
  assign replay_valid = (replay_entry_vec != 8'd0) & replay_ok;
  assign replay_entry = 3'(index_of(32'(replay_pick)));

  always_comb begin
    {replay_id, replay_dom, replay_iova, replay_acc} = '0;
    for (int e = 0; e < 8; e++) begin
      {replay_id, replay_dom, replay_iova, replay_acc} = {replay_id, replay_dom, replay_iova, replay_acc}
                                                         | (request[e] & {63{replay_pick[e]}});
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0]  entry_state;
    logic [2:0]  state_d;
    logic [4:0]  entry_wait;
    logic [62:0] entry_request;
    logic        entry_clk;
    logic        walk_live;

    always_comb begin
      walk_live = 1'b0;
      for (int c = 0; c < N; c++) begin
        walk_live = walk_live | (ctx_live[c] & (entry_wait == 5'(c)));
      end
    end

    always_comb begin
      state_d = entry_state;
      case (entry_state)
        M_FREE: begin
          if (alloc[e]) begin
            state_d = M_PEND;
          end
        end
        M_PEND: begin
          if (candidate[e]) begin
            if (resend) begin
              state_d = M_REPLAY;
            end else if (park) begin
              state_d = M_WAIT;
            end else if (start) begin
              state_d = M_FREE;
            end
          end
        end
        M_WAIT: begin
          if (!walk_live) begin
            state_d = M_REPLAY;
          end
        end
        M_REPLAY: begin
          if (replay_grant & replay_pick[e]) begin
            state_d = M_LOOK;
          end
        end
        default: begin
          if (replay_done & (replay_done_entry == 3'(e))) begin
            state_d = replay_done_miss ? M_PEND : M_FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state <= M_FREE;
      end else begin
        entry_state <= state_d;
      end
    end

    always_ff @(posedge clk) begin
      if (candidate[e] & park) begin
        entry_wait <= park_ctx;
      end
    end

    ptw_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= {miss_id, miss_dom, miss_iova, miss_acc};
    end

    assign state[e] = entry_state;
    assign request[e] = entry_request;
  end

  always_comb begin
    used = '0;
    for (int e = 0; e < 8; e++) begin
      used = used + 4'(~free_entry[e]);
    end
  end

endmodule
