module peebles_ecc #(
  parameter int HAZARD_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         rd0_valid,
  input  logic [255:0] rd0_data,
  input  logic [15:0]  rd0_check,
  input  logic [1:0]   rd0_severity,
  input  logic [6:0]   rd0_slot,
  input  logic         rd0_half,
  input  logic [22:0]  rd0_addr,
  input  logic         rd1_valid,
  input  logic [255:0] rd1_data,
  input  logic [15:0]  rd1_check,
  input  logic [1:0]   rd1_severity,
  input  logic [6:0]   rd1_slot,
  input  logic         rd1_half,
  input  logic [22:0]  rd1_addr,
  input  logic         rd2_valid,
  input  logic [255:0] rd2_data,
  input  logic [15:0]  rd2_check,
  input  logic [1:0]   rd2_severity,
  input  logic [6:0]   rd2_slot,
  input  logic         rd2_half,
  input  logic [22:0]  rd2_addr,
  input  logic         rd3_valid,
  input  logic [255:0] rd3_data,
  input  logic [15:0]  rd3_check,
  input  logic [1:0]   rd3_severity,
  input  logic [6:0]   rd3_slot,
  input  logic         rd3_half,
  input  logic [22:0]  rd3_addr,

  output logic         ret0_valid,
  input  logic         ret0_ready,
  output logic [511:0] ret0_data,
  output logic [1:0]   ret0_tag,
  output logic [1:0]   ret0_pc,
  output logic [6:0]   ret0_slot,
  output logic         ret1_valid,
  input  logic         ret1_ready,
  output logic [511:0] ret1_data,
  output logic [1:0]   ret1_tag,
  output logic [1:0]   ret1_pc,
  output logic [6:0]   ret1_slot,

  output logic         scrub_valid,
  input  logic         scrub_ready,
  output logic [1:0]   scrub_pc,
  output logic [22:0]  scrub_addr,
  output logic         scrub_half,
  output logic [255:0] scrub_data,
  output logic [15:0]  scrub_check,

  input  logic         snoop0_valid,
  input  logic         snoop0_pc,
  input  logic [22:0]  snoop0_addr,
  input  logic         snoop1_valid,
  input  logic         snoop1_pc,
  input  logic [22:0]  snoop1_addr,

  output logic         core_reset_done,

  input  logic [47:0]  ring_in,
  output logic [47:0]  ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // read-return pins by pseudo-channel
  logic [3:0]       pin_valid;
  logic [255:0]     pin_data [4];
  logic [15:0]      pin_check [4];
  logic [1:0]       pin_severity [4];
  logic [6:0]       pin_slot [4];
  logic [3:0]       pin_half;
  logic [22:0]      pin_addr [4];

  assign pin_valid = {rd3_valid, rd2_valid, rd1_valid, rd0_valid};
  assign pin_half = {rd3_half, rd2_half, rd1_half, rd0_half};
  assign pin_data = '{rd0_data, rd1_data, rd2_data, rd3_data};
  assign pin_check = '{rd0_check, rd1_check, rd2_check, rd3_check};
  assign pin_severity = '{rd0_severity, rd1_severity, rd2_severity, rd3_severity};
  assign pin_slot = '{rd0_slot, rd1_slot, rd2_slot, rd3_slot};
  assign pin_addr = '{rd0_addr, rd1_addr, rd2_addr, rd3_addr};

  // shared control
  logic        scrub_en;
  logic [1:0]  snq_valid;
  logic [3:0]  snq_pc;
  logic [45:0] snq_addr;

  // per-lane wiring
  logic [3:0]    head_valid;
  logic [7:0]    head_tag;
  logic [27:0]   head_slot;
  logic [2047:0] head_data;
  logic [3:0]    take;

  logic [3:0]    cap_valid;
  logic [91:0]   cap_addr;
  logic [3:0]    cap_half;
  logic [1023:0] cap_data;

  logic [3:0]    ev_slot_error;
  logic [3:0]    ev_duplicate;
  logic [3:0]    ev_dev_corrected;
  logic [3:0]    ev_host_corrected;
  logic [3:0]    ev_poisoned;
  logic [91:0]   poison_addr;

  for (genvar pc = 0; pc < 4; pc++) begin : g_lane
    logic         in_valid;
    logic [255:0] in_data;
    logic [15:0]  in_check;
    logic [6:0]   in_slot;
    logic         in_half;
    logic [22:0]  in_addr;
    logic         in_dev_corrected;
    logic         in_dev_uncorrectable;

    logic         s2_valid;
    logic [6:0]   s2_slot;
    logic         s2_half;

    logic         wr_valid;
    logic [255:0] wr_data;
    logic [1:0]   wr_tag;
    logic [6:0]   wr_slot;
    logic         wr_half;
    logic [22:0]  wr_addr;
    logic         wr_scrub;

    ecc_input u_input (
      .clk                   (core_clk),
      .rst                   (core_rst),
      .accept                (core_reset_done),
      .rd_valid              (pin_valid[pc]),
      .rd_data               (pin_data[pc]),
      .rd_check              (pin_check[pc]),
      .rd_severity           (pin_severity[pc]),
      .rd_slot               (pin_slot[pc]),
      .rd_half               (pin_half[pc]),
      .rd_addr               (pin_addr[pc]),
      .out_valid             (in_valid),
      .out_data              (in_data),
      .out_check             (in_check),
      .out_slot              (in_slot),
      .out_half              (in_half),
      .out_addr              (in_addr),
      .out_dev_corrected     (in_dev_corrected),
      .out_dev_uncorrectable (in_dev_uncorrectable),
      .slot_error            (ev_slot_error[pc])
    );

    rs_decoder #(
      .PC (pc)
    ) u_decoder (
      .clk                  (core_clk),
      .rst                  (core_rst),
      .scan_en              (scan_en),
      .in_valid             (in_valid),
      .in_data              (in_data),
      .in_check             (in_check),
      .in_slot              (in_slot),
      .in_half              (in_half),
      .in_addr              (in_addr),
      .in_dev_corrected     (in_dev_corrected),
      .in_dev_uncorrectable (in_dev_uncorrectable),
      .snoop_valid          (snq_valid[pc / 2]),
      .snoop_pc             (snq_pc[2 * (pc / 2) +: 2]),
      .snoop_addr           (snq_addr[23 * (pc / 2) +: 23]),
      .s2_valid             (s2_valid),
      .s2_slot              (s2_slot),
      .s2_half              (s2_half),
      .out_valid            (wr_valid),
      .out_data             (wr_data),
      .out_tag              (wr_tag),
      .out_slot             (wr_slot),
      .out_half             (wr_half),
      .out_addr             (wr_addr),
      .out_scrub            (wr_scrub),
      .ev_dev_corrected     (ev_dev_corrected[pc]),
      .ev_host_corrected    (ev_host_corrected[pc]),
      .ev_poisoned          (ev_poisoned[pc])
    );

    reorder_bank u_bank (
      .clk        (core_clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .s2_valid   (s2_valid),
      .s2_slot    (s2_slot),
      .s2_half    (s2_half),
      .wr_valid   (wr_valid),
      .wr_slot    (wr_slot),
      .wr_half    (wr_half),
      .wr_data    (wr_data),
      .wr_tag     (wr_tag),
      .take       (take[pc]),
      .head_valid (head_valid[pc]),
      .head_tag   (head_tag[2 * pc +: 2]),
      .head_slot  (head_slot[7 * pc +: 7]),
      .head_data  (head_data[512 * pc +: 512]),
      .dup_error  (ev_duplicate[pc])
    );

    assign cap_valid[pc] = wr_valid & wr_scrub;
    assign cap_addr[23 * pc +: 23] = wr_addr;
    assign cap_half[pc] = wr_half;
    assign cap_data[256 * pc +: 256] = wr_data;
    assign poison_addr[23 * pc +: 23] = wr_addr;
  end

  // return ports
  logic [1:0]    ret_valid;
  logic [1023:0] ret_data;
  logic [3:0]    ret_tag;
  logic [3:0]    ret_pc;
  logic [13:0]   ret_slot;

  return_xbar u_xbar (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_slot  (head_slot),
    .head_data  (head_data),
    .take       (take),
    .ret_ready  ({ret1_ready, ret0_ready}),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_tag    (ret_tag),
    .ret_pc     (ret_pc),
    .ret_slot   (ret_slot)
  );

  assign ret0_valid = ret_valid[0];
  assign ret0_data = ret_data[511:0];
  assign ret0_tag = ret_tag[1:0];
  assign ret0_pc = ret_pc[1:0];
  assign ret0_slot = ret_slot[6:0];
  assign ret1_valid = ret_valid[1];
  assign ret1_data = ret_data[1023:512];
  assign ret1_tag = ret_tag[3:2];
  assign ret1_pc = ret_pc[3:2];
  assign ret1_slot = ret_slot[13:7];

  // scrub path
  logic [3:0] ev_dropped;
  logic [1:0] ev_snoop_hit;
  logic       ev_done;

  scrub_unit #(
    .HAZARD_ENTRIES (HAZARD_ENTRIES)
  ) u_scrub (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .accept       (core_reset_done),
    .scrub_en     (scrub_en),
    .snoop0_valid (snoop0_valid),
    .snoop0_pc    (snoop0_pc),
    .snoop0_addr  (snoop0_addr),
    .snoop1_valid (snoop1_valid),
    .snoop1_pc    (snoop1_pc),
    .snoop1_addr  (snoop1_addr),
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

  // register ring
  reg_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .core_ready        (core_reset_done),
    .scrub_en          (scrub_en),
    .ev_dev_corrected  (ev_dev_corrected),
    .ev_host_corrected (ev_host_corrected),
    .ev_poisoned       (ev_poisoned),
    .poison_addr       (poison_addr),
    .ev_protocol       ({ev_duplicate, ev_slot_error}),
    .ev_dropped        (ev_dropped),
    .ev_snoop_hit      (ev_snoop_hit),
    .ev_done           (ev_done)
  );

endmodule
