// Behavioural model of the 256-word by 128-bit SRAM macro for own simulations.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Write
  // An enable or address that is unknown spoils every word the write may have reached.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else begin
        mem[addr_in] <= 'x;
      end
    end
  end

  // Read
  // The output is unknown after every cycle but a clean read, so stale data shows up in four-state runs.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
