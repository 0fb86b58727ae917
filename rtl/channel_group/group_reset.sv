// Partition reset: the top's reset retimed by one flop, bypassed in test mode

module group_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_retimed;

  // No reset on this flop: it carries the reset, and the top already asserts and releases rst_n on a clock edge
  always_ff @(posedge clk) begin
    rst_n_retimed <= rst_n_in;
  end

  assign rst_n_out = test_mode ? rst_n_in : rst_n_retimed;

endmodule
