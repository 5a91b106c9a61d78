module ptw_tb_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [51:0]  araddr,
  input  logic [4:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [4:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int MEM_LINES = 1 << 16;

  typedef struct {
    logic [4:0]   id;
    logic [255:0] data;
    logic [1:0]   resp;
    logic [51:0]  addr;
    bit           held;
    int unsigned  due;
  } read_t;

  // CONTENT
  logic [63:0]  words [logic [48:0]];
  logic [1:0]   resps [logic [48:0]];
  logic [127:0] image [MEM_LINES];

  // STATE
  read_t        pending [$];
  bit           beat_is_read;
  int unsigned  cycle;
  int unsigned  ar_low_left;
  logic [51:0]  holds [$];
  logic [39:0]  poison [$];
  bit           poison_armed;
  logic [51:0]  dt_base [2];
  logic [127:0] knobs;

  // COUNTS
  int           errors;
  int           held_count;
  int           domain_reads;
  int           pte_reads;
  int           max_outstanding;
  int           eligible [$];
  bit           ready_next;
  bit           presented;
  logic [4:0]   free_id;
  int           pick;
  bit           trace;

  // KNOBS
  function automatic int unsigned knob(input int field);
    return int'(knobs[field * 8 +: 8]);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps memory: %s", $time, message);
  endfunction

  // SEQUENCER ACCESS
  function automatic int load(input string path);
    int count;
    count = 0;
    for (int i = 0; i < MEM_LINES; i++)
      image[i] = '0;
    $readmemh(path, image);
    words.delete();
    resps.delete();
    for (int i = 0; i < MEM_LINES; i++) begin
      if (image[i][127]) begin
        words[image[i][115:67]] = image[i][63:0];
        if (image[i][121:120] != 2'd0)
          resps[image[i][115:67]] = image[i][121:120];
        count++;
      end
    end
    return count;
  endfunction

  function automatic void patch(input logic [51:0] addr, input logic [63:0] data, input logic [1:0] resp);
    words[addr[51:3]] = data;
    if (resp != 2'd0)
      resps[addr[51:3]] = resp;
    else if (resps.exists(addr[51:3]))
      resps.delete(addr[51:3]);
  endfunction

  function automatic void set_knobs(input logic [127:0] value);
    knobs = value;
  endfunction

  function automatic void hold(input logic [51:0] addr);
    holds.push_back(addr);
  endfunction

  function automatic void release_all();
    holds.delete();
    foreach (pending[i]) begin
      if (pending[i].held) begin
        pending[i].held = 1'b0;
        pending[i].due = cycle + 2;
      end
    end
    held_count = 0;
  endfunction

  function automatic void release_except(input logic [51:0] addr);
    foreach (pending[i]) begin
      if (pending[i].held && pending[i].addr != addr) begin
        pending[i].held = 1'b0;
        pending[i].due = cycle + 2;
        held_count--;
      end
    end
  endfunction

  function automatic void set_poison(input int op, input logic [39:0] frame);
    case (op)
      0: poison.push_back(frame);
      1: poison_armed = 1'b1;
      default: begin
        poison.delete();
        poison_armed = 1'b0;
      end
    endcase
  endfunction

  function automatic void set_dt_base(input int slot, input logic [51:0] base);
    if (slot == 0) begin
      dt_base[0] = base;
      dt_base[1] = base;
    end else begin
      dt_base[1] = base;
    end
  endfunction

  function automatic void clear_counts();
    domain_reads = 0;
    pte_reads = 0;
  endfunction

  function automatic logic [63:0] word_at(input logic [51:0] addr);
    if (words.exists(addr[51:3]))
      return words[addr[51:3]];
    return 64'd0;
  endfunction

  // reads still owed to the block; a beat taken at this edge no longer counts
  function automatic bit id_busy(input logic [4:0] id);
    foreach (pending[i])
      if (pending[i].id == id)
        return 1'b1;
    return beat_is_read && rvalid && !rready && rid == id;
  endfunction

  // A read is outstanding until the edge that accepts its beat, and a read address accepted at that same
  // edge was still sent beside it.
  function automatic bit id_outstanding(input logic [4:0] id);
    foreach (pending[i])
      if (pending[i].id == id)
        return 1'b1;
    return beat_is_read && rvalid && rid == id;
  endfunction

  function automatic int outstanding_now();
    return pending.size() + ((beat_is_read && rvalid && !rready) ? 1 : 0);
  endfunction

  // READ ADDRESS
  function automatic void accept_read();
    read_t read;
    logic [51:0] block;
    bit domain;

    if (arlen != 8'd0)
      fail($sformatf("arlen %0d", arlen));
    if (arburst != 2'd1)
      fail($sformatf("arburst %0d", arburst));
    if (arcache != 4'b0010)
      fail($sformatf("arcache %b", arcache));
    if (arprot != 3'b011)
      fail($sformatf("arprot %b", arprot));
    if (id_outstanding(arid))
      fail($sformatf("AXI ID rule broken: read of %h issued on ID %0d while an earlier read on that ID is still outstanding",
                     araddr, arid));
    if (outstanding_now() >= 16)
      fail("more than 16 reads outstanding");

    domain = arsize == 3'd5;
    if (domain) begin
      domain_reads++;
      if (araddr[4:0] != 5'd0)
        fail($sformatf("domain table read %h not 32-byte aligned", araddr));
      if (!((araddr >= dt_base[0] && araddr - dt_base[0] < 52'h20_0000)
            || (araddr >= dt_base[1] && araddr - dt_base[1] < 52'h20_0000)))
        fail($sformatf("domain table read %h outside the committed domain tables %h %h", araddr,
                       dt_base[0], dt_base[1]));
    end else begin
      pte_reads++;
      if (arsize != 3'd3)
        fail($sformatf("arsize %0d", arsize));
      if (araddr[2:0] != 3'd0)
        fail($sformatf("PTE read %h not 8-byte aligned", araddr));
    end
    if (!words.exists(araddr[51:3]))
      fail($sformatf("read of %h, which no walk of this test reads", araddr));
    if (poison_armed)
      foreach (poison[i])
        if (poison[i] == araddr[51:12])
          fail($sformatf("read of %h in a page freed before the last completed wait", araddr));

    block = {araddr[51:5], 5'd0};
    for (int lane = 0; lane < 4; lane++)
      read.data[lane * 64 +: 64] = word_at(block + 52'(lane * 8));
    read.resp = resps.exists(araddr[51:3]) ? resps[araddr[51:3]] : 2'd0;
    if (read.resp == 2'd0 && chance(knob(14)))
      read.resp = 2'd1;
    read.id = arid;
    read.addr = araddr;
    read.held = 1'b0;
    foreach (holds[i]) begin
      if (holds[i] == araddr) begin
        read.held = 1'b1;
        held_count++;
        holds.delete(i);
        break;
      end
    end
    read.due = cycle + knob(5) + ((knob(6) > knob(5)) ? $urandom % (knob(6) - knob(5) + 1) : 0);
    pending.push_back(read);
    if (trace)
      $display("%0d AR ID %0d addr %h size %0d%s", cycle, arid, araddr, arsize, read.held ? " held" : "");
  endfunction

  // CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending.delete();
      holds.delete();
      held_count = 0;
      rvalid <= 1'b0;
      arready <= 1'b0;
      beat_is_read <= 1'b0;
      rdata <= '0;
      rid <= '0;
      rresp <= '0;
      rlast <= 1'b1;
      ar_low_left <= 0;
    end else begin
      cycle++;

      if (rvalid && rready) begin
        rvalid <= 1'b0;
        beat_is_read <= 1'b0;
      end
      if (arvalid && arready)
        accept_read();

      ready_next = 1'b1;
      if (knobs[121])
        ready_next = 1'b0;
      else if (ar_low_left != 0) begin
        ready_next = 1'b0;
        ar_low_left <= ar_low_left - 1;
      end else if (chance(knob(2))) begin
        ready_next = 1'b0;
        ar_low_left <= $urandom % (knob(3) + 1);
      end

      presented = 1'b0;
      if ((!rvalid || rready) && !knobs[123] && !chance(knob(4))) begin
        eligible.delete();
        foreach (pending[i])
          if (!pending[i].held && pending[i].due <= cycle)
            eligible.push_back(i);
        if (eligible.size() != 0) begin
          pick = eligible[$urandom % eligible.size()];
          rvalid <= 1'b1;
          rdata <= pending[pick].data;
          rid <= pending[pick].id;
          rresp <= pending[pick].resp;
          rlast <= 1'b1;
          beat_is_read <= 1'b1;
          if (trace)
            $display("%0d R ID %0d addr %h resp %0d", cycle, pending[pick].id, pending[pick].addr, pending[pick].resp);
          pending.delete(pick);
          presented = 1'b1;
        end else if (chance(knob(13))) begin
          // the ID of an address still waiting for arready is the likeliest to be taken by mistake
          free_id = (arvalid && !arready) ? arid : 5'($urandom);
          if (!id_busy(free_id)) begin
            // a beat on an ID with no read outstanding, offered while no AR can transfer
            ready_next = 1'b0;
            rvalid <= 1'b1;
            rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            rid <= free_id;
            rresp <= 2'd0;
            rlast <= 1'b1;
            beat_is_read <= 1'b0;
            presented = 1'b1;
            if (trace)
              $display("%0d R ID %0d with no read outstanding", cycle, free_id);
          end
        end
      end
      if (!presented && rvalid && rready)
        rvalid <= 1'b0;
      arready <= ready_next;
      if (pending.size() > max_outstanding)
        max_outstanding = pending.size();
    end
  end

  initial begin
    errors = 0;
    held_count = 0;
    domain_reads = 0;
    pte_reads = 0;
    max_outstanding = 0;
    cycle = 0;
    poison_armed = 1'b0;
    trace = $test$plusargs("trace");
    knobs = '0;
    dt_base[0] = '0;
    dt_base[1] = '0;
  end

endmodule
