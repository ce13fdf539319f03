module reorder_bank
  import peebles_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic s2_valid,
  input  logic [SLOT_BITS-1:0] s2_slot,
  input  logic s2_half,

  input  logic wr_valid,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic wr_half,
  input  logic [BURST_BITS-1:0] wr_data,
  input  logic [1:0] wr_tag,

  input  logic take,
  output logic head_valid,
  output logic [1:0] head_tag,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [LINE_BITS-1:0] head_data,
  output logic dup_error
);

  localparam int BANKS = 3;
  localparam int ROUNDS = SLOTS / BANKS;
  localparam int ROUND_BITS = $clog2(ROUNDS);

  // per-slot state
  logic [1:0][SLOTS-1:0] ready;
  logic release_q;
  logic [1:0][SLOTS-1:0][1:0] tag;

  // window, entry e holds slot 3 * round + e
  logic [BANKS-1:0] head_entry;
  logic [ROUNDS-1:0] head_round;
  logic [ROUND_BITS-1:0] head_index;
  logic [BANKS-1:0][ROUNDS-1:0] entry_round;
  logic [BANKS-1:0][ROUND_BITS-1:0] entry_index;
  logic [BANKS-1:0][1:0] have;
  logic [BANKS-1:0][1:0] pending;

  // entries below the head entry already hold the next round
  always_comb begin
    for (int e = 0; e < BANKS; e++) begin
      if (|(head_entry >> (e + 1))) begin
        entry_round[e] = {head_round[ROUNDS-2:0], head_round[ROUNDS-1]};
        entry_index[e] = head_index + 1'b1;
      end else begin
        entry_round[e] = head_round;
        entry_index[e] = head_index;
      end
    end
  end

  // read pipeline, one per bank
  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0] read_high;
  logic [BANKS-1:0][5:0] read_address;
  logic [BANKS-1:0] fill_valid;
  logic [BANKS-1:0] fill_high;

  logic [BANKS-1:0][BURST_BITS-1:0] bank_rdata;
  logic [BANKS-1:0][1:0][BURST_BITS-1:0] entry_data;

  // write port
  // Bank, word and duplicate flag of the burst entering stage 3 are worked out from the
  // stage 2 look-ahead and registered, because the SRAM clock arrives early and leaves
  // its input pins little time. The flag sees the write and the release of this cycle.
  logic [1:0] s2_bank;
  logic [5:0] s2_address;
  logic [SLOT_BITS-1:0] last_slot;
  logic s2_duplicate;
  logic [1:0] write_bank;
  logic [5:0] write_address;
  logic write_duplicate;
  logic [BANKS-1:0] bank_write;

  assign s2_bank = 2'(({1'b0, s2_slot} + 8'(s2_half)) % 8'd3);
  assign s2_address = {s2_half, 5'(s2_slot / 7'd3)};
  assign last_slot = (head_slot == '0) ? 7'(SLOTS - 1) : head_slot - 7'd1;
  assign s2_duplicate = (ready[s2_half][s2_slot] || (wr_valid && wr_slot == s2_slot && wr_half == s2_half))
                        && !(release_q && last_slot == s2_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_duplicate <= 1'b0;
    end else begin
      write_duplicate <= s2_valid & s2_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= s2_bank;
    write_address <= s2_address;
  end

  assign dup_error = wr_valid & write_duplicate;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = wr_valid && !write_duplicate && (write_bank == 2'(b));
    end
  end

  // window lookups
  logic [BANKS-1:0][1:0] window_ready;
  logic [BANKS-1:0][1:0][1:0] window_tag;
  logic [BANKS-1:0][1:0] line_tag;
  logic [BANKS-1:0][1:0] candidate;

  always_comb begin
    for (int e = 0; e < BANKS; e++) begin
      for (int h = 0; h < 2; h++) begin
        window_ready[e][h] = 1'b0;
        window_tag[e][h] = 2'b00;
        for (int r = 0; r < ROUNDS; r++) begin
          window_ready[e][h] = window_ready[e][h] | (entry_round[e][r] & ready[h][BANKS * r + e]);
          window_tag[e][h] = window_tag[e][h] | ({2{entry_round[e][r]}} & tag[h][BANKS * r + e]);
        end
        candidate[e][h] = window_ready[e][h] & ~have[e][h] & ~pending[e][h];
      end
      line_tag[e] = (window_tag[e][0] > window_tag[e][1]) ? window_tag[e][0] : window_tag[e][1];
    end
  end

  // bank pick
  // Bank b serves entry b half 0 (low) and entry b-1 half 1 (high). The bank that stage 2
  // will write in the next cycle is skipped, because the write cannot be held back.
  logic [BANKS-1:0] blocked;
  logic [BANKS-1:0] pick_low;
  logic [BANKS-1:0] pick_high;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] = s2_valid && (s2_bank == 2'(b));
      pick_low[b] = ~blocked[b] & candidate[b][0] & (head_entry[b] | ~candidate[(b + 2) % BANKS][1]);
      pick_high[b] = ~blocked[b] & candidate[(b + 2) % BANKS][1] & ~(head_entry[b] & candidate[b][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      fill_valid <= '0;
    end else begin
      read_valid <= pick_low | pick_high;
      fill_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_high[b] <= pick_high[b];
      read_address[b] <= pick_high[b] ? {1'b1, entry_index[(b + 2) % BANKS]} : {1'b0, entry_index[b]};
    end
    fill_high <= read_high;
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_64x256 u_sram (
      .clk(clk),
      .ce(bank_write[b] | read_valid[b]),
      .we(bank_write[b]),
      .addr(bank_write[b] ? write_address : read_address[b]),
      .wdata(wr_data),
      .rdata(bank_rdata[b])
    );
  end

  // assembly entries
  logic [BANKS-1:0][1:0] load;

  always_comb begin
    for (int e = 0; e < BANKS; e++) begin
      load[e][0] = fill_valid[e] & ~fill_high[e];
      load[e][1] = fill_valid[(e + 1) % BANKS] & fill_high[(e + 1) % BANKS];
    end
  end

  for (genvar e = 0; e < BANKS; e++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic gclk;
      logic [BURST_BITS-1:0] data_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(load[e][h]),
        .reset(rst),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) data_q <= bank_rdata[(e + h) % BANKS];

      assign entry_data[e][h] = data_q;
    end
  end

  // have and pending
  logic [BANKS-1:0][1:0] picked;

  always_comb begin
    for (int e = 0; e < BANKS; e++) begin
      picked[e][0] = pick_low[e];
      picked[e][1] = pick_high[(e + 1) % BANKS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      have <= '0;
      pending <= '0;
    end else begin
      for (int e = 0; e < BANKS; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (take && head_entry[e]) begin
            have[e][h] <= 1'b0;
          end else if (load[e][h]) begin
            have[e][h] <= 1'b1;
          end
          if (picked[e][h]) begin
            pending[e][h] <= 1'b1;
          end else if (load[e][h]) begin
            pending[e][h] <= 1'b0;
          end
        end
      end
    end
  end

  // ready and tag
  // A duplicate sets a ready bit that is already set, so the set needs no duplicate check
  // and only the tag write looks at the slot's own bit. The released slot is cleared one
  // cycle after take from registered state, to keep take off 192 flops. Nothing reads that
  // slot in between, and a clear wins over a set.
  logic [BANKS-1:0] last_entry;
  logic [ROUNDS-1:0] last_round;

  assign last_entry = {head_entry[0], head_entry[BANKS-1:1]};
  assign last_round = head_entry[0] ? {head_round[0], head_round[ROUNDS-1:1]} : head_round;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
      ready <= '0;
    end else begin
      release_q <= take;
      for (int s = 0; s < SLOTS; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (release_q && last_entry[s % BANKS] && last_round[s / BANKS]) begin
            ready[h][s] <= 1'b0;
          end else if (wr_valid && wr_slot == 7'(s) && wr_half == 1'(h)) begin
            ready[h][s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (wr_valid && wr_slot == 7'(s) && wr_half == 1'(h) && !ready[h][s]) begin
          tag[h][s] <= wr_tag;
        end
      end
    end
  end

  // head
  // A half landing at this edge counts, so a line is at the head together with its data and
  // an entry is busy four cycles (pick, read, load, take). The load terms come from registers.
  logic [BANKS-1:0] complete;
  logic [BANKS-1:0] next_entry;
  logic [BANKS-1:0] head_select;
  logic head_valid_next;
  logic [1:0] head_tag_next;

  assign next_entry = {head_entry[BANKS-2:0], head_entry[BANKS-1]};
  assign head_select = take ? next_entry : head_entry;

  always_comb begin
    head_valid_next = 1'b0;
    head_tag_next = 2'b00;
    for (int e = 0; e < BANKS; e++) begin
      complete[e] = (have[e][0] | load[e][0]) & (have[e][1] | load[e][1]);
      head_valid_next = head_valid_next | (head_select[e] & complete[e]);
      head_tag_next = head_tag_next | ({2{head_select[e]}} & line_tag[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_slot <= '0;
      head_entry <= 3'b001;
      head_round <= ROUNDS'(1);
      head_index <= '0;
    end else begin
      head_valid <= head_valid_next;
      if (take) begin
        head_slot <= (head_slot == 7'(SLOTS - 1)) ? '0 : head_slot + 7'd1;
        head_entry <= next_entry;
        if (head_entry[BANKS-1]) begin
          head_round <= {head_round[ROUNDS-2:0], head_round[ROUNDS-1]};
          head_index <= head_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    head_tag <= head_tag_next;
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < BANKS; e++) begin
      head_data = head_data | ({LINE_BITS{head_entry[e]}} & {entry_data[e][1], entry_data[e][0]});
    end
  end

endmodule
