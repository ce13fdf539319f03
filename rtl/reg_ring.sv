module reg_ring
  import peebles_pkg::NUM_PC;
  import peebles_pkg::ADDR_BITS;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst,
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic [47:0]               ring_in,
  output logic [47:0]               ring_out,
  output logic                      core_ready,
  output logic                      scrub_en,
  input  logic [NUM_PC-1:0]         ev_dev_corrected,
  input  logic [NUM_PC-1:0]         ev_host_corrected,
  input  logic [NUM_PC-1:0]         ev_poisoned,
  input  logic [NUM_PC*ADDR_BITS-1:0] poison_addr,
  input  logic [2*NUM_PC-1:0]       ev_protocol,
  input  logic [NUM_PC-1:0]         ev_dropped,
  input  logic [1:0]                ev_snoop_hit,
  input  logic                      ev_done
);

  localparam int COUNTERS = 7;
  localparam int RECORD_BITS = 1 + 2 + ADDR_BITS;
  localparam logic [2:0] CTRL_RESET = 3'b111;

  // register addresses
  localparam logic [6:0] ADDRESS_CTRL = 7'h00;
  localparam logic [6:0] ADDRESS_FIRST_FAIL = 7'h08;

  // ring domain

  logic        frame_valid;
  logic        frame_write;
  logic        frame_done;
  logic [5:0]  frame_hop;
  logic [6:0]  frame_address;
  logic [31:0] frame_data;
  logic        frame_here;
  logic        frame_pass;

  assign {frame_valid, frame_write, frame_done, frame_hop, frame_address, frame_data} = ring_in;
  assign frame_here = frame_valid && !frame_done && frame_hop == 6'd0;
  assign frame_pass = frame_valid && !frame_done && frame_hop != 6'd0;

  logic [2:0]                 ctrl;
  logic [COUNTERS-1:0][15:0]  mirror_count;
  logic [RECORD_BITS-1:0]     mirror_record;
  logic [31:0]                read_data;

  // read mux
  always_comb begin
    read_data = '0;
    if (frame_address == ADDRESS_CTRL) begin
      read_data[2:0] = ctrl;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (frame_address == 7'(i + 1)) begin
        read_data[15:0] = mirror_count[i];
      end
    end
    if (frame_address == ADDRESS_FIRST_FAIL) begin
      read_data[31] = mirror_record[RECORD_BITS-1];
      read_data[24:0] = mirror_record[RECORD_BITS-2:0];
    end
  end

  // ring node
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out <= '0;
    end else if (frame_here) begin
      ring_out <= {frame_valid, frame_write, 1'b1, frame_hop, frame_address,
                   frame_write ? frame_data : read_data};
    end else if (frame_pass) begin
      ring_out <= {frame_valid, frame_write, frame_done, frame_hop - 6'd1, frame_address,
                   frame_data};
    end else begin
      ring_out <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl <= CTRL_RESET;
    end else if (frame_here && frame_write && frame_address == ADDRESS_CTRL) begin
      ctrl <= frame_data[2:0];
    end
  end

  // CTRL sender
  logic       ctrl_req;
  logic [2:0] ctrl_held;
  logic       ctrl_ack;
  logic       ctrl_ack_ring;

  sync_cell u_ctrl_ack_sync (
    .clk (ring_clk),
    .d   (ctrl_ack),
    .q   (ctrl_ack_ring)
  );

  // the held word may change at a ring reset, because the core copies a word within four
  // core cycles of its request, well inside a ring period
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_req <= 1'b0;
      ctrl_held <= CTRL_RESET;
    end else if (ctrl_ack_ring == ctrl_req) begin
      ctrl_req <= !ctrl_req;
      ctrl_held <= ctrl;
    end
  end

  // status receiver
  logic                       status_req;
  logic [COUNTERS-1:0][15:0]  status_held_count;
  logic [RECORD_BITS-1:0]     status_held_record;
  logic                       status_ack;
  logic                       status_req_ring;
  logic                       status_land;

  sync_cell u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_ring)
  );

  assign status_land = status_req_ring != status_ack;

  // a receiver in reset copies nothing and its ack follows the request, so the first word it
  // copies afterwards is one that the sender loaded and then held
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= status_req_ring;
      mirror_count <= '0;
      mirror_record <= '0;
    end else if (status_land) begin
      status_ack <= status_req_ring;
      mirror_count <= status_held_count;
      mirror_record <= status_held_record;
    end
  end

  // core domain

  // CTRL receiver
  logic       ctrl_req_core;
  logic       ctrl_land;
  logic [2:0] ctrl_copy;

  sync_cell u_ctrl_req_sync (
    .clk (core_clk),
    .d   (ctrl_req),
    .q   (ctrl_req_core)
  );

  assign ctrl_land = ctrl_req_core != ctrl_ack;

  // the copy resets to zero, not to the CTRL default, so nothing is enabled before the
  // first word lands and core_ready rises with it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctrl_ack <= ctrl_req_core;
      ctrl_copy <= 3'b000;
    end else if (ctrl_land) begin
      ctrl_ack <= ctrl_req_core;
      ctrl_copy <= ctrl_held;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else if (ctrl_land) begin
      core_ready <= 1'b1;
    end
  end

  logic count_en;
  logic fail_en;

  assign scrub_en = ctrl_copy[0];
  assign count_en = ctrl_copy[1];
  assign fail_en = ctrl_copy[2];

  // event registers
  logic [NUM_PC-1:0]   dev_corrected_q;
  logic [NUM_PC-1:0]   host_corrected_q;
  logic [NUM_PC-1:0]   poisoned_q;
  logic [2*NUM_PC-1:0] protocol_q;
  logic [NUM_PC-1:0]   dropped_q;
  logic [1:0]          snoop_hit_q;
  logic                done_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dev_corrected_q <= '0;
      host_corrected_q <= '0;
      poisoned_q <= '0;
      protocol_q <= '0;
      dropped_q <= '0;
      snoop_hit_q <= '0;
      done_q <= 1'b0;
    end else begin
      dev_corrected_q <= ev_dev_corrected;
      host_corrected_q <= ev_host_corrected;
      poisoned_q <= ev_poisoned;
      protocol_q <= ev_protocol;
      dropped_q <= ev_dropped;
      snoop_hit_q <= ev_snoop_hit;
      done_q <= ev_done;
    end
  end

  // lowest poisoned PC
  logic                 poison_any;
  logic [1:0]           poison_pc;
  logic [ADDR_BITS-1:0] poison_line;
  logic                 poison_any_q;
  logic [1:0]           poison_pc_q;
  logic [ADDR_BITS-1:0] poison_line_q;

  always_comb begin
    poison_any = 1'b0;
    poison_pc = '0;
    poison_line = poison_addr[ADDR_BITS-1:0];
    for (int pc = NUM_PC - 1; pc >= 0; pc--) begin
      if (ev_poisoned[pc]) begin
        poison_any = 1'b1;
        poison_pc = 2'(pc);
        poison_line = poison_addr[pc*ADDR_BITS +: ADDR_BITS];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      poison_any_q <= 1'b0;
      poison_pc_q <= '0;
    end else begin
      poison_any_q <= poison_any;
      poison_pc_q <= poison_pc;
    end
  end

  always_ff @(posedge core_clk) begin
    poison_line_q <= poison_line;
  end

  // counter increments
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 4'(bits[i]);
    end
    return sum;
  endfunction

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][3:0]  increment_q;
  logic [COUNTERS-1:0][15:0] count;

  assign increment[0] = count_ones({4'b0, dev_corrected_q});
  assign increment[1] = count_ones({4'b0, host_corrected_q});
  assign increment[2] = count_ones({4'b0, poisoned_q});
  assign increment[3] = count_ones(protocol_q);
  assign increment[4] = count_ones({4'b0, dropped_q});
  assign increment[5] = count_ones({6'b0, snoop_hit_q});
  assign increment[6] = count_ones({7'b0, done_q});

  // the sums are registered so that the counter adds only a 4-bit operand in its cycle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // saturating counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, count[i]} + {13'b0, increment_q[i]};

    always_ff @(posedge core_clk) begin
      if (core_rst || !count_en) begin
        count[i] <= '0;
      end else if (sum[16]) begin
        count[i] <= 16'hFFFF;
      end else begin
        count[i] <= sum[15:0];
      end
    end
  end

  // first failure
  logic [RECORD_BITS-1:0] record;

  always_ff @(posedge core_clk) begin
    if (core_rst || !fail_en) begin
      record <= '0;
    end else if (!record[RECORD_BITS-1] && poison_any_q) begin
      record <= {1'b1, poison_pc_q, poison_line_q};
    end
  end

  // status sender
  logic status_ack_core;

  sync_cell u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // the held word keeps its value through a core reset, because the ring may be copying it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
    end else if (status_ack_core == status_req) begin
      status_req <= !status_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && status_ack_core == status_req) begin
      status_held_count <= count;
      status_held_record <= record;
    end
  end

endmodule
