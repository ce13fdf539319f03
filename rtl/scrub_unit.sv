module scrub_unit
  import peebles_pkg::NUM_PC;
  import peebles_pkg::ADDR_BITS;
  import peebles_pkg::BURST_BITS;
  import peebles_pkg::CHECK_BITS;
  import peebles_pkg::rs_encode;
#(
  parameter int HAZARD_ENTRIES = 32
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           accept,
  input  logic                           scrub_en,

  input  logic                           snoop0_valid,
  input  logic                           snoop0_pc,
  input  logic [ADDR_BITS-1:0]           snoop0_addr,
  input  logic                           snoop1_valid,
  input  logic                           snoop1_pc,
  input  logic [ADDR_BITS-1:0]           snoop1_addr,
  output logic [1:0]                     snq_valid,
  output logic [3:0]                     snq_pc,
  output logic [2*ADDR_BITS-1:0]         snq_addr,

  input  logic [NUM_PC-1:0]              cap_valid,
  input  logic [NUM_PC*ADDR_BITS-1:0]    cap_addr,
  input  logic [NUM_PC-1:0]              cap_half,
  input  logic [NUM_PC*BURST_BITS-1:0]   cap_data,

  output logic                           scrub_valid,
  output logic [1:0]                     scrub_pc,
  output logic [ADDR_BITS-1:0]           scrub_addr,
  output logic                           scrub_half,
  output logic [BURST_BITS-1:0]          scrub_data,
  output logic [CHECK_BITS-1:0]          scrub_check,
  input  logic                           scrub_ready,

  output logic [NUM_PC-1:0]              ev_dropped,
  output logic [1:0]                     ev_snoop_hit,
  output logic                           ev_done
);

  localparam int INDEX_BITS = $clog2(HAZARD_ENTRIES);
  localparam int FILL_BITS = $clog2(HAZARD_ENTRIES + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(HAZARD_ENTRIES - 1);

  // snoop registers
  logic [1:0]           snoop_valid_q;
  logic [1:0]           snoop_pc_q;
  logic [ADDR_BITS-1:0] snoop_addr_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid_q <= '0;
    end else begin
      snoop_valid_q <= {snoop1_valid, snoop0_valid} & {2{accept}};
    end
  end

  always_ff @(posedge clk) begin
    snoop_pc_q <= {snoop1_pc, snoop0_pc};
    snoop_addr_q[0] <= snoop0_addr;
    snoop_addr_q[1] <= snoop1_addr;
  end

  assign snq_valid = snoop_valid_q;
  assign snq_pc = {1'b1, snoop_pc_q[1], 1'b0, snoop_pc_q[0]};
  assign snq_addr = {snoop_addr_q[1], snoop_addr_q[0]};

  // snoop compare on PC and line address, per snoop port
  function automatic logic [1:0] snooped(input logic [1:0] pc, input logic [ADDR_BITS-1:0] addr,
                                         input logic [1:0] valid, input logic [1:0] pc_bit,
                                         input logic [ADDR_BITS-1:0] addr0,
                                         input logic [ADDR_BITS-1:0] addr1);
    logic [1:0] hit;
    hit[0] = valid[0] && pc == {1'b0, pc_bit[0]} && addr == addr0;
    hit[1] = valid[1] && pc == {1'b1, pc_bit[1]} && addr == addr1;
    return hit;
  endfunction

  // staging registers
  logic [NUM_PC-1:0]     stage_valid;
  logic [ADDR_BITS-1:0]  stage_addr [NUM_PC];
  logic [NUM_PC-1:0]     stage_half;
  logic [BURST_BITS-1:0] stage_data [NUM_PC];
  logic [1:0]            stage_hit [NUM_PC];
  logic [NUM_PC-1:0]     stage_cleared;
  logic [NUM_PC-1:0]     stage_ready;
  logic [NUM_PC-1:0]     transfer;
  logic [NUM_PC-1:0]     take_capture;

  // The staging compare is made on the snoop pins a cycle early, against the address that the
  // register holds after the edge, and kept in a flop. It then equals the compare with the
  // registered snoop, which would otherwise sit at the head of the path through the round robin
  // to the SRAM write data.
  logic [1:0] pin_valid;
  logic [1:0] stage_match [NUM_PC];

  assign pin_valid = {snoop1_valid, snoop0_valid} & {2{accept}};

  for (genvar p = 0; p < NUM_PC; p++) begin : g_stage
    logic [ADDR_BITS-1:0] stage_next_addr;

    assign stage_next_addr = take_capture[p] ? cap_addr[p*ADDR_BITS +: ADDR_BITS] : stage_addr[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_match[p] <= 2'b00;
      end else begin
        stage_match[p] <= snooped(2'(p), stage_next_addr, pin_valid, {snoop1_pc, snoop0_pc},
                                  snoop0_addr, snoop1_addr);
      end
    end

    assign stage_hit[p] = stage_valid[p] ? stage_match[p] : 2'b00;
    assign stage_cleared[p] = |stage_hit[p];
    assign stage_ready[p] = stage_valid[p] && !stage_cleared[p];

    // a snoop that clears the register in this cycle does not make room
    assign take_capture[p] = cap_valid[p] && scrub_en && (!stage_valid[p] || transfer[p]);
    assign ev_dropped[p] = cap_valid[p] && scrub_en && stage_valid[p] && !transfer[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[p] <= 1'b0;
      end else if (take_capture[p]) begin
        stage_valid[p] <= 1'b1;
      end else if (transfer[p] || stage_cleared[p]) begin
        stage_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_capture[p]) begin
        stage_addr[p] <= cap_addr[p*ADDR_BITS +: ADDR_BITS];
        stage_half[p] <= cap_half[p];
        stage_data[p] <= cap_data[p*BURST_BITS +: BURST_BITS];
      end
    end
  end

  // hazard table
  logic [HAZARD_ENTRIES-1:0] entry_valid;
  logic [1:0]                entry_pc [HAZARD_ENTRIES];
  logic [ADDR_BITS-1:0]      entry_addr [HAZARD_ENTRIES];
  logic [HAZARD_ENTRIES-1:0] entry_half;
  logic [HAZARD_ENTRIES-1:0] entry_hit;
  logic [HAZARD_ENTRIES-1:0] entry_hit_port [2];
  logic [HAZARD_ENTRIES-1:0] allocate;
  logic [HAZARD_ENTRIES-1:0] release_entry;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [FILL_BITS-1:0]  fill;
  logic [NUM_PC-1:0]     turn;
  logic                  room;
  logic [NUM_PC-1:0]     select;
  logic                  grant;
  logic [1:0]            granted;
  logic                  take;
  logic                  dispatch;

  // dispatch pipeline
  logic                  read1_valid;
  logic [INDEX_BITS-1:0] read1_index;
  logic [1:0]            read1_pc;
  logic [ADDR_BITS-1:0]  read1_addr;
  logic                  read1_half;
  logic                  read2_valid;
  logic [INDEX_BITS-1:0] read2_index;
  logic [1:0]            read2_pc;
  logic [ADDR_BITS-1:0]  read2_addr;
  logic                  read2_half;
  logic                  out_valid;
  logic [INDEX_BITS-1:0] out_index;
  logic                  handshake;

  // staging to table, round robin over the PCs from the one-hot turn
  assign room = fill != FILL_BITS'(HAZARD_ENTRIES) && !entry_valid[tail] && !read1_valid;

  // the select leaves out room, so that the SRAM write data does not wait for the table state
  always_comb begin
    logic ahead;
    for (int p = 0; p < NUM_PC; p++) begin
      select[p] = 1'b0;
      for (int j = 0; j < NUM_PC; j++) begin
        ahead = 1'b0;
        for (int d = 0; d < NUM_PC; d++) begin
          if (d < (p - j + NUM_PC) % NUM_PC) begin
            ahead = ahead || stage_ready[(j + d) % NUM_PC];
          end
        end
        select[p] = select[p] || (turn[j] && stage_ready[p] && !ahead);
      end
    end
  end

  assign grant = room && select != '0;
  assign granted = {select[3] || select[2], select[3] || select[1]};

  // granted staging register
  logic [ADDR_BITS-1:0]  move_addr;
  logic                  move_half;
  logic [BURST_BITS-1:0] move_data;

  always_comb begin
    move_addr = '0;
    move_half = 1'b0;
    move_data = '0;
    for (int p = 0; p < NUM_PC; p++) begin
      move_addr = move_addr | (stage_addr[p] & {ADDR_BITS{select[p]}});
      move_half = move_half | (stage_half[p] & select[p]);
      move_data = move_data | (stage_data[p] & {BURST_BITS{select[p]}});
    end
  end

  for (genvar p = 0; p < NUM_PC; p++) begin : g_transfer
    assign transfer[p] = room && select[p];
  end

  assign handshake = out_valid && scrub_ready;

  for (genvar i = 0; i < HAZARD_ENTRIES; i++) begin : g_entry
    logic [1:0]           hit;
    logic                 entry_clk;
    logic [1:0]           pc;
    logic [ADDR_BITS-1:0] addr;
    logic                 half;

    assign hit = entry_valid[i] ? snooped(entry_pc[i], entry_addr[i], snoop_valid_q, snoop_pc_q,
                                          snoop_addr_q[0], snoop_addr_q[1]) : 2'b00;
    assign entry_hit_port[0][i] = hit[0];
    assign entry_hit_port[1][i] = hit[1];
    assign entry_hit[i] = |hit;
    assign allocate[i] = grant && tail == INDEX_BITS'(i);
    assign release_entry[i] = handshake && out_index == INDEX_BITS'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (release_entry[i] || entry_hit[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (allocate[i]),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pc <= granted;
      addr <= move_addr;
      half <= move_half;
    end

    assign entry_pc[i] = pc;
    assign entry_addr[i] = addr;
    assign entry_half[i] = half;
  end

  // fifo pointers
  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return index == LAST_INDEX ? '0 : index + 1'b1;
  endfunction

  assign take = !read1_valid && !read2_valid && !out_valid && fill != '0;

  // a head entry that the registered snoop matches is skipped, because dispatching it now would
  // carry it past every compare
  assign dispatch = take && entry_valid[head] && !entry_hit[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
      turn <= NUM_PC'(1);
    end else begin
      if (take) begin
        head <= next_index(head);
      end
      if (grant) begin
        tail <= next_index(tail);
        turn <= {select[NUM_PC-2:0], select[NUM_PC-1]};
      end
      fill <= fill + FILL_BITS'(grant) - FILL_BITS'(take);
    end
  end

  // read stage 1 drives the SRAM
  logic [1:0] read1_hit;
  logic [1:0] read2_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= dispatch;
      read2_valid <= read1_valid && read1_hit == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read1_index <= head;
      read1_pc <= entry_pc[head];
      read1_addr <= entry_addr[head];
      read1_half <= entry_half[head];
    end
    if (read1_valid) begin
      read2_index <= read1_index;
      read2_pc <= read1_pc;
      read2_addr <= read1_addr;
      read2_half <= read1_half;
    end
  end

  assign read1_hit = read1_valid ? snooped(read1_pc, read1_addr, snoop_valid_q, snoop_pc_q,
                                           snoop_addr_q[0], snoop_addr_q[1]) : 2'b00;
  assign read2_hit = read2_valid ? snooped(read2_pc, read2_addr, snoop_valid_q, snoop_pc_q,
                                           snoop_addr_q[0], snoop_addr_q[1]) : 2'b00;

  // scrub SRAM, the dispatch read wins over the transfer write
  logic [5:0]            sram_addr;
  logic [BURST_BITS-1:0] sram_rdata;

  assign sram_addr = 6'(read1_valid ? read1_index : tail);

  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (read1_valid || grant),
    .we    (grant),
    .addr  (sram_addr),
    .wdata (move_data),
    .rdata (sram_rdata)
  );

  // output register, compared with the snoop pins before the edge
  logic                 load;
  logic [1:0]           next_pc;
  logic [ADDR_BITS-1:0] next_addr;
  logic                 pin_hit;

  assign load = !out_valid && read2_valid && read2_hit == 2'b00;
  assign next_pc = out_valid ? scrub_pc : read2_pc;
  assign next_addr = out_valid ? scrub_addr : read2_addr;
  assign pin_hit = accept
                   && (snoop0_valid && next_pc == {1'b0, snoop0_pc} && next_addr == snoop0_addr
                       || snoop1_valid && next_pc == {1'b1, snoop1_pc} && next_addr == snoop1_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !scrub_ready && !pin_hit;
    end else begin
      out_valid <= load && !pin_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_index <= read2_index;
      scrub_pc <= read2_pc;
      scrub_addr <= read2_addr;
      scrub_half <= read2_half;
      scrub_data <= sram_rdata;
      scrub_check <= rs_encode(sram_rdata);
    end
  end

  assign scrub_valid = out_valid;

  // events
  always_comb begin
    ev_snoop_hit = 2'b00;
    for (int port = 0; port < 2; port++) begin
      ev_snoop_hit[port] = |entry_hit_port[port]
                           || stage_hit[2 * port][port]
                           || stage_hit[2 * port + 1][port];
    end
  end

  assign ev_done = handshake;

endmodule
