// Quadrature mixer: four products of the trimmed sample a cycle, for I and Q of one tone pair.
// Each 15 x 10 product is split on the reference's bit 5 into two partial products in the first
// stage, and the second stage adds them and keeps bits 23:12, which is the arithmetic shift by 12.

module quadrature_mixer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lookup_valid,
  input  logic [1:0]         lookup_pair,
  input  logic signed [9:0]  cos_even,
  input  logic signed [9:0]  nsin_even,
  input  logic signed [9:0]  cos_odd,
  input  logic signed [9:0]  nsin_odd,
  input  logic signed [14:0] trimmed,
  input  logic [4:0]         trimmed_channel,
  input  logic               trimmed_first,

  output logic               mix_valid,
  output logic [1:0]         mix_pair,
  output logic [4:0]         mix_channel,
  output logic               mix_first,
  output logic signed [11:0] mix_i_even,
  output logic signed [11:0] mix_q_even,
  output logic signed [11:0] mix_i_odd,
  output logic signed [11:0] mix_q_odd
);

  logic signed [9:0]  factor [4];
  logic               m1_valid;
  logic [1:0]         m1_pair;
  logic [4:0]         m1_channel;
  logic               m1_first;
  logic signed [19:0] partial_low [4];
  logic signed [19:0] partial_high [4];
  logic signed [23:0] product [4];

  assign factor[0] = cos_even;
  assign factor[1] = nsin_even;
  assign factor[2] = cos_odd;
  assign factor[3] = nsin_odd;

  // Partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_pair <= 2'd0;
      m1_channel <= 5'd0;
      m1_first <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        partial_low[n] <= 20'sd0;
        partial_high[n] <= 20'sd0;
      end
    end else begin
      m1_valid <= lookup_valid;
      m1_pair <= lookup_pair;
      m1_channel <= trimmed_channel;
      m1_first <= trimmed_first;
      for (int n = 0; n < 4; n++) begin
        partial_low[n] <= trimmed * $signed({1'b0, factor[n][4:0]});
        partial_high[n] <= trimmed * $signed(factor[n][9:5]);
      end
    end
  end

  // Final add
  for (genvar n = 0; n < 4; n++) begin : g_product
    assign product[n] = (24'(partial_high[n]) <<< 5) + 24'(partial_low[n]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_pair <= 2'd0;
      mix_channel <= 5'd0;
      mix_first <= 1'b0;
      mix_i_even <= 12'sd0;
      mix_q_even <= 12'sd0;
      mix_i_odd <= 12'sd0;
      mix_q_odd <= 12'sd0;
    end else begin
      mix_valid <= m1_valid;
      mix_pair <= m1_pair;
      mix_channel <= m1_channel;
      mix_first <= m1_first;
      mix_i_even <= product[0][23:12];
      mix_q_even <= product[1][23:12];
      mix_i_odd <= product[2][23:12];
      mix_q_odd <= product[3][23:12];
    end
  end

endmodule
