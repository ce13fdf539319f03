module return_xbar
  import peebles_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [NUM_PC-1:0] head_valid,
  input  logic [2*NUM_PC-1:0] head_tag,
  input  logic [SLOT_BITS*NUM_PC-1:0] head_slot,
  input  logic [LINE_BITS*NUM_PC-1:0] head_data,
  output logic [NUM_PC-1:0] take,

  input  logic [1:0] ret_ready,
  output logic [1:0] ret_valid,
  output logic [2*LINE_BITS-1:0] ret_data,
  output logic [3:0] ret_tag,
  output logic [3:0] ret_pc,
  output logic [2*SLOT_BITS-1:0] ret_slot
);

  localparam int PORTS = 2;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] pc;
    logic [1:0] tag;
    logic [LINE_BITS-1:0] data;
  } return_line_t;

  logic [PORTS-1:0] out_valid;
  logic [PORTS-1:0] skid_valid;
  logic [PORTS-1:0][1:0] pointer;

  // owning pc of each output and skid register, one-hot, zero when empty
  logic [PORTS-1:0][NUM_PC-1:0] out_owner;
  logic [PORTS-1:0][NUM_PC-1:0] skid_owner;

  // A port may take no pc while its skid register is full, and no pc with a line in the
  // other port, which keeps each pc's lines in slot order. The mask is registered so that
  // allocation starts from one gate.
  logic [PORTS-1:0][NUM_PC-1:0] allow;

  // allocation
  // A pc is granted when no pc ahead of it in the round-robin order requests. It is written
  // as one AND per grant, since allocation and take sit on the loop through the banks.
  function automatic logic [NUM_PC-1:0] round_robin(input logic [NUM_PC-1:0] request, input logic [1:0] start);
    logic [NUM_PC-1:0] grant;
    for (int pc = 0; pc < NUM_PC; pc++) begin
      grant[pc] = request[pc];
      for (int j = 0; j < NUM_PC; j++) begin
        if (j != pc) begin
          grant[pc] = grant[pc] & ~(request[j] & (2'(j) - start < 2'(pc) - start));
        end
      end
    end
    return grant;
  endfunction

  logic [PORTS-1:0][NUM_PC-1:0] eligible;
  logic [PORTS-1:0][NUM_PC-1:0] grant;
  logic [PORTS-1:0] allocated;
  logic [NUM_PC-1:0][NUM_PC-1:0] grant_after;
  logic [NUM_PC-1:0] grant_alone;

  // Port 1 is arbitrated for every possible port 0 grant in parallel and then selected,
  // to keep the two arbiters off one path.
  always_comb begin
    eligible[0] = head_valid & allow[0];
    eligible[1] = head_valid & allow[1];
    grant[0] = round_robin(eligible[0], pointer[0]);
    grant_alone = round_robin(eligible[1], pointer[1]);
    grant[1] = (grant[0] == '0) ? grant_alone : '0;
    for (int pc = 0; pc < NUM_PC; pc++) begin
      grant_after[pc] = round_robin(eligible[1] & ~(NUM_PC'(1) << pc), pointer[1]);
      grant[1] = grant[1] | ({NUM_PC{grant[0][pc]}} & grant_after[pc]);
    end
    for (int p = 0; p < PORTS; p++) begin
      allocated[p] = |grant[p];
    end
  end

  assign take = grant[0] | grant[1];

  // granted line per port
  return_line_t [PORTS-1:0] new_line;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      new_line[p] = '0;
      for (int pc = 0; pc < NUM_PC; pc++) begin
        if (grant[p][pc]) begin
          new_line[p] = new_line[p] | {head_slot[SLOT_BITS*pc +: SLOT_BITS], 2'(pc), head_tag[2*pc +: 2], head_data[LINE_BITS*pc +: LINE_BITS]};
        end
      end
    end
  end

  // output and skid registers
  // The gates open on any line that may move, before arbitration, and ret_ready and the grant
  // only select between the moving line and the held one. A gate's enable is checked against
  // the gate's own clock, which arrives about 200 ps ahead of its registers, and neither the
  // ready pin nor the arbiter can give up that much.
  logic [PORTS-1:0] out_free;
  logic [PORTS-1:0] out_open;
  logic [PORTS-1:0] skid_open;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      out_free[p] = ~out_valid[p] | ret_ready[p];
      out_open[p] = skid_valid[p] | (|eligible[p]);
      skid_open[p] = out_valid[p] & (|eligible[p]);
    end
  end

  logic [PORTS-1:0] out_valid_next;
  logic [PORTS-1:0] skid_valid_next;
  logic [PORTS-1:0][NUM_PC-1:0] out_owner_next;
  logic [PORTS-1:0][NUM_PC-1:0] skid_owner_next;
  logic [PORTS-1:0][NUM_PC-1:0] allow_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (out_free[p]) begin
        out_valid_next[p] = skid_valid[p] | allocated[p];
        out_owner_next[p] = skid_valid[p] ? skid_owner[p] : grant[p];
        skid_valid_next[p] = 1'b0;
        skid_owner_next[p] = '0;
      end else begin
        out_valid_next[p] = 1'b1;
        out_owner_next[p] = out_owner[p];
        skid_valid_next[p] = skid_valid[p] | allocated[p];
        skid_owner_next[p] = skid_owner[p] | grant[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      allow_next[p] = ~(out_owner_next[PORTS-1-p] | skid_owner_next[PORTS-1-p]) & {NUM_PC{~skid_valid_next[p]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      skid_valid <= '0;
      out_owner <= '0;
      skid_owner <= '0;
      allow <= '1;
      pointer <= '0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      out_owner <= out_owner_next;
      skid_owner <= skid_owner_next;
      allow <= allow_next;
      for (int p = 0; p < PORTS; p++) begin
        for (int pc = 0; pc < NUM_PC; pc++) begin
          if (grant[p][pc]) begin
            pointer[p] <= 2'(pc + 1);
          end
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic out_clock;
    logic skid_clock;
    return_line_t out_q;
    return_line_t skid_q;

    clock_gate u_out_gate (
      .clk(clk),
      .enable(out_open[p]),
      .reset(rst),
      .scan_en(scan_en),
      .gclk(out_clock)
    );

    clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_open[p]),
      .reset(rst),
      .scan_en(scan_en),
      .gclk(skid_clock)
    );

    always_ff @(posedge out_clock) begin
      if (out_free[p]) begin
        out_q <= skid_valid[p] ? skid_q : new_line[p];
      end
    end

    always_ff @(posedge skid_clock) skid_q <= new_line[p];

    assign ret_valid[p] = out_valid[p];
    assign ret_data[LINE_BITS*p +: LINE_BITS] = out_q.data;
    assign ret_tag[2*p +: 2] = out_q.tag;
    assign ret_pc[2*p +: 2] = out_q.pc;
    assign ret_slot[SLOT_BITS*p +: SLOT_BITS] = out_q.slot;
  end

endmodule
