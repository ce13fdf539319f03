module scrub_unit_tb;

  // must match the unit's HAZARD_ENTRIES, set together by the make fragment
  parameter int ENTRIES = 32;

  localparam int PERIOD = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    forever begin
      #(PERIOD / 2) clk = !clk;
    end
  end

  logic          accept = 1'b0;
  logic          scrub_en = 1'b1;
  logic [1:0]    snoop_valid = '0;
  logic [1:0]    snoop_pc = '0;
  logic [22:0]   snoop_addr [2];
  logic [1:0]    snq_valid;
  logic [3:0]    snq_pc;
  logic [45:0]   snq_addr;
  logic [3:0]    cap_valid = '0;
  logic [91:0]   cap_addr = '0;
  logic [3:0]    cap_half = '0;
  logic [1023:0] cap_data = '0;
  logic          scrub_valid;
  logic [1:0]    scrub_pc;
  logic [22:0]   scrub_addr;
  logic          scrub_half;
  logic [255:0]  scrub_data;
  logic [15:0]   scrub_check;
  logic          scrub_ready = 1'b0;
  logic [3:0]    ev_dropped;
  logic [1:0]    ev_snoop_hit;
  logic          ev_done;

  initial begin
    snoop_addr[0] = '0;
    snoop_addr[1] = '0;
  end

  scrub_unit #(
    .HAZARD_ENTRIES (ENTRIES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .accept       (accept),
    .scrub_en     (scrub_en),
    .snoop0_valid (snoop_valid[0]),
    .snoop0_pc    (snoop_pc[0]),
    .snoop0_addr  (snoop_addr[0]),
    .snoop1_valid (snoop_valid[1]),
    .snoop1_pc    (snoop_pc[1]),
    .snoop1_addr  (snoop_addr[1]),
    .snq_valid    (snq_valid),
    .snq_pc       (snq_pc),
    .snq_addr     (snq_addr),
    .cap_valid    (cap_valid),
    .cap_addr     (cap_addr),
    .cap_half     (cap_half),
    .cap_data     (cap_data),
    .scrub_valid  (scrub_valid),
    .scrub_pc     (scrub_pc),
    .scrub_addr   (scrub_addr),
    .scrub_half   (scrub_half),
    .scrub_data   (scrub_data),
    .scrub_check  (scrub_check),
    .scrub_ready  (scrub_ready),
    .ev_dropped   (ev_dropped),
    .ev_snoop_hit (ev_snoop_hit),
    .ev_done      (ev_done)
  );

  int errors = 0;
  string phase = "reset";
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR in cycle %0d of %s: %s", cycle, phase, what);
    end
  endtask

  // captures that were taken and have not finished, per PC in capture order
  typedef struct {
    int          id;
    logic [22:0] addr;
    logic        half;
    logic [255:0] data;
    int          cycle;
    int          covered;
  } capture_t;

  capture_t pending [4][$];
  int       next_id = 0;
  int       taken = 0;
  int       dropped = 0;
  int       done = 0;
  int       cancelled = 0;
  int       hits [2] = '{0, 0};
  int       valid_cycles = 0;
  int       handshake_cycle = -1;
  logic [1:0] handshake_pc;

  // stimulus for the coming cycle
  logic [3:0]   want_valid;
  logic [22:0]  want_addr [4];
  logic [3:0]   want_half;
  logic [255:0] want_data [4];

  // the decoder does not present a burst that matches the registered snoop
  logic [1:0]   last_snoop_valid = '0;
  logic [1:0]   last_snoop_pc = '0;
  logic [22:0]  last_snoop_addr [2];

  // previous cycle's port state, for the hold rule
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [1:0]   last_pc;
  logic [22:0]  last_addr;
  logic         last_half;
  logic [255:0] last_data;
  logic [15:0]  last_check;
  logic [1:0]   last_pin_valid = '0;
  logic [1:0]   last_pin_pc;
  logic [22:0]  last_pin_addr [2];
  logic [1:0]   expect_hit = '0;
  bit           rst_at_last = 1'b1;
  bit           rst_seen = 0;
  bit [3:0]     cleared_now;
  logic [3:0]   ev_dropped_seen;

  function automatic logic [255:0] random_data();
    logic [255:0] d;
    for (int i = 0; i < 8; i++) begin
      d[32 * i +: 32] = $urandom;
    end
    return d;
  endfunction

  // the code's own definition, independent of the encoder: S0 = S1 = 0, symbol i at alpha^i
  function automatic bit codeword(input logic [255:0] data, input logic [15:0] check);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] symbol;
    s0 = '0;
    s1 = '0;
    for (int i = 33; i >= 0; i--) begin
      for (int b = 0; b < 8; b++) begin
        symbol[b] = i < 32 ? data[32 * b + i] : check[2 * b + i - 32];
      end
      s0 = s0 ^ symbol;
      s1 = {s1[6:0], 1'b0} ^ (s1[7] ? 8'h1D : 8'h00) ^ symbol;
    end
    return s0 == 0 && s1 == 0;
  endfunction

  function automatic bit snoop_covers(input int port, input int pc, input logic [22:0] addr,
                                      input logic [1:0] valid, input logic [1:0] pc_bit,
                                      input logic [22:0] address [2]);
    return valid[port] && pc == 2 * port + int'(pc_bit[port]) && address[port] == addr;
  endfunction

  task automatic clear_stimulus();
    want_valid = '0;
    want_half = '0;
    for (int p = 0; p < 4; p++) begin
      want_addr[p] = '0;
      want_data[p] = '0;
    end
  endtask

  // one core cycle: called at a falling edge, it applies the stimulus and returns at the next
  // falling edge, where the caller sets up the following cycle
  logic [1:0] pin_valid = '0;

  task automatic step();
    cycle++;
    for (int p = 0; p < 4; p++) begin
      cap_valid[p] = want_valid[p];
      if (want_valid[p]) begin
        for (int port = 0; port < 2; port++) begin
          if (snoop_covers(port, p, want_addr[p], last_snoop_valid, last_snoop_pc, last_snoop_addr)) begin
            cap_valid[p] = 1'b0;
          end
        end
      end
      cap_addr[23 * p +: 23] = want_addr[p];
      cap_half[p] = want_half[p];
      cap_data[256 * p +: 256] = want_data[p];
    end
    pin_valid = snoop_valid & {2{accept}};
    last_snoop_valid = pin_valid;
    last_snoop_pc = snoop_pc;
    last_snoop_addr = snoop_addr;
    @(negedge clk);
  endtask

  // the checks run just before each rising edge
  initial begin
    forever begin
      @(negedge clk);
      #(PERIOD / 2 - 100);
      check_cycle();
    end
  end

  task automatic check_cycle();
    bit handshake;
    bit matched;
    capture_t c;
    int newly [2];

    // registered snoops
    for (int port = 0; port < 2; port++) begin
      if (snq_valid[port] !== (last_pin_valid[port] && !rst_at_last)) begin
        fail($sformatf("snq_valid[%0d] is %b", port, snq_valid[port]));
      end else if (snq_valid[port] && (snq_pc[2 * port +: 2] !== 2'(2 * port) + 2'(last_pin_pc[port])
                                       || snq_addr[23 * port +: 23] !== last_pin_addr[port])) begin
        fail($sformatf("snq_pc/snq_addr of port %0d", port));
      end
    end

    // snoop events for the snoop registered at the last edge
    if (ev_snoop_hit !== expect_hit) begin
      fail($sformatf("ev_snoop_hit %b, expected %b", ev_snoop_hit, expect_hit));
    end
    hits[0] += int'(ev_snoop_hit[0]);
    hits[1] += int'(ev_snoop_hit[1]);

    // a withdrawn scrub needs a matching snoop on the pins in the cycle before
    if (last_valid && !last_ready) begin
      if (scrub_valid) begin
        if (scrub_pc !== last_pc || scrub_addr !== last_addr || scrub_half !== last_half
            || scrub_data !== last_data || scrub_check !== last_check) begin
          fail("scrub port changed while stalled");
        end
      end else if (!snoop_covers(int'(last_pc) / 2, int'(last_pc), last_addr, last_pin_valid, last_pin_pc,
                                 last_pin_addr)) begin
        fail("scrub withdrawn without a snoop");
      end
    end

    // captures cancelled by an earlier snoop leave the front of each queue
    cleared_now = '0;
    for (int p = 0; p < 4; p++) begin
      while (pending[p].size() > 0 && pending[p][0].covered >= 0 && pending[p][0].covered < cycle) begin
        c = pending[p].pop_front();
        cleared_now[p] = cleared_now[p] || c.covered == cycle - 1;
        if (scrub_valid && scrub_pc == 2'(p) && scrub_addr == c.addr && scrub_half == c.half
            && scrub_data == c.data) begin
          fail($sformatf("scrub of capture %0d offered after its snoop in cycle %0d", c.id, c.covered));
        end
        cancelled++;
      end
    end

    // offered scrub
    handshake = scrub_valid && scrub_ready;
    valid_cycles += int'(scrub_valid);
    if (handshake) begin
      handshake_cycle = cycle;
      handshake_pc = scrub_pc;
    end
    if (ev_done !== handshake) begin
      fail($sformatf("ev_done %b without a matching handshake", ev_done));
    end
    if (scrub_valid) begin
      matched = 0;
      if (pending[scrub_pc].size() > 0) begin
        c = pending[scrub_pc][0];
        matched = scrub_addr == c.addr && scrub_half == c.half && scrub_data == c.data;
      end
      if (!matched) begin
        fail($sformatf("scrub PC%0d 0x%06h half %0d is not the oldest waiting capture of its PC",
                       scrub_pc, scrub_addr, scrub_half));
      end
      if (!codeword(scrub_data, scrub_check)) begin
        fail("scrub check bits do not encode the data");
      end
      if (matched && handshake) begin
        void'(pending[scrub_pc].pop_front());
        done++;
      end
    end

    // new captures
    ev_dropped_seen = ev_dropped;
    for (int p = 0; p < 4; p++) begin
      if (ev_dropped[p] && !(cap_valid[p] && scrub_en)) begin
        fail($sformatf("ev_dropped[%0d] without a capture", p));
      end
      if (cap_valid[p] && scrub_en) begin
        if (ev_dropped[p]) begin
          dropped++;
          // a snoop that clears the staging register does not make room
          if (pending[p].size() == 0 && !cleared_now[p]) begin
            fail($sformatf("PC%0d capture dropped with nothing waiting in its staging register", p));
          end
        end else begin
          c.id = next_id;
          c.addr = cap_addr[23 * p +: 23];
          c.half = cap_half[p];
          c.data = cap_data[256 * p +: 256];
          c.cycle = cycle;
          c.covered = -1;
          pending[p].push_back(c);
          taken++;
        end
        next_id++;
      end
    end

    // snoops on the pins now cover every capture taken up to this cycle
    newly = '{0, 0};
    for (int port = 0; port < 2; port++) begin
      for (int pc = 2 * port; pc < 2 * port + 2; pc++) begin
        foreach (pending[pc][i]) begin
          if (pending[pc][i].covered < 0
              && snoop_covers(port, pc, pending[pc][i].addr, pin_valid, snoop_pc, snoop_addr)) begin
            pending[pc][i].covered = cycle;
            newly[port]++;
          end
        end
      end
    end
    expect_hit = {newly[1] > 0, newly[0] > 0};
    if (rst) begin
      expect_hit = '0;
    end

    last_valid = scrub_valid && !rst;
    last_ready = scrub_ready;
    last_pc = scrub_pc;
    last_addr = scrub_addr;
    last_half = scrub_half;
    last_data = scrub_data;
    last_check = scrub_check;
    last_pin_valid = pin_valid;
    last_pin_pc = snoop_pc;
    last_pin_addr = snoop_addr;
    rst_at_last = rst;
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        pending[p].delete();
      end
      if (scrub_valid && cycle > 2 && rst_seen) begin
        fail("scrub_valid high during reset");
      end
      rst_seen = 1;
    end else begin
      rst_seen = 0;
    end
  endtask

  // stimulus tasks
  task automatic idle(input int cycles);
    repeat (cycles) begin
      clear_stimulus();
      snoop_valid = '0;
      step();
    end
  endtask

  task automatic capture(input int pc, input logic [22:0] addr, input logic half);
    clear_stimulus();
    want_valid[pc] = 1'b1;
    want_addr[pc] = addr;
    want_half[pc] = half;
    want_data[pc] = random_data();
  endtask

  task automatic snoop(input int pc, input logic [22:0] addr);
    snoop_valid[pc / 2] = 1'b1;
    snoop_pc[pc / 2] = 1'(pc % 2);
    snoop_addr[pc / 2] = addr;
  endtask

  task automatic drain(input int cycles);
    scrub_ready = 1'b1;
    idle(cycles);
    for (int p = 0; p < 4; p++) begin
      while (pending[p].size() > 0 && pending[p][0].covered >= 0) begin
        void'(pending[p].pop_front());
        cancelled++;
      end
      if (pending[p].size() != 0) begin
        fail($sformatf("PC%0d: %0d captures never scrubbed", p, pending[p].size()));
        pending[p].delete();
      end
    end
  endtask

  // every capture is offered once, with its data and check bits, oldest first
  task automatic basic();
    int first;
    scrub_ready = 1'b1;
    capture(1, 23'h1A2B3C, 1'b0);
    step();
    first = cycle;
    idle(1);
    while (!scrub_valid && cycle < first + 12) begin
      idle(1);
    end
    if (!scrub_valid) begin
      fail("no scrub within 12 cycles of a capture");
    end
    drain(10);
    for (int n = 0; n < 12; n++) begin
      capture(n % 4, 23'(n * 7), 1'(n / 4));
      step();
    end
    drain(80);
  endtask

  // one line captured, snooped at every offset, with several ready patterns
  task automatic sweep();
    int pc;
    logic [22:0] line;
    for (int pattern = 0; pattern < 5; pattern++) begin
      for (int offset = -4; offset <= 30; offset++) begin
        pc = (offset + pattern) & 3;
        line = 23'h400000 | 23'(offset + 8);
        for (int t = -6; t <= 40; t++) begin
          clear_stimulus();
          snoop_valid = '0;
          case (pattern)
            0: scrub_ready = 1'b1;
            1: scrub_ready = 1'(t % 2);
            2: scrub_ready = 1'(t > 14);
            3: scrub_ready = 1'($urandom_range(0, 1));
            default: scrub_ready = 1'(t % 3 == 0);
          endcase
          if (t == 0) begin
            want_valid[pc] = 1'b1;
            want_addr[pc] = line;
            want_half[pc] = 1'b0;
            want_data[pc] = random_data();
            // the same address on the other PC of the channel survives
            want_valid[pc ^ 1] = 1'b1;
            want_addr[pc ^ 1] = line;
            want_half[pc ^ 1] = 1'b1;
            want_data[pc ^ 1] = random_data();
          end
          if (t == 1) begin
            want_valid[pc] = 1'b1;
            want_addr[pc] = line;
            want_half[pc] = 1'b1;
            want_data[pc] = random_data();
          end
          if (t == offset) begin
            snoop(pc, line);
          end
          step();
        end
        drain(30);
      end
    end
  endtask

  // isolated scrubs of one line, the capture in cycle C = 0, as in the protocol model's cases
  task automatic model_case(input string name, input int pc, input int snoop_pc, input int snoop_at,
                            input int ready_from, input int expect_done, input int expect_hits,
                            input int expect_valid);
    logic [22:0] line;
    int done_before;
    int hits_before;
    int valid_before;
    int start;
    line = 23'h2A2A2A;
    done_before = done;
    hits_before = hits[0] + hits[1];
    valid_before = valid_cycles;
    for (int t = -4; t <= 30; t++) begin
      clear_stimulus();
      snoop_valid = '0;
      scrub_ready = 1'(t >= ready_from);
      if (t == 0) begin
        start = cycle + 1;
        capture(pc, line, 1'b0);
      end
      if (t == snoop_at) begin
        snoop(snoop_pc, line);
      end
      step();
    end
    if (done - done_before != expect_done || hits[0] + hits[1] - hits_before != expect_hits
        || valid_cycles - valid_before != expect_valid) begin
      fail($sformatf("case %s: %0d transfers, %0d snoop hits, %0d cycles valid; expected %0d, %0d, %0d",
                     name, done - done_before, hits[0] + hits[1] - hits_before,
                     valid_cycles - valid_before, expect_done, expect_hits, expect_valid));
    end
    if (expect_done == 1 && (handshake_cycle != start + 5 || handshake_pc != 2'(pc))) begin
      fail($sformatf("case %s: transfer in C + %0d by PC%0d", name, handshake_cycle - start,
                     handshake_pc));
    end
    drain(10);
  endtask

  task automatic model_cases();
    int order [3];
    int dropped_before;
    model_case("C1", 0, 0, 1, -10, 0, 1, 0);
    model_case("S1", 0, 0, 4, 5, 0, 1, 0);
    model_case("S2", 0, 0, 6, 7, 0, 1, 2);
    model_case("S3", 0, 0, 0, -10, 0, 1, 0);
    model_case("S4", 3, 2, -4, -10, 1, 0, 1);
    model_case("S5", 3, 2, 4, -10, 1, 0, 1);

    // S6: three captures behind a stalled port leave in capture order, none dropped
    dropped_before = dropped;
    scrub_ready = 1'b0;
    capture(3, 23'h2A2A2A, 1'b0);
    step();
    capture(3, 23'h2A2A2A, 1'b1);
    step();
    idle(1);
    capture(0, 23'h2A2A2A, 1'b0);
    step();
    idle(12);
    for (int n = 0; n < 3; n++) begin
      order[n] = -1;
    end
    scrub_ready = 1'b1;
    for (int t = 0; t < 20; t++) begin
      if (scrub_valid) begin
        for (int n = 0; n < 3; n++) begin
          if (order[n] < 0) begin
            order[n] = 2 * int'(scrub_pc) + int'(scrub_half);
            break;
          end
        end
      end
      idle(1);
    end
    if (order[0] != 6 || order[1] != 7 || order[2] != 0) begin
      fail($sformatf("case S6: order %0d %0d %0d", order[0], order[1], order[2]));
    end
    if (dropped != dropped_before) begin
      fail("case S6: capture dropped");
    end
    drain(10);
  endtask

  // every PC captures in every cycle with the port stalled, and the PCs share the table equally
  task automatic round_robin();
    int taken_per_pc [4];
    for (int p = 0; p < 4; p++) begin
      taken_per_pc[p] = 0;
    end
    scrub_ready = 1'b0;
    for (int n = 0; n < ENTRIES + 8; n++) begin
      clear_stimulus();
      for (int p = 0; p < 4; p++) begin
        want_valid[p] = 1'b1;
        want_addr[p] = 23'(1000 + n);
        want_data[p] = random_data();
      end
      step();
      for (int p = 0; p < 4; p++) begin
        taken_per_pc[p] += int'(!ev_dropped_seen[p]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (taken_per_pc[p] != ENTRIES / 4 + 1) begin
        fail($sformatf("PC%0d had %0d captures taken, expected %0d", p, taken_per_pc[p], ENTRIES / 4 + 1));
      end
    end
    drain(4 * ENTRIES + 60);
  endtask

  // with the port stalled, the table and the staging registers fill, and then captures drop
  task automatic table_full();
    int taken_before;
    int dropped_before;
    scrub_ready = 1'b0;
    taken_before = taken;
    dropped_before = dropped;
    for (int n = 0; n < ENTRIES + 12; n++) begin
      capture(n % 4, 23'(n), 1'b0);
      step();
      idle(1);
    end
    if (taken - taken_before != ENTRIES + 4) begin
      fail($sformatf("%0d captures taken with the port stalled, expected %0d", taken - taken_before,
                     ENTRIES + 4));
    end
    if (dropped - dropped_before != 8) begin
      fail($sformatf("%0d captures dropped, expected 8", dropped - dropped_before));
    end

    // the entry freed by a handshake takes a staging register in the next cycle
    idle(4);
    if (!scrub_valid) begin
      fail("no scrub offered with the table full");
    end
    scrub_ready = 1'b1;
    idle(1);
    scrub_ready = 1'b0;
    taken_before = taken;
    clear_stimulus();
    for (int p = 0; p < 4; p++) begin
      want_valid[p] = 1'b1;
      want_addr[p] = 23'(200 + p);
      want_data[p] = random_data();
    end
    step();
    if (taken - taken_before != 1) begin
      fail($sformatf("%0d of 4 captures taken after a handshake freed one entry", taken - taken_before));
    end

    // scrub_en low: no capture and no drop, the waiting scrubs still leave
    scrub_en = 1'b0;
    capture(0, 23'h77, 1'b1);
    step();
    scrub_ready = 1'b1;
    for (int n = 0; n < 20; n++) begin
      capture(n % 4, 23'(n + 100), 1'b0);
      step();
    end
    scrub_en = 1'b1;
    drain(4 * ENTRIES + 60);
  endtask

  // snoops are ignored while accept is low
  task automatic not_accepted();
    scrub_ready = 1'b0;
    capture(2, 23'h55, 1'b0);
    step();
    idle(8);
    accept = 1'b0;
    snoop(2, 23'h55);
    step();
    snoop(2, 23'h55);
    step();
    accept = 1'b1;
    idle(2);
    if (!scrub_valid) begin
      fail("snoop cancelled a scrub while accept was low");
    end
    drain(10);
  endtask

  // random traffic on a few lines with random snoops and ready
  task automatic random_traffic(input int cycles, input int capture_pct, input int snoop_pct,
                                input int ready_pct);
    for (int n = 0; n < cycles; n++) begin
      clear_stimulus();
      snoop_valid = '0;
      for (int p = 0; p < 4; p++) begin
        if ($urandom_range(0, 99) < capture_pct) begin
          want_valid[p] = 1'b1;
          want_addr[p] = 23'($urandom_range(0, 5));
          want_half[p] = 1'($urandom);
          want_data[p] = random_data();
        end
      end
      for (int port = 0; port < 2; port++) begin
        if ($urandom_range(0, 99) < snoop_pct) begin
          snoop(2 * port + int'($urandom_range(0, 1)), 23'($urandom_range(0, 5)));
        end
      end
      scrub_ready = 1'($urandom_range(0, 99) < ready_pct);
      step();
    end
    drain(4 * ENTRIES + 60);
  endtask

  // a core reset with scrubs waiting and the port stalled
  task automatic reset_mid_traffic();
    scrub_ready = 1'b0;
    for (int n = 0; n < 24; n++) begin
      capture(n % 4, 23'(n + 300), 1'b0);
      step();
    end
    rst = 1'b1;
    idle(5);
    rst = 1'b0;
    scrub_ready = 1'b1;
    idle(2);
    if (scrub_valid) begin
      fail("scrub offered after a reset with nothing captured");
    end
    capture(3, 23'h3, 1'b1);
    step();
    drain(20);
  endtask

  initial begin
    @(negedge clk);
    clear_stimulus();
    last_snoop_addr[0] = '0;
    last_snoop_addr[1] = '0;
    last_pin_addr[0] = '0;
    last_pin_addr[1] = '0;
    idle(4);
    rst = 1'b0;
    accept = 1'b1;
    idle(2);

    phase = "basic";
    basic();
    phase = "protocol model cases";
    model_cases();
    phase = "snoop sweep";
    sweep();
    phase = "round robin";
    round_robin();
    phase = "table full";
    table_full();
    phase = "accept low";
    not_accepted();
    phase = "random, port mostly ready";
    random_traffic(6000, 5, 10, 80);
    phase = "random, port mostly stalled";
    random_traffic(6000, 40, 5, 15);
    phase = "random, heavy snoops";
    random_traffic(4000, 60, 60, 50);
    phase = "reset";
    reset_mid_traffic();

    if (hits[0] == 0 || hits[1] == 0 || cancelled == 0 || dropped == 0) begin
      fail($sformatf("weak run: hits %0d/%0d, cancelled %0d, dropped %0d", hits[0], hits[1],
                     cancelled, dropped));
    end
    if (errors == 0) begin
      $display("PASS scrub_unit_tb, %0d entries: %0d captures taken, %0d dropped, %0d scrubbed, %0d cancelled, snoop hits %0d/%0d",
               ENTRIES, taken, dropped, done, cancelled, hits[0], hits[1]);
      $finish;
    end else begin
      $fatal(1, "FAIL scrub_unit_tb, %0d errors", errors);
    end
  end

  initial begin
    #(200_000_000);
    $fatal(1, "FAIL scrub_unit_tb, time-out");
  end

endmodule
