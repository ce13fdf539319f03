module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // the gate stays open during reset so synchronous resets reach gated registers
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
