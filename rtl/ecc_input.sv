module ecc_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         accept,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [15:0]  rd_check,
  input  logic [1:0]   rd_severity,
  input  logic [6:0]   rd_slot,
  input  logic         rd_half,
  input  logic [22:0]  rd_addr,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [15:0]  out_check,
  output logic [6:0]   out_slot,
  output logic         out_half,
  output logic [22:0]  out_addr,
  output logic         out_dev_corrected,
  output logic         out_dev_uncorrectable,
  output logic         slot_error
);

  import peebles_pkg::*;

  logic       valid;
  logic [1:0] severity;
  logic       slot_in_range;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= rd_valid && accept;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= rd_data;
    out_check <= rd_check;
    severity <= rd_severity;
    out_slot <= rd_slot;
    out_half <= rd_half;
    out_addr <= rd_addr;
  end

  // slot range and severity
  assign slot_in_range = out_slot < 7'(SLOTS);
  assign out_valid = valid && slot_in_range;
  assign slot_error = valid && !slot_in_range;
  assign out_dev_corrected = severity == 2'd1 || severity == 2'd2;
  assign out_dev_uncorrectable = severity == 2'd3;

endmodule
