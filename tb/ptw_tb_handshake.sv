module ptw_tb_handshake #(
  parameter string NAME = "port",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  int               errors;
  int               transfers;
  bit               waiting;
  logic [WIDTH-1:0] held;

  // A raised valid stays high with its payload unchanged until the transfer.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting = 1'b0;
    end else begin
      if (waiting && !valid) begin
        errors++;
        $display("ERROR %0t ps %s: valid fell before the transfer", $time, NAME);
      end
      if (waiting && valid && payload !== held) begin
        errors++;
        $display("ERROR %0t ps %s: payload changed while waiting, %h then %h", $time, NAME, held, payload);
      end
      if (valid && ready)
        transfers++;
      waiting = valid && !ready;
      held = payload;
    end
  end

  initial begin
    errors = 0;
    transfers = 0;
    waiting = 1'b0;
  end

endmodule
