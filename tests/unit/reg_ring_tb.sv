module reg_ring_tb;

  // clocks at unrelated periods, in ps
  int core_period;
  int ring_period;

  realtime ring_fall = 0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;

  initial begin
    if (!$value$plusargs("core_period=%d", core_period)) begin
      core_period = 1000;
    end
    if (!$value$plusargs("ring_period=%d", ring_period)) begin
      ring_period = 9973;
    end
    $display("core period %0d ps, ring period %0d ps", core_period, ring_period);
  end

  initial begin
    #(317);
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #(2903);
    forever begin
      #(ring_period / 2) ring_clk = 1'b1;
      ring_fall = $realtime + ring_period - ring_period / 2;
      #(ring_period - ring_period / 2) ring_clk = 1'b0;
    end
  end

  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;
  logic        core_ready;
  logic        scrub_en;
  logic [3:0]  ev_dev_corrected = '0;
  logic [3:0]  ev_host_corrected = '0;
  logic [3:0]  ev_poisoned = '0;
  logic [91:0] poison_addr = '0;
  logic [7:0]  ev_protocol = '0;
  logic [3:0]  ev_dropped = '0;
  logic [1:0]  ev_snoop_hit = '0;
  logic        ev_done = 1'b0;

  reg_ring dut (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .core_ready        (core_ready),
    .scrub_en          (scrub_en),
    .ev_dev_corrected  (ev_dev_corrected),
    .ev_host_corrected (ev_host_corrected),
    .ev_poisoned       (ev_poisoned),
    .poison_addr       (poison_addr),
    .ev_protocol       (ev_protocol),
    .ev_dropped        (ev_dropped),
    .ev_snoop_hit      (ev_snoop_hit),
    .ev_done           (ev_done)
  );

  // second node, fed from the first only while the chain is joined
  bit          chained = 0;
  logic [47:0] second_ring_out;
  logic        second_core_ready;
  logic        second_scrub_en;
  logic [3:0]  second_dev_corrected = '0;
  logic [3:0]  second_poisoned = '0;
  logic [91:0] second_poison_addr = '0;
  logic        second_done = 1'b0;

  reg_ring second_node (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .ring_in           (chained ? ring_out : 48'h0),
    .ring_out          (second_ring_out),
    .core_ready        (second_core_ready),
    .scrub_en          (second_scrub_en),
    .ev_dev_corrected  (second_dev_corrected),
    .ev_host_corrected (4'b0),
    .ev_poisoned       (second_poisoned),
    .poison_addr       (second_poison_addr),
    .ev_protocol       (8'b0),
    .ev_dropped        (4'b0),
    .ev_snoop_hit      (2'b0),
    .ev_done           (second_done)
  );

  int errors = 0;
  string phase = "power-on reset";

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t ps in %s: %s", $time, phase, what);
  endtask

  function automatic logic [47:0] frame(input logic valid, input logic write, input logic done,
                                         input logic [5:0] hop, input logic [6:0] address,
                                         input logic [31:0] data);
    return {valid, write, done, hop, address, data};
  endfunction

  // models
  logic [2:0]       ctrl_model = 3'b111;
  int unsigned      count_model [7];
  logic             record_valid = 1'b0;
  logic [1:0]       record_pc = '0;
  logic [22:0]      record_addr = '0;

  function automatic logic [31:0] expected_read(input logic [6:0] address);
    if (address == 7'h00) begin
      return {29'b0, ctrl_model};
    end else if (address >= 7'h01 && address <= 7'h07) begin
      return {16'b0, count_model[address - 1] > 32'hFFFF ? 16'hFFFF : 16'(count_model[address - 1])};
    end else if (address == 7'h08) begin
      return {record_valid, 6'b0, record_pc, record_addr};
    end
    return '0;
  endfunction

  // core event traffic
  bit          traffic = 0;
  bit          saturate = 0;
  bit          poison_traffic = 0;
  bit          counting = 1;
  int unsigned core_cycles = 0;

  function automatic int ones(input logic [7:0] bits);
    int sum;
    sum = 0;
    for (int i = 0; i < 8; i++) begin
      sum += int'(bits[i]);
    end
    return sum;
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_rst || !ctrl_model[2]) begin
      record_valid = 1'b0;
      record_pc = '0;
      record_addr = '0;
    end
    if (core_rst) begin
      for (int i = 0; i < 7; i++) begin
        count_model[i] = 0;
      end
      record_valid = 1'b0;
      record_pc = '0;
      record_addr = '0;
    end
    // sources only raise events once core_ready is high, as in the block
    if (traffic && core_ready && !core_rst) begin
      if (saturate) begin
        ev_dev_corrected = '1;
        ev_host_corrected = '1;
        ev_poisoned = '1;
        ev_protocol = '1;
        ev_dropped = '1;
        ev_snoop_hit = '1;
        ev_done = 1'b1;
      end else begin
        ev_dev_corrected = 4'($urandom);
        ev_host_corrected = 4'($urandom);
        ev_protocol = 8'($urandom);
        ev_dropped = 4'($urandom);
        ev_snoop_hit = 2'($urandom);
        ev_done = 1'($urandom);
      end
      if (!saturate) begin
        ev_poisoned = poison_traffic ? 4'($urandom) & 4'($urandom) : '0;
      end
      for (int pc = 0; pc < 4; pc++) begin
        poison_addr[23 * pc +: 23] = 23'($urandom);
      end
    end else begin
      ev_dev_corrected = '0;
      ev_host_corrected = '0;
      ev_poisoned = '0;
      ev_protocol = '0;
      ev_dropped = '0;
      ev_snoop_hit = '0;
      ev_done = 1'b0;
    end
    if (counting) begin
      count_model[0] += ones({4'b0, ev_dev_corrected});
      count_model[1] += ones({4'b0, ev_host_corrected});
      count_model[2] += ones({4'b0, ev_poisoned});
      count_model[3] += ones(ev_protocol);
      count_model[4] += ones({4'b0, ev_dropped});
      count_model[5] += ones({6'b0, ev_snoop_hit});
      count_model[6] += ones({7'b0, ev_done});
    end
    if (ctrl_model[2] && !record_valid && ev_poisoned != 0) begin
      record_valid = 1'b1;
      for (int pc = 3; pc >= 0; pc--) begin
        if (ev_poisoned[pc]) begin
          record_pc = 2'(pc);
          record_addr = poison_addr[23 * pc +: 23];
        end
      end
    end
  end

  // core_ready must never fall while the core is out of reset
  bit core_ready_seen = 0;

  always @(posedge core_clk) begin
    #1;
    if (core_rst) begin
      core_ready_seen = 0;
      if (core_ready) begin
        fail("core_ready high in core reset");
      end
    end else if (core_ready_seen && !core_ready) begin
      fail("core_ready fell without a core reset");
    end else if (core_ready) begin
      core_ready_seen = 1;
    end
  end

  // ring access, stimulus at the falling edge
  task automatic ring_step(input logic [47:0] f, output logic [47:0] r);
    logic in_reset;
    if ($realtime != ring_fall) begin
      @(negedge ring_clk);
    end
    in_reset = ring_rst;
    ring_in = f;
    @(negedge ring_clk);
    r = ring_out;
    ring_in = '0;
    if (in_reset && r != '0) begin
      fail($sformatf("ring_out %h during ring reset", r));
    end
  endtask

  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        input logic [5:0] hop, output logic [31:0] answer);
    logic [47:0] f;
    logic [47:0] r;
    f = frame(1'b1, write, 1'b0, hop, address, data);
    for (int pass = int'(hop); pass >= 0; pass--) begin
      ring_step(f, r);
      if (pass > 0) begin
        if (r != frame(1'b1, write, 1'b0, 6'(pass - 1), address, data)) begin
          fail($sformatf("hop %0d: frame %h came back as %h", pass, f, r));
        end
        f = r;
      end else if (r[47:32] != frame(1'b1, write, 1'b1, 6'd0, address, 32'd0)[47:32]) begin
        fail($sformatf("answer header %h for frame %h", r, f));
      end else if (write && r[31:0] != data) begin
        fail($sformatf("write answer changed data: %h", r));
      end
    end
    answer = r[31:0];
  endtask

  task automatic read_check(input logic [6:0] address);
    logic [31:0] answer;
    access(1'b0, address, $urandom, 6'($urandom_range(0, 3)), answer);
    if (answer != expected_read(address)) begin
      fail($sformatf("read 0x%02h gave %h, expected %h", address, answer, expected_read(address)));
    end
  endtask

  task automatic write_ctrl(input logic [31:0] data);
    logic [31:0] answer;
    access(1'b1, 7'h00, data, 6'($urandom_range(0, 3)), answer);
    ctrl_model = data[2:0];
  endtask

  // a CTRL write reaches the core within 4 ring and 8 core periods, and a read follows the
  // counters within 8 ring and 4 core periods, so settle covers both in a row
  task automatic settle();
    repeat (12) @(negedge ring_clk);
    repeat (12) @(negedge core_clk);
  endtask

  task automatic expect_scrub_en(input logic value, input realtime since, input int ring_periods,
                                 input int core_periods, input string what);
    realtime limit;
    limit = since + ring_periods * ring_period + core_periods * core_period;
    while (scrub_en !== value && $realtime < limit) begin
      @(posedge core_clk);
      #1;
    end
    if (scrub_en !== value) begin
      fail($sformatf("%s: scrub_en not %0d within one round trip", what, value));
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < 9; a++) begin
      read_check(7'(a));
    end
  endtask

  // stray frames
  task automatic pass_through();
    logic [47:0] f;
    logic [47:0] r;
    for (int i = 0; i < 40; i++) begin
      f = 48'({$urandom, $urandom});
      if (i % 2 == 0) begin
        f[47] = 1'b0;
      end else begin
        f[45] = 1'b1;
      end
      ring_step(f, r);
      if (r != f) begin
        fail($sformatf("frame %h should pass unchanged, got %h", f, r));
      end
    end
  endtask

  task automatic hop_sweep();
    logic [31:0] answer;
    for (int hop = 0; hop < 64; hop += 9) begin
      access(1'b0, 7'h00, $urandom, 6'(hop), answer);
      if (answer != {29'b0, ctrl_model}) begin
        fail($sformatf("read after %0d hops gave %h", hop, answer));
      end
    end
    access(1'b0, 7'h00, $urandom, 6'd63, answer);
  endtask

  // back to back frames, one a cycle
  task automatic stream();
    logic [47:0] r;
    ring_step(frame(1'b1, 1'b1, 1'b0, 6'd0, 7'h00, 32'hFFFF_FFF5), r);
    if (r != frame(1'b1, 1'b1, 1'b1, 6'd0, 7'h00, 32'hFFFF_FFF5)) begin
      fail($sformatf("stream write answer %h", r));
    end
    ring_step(frame(1'b1, 1'b0, 1'b0, 6'd0, 7'h00, 32'h1234_5678), r);
    if (r != frame(1'b1, 1'b0, 1'b1, 6'd0, 7'h00, 32'h5)) begin
      fail($sformatf("read right after write gave %h", r));
    end
    ring_step(frame(1'b1, 1'b1, 1'b0, 6'd0, 7'h00, 32'h0000_0007), r);
    ring_step(frame(1'b1, 1'b0, 1'b0, 6'd0, 7'h00, 32'h0), r);
    if (r != frame(1'b1, 1'b0, 1'b1, 6'd0, 7'h00, 32'h7)) begin
      fail($sformatf("second read right after write gave %h", r));
    end
  endtask

  // every address, reads and writes
  task automatic register_map();
    logic [31:0] answer;
    logic [31:0] data;
    for (int a = 0; a < 128; a++) begin
      read_check(7'(a));
      data = $urandom;
      access(1'b1, 7'(a), data, 6'($urandom_range(0, 2)), answer);
      if (a == 0) begin
        ctrl_model = data[2:0];
      end
      read_check(7'(a));
    end
    write_ctrl(32'h7);
  endtask

  task automatic ctrl_crossing();
    realtime written;
    logic [31:0] values [6];
    values = '{32'h6, 32'h7, 32'hFFFF_FFF8, 32'h1, 32'h0, 32'h7};
    foreach (values[i]) begin
      write_ctrl(values[i]);
      written = $realtime - ring_period / 2;
      expect_scrub_en(values[i][0], written, 4, 8, $sformatf("CTRL write %h", values[i]));
      repeat ($urandom_range(0, 5)) @(negedge ring_clk);
    end
  endtask

  task automatic counters();
    settle();
    read_all();
    traffic = 1;
    repeat (3000 + $urandom_range(0, 500)) @(negedge core_clk);
    traffic = 0;
    settle();
    read_all();

    // saturation
    saturate = 1;
    traffic = 1;
    repeat (66000) @(negedge core_clk);
    traffic = 0;
    saturate = 0;
    settle();
    read_all();
    for (int i = 0; i < 7; i++) begin
      if (count_model[i] < 32'hFFFF) begin
        fail("saturation run too short");
      end
    end

    // count_en low clears and holds
    write_ctrl(32'h5);
    counting = 0;
    settle();
    for (int i = 0; i < 7; i++) begin
      count_model[i] = 0;
    end
    read_all();
    traffic = 1;
    repeat (500) @(negedge core_clk);
    traffic = 0;
    settle();
    read_all();
    write_ctrl(32'h7);
    settle();
    counting = 1;
    traffic = 1;
    repeat (700) @(negedge core_clk);
    traffic = 0;
    settle();
    read_all();
  endtask

  task automatic first_failure();
    logic [22:0] expected_addr;
    write_ctrl(32'h3);
    record_valid = 1'b0;
    record_pc = '0;
    record_addr = '0;
    settle();
    read_check(7'h08);
    write_ctrl(32'h7);
    settle();
    read_check(7'h08);

    // two PCs in one cycle, the lower one wins
    fork
      begin
        @(negedge core_clk);
        #1;
        ev_poisoned = 4'b1100;
        for (int pc = 0; pc < 4; pc++) begin
          poison_addr[23 * pc +: 23] = 23'($urandom);
        end
        expected_addr = poison_addr[46 +: 23];
        @(negedge core_clk);
        #1;
        ev_poisoned = 4'b0001;
        @(negedge core_clk);
        #1;
        ev_poisoned = '0;
      end
    join
    record_valid = 1'b1;
    record_pc = 2'd2;
    record_addr = expected_addr;
    count_model[2] += 3;
    settle();
    read_check(7'h08);
    read_check(7'h03);

    // fail_en low clears and holds
    write_ctrl(32'h3);
    record_valid = 1'b0;
    record_pc = '0;
    record_addr = '0;
    settle();
    read_check(7'h08);
    poison_traffic = 1;
    traffic = 1;
    repeat (200) @(negedge core_clk);
    traffic = 0;
    poison_traffic = 0;
    settle();
    read_check(7'h08);
    write_ctrl(32'h7);
    settle();
    poison_traffic = 1;
    traffic = 1;
    repeat (300) @(negedge core_clk);
    traffic = 0;
    poison_traffic = 0;
    settle();
    read_all();
    if (!record_valid) begin
      fail("no poison event in the traffic");
    end
  endtask

  // ring reset alone, after one or two CTRL writes
  task automatic ring_reset_alone(input int writes);
    logic [31:0] answer;
    logic [47:0] r;
    realtime released;
    if (writes == 2) begin
      write_ctrl(32'h2);
      settle();
    end
    write_ctrl(32'h6);
    settle();
    expect_scrub_en(1'b0, $realtime, 0, 0, "before ring reset");
    traffic = 1;
    repeat ($urandom_range(3, 40)) @(negedge core_clk);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat ($urandom_range(2, 6)) begin
      ring_step(48'({$urandom, $urandom}) | 48'h8000_0000_0000, r);
    end
    if (!core_ready) begin
      fail("core_ready dropped by a ring reset");
    end
    ring_rst = 1'b0;
    released = $realtime;
    ctrl_model = 3'b111;

    // the first cycle after the reset takes a frame
    access(1'b0, 7'h00, $urandom, 6'd0, answer);
    if (answer != 32'h7) begin
      fail($sformatf("CTRL after ring reset read %h", answer));
    end
    // the pin's bound counts from two ring edges before ring_rst falls
    expect_scrub_en(1'b1, released, 3, 4, "defaults after ring reset");
    traffic = 0;
    settle();
    read_all();
  endtask

  // core reset alone, after one or two CTRL writes
  task automatic core_reset_alone(input int writes);
    logic [31:0] answer;
    realtime released;
    if (writes == 2) begin
      write_ctrl(32'h7);
      settle();
    end
    write_ctrl(32'h6);
    settle();
    poison_traffic = 1;
    traffic = 1;
    repeat ($urandom_range(3, 40)) @(negedge core_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst = 1'b1;
        repeat ($urandom_range(2, 60)) @(negedge core_clk);
        core_rst = 1'b0;
        released = $realtime;
      end
      begin
        // the ring keeps working through a core reset
        repeat (2) begin
          access(1'b0, 7'h00, $urandom, 6'd1, answer);
          if (answer != {29'b0, ctrl_model}) begin
            fail($sformatf("CTRL read %h during core reset", answer));
          end
        end
      end
    join
    while (!core_ready && $realtime < released + 5 * ring_period + 6 * core_period) begin
      @(posedge core_clk);
      #1;
    end
    if (!core_ready) begin
      fail("core_ready not back within one round trip");
    end else if (scrub_en !== ctrl_model[0]) begin
      fail("core_ready rose before the CTRL copy arrived");
    end
    repeat (200) @(negedge core_clk);
    traffic = 0;
    poison_traffic = 0;
    settle();
    read_all();
  endtask

  // one frame into the first node, seen leaving the first and then the second
  task automatic chain_step(input logic [47:0] f, output logic [47:0] middle, output logic [47:0] r);
    if ($realtime != ring_fall) begin
      @(negedge ring_clk);
    end
    ring_in = f;
    @(negedge ring_clk);
    middle = ring_out;
    ring_in = '0;
    @(negedge ring_clk);
    r = second_ring_out;
  endtask

  // answer is the value that the target node must return for a read
  task automatic chain_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                              input logic [5:0] hop, input logic [31:0] answer);
    logic [47:0] middle;
    logic [47:0] r;
    logic [47:0] expected_middle;
    logic [47:0] expected;
    string kind;
    if (write) begin
      kind = "write";
    end else begin
      kind = "read";
    end
    chain_step(frame(1'b1, write, 1'b0, hop, address, data), middle, r);
    if (hop == 6'd0) begin
      expected_middle = frame(1'b1, write, 1'b1, 6'd0, address, write ? data : answer);
      expected = expected_middle;
    end else if (hop == 6'd1) begin
      expected_middle = frame(1'b1, write, 1'b0, 6'd0, address, data);
      expected = frame(1'b1, write, 1'b1, 6'd0, address, write ? data : answer);
    end else begin
      expected_middle = frame(1'b1, write, 1'b0, hop - 6'd1, address, data);
      expected = frame(1'b1, write, 1'b0, hop - 6'd2, address, data);
    end
    if (middle != expected_middle) begin
      fail($sformatf("%s 0x%02h hop %0d: first node gave %h, expected %h", kind, address, hop, middle,
                     expected_middle));
    end
    if (r != expected) begin
      fail($sformatf("%s 0x%02h hop %0d: second node gave %h, expected %h", kind, address, hop, r,
                     expected));
    end
  endtask

  task automatic expect_enables(input logic first, input logic second, input string what);
    if (scrub_en !== first || second_scrub_en !== second) begin
      fail($sformatf("%s: scrub_en %b and %b, expected %b and %b", what, scrub_en, second_scrub_en,
                     first, second));
    end
  endtask

  task automatic two_nodes();
    logic [31:0] second_value [9];
    logic [2:0] second_ctrl;
    second_ctrl = 3'b111;
    chained = 1;

    // events of the second node alone: five cycles of three corrections and a done, one poison
    @(negedge core_clk);
    #1;
    second_dev_corrected = 4'b1011;
    second_done = 1'b1;
    second_poisoned = 4'b0100;
    second_poison_addr[46 +: 23] = 23'h5A5A5;
    @(negedge core_clk);
    #1;
    second_poisoned = '0;
    repeat (4) @(negedge core_clk);
    #1;
    second_dev_corrected = '0;
    second_done = 1'b0;
    settle();
    for (int a = 0; a < 9; a++) begin
      second_value[a] = '0;
    end
    second_value[1] = 32'd15;
    second_value[3] = 32'd1;
    second_value[7] = 32'd5;
    second_value[8] = {1'b1, 6'b0, 2'd2, 23'h5A5A5};
    if (ctrl_model == second_ctrl) begin
      fail("bench: both nodes hold the same CTRL, so a read cannot tell them apart");
    end

    // reads of every register: hop 0 answered by the first node, hop 1 by the second
    second_value[0] = {29'b0, second_ctrl};
    for (int a = 0; a < 9; a++) begin
      chain_access(1'b0, 7'(a), $urandom, 6'd0, expected_read(7'(a)));
      chain_access(1'b0, 7'(a), $urandom, 6'd1, second_value[a]);
    end

    // writes land in the node that the hop count names and nowhere else; the second node is
    // written first, so that every write with hop 0 carries a value the second node does not hold
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        second_ctrl = {2'b11, !second_ctrl[0]};
        chain_access(1'b1, 7'h00, 32'hFFFF_FFF0 | 32'(second_ctrl), 6'd1, 32'h0);
      end else begin
        ctrl_model = {2'b11, !ctrl_model[0]};
        chain_access(1'b1, 7'h00, 32'hFFFF_FFF0 | 32'(ctrl_model), 6'd0, 32'h0);
      end
      chain_access(1'b0, 7'h00, $urandom, 6'd0, {29'b0, ctrl_model});
      chain_access(1'b0, 7'h00, $urandom, 6'd1, {29'b0, second_ctrl});
      settle();
      expect_enables(ctrl_model[0], second_ctrl[0], $sformatf("after a write with hop %0d", 1 - round % 2));
    end

    // a frame with hop 2 passes both nodes with done clear
    chain_access(1'b1, 7'h00, 32'h0, 6'd2, 32'h0);
    chain_access(1'b0, 7'h07, $urandom, 6'd2, 32'h0);
    settle();
    expect_enables(ctrl_model[0], second_ctrl[0], "after frames for a third node");
    chain_access(1'b0, 7'h00, $urandom, 6'd0, {29'b0, ctrl_model});
    chain_access(1'b0, 7'h00, $urandom, 6'd1, {29'b0, second_ctrl});
    chained = 0;
  endtask

  initial begin
    logic [47:0] r;
    for (int i = 0; i < 7; i++) begin
      count_model[i] = 0;
    end

    // both domains in reset, ring_out held at zero
    repeat (5) begin
      ring_step(48'({$urandom, $urandom}), r);
    end
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge ring_clk);
    ring_rst = 1'b0;
    expect_scrub_en(1'b1, $realtime, 5, 6, "after power-on reset");
    if (!core_ready) begin
      fail("core_ready low after power-on reset");
    end

    phase = "stream";
    stream();
    phase = "pass through";
    pass_through();
    phase = "hop sweep";
    hop_sweep();
    phase = "register map";
    register_map();
    phase = "ctrl crossing";
    ctrl_crossing();
    phase = "counters";
    counters();
    phase = "first failure";
    first_failure();
    for (int writes = 1; writes <= 2; writes++) begin
      phase = $sformatf("ring reset after %0d writes", writes);
      ring_reset_alone(writes);
      phase = $sformatf("core reset after %0d writes", writes);
      core_reset_alone(writes);
    end
    phase = "two nodes";
    two_nodes();

    if (errors == 0) begin
      $display("PASS reg_ring_tb, %0d core cycles", core_cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL reg_ring_tb, %0d errors", errors);
    end
  end

  initial begin
    #(500_000_000);
    $fatal(1, "FAIL reg_ring_tb, time-out");
  end

endmodule
