// Multi-flop synchronizer into the clk domain.
module ptw_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage <= '{default: '0};
    end else begin
      sync_stage[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        sync_stage[stage] <= sync_stage[stage - 1];
      end
    end
  end

  assign q = sync_stage[STAGES - 1];

endmodule
