// Reset synchronizer with asynchronous assertion and a timed copy for synchronous resets.
module ptw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_n
);

  logic [1:0] reset_stage;
  logic       reset_stage_timed;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage <= '0;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  // The synchronous resets take this extra flop, so that their assertion also arrives on a clock edge and
  // no flop of a bus sees the reset at an edge that its neighbours miss.
  always_ff @(posedge clk) begin
    reset_stage_timed <= reset_stage[1];
  end

  // Scan bypass
  assign rst_async_n = test_mode ? rst_in_n : reset_stage[1];
  assign rst_n = test_mode ? rst_in_n : reset_stage_timed;

endmodule
