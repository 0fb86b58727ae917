// Result link toward the top, merging the two CORDIC engines

module result_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_ready,
  output logic        res_valid,
  output logic [4:0]  res_channel,
  output logic [2:0]  res_tone,
  output logic [15:0] res_magnitude,
  output logic [15:0] res_phase,

  input  logic        even_result_valid,
  input  logic [4:0]  even_result_channel,
  input  logic [2:0]  even_result_tone,
  input  logic [15:0] even_result_magnitude,
  input  logic [15:0] even_result_phase,
  output logic        even_result_take,

  input  logic        odd_result_valid,
  input  logic [4:0]  odd_result_channel,
  input  logic [2:0]  odd_result_tone,
  input  logic [15:0] odd_result_magnitude,
  input  logic [15:0] odd_result_phase,
  output logic        odd_result_take
);

  logic ready_q;

  // With ready taken in by a flop and the result leaving from one, at most two results follow the fall of res_ready
  assign even_result_take = ready_q && even_result_valid;
  assign odd_result_take = ready_q && odd_result_valid && !even_result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      res_valid <= 1'b0;
      res_channel <= 5'd0;
      res_tone <= 3'd0;
      res_magnitude <= 16'd0;
      res_phase <= 16'd0;
    end else begin
      ready_q <= res_ready;
      res_valid <= even_result_take || odd_result_take;
      res_channel <= even_result_valid ? even_result_channel : odd_result_channel;
      res_tone <= even_result_valid ? even_result_tone : odd_result_tone;
      res_magnitude <= even_result_valid ? even_result_magnitude : odd_result_magnitude;
      res_phase <= even_result_valid ? even_result_phase : odd_result_phase;
    end
  end

endmodule
