// Shared field positions and invalidation match functions of the walker.
package ptw_pkg;

  // SPLINTER ENTRY LAYOUT
  localparam int E_TAG = 0;     // IOVA [47:20], 28 bits
  localparam int E_DOM = 28;    // domain, 16 bits
  localparam int E_FRAME = 44;  // host 4 KB frame, 40 bits
  localparam int E_PERM = 84;   // read, write, execute
  localparam int E_SIZE = 87;   // 0 4 KB, 1 2 MB, 2 1 GB
  localparam int E_GPA = 89;    // guest-physical [47:21], 27 bits
  localparam int E_BITS = 116;

  // RESPONSE CAUSES
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_RETRY = 3'd1;
  localparam logic [2:0] CAUSE_DISABLED = 3'd2;
  localparam logic [2:0] CAUSE_DOMAIN = 3'd3;
  localparam logic [2:0] CAUSE_GUEST = 3'd4;
  localparam logic [2:0] CAUSE_HOST = 3'd5;
  localparam logic [2:0] CAUSE_PERM = 3'd6;
  localparam logic [2:0] CAUSE_BUS = 3'd7;

  // Address bits [47:12] that a range of 4 KB << order keeps in its compare.
  function automatic logic [47:12] range_keep(input logic [5:0] order);
    for (int i = 12; i < 48; i++) begin
      range_keep[i] = 6'(i - 12) >= order;
    end
  endfunction

  // Address bits [47:12] that a page of the given size keeps, with size 3 taken as 1 GB.
  function automatic logic [47:12] page_keep(input logic [1:0] size);
    page_keep = '1;
    if (size != 2'd0) begin
      page_keep[20:12] = '0;
    end
    if (size[1]) begin
      page_keep[29:21] = '0;
    end
  endfunction

  // Two aligned power-of-two blocks overlap when the larger one holds the smaller.
  function automatic logic overlap(input logic [47:12] base, input logic [47:12] keep,
                                   input logic [47:12] addr, input logic [47:12] pkeep);
    overlap = &(~(base ^ addr) | ~(keep & pkeep));
  endfunction

  // Lowest set bit of a request vector.
  function automatic logic [31:0] first_one(input logic [31:0] request);
    first_one = request & (~request + 32'd1);
  endfunction

  // Lowest set bit of a request vector at or above the turn mask, else its lowest set bit: the
  // request after the last one granted goes first, in turn.
  function automatic logic [31:0] pick_in_turn(input logic [31:0] request, input logic [31:0] mask);
    logic [31:0] upper;
    upper = request & mask;
    pick_in_turn = (upper != '0) ? first_one(upper) : first_one(request);
  endfunction

  // Turn mask after a one-hot grant: the bits above it.
  function automatic logic [31:0] turn_after(input logic [31:0] grant);
    turn_after = ~((grant << 1) - 32'd1);
  endfunction

  // Index of a one-hot vector.
  function automatic logic [4:0] index_of(input logic [31:0] onehot);
    index_of = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        index_of = index_of | 5'(i);
      end
    end
  endfunction

endpackage
