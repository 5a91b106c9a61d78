// Two-way walk cache of 128 sets with its port, valid bits, sweep and filter.
module ptw_walk_cache
  import ptw_pkg::*;
#(
  parameter int KEY_LOW = 21,       // lowest address bit of the key
  parameter int DATA_W = 36,
  parameter bit IOVA_KEYED = 1'b1   // cleared by IOVA ranges, else by guest-physical ranges
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // LOOKUP
  input  logic                lookup_valid,
  output logic                lookup_grant,
  input  logic [4:0]          lookup_ctx,
  input  logic [15:0]         lookup_dom,
  input  logic [47:KEY_LOW]   lookup_key,
  output logic                result_valid,
  output logic [4:0]          result_ctx,
  output logic                result_hit,
  output logic [DATA_W-1:0]   result_data,

  // FILL
  input  logic                fill_valid,
  input  logic [15:0]         fill_dom,
  input  logic [47:KEY_LOW]   fill_key,
  input  logic [DATA_W-1:0]   fill_data,

  // SWEEP AND FILTER
  input  logic                sweep_valid,
  input  logic [6:0]          sweep_set,
  output logic                sweep_grant,
  input  logic                filter_on,
  input  logic                act_domain,
  input  logic                act_iova,
  input  logic                act_gpa,
  input  logic [15:0]         act_dom,
  input  logic [47:12]        act_base,
  input  logic [47:12]        act_keep,

  // MACROS
  // Way w sits in macros 2w (low half) and 2w+1 (high half).
  output logic [3:0]          ram_ce,
  output logic [3:0]          ram_we,
  output logic [6:0]          ram_addr,
  output logic [127:0]        ram_wdata,
  input  logic [3:0][63:0]    ram_rdata
);

  localparam int TAG_W = 41 - KEY_LOW;
  localparam int ENTRY_W = 16 + TAG_W + DATA_W;
  localparam int T_LOW = 16;
  localparam int D_LOW = 16 + TAG_W;

  logic         act_range;
  logic [47:12] key_keep;

  assign act_range = IOVA_KEYED ? act_iova : act_gpa;
  assign key_keep = page_keep((KEY_LOW == 21) ? 2'd1 : 2'd0);

  // PENDING WRITE
  // A fill writes at the next edge, ahead of sweeps and lookups, so it never waits longer than a cycle.
  logic                wr_valid;
  logic [15:0]         wr_dom;
  logic [47:KEY_LOW]   wr_key;
  logic [DATA_W-1:0]   wr_data;
  logic                wr_clk;
  logic                wr_drop;
  logic                wr_go;
  logic [6:0]          wr_set;
  logic [1:0]          wr_valid_bits;
  logic                wr_way;
  logic                way_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= fill_valid;
    end
  end

  ptw_clock_gate u_wr_gate (
    .clk     (clk),
    .en      (fill_valid),
    .test_en (scan_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_dom <= fill_dom;
    wr_key <= fill_key;
    wr_data <= fill_data;
  end

  assign wr_drop = filter_on
                   & (wr_dom == act_dom)
                   & (act_domain | (act_range & overlap(act_base, act_keep, 36'(wr_key) << (KEY_LOW - 12), key_keep)));
  assign wr_go = wr_valid & ~wr_drop;
  assign wr_set = wr_key[KEY_LOW +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_turn <= 1'b0;
    end else if (wr_go) begin
      way_turn <= ~way_turn;
    end
  end

  // PORT
  logic [1:0] write_ways;
  logic       stage_load;

  assign sweep_grant = sweep_valid & ~wr_valid;
  assign lookup_grant = lookup_valid & ~wr_valid & ~sweep_valid;
  assign stage_load = sweep_grant | lookup_grant;
  assign write_ways = wr_way ? 2'b10 : 2'b01;

  always_comb begin
    if (wr_valid) begin
      ram_addr = wr_set;
    end else if (sweep_valid) begin
      ram_addr = sweep_set;
    end else begin
      ram_addr = lookup_key[KEY_LOW +: 7];
    end
  end

  assign ram_ce = wr_go ? {{2{write_ways[1]}}, {2{write_ways[0]}}} : {4{stage_load}};
  assign ram_we = wr_go ? {{2{write_ways[1]}}, {2{write_ways[0]}}} : 4'd0;
  assign ram_wdata = 128'({wr_data, wr_key[47:KEY_LOW + 7], wr_dom});

  // READ STAGE
  logic              rd_lookup;
  logic              rd_sweep;
  logic [6:0]        rd_set;
  logic [4:0]        rd_ctx;
  logic [15:0]       rd_dom;
  logic [TAG_W-1:0] rd_tag;
  logic              rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_lookup <= 1'b0;
      rd_sweep <= 1'b0;
    end else begin
      rd_lookup <= lookup_grant;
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
    rd_set <= ram_addr;
    rd_ctx <= lookup_ctx;
    rd_dom <= lookup_dom;
    rd_tag <= lookup_key[47:KEY_LOW + 7];
  end

  // VALID BITS
  logic [127:0][1:0] valid;
  logic              clear_valid;
  logic [6:0]        clear_set;
  logic [1:0]        clear_mask;

  assign wr_valid_bits = valid[wr_set];
  assign wr_way = ~wr_valid_bits[0] ? 1'b0 : (~wr_valid_bits[1] ? 1'b1 : way_turn);

  for (genvar g = 0; g < 8; g++) begin : g_valid
    logic             group_en;
    logic             group_clk;
    logic [15:0][1:0] bits;

    assign group_en = ~rst_n
                      | (wr_go & (wr_set[6:4] == 3'(g)))
                      | (clear_valid & (clear_set[6:4] == 3'(g)));

    ptw_clock_gate u_gate (
      .clk     (clk),
      .en      (group_en),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 2; w++) begin
          bits[s][w] <= rst_n
                        & ((wr_go & (wr_set == 7'(g * 16 + s)) & write_ways[w])
                           | (bits[s][w] & ~(clear_valid & (clear_set == 7'(g * 16 + s)) & clear_mask[w])));
        end
      end
    end

    for (genvar s = 0; s < 16; s++) begin : g_set
      assign valid[g * 16 + s] = bits[s];
    end
  end

  // COMPARE
  logic [1:0]        set_valid;
  logic [1:0]        hit_way;
  logic [1:0]        sweep_way;
  logic [1:0]        clear_block;
  logic [DATA_W-1:0] hit_data;
  logic [1:0][DATA_W-1:0] way_data;

  assign set_valid = valid[rd_set];

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [127:0]       line;
    logic [ENTRY_W-1:0] entry;
    logic               dom_hit;
    logic               act_match;
    logic               unused_line;

    assign line = {ram_rdata[2 * w + 1], ram_rdata[2 * w]};
    assign entry = line[ENTRY_W-1:0];
    assign unused_line = ^line[127:ENTRY_W];
    assign dom_hit = entry[15:0] == rd_dom;
    assign act_match = (entry[15:0] == act_dom)
                       & (act_domain
                          | (act_range & overlap(act_base, act_keep,
                                                 36'({entry[T_LOW +: TAG_W], rd_set}) << (KEY_LOW - 12),
                                                 key_keep)));
    assign hit_way[w] = set_valid[w] & dom_hit
                        & (entry[T_LOW +: TAG_W] == rd_tag)
                        & ~(filter_on & act_match);
    assign sweep_way[w] = set_valid[w] & act_match;
    assign way_data[w] = entry[D_LOW +: DATA_W];
  end

  assign hit_data = hit_way[0] ? way_data[0] : way_data[1];

  // sweep clears, a cycle after the compare
  assign clear_block = (wr_go & (wr_set == rd_set)) ? write_ways : 2'b00;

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

  // RESULT
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= rd_lookup;
    end
  end

  ptw_clock_gate u_result_gate (
    .clk     (clk),
    .en      (rd_lookup),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_ctx <= rd_ctx;
    result_hit <= hit_way != 2'b00;
    result_data <= hit_data;
  end

endmodule
