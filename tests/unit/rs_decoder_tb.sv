module rs_decoder_tb;

  import peebles_pkg::rs_encode;

  localparam int CYCLES = 40000;
  localparam int MIN_PER_POSITION = 50;

  typedef struct {
    logic         valid;
    logic [255:0] data;
    logic [15:0]  check;
    logic [1:0]   severity;
    logic [6:0]   slot;
    logic         half;
    logic [22:0]  addr;
    logic [255:0] expect_data;
    logic [1:0]   expect_tag;
    logic         expect_host;
    logic         no_scrub;
    int           first_hit;
  } burst_t;

  logic         clk;
  logic         rst;
  logic         in_valid;
  logic [255:0] in_data;
  logic [15:0]  in_check;
  logic [6:0]   in_slot;
  logic         in_half;
  logic [22:0]  in_addr;
  logic         in_dev_corrected;
  logic         in_dev_uncorrectable;
  logic         snoop_valid;
  logic [1:0]   snoop_pc;
  logic [22:0]  snoop_addr;
  logic         s2_valid;
  logic [6:0]   s2_slot;
  logic         s2_half;
  logic         out_valid;
  logic [255:0] out_data;
  logic [1:0]   out_tag;
  logic [6:0]   out_slot;
  logic         out_half;
  logic [22:0]  out_addr;
  logic         out_scrub;
  logic         ev_dev_corrected;
  logic         ev_host_corrected;
  logic         ev_poisoned;

  rs_decoder dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_check            (in_check),
    .in_slot             (in_slot),
    .in_half             (in_half),
    .in_addr             (in_addr),
    .in_dev_corrected    (in_dev_corrected),
    .in_dev_uncorrectable(in_dev_uncorrectable),
    .snoop_valid         (snoop_valid),
    .snoop_pc            (snoop_pc),
    .snoop_addr          (snoop_addr),
    .s2_valid            (s2_valid),
    .s2_slot             (s2_slot),
    .s2_half             (s2_half),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_tag             (out_tag),
    .out_slot            (out_slot),
    .out_half            (out_half),
    .out_addr            (out_addr),
    .out_scrub           (out_scrub),
    .ev_dev_corrected    (ev_dev_corrected),
    .ev_host_corrected   (ev_host_corrected),
    .ev_poisoned         (ev_poisoned)
  );

  // reference field arithmetic from log and antilog tables
  int gf_exp [512];
  int gf_log [256];

  function automatic int gf_mul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int pin_symbol(input logic [255:0] data, input logic [15:0] check, input int pin);
    int value;
    value = 0;
    for (int beat = 0; beat < 8; beat++) begin
      if (pin < 32) begin
        value |= int'(data[32 * beat + pin]) << beat;
      end else begin
        value |= int'(check[2 * beat + pin - 32]) << beat;
      end
    end
    return value;
  endfunction

  function automatic void flip_symbol(inout logic [255:0] data, inout logic [15:0] check, input int pin, input int value);
    for (int beat = 0; beat < 8; beat++) begin
      if (value[beat]) begin
        if (pin < 32) begin
          data[32 * beat + pin] = !data[32 * beat + pin];
        end else begin
          check[2 * beat + pin - 32] = !check[2 * beat + pin - 32];
        end
      end
    end
  endfunction

  function automatic int syndrome(input logic [255:0] data, input logic [15:0] check, input int step);
    int value;
    value = 0;
    for (int pin = 0; pin < 34; pin++) begin
      value ^= gf_mul(pin_symbol(data, check, pin), gf_exp[(step * pin) % 255]);
    end
    return value;
  endfunction

  // counters
  int errors = 0;
  int checked = 0;
  int corrected_at [34];
  int double_corrected = 0;
  int double_poisoned = 0;
  int poisoned_by_severity = 0;
  int scrub_offered = 0;
  int snoop_cancel_at [4];
  int reset_drops = 0;

  burst_t pipe [4];
  int single_position = 0;

  function automatic burst_t make_burst();
    burst_t burst;
    int s0;
    int s1;
    int position;
    int pin_a;
    int pin_b;
    int kind;
    int error_count;
    logic host;
    logic poisoned;
    logic [15:0] received_check;
    logic [255:0] original;

    burst.valid = ($urandom % 8) != 0;
    for (int w = 0; w < 8; w++) begin
      burst.data[32 * w +: 32] = $urandom;
    end
    burst.check = rs_encode(burst.data);
    if (syndrome(burst.data, burst.check, 0) != 0 || syndrome(burst.data, burst.check, 1) != 0) begin
      $display("ERROR: encoder output is not a codeword");
      errors++;
    end
    original = burst.data;

    // error pattern
    kind = $urandom % 10;
    received_check = burst.check;
    if (kind < 2) begin
      error_count = 0;
    end else if (kind < 6) begin
      error_count = 1;
      pin_a = single_position;
      single_position = (single_position + 1) % 34;
      flip_symbol(burst.data, received_check, pin_a, 1 + $urandom % 255);
    end else if (kind < 9) begin
      error_count = 2;
      pin_a = $urandom % 34;
      pin_b = (pin_a + 1 + $urandom % 33) % 34;
      flip_symbol(burst.data, received_check, pin_a, 1 + $urandom % 255);
      flip_symbol(burst.data, received_check, pin_b, 1 + $urandom % 255);
    end else begin
      error_count = 3;
      received_check = 16'($urandom);
    end
    burst.check = received_check;
    burst.expect_data = burst.data;

    case ($urandom % 6)
      0: burst.severity = 2'd1;
      1: burst.severity = 2'd2;
      2: burst.severity = 2'd3;
      default: burst.severity = 2'd0;
    endcase
    burst.slot = 7'($urandom % 96);
    burst.half = 1'($urandom);
    burst.addr = ($urandom % 2) != 0 ? 23'($urandom % 4) : 23'($urandom);

    // reference decode
    s0 = syndrome(burst.data, burst.check, 0);
    s1 = syndrome(burst.data, burst.check, 1);
    host = 1'b0;
    poisoned = 1'b0;
    position = -1;
    if (s0 == 0 && s1 == 0) begin
      position = -1;
    end else if (s0 != 0 && s1 != 0 && (gf_log[s1] - gf_log[s0] + 255) % 255 < 34) begin
      position = (gf_log[s1] - gf_log[s0] + 255) % 255;
      host = 1'b1;
    end else begin
      poisoned = 1'b1;
    end
    if (burst.severity == 2'd3) begin
      poisoned = 1'b1;
    end
    burst.expect_host = host;

    if (poisoned) begin
      burst.expect_tag = 2'd3;
    end else if (host) begin
      burst.expect_tag = 2'd2;
      if (position < 32) begin
        for (int beat = 0; beat < 8; beat++) begin
          burst.expect_data[32 * beat + position] ^= s0[beat];
        end
      end
    end else if (burst.severity != 2'd0) begin
      burst.expect_tag = 2'd1;
    end else begin
      burst.expect_tag = 2'd0;
    end

    // one symbol error must come back as the original codeword
    if (burst.valid) begin
      if (error_count == 1 && burst.severity != 2'd3) begin
        if (!host || position != pin_a || burst.expect_data != original) begin
          $display("ERROR: reference missed a single error at pin %0d", pin_a);
          errors++;
        end
        corrected_at[pin_a]++;
      end
      if (error_count == 2 && burst.severity != 2'd3) begin
        if (host) begin
          double_corrected++;
        end else begin
          double_poisoned++;
        end
      end
      if (error_count == 0 && burst.severity == 2'd3) begin
        poisoned_by_severity++;
      end
    end

    burst.no_scrub = 1'b0;
    burst.first_hit = -1;
    return burst;
  endfunction

  function automatic logic snoop_matches(input burst_t burst);
    return burst.valid && snoop_valid && snoop_pc == 2'd0 && snoop_addr == burst.addr;
  endfunction

  task automatic check(input string what, input logic [255:0] actual, input logic [255:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR: %s got %0h expected %0h at %0t", what, actual, expected, $time);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  initial begin
    burst_t fresh;
    logic expect_scrub;

    gf_exp[0] = 1;
    for (int i = 1; i < 2 * 255; i++) begin
      gf_exp[i] = (gf_exp[i - 1] << 1) ^ ((gf_exp[i - 1] & 'h80) != 0 ? 'h11D : 0);
    end
    for (int i = 0; i < 255; i++) begin
      gf_log[gf_exp[i]] = i;
    end
    for (int i = 0; i < 4; i++) begin
      pipe[i].valid = 1'b0;
    end

    rst = 1'b1;
    in_valid = 1'b0;
    snoop_valid = 1'b0;
    snoop_pc = 2'd0;
    snoop_addr = '0;
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // pipeline model, advanced by the edge just passed
      pipe[3] = pipe[2];
      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      if (rst) begin
        for (int k = 1; k < 4; k++) begin
          reset_drops += int'(pipe[k].valid);
          pipe[k].valid = 1'b0;
        end
      end

      // reset pulses in mid-traffic
      rst = cycle % 5000 >= 4990;

      fresh = make_burst();
      pipe[0] = fresh;
      in_valid = fresh.valid;
      in_data = fresh.data;
      in_check = fresh.check;
      in_slot = fresh.slot;
      in_half = fresh.half;
      in_addr = fresh.addr;
      in_dev_corrected = fresh.severity == 2'd1 || fresh.severity == 2'd2;
      in_dev_uncorrectable = fresh.severity == 2'd3;

      snoop_valid = ($urandom % 3) == 0;
      snoop_pc = 2'($urandom % 4);
      snoop_addr = ($urandom % 8) != 0 ? 23'($urandom % 4) : 23'($urandom);

      for (int k = 0; k < 4; k++) begin
        if (snoop_matches(pipe[k]) && !pipe[k].no_scrub) begin
          pipe[k].no_scrub = 1'b1;
          pipe[k].first_hit = k;
        end
      end

      #1;
      check("s2_valid", 256'(s2_valid), 256'(pipe[2].valid));
      if (pipe[2].valid) begin
        check("s2_slot", 256'(s2_slot), 256'(pipe[2].slot));
        check("s2_half", 256'(s2_half), 256'(pipe[2].half));
      end

      expect_scrub = pipe[3].valid && pipe[3].expect_tag == 2'd2 && !pipe[3].no_scrub;
      check("out_valid", 256'(out_valid), 256'(pipe[3].valid));
      check("out_scrub", 256'(out_scrub), 256'(expect_scrub));
      check("ev_dev_corrected", 256'(ev_dev_corrected),
            256'(pipe[3].valid && (pipe[3].severity == 2'd1 || pipe[3].severity == 2'd2)));
      check("ev_host_corrected", 256'(ev_host_corrected), 256'(pipe[3].valid && pipe[3].expect_host));
      check("ev_poisoned", 256'(ev_poisoned), 256'(pipe[3].valid && pipe[3].expect_tag == 2'd3));
      if (pipe[3].valid) begin
        checked++;
        check("out_data", out_data, pipe[3].expect_data);
        check("out_tag", 256'(out_tag), 256'(pipe[3].expect_tag));
        check("out_slot", 256'(out_slot), 256'(pipe[3].slot));
        check("out_half", 256'(out_half), 256'(pipe[3].half));
        check("out_addr", 256'(out_addr), 256'(pipe[3].addr));
        if (expect_scrub) begin
          scrub_offered++;
        end
        if (pipe[3].expect_tag == 2'd2 && pipe[3].first_hit >= 0) begin
          snoop_cancel_at[pipe[3].first_hit]++;
        end
      end
    end

    // every case must have been reached, so an idle bench cannot pass
    for (int pin = 0; pin < 34; pin++) begin
      if (corrected_at[pin] < MIN_PER_POSITION) begin
        $display("ERROR: only %0d single errors at pin %0d", corrected_at[pin], pin);
        errors++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (snoop_cancel_at[k] == 0) begin
        $display("ERROR: no snoop cancel seen at stage %0d", k);
        errors++;
      end
    end
    if (double_corrected == 0 || double_poisoned == 0 || poisoned_by_severity == 0 || scrub_offered == 0
        || reset_drops == 0 || checked < CYCLES / 2) begin
      $display("ERROR: missing coverage");
      errors++;
    end

    $display("bursts checked %0d, double errors miscorrected %0d and poisoned %0d, severity poisoned %0d",
             checked, double_corrected, double_poisoned, poisoned_by_severity);
    $display("scrubs offered %0d, snoop cancels by stage %0d %0d %0d %0d, dropped by reset %0d",
             scrub_offered, snoop_cancel_at[0], snoop_cancel_at[1], snoop_cancel_at[2], snoop_cancel_at[3],
             reset_drops);
    if (errors != 0) begin
      $fatal(1, "rs_decoder_tb FAIL with %0d errors", errors);
    end
    $display("rs_decoder_tb PASS");
    $finish;
  end

endmodule
