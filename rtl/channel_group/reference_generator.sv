// Reference generator: one phase accumulator per tone, running while the AFE run control is high.
// Each taken sample freezes the top byte of every phase, and over the next cycles we look up
// cosine and negated sine of one tone pair a cycle for the mixer.

module reference_generator
  import pen_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              run,

  input  logic              tone_write,
  input  logic [2:0]        cfg_address,
  input  logic [15:0]       cfg_data,
  output logic [15:0]       tone_rdata,

  input  logic              sample_valid,
  output logic              lookup_valid,
  output logic [1:0]        lookup_pair,
  output logic signed [9:0] cos_even,
  output logic signed [9:0] nsin_even,
  output logic signed [9:0] cos_odd,
  output logic signed [9:0] nsin_odd
);

  logic        increment_clk;
  logic [15:0] increment [NUM_TONES];
  logic        run_seen;
  logic        running;
  logic [15:0] phase [NUM_TONES];
  logic [7:0]  snapshot [NUM_TONES];
  logic        pair_active;
  logic [1:0]  pair;
  logic [7:0]  even_phase;
  logic [7:0]  odd_phase;
  logic [5:0]  table_index [4];
  logic [8:0]  table_value [4];
  logic signed [9:0] reference [4];

  // Tone increments
  // Open in reset too, as for the gain table
  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (tone_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_TONES; k++) begin
        increment[k] <= 16'd0;
      end
    end else begin
      for (int k = 0; k < NUM_TONES; k++) begin
        if (cfg_address == 3'(k)) begin
          increment[k] <= cfg_data;
        end
      end
    end
  end

  always_comb begin
    tone_rdata = 16'd0;
    for (int k = 0; k < NUM_TONES; k++) begin
      if (cfg_address == 3'(k)) begin
        tone_rdata = increment[k];
      end
    end
  end

  // Phase accumulators
  // With seq_run taken in at edge E, afe_ctrl_run is first sampled high at e0 = E + 2, so after two more flops the phase holds P(e) in the cycle after e + 1, beside stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      running <= 1'b0;
      for (int k = 0; k < NUM_TONES; k++) begin
        phase[k] <= 16'd0;
      end
    end else begin
      run_seen <= run;
      running <= run_seen;
      for (int k = 0; k < NUM_TONES; k++) begin
        phase[k] <= running ? phase[k] + increment[k] : 16'd0;
      end
    end
  end

  // Phase snapshot and tone pair sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
      pair <= 2'd0;
      for (int k = 0; k < NUM_TONES; k++) begin
        snapshot[k] <= 8'd0;
      end
    end else if (sample_valid) begin
      pair_active <= 1'b1;
      pair <= 2'd0;
      for (int k = 0; k < NUM_TONES; k++) begin
        snapshot[k] <= phase[k][15:8];
      end
    end else if (pair_active) begin
      pair_active <= pair != 2'(NUM_PAIRS - 1);
      pair <= (pair == 2'(NUM_PAIRS - 1)) ? 2'd0 : pair + 2'd1;
    end
  end

  always_comb begin
    even_phase = 8'd0;
    odd_phase = 8'd0;
    for (int k = 0; k < NUM_TONES; k++) begin
      if (k == 2 * int'(pair)) begin
        even_phase = snapshot[k];
      end
      if (k == 2 * int'(pair) + 1) begin
        odd_phase = snapshot[k];
      end
    end
  end

  // Quarter-wave lookups
  // With quadrant q = p[7:6] the sine reads Q[i] for even q and Q[63 - i] for odd q, and the
  // cosine is the sine one quadrant on.
  assign table_index[0] = even_phase[6] ? even_phase[5:0] : ~even_phase[5:0];
  assign table_index[1] = even_phase[6] ? ~even_phase[5:0] : even_phase[5:0];
  assign table_index[2] = odd_phase[6] ? odd_phase[5:0] : ~odd_phase[5:0];
  assign table_index[3] = odd_phase[6] ? ~odd_phase[5:0] : odd_phase[5:0];

  for (genvar n = 0; n < 4; n++) begin : g_table
    sine_table u_table (
      .index (table_index[n]),
      .value (table_value[n])
    );
  end

  // Cosine is negative in quadrants 1 and 2, negated sine in quadrants 0 and 1
  assign reference[0] = (even_phase[7] ^ even_phase[6]) ? -$signed({1'b0, table_value[0]}) : $signed({1'b0, table_value[0]});
  assign reference[1] = even_phase[7] ? $signed({1'b0, table_value[1]}) : -$signed({1'b0, table_value[1]});
  assign reference[2] = (odd_phase[7] ^ odd_phase[6]) ? -$signed({1'b0, table_value[2]}) : $signed({1'b0, table_value[2]});
  assign reference[3] = odd_phase[7] ? $signed({1'b0, table_value[3]}) : -$signed({1'b0, table_value[3]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_pair <= 2'd0;
      cos_even <= 10'sd0;
      nsin_even <= 10'sd0;
      cos_odd <= 10'sd0;
      nsin_odd <= 10'sd0;
    end else begin
      lookup_valid <= pair_active;
      lookup_pair <= pair;
      cos_even <= reference[0];
      nsin_even <= reference[1];
      cos_odd <= reference[2];
      nsin_odd <= reference[3];
    end
  end

endmodule
