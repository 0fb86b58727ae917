// Two-flop synchronizer for a level from another clock domain

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // No reset, so edge detectors behind it can load its output during a reset
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
