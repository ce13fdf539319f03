module rs_decoder #(
  parameter int PC = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_check,
  input  logic [6:0]   in_slot,
  input  logic         in_half,
  input  logic [22:0]  in_addr,
  input  logic         in_dev_corrected,
  input  logic         in_dev_uncorrectable,
  input  logic         snoop_valid,
  input  logic [1:0]   snoop_pc,
  input  logic [22:0]  snoop_addr,
  output logic         s2_valid,
  output logic [6:0]   s2_slot,
  output logic         s2_half,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [1:0]   out_tag,
  output logic [6:0]   out_slot,
  output logic         out_half,
  output logic [22:0]  out_addr,
  output logic         out_scrub,
  output logic         ev_dev_corrected,
  output logic         ev_host_corrected,
  output logic         ev_poisoned
);

  import peebles_pkg::*;

  localparam logic [1:0] THIS_PC = 2'(PC);

  // the constant tables are flat vectors because Icarus has no packed array parameters

  // parity rows over the codeword {check, data} for S0 (step 0) and S1 (step 1), row j at [272*j +: 272]
  function automatic logic [2175:0] syndrome_rows(input int step);
    logic [2175:0] rows;
    logic [63:0] multiply;
    int position;
    rows = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      multiply = gf_alpha_pow_rows(step * i);
      for (int b = 0; b < 8; b++) begin
        position = i < 32 ? 32 * b + i : 256 + 2 * b + i - 32;
        for (int j = 0; j < 8; j++) begin
          rows[272 * j + position] = multiply[8 * j + b];
        end
      end
    end
    return rows;
  endfunction

  // row j of alpha^i at [64*i + 8*j +: 8]
  function automatic logic [2175:0] locator_rows();
    logic [2175:0] rows;
    for (int i = 0; i < SYMBOLS; i++) begin
      rows[64 * i +: 64] = gf_alpha_pow_rows(i);
    end
    return rows;
  endfunction

  localparam logic [2175:0] SYNDROME0_ROWS = syndrome_rows(0);
  localparam logic [2175:0] SYNDROME1_ROWS = syndrome_rows(1);
  localparam logic [2175:0] LOCATOR_ROWS = locator_rows();

  logic         snoop_hit0;
  logic         snoop_hit1;
  logic         snoop_hit2;
  logic         snoop_hit3;

  logic [271:0] codeword;
  logic [7:0]   in_syndrome0;
  logic [7:0]   in_syndrome1;
  logic         gclk1;
  logic         s1_valid;
  logic         s1_no_scrub;
  logic [255:0] s1_data;
  logic [7:0]   s1_syndrome0;
  logic [7:0]   s1_syndrome1;
  logic [6:0]   s1_slot;
  logic         s1_half;
  logic [22:0]  s1_addr;
  logic         s1_dev_corrected;
  logic         s1_dev_uncorrectable;

  logic [7:0]   locator_syndrome;
  logic [33:0]  locator_hit;
  logic         gclk2;
  logic         s2_no_scrub;
  logic [255:0] s2_data;
  logic [33:0]  s2_hit;
  logic [7:0]   s2_error;
  logic         s2_clean;
  logic [22:0]  s2_addr;
  logic         s2_dev_corrected;
  logic         s2_dev_uncorrectable;

  logic [255:0] correction;
  logic         host_corrected;
  logic         uncorrectable;
  logic [1:0]   tag;
  logic         gclk3;
  logic         s3_no_scrub;
  logic         s3_dev_corrected;
  logic         s3_host_corrected;

  // snoop compares
  assign snoop_hit0 = snoop_valid && snoop_pc == THIS_PC && snoop_addr == in_addr && in_valid;
  assign snoop_hit1 = snoop_valid && snoop_pc == THIS_PC && snoop_addr == s1_addr && s1_valid;
  assign snoop_hit2 = snoop_valid && snoop_pc == THIS_PC && snoop_addr == s2_addr && s2_valid;
  assign snoop_hit3 = snoop_valid && snoop_pc == THIS_PC && snoop_addr == out_addr && out_valid;

  // stage 1: syndromes
  assign codeword = {in_check, in_data};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_syndrome0[j] = ^(codeword & SYNDROME0_ROWS[272 * j +: 272]);
      in_syndrome1[j] = ^(codeword & SYNDROME1_ROWS[272 * j +: 272]);
    end
  end

  clock_gate u_gate1 (
    .clk    (clk),
    .enable (in_valid),
    .reset  (rst),
    .scan_en(scan_en),
    .gclk   (gclk1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_no_scrub <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_no_scrub <= snoop_hit0;
    end
  end

  always_ff @(posedge gclk1) begin
    s1_data <= in_data;
    s1_syndrome0 <= in_syndrome0;
    s1_syndrome1 <= in_syndrome1;
    s1_slot <= in_slot;
    s1_half <= in_half;
    s1_addr <= in_addr;
    s1_dev_corrected <= in_dev_corrected;
    s1_dev_uncorrectable <= in_dev_uncorrectable;
  end

  // stage 2: locator, S1 == alpha^i * S0 for every symbol position
  always_comb begin
    for (int i = 0; i < SYMBOLS; i++) begin
      for (int j = 0; j < 8; j++) begin
        locator_syndrome[j] = ^(s1_syndrome0 & LOCATOR_ROWS[64 * i + 8 * j +: 8]);
      end
      locator_hit[i] = s1_syndrome1 == locator_syndrome;
    end
  end

  clock_gate u_gate2 (
    .clk    (clk),
    .enable (s1_valid),
    .reset  (rst),
    .scan_en(scan_en),
    .gclk   (gclk2)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_no_scrub <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_no_scrub <= s1_no_scrub || snoop_hit1;
    end
  end

  // a poisoned burst keeps its received data, so its error value is cleared here
  always_ff @(posedge gclk2) begin
    s2_data <= s1_data;
    s2_hit <= locator_hit;
    s2_error <= s1_dev_uncorrectable ? 8'h00 : s1_syndrome0;
    s2_clean <= s1_syndrome0 == 8'h00 && s1_syndrome1 == 8'h00;
    s2_slot <= s1_slot;
    s2_half <= s1_half;
    s2_addr <= s1_addr;
    s2_dev_corrected <= s1_dev_corrected;
    s2_dev_uncorrectable <= s1_dev_uncorrectable;
  end

  // stage 3: correction and tag
  // with S0 = 0 the locator hits every position (clean burst) or none, and otherwise at
  // most one, so the hit vector needs no qualifying and clean data is XORed with zero
  always_comb begin
    correction = '0;
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < 8; b++) begin
        correction[32 * b + i] = s2_hit[i] && s2_error[b];
      end
    end
  end

  assign host_corrected = !s2_clean && |s2_hit;
  assign uncorrectable = !s2_clean && !(|s2_hit);

  always_comb begin
    if (uncorrectable || s2_dev_uncorrectable) begin
      tag = TAG_POISON;
    end else if (host_corrected) begin
      tag = TAG_HOST;
    end else if (s2_dev_corrected) begin
      tag = TAG_DEVICE;
    end else begin
      tag = TAG_CLEAN;
    end
  end

  clock_gate u_gate3 (
    .clk    (clk),
    .enable (s2_valid),
    .reset  (rst),
    .scan_en(scan_en),
    .gclk   (gclk3)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      s3_no_scrub <= 1'b0;
    end else begin
      out_valid <= s2_valid;
      s3_no_scrub <= s2_no_scrub || snoop_hit2;
    end
  end

  always_ff @(posedge gclk3) begin
    out_data <= s2_data ^ correction;
    out_tag <= tag;
    out_slot <= s2_slot;
    out_half <= s2_half;
    out_addr <= s2_addr;
    s3_dev_corrected <= s2_dev_corrected;
    s3_host_corrected <= host_corrected;
  end

  // scrub candidate and events
  assign out_scrub = out_valid && out_tag == TAG_HOST && !s3_no_scrub && !snoop_hit3;
  assign ev_dev_corrected = out_valid && s3_dev_corrected;
  assign ev_host_corrected = out_valid && s3_host_corrected;
  assign ev_poisoned = out_valid && out_tag == TAG_POISON;

endmodule
