module ecc_input_tb;

  localparam int CYCLES = 20000;

  logic         clk;
  logic         rst;
  logic         accept;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic [15:0]  rd_check;
  logic [1:0]   rd_severity;
  logic [6:0]   rd_slot;
  logic         rd_half;
  logic [22:0]  rd_addr;
  logic         out_valid;
  logic [255:0] out_data;
  logic [15:0]  out_check;
  logic [6:0]   out_slot;
  logic         out_half;
  logic [22:0]  out_addr;
  logic         out_dev_corrected;
  logic         out_dev_uncorrectable;
  logic         slot_error;

  ecc_input dut (
    .clk                  (clk),
    .rst                  (rst),
    .accept               (accept),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .rd_check             (rd_check),
    .rd_severity          (rd_severity),
    .rd_slot              (rd_slot),
    .rd_half              (rd_half),
    .rd_addr              (rd_addr),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_check            (out_check),
    .out_slot             (out_slot),
    .out_half             (out_half),
    .out_addr             (out_addr),
    .out_dev_corrected    (out_dev_corrected),
    .out_dev_uncorrectable(out_dev_uncorrectable),
    .slot_error           (slot_error)
  );

  int errors = 0;
  int taken = 0;
  int slot_errors = 0;
  int refused = 0;
  int severity_seen [4];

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
    logic         last_taken;
    logic [255:0] last_data;
    logic [15:0]  last_check;
    logic [1:0]   last_severity;
    logic [6:0]   last_slot;
    logic         last_half;
    logic [22:0]  last_addr;

    rst = 1'b1;
    accept = 1'b0;
    rd_valid = 1'b1;
    rd_data = '0;
    rd_check = '0;
    rd_severity = '0;
    rd_slot = '0;
    rd_half = 1'b0;
    rd_addr = '0;
    repeat (3) @(negedge clk);
    last_taken = 1'b0;
    last_data = '0;
    last_check = '0;
    last_severity = '0;
    last_slot = '0;
    last_half = 1'b0;
    last_addr = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // outputs show what the edge just passed registered
      check("out_valid", 256'(out_valid), 256'(last_taken && last_slot < 96));
      check("slot_error", 256'(slot_error), 256'(last_taken && last_slot >= 96));
      check("out_data", out_data, last_data);
      check("out_check", 256'(out_check), 256'(last_check));
      check("out_slot", 256'(out_slot), 256'(last_slot));
      check("out_half", 256'(out_half), 256'(last_half));
      check("out_addr", 256'(out_addr), 256'(last_addr));
      check("out_dev_corrected", 256'(out_dev_corrected), 256'(last_severity == 2'd1 || last_severity == 2'd2));
      check("out_dev_uncorrectable", 256'(out_dev_uncorrectable), 256'(last_severity == 2'd3));
      if (last_taken) begin
        if (last_slot < 96) begin
          taken++;
          severity_seen[last_severity]++;
        end else begin
          slot_errors++;
        end
      end

      // reset pulses in mid-traffic, accept low for stretches
      rst = cycle % 4000 >= 3995;
      accept = cycle % 3000 >= 50;
      rd_valid = ($urandom % 4) != 0;
      for (int w = 0; w < 8; w++) begin
        rd_data[32 * w +: 32] = $urandom;
      end
      rd_check = 16'($urandom);
      rd_severity = 2'($urandom);
      rd_slot = ($urandom % 8) == 0 ? 7'(96 + $urandom % 32) : 7'($urandom % 96);
      rd_half = 1'($urandom);
      rd_addr = 23'($urandom);

      if (rd_valid && !accept) begin
        refused++;
      end
      last_taken = rd_valid && accept && !rst;
      last_data = rd_data;
      last_check = rd_check;
      last_severity = rd_severity;
      last_slot = rd_slot;
      last_half = rd_half;
      last_addr = rd_addr;
    end

    if (taken < CYCLES / 2 || slot_errors == 0 || refused == 0 || severity_seen[1] == 0 || severity_seen[2] == 0
        || severity_seen[3] == 0) begin
      $display("ERROR: missing coverage");
      errors++;
    end
    $display("bursts taken %0d, slot errors %0d, refused while accept low %0d", taken, slot_errors, refused);
    if (errors != 0) begin
      $fatal(1, "ecc_input_tb FAIL with %0d errors", errors);
    end
    $display("ecc_input_tb PASS");
    $finish;
  end

endmodule
