// Pending splinter fill: reads its set, then writes only if the page is not yet cached.
module ptw_fill
  import ptw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FROM THE WALK
  input  logic               load_valid,
  input  logic [4:0]         load_ctx,
  input  logic [15:0]        load_dom,
  input  logic [47:12]       load_iova,
  input  logic [51:12]       load_frame,
  input  logic [2:0]         load_perm,
  input  logic [1:0]         load_size,
  input  logic [47:21]       load_gpa,
  output logic               free,
  output logic               done,
  output logic [4:0]         done_ctx,

  // SPLINTER PORT
  output logic               read_req,
  output logic               write_slot,
  output logic               write_req,
  output logic [15:0]        fill_dom,
  output logic [47:12]       fill_iova,
  output logic [E_BITS-1:0]  fill_entry,
  output logic [2:0]         fill_way,
  input  logic               check_valid,
  input  logic               check_dup,
  input  logic [2:0]         check_victim,

  // INVALIDATION
  input  logic               kill_valid,
  input  logic               kill_domain,
  input  logic               kill_iova,
  input  logic               kill_gpa,
  input  logic [15:0]        kill_dom,
  input  logic [47:12]       kill_base,
  input  logic [47:12]       kill_keep,
  input  logic               filter_on,
  input  logic               act_domain,
  input  logic               act_iova,
  input  logic               act_gpa,
  input  logic [15:0]        act_dom,
  input  logic [47:12]       act_base,
  input  logic [47:12]       act_keep
);

  localparam logic [1:0] F_IDLE = 2'd0;
  localparam logic [1:0] F_READ = 2'd1;
  localparam logic [1:0] F_CHECK = 2'd2;
  localparam logic [1:0] F_WRITE = 2'd3;

  logic [1:0]   state;
  logic [4:0]   ctx;
  logic [51:12] frame;
  logic [2:0]   perm;
  logic [1:0]   size;
  logic [47:21] gpa;
  logic         load_clk;

  ptw_clock_gate u_load_gate (
    .clk     (clk),
    .en      (load_valid),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ctx <= load_ctx;
    fill_dom <= load_dom;
    fill_iova <= load_iova;
    frame <= load_frame;
    perm <= load_perm;
    size <= load_size;
    gpa <= load_gpa;
  end

  always_ff @(posedge clk) begin
    if (check_valid & (state == F_CHECK)) begin
      fill_way <= check_victim;
    end
  end

  // MATCH AGAINST THE DESCRIPTOR HEAD AND THE ACTIVE DESCRIPTOR
  logic [47:12] page_mask;
  logic [47:12] gpa_page;
  logic         kill_match;
  logic         act_match;
  logic         filter_hit;
  logic         drop;

  assign page_mask = page_keep(size);
  assign gpa_page = {gpa, 9'd0};
  assign kill_match = (fill_dom == kill_dom)
                      & (kill_domain
                         | (kill_iova & overlap(kill_base, kill_keep, fill_iova, page_mask))
                         | (kill_gpa & overlap(kill_base, kill_keep, gpa_page, page_keep(2'd1))));
  assign act_match = (fill_dom == act_dom)
                     & (act_domain
                        | (act_iova & overlap(act_base, act_keep, fill_iova, page_mask))
                        | (act_gpa & overlap(act_base, act_keep, gpa_page, page_keep(2'd1))));

  // The match with the active descriptor is taken a cycle late, so that the write enable starts at a
  // flop. That is safe because a fill is compared with the head as it is accepted, unless its write is at
  // that edge, and such a write completes and the sweep clears it.
  always_ff @(posedge clk) begin
    filter_hit <= filter_on & act_match;
  end

  assign drop = (((state == F_CHECK) | (state == F_WRITE)) & filter_hit)
                | (((state == F_READ) | (state == F_CHECK)) & kill_valid & kill_match);

  // SEQUENCE
  logic [1:0] state_d;
  logic       finished;

  assign free = state == F_IDLE;
  assign read_req = state == F_READ;
  assign write_slot = state == F_WRITE;
  assign write_req = write_slot & ~filter_hit;
  assign fill_entry[E_TAG +: 28] = fill_iova[47:20];
  assign fill_entry[E_DOM +: 16] = fill_dom;
  assign fill_entry[E_FRAME +: 40] = frame;
  assign fill_entry[E_PERM +: 3] = perm;
  assign fill_entry[E_SIZE +: 2] = size;
  assign fill_entry[E_GPA +: 27] = gpa;

  always_comb begin
    state_d = state;
    finished = 1'b0;
    case (state)
      F_IDLE: begin
        if (load_valid) begin
          state_d = F_READ;
        end
      end
      F_READ: begin
        state_d = F_CHECK;
      end
      F_CHECK: begin
        if (check_valid) begin
          state_d = check_dup ? F_IDLE : F_WRITE;
          finished = check_dup;
        end
      end
      default: begin
        state_d = F_IDLE;
        finished = 1'b1;
      end
    endcase
    if (drop) begin
      state_d = F_IDLE;
      finished = 1'b1;
    end
  end

  // The walk hears of the end a cycle later, which keeps the drop compare off its context state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= F_IDLE;
      done <= 1'b0;
    end else begin
      state <= state_d;
      done <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      done_ctx <= ctx;
    end
  end

endmodule
