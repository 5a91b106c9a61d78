module ptw_walk_turns #(
  parameter int CONTEXTS = 16
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [CONTEXTS-1:0][2:0]      state,
  input logic [CONTEXTS-1:0]           beat_here,
  input logic [CONTEXTS-1:0]           ar_grant
);

  // context states of ptw_walk
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_DONE = 3'd6;
  localparam logic [2:0] S_FILL = 3'd7;

  // WAIT BETWEEN A WALK'S READS
  // Counted from the edge at which a read returns to the edge at which the same walk's next read
  // is granted. A walk that ends after its read counts nothing.
  int unsigned bound;
  int unsigned cycle;
  int unsigned returned [CONTEXTS];
  bit          waiting [CONTEXTS];
  int unsigned longest [CONTEXTS];
  int unsigned reads [CONTEXTS];

  initial begin
    if (!$value$plusargs("read_wait_bound=%d", bound)) begin
      $display("ERROR read turns: no +read_wait_bound given");
      $display("BENCH FAIL");
      $finish(0);
    end
    cycle = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      waiting[c] = 1'b0;
      longest[c] = 0;
      reads[c] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n || state[c] == S_IDLE || state[c] == S_DONE || state[c] == S_FILL) begin
        waiting[c] = 1'b0;
      end
      if (rst_n && ar_grant[c]) begin
        reads[c]++;
        if (waiting[c] && cycle - returned[c] > longest[c]) begin
          longest[c] = cycle - returned[c];
        end
        waiting[c] = 1'b0;
        if (longest[c] > bound) begin
          $display("ERROR %0t ps: read turn rule broken: context %0d waited %0d cycles from a read's return to its next read, bound %0d",
                   $time, c, longest[c], bound);
          $display("BENCH FAIL");
          $finish(0);
        end
      end
      if (rst_n && beat_here[c]) begin
        returned[c] = cycle;
        waiting[c] = 1'b1;
      end
    end
  end

  // These lines follow the verdict line, and tb/run_turns.sh reads the verdict above them.
  final begin
    int unsigned worst;
    int unsigned fewest;
    worst = 0;
    fewest = '1;
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("turns: context %0d, %0d reads, longest wait %0d cycles", c, reads[c], longest[c]);
      worst = (longest[c] > worst) ? longest[c] : worst;
      fewest = (reads[c] < fewest) ? reads[c] : fewest;
    end
    $display("turns: longest wait %0d cycles of bound %0d, fewest reads %0d", worst, bound, fewest);
  end

endmodule

bind ptw_walk ptw_walk_turns #(.CONTEXTS(NUM_CONTEXTS)) u_turns (
  .clk       (clk),
  .rst_n     (rst_n),
  .state     (all_state),
  .beat_here (beat_here),
  .ar_grant  (ar_grant)
);
