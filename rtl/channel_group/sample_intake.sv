// Sample intake: takes the group's AFE samples into a slot and applies the channel gain trim.
// After a slot start it waits for a sample with the frame flag and then takes frames x 32 valid
// samples, dropping any that follow the last taken one by fewer than SAMPLE_CYCLES cycles.
// A taken sample is scaled by its channel's 8-bit gain in a two-stage multiply, and the result
// is held for the mixer while it walks through the tone pairs.

module sample_intake
  import pen_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [13:0]        afe_sample,
  input  logic [4:0]         afe_channel,
  input  logic               afe_frame,
  input  logic               afe_valid,
  output logic               stat_overrun,

  input  logic               slot_start,
  input  logic [5:0]         slot_frames,
  input  logic               slot_abort,
  output logic               accumulation_end,
  output logic [31:0]        channel_seen,

  input  logic               gain_write,
  input  logic [4:0]         cfg_address,
  input  logic [7:0]         cfg_data,
  output logic [7:0]         gain_rdata,

  output logic               sample_valid,
  output logic signed [14:0] trimmed,
  output logic [4:0]         trimmed_channel,
  output logic               trimmed_first
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    TAKING
  } intake_state_t;

  localparam int HOLDOFF_BITS = $clog2(SAMPLE_CYCLES);

  logic signed [13:0] sample_q;
  logic [4:0]         channel_q;
  logic               frame_q;
  logic               valid_q;

  intake_state_t      state;
  logic [10:0]        remaining;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic               take;
  logic               overrun;
  logic               ending;
  logic [5:0]         frames_used;

  logic               gain_clk;
  logic [7:0]         gain [32];

  logic signed [13:0] a_sample;
  logic [7:0]         a_gain;
  logic [4:0]         a_channel;
  logic               a_first;
  logic               b_valid;
  logic signed [17:0] b_low;
  logic signed [17:0] b_high;
  logic [4:0]         b_channel;
  logic               b_first;
  logic signed [21:0] product;

  // Port capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= 14'sd0;
      channel_q <= 5'd0;
      frame_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      sample_q <= afe_sample;
      channel_q <= afe_channel;
      frame_q <= afe_frame;
      valid_q <= afe_valid;
    end
  end

  // Slot window
  assign take = valid_q && !slot_abort && ((state == ARMED && frame_q) || (state == TAKING && holdoff == '0));
  assign overrun = valid_q && !slot_abort && state == TAKING && holdoff != '0;
  assign ending = state != IDLE && (slot_abort || (take && remaining == 11'd1));
  assign frames_used = (slot_frames == 6'd0) ? 6'd1 : slot_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= 11'd0;
      accumulation_end <= 1'b0;
      stat_overrun <= 1'b0;
    end else begin
      accumulation_end <= ending;
      stat_overrun <= overrun;
      if (slot_start) begin
        state <= ARMED;
        remaining <= {frames_used, 5'd0};
      end else if (ending) begin
        state <= IDLE;
      end else if (take) begin
        state <= TAKING;
        remaining <= remaining - 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (take) begin
      holdoff <= HOLDOFF_BITS'(SAMPLE_CYCLES - 1);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  // First sample of each channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_seen <= 32'd0;
    end else if (slot_start) begin
      channel_seen <= 32'd0;
    end else if (take) begin
      channel_seen[channel_q] <= 1'b1;
    end
  end

  // Gain trim table
  // The gate also opens in reset, so the table takes its reset values even
  // when the reset never has a falling edge, as after power-up.
  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        gain[c] <= 8'd128;
      end
    end else begin
      gain[cfg_address] <= cfg_data;
    end
  end

  assign gain_rdata = gain[cfg_address];

  // Trim stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      a_sample <= 14'sd0;
      a_gain <= 8'd0;
      a_channel <= 5'd0;
      a_first <= 1'b0;
    end else begin
      sample_valid <= take;
      a_sample <= sample_q;
      a_gain <= gain[channel_q];
      a_channel <= channel_q;
      a_first <= !channel_seen[channel_q];
    end
  end

  // Trim stage B, partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_low <= 18'sd0;
      b_high <= 18'sd0;
      b_channel <= 5'd0;
      b_first <= 1'b0;
    end else begin
      b_valid <= sample_valid;
      b_low <= a_sample * $signed({1'b0, a_gain[3:0]});
      b_high <= a_sample * $signed({1'b0, a_gain[7:4]});
      b_channel <= a_channel;
      b_first <= a_first;
    end
  end

  // Trimmed sample, held through the tone pairs
  assign product = (22'(b_high) <<< 4) + 22'(b_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trimmed <= 15'sd0;
      trimmed_channel <= 5'd0;
      trimmed_first <= 1'b0;
    end else if (b_valid) begin
      trimmed <= product[21:7];
      trimmed_channel <= b_channel;
      trimmed_first <= b_first;
    end
  end

endmodule
