// CORDIC engine: drains one accumulator SRAM after a slot and turns every I/Q word into magnitude
// and phase. Each word is loaded with its pre-rotation and then runs 16 vectoring iterations, one
// a cycle, while the next word is read from port A. A finished result waits in the result register,
// and the engine stalls while that register is still full.

module cordic_engine
  import pen_pkg::*;
#(
  parameter int TONE_PARITY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        buffer,
  input  logic        drain_start,
  input  logic [31:0] channel_seen,

  input  logic [31:0] read_word,
  output logic        drain_read,
  output logic [7:0]  drain_address,

  output logic        result_valid,
  output logic [4:0]  result_channel,
  output logic [2:0]  result_tone,
  output logic [15:0] result_magnitude,
  output logic [15:0] result_phase,
  input  logic        result_take,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    LOAD,
    ITERATE
  } engine_state_t;

  localparam int WORD_PAIRS = (TONE_PARITY == 1) ? NUM_TONES / 2 : NUM_PAIRS;
  localparam logic [6:0] LAST_WORD = 7'(WORD_PAIRS * 32 - 1);

  logic               engine_clk;
  engine_state_t      state;
  logic [6:0]         fetch_word;
  logic [6:0]         work_word;
  logic [3:0]         iteration;
  logic               has_result;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0]        z;

  logic               stall;
  logic               more_words;
  logic               word_seen;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [17:0] load_x;
  logic signed [17:0] load_y;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0]        angle;

  assign busy = state != IDLE || result_valid;

  // Clock gated while idle, open in reset
  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (drain_start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Port A reads
  assign more_words = work_word != LAST_WORD;
  assign drain_read = (state == IDLE && drain_start) || (state == ITERATE && iteration == 4'd0 && more_words);
  assign drain_address = {buffer, fetch_word};

  // Pre-rotation into the right half plane, with channels that took no sample reading as zero
  assign word_seen = channel_seen[fetch_word[4:0]];
  assign word_i = word_seen ? read_word[31:16] : 16'sd0;
  assign word_q = word_seen ? read_word[15:0] : 16'sd0;
  assign load_x = word_i[15] ? -18'(word_i) : 18'(word_i);
  assign load_y = word_i[15] ? -18'(word_q) : 18'(word_q);

  // Vectoring step
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Angle of step n, atan(2^-n) in units of 2 pi / 65536
  always_comb begin
    case (iteration)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      4'd15: angle = 16'd0;
    endcase
  end

  // Word sequence
  assign stall = has_result && result_valid && !result_take;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_word <= 7'd0;
      work_word <= 7'd0;
      iteration <= 4'd0;
      has_result <= 1'b0;
      x <= 18'sd0;
      y <= 18'sd0;
      z <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (drain_start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          if (!stall) begin
            has_result <= 1'b0;
            if (!has_result || more_words) begin
              state <= ITERATE;
              work_word <= fetch_word;
              fetch_word <= fetch_word + 7'd1;
              iteration <= 4'd0;
              x <= load_x;
              y <= load_y;
              z <= {word_i[15], 15'd0};
            end else begin
              state <= IDLE;
              fetch_word <= 7'd0;
            end
          end
        end
        ITERATE: begin
          iteration <= iteration + 4'd1;
          if (y >= 0) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + angle;
          end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - angle;
          end
          if (iteration == 4'd15) begin
            state <= LOAD;
            has_result <= 1'b1;
          end
        end
      endcase
    end
  end

  // Result register
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_channel <= 5'd0;
      result_tone <= 3'd0;
      result_magnitude <= 16'd0;
      result_phase <= 16'd0;
    end else if (state == LOAD && has_result && !stall) begin
      result_valid <= 1'b1;
      result_channel <= work_word[4:0];
      result_tone <= {work_word[6:5], 1'(TONE_PARITY)};
      result_magnitude <= x[16:1];
      result_phase <= z;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

endmodule
