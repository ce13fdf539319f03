module reorder_bank_tb;
  import peebles_pkg::*;

  typedef enum int {
    PHASE_ISOLATED,
    PHASE_R1_ORDER,
    PHASE_IN_ORDER,
    PHASE_CONFLICT,
    PHASE_FILL,
    PHASE_REUSE,
    PHASE_RANDOM,
    PHASE_DRAIN
  } phase_t;

  typedef struct {
    int slot;
    int half;
  } half_t;

  localparam int PHASES = 8;
  localparam int BUDGET_LATENCY = 8;
  localparam int WATCHDOG = 40;

  logic clk;
  logic rst = 1'b1;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // pins
  logic s2_valid = 1'b0;
  logic [SLOT_BITS-1:0] s2_slot = '0;
  logic s2_half = 1'b0;
  logic wr_valid = 1'b0;
  logic [SLOT_BITS-1:0] wr_slot = '0;
  logic wr_half = 1'b0;
  logic [BURST_BITS-1:0] wr_data = '0;
  logic [1:0] wr_tag = '0;
  logic take;
  logic take_allowed = 1'b0;
  logic head_valid;
  logic [1:0] head_tag;
  logic [SLOT_BITS-1:0] head_slot;
  logic [LINE_BITS-1:0] head_data;
  logic dup_error;

  // stage 2 payload and duplicate marks, carried to stage 3 with the burst
  logic [BURST_BITS-1:0] s2_data = '0;
  logic [1:0] s2_tag = '0;
  logic s2_dup = 1'b0;
  logic wr_dup = 1'b0;

  assign take = head_valid & take_allowed;

  reorder_bank dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .s2_valid(s2_valid),
    .s2_slot(s2_slot),
    .s2_half(s2_half),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_half(wr_half),
    .wr_data(wr_data),
    .wr_tag(wr_tag),
    .take(take),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_slot(head_slot),
    .head_data(head_data),
    .dup_error(dup_error)
  );

  // reference state per slot
  logic [BURST_BITS-1:0] model_data [SLOTS][2];
  logic [1:0] model_tag [SLOTS][2];
  bit sent [SLOTS][2];
  bit written [SLOTS][2];
  int write_cycle [SLOTS][2];
  int enter_cycle [SLOTS];
  int head_cycle [SLOTS];
  bit seen_head [SLOTS];
  bit exact [SLOTS];
  int release_cycle [SLOTS];

  half_t unsent[$];
  int conflict_order [8][2] = '{'{0, 1}, '{2, 1}, '{0, 0}, '{3, 0}, '{1, 0}, '{1, 1}, '{2, 0}, '{3, 1}};
  half_t dup_candidates[$];

  int cycle = 0;
  int errors = 0;
  phase_t phase = PHASE_ISOLATED;
  int alloc_slot = 0;
  int release_slot = 0;
  int outstanding = 0;
  int phase_allocated = 0;
  int phase_limit = 0;
  int lines_released = 0;
  int first_fill_take = -1;
  int last_fill_take = 0;
  int gap = 0;
  int duplicates_sent = 0;
  int duplicates_seen = 0;
  int duplicates_back_to_back = 0;
  int quick_reuse = 0;
  bit last_write_valid = 1'b0;
  logic [SLOT_BITS-1:0] last_write_slot = '0;
  logic last_write_half = 1'b0;
  bit last_head_valid = 1'b0;
  bit last_take = 1'b0;
  logic [SLOT_BITS-1:0] last_head_slot = '0;

  int phase_lines [PHASES];
  int phase_max_latency [PHASES];
  int phase_min_latency [PHASES];
  int phase_max_excess [PHASES];

  function automatic logic [BURST_BITS-1:0] random_burst();
    logic [BURST_BITS-1:0] value;
    for (int i = 0; i < BURST_BITS / 32; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // checks on the cycle that just ended
  task automatic check_cycle();
    int s;
    int latency;
    int ideal;
    int last_write;
    logic [1:0] expect_tag;

    if (dup_error !== (wr_valid & wr_dup)) begin
      fail($sformatf("dup_error %0b, expected %0b (slot %0d half %0d)", dup_error, wr_valid & wr_dup, wr_slot, wr_half));
    end
    if (wr_valid && wr_dup && dup_error) begin
      duplicates_seen++;
      if (last_write_valid && wr_slot == last_write_slot && wr_half == last_write_half) begin
        duplicates_back_to_back++;
      end
    end
    last_write_valid = wr_valid;
    last_write_slot = wr_slot;
    last_write_half = wr_half;
    if (wr_valid && !wr_dup) begin
      written[wr_slot][wr_half] = 1'b1;
      write_cycle[wr_slot][wr_half] = cycle;
      if (cycle == release_cycle[wr_slot] + 2) begin
        quick_reuse++;
      end
    end

    if (last_head_valid && !last_take && !(head_valid && head_slot == last_head_slot)) begin
      fail("head line dropped without take");
    end

    s = release_slot;
    if (head_valid) begin
      expect_tag = (model_tag[s][0] > model_tag[s][1]) ? model_tag[s][0] : model_tag[s][1];
      if (outstanding == 0) begin
        fail($sformatf("head_valid with no line outstanding (head_slot %0d)", head_slot));
      end else if (head_slot != SLOT_BITS'(s)) begin
        fail($sformatf("head_slot %0d, expected %0d", head_slot, s));
      end else if (!written[s][0] || !written[s][1] || write_cycle[s][0] >= cycle || write_cycle[s][1] >= cycle) begin
        fail($sformatf("head_valid for slot %0d before both halves were written", s));
      end else begin
        if (head_data !== {model_data[s][1], model_data[s][0]}) begin
          fail($sformatf("head_data mismatch for slot %0d", s));
        end
        if (head_tag !== expect_tag) begin
          fail($sformatf("head_tag %0d for slot %0d, expected %0d", head_tag, s, expect_tag));
        end
        if (!seen_head[s]) begin
          seen_head[s] = 1'b1;
          last_write = max2(write_cycle[s][0], write_cycle[s][1]);
          latency = cycle - last_write;
          ideal = max2(max2(last_write + 4, enter_cycle[s] + 3), head_cycle[s]);
          if (cycle < ideal) begin
            fail($sformatf("slot %0d head_valid at %0d, earlier than possible (%0d) w %0d %0d enter %0d head %0d", s, cycle, ideal, write_cycle[s][0], write_cycle[s][1], enter_cycle[s], head_cycle[s]));
          end
          if ((phase == PHASE_ISOLATED || exact[s]) && cycle != ideal) begin
            fail($sformatf("slot %0d head_valid at %0d, expected %0d", s, cycle, ideal));
          end
          if ((phase == PHASE_R1_ORDER || phase == PHASE_IN_ORDER) && latency > BUDGET_LATENCY) begin
            fail($sformatf("slot %0d latency %0d cycles, budget %0d", s, latency, BUDGET_LATENCY));
          end
          phase_lines[phase]++;
          if (latency > phase_max_latency[phase]) phase_max_latency[phase] = latency;
          if (latency < phase_min_latency[phase]) phase_min_latency[phase] = latency;
          if (cycle - ideal > phase_max_excess[phase]) phase_max_excess[phase] = cycle - ideal;
        end
      end
    end else if (outstanding > 0 && written[s][0] && written[s][1]) begin
      ideal = max2(max2(max2(write_cycle[s][0], write_cycle[s][1]) + 4, enter_cycle[s] + 3), head_cycle[s]);
      if (cycle - ideal > WATCHDOG) begin
        fail($sformatf("slot %0d complete but not at head after %0d cycles", s, WATCHDOG));
        $fatal(1, "FAIL: reorder_bank_tb stuck");
      end
    end

    last_head_valid = head_valid;
    last_take = take;
    last_head_slot = head_slot;

    if (take) begin
      sent[s][0] = 1'b0;
      sent[s][1] = 1'b0;
      written[s][0] = 1'b0;
      written[s][1] = 1'b0;
      seen_head[s] = 1'b0;
      exact[s] = 1'b0;
      release_cycle[s] = cycle;
      enter_cycle[(s + 3) % SLOTS] = cycle + 1;
      head_cycle[(s + 1) % SLOTS] = cycle + 1;
      release_slot = (release_slot + 1) % SLOTS;
      outstanding--;
      lines_released++;
      if (phase == PHASE_FILL) begin
        if (first_fill_take < 0) first_fill_take = cycle;
        last_fill_take = cycle;
      end
    end
  endtask

  task automatic allocate_line(input bit high_first, input bit shuffle, input bit urgent = 1'b0);
    half_t first;
    half_t second;
    int s;
    s = alloc_slot;
    first.slot = s;
    second.slot = s;
    first.half = high_first ? 1 : 0;
    second.half = 1 - first.half;
    if (urgent) begin
      unsent.push_front(second);
      unsent.push_front(first);
    end else if (shuffle) begin
      unsent.insert($urandom_range(unsent.size()), first);
      unsent.insert($urandom_range(unsent.size()), second);
    end else begin
      unsent.push_back(first);
      unsent.push_back(second);
    end
    alloc_slot = (alloc_slot + 1) % SLOTS;
    outstanding++;
    phase_allocated++;
  endtask

  // next stage 2 burst
  task automatic drive_next();
    half_t burst;
    bit send;
    bit duplicate;
    int pick;
    int first;

    wr_valid = s2_valid;
    wr_slot = s2_slot;
    wr_half = s2_half;
    wr_data = s2_data;
    wr_tag = s2_tag;
    wr_dup = s2_dup;

    send = 1'b0;
    duplicate = 1'b0;
    case (phase)
      PHASE_ISOLATED: begin
        take_allowed = 1'b1;
        if (outstanding == 0 && unsent.size() == 0 && phase_allocated < phase_limit) begin
          if (gap > 0) begin
            gap--;
          end else begin
            allocate_line(1'($urandom_range(1)), 1'b0);
            gap = $urandom_range(12, 8);
          end
        end
        send = unsent.size() > 0 && $urandom_range(1) == 1;
      end
      PHASE_R1_ORDER, PHASE_IN_ORDER: begin
        take_allowed = 1'b1;
        if (unsent.size() == 0 && outstanding < SLOTS && phase_allocated < phase_limit) begin
          if (phase == PHASE_R1_ORDER) begin
            allocate_line(phase_allocated % 3 == 2, 1'b0);
          end else begin
            allocate_line(1'($urandom_range(1)), 1'b0);
          end
        end
        send = unsent.size() > 0;
      end
      // Line s half 0 and line s+2 half 1 wait for the same bank, which a write to line s+3
      // keeps busy for a cycle. The bank must then serve line s first.
      PHASE_CONFLICT: begin
        take_allowed = 1'b1;
        if (outstanding == 0 && unsent.size() == 0 && phase_allocated < phase_limit) begin
          first = alloc_slot;
          exact[first] = 1'b1;
          repeat (4) allocate_line(1'b0, 1'b0);
          unsent.delete();
          foreach (conflict_order[i]) begin
            burst.slot = (first + conflict_order[i][0]) % SLOTS;
            burst.half = conflict_order[i][1];
            unsent.push_back(burst);
          end
        end
        send = unsent.size() > 0;
      end
      PHASE_FILL: begin
        while (outstanding < SLOTS && phase_allocated < phase_limit) begin
          allocate_line(1'b0, 1'b1);
        end
        send = unsent.size() > 0;
        if (unsent.size() == 0 && gap > 0) begin
          gap--;
          if (gap == 0 && !(head_valid && head_slot == SLOT_BITS'(release_slot))) begin
            fail("bank full but no head line");
          end
        end
        take_allowed = (gap == 0);
      end
      // a released slot is written again in the second cycle after its take
      PHASE_REUSE: begin
        take_allowed = 1'b1;
        while (outstanding < SLOTS && phase_allocated < phase_limit) begin
          allocate_line(1'($urandom_range(1)), 1'b0, phase_allocated >= SLOTS);
        end
        send = unsent.size() > 0;
      end
      PHASE_RANDOM: begin
        take_allowed = ($urandom_range(9) < 7);
        while (outstanding < SLOTS && phase_allocated < phase_limit && unsent.size() < 24) begin
          allocate_line(1'b0, 1'b1);
        end
        send = unsent.size() > 0;
        if (send && dup_candidates.size() > 0 && $urandom_range(9) == 0) begin
          // half of the duplicates repeat the latest burst, often in the very next cycle
          pick = ($urandom_range(1) == 1) ? dup_candidates.size() - 1 : $urandom_range(dup_candidates.size() - 1);
          burst = dup_candidates[pick];
          dup_candidates.delete(pick);
          duplicate = sent[burst.slot][burst.half] && !sent[burst.slot][1 - burst.half];
          send = duplicate;
        end
      end
      default: begin
        take_allowed = 1'b1;
      end
    endcase

    if (send && !duplicate) begin
      pick = (phase == PHASE_RANDOM) ? $urandom_range(unsent.size() - 1) : 0;
      burst = unsent[pick];
      unsent.delete(pick);
      sent[burst.slot][burst.half] = 1'b1;
      model_data[burst.slot][burst.half] = random_burst();
      model_tag[burst.slot][burst.half] = 2'($urandom_range(3));
      if (phase == PHASE_RANDOM && !sent[burst.slot][1 - burst.half]) begin
        dup_candidates.push_back(burst);
      end
    end

    s2_valid = send;
    s2_slot = SLOT_BITS'(burst.slot);
    s2_half = burst.half[0];
    s2_dup = duplicate;
    if (duplicate) begin
      duplicates_sent++;
      s2_data = random_burst();
      s2_tag = 2'($urandom_range(3));
    end else begin
      s2_data = model_data[burst.slot][burst.half];
      s2_tag = model_tag[burst.slot][burst.half];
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

  task automatic run_phase(input phase_t next, input int lines, input int fill_wait);
    phase = next;
    phase_allocated = 0;
    phase_limit = lines;
    gap = fill_wait;
    while (phase_allocated < phase_limit || unsent.size() > 0 || outstanding > 0) begin
      step();
      if (cycle > 200000) begin
        $fatal(1, "FAIL: reorder_bank_tb timed out in phase %0d", phase);
      end
    end
  endtask

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      phase_lines[p] = 0;
      phase_max_latency[p] = 0;
      phase_min_latency[p] = 1000;
      phase_max_excess[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      enter_cycle[s] = (s < 3) ? 0 : 1 << 30;
      head_cycle[s] = (s == 0) ? 0 : 1 << 30;
      seen_head[s] = 1'b0;
      exact[s] = 1'b0;
      release_cycle[s] = -10;
      for (int h = 0; h < 2; h++) begin
        sent[s][h] = 1'b0;
        written[s][h] = 1'b0;
      end
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;

    run_phase(PHASE_ISOLATED, 150, 0);
    run_phase(PHASE_R1_ORDER, 600, 0);
    run_phase(PHASE_IN_ORDER, 600, 0);
    run_phase(PHASE_CONFLICT, 200, 0);
    run_phase(PHASE_FILL, SLOTS, 30);
    $display("full bank drained in %0d cycles", last_fill_take - first_fill_take + 1);
    if (last_fill_take - first_fill_take + 1 > 2 * SLOTS) begin
      fail("full bank drains slower than one line every two cycles");
    end
    run_phase(PHASE_REUSE, 2000, 0);
    run_phase(PHASE_RANDOM, 12000, 0);
    phase = PHASE_DRAIN;
    repeat (20) step();
    if (head_valid) begin
      fail("head_valid with the bank empty");
    end

    for (int p = 0; p < PHASE_DRAIN; p++) begin
      phase = phase_t'(p);
      $display("%s: %0d lines, latency from last write %0d..%0d cycles, most cycles over the ideal %0d",
               phase.name(), phase_lines[p], phase_min_latency[p], phase_max_latency[p], phase_max_excess[p]);
    end
    $display("%0d lines released, %0d duplicates sent, %0d flagged (%0d in the cycle after the first write), %0d cycles",
             lines_released, duplicates_sent, duplicates_seen, duplicates_back_to_back, cycle);
    $display("%0d writes to a slot two cycles after its release", quick_reuse);
    if (duplicates_seen != duplicates_sent || duplicates_back_to_back == 0) begin
      fail("duplicate count");
    end
    if (quick_reuse == 0) begin
      fail("no slot written two cycles after its release");
    end
    if (errors > 0) begin
      $fatal(1, "FAIL: reorder_bank_tb, %0d errors", errors);
    end
    $display("PASS: reorder_bank_tb");
    $finish;
  end

endmodule
