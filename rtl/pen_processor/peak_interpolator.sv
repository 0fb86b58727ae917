// Parabolic interpolation of one peak to 1/64 pitch.
// We divide 32 |c - a| by 2b - a - c with a restoring divider, one quotient
// bit a cycle, and add the signed offset to the peak's position, towards the
// larger neighbour. The caller holds index, left, peak and right from start
// until done.

module peak_interpolator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [5:0]  index,
  input  logic [15:0] left,
  input  logic [15:0] peak,
  input  logic [15:0] right,

  output logic        done,
  output logic [11:0] position
);

  localparam int QUOTIENT_BITS = 6;

  logic        leftward;
  logic [15:0] difference;
  logic [16:0] spread;

  logic        busy;
  logic [2:0]  step;
  logic [17:0] remainder;
  logic [16:0] divisor;
  logic [5:0]  quotient;
  logic [17:0] trial;
  logic        fits;

  logic [6:0]  offset;


  // Operands
  assign leftward = left > right;
  assign difference = leftward ? left - right : right - left;
  assign spread = {peak, 1'b0} - 17'(left) - 17'(right);

  // Division
  assign trial = remainder - 18'(divisor);
  assign fits = !trial[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      remainder <= 18'(difference);
      // 2b - a - c is zero only when a, b and c are all zero, and a divisor
      // of one then gives the required offset of zero.
      divisor <= spread | 17'(spread == '0);
      quotient <= '0;
    end else if (done) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 3'd1;
      remainder <= {fits ? trial[16:0] : remainder[16:0], 1'b0};
      quotient <= {quotient[4:0], fits};
    end
  end

  // Position
  // The offset points away from the edge at electrodes 0 and 63, whose
  // missing neighbour reads 0, so the sum stays in 0..4032.
  assign done = busy && step == 3'(QUOTIENT_BITS);
  assign offset = leftward ? -7'(quotient) : 7'(quotient);
  assign position = {index, 6'b0} + {{5{offset[6]}}, offset};

endmodule
