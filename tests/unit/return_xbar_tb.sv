module return_xbar_tb;
  import peebles_pkg::*;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] tag;
    logic [LINE_BITS-1:0] data;
  } line_t;

  localparam int PORTS = 2;
  localparam int WATCHDOG = 200;

  logic clk;
  logic rst = 1'b1;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // pins
  logic [NUM_PC-1:0] head_valid = '0;
  logic [2*NUM_PC-1:0] head_tag = '0;
  logic [SLOT_BITS*NUM_PC-1:0] head_slot = '0;
  logic [LINE_BITS*NUM_PC-1:0] head_data = '0;
  logic [NUM_PC-1:0] take;
  logic [1:0] ret_ready = '0;
  logic [1:0] ret_valid;
  logic [2*LINE_BITS-1:0] ret_data;
  logic [3:0] ret_tag;
  logic [3:0] ret_pc;
  logic [2*SLOT_BITS-1:0] ret_slot;

  return_xbar dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_slot(head_slot),
    .head_data(head_data),
    .take(take),
    .ret_ready(ret_ready),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_pc(ret_pc),
    .ret_slot(ret_slot)
  );

  // reference state
  line_t head_line [NUM_PC];
  line_t taken [NUM_PC][$];
  int next_slot [NUM_PC];
  int taken_count [NUM_PC];
  int delivered_count [NUM_PC];
  logic [PORTS-1:0] last_stalled = '0;
  line_t last_line [PORTS];
  logic [1:0] last_pc [PORTS];

  int cycle = 0;
  int errors = 0;
  int valid_percent = 50;
  int ready_percent [PORTS];
  logic [NUM_PC-1:0] sources = '1;
  logic [NUM_PC-1:0] consumed = '0;
  bit generate_lines = 1'b1;
  int deliveries = 0;
  int idle_cycles = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic line_t random_line(input logic [SLOT_BITS-1:0] slot);
    line_t line;
    line.slot = slot;
    line.tag = 2'($urandom_range(3));
    for (int i = 0; i < LINE_BITS / 32; i++) begin
      line.data[32 * i +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic line_t port_line(input int p);
    line_t line;
    line.slot = ret_slot[SLOT_BITS*p +: SLOT_BITS];
    line.tag = ret_tag[2*p +: 2];
    line.data = ret_data[LINE_BITS*p +: LINE_BITS];
    return line;
  endfunction

  // A head line stays valid until it is taken, as a reorder bank's does.
  task automatic drive_next();
    head_valid = head_valid & ~consumed;
    consumed = '0;
    for (int pc = 0; pc < NUM_PC; pc++) begin
      if (!head_valid[pc] && generate_lines && sources[pc] && $urandom_range(99) < valid_percent) begin
        head_line[pc] = random_line(SLOT_BITS'(next_slot[pc]));
        next_slot[pc] = (next_slot[pc] + 1) % SLOTS;
        head_valid[pc] = 1'b1;
        head_slot[SLOT_BITS*pc +: SLOT_BITS] = head_line[pc].slot;
        head_tag[2*pc +: 2] = head_line[pc].tag;
        head_data[LINE_BITS*pc +: LINE_BITS] = head_line[pc].data;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      ret_ready[p] = $urandom_range(99) < ready_percent[p];
    end
  endtask

  task automatic check_cycle();
    int takes;
    int pc;
    line_t line;
    line_t expected;

    takes = 0;
    for (int i = 0; i < NUM_PC; i++) begin
      if (take[i]) begin
        takes++;
        if (!head_valid[i]) begin
          fail($sformatf("take[%0d] without head_valid", i));
        end
      end
    end
    if (takes > PORTS) begin
      fail($sformatf("%0d lines taken in one cycle", takes));
    end

    if (ret_valid[0] && ret_valid[1] && ret_pc[1:0] == ret_pc[3:2]) begin
      fail($sformatf("both ports hold a line of pc %0d", ret_pc[1:0]));
    end

    for (int p = 0; p < PORTS; p++) begin
      line = port_line(p);
      pc = int'(ret_pc[2*p +: 2]);
      if (last_stalled[p] && !(ret_valid[p] && line == last_line[p] && ret_pc[2*p +: 2] == last_pc[p])) begin
        fail($sformatf("port %0d changed a line that was not accepted", p));
      end
      if (ret_valid[p] && ret_ready[p]) begin
        deliveries++;
        if (taken[pc].size() == 0) begin
          fail($sformatf("port %0d returned pc %0d slot %0d that was never taken", p, pc, line.slot));
        end else begin
          expected = taken[pc].pop_front();
          if (line != expected) begin
            fail($sformatf("port %0d pc %0d: slot %0d returned, expected slot %0d (or data or tag differ)",
                           p, pc, line.slot, expected.slot));
          end
          delivered_count[pc]++;
        end
      end
      last_stalled[p] = ret_valid[p] && !ret_ready[p];
      last_line[p] = line;
      last_pc[p] = ret_pc[2*p +: 2];
    end

    for (int i = 0; i < NUM_PC; i++) begin
      if (take[i]) begin
        taken[i].push_back(head_line[i]);
        taken_count[i]++;
        consumed[i] = 1'b1;
      end
    end

    if (|head_valid && take == '0 && ret_valid == '0) begin
      idle_cycles++;
      if (idle_cycles > WATCHDOG) begin
        $fatal(1, "FAIL: return_xbar_tb, lines waiting and nothing moves");
      end
    end else begin
      idle_cycles = 0;
    end
  endtask

  // Inputs change at the falling edge and outputs are checked shortly after, so the bench
  // never races the rising edge.
  task automatic step();
    @(negedge clk);
    drive_next();
    #0.1;
    check_cycle();
    cycle++;
  endtask

  task automatic run(input int cycles, input int valid, input int ready0, input int ready1);
    valid_percent = valid;
    ready_percent[0] = ready0;
    ready_percent[1] = ready1;
    repeat (cycles) step();
  endtask

  initial begin
    int start;
    int rate;

    for (int pc = 0; pc < NUM_PC; pc++) begin
      next_slot[pc] = 0;
      taken_count[pc] = 0;
      delivered_count[pc] = 0;
    end
    ready_percent[0] = 0;
    ready_percent[1] = 0;

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // random traffic and back-pressure
    run(20000, 50, 50, 50);
    run(5000, 90, 20, 80);
    run(5000, 90, 80, 20);
    run(5000, 30, 95, 95);
    run(5000, 100, 10, 10);

    // one pc alone
    sources = 4'b0100;
    run(3000, 70, 60, 60);
    sources = '1;

    // full rate with both ports ready
    run(100, 100, 100, 100);
    start = deliveries;
    run(1000, 100, 100, 100);
    rate = deliveries - start;
    $display("full rate: %0d lines in 1000 cycles", rate);
    if (rate != 2000) begin
      fail($sformatf("full rate gave %0d lines in 1000 cycles, expected 2000", rate));
    end

    // drain
    generate_lines = 1'b0;
    run(50, 0, 100, 100);
    for (int pc = 0; pc < NUM_PC; pc++) begin
      $display("pc %0d: %0d lines taken, %0d returned", pc, taken_count[pc], delivered_count[pc]);
      if (taken[pc].size() != 0 || head_valid[pc] || delivered_count[pc] != taken_count[pc]) begin
        fail($sformatf("pc %0d: %0d lines taken but not returned", pc, taken[pc].size()));
      end
    end
    if (ret_valid != '0) begin
      fail("port still valid after the drain");
    end

    if (errors > 0) begin
      $fatal(1, "FAIL: return_xbar_tb, %0d errors", errors);
    end
    $display("PASS: return_xbar_tb, %0d lines in %0d cycles", deliveries, cycle);
    $finish;
  end

endmodule
