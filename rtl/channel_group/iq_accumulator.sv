// I/Q accumulator of one SRAM: adds the mixer's products into the word {buffer, tone pair, channel}.
// A sample reads its word on port A, the read data is registered straight from the macro, and in
// the next cycle we add with saturation and write the word back on port B. When a read would hit
// the word that port B writes in that cycle, the read is dropped and the written value follows
// the sample down the pipeline instead, because the macro has no collision handling.

module iq_accumulator
  import pen_pkg::*;
#(
  parameter int TONE_PARITY = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               buffer,

  input  logic               mix_valid,
  input  logic [1:0]         mix_pair,
  input  logic [4:0]         mix_channel,
  input  logic               mix_first,
  input  logic signed [11:0] mix_i,
  input  logic signed [11:0] mix_q,

  input  logic               drain_read,
  input  logic [7:0]         drain_address,
  output logic [31:0]        read_word,

  output logic               sram_rd_enable,
  output logic [7:0]         sram_rd_address,
  input  logic [31:0]        sram_rd_data,
  output logic               sram_wr_enable,
  output logic [7:0]         sram_wr_address,
  output logic [31:0]        sram_wr_data
);

  logic               request;
  logic               forward;
  logic               accumulate_read;

  logic               s1_valid;
  logic [6:0]         s1_word;
  logic               s1_first;
  logic               s1_forward;
  logic [31:0]        s1_forward_word;
  logic signed [11:0] s1_i;
  logic signed [11:0] s1_q;

  logic               s2_valid;
  logic [6:0]         s2_word;
  logic               s2_first;
  logic               s2_forward;
  logic [31:0]        s2_forward_word;
  logic signed [11:0] s2_i;
  logic signed [11:0] s2_q;

  logic [31:0]        base;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;

  // Odd tones past NUM_TONES are not built
  assign request = mix_valid && (2 * int'(mix_pair) + TONE_PARITY < NUM_TONES);
  assign forward = request && s2_valid && {mix_pair, mix_channel} == s2_word;
  assign accumulate_read = request && !mix_first && !forward;

  // Port A
  assign sram_rd_enable = accumulate_read || drain_read;
  assign sram_rd_address = drain_read ? drain_address : {buffer, mix_pair, mix_channel};

`ifndef SYNTHESIS
  // Checked only once a reset has reached this unit. The top releases it a
  // few cycles after power-up, and the top's gate-level runs start the unit
  // from arbitrary states ahead of that.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(drain_read && (request || s1_valid || s2_valid)))
        else $error("iq_accumulator: drain read while the accumulation is still running");
    end
  end
`endif

  // Read data straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= sram_rd_data;
    end
  end

  // Read stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_word <= 7'd0;
      s1_first <= 1'b0;
      s1_forward <= 1'b0;
      s1_forward_word <= 32'd0;
      s1_i <= 12'sd0;
      s1_q <= 12'sd0;
      s2_valid <= 1'b0;
      s2_word <= 7'd0;
      s2_first <= 1'b0;
      s2_forward <= 1'b0;
      s2_forward_word <= 32'd0;
      s2_i <= 12'sd0;
      s2_q <= 12'sd0;
    end else begin
      s1_valid <= request;
      s1_word <= {mix_pair, mix_channel};
      s1_first <= mix_first;
      s1_forward <= forward;
      s1_forward_word <= sram_wr_data;
      s1_i <= mix_i;
      s1_q <= mix_q;
      s2_valid <= s1_valid;
      s2_word <= s1_word;
      s2_first <= s1_first;
      s2_forward <= s1_forward;
      s2_forward_word <= s1_forward_word;
      s2_i <= s1_i;
      s2_q <= s1_q;
    end
  end

  // Add, saturate and write back
  always_comb begin
    if (s2_first) begin
      base = 32'd0;
    end else if (s2_forward) begin
      base = s2_forward_word;
    end else begin
      base = read_word;
    end
  end

  assign sum_i = 17'($signed(base[31:16])) + 17'(s2_i);
  assign sum_q = 17'($signed(base[15:0])) + 17'(s2_q);
  assign new_i = (sum_i[16] == sum_i[15]) ? sum_i[15:0] : {sum_i[16], {15{!sum_i[16]}}};
  assign new_q = (sum_q[16] == sum_q[15]) ? sum_q[15:0] : {sum_q[16], {15{!sum_q[16]}}};

  assign sram_wr_enable = s2_valid;
  assign sram_wr_address = {buffer, s2_word};
  assign sram_wr_data = {new_i, new_q};

endmodule
