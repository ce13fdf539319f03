module peebles_ecc_tb;

  import peebles_pkg::*;

  localparam int RESET_LATENCY = 3;
  localparam int LATENCY_LIMIT = 12;
  localparam int HEAD_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;
  localparam int RING_SETTLE = 16;
  localparam int SCRUB_DRAIN = 300;

  // burst kinds
  localparam int KIND_READ = 0;
  localparam int KIND_VECTOR = 1;
  localparam int KIND_DUPLICATE = 2;
  localparam int KIND_BAD_SLOT = 3;

  // scrub enable as the core holds it
  localparam int SCRUB_OFF = 0;
  localparam int SCRUB_ON = 1;
  localparam int SCRUB_UNSURE = 2;

  // burst order of the controller model
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_THIRD_LINE = 1;

  // candidate states
  localparam int WAITING = 0;
  localparam int SCRUBBED = 1;
  localparam int SKIPPED = 2;

  typedef struct packed {
    int due;
    int kind;
    int slot;
    logic half;
    logic [22:0] addr;
    logic [1:0] severity;
    int errors;
    int position0;
    int position1;
    logic [7:0] value0;
    logic [7:0] value1;
    int vector;
  } burst_t;

  typedef struct packed {
    int serial;
    int pc;
    logic [22:0] addr;
    logic half;
    logic [255:0] data;
    int presented;
    int covered;
    int state;
    int finished;
    logic counted;
    logic droppable;
  } candidate_t;

  typedef struct packed {
    int due;
    int pc;
    logic [22:0] addr;
  } snoop_t;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0] tag;
    logic [1:0] decoder_class;
  } decoded_t;

  string test_name;
  int seed;
  real core_period = 0.0;
  bit trace;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  logic rd_valid [4];
  logic [255:0] rd_data [4];
  logic [15:0] rd_check [4];
  logic [1:0] rd_severity [4];
  logic [6:0] rd_slot [4];
  logic rd_half [4];
  logic [22:0] rd_addr [4];

  logic ret_valid [2];
  logic [511:0] ret_data [2];
  logic [1:0] ret_tag [2];
  logic [1:0] ret_pc [2];
  logic [6:0] ret_slot [2];
  logic ret_ready [2];

  logic scrub_valid;
  logic [1:0] scrub_pc;
  logic [22:0] scrub_addr;
  logic scrub_half;
  logic [255:0] scrub_data;
  logic [15:0] scrub_check;
  logic scrub_ready;

  logic snoop_valid [2];
  logic snoop_pc [2];
  logic [22:0] snoop_addr [2];

  logic core_reset_done;
  logic [47:0] ring_in;
  logic [47:0] ring_out;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  peebles_ecc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rd0_valid(rd_valid[0]),
    .rd0_data(rd_data[0]),
    .rd0_check(rd_check[0]),
    .rd0_severity(rd_severity[0]),
    .rd0_slot(rd_slot[0]),
    .rd0_half(rd_half[0]),
    .rd0_addr(rd_addr[0]),
    .rd1_valid(rd_valid[1]),
    .rd1_data(rd_data[1]),
    .rd1_check(rd_check[1]),
    .rd1_severity(rd_severity[1]),
    .rd1_slot(rd_slot[1]),
    .rd1_half(rd_half[1]),
    .rd1_addr(rd_addr[1]),
    .rd2_valid(rd_valid[2]),
    .rd2_data(rd_data[2]),
    .rd2_check(rd_check[2]),
    .rd2_severity(rd_severity[2]),
    .rd2_slot(rd_slot[2]),
    .rd2_half(rd_half[2]),
    .rd2_addr(rd_addr[2]),
    .rd3_valid(rd_valid[3]),
    .rd3_data(rd_data[3]),
    .rd3_check(rd_check[3]),
    .rd3_severity(rd_severity[3]),
    .rd3_slot(rd_slot[3]),
    .rd3_half(rd_half[3]),
    .rd3_addr(rd_addr[3]),
    .ret0_valid(ret_valid[0]),
    .ret0_data(ret_data[0]),
    .ret0_tag(ret_tag[0]),
    .ret0_pc(ret_pc[0]),
    .ret0_slot(ret_slot[0]),
    .ret0_ready(ret_ready[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_data(ret_data[1]),
    .ret1_tag(ret_tag[1]),
    .ret1_pc(ret_pc[1]),
    .ret1_slot(ret_slot[1]),
    .ret1_ready(ret_ready[1]),
    .scrub_valid(scrub_valid),
    .scrub_pc(scrub_pc),
    .scrub_addr(scrub_addr),
    .scrub_half(scrub_half),
    .scrub_data(scrub_data),
    .scrub_check(scrub_check),
    .scrub_ready(scrub_ready),
    .snoop0_valid(snoop_valid[0]),
    .snoop0_pc(snoop_pc[0]),
    .snoop0_addr(snoop_addr[0]),
    .snoop1_valid(snoop_valid[1]),
    .snoop1_pc(snoop_pc[1]),
    .snoop1_addr(snoop_addr[1]),
    .core_reset_done(core_reset_done),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors and finish

  int error_count;
  int cycle;

  function automatic void fail(string message);
    if (error_count >= MAX_ERRORS) begin
      return;
    end
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  // random numbers, own generator so a run repeats exactly

  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  function automatic logic [255:0] random_burst();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic logic [7:0] random_symbol_error();
    return 8'(1 + random_below(255));
  endfunction

  // reference decoder

  function automatic logic [15:0] encode(input logic [255:0] data);
    /* verilator no_inline_task */
    return rs_encode(data);
  endfunction

  function automatic void add_symbol_error(inout logic [255:0] data, inout logic [15:0] check, input int position, input logic [7:0] value);
    /* verilator no_inline_task */
    if (position < 32) begin
      data = data ^ place_symbol(value, position);
    end else begin
      for (int b = 0; b < 8; b++) begin
        check[2 * b + position - 32] = check[2 * b + position - 32] ^ value[b];
      end
    end
  endfunction

  function automatic decoded_t reference_decode(input logic [255:0] data, input logic [15:0] check, input logic [1:0] severity);
    /* verilator no_inline_task */
    decoded_t result;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] located;
    int hits;
    int position;
    s0 = syndrome0(data, check);
    s1 = syndrome1(data, check);
    hits = 0;
    position = 0;
    located = s0;
    for (int i = 0; i < SYMBOLS; i++) begin
      if (s0 != 0 && located == s1) begin
        hits++;
        position = i;
      end
      located = gf_mul2(located);
    end
    if (s0 == 0 && s1 == 0) begin
      result.decoder_class = 2'd0;
    end else if (hits == 1) begin
      result.decoder_class = 2'd1;
    end else begin
      result.decoder_class = 2'd2;
    end

    if (result.decoder_class == 2'd2 || severity == 2'd3) begin
      result.tag = TAG_POISON;
    end else if (result.decoder_class == 2'd1) begin
      result.tag = TAG_HOST;
    end else if (severity != 2'd0) begin
      result.tag = TAG_DEVICE;
    end else begin
      result.tag = TAG_CLEAN;
    end

    result.data = data;
    if (result.tag != TAG_POISON && result.decoder_class == 2'd1 && position < 32) begin
      result.data = data ^ place_symbol(s0, position);
    end
    return result;
  endfunction

  // decoder vectors of the reference model

  logic [535:0] rs_vectors [0:255];
  bit vectors_loaded;

  function automatic void load_vectors();
    decoded_t decoded;
    // bits 263:262 are zero in every vector of the file, so a marker there shows what was not read
    for (int i = 0; i < 256; i++) begin
      rs_vectors[i] = '0;
      rs_vectors[i][263:262] = 2'b11;
    end
    $readmemh("tests/cases/rs_vectors.memh", rs_vectors);
    vectors_loaded = 1;
    for (int i = 0; i < 256; i++) begin
      if (rs_vectors[i][263:262] != 2'b00) begin
        fail($sformatf("vector %0d missing from tests/cases/rs_vectors.memh", i));
        vectors_loaded = 0;
        return;
      end
      decoded = reference_decode(rs_vectors[i][535:280], rs_vectors[i][279:264], rs_vectors[i][261:260]);
      if (decoded.data !== rs_vectors[i][259:4] || decoded.tag !== rs_vectors[i][3:2] || decoded.decoder_class !== rs_vectors[i][1:0]) begin
        fail($sformatf("vector %0d: bench decoder gives class %0d tag %0d, the file class %0d tag %0d", i, decoded.decoder_class, decoded.tag, rs_vectors[i][1:0], rs_vectors[i][3:2]));
      end
    end
  endfunction

  // controls, set by the tests at a rising core edge and read by the cycle process

  int gen_rate [4];
  int gen_window [4];
  int gen_order;
  bit allocate_enable;
  int mix_severity;
  int mix_single;
  int mix_double;
  int bad_slot_rate;
  int duplicate_rate;
  int ready_rate [2];
  int scrub_ready_rate;
  int scrub_ready_switch;
  bit scrub_ready_before;
  bit scrub_ready_after;
  int snoop_rate;
  bit latency_check;
  int latency_exact;
  bit drops_possible;
  bit strict_order;
  int window_start;
  int window_end;

  // controller model and scoreboard

  int head [4];
  int alloc_next [4];
  int outstanding [4];
  int line_count [4];
  int unscheduled [4][$];
  logic [22:0] line_addr [4][96];
  logic [1:0] line_scheduled [4][96];
  logic [1:0] line_presented [4][96];
  logic [255:0] line_data [4][96][2];
  logic [1:0] line_tag [4][96][2];
  int line_half_cycle [4][96][2];
  int line_last [4][96];
  int line_valid_cycle [4][96];
  int line_serial [4][96];
  burst_t present_queue [4][$];
  snoop_t snoop_queue [2][$];
  int stall_count [4];
  int first_burst_cycle [4];

  candidate_t candidates [4][$];
  int candidate_next [4];
  int candidate_serial;
  int last_scrub_serial;
  int scrubs_seen;

  logic [255:0] memory [int];
  logic [255:0] written [int];

  int scrub_model;
  bit counting;
  bit failing;
  int expect_dev;
  int expect_host;
  int expect_poison;
  int expect_protocol;
  int expect_done;
  int hits_min;
  int hits_max;
  logic first_fail_valid;
  logic [1:0] first_fail_pc;
  logic [22:0] first_fail_addr;

  // round-robin watch on one return port
  int rotation_port;
  int rotation_index;
  int rotation_last [4];
  int rotation_left [4];

  int returns_total;
  int window_lines;
  int latency_max;
  int latency_min;

  // reset state of the core domain
  int core_phase;
  int reset_request;
  int reset_left;
  int reset_assert_cycle;
  int reset_release_cycle;
  real reset_release_time;
  real ring_high_time;
  logic [47:0] ring_sampled;
  int ring_edges_high;
  int ring_edges_low;
  logic [31:0] ring_ctrl_model;
  bit ring_checks_on;
  int first_ready_cycle;
  bit accepting;

  // previous cycle, for the hold checks
  logic prev_ret_valid [2];
  logic prev_ret_ready [2];
  logic [511:0] prev_ret_data [2];
  logic [1:0] prev_ret_tag [2];
  logic [1:0] prev_ret_pc [2];
  logic [6:0] prev_ret_slot [2];
  logic prev_scrub_valid;
  logic prev_scrub_ready;
  logic [1:0] prev_scrub_pc;
  logic [22:0] prev_scrub_addr;
  logic prev_scrub_half;
  logic [255:0] prev_scrub_data;
  logic [15:0] prev_scrub_check;
  logic prev_snoop_valid [2];
  logic [1:0] prev_snoop_pc [2];
  logic [22:0] prev_snoop_addr [2];
  int watch_pc;
  logic [22:0] watch_addr;
  int watch_first;
  int watch_last;
  int watch_transfer;
  bit scrub_now_valid;

  function automatic int memory_key(int pc, logic [22:0] addr, logic half);
    return int'({pc[1:0], addr, half});
  endfunction

  function automatic logic [255:0] memory_read(int pc, logic [22:0] addr, logic half);
    int key;
    key = memory_key(pc, addr, half);
    if (!memory.exists(key)) begin
      memory[key] = random_burst();
    end
    return memory[key];
  endfunction

  function automatic void reset_model();
    for (int pc = 0; pc < 4; pc++) begin
      head[pc] = 0;
      alloc_next[pc] = 0;
      outstanding[pc] = 0;
      line_count[pc] = 0;
      unscheduled[pc].delete();
      present_queue[pc].delete();
      candidates[pc].delete();
      candidate_next[pc] = 0;
      stall_count[pc] = 0;
      first_burst_cycle[pc] = -1;
    end
    snoop_queue[0].delete();
    snoop_queue[1].delete();
    last_scrub_serial = -1;
    expect_dev = 0;
    expect_host = 0;
    expect_poison = 0;
    expect_protocol = 0;
    expect_done = 0;
    hits_min = 0;
    hits_max = 0;
    first_fail_valid = 0;
    first_fail_pc = 0;
    first_fail_addr = 0;
  endfunction

  function automatic int allocate_line(int pc, logic [22:0] addr);
    int slot;
    if (outstanding[pc] >= SLOTS) begin
      return -1;
    end
    slot = alloc_next[pc];
    alloc_next[pc] = (slot + 1) % SLOTS;
    outstanding[pc]++;
    line_addr[pc][slot] = addr;
    line_scheduled[pc][slot] = 2'b00;
    line_presented[pc][slot] = 2'b00;
    line_valid_cycle[pc][slot] = -1;
    line_serial[pc][slot] = line_count[pc];
    line_count[pc]++;
    return slot;
  endfunction

  function automatic logic [22:0] random_line_addr();
    return {1'b0, 22'(random_word())};
  endfunction

  function automatic void draw_errors(inout burst_t b);
    int r;
    b.severity = chance(mix_severity) ? 2'(1 + random_below(3)) : 2'd0;
    b.errors = 0;
    if (scrub_model != SCRUB_UNSURE) begin
      r = random_below(1000);
      if (r < mix_single) begin
        b.errors = 1;
      end else if (r < mix_single + mix_double) begin
        b.errors = 2;
      end
    end
    b.position0 = random_below(SYMBOLS);
    b.position1 = (b.position0 + 1 + random_below(SYMBOLS - 1)) % SYMBOLS;
    b.value0 = random_symbol_error();
    b.value1 = random_symbol_error();
  endfunction

  function automatic burst_t new_burst(int pc, int slot, logic half, int due);
    burst_t b;
    b = '0;
    b.due = due;
    b.kind = KIND_READ;
    b.slot = slot;
    b.half = half;
    b.addr = line_addr[pc][slot];
    return b;
  endfunction

  // directed traffic, for the tests

  function automatic void directed_burst(int pc, int slot, logic half, int due, int errors, logic [1:0] severity, int position = -1);
    burst_t b;
    b = new_burst(pc, slot, half, due);
    draw_errors(b);
    b.errors = errors;
    b.severity = severity;
    if (position >= 0) begin
      b.position0 = position;
      b.position1 = (position + 1 + random_below(SYMBOLS - 1)) % SYMBOLS;
    end
    line_scheduled[pc][slot][half] = 1'b1;
    present_queue[pc].push_back(b);
  endfunction

  function automatic void directed_vector(int pc, int slot, logic half, int due, int vector);
    burst_t b;
    b = new_burst(pc, slot, half, due);
    b.kind = KIND_VECTOR;
    b.vector = vector;
    line_scheduled[pc][slot][half] = 1'b1;
    present_queue[pc].push_back(b);
  endfunction

  function automatic void directed_snoop(int pc, logic [22:0] addr, int due);
    snoop_t s;
    s.due = due;
    s.pc = pc;
    s.addr = addr;
    snoop_queue[pc / 2].push_back(s);
  endfunction

  // a burst with chosen error symbols, no error when position0 is negative and one when
  // position1 is; the bench decoder must give the expected class and tag before it is queued
  function automatic void chosen_burst(int pc, int slot, logic half, int due, logic [1:0] severity, int position0, int position1, logic [7:0] value, logic [1:0] decoder_class, logic [1:0] tag);
    burst_t b;
    logic [255:0] data;
    logic [15:0] check;
    decoded_t decoded;
    b = new_burst(pc, slot, half, due);
    b.severity = severity;
    b.errors = (position0 < 0) ? 0 : (position1 < 0) ? 1 : 2;
    b.position0 = position0;
    b.position1 = position1;
    b.value0 = value;
    b.value1 = value;

    data = memory_read(pc, b.addr, half);
    check = encode(data);
    if (b.errors > 0) begin
      add_symbol_error(data, check, position0, value);
    end
    if (b.errors > 1) begin
      add_symbol_error(data, check, position1, value);
    end
    decoded = reference_decode(data, check, severity);
    if (decoded.decoder_class !== decoder_class || decoded.tag !== tag || (tag == TAG_POISON && decoded.data !== data)) begin
      fail($sformatf("bench: severity %0d with symbols %0d and %0d decodes to class %0d tag %0d, expected class %0d tag %0d", severity, position0, position1, decoded.decoder_class, decoded.tag, decoder_class, tag));
    end

    line_scheduled[pc][slot][half] = 1'b1;
    present_queue[pc].push_back(b);
  endfunction

  // traffic generator of the controller model

  function automatic void generate_burst(int pc);
    burst_t b;
    int index;
    int slot;
    logic half;
    bit found;

    while (allocate_enable && outstanding[pc] < SLOTS && unscheduled[pc].size() < gen_window[pc]) begin
      slot = allocate_line(pc, random_line_addr());
      unscheduled[pc].push_back(slot);
    end

    if (chance(bad_slot_rate)) begin
      b = '0;
      b.due = cycle;
      b.kind = KIND_BAD_SLOT;
      b.slot = SLOTS + random_below(128 - SLOTS);
      b.half = 1'(random_word());
      b.addr = random_line_addr();
      present_queue[pc].push_back(b);
      return;
    end

    if (chance(duplicate_rate)) begin
      found = 0;
      foreach (unscheduled[pc][i]) begin
        slot = unscheduled[pc][i];
        if (!found && (line_presented[pc][slot] == 2'b01 || line_presented[pc][slot] == 2'b10) && line_scheduled[pc][slot] == line_presented[pc][slot]) begin
          found = 1;
          b = new_burst(pc, slot, line_presented[pc][slot][1], cycle);
          draw_errors(b);
          b.kind = KIND_DUPLICATE;
        end
      end
      if (found) begin
        present_queue[pc].push_back(b);
        return;
      end
    end

    if (unscheduled[pc].size() == 0) begin
      return;
    end
    index = (gen_order == ORDER_RANDOM) ? random_below(unscheduled[pc].size()) : 0;
    slot = unscheduled[pc][index];
    if (line_scheduled[pc][slot] == 2'b01) begin
      half = 1'b1;
    end else if (line_scheduled[pc][slot] == 2'b10) begin
      half = 1'b0;
    end else if (gen_order == ORDER_RANDOM) begin
      half = 1'(random_word());
    end else begin
      half = (line_serial[pc][slot] % 3) == 2;
    end
    line_scheduled[pc][slot][half] = 1'b1;
    if (line_scheduled[pc][slot] == 2'b11) begin
      unscheduled[pc].delete(index);
    end
    b = new_burst(pc, slot, half, cycle);
    draw_errors(b);
    present_queue[pc].push_back(b);
  endfunction

  // one burst on the pins, with its expected result

  function automatic void present_burst(int pc, burst_t b);
    logic [255:0] data;
    logic [15:0] check;
    logic [1:0] severity;
    decoded_t decoded;
    candidate_t c;

    case (b.kind)
      KIND_VECTOR: begin
        data = rs_vectors[b.vector][535:280];
        check = rs_vectors[b.vector][279:264];
        severity = rs_vectors[b.vector][261:260];
      end
      KIND_BAD_SLOT: begin
        data = random_burst();
        check = 16'(random_word());
        severity = 2'(random_word());
      end
      default: begin
        // a duplicate is a second read of the half, with errors of its own
        data = memory_read(pc, b.addr, b.half);
        check = encode(data);
        if (b.errors > 0) begin
          add_symbol_error(data, check, b.position0, b.value0);
        end
        if (b.errors > 1) begin
          add_symbol_error(data, check, b.position1, b.value1);
        end
        severity = b.severity;
      end
    endcase

    rd_valid[pc] = 1'b1;
    rd_data[pc] = data;
    rd_check[pc] = check;
    rd_severity[pc] = severity;
    rd_slot[pc] = 7'(b.slot);
    rd_half[pc] = b.half;
    rd_addr[pc] = b.addr;

    if (trace) begin
      $display("trace cycle %0d rd%0d kind %0d slot %0d half %0d addr %h severity %0d errors %0d", cycle, pc, b.kind, b.slot, b.half, b.addr, severity, b.errors);
    end

    if (b.kind == KIND_BAD_SLOT || b.kind == KIND_DUPLICATE) begin
      if (counting) begin
        expect_protocol++;
      end
    end
    if (b.kind == KIND_BAD_SLOT) begin
      return;
    end

    decoded = reference_decode(data, check, severity);
    if (b.kind != KIND_DUPLICATE) begin
      line_presented[pc][b.slot][b.half] = 1'b1;
      line_data[pc][b.slot][b.half] = decoded.data;
      line_tag[pc][b.slot][b.half] = decoded.tag;
      line_half_cycle[pc][b.slot][b.half] = cycle;
      line_last[pc][b.slot] = cycle;
      if (first_burst_cycle[pc] < 0) begin
        first_burst_cycle[pc] = cycle;
      end
    end

    if (counting) begin
      if (severity == 2'd1 || severity == 2'd2) begin
        expect_dev++;
      end
      if (decoded.decoder_class == 2'd1) begin
        expect_host++;
      end
      if (decoded.tag == TAG_POISON) begin
        expect_poison++;
      end
    end
    if (failing && decoded.tag == TAG_POISON && !first_fail_valid) begin
      first_fail_valid = 1'b1;
      first_fail_pc = 2'(pc);
      first_fail_addr = b.addr;
    end

    if (decoded.tag == TAG_HOST) begin
      if (scrub_model == SCRUB_UNSURE) begin
        fail("bench: host-corrected burst while the scrub enable is changing");
      end else if (scrub_model == SCRUB_ON) begin
        c = '0;
        c.serial = candidate_serial;
        candidate_serial++;
        c.pc = pc;
        c.addr = b.addr;
        c.half = b.half;
        c.data = decoded.data;
        c.presented = cycle;
        c.covered = -1;
        c.state = WAITING;
        c.counted = counting;
        c.droppable = drops_possible;
        candidates[pc].push_back(c);
      end
    end
  endfunction

  // one snoop on the pins: a normal write of the line, ordered after every read presented so far

  function automatic void present_snoop(snoop_t s);
    int port;
    int key;
    bit could;
    bit must;
    port = s.pc / 2;
    snoop_valid[port] = 1'b1;
    snoop_pc[port] = s.pc[0];
    snoop_addr[port] = s.addr;
    for (int h = 0; h < 2; h++) begin
      key = memory_key(s.pc, s.addr, h[0]);
      memory[key] = random_burst();
      written[key] = memory[key];
    end

    // a burst still in the input register or the decoder is not scrubbed and not counted as a hit
    could = 0;
    must = 0;
    for (int i = candidate_next[s.pc]; i < candidates[s.pc].size(); i++) begin
      if (candidates[s.pc][i].state == WAITING && candidates[s.pc][i].addr == s.addr && candidates[s.pc][i].covered < 0) begin
        candidates[s.pc][i].covered = cycle;
        if (cycle - candidates[s.pc][i].presented >= 4) begin
          could = 1;
          must = must || !candidates[s.pc][i].droppable;
        end
      end
    end
    if (counting) begin
      hits_min += int'(must);
      hits_max += int'(could);
    end
    if (trace) begin
      $display("trace cycle %0d snoop pc %0d addr %h", cycle, s.pc, s.addr);
    end
  endfunction

  // a pc with waiting lines must be served before another pc gets its next line on the
  // watched port; the two lines that the port already held when it was released are exempt
  function automatic void check_rotation(int port, int pc);
    if (port != rotation_port) begin
      return;
    end
    if (rotation_index >= 2 && rotation_last[pc] >= 0) begin
      for (int other = 0; other < 4; other++) begin
        if (other != pc && rotation_left[other] > 0 && rotation_last[other] < rotation_last[pc]) begin
          fail($sformatf("ret%0d: pc %0d given a second line while pc %0d waited with %0d lines", port, pc, other, rotation_left[other]));
        end
      end
    end
    rotation_last[pc] = rotation_index;
    rotation_index++;
    if (rotation_left[pc] > 0) begin
      rotation_left[pc]--;
    end
  endfunction

  // return port handshake

  function automatic void check_return(int port);
    int pc;
    int slot;
    logic [511:0] expected;
    logic [1:0] tag;
    int latency;
    pc = int'(ret_pc[port]);
    slot = int'(ret_slot[port]);
    if (trace) begin
      $display("trace cycle %0d ret%0d pc %0d slot %0d tag %0d", cycle, port, pc, slot, ret_tag[port]);
    end
    if (outstanding[pc] == 0) begin
      fail($sformatf("ret%0d: line pc %0d slot %0d returned, none outstanding", port, pc, slot));
      return;
    end
    if (slot != head[pc]) begin
      fail($sformatf("ret%0d: pc %0d slot %0d returned, slot %0d expected next", port, pc, slot, head[pc]));
      return;
    end
    if (line_presented[pc][slot] != 2'b11) begin
      fail($sformatf("ret%0d: pc %0d slot %0d returned with halves %b presented", port, pc, slot, line_presented[pc][slot]));
    end
    expected = {line_data[pc][slot][1], line_data[pc][slot][0]};
    tag = (line_tag[pc][slot][0] > line_tag[pc][slot][1]) ? line_tag[pc][slot][0] : line_tag[pc][slot][1];
    if (ret_data[port][255:0] !== expected[255:0]) begin
      fail($sformatf("ret%0d: pc %0d slot %0d half 0 data wrong, bits %h flipped", port, pc, slot, ret_data[port][255:0] ^ expected[255:0]));
    end
    if (ret_data[port][511:256] !== expected[511:256]) begin
      fail($sformatf("ret%0d: pc %0d slot %0d half 1 data wrong, bits %h flipped", port, pc, slot, ret_data[port][511:256] ^ expected[511:256]));
    end
    if (ret_tag[port] !== tag) begin
      fail($sformatf("ret%0d: pc %0d slot %0d tag %0d, expected %0d (halves %0d %0d)", port, pc, slot, ret_tag[port], tag, line_tag[pc][slot][0], line_tag[pc][slot][1]));
    end

    latency = line_valid_cycle[pc][slot] - line_last[pc][slot] - 1;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency_check && latency > LATENCY_LIMIT) begin
      fail($sformatf("ret%0d: pc %0d slot %0d latency %0d, limit %0d", port, pc, slot, latency, LATENCY_LIMIT));
    end
    if (latency_exact >= 0 && latency != latency_exact) begin
      fail($sformatf("ret%0d: pc %0d slot %0d latency %0d without contention, expected %0d", port, pc, slot, latency, latency_exact));
    end

    check_rotation(port, pc);
    head[pc] = (head[pc] + 1) % SLOTS;
    outstanding[pc]--;
    stall_count[pc] = 0;
    returns_total++;
    if (cycle >= window_start && cycle < window_end) begin
      window_lines++;
    end
  endfunction

  // scrub port handshake

  function automatic void check_scrub();
    int pc;
    int found;
    int key;
    pc = int'(scrub_pc);
    if (trace) begin
      $display("trace cycle %0d scrub pc %0d addr %h half %0d", cycle, pc, scrub_addr, scrub_half);
    end
    if (scrub_check !== encode(scrub_data)) begin
      fail($sformatf("scrub pc %0d addr %h: check bits %h, encoder gives %h", pc, scrub_addr, scrub_check, encode(scrub_data)));
    end
    found = -1;
    for (int i = candidate_next[pc]; i < candidates[pc].size(); i++) begin
      if (found < 0 && candidates[pc][i].state == WAITING && candidates[pc][i].addr == scrub_addr && candidates[pc][i].half == scrub_half) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("scrub pc %0d addr %h half %0d matches no waiting host-corrected burst", pc, scrub_addr, scrub_half));
      return;
    end
    for (int i = candidate_next[pc]; i < found; i++) begin
      if (candidates[pc][i].state == WAITING) begin
        candidates[pc][i].state = SKIPPED;
      end
    end
    candidate_next[pc] = found + 1;
    candidates[pc][found].state = SCRUBBED;
    candidates[pc][found].finished = cycle;
    if (scrub_data !== candidates[pc][found].data) begin
      fail($sformatf("scrub pc %0d addr %h half %0d: data differs from the corrected burst, bits %h", pc, scrub_addr, scrub_half, scrub_data ^ candidates[pc][found].data));
    end
    if (candidates[pc][found].covered >= 0 && cycle > candidates[pc][found].covered) begin
      fail($sformatf("scrub pc %0d addr %h half %0d completed in cycle %0d, after the snoop of cycle %0d", pc, scrub_addr, scrub_half, cycle, candidates[pc][found].covered));
    end
    if (strict_order && candidates[pc][found].serial < last_scrub_serial) begin
      fail($sformatf("scrub pc %0d addr %h out of capture order", pc, scrub_addr));
    end
    if (candidates[pc][found].serial > last_scrub_serial) begin
      last_scrub_serial = candidates[pc][found].serial;
    end
    key = memory_key(pc, scrub_addr, scrub_half);
    memory[key] = scrub_data;
    if (counting) begin
      expect_done++;
    end
    scrubs_seen++;
  endfunction

  // reset of the core domain, driven from the cycle process

  function automatic void reset_control();
    if (reset_request > 0 && core_phase == 0) begin
      core_rst_n = 1'b0;
      core_phase = 1;
      reset_left = reset_request;
      reset_request = 0;
      reset_assert_cycle = cycle;
      reset_release_cycle = -1;
      reset_model();
    end else if (core_phase == 1 && reset_release_cycle < 0) begin
      reset_left--;
      if (reset_left <= 0) begin
        core_rst_n = 1'b1;
        reset_release_cycle = cycle;
        reset_release_time = $realtime;
      end
    end
  endfunction

  // a bound of five ring periods and six core periods after the later of the first edges that sample each reset high
  function automatic real ready_deadline();
    real core_edge;
    real later;
    core_edge = reset_release_time + core_period / 2.0;
    later = (ring_high_time > core_edge) ? ring_high_time : core_edge;
    return later + 5.0 * 10.0 + 7.0 * core_period;
  endfunction

  function automatic void check_reset_outputs();
    if (core_phase == 1) begin
      if (cycle >= reset_assert_cycle + RESET_LATENCY) begin
        if (ret_valid[0] !== 1'b0 || ret_valid[1] !== 1'b0 || scrub_valid !== 1'b0) begin
          fail($sformatf("core reset from cycle %0d: ret0_valid %b ret1_valid %b scrub_valid %b", reset_assert_cycle, ret_valid[0], ret_valid[1], scrub_valid));
        end
        if (core_reset_done !== 1'b0 && (reset_release_cycle < 0 || cycle <= reset_release_cycle + 2)) begin
          fail($sformatf("core_reset_done high in core reset (asserted cycle %0d)", reset_assert_cycle));
        end
        if (core_reset_done !== 1'b1 && reset_release_cycle >= 0 && ring_rst_n && ring_high_time >= 0.0 && $realtime > ready_deadline()) begin
          fail($sformatf("core_reset_done still low %0.1f ns after the resets ended", $realtime - reset_release_time));
          reset_release_cycle = cycle;
          reset_release_time = $realtime;
        end
        if (core_reset_done === 1'b1 && reset_release_cycle >= 0) begin
          core_phase = 0;
          first_ready_cycle = cycle;
        end
      end
    end else if (core_reset_done !== 1'b1) begin
      fail("core_reset_done low without a core reset");
    end
    accepting = core_phase == 0 && core_reset_done === 1'b1;
  endfunction

  function automatic void drive_junk();
    for (int pc = 0; pc < 4; pc++) begin
      rd_valid[pc] = (core_reset_done === 1'b0) ? 1'(random_word()) : 1'b0;
      rd_data[pc] = random_burst();
      rd_check[pc] = 16'(random_word());
      rd_severity[pc] = 2'(random_word());
      rd_slot[pc] = 7'(random_below(SLOTS));
      rd_half[pc] = 1'(random_word());
      rd_addr[pc] = 23'(random_word());
    end
    for (int port = 0; port < 2; port++) begin
      snoop_valid[port] = (core_reset_done === 1'b0) ? 1'(random_word()) : 1'b0;
      snoop_pc[port] = 1'(random_word());
      snoop_addr[port] = 23'(random_word());
    end
  endfunction

  function automatic void return_ports();
    bit taken [4];
    for (int pc = 0; pc < 4; pc++) begin
      taken[pc] = 0;
    end
    if (core_phase == 0 && ret_valid[0] === 1'b1 && ret_valid[1] === 1'b1 && ret_pc[0] == ret_pc[1]) begin
      fail($sformatf("lines of pc %0d valid on both return ports", ret_pc[0]));
    end
    for (int port = 0; port < 2; port++) begin
      ret_ready[port] = chance(ready_rate[port]);
      if (core_phase == 0 && ret_valid[port] === 1'b1 && outstanding[ret_pc[port]] > 0 && line_valid_cycle[ret_pc[port]][ret_slot[port] % SLOTS] < 0) begin
        line_valid_cycle[ret_pc[port]][ret_slot[port] % SLOTS] = cycle;
      end
      if (core_phase == 0 && prev_ret_valid[port] === 1'b1 && prev_ret_ready[port] === 1'b0) begin
        if (ret_valid[port] !== 1'b1 || ret_data[port] !== prev_ret_data[port] || ret_tag[port] !== prev_ret_tag[port] || ret_pc[port] !== prev_ret_pc[port] || ret_slot[port] !== prev_ret_slot[port]) begin
          fail($sformatf("ret%0d changed while valid and not ready: valid %b pc %0d slot %0d, was pc %0d slot %0d", port, ret_valid[port], ret_pc[port], ret_slot[port], prev_ret_pc[port], prev_ret_slot[port]));
        end
      end
      if (core_phase == 0 && ret_valid[port] === 1'b1 && ret_ready[port]) begin
        if (!taken[ret_pc[port]]) begin
          check_return(port);
        end
        taken[ret_pc[port]] = 1;
      end
      prev_ret_valid[port] = ret_valid[port];
      prev_ret_ready[port] = ret_ready[port];
      prev_ret_data[port] = ret_data[port];
      prev_ret_tag[port] = ret_tag[port];
      prev_ret_pc[port] = ret_pc[port];
      prev_ret_slot[port] = ret_slot[port];
    end
  endfunction

  function automatic void scrub_port();
    bit matched;
    if (scrub_ready_switch >= 0) begin
      scrub_ready = (cycle >= scrub_ready_switch) ? scrub_ready_after : scrub_ready_before;
    end else begin
      scrub_ready = chance(scrub_ready_rate);
    end
    if (core_phase == 0) begin
      // a snoop on the pins in the previous cycle must have cleared a matching scrub
      for (int port = 0; port < 2; port++) begin
        if (prev_snoop_valid[port] && scrub_valid === 1'b1 && scrub_pc == prev_snoop_pc[port] && scrub_addr == prev_snoop_addr[port]) begin
          fail($sformatf("scrub pc %0d addr %h still valid the cycle after a matching snoop", scrub_pc, scrub_addr));
        end
      end
      if (prev_scrub_valid === 1'b1 && prev_scrub_ready === 1'b0) begin
        matched = 0;
        for (int port = 0; port < 2; port++) begin
          if (prev_snoop_valid[port] && prev_snoop_pc[port] == prev_scrub_pc && prev_snoop_addr[port] == prev_scrub_addr) begin
            matched = 1;
          end
        end
        if (scrub_valid === 1'b1) begin
          if (scrub_pc !== prev_scrub_pc || scrub_addr !== prev_scrub_addr || scrub_half !== prev_scrub_half || scrub_data !== prev_scrub_data || scrub_check !== prev_scrub_check) begin
            fail($sformatf("scrub port changed while valid and not ready: pc %0d addr %h, was pc %0d addr %h", scrub_pc, scrub_addr, prev_scrub_pc, prev_scrub_addr));
          end
        end else if (!matched) begin
          fail($sformatf("scrub_valid fell without a handshake or a matching snoop (pc %0d addr %h)", prev_scrub_pc, prev_scrub_addr));
        end
      end
      if (scrub_valid === 1'b1 && scrub_pc == 2'(watch_pc) && scrub_addr == watch_addr) begin
        if (watch_first < 0) begin
          watch_first = cycle;
        end
        watch_last = cycle;
        if (scrub_ready) begin
          watch_transfer = cycle;
        end
      end
      if (scrub_valid === 1'b1 && scrub_ready) begin
        check_scrub();
      end
    end
    scrub_now_valid = scrub_valid === 1'b1;
    prev_scrub_valid = scrub_valid;
    prev_scrub_ready = scrub_ready;
    prev_scrub_pc = scrub_pc;
    prev_scrub_addr = scrub_addr;
    prev_scrub_half = scrub_half;
    prev_scrub_data = scrub_data;
    prev_scrub_check = scrub_check;
  endfunction

  function automatic void drive_reads();
    burst_t b;
    for (int pc = 0; pc < 4; pc++) begin
      rd_valid[pc] = 1'b0;
      if (accepting) begin
        if (gen_rate[pc] > 0 && present_queue[pc].size() == 0 && chance(gen_rate[pc])) begin
          generate_burst(pc);
        end
        if (present_queue[pc].size() > 0 && present_queue[pc][0].due <= cycle) begin
          b = present_queue[pc].pop_front();
          present_burst(pc, b);
        end
      end
    end
  endfunction

  function automatic void drive_snoops();
    snoop_t s;
    for (int port = 0; port < 2; port++) begin
      snoop_valid[port] = 1'b0;
      if (accepting) begin
        if (snoop_queue[port].size() > 0 && snoop_queue[port][0].due <= cycle) begin
          s = snoop_queue[port].pop_front();
          present_snoop(s);
        end else if (chance(snoop_rate)) begin
          // writes to lines that no read of the run uses
          s.due = cycle;
          s.pc = 2 * port + random_below(2);
          s.addr = {1'b1, 22'(random_word())};
          present_snoop(s);
        end
      end
      prev_snoop_valid[port] = snoop_valid[port];
      prev_snoop_pc[port] = {port[0], snoop_pc[port]};
      prev_snoop_addr[port] = snoop_addr[port];
    end
  endfunction

  function automatic void head_watchdog();
    int slot;
    if (!accepting) begin
      return;
    end
    for (int pc = 0; pc < 4; pc++) begin
      slot = head[pc];
      if (outstanding[pc] > 0 && line_presented[pc][slot] == 2'b11 && (ret_ready[0] || ret_ready[1])) begin
        stall_count[pc]++;
        if (stall_count[pc] == HEAD_TIMEOUT) begin
          fail($sformatf("pc %0d head slot %0d complete since cycle %0d and not returned", pc, slot, line_last[pc][slot]));
        end
      end else begin
        stall_count[pc] = 0;
      end
    end
  endfunction

  function automatic void core_cycle();
    cycle++;
    reset_control();
    check_reset_outputs();
    return_ports();
    scrub_port();
    if (core_phase == 1) begin
      drive_junk();
      for (int port = 0; port < 2; port++) begin
        prev_snoop_valid[port] = 1'b0;
      end
    end else begin
      drive_reads();
      drive_snoops();
    end
    head_watchdog();
  endfunction

  always @(negedge core_clk) begin
    core_cycle();
  end

  // register ring: monitor of every frame and a transactor


  always @(posedge ring_clk) begin
    ring_sampled <= ring_in;
    if (!ring_rst_n) begin
      ring_edges_low <= ring_edges_low + 1;
      ring_edges_high <= 0;
      ring_high_time <= -1.0;
    end else begin
      ring_edges_high <= ring_edges_high + 1;
      ring_edges_low <= 0;
      if (ring_edges_high == 0) begin
        ring_high_time <= $realtime;
      end
    end
  end

  function automatic void ring_monitor();
    logic [47:0] expected;
    logic [47:0] frame;
    if (!ring_rst_n) begin
      ring_ctrl_model = 32'h7;
      if (ring_checks_on && ring_edges_low >= RESET_LATENCY && ring_out !== '0) begin
        fail($sformatf("ring_out %h in ring reset", ring_out));
      end
      return;
    end
    if (!ring_checks_on) begin
      return;
    end
    frame = ring_sampled;
    if (ring_edges_high < 3) begin
      if (ring_out !== '0) begin
        fail($sformatf("ring_out %h while leaving ring reset", ring_out));
      end
      return;
    end
    expected = frame;
    if (frame[47] && !frame[45]) begin
      if (frame[44:39] != 0) begin
        expected[44:39] = frame[44:39] - 1;
      end else begin
        expected[45] = 1'b1;
        if (frame[46]) begin
          if (frame[38:32] == 7'h00) begin
            ring_ctrl_model = frame[31:0] & 32'h7;
          end
        end else if (frame[38:32] == 7'h00) begin
          expected[31:0] = ring_ctrl_model;
        end else if (frame[38:32] > 7'h08) begin
          expected[31:0] = 0;
        end else begin
          expected[31:0] = ring_out[31:0];
        end
      end
    end
    if (ring_out !== expected) begin
      fail($sformatf("ring frame %h came out as %h, expected %h", frame, ring_out, expected));
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_monitor();
  end

  // one ring access at a time, served by a single process so that callers stay small
  bit ring_busy;
  logic ring_request_write;
  logic [6:0] ring_request_address;
  logic [31:0] ring_request_data;
  int ring_request_hops;
  logic [31:0] ring_answer;

  initial begin
    ring_busy = 0;
    forever begin
      wait (ring_busy);
      ring_serve();
      ring_busy = 0;
    end
  end

  task automatic ring_serve();
    logic [47:0] frame;
    frame = {1'b1, ring_request_write, 1'b0, 6'(ring_request_hops), ring_request_address, ring_request_data};
    ring_answer = '0;
    for (int pass = 0; pass <= ring_request_hops; pass++) begin
      @(negedge ring_clk);
      ring_in = frame;
      @(negedge ring_clk);
      ring_in = '0;
      frame = ring_out;
      if (frame[47] !== 1'b1) begin
        fail($sformatf("ring frame for register %h lost", ring_request_address));
        return;
      end
      if (frame[45] === 1'b1) begin
        if (pass != ring_request_hops) begin
          fail($sformatf("ring frame with hop count %0d acted on after %0d passes", ring_request_hops, pass));
        end
        ring_answer = frame[31:0];
        return;
      end
    end
    fail($sformatf("ring frame for register %h never acted on", ring_request_address));
  endtask

  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data, input int hops, output logic [31:0] answer);
    wait (!ring_busy);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_hops = hops;
    ring_busy = 1;
    wait (!ring_busy);
    answer = ring_answer;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] answer);
    ring_access(1'b0, address, 32'h0, 0, answer);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
    @(posedge core_clk);
  endtask

  // ring view of the counters

  task automatic expect_register(logic [6:0] address, string name, int low, int high);
    logic [31:0] value;
    ring_read(address, value);
    if (low > 32'hFFFF) begin
      low = 32'hFFFF;
    end
    if (high > 32'hFFFF) begin
      high = 32'hFFFF;
    end
    if (int'(value) < low || int'(value) > high) begin
      if (low == high) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, low));
      end else begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
      end
    end
  endtask

  bit counters_busy;

  initial begin
    counters_busy = 0;
    forever begin
      wait (counters_busy);
      counters_serve();
      counters_busy = 0;
    end
  end

  task automatic check_counters();
    counters_busy = 1;
    wait (!counters_busy);
  endtask

  task automatic counters_serve();
    int dropped_min;
    int dropped_max;
    logic [31:0] record;
    logic [31:0] expected_record;

    @(posedge core_clk);
    dropped_min = 0;
    dropped_max = 0;
    for (int pc = 0; pc < 4; pc++) begin
      foreach (candidates[pc][i]) begin
        if (candidates[pc][i].state == WAITING) begin
          candidates[pc][i].state = SKIPPED;
        end
        // a skipped candidate was dropped, or cancelled by the snoop that covered it
        if (candidates[pc][i].state == SKIPPED) begin
          if (candidates[pc][i].covered < 0 && !candidates[pc][i].droppable) begin
            fail($sformatf("host-corrected burst pc %0d addr %h half %0d of cycle %0d was never scrubbed", pc, candidates[pc][i].addr, candidates[pc][i].half, candidates[pc][i].presented));
          end
          if (candidates[pc][i].covered < 0) begin
            dropped_min += int'(candidates[pc][i].counted);
          end
          if (candidates[pc][i].droppable) begin
            dropped_max += int'(candidates[pc][i].counted);
          end
        end
      end
      candidate_next[pc] = candidates[pc].size();
    end

    wait_ring(RING_SETTLE);
    expect_register(7'h01, "DEV_CORRECTED", expect_dev, expect_dev);
    expect_register(7'h02, "HOST_CORRECTED", expect_host, expect_host);
    expect_register(7'h03, "POISONED", expect_poison, expect_poison);
    expect_register(7'h04, "PROTOCOL", expect_protocol, expect_protocol);
    expect_register(7'h05, "SCRUB_DROPPED", dropped_min, dropped_max);
    expect_register(7'h06, "SNOOP_HITS", hits_min, hits_max);
    expect_register(7'h07, "SCRUBS_DONE", expect_done, expect_done);
    ring_read(7'h08, record);
    expected_record = first_fail_valid ? {1'b1, 6'b0, first_fail_pc, first_fail_addr} : 32'h0;
    if (record !== expected_record) begin
      fail($sformatf("FIRST_FAIL reads %h, expected %h", record, expected_record));
    end
    $display("counters: dev %0d host %0d poisoned %0d protocol %0d dropped %0d..%0d snoop hits %0d..%0d scrubs %0d", expect_dev, expect_host, expect_poison, expect_protocol, dropped_min, dropped_max, hits_min, hits_max, expect_done);
  endtask

  // enables, written by the ring and followed by the core within a round trip

  task automatic write_ctrl(logic [31:0] value, int hops);
    logic [31:0] answer;
    @(posedge core_clk);
    if (value[0] != (scrub_model == SCRUB_ON)) begin
      scrub_model = SCRUB_UNSURE;
    end
    ring_access(1'b1, 7'h00, value, hops, answer);
    wait_ring(RING_SETTLE);
    scrub_model = value[0] ? SCRUB_ON : SCRUB_OFF;
    if (value[1] != counting) begin
      counting = value[1];
      expect_dev = 0;
      expect_host = 0;
      expect_poison = 0;
      expect_protocol = 0;
      expect_done = 0;
      hits_min = 0;
      hits_max = 0;
      for (int pc = 0; pc < 4; pc++) begin
        foreach (candidates[pc][i]) begin
          candidates[pc][i].counted = 0;
        end
      end
    end
    if (value[2] != failing) begin
      failing = value[2];
      first_fail_valid = 0;
    end
  endtask

  task automatic expect_ctrl(logic [31:0] value);
    logic [31:0] answer;
    ring_read(7'h00, answer);
    if (answer !== value) begin
      fail($sformatf("CTRL reads %h, expected %h", answer, value));
    end
  endtask

  // traffic control

  task automatic set_defaults();
    @(posedge core_clk);
    for (int pc = 0; pc < 4; pc++) begin
      gen_rate[pc] = 0;
      gen_window[pc] = 8;
    end
    gen_order = ORDER_RANDOM;
    allocate_enable = 1;
    mix_severity = 0;
    mix_single = 0;
    mix_double = 0;
    bad_slot_rate = 0;
    duplicate_rate = 0;
    ready_rate[0] = 1000;
    ready_rate[1] = 1000;
    scrub_ready_rate = 1000;
    scrub_ready_switch = -1;
    snoop_rate = 0;
    latency_check = 0;
    latency_exact = -1;
    strict_order = 0;
  endtask

  task automatic start_traffic(int rate);
    @(posedge core_clk);
    for (int pc = 0; pc < 4; pc++) begin
      gen_rate[pc] = rate;
    end
  endtask

  function automatic int lines_outstanding();
    int total;
    total = 0;
    for (int pc = 0; pc < 4; pc++) begin
      total += outstanding[pc] + present_queue[pc].size();
    end
    return total;
  endfunction

  // finish every allocated line, let every waiting scrub out, then stop the generator
  task automatic drain();
    @(posedge core_clk);
    allocate_enable = 0;
    snoop_rate = 0;
    ready_rate[0] = 1000;
    ready_rate[1] = 1000;
    scrub_ready_rate = 1000;
    scrub_ready_switch = -1;
    while (lines_outstanding() != 0) begin
      @(posedge core_clk);
    end
    for (int pc = 0; pc < 4; pc++) begin
      gen_rate[pc] = 0;
    end
    allocate_enable = 1;
    wait_cycles(SCRUB_DRAIN);
  endtask

  task automatic core_reset(int length);
    @(posedge core_clk);
    reset_request = length;
    while (reset_request != 0 || core_phase != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // the memory of every written line must end with the write's data
  function automatic void check_memory();
    foreach (written[key]) begin
      if (memory[key] !== written[key]) begin
        fail($sformatf("memory of pc %0d line %h half %0d does not hold its last normal write", key[25:24], key[23:1], key[0]));
      end
    end
  endfunction

  // tests

  // test loops run over lists built at run time, which keeps the compiled bench small
  typedef int int_list_t[$];

  function automatic int_list_t steps(int first, int last, int stride = 1);
    int_list_t list;
    for (int i = first; i <= last; i += stride) begin
      list.push_back(i);
    end
    return list;
  endfunction

  task automatic test_workload();
    int start;
    int length;
    real bytes_per_cycle;
    length = 4000;
    @(posedge core_clk);
    mix_severity = 30;
    mix_single = 20;
    mix_double = 5;
    snoop_rate = 50;
    drops_possible = 1;
    start = cycle;
    window_start = start + 400;
    window_end = start + length;
    start_traffic(1000);
    wait_cycles(length);
    drain();
    bytes_per_cycle = 64.0 * window_lines / (window_end - window_start);
    $display("returned %0d lines, latency %0d to %0d cycles, scrubs %0d", returns_total, latency_min, latency_max, scrubs_seen);
    $display("FIGURE return_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE window_start_ns %0.1f", window_start * core_period);
    $display("FIGURE window_end_ns %0.1f", window_end * core_period);
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_errors();
    int slot;
    int due;
    int_list_t positions;
    int_list_t vectors;
    logic [22:0] first_poisoned;
    logic [31:0] record;

    // severity 3 against every decoder class with scrubbing on, from cleared counters;
    // a pair of equal symbols leaves S0 at zero, so that pattern can never be located
    @(posedge core_clk);
    drops_possible = 0;
    scrubs_seen = 0;
    due = cycle + 2;
    for (int pc = 0; pc < 4; pc++) begin
      slot = allocate_line(pc, random_line_addr());
      if (pc == 0) begin
        first_poisoned = line_addr[pc][slot];
      end
      chosen_burst(pc, slot, 1'b0, due, 2'd3, 5 + 7 * pc, -1, 8'h5A, 2'd1, TAG_POISON);
      chosen_burst(pc, slot, 1'b1, due + 1, 2'd3, 32 + pc % 2, -1, 8'hC3, 2'd1, TAG_POISON);
      slot = allocate_line(pc, random_line_addr());
      chosen_burst(pc, slot, 1'b0, due + 2, 2'd3, -1, -1, 8'h00, 2'd0, TAG_POISON);
      chosen_burst(pc, slot, 1'b1, due + 3, 2'd3, pc, 20 + pc, 8'h77, 2'd2, TAG_POISON);
      slot = allocate_line(pc, random_line_addr());
      chosen_burst(pc, slot, 1'b0, due + 4, 2'd3, 31 - pc, -1, 8'h01, 2'd1, TAG_POISON);
      chosen_burst(pc, slot, 1'b1, due + 5, 2'd0, 9 + pc, -1, 8'hE4, 2'd1, TAG_HOST);
    end
    wait_cycles(40);

    // only the severity 0 halves are scrubbed, and a located symbol counts whatever the severity
    if (scrubs_seen != 4) begin
      fail($sformatf("%0d scrubs from bursts of severity 3 and four host-corrected halves, expected 4", scrubs_seen));
    end
    wait_ring(RING_SETTLE);
    expect_register(7'h01, "DEV_CORRECTED", 0, 0);
    expect_register(7'h02, "HOST_CORRECTED", 16, 16);
    expect_register(7'h03, "POISONED", 20, 20);
    expect_register(7'h05, "SCRUB_DROPPED", 0, 0);
    expect_register(7'h07, "SCRUBS_DONE", 4, 4);
    ring_read(7'h08, record);
    if (record !== {1'b1, 6'b0, 2'd0, first_poisoned}) begin
      fail($sformatf("FIRST_FAIL reads %h after severity 3 on every pc, expected pc 0 line %h", record, first_poisoned));
    end

    @(posedge core_clk);
    drops_possible = 1;
    ready_rate[0] = 900;
    ready_rate[1] = 700;
    scrub_ready_rate = 700;

    // one symbol at every position on every pc, with a second burst of two symbols
    due = cycle + 2;
    positions = steps(0, SYMBOLS - 1);
    foreach (positions[i]) begin
      automatic int position = positions[i];
      for (int pc = 0; pc < 4; pc++) begin
        slot = allocate_line(pc, random_line_addr());
        directed_burst(pc, slot, 1'b0, due, 1, 2'(position + pc), position);
        directed_burst(pc, slot, 1'b1, due + 1, 2, 2'(random_below(4)));
      end
      due += 2;
    end
    wait_cycles(2 * SYMBOLS + 10);

    // vectors of the reference model, two to a line
    @(posedge core_clk);
    due = cycle + 2;
    if (vectors_loaded) begin
      vectors = steps(0, 255, 8);
      foreach (vectors[i]) begin
        automatic int v = vectors[i];
        for (int pc = 0; pc < 4; pc++) begin
          slot = allocate_line(pc, random_line_addr());
          directed_vector(pc, slot, 1'b0, due, v + 2 * pc);
          directed_vector(pc, slot, 1'b1, due + 1, v + 2 * pc + 1);
        end
        due += 2;
      end
      wait_cycles(80);
    end

    // random mix of severities, single and double symbol errors
    @(posedge core_clk);
    mix_severity = 500;
    mix_single = 300;
    mix_double = 100;
    for (int pc = 0; pc < 4; pc++) begin
      gen_window[pc] = 6;
    end
    start_traffic(800);
    wait_cycles(1500);
    drain();
    check_counters();
  endtask

  // two lines of one pc, alone, into the return port that allocation gives them
  task automatic park_lines(int pc);
    int slot;
    int due;
    @(posedge core_clk);
    due = cycle + 2;
    for (int i = 0; i < 2; i++) begin
      slot = allocate_line(pc, random_line_addr());
      directed_burst(pc, slot, 1'b0, due, 0, 2'd0);
      directed_burst(pc, slot, 1'b1, due + 1, 0, 2'd0);
      due += 2;
    end
    wait_cycles(20);
  endtask

  // both ports stall while the other port's output and skid registers fill with lines of
  // one pc, which can then go nowhere; the released port must take the three other pcs'
  // lines in turn, one line a cycle
  task automatic rotation_case(int port, int blocked, int lines);
    int slot;
    int due;
    int first;
    int total;
    int left;
    @(posedge core_clk);
    ready_rate[0] = 0;
    ready_rate[1] = 0;

    // port 0 allocates first, so a port 0 case parks another pc there before the blocked one
    first = (port == 0) ? (blocked + 1) % 4 : blocked;
    park_lines(first);
    if (ret_valid[0] !== 1'b1 || ret_pc[0] !== 2'(first)) begin
      fail($sformatf("pc %0d alone with both ports empty: ret0 valid %b pc %0d, expected its line on ret0", first, ret_valid[0], ret_pc[0]));
    end
    if (port == 0) begin
      park_lines(blocked);
      if (ret_valid[1] !== 1'b1 || ret_pc[1] !== 2'(blocked)) begin
        fail($sformatf("pc %0d alone with ret0 full: ret1 valid %b pc %0d, expected its line on ret1", blocked, ret_valid[1], ret_pc[1]));
      end
    end

    @(posedge core_clk);
    due = cycle + 2;
    for (int i = 0; i < lines; i++) begin
      for (int pc = 0; pc < 4; pc++) begin
        if (pc != blocked) begin
          slot = allocate_line(pc, random_line_addr());
          directed_burst(pc, slot, 1'b0, due, 0, 2'(random_below(3)));
          directed_burst(pc, slot, 1'b1, due + 1, 0, 2'd0);
        end
      end
      due += 2;
    end
    wait_cycles(2 * lines + 20);

    @(posedge core_clk);
    total = 0;
    for (int pc = 0; pc < 4; pc++) begin
      rotation_last[pc] = -1;
      rotation_left[pc] = (pc == blocked) ? 0 : lines + ((pc == first) ? 2 : 0);
      total += rotation_left[pc];
    end
    rotation_port = port;
    rotation_index = 0;
    ready_rate[port] = 1000;
    wait_cycles(total + 8);
    @(posedge core_clk);
    rotation_port = -1;
    left = 0;
    for (int pc = 0; pc < 4; pc++) begin
      left += rotation_left[pc];
    end
    if (left != 0) begin
      fail($sformatf("ret%0d still owes %0d of %0d lines %0d cycles after its release, pc %0d parked on the other port", port, left, total, total + 8, blocked));
    end
    ready_rate[1 - port] = 1000;
    wait_cycles(20);
  endtask

  task automatic test_backpressure();
    int_list_t phases;
    @(posedge core_clk);
    drops_possible = 1;
    mix_severity = 100;
    mix_single = 50;
    bad_slot_rate = 20;
    duplicate_rate = 30;
    scrub_ready_rate = 500;
    for (int pc = 0; pc < 4; pc++) begin
      gen_window[pc] = 24;
    end
    start_traffic(1000);
    phases = steps(0, 7);
    foreach (phases[i]) begin
      automatic int phase = phases[i];
      @(posedge core_clk);
      ready_rate[0] = (phase % 2 == 0) ? 300 + 100 * phase : 900;
      ready_rate[1] = (phase % 3 == 0) ? 900 : 200 + 50 * phase;
      wait_cycles(300);
      @(posedge core_clk);
      ready_rate[0] = 0;
      ready_rate[1] = (phase % 2 == 0) ? 0 : 600;
      wait_cycles(40);
    end
    drain();

    // round-robin per port, with every pc parked on the other port in turn
    phases = steps(0, 7);
    foreach (phases[i]) begin
      rotation_case(phases[i] / 4, phases[i] % 4, 6);
    end
    drain();
    check_counters();
  endtask

  task automatic sweep_case(int offset, int pc, int snoop_target);
    int slot;
    logic half;
    logic [22:0] addr;
    int burst_cycle;
    @(posedge core_clk);
    addr = 23'h300000 + 23'(cycle);
    slot = allocate_line(pc, addr);
    half = 1'(random_word());
    burst_cycle = cycle + 20;
    if (half) begin
      directed_burst(pc, slot, 1'b0, burst_cycle - 1, 0, 2'd0);
      directed_burst(pc, slot, 1'b1, burst_cycle, 1, 2'(random_below(3)));
    end else begin
      directed_burst(pc, slot, 1'b0, burst_cycle, 1, 2'(random_below(3)));
      directed_burst(pc, slot, 1'b1, burst_cycle + 1, 0, 2'd0);
    end
    directed_snoop(snoop_target, addr, burst_cycle + offset);
    wait_cycles(20 + 15 + 30);
    if (line_half_cycle[pc][slot][half] != burst_cycle) begin
      fail($sformatf("bench: sweep burst went out in cycle %0d, planned %0d", line_half_cycle[pc][slot][half], burst_cycle));
    end
  endtask

  // one host-corrected burst of a fresh line in cycle B, alone in the scrub path, and one snoop;
  // cycles are given relative to B, and -1 stands for never
  task automatic isolated_scrub_case(string name, int pc, int snoop_target, int delay, int ready_from, int first, int last, int transfer, int hits);
    int slot;
    int burst_cycle;
    logic [22:0] addr;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    wait_ring(RING_SETTLE);
    ring_read(7'h06, hits_before);
    @(posedge core_clk);
    addr = 23'h280000 + 23'(cycle);
    slot = allocate_line(pc, addr);
    burst_cycle = cycle + 6;
    directed_burst(pc, slot, 1'b1, burst_cycle - 1, 0, 2'd0);
    directed_burst(pc, slot, 1'b0, burst_cycle, 1, 2'd0);
    if (delay >= 0) begin
      directed_snoop(snoop_target, addr, burst_cycle + delay);
    end
    scrub_ready_before = 1'b0;
    scrub_ready_after = 1'b1;
    scrub_ready_switch = burst_cycle + ready_from;
    watch_pc = pc;
    watch_addr = addr;
    watch_first = -1;
    watch_last = -1;
    watch_transfer = -1;
    wait_cycles(6 + 30);
    @(posedge core_clk);
    scrub_ready_switch = -1;
    scrub_ready_rate = 1000;
    if (watch_first != (first < 0 ? -1 : burst_cycle + first) || watch_last != (last < 0 ? -1 : burst_cycle + last) || watch_transfer != (transfer < 0 ? -1 : burst_cycle + transfer)) begin
      fail($sformatf("case %s: scrub valid from B+%0d to B+%0d with transfer in B+%0d, expected B+%0d, B+%0d and B+%0d (-1 for never)", name, watch_first < 0 ? -1 : watch_first - burst_cycle, watch_last < 0 ? -1 : watch_last - burst_cycle, watch_transfer < 0 ? -1 : watch_transfer - burst_cycle, first, last, transfer));
    end
    wait_ring(RING_SETTLE);
    ring_read(7'h06, hits_after);
    if (hits_after != hits_before + 32'(hits)) begin
      fail($sformatf("case %s: SNOOP_HITS went from %0d to %0d, expected a rise of %0d", name, hits_before, hits_after, hits));
    end
  endtask

  task automatic test_snoop_sweep();
    int_list_t passes;
    int_list_t offsets;
    @(posedge core_clk);
    drops_possible = 0;

    // testbench cases of the protocol models
    isolated_scrub_case("C1", 0, 0, 5, 0, -1, -1, -1, 1);
    isolated_scrub_case("S1", 0, 0, 8, 9, -1, -1, -1, 1);
    isolated_scrub_case("S2", 0, 0, 10, 11, 9, 10, -1, 1);
    isolated_scrub_case("S3", 0, 0, 4, 0, -1, -1, -1, 1);
    isolated_scrub_case("transfer in P", 1, 1, 12, 12, 9, 12, 12, 0);
    isolated_scrub_case("other pc of the channel", 2, 3, 12, 13, 9, 13, 13, 0);
    isolated_scrub_case("input register", 3, 3, 0, 0, -1, -1, -1, 0);

    // snoop swept across the burst on every pc, with scrub_ready high and then toggling
    passes = steps(0, 1);
    offsets = steps(-15, 15);
    foreach (passes[p]) begin
      @(posedge core_clk);
      scrub_ready_rate = (passes[p] == 0) ? 1000 : 500;
      foreach (offsets[i]) begin
        for (int pc = 0; pc < 4; pc++) begin
          sweep_case(offsets[i], pc, pc);
        end
      end
    end

    drain();
    check_memory();
    check_counters();
  endtask

  task automatic test_same_address();
    int slot;
    int due;
    int_list_t passes;
    int_list_t offsets;
    logic [22:0] a;
    logic [22:0] b;
    logic [22:0] c;
    @(posedge core_clk);
    drops_possible = 0;

    // testbench cases of the protocol models: a snoop of the other pc's copy leaves the scrub alone
    isolated_scrub_case("S4", 3, 2, 0, 0, 9, 9, 9, 0);
    isolated_scrub_case("S5", 3, 2, 8, 0, 9, 9, 9, 0);
    @(posedge core_clk);
    scrub_ready_rate = 0;
    a = 23'h1A2B3C;
    b = 23'h0B0B0B;
    c = 23'h0C0C0C;

    // one line address on every pc, host-corrected on pc 1 and pc 3 only
    due = cycle + 2;
    for (int pc = 0; pc < 4; pc++) begin
      slot = allocate_line(pc, a);
      directed_burst(pc, slot, 1'b0, due, (pc == 3) ? 1 : 0, 2'd0);
      directed_burst(pc, slot, 1'b1, due + 1, (pc == 1) ? 1 : 0, 2'd0);
    end
    wait_cycles(30);
    @(posedge core_clk);
    directed_snoop(0, a, cycle + 2);
    directed_snoop(2, a, cycle + 2);
    wait_cycles(10);
    @(posedge core_clk);
    scrub_ready_rate = 1000;
    wait_cycles(40);
    @(posedge core_clk);
    scrub_ready_rate = 0;

    // both snoop ports in one cycle, each cancelling one of four waiting scrubs
    due = cycle + 2;
    slot = allocate_line(1, b);
    directed_burst(1, slot, 1'b0, due, 1, 2'd0);
    directed_burst(1, slot, 1'b1, due + 1, 0, 2'd0);
    slot = allocate_line(2, c);
    directed_burst(2, slot, 1'b0, due, 0, 2'd0);
    directed_burst(2, slot, 1'b1, due + 1, 1, 2'd0);
    slot = allocate_line(3, b);
    directed_burst(3, slot, 1'b0, due, 1, 2'd1);
    directed_burst(3, slot, 1'b1, due + 1, 0, 2'd0);
    slot = allocate_line(0, c);
    directed_burst(0, slot, 1'b0, due, 0, 2'd0);
    directed_burst(0, slot, 1'b1, due + 1, 1, 2'd2);
    wait_cycles(30);
    @(posedge core_clk);
    directed_snoop(1, b, cycle + 2);
    directed_snoop(2, c, cycle + 2);
    wait_cycles(6);
    @(posedge core_clk);
    scrub_ready_rate = 1000;
    wait_cycles(40);
    @(posedge core_clk);
    scrub_ready_rate = 0;

    // same address twice on one pc, and on both channels with one snoop matching;
    // the bursts are spaced so that no staging register is full when a capture comes
    due = cycle + 2;
    slot = allocate_line(1, c);
    directed_burst(1, slot, 1'b0, due, 1, 2'd0);
    directed_burst(1, slot, 1'b1, due + 3, 1, 2'd0);
    slot = allocate_line(1, c);
    directed_burst(1, slot, 1'b0, due + 5, 0, 2'd0);
    directed_burst(1, slot, 1'b1, due + 9, 1, 2'd0);
    slot = allocate_line(0, b);
    directed_burst(0, slot, 1'b0, due + 1, 1, 2'd0);
    directed_burst(0, slot, 1'b1, due + 2, 0, 2'd0);
    slot = allocate_line(2, b);
    directed_burst(2, slot, 1'b0, due + 2, 1, 2'd0);
    directed_burst(2, slot, 1'b1, due + 3, 0, 2'd0);
    wait_cycles(30);
    @(posedge core_clk);
    directed_snoop(1, c, cycle + 2);
    directed_snoop(0, b, cycle + 3);
    directed_snoop(3, b, cycle + 3);
    wait_cycles(8);
    @(posedge core_clk);
    scrub_ready_rate = 700;
    wait_cycles(60);

    // a write of the other pc of the channel, same line address, swept across the burst;
    // every scrub must still come out
    passes = steps(0, 1);
    offsets = steps(-1, 14);
    foreach (passes[p]) begin
      @(posedge core_clk);
      scrub_ready_rate = (passes[p] == 0) ? 1000 : 500;
      foreach (offsets[i]) begin
        for (int pc = 0; pc < 4; pc++) begin
          sweep_case(offsets[i], pc, pc ^ 1);
        end
      end
    end

    drain();
    check_memory();
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] answer;
    int slot;
    int due;
    int lines;
    @(posedge core_clk);
    drops_possible = 1;
    mix_severity = 100;
    mix_single = 100;
    write_ctrl(32'h7, 1);
    expect_ctrl(32'h7);
    @(posedge core_clk);
    ready_rate[0] = 700;
    ready_rate[1] = 700;
    scrub_ready_rate = 0;
    start_traffic(1000);
    wait_cycles(300);

    // output and skid registers full, scrubs waiting, every port stalled
    @(posedge core_clk);
    ready_rate[0] = 0;
    ready_rate[1] = 0;
    wait_cycles(40);
    if (!(prev_ret_valid[0] === 1'b1 && prev_ret_valid[1] === 1'b1 && scrub_now_valid)) begin
      fail("bench: return and scrub ports not full before the core reset");
    end
    fork
      core_reset(20);
      begin
        wait_cycles(6);
        @(posedge core_clk);
        ready_rate[0] = 500;
        ready_rate[1] = 500;
        scrub_ready_rate = 500;
        ring_read(7'h00, answer);
        if (answer !== 32'h7) begin
          fail($sformatf("CTRL reads %h during a core reset", answer));
        end
      end
    join
    wait_cycles(2);
    for (int pc = 0; pc < 4; pc++) begin
      if (first_burst_cycle[pc] != first_ready_cycle) begin
        fail($sformatf("bench: first burst on pc %0d in cycle %0d, core_reset_done high from cycle %0d", pc, first_burst_cycle[pc], first_ready_cycle));
      end
    end
    @(posedge core_clk);
    ready_rate[0] = 700;
    ready_rate[1] = 700;
    scrub_ready_rate = 700;
    wait_cycles(400);
    expect_scrubs(1, "after the first core reset");

    // enables written twice, then a second reset with the ports running
    write_ctrl(32'h6, 0);
    write_ctrl(32'h7, 2);
    expect_ctrl(32'h7);
    core_reset(10);
    wait_cycles(300);
    expect_scrubs(1, "after the second core reset");
    drain();
    check_counters();

    // every pc brought to slot 40 with its lines returned
    @(posedge core_clk);
    due = cycle + 2;
    for (int pc = 0; pc < 4; pc++) begin
      lines = (40 - alloc_next[pc] + SLOTS) % SLOTS;
      for (int i = 0; i < lines; i++) begin
        slot = allocate_line(pc, random_line_addr());
        directed_burst(pc, slot, 1'b0, due + 2 * i, 0, 2'd0);
        directed_burst(pc, slot, 1'b1, due + 2 * i + 1, 0, 2'd0);
      end
    end
    wait_cycles(2 * SLOTS + 30);

    // slots 40 to 60 in flight: lines held in the stalled ports, lines with one half, bursts in the decoder
    @(posedge core_clk);
    ready_rate[0] = 0;
    ready_rate[1] = 0;
    scrub_ready_rate = 0;
    due = cycle + 2;
    for (int pc = 0; pc < 4; pc++) begin
      for (int i = 0; i < 21; i++) begin
        slot = allocate_line(pc, random_line_addr());
        directed_burst(pc, slot, 1'b0, due + i, 0, 2'd0);
      end
      for (int i = 0; i < 21; i++) begin
        directed_burst(pc, 40 + i, 1'b1, due + 21 + i, 1, 2'd0);
      end
    end
    wait_cycles(21 + 12);
    for (int pc = 0; pc < 4; pc++) begin
      if (head[pc] != 40 || alloc_next[pc] != 61) begin
        fail($sformatf("bench: pc %0d has head %0d and next slot %0d before the mid-range reset", pc, head[pc], alloc_next[pc]));
      end
    end

    // slot 0 of every pc presented in the first cycle that core_reset_done is high
    fork
      core_reset(12);
      begin
        wait (core_phase == 1);
        @(posedge core_clk);
        ready_rate[0] = 1000;
        ready_rate[1] = 1000;
        scrub_ready_rate = 1000;
        latency_check = 1;
        for (int pc = 0; pc < 4; pc++) begin
          slot = allocate_line(pc, random_line_addr());
          directed_burst(pc, slot, 1'b0, 0, 0, 2'd0);
          directed_burst(pc, slot, 1'b1, 0, 0, 2'd0);
        end
      end
    join
    wait_cycles(LATENCY_LIMIT + 4);
    for (int pc = 0; pc < 4; pc++) begin
      if (first_burst_cycle[pc] != first_ready_cycle) begin
        fail($sformatf("bench: first burst on pc %0d in cycle %0d after the mid-range reset, core_reset_done high from cycle %0d", pc, first_burst_cycle[pc], first_ready_cycle));
      end
      if (head[pc] != 1 || outstanding[pc] != 0) begin
        fail($sformatf("pc %0d: slot 0 not returned by cycle %0d after a core reset with slots 40 to 60 in flight (core_reset_done high from cycle %0d)", pc, cycle, first_ready_cycle));
      end
    end

    // on past the slots that were in flight
    @(posedge core_clk);
    latency_check = 0;
    start_traffic(1000);
    wait_cycles(200);
    drain();
    check_counters();
  endtask

  task automatic host_traffic(int cycles);
    @(posedge core_clk);
    mix_single = (scrub_model == SCRUB_UNSURE) ? 0 : 60;
    start_traffic(500);
    wait_cycles(cycles);
    drain();
  endtask

  task automatic expect_scrubs(bit expected, string when);
    if (expected && scrubs_seen == 0) begin
      fail($sformatf("no scrub %s", when));
    end
    if (!expected && scrubs_seen != 0) begin
      fail($sformatf("%0d scrubs %s", scrubs_seen, when));
    end
    scrubs_seen = 0;
  endtask

  task automatic test_ring_reset();
    @(posedge core_clk);
    drops_possible = 1;
    mix_severity = 100;
    host_traffic(200);
    expect_scrubs(1, "with the default enables");

    // written once, then a ring reset alone in mid-traffic
    write_ctrl(32'h6, 1);
    expect_ctrl(32'h6);
    host_traffic(200);
    expect_scrubs(0, "with scrubbing disabled");
    @(posedge core_clk);
    mix_single = 60;
    start_traffic(500);
    wait_cycles(50);
    @(posedge core_clk);
    scrub_model = SCRUB_UNSURE;
    mix_single = 0;
    ring_reset(8);
    @(negedge ring_clk);
    expect_ctrl(32'h7);
    wait_ring(RING_SETTLE);
    scrub_model = SCRUB_ON;
    drain();
    expect_scrubs(0, "with scrubbing disabled until the ring reset");
    check_counters();
    host_traffic(200);
    expect_scrubs(1, "after a ring reset restored the enables");

    // written twice, then a core reset alone
    write_ctrl(32'h7, 3);
    write_ctrl(32'h6, 0);
    expect_ctrl(32'h6);
    @(posedge core_clk);
    mix_single = 60;
    start_traffic(500);
    wait_cycles(100);
    core_reset(20);
    host_traffic(200);
    expect_scrubs(0, "after a core reset with scrubbing disabled");
    expect_ctrl(32'h6);
    check_counters();

    // written twice more, then a ring reset alone
    write_ctrl(32'h7, 0);
    write_ctrl(32'h6, 2);
    host_traffic(100);
    expect_scrubs(0, "with scrubbing disabled again");
    @(posedge core_clk);
    scrub_model = SCRUB_UNSURE;
    mix_single = 0;
    start_traffic(500);
    ring_reset(4);
    @(negedge ring_clk);
    expect_ctrl(32'h7);
    wait_ring(RING_SETTLE);
    scrub_model = SCRUB_ON;
    drain();
    host_traffic(200);
    expect_scrubs(1, "after the second ring reset");

    // written once, then a core reset alone
    write_ctrl(32'h6, 0);
    core_reset(15);
    host_traffic(150);
    expect_scrubs(0, "after a core reset following one write");
    write_ctrl(32'h7, 0);
    host_traffic(150);
    expect_scrubs(1, "with scrubbing enabled again");
    check_counters();
  endtask

  task automatic test_latency();
    int slot;
    int due;
    int_list_t cases;
    @(posedge core_clk);
    gen_order = ORDER_THIRD_LINE;
    gen_window[0] = 2;
    latency_check = 1;
    gen_rate[0] = 1000;
    wait_cycles(800);
    drain();
    $display("latency %0d to %0d cycles over %0d lines", latency_min, latency_max, returns_total);
    $display("FIGURE max_latency_cycles %0d", latency_max);
    if (returns_total < 350) begin
      fail($sformatf("only %0d lines returned at one burst a cycle", returns_total));
    end

    // single lines without contention
    @(posedge core_clk);
    latency_exact = 8;
    cases = steps(0, 7);
    foreach (cases[i]) begin
      @(posedge core_clk);
      slot = allocate_line(cases[i] % 4, random_line_addr());
      due = cycle + 2;
      directed_burst(cases[i] % 4, slot, 1'(cases[i] / 4), due, 0, 2'd0);
      directed_burst(cases[i] % 4, slot, 1'(1 - cases[i] / 4), due + 1, 0, 2'd0);
      wait_cycles(30);
    end
    @(posedge core_clk);
    latency_exact = -1;
    check_counters();
  endtask

  task automatic test_ring();
    logic [31:0] answer;
    logic [31:0] previous;
    logic [47:0] frames [$];
    logic [47:0] answers [$];
    int_list_t values;
    int_list_t masks;
    int slot;
    int due;
    @(posedge core_clk);
    drops_possible = 1;

    // frames for other nodes pass unchanged or with a lower count
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in = {1'b0, 47'({random_word(), random_word()})};
    end
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in = {1'b1, 1'(random_word()), 1'b1, 45'({random_word(), random_word()})};
    end
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in = {1'b1, 1'(random_word()), 1'b0, 6'(1 + random_below(63)), 39'({random_word(), random_word()})};
    end
    @(negedge ring_clk);
    ring_in = '0;

    // control register through various hop counts, unused bits read zero
    values = steps(0, 7);
    foreach (values[i]) begin
      automatic int value = values[i];
      write_ctrl(32'(value) | (value[0] ? 32'hFFFF_FFF0 : 32'h0), value * 3);
      expect_ctrl(32'(value));
      ring_access(1'b0, 7'h00, 32'hFFFF_FFFF, (value == 7) ? 63 : value + 1, answer);
      if (answer !== 32'(value)) begin
        fail($sformatf("CTRL reads %h through several hops, expected %h", answer, value));
      end
    end
    write_ctrl(32'h7, 0);

    // read-only and unused registers ignore writes
    for (int address = 1; address < 128; address++) begin
      if (address <= 8 || address % 7 == 0) begin
        ring_read(7'(address), previous);
        ring_access(1'b1, 7'(address), random_word(), address % 4, answer);
        ring_read(7'(address), answer);
        if (answer !== previous) begin
          fail($sformatf("register %h changed from %h to %h by a write", address, previous, answer));
        end
      end
    end

    // counters from traffic with every kind of event
    @(posedge core_clk);
    mix_severity = 300;
    mix_single = 100;
    mix_double = 50;
    bad_slot_rate = 20;
    duplicate_rate = 30;
    snoop_rate = 20;
    start_traffic(600);
    wait_cycles(400);
    drain();
    check_counters();

    // a frame on every ring cycle, with a read straight after each write of CTRL
    for (int i = 0; i < 24; i++) begin
      frames.push_back({1'b1, 1'b0, 1'b0, 6'(i % 3), 7'(i % 10), 32'h0});
    end
    frames.push_back({1'b1, 1'b1, 1'b0, 6'd0, 7'h00, 32'h6});
    frames.push_back({1'b1, 1'b0, 1'b0, 6'd0, 7'h00, 32'h0});
    frames.push_back({1'b1, 1'b1, 1'b0, 6'd0, 7'h00, 32'h7});
    frames.push_back({1'b1, 1'b0, 1'b0, 6'd0, 7'h00, 32'h0});
    foreach (frames[i]) begin
      @(negedge ring_clk);
      if (i > 0) begin
        answers.push_back(ring_out);
      end
      ring_in = frames[i];
    end
    @(negedge ring_clk);
    answers.push_back(ring_out);
    ring_in = '0;
    foreach (answers[i]) begin
      if (answers[i][47] !== 1'b1 || answers[i][38:32] !== frames[i][38:32]) begin
        fail($sformatf("ring frame %0d of a stream came out as %h", i, answers[i]));
      end
    end

    // counting disabled clears and holds the counters
    write_ctrl(32'h5, 1);
    check_counters();
    @(posedge core_clk);
    start_traffic(600);
    wait_cycles(200);
    drain();
    check_counters();
    write_ctrl(32'h7, 0);
    start_traffic(600);
    wait_cycles(200);
    drain();
    check_counters();

    // first failure record disabled, then recording the next poisoned burst
    write_ctrl(32'h3, 0);
    check_counters();
    start_traffic(600);
    wait_cycles(200);
    drain();
    check_counters();
    write_ctrl(32'h7, 0);
    start_traffic(600);
    wait_cycles(200);
    drain();
    check_counters();

    // poisoned bursts on several pcs in one cycle: the lowest pc is recorded
    masks = '{4'b1100, 4'b1010, 4'b1111, 4'b0110};
    foreach (masks[m]) begin
      write_ctrl(32'h3, 0);
      write_ctrl(32'h7, 0);
      @(posedge core_clk);
      due = cycle + 4;
      for (int pc = 0; pc < 4; pc++) begin
        if (masks[m][pc]) begin
          slot = allocate_line(pc, random_line_addr());
          directed_burst(pc, slot, 1'b0, due, 0, 2'd3);
          directed_burst(pc, slot, 1'b1, due + 1, 0, 2'd0);
        end
      end
      wait_cycles(40);
      check_counters();
    end

    // PROTOCOL up to just below saturation, then past it, from slot errors on every pc
    protocol_events(16'hFFF0);
    protocol_events(32'h10000 + 400);
  endtask

  task automatic protocol_events(int target);
    @(posedge core_clk);
    allocate_enable = 0;
    bad_slot_rate = 1000;
    start_traffic(1000);
    while (expect_protocol < target) begin
      @(posedge core_clk);
    end
    for (int pc = 0; pc < 4; pc++) begin
      gen_rate[pc] = 0;
    end
    bad_slot_rate = 0;
    allocate_enable = 1;
    check_counters();
  endtask

  task automatic test_hazard_full();
    int slot;
    int due;
    int first_serial;
    int scrubbed;
    bit gap;
    int_list_t lines;

    // testbench case S6 of the protocol models: captures of two pcs leave in capture order
    @(posedge core_clk);
    drops_possible = 0;
    strict_order = 1;
    scrubs_seen = 0;
    due = cycle + 6;
    slot = allocate_line(3, random_line_addr());
    directed_burst(3, slot, 1'b0, due, 1, 2'd0);
    directed_burst(3, slot, 1'b1, due + 1, 1, 2'd0);
    slot = allocate_line(0, random_line_addr());
    directed_burst(0, slot, 1'b0, due + 3, 1, 2'd0);
    directed_burst(0, slot, 1'b1, due + 4, 0, 2'd0);
    scrub_ready_before = 1'b0;
    scrub_ready_after = 1'b1;
    scrub_ready_switch = due + 21;
    wait_cycles(60);
    if (scrubs_seen != 3) begin
      fail($sformatf("case S6: %0d of 3 scrubs", scrubs_seen));
    end

    @(posedge core_clk);
    drops_possible = 1;
    scrub_ready_switch = -1;
    scrub_ready_rate = 0;
    first_serial = candidate_serial;

    // more host-corrected bursts than any table depth, spaced two cycles apart on pc 1
    due = cycle + 2;
    lines = steps(1, 40);
    foreach (lines[i]) begin
      slot = allocate_line(1, random_line_addr());
      directed_burst(1, slot, 1'b0, due, 1, 2'd0);
      directed_burst(1, slot, 1'b1, due + 2, 1, 2'd0);
      due += 4;
    end
    wait_cycles(40 * 4 + 40);
    @(posedge core_clk);
    scrub_ready_rate = 1000;
    wait_cycles(SCRUB_DRAIN);

    scrubbed = 0;
    gap = 0;
    foreach (candidates[1][i]) begin
      if (candidates[1][i].serial >= first_serial) begin
        if (candidates[1][i].state == SCRUBBED) begin
          if (gap) begin
            fail($sformatf("scrub of capture %0d completed after an earlier capture was dropped", candidates[1][i].serial - first_serial));
          end
          scrubbed++;
        end else begin
          gap = 1;
        end
      end
    end
    $display("hazard table and staging held %0d of 80 captures with the scrub port stalled", scrubbed);
    if (scrubbed < 17 || scrubbed > 49) begin
      fail($sformatf("%0d scrubs came out of 80 captures, expected 17 to 49", scrubbed));
    end

    // scrub_en cleared while scrubs wait: no more captures, the waiting ones still go out
    @(posedge core_clk);
    strict_order = 0;
    drops_possible = 0;
    scrub_ready_rate = 0;
    scrubs_seen = 0;
    due = cycle + 2;
    lines = steps(1, 6);
    foreach (lines[i]) begin
      slot = allocate_line(i % 4, random_line_addr());
      directed_burst(i % 4, slot, 1'b0, due, 1, 2'd0);
      directed_burst(i % 4, slot, 1'b1, due + 3, 1, 2'd1);
      due += 6;
    end
    wait_cycles(60);
    write_ctrl(32'h6, 0);
    @(posedge core_clk);
    mix_single = 300;
    ready_rate[0] = 800;
    ready_rate[1] = 800;
    start_traffic(600);
    wait_cycles(200);
    drain();
    if (scrubs_seen != 12) begin
      fail($sformatf("%0d of 12 waiting scrubs completed after scrub_en was cleared", scrubs_seen));
    end
    check_counters();
    write_ctrl(32'h7, 0);

    // every pc with random scrub back-pressure
    @(posedge core_clk);
    drops_possible = 1;
    mix_single = 300;
    scrub_ready_rate = 300;
    start_traffic(1000);
    wait_cycles(800);
    drain();
    check_counters();
  endtask

  // run

  initial begin
    core_clk = 1'b0;
    wait (core_period > 0.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // generous limit for every run
  initial begin
    real limit_ns;
    wait (core_period > 0.0);
    limit_ns = 60000.0 * core_period + 40000.0;
    #(limit_ns);
    $display("BENCH FAIL watchdog: %s still running after %0.0f ns", test_name, limit_ns);
    $finish;
  end

  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
      void'(random_word());
    end
    error_count = 0;
    cycle = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in = '0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    for (int pc = 0; pc < 4; pc++) begin
      rd_valid[pc] = 1'b0;
      rd_data[pc] = '0;
      rd_check[pc] = '0;
      rd_severity[pc] = '0;
      rd_slot[pc] = '0;
      rd_half[pc] = 1'b0;
      rd_addr[pc] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      ret_ready[port] = 1'b0;
      snoop_valid[port] = 1'b0;
      snoop_pc[port] = 1'b0;
      snoop_addr[port] = '0;
      prev_ret_valid[port] = 1'b0;
      prev_ret_ready[port] = 1'b0;
      prev_snoop_valid[port] = 1'b0;
    end
    scrub_ready = 1'b0;
    watch_pc = -1;
    watch_addr = '0;
    rotation_port = -1;
    prev_scrub_valid = 1'b0;
    prev_scrub_ready = 1'b0;
    scrub_model = SCRUB_ON;
    counting = 1;
    failing = 1;
    candidate_serial = 0;
    scrubs_seen = 0;
    returns_total = 0;
    window_lines = 0;
    window_start = 0;
    window_end = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    ring_ctrl_model = 32'h7;
    ring_checks_on = 0;
    ring_sampled = '0;
    ring_edges_high = 0;
    ring_edges_low = 0;
    ring_high_time = -1.0;
    reset_release_time = 0.0;
    vectors_loaded = 0;
    reset_model();

    // power-on: both domains in reset, the core released by the cycle process
    core_phase = 1;
    reset_request = 0;
    reset_left = int'(60.0 / period) + 1;
    reset_assert_cycle = 0;
    reset_release_cycle = -1;
    drops_possible = 1;
    core_period = period;
    set_defaults();
    repeat (4) @(negedge ring_clk);
    ring_checks_on = 1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (core_phase != 0) begin
      @(posedge core_clk);
    end
    if (test_name == "errors") begin
      load_vectors();
    end

    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "snoop_sweep": test_snoop_sweep();
      "same_address": test_same_address();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "latency": test_latency();
      "ring": test_ring();
      "hazard_full": test_hazard_full();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int pc = 0; pc < 4; pc++) begin
      if (outstanding[pc] != 0) begin
        fail($sformatf("pc %0d ends with %0d lines outstanding", pc, outstanding[pc]));
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
