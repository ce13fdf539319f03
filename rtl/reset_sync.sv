module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // the raw pin reaches only the first flop, which samples it like any asynchronous input
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n};
  end

  // scan shift takes the reset straight from the pin
  assign rst = test_mode ? !rst_n : !stages[1];

endmodule
