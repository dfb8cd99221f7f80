module mpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_next
);

  logic [2:0] stages;

  // plain flops on both edges of the pin, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // Two stages synchronize the pin, and the third gives the synchronized reset, so that the
  // ports' registers can take the second stage while the first feeds nothing but the second.
  assign rst_n_out = test_mode ? rst_n_in : stages[2];

  // the value that rst_n_out takes at the next edge, for registers that must follow it without delay
  assign rst_n_next = test_mode ? rst_n_in : stages[1];

endmodule
