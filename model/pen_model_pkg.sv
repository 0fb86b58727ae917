// Bit-exact reference model of the pen signal path, for the testbench

// The functions take whole words and use only some of their bits, so we keep
// the unused-signal lint quiet here.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
package pen_model_pkg;

  // Sizes
`ifdef PEN_NUM_TONES
  localparam int NUM_TONES = `PEN_NUM_TONES;
`else
  localparam int NUM_TONES = 4;
`endif
  localparam int NUM_CHANNELS = 128;
  localparam int AXIS_CHANNELS = 64;
  localparam int BANK_WORDS = 256;

  // Tone roles
  localparam int TONE_TIP = 0;
  localparam int TONE_RING = 1;
  localparam int TONE_DATA = 2;
  localparam int TONE_NOISE = 3;

  // Packet format
  localparam logic [7:0] PACKET_SYNC = 8'hA5;
  localparam int PACKET_BITS = 40;

  // CORDIC angles, round(atan(2^-n) * 65536 / (2 pi))
  localparam logic [15:0] CORDIC_ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // Types
  typedef logic [15:0] axis_t [AXIS_CHANNELS];                // m[0..63] of one axis
  typedef logic [15:0] profile_t [NUM_CHANNELS][NUM_TONES];   // m[channel][tone] after baseline
  typedef logic [15:0] channel_phase_t [NUM_CHANNELS];        // data tone phase per channel
  typedef logic [63:0] bank_t [BANK_WORDS];                   // image of one 256x64 SRAM

  // CORDIC output
  typedef struct packed {
    logic [15:0] magnitude;
    logic [15:0] phase;
  } polar_t;

  // Peak of one axis, with its neighbours a and c and the interpolated position
  typedef struct packed {
    logic [5:0] index;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic signed [6:0] offset;
    logic [11:0] position;
  } peak_t;

  // Decoder state carried from slot to slot
  typedef struct packed {
    logic [39:0] shift_register;
    logic [5:0] bit_count;          // holds at 40
    logic previous_valid;           // the previous slot had a valid tip
    logic [15:0] previous_phase;
    logic [11:0] pressure;          // last good packet
    logic [3:0] buttons;
  } decoder_state_t;

  // One decoder step, with the state after the slot
  typedef struct packed {
    decoder_state_t state;
    logic bit_shifted;
    logic bit_value;
    logic packet_good;
    logic crc_error;
  } decoder_step_t;

  // Everything a slot contributes to its report
  typedef struct packed {
    logic [11:0] tip_x;
    logic [11:0] tip_y;
    logic [11:0] ring_x;
    logic [11:0] ring_y;
    logic [15:0] tip_magnitude;     // tip column peak b
    logic tip_valid;
    logic ring_valid;
    logic signed [7:0] tilt_x;
    logic signed [7:0] tilt_y;
    logic [15:0] data_phase;        // data tone phase at the tip column peak
    decoder_step_t decoder;
  } slot_result_t;

  // Report pair, word 0 in [0], word 1 (rpt_last) in [1]
  typedef logic [1:0][63:0] report_t;

  // Quarter-wave table entry Q[i], i = 0..63.
  // Rounds half away from zero. No entry sits near a tie: the closest is
  // Q[29] = 338.4945, 0.0055 away from .5, so $sin precision cannot flip one.
  function automatic logic [8:0] sine_quarter(int i);
    real value;
    value = 511.0 * $sin((real'(i) + 0.5) * 3.14159265358979323846 / 128.0);
    return 9'($rtoi($floor(value + 0.5)));
  endfunction

  // Table sine S(p), -511..511
  function automatic logic signed [9:0] ref_sin(logic [7:0] p);
    logic [1:0] quadrant;
    logic [5:0] i;
    int value;
    quadrant = p[7:6];
    i = p[5:0];
    case (quadrant)
      2'd0: value = int'(sine_quarter(int'(i)));
      2'd1: value = int'(sine_quarter(63 - int'(i)));
      2'd2: value = -int'(sine_quarter(int'(i)));
      default: value = -int'(sine_quarter(63 - int'(i)));
    endcase
    return 10'(value);
  endfunction

  // Table cosine C(p) = S(p + 64)
  function automatic logic signed [9:0] ref_cos(logic [7:0] p);
    return ref_sin(p + 8'd64);
  endfunction

  // Table index from a 16-bit phase
  function automatic logic [7:0] phase_index(logic [15:0] phase);
    return phase[15:8];
  endfunction

  // Reference phase of a tone, edges counted from e0
  function automatic logic [15:0] reference_phase(longint unsigned edges_since_e0, logic [15:0] tone_inc);
    logic [15:0] edges_low;
    edges_low = edges_since_e0[15:0];
    return 16'(32'(edges_low) * 32'(tone_inc));
  endfunction

  // Gain trim, t = (x * G) >>> 7
  function automatic logic signed [14:0] trim(logic signed [13:0] sample, logic [7:0] gain);
    int product;
    product = int'(sample) * int'(gain);
    return 15'(product >>> 7);
  endfunction

  // In-phase product, (t * C(p)) >>> 12
  function automatic logic signed [11:0] mix_i(logic signed [14:0] t, logic [7:0] p);
    int product;
    product = int'(t) * int'(ref_cos(p));
    return 12'(product >>> 12);
  endfunction

  // Quadrature product, (-(t * S(p))) >>> 12
  function automatic logic signed [11:0] mix_q(logic signed [14:0] t, logic [7:0] p);
    int product;
    product = -(int'(t) * int'(ref_sin(p)));
    return 12'(product >>> 12);
  endfunction

  // Limit to -32768..32767
  function automatic logic signed [15:0] sat16(int value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  // Accumulator update, first sample of the slot starts from zero
  function automatic logic signed [15:0] accumulate(logic signed [15:0] acc, logic signed [11:0] mix, logic first);
    int base;
    base = first ? 0 : int'(acc);
    return sat16(base + int'(mix));
  endfunction

  // Magnitude and phase by 16 vectoring iterations on 18-bit x and y
  function automatic polar_t cordic(logic signed [15:0] i_value, logic signed [15:0] q_value);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    logic [15:0] z;
    polar_t result;

    x = 18'(i_value);
    y = 18'(q_value);
    z = 16'd0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'd32768;
    end

    for (int n = 0; n < 16; n++) begin
      if (y >= 0) begin
        x_next = x + (y >>> n);
        y_next = y - (x >>> n);
        z = z + CORDIC_ANGLE[n];
      end else begin
        x_next = x - (y >>> n);
        y_next = y + (x >>> n);
        z = z - CORDIC_ANGLE[n];
      end
      x = x_next;
      y = y_next;
    end

    result.magnitude = 16'(x >>> 1);
    result.phase = z;
    return result;
  endfunction

  // Whether every CORDIC step of (I, Q) stays inside 18 bits
  function automatic logic cordic_fits_18(logic signed [15:0] i_value, logic signed [15:0] q_value);
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    logic fits;

    x = longint'(i_value);
    y = longint'(q_value);
    if (x < 0) begin
      x = -x;
      y = -y;
    end
    fits = (x < 131072) && (y >= -131072) && (y < 131072);

    for (int n = 0; n < 16; n++) begin
      if (y >= 0) begin
        x_next = x + (y >>> n);
        y_next = y - (x >>> n);
      end else begin
        x_next = x - (y >>> n);
        y_next = y + (x >>> n);
      end
      x = x_next;
      y = y_next;
      if (x < -131072 || x > 131071 || y < -131072 || y > 131071)
        fits = 1'b0;
    end
    return fits;
  endfunction

  // Baseline subtraction, m = magnitude - F or 0
  function automatic logic [15:0] baseline(logic [15:0] magnitude, logic [15:0] noise_floor);
    return (magnitude > noise_floor) ? magnitude - noise_floor : 16'd0;
  endfunction

  // Peak and interpolated position of one axis
  function automatic peak_t peak_axis(axis_t m);
    peak_t peak;
    int index;
    int a;
    int b;
    int c;
    int numerator;
    int denominator;
    int offset;
    int position;

    index = 0;
    for (int k = 1; k < AXIS_CHANNELS; k++)
      if (m[k] > m[index])
        index = k;

    b = int'(m[index]);
    a = (index == 0) ? 0 : int'(m[index - 1]);
    c = (index == AXIS_CHANNELS - 1) ? 0 : int'(m[index + 1]);

    // SystemVerilog integer division truncates towards zero, as required
    numerator = 32 * (c - a);
    denominator = 2 * b - a - c;
    offset = (denominator == 0) ? 0 : numerator / denominator;

    position = index * 64 + offset;

    peak.index = 6'(index);
    peak.a = 16'(a);
    peak.b = 16'(b);
    peak.c = 16'(c);
    peak.offset = 7'(offset);
    peak.position = 12'(position);
    return peak;
  endfunction

  // Limit to -128..127
  function automatic logic signed [7:0] sat8(int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return -8'sd128;
    return 8'(value);
  endfunction

  // Tilt along one axis, in 1/16 pitch
  function automatic logic signed [7:0] tilt(logic [11:0] tip_position, logic [11:0] ring_position);
    return sat8((int'(ring_position) - int'(tip_position)) >>> 2);
  endfunction

  // CRC-16/CCITT-FALSE, one byte into a running CRC
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int k = 7; k >= 0; k--) begin
      if (value[15] ^ data[k])
        value = {value[14:0], 1'b0} ^ 16'h1021;
      else
        value = {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // CRC of the packet payload {pressure, buttons}
  function automatic logic [15:0] crc16(logic [15:0] payload);
    return crc16_byte(crc16_byte(16'hFFFF, payload[15:8]), payload[7:0]);
  endfunction

  // Standard check value, CRC of "123456789" is 0x29B1
  function automatic logic crc16_check();
    string text;
    logic [15:0] crc;
    text = "123456789";
    crc = 16'hFFFF;
    for (int k = 0; k < text.len(); k++)
      crc = crc16_byte(crc, text[k]);
    return crc == 16'h29B1;
  endfunction

  // Decoder state after reset
  function automatic decoder_state_t decoder_reset();
    return '0;
  endfunction

  // Packet decoder, one step per slot
  function automatic decoder_step_t decoder_step(decoder_state_t state, logic tip_valid, logic [15:0] phase);
    decoder_step_t step;
    logic [15:0] difference;
    logic [15:0] turned;
    logic [7:0] sync;
    logic [15:0] payload;
    logic [15:0] crc;

    step = '0;
    step.state = state;

    if (!tip_valid) begin
      step.state.shift_register = '0;
      step.state.bit_count = '0;
      step.state.previous_valid = 1'b0;
      step.state.previous_phase = '0;
      return step;
    end

    // Bit from the phase step, 1 when it is nearer half a turn than none
    if (state.previous_valid) begin
      difference = phase - state.previous_phase;
      turned = difference + 16'd16384;
      step.bit_shifted = 1'b1;
      step.bit_value = turned[15];
      step.state.shift_register = {state.shift_register[38:0], step.bit_value};
      if (state.bit_count < 6'(PACKET_BITS))
        step.state.bit_count = state.bit_count + 6'd1;
    end
    step.state.previous_valid = 1'b1;
    step.state.previous_phase = phase;

    // Frame check
    if (step.bit_shifted && step.state.bit_count >= 6'(PACKET_BITS)) begin
      sync = step.state.shift_register[39:32];
      payload = step.state.shift_register[31:16];
      crc = step.state.shift_register[15:0];
      if (sync == PACKET_SYNC) begin
        if (crc == crc16(payload)) begin
          step.packet_good = 1'b1;
          step.state.pressure = payload[15:4];
          step.state.buttons = payload[3:0];
        end else begin
          step.crc_error = 1'b1;
        end
        step.state.shift_register = '0;
        step.state.bit_count = '0;
      end
    end

    return step;
  endfunction

  // Peaks, validity, tilt and packet decoding of one slot
  function automatic slot_result_t slot_result(profile_t m, channel_phase_t data_phase, logic [15:0] threshold,
                                               decoder_state_t decoder);
    slot_result_t result;
    axis_t tip_columns;
    axis_t tip_rows;
    axis_t ring_columns;
    axis_t ring_rows;
    peak_t tip_column_peak;
    peak_t tip_row_peak;
    peak_t ring_column_peak;
    peak_t ring_row_peak;

    for (int k = 0; k < AXIS_CHANNELS; k++) begin
      tip_columns[k] = m[k][TONE_TIP];
      tip_rows[k] = m[AXIS_CHANNELS + k][TONE_TIP];
      ring_columns[k] = m[k][TONE_RING];
      ring_rows[k] = m[AXIS_CHANNELS + k][TONE_RING];
    end
    tip_column_peak = peak_axis(tip_columns);
    tip_row_peak = peak_axis(tip_rows);
    ring_column_peak = peak_axis(ring_columns);
    ring_row_peak = peak_axis(ring_rows);

    result = '0;
    result.tip_x = tip_column_peak.position;
    result.tip_y = tip_row_peak.position;
    result.ring_x = ring_column_peak.position;
    result.ring_y = ring_row_peak.position;
    result.tip_magnitude = tip_column_peak.b;
    result.tip_valid = (tip_column_peak.b > threshold) && (tip_row_peak.b > threshold);
    result.ring_valid = (ring_column_peak.b > threshold) && (ring_row_peak.b > threshold);

    if (result.tip_valid && result.ring_valid) begin
      result.tilt_x = tilt(result.tip_x, result.ring_x);
      result.tilt_y = tilt(result.tip_y, result.ring_y);
    end

    result.data_phase = data_phase[{1'b0, tip_column_peak.index}];
    result.decoder = decoder_step(decoder, result.tip_valid, result.data_phase);
    return result;
  endfunction

  // The two report words of a slot
  function automatic report_t report_words(slot_result_t result, logic [15:0] slot_number, logic [10:0] line,
                                           logic timeout);
    report_t words;
    words[0] = {result.tip_x, result.tip_y, result.ring_x, result.ring_y, result.tip_magnitude};
    words[1] = {result.tilt_x, result.tilt_y,
                result.decoder.state.pressure, result.decoder.state.buttons,
                slot_number,
                result.tip_valid, result.ring_valid,
                result.decoder.packet_good, result.decoder.crc_error, timeout,
                line};
    return words;
  endfunction

  // Slot bank and noise floor word of a magnitude
  function automatic int bank_word_of(int channel, int tone);
    return (tone < 4) ? channel : 128 + channel / 2;
  endfunction

  // 16-bit field of a magnitude within its word
  function automatic int bank_field_of(int channel, int tone);
    return (tone < 4) ? tone : 2 * (channel % 2) + tone - 4;
  endfunction

  // Slot bank word of a data tone phase
  function automatic int phase_word_of(int channel);
    return 192 + channel / 4;
  endfunction

  // 16-bit field of a data tone phase within its word
  function automatic int phase_field_of(int channel);
    return channel % 4;
  endfunction

  // Slot bank after a slot's write, fields the slot does not write are kept
  function automatic void bank_write(inout bank_t bank, input profile_t m, input channel_phase_t data_phase);
    int word;
    int field;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int tone = 0; tone < NUM_TONES; tone++) begin
        word = bank_word_of(channel, tone);
        field = bank_field_of(channel, tone);
        bank[word][16 * field +: 16] = m[channel][tone];
      end
      word = phase_word_of(channel);
      field = phase_field_of(channel);
      bank[word][16 * field +: 16] = data_phase[channel];
    end
  endfunction

  // Accumulator SRAM address {buffer, tone pair, channel}, tone pair = tone / 2
  function automatic logic [7:0] accumulator_address(logic buffer, int tone, int channel);
    return {buffer, 2'(tone / 2), 5'(channel)};
  endfunction

  // One self-test check, 1 on failure
  function automatic int self_test_check(logic passed, string name);
    if (passed)
      return 0;
    $display("pen_model_pkg self-test FAILED: %s", name);
    return 1;
  endfunction

  // Self-test, returns the number of failures
  function automatic int model_self_test();
    int failures;
    real exact;
    logic symmetric;
    logic table_fault;
    logic fits;
    axis_t m;
    peak_t peak;
    polar_t polar;
    decoder_state_t state;
    decoder_step_t step;
    logic [39:0] packet;
    logic [15:0] phase;
    logic good_seen_early;
    slot_result_t result;
    report_t words;
    bank_t bank;
    profile_t profile;
    channel_phase_t phases;

    failures = 0;

    // CRC
    failures += self_test_check(crc16_check(), "crc16 check value 0x29B1");

    // Quarter-wave table
    failures += self_test_check(sine_quarter(0) == 9'd6, "Q[0] = 6");
    failures += self_test_check(sine_quarter(29) == 9'd338, "Q[29] = 338");
    failures += self_test_check(sine_quarter(63) == 9'd511, "Q[63] = 511");
    table_fault = 1'b0;
    for (int i = 0; i < 64; i++) begin
      exact = 511.0 * $sin((real'(i) + 0.5) * 3.14159265358979323846 / 128.0);
      if (exact - $floor(exact) > 0.499 && exact - $floor(exact) < 0.501)
        table_fault = 1'b1;
      if (i > 0 && sine_quarter(i) < sine_quarter(i - 1))
        table_fault = 1'b1;
    end
    failures += self_test_check(!table_fault, "Q not falling and clear of ties");

    // Table symmetry
    symmetric = 1'b1;
    for (int p = 0; p < 256; p++) begin
      if (ref_sin(8'(p)) != -ref_sin(8'(p + 128)))
        symmetric = 1'b0;
      if (ref_sin(8'(p)) != ref_sin(8'(127 - p)))
        symmetric = 1'b0;
      if (ref_cos(8'(p)) != ref_sin(8'(p + 64)))
        symmetric = 1'b0;
      if (ref_cos(8'(p)) != ref_cos(8'(255 - p)))
        symmetric = 1'b0;
    end
    failures += self_test_check(symmetric, "table symmetry");
    failures += self_test_check(ref_sin(8'd64) == 10'sd511 && ref_sin(8'd192) == -10'sd511, "S peaks");
    failures += self_test_check(ref_cos(8'd0) == 10'sd511 && ref_cos(8'd128) == -10'sd511, "C peaks");
    failures += self_test_check(phase_index(16'hABCD) == 8'hAB, "phase index");

    // CORDIC angles against atan
    for (int n = 0; n < 16; n++) begin
      exact = $atan(2.0 ** (-n)) * 65536.0 / (2.0 * 3.14159265358979323846);
      failures += self_test_check(int'(CORDIC_ANGLE[n]) == $rtoi($floor(exact + 0.5)), $sformatf("A[%0d]", n));
    end

    // Reference phase
    failures += self_test_check(reference_phase(0, 16'h1234) == 16'h0000, "phase at e0");
    failures += self_test_check(reference_phase(3, 16'h4000) == 16'hC000, "phase 3 x 0x4000");
    failures += self_test_check(reference_phase(65537, 16'd3) == 16'd3, "phase wraps");

    // 100000000001 mod 65536 = 59393, 59393 x 7 mod 65536 = 22535
    failures += self_test_check(reference_phase(64'd100_000_000_001, 16'd7) == 16'd22535, "phase far from e0");

    // Gain trim, with floor rounding on negative products
    failures += self_test_check(trim(14'sd8191, 8'd128) == 15'sd8191, "trim unity");
    failures += self_test_check(trim(-14'sd8192, 8'd255) == -15'sd16320, "trim most negative");
    failures += self_test_check(trim(14'sd8191, 8'd255) == 15'sd16318, "trim most positive");
    failures += self_test_check(trim(-14'sd1, 8'd1) == -15'sd1, "trim rounds down");
    failures += self_test_check(trim(14'sd1, 8'd127) == 15'sd0, "trim small");

    // Mixer extremes: -16320 x 511 = -8339520, / 4096 = -2036.02, floor -2037
    failures += self_test_check(mix_i(-15'sd16320, 8'd0) == -12'sd2037, "mix_i most negative");
    failures += self_test_check(mix_i(-15'sd16320, 8'd128) == 12'sd2036, "mix_i most positive");
    failures += self_test_check(mix_q(15'sd16318, 8'd64) == -12'sd2036, "mix_q of +S");
    failures += self_test_check(mix_q(-15'sd16320, 8'd192) == -12'sd2037, "mix_q most negative");
    failures += self_test_check(mix_q(-15'sd100, 8'd0) == 12'sd0, "mix_q at S = 6");

    // Accumulator
    failures += self_test_check(accumulate(16'sd1234, 12'sd5, 1'b1) == 16'sd5, "first sample");
    failures += self_test_check(accumulate(16'sd32000, 12'sd2000, 1'b0) == 16'sd32767, "saturate high");
    failures += self_test_check(accumulate(-16'sd32768, -12'sd5, 1'b0) == -16'sd32768, "saturate low");
    failures += self_test_check(accumulate(16'sd32767, -12'sd7, 1'b0) == 16'sd32760, "back from the limit");

    // CORDIC, I = 1000, Q = 0, traced by hand.
    //   n   x     y     z
    //   0   1000 -1000  8192
    //   1   1500 -500   3356
    //   2   1625 -125   801
    //   3   1641  78   -496
    //   4   1645 -24    155
    //   5   1646  27   -171
    //   6   1646  2    -8
    //   7   1646 -10    73
    //   8   1647 -4     32
    //   9   1648 -1     12
    //   10  1649  0     2
    //   11..15 y stays 0, z adds 5 + 3 + 1 + 1 + 0
    // magnitude 1649 >> 1 = 824, phase 12
    polar = cordic(16'sd1000, 16'sd0);
    failures += self_test_check(polar.magnitude == 16'd824 && polar.phase == 16'd12, "cordic (1000, 0)");

    // I < 0 takes the same path from z = 32768
    polar = cordic(-16'sd1000, 16'sd0);
    failures += self_test_check(polar.magnitude == 16'd824 && polar.phase == 16'd32780, "cordic (-1000, 0)");

    // Zero vector turns positive every step, z = sum of A = 18182
    polar = cordic(16'sd0, 16'sd0);
    failures += self_test_check(polar.magnitude == 16'd0 && polar.phase == 16'd18182, "cordic (0, 0)");

    // Quarter turn, x 1000 1500 1625 1640 1645 1645 1646 1647, then 1647
    polar = cordic(16'sd0, 16'sd1000);
    failures += self_test_check(polar.magnitude == 16'd823 && polar.phase == 16'd16392, "cordic (0, 1000)");

    // 3-4-5 triangle, 0.8234 x 5000 = 4117, angle -53.13 degrees = 55864
    polar = cordic(16'sd3000, -16'sd4000);
    failures += self_test_check(polar.magnitude == 16'd4118 && polar.phase == 16'd55864, "cordic (3000, -4000)");

    // Largest vector, 0.8234 x 32768 x sqrt(2) = 38158
    polar = cordic(-16'sd32768, -16'sd32768);
    failures += self_test_check(polar.magnitude == 16'd38156 && polar.phase == 16'd40958, "cordic (-32768, -32768)");

    // 18-bit range
    fits = 1'b1;
    for (int i = -32768; i < 32768; i += 509)
      for (int q = -32768; q < 32768; q += 509)
        fits &= cordic_fits_18(16'(i), 16'(q));
    for (int corner = 0; corner < 16; corner++)
      fits &= cordic_fits_18(corner[0] ? 16'sd32767 : -16'sd32768, corner[1] ? 16'sd32767 : -16'sd32768)
            & cordic_fits_18(corner[2] ? 16'sd32767 : -16'sd32768, corner[3] ? 16'sd1 : -16'sd1);
    failures += self_test_check(fits, "cordic inside 18 bits");

    // Baseline
    failures += self_test_check(baseline(16'd500, 16'd120) == 16'd380, "baseline above floor");
    failures += self_test_check(baseline(16'd120, 16'd120) == 16'd0, "baseline at floor");
    failures += self_test_check(baseline(16'd100, 16'd120) == 16'd0, "baseline below floor");

    // Peak, a = 50, b = 200, c = 100: 1600 / 250 = 6.4, offset 6, position 646
    m = '{default: 16'd0};
    m[9] = 16'd50;
    m[10] = 16'd200;
    m[11] = 16'd100;
    peak = peak_axis(m);
    failures += self_test_check(peak.index == 6'd10 && peak.offset == 7'sd6 && peak.position == 12'd646, "peak +6.4");

    // Mirrored: -1600 / 250 = -6.4 truncates to -6, position 634
    m[9] = 16'd100;
    m[11] = 16'd50;
    peak = peak_axis(m);
    failures += self_test_check(peak.offset == -7'sd6 && peak.position == 12'd634, "peak -6.4");

    // a = 100, b = 200, c = 180: 2560 / 120 = 21.3, position 1280 + 21 = 1301
    m = '{default: 16'd0};
    m[19] = 16'd100;
    m[20] = 16'd200;
    m[21] = 16'd180;
    peak = peak_axis(m);
    failures += self_test_check(peak.offset == 7'sd21 && peak.position == 12'd1301, "peak towards the larger neighbour");

    // Equal peaks take the lower index
    m = '{default: 16'd0};
    m[5] = 16'd300;
    m[20] = 16'd300;
    peak = peak_axis(m);
    failures += self_test_check(peak.index == 6'd5 && peak.position == 12'd320, "peak tie");

    // Edge at 0: a = 0, c = 80, 2560 / 120 = 21.3, offset 21, position 21
    m = '{default: 16'd0};
    m[0] = 16'd100;
    m[1] = 16'd80;
    peak = peak_axis(m);
    failures += self_test_check(peak.offset == 7'sd21 && peak.position == 12'd21, "peak at 0");

    // Edge at 63: a = 80, c = 0, offset -21, position 4032 - 21 = 4011
    m = '{default: 16'd0};
    m[63] = 16'd100;
    m[62] = 16'd80;
    peak = peak_axis(m);
    failures += self_test_check(peak.index == 6'd63 && peak.offset == -7'sd21 && peak.position == 12'd4011, "peak at 63");

    // Single channel: den = 2b, offset 0; all zero: den = 0, offset 0
    m = '{default: 16'd0};
    m[40] = 16'd7;
    peak = peak_axis(m);
    failures += self_test_check(peak.offset == 7'sd0 && peak.position == 12'd2560, "peak alone");
    m = '{default: 16'd0};
    peak = peak_axis(m);
    failures += self_test_check(peak.index == 6'd0 && peak.b == 16'd0 && peak.position == 12'd0, "peak all zero");

    // Widest offsets: c = b gives 32, and a just under b gives -31
    m = '{default: 16'd0};
    m[31] = 16'd900;
    m[32] = 16'd900;
    peak = peak_axis(m);
    failures += self_test_check(peak.index == 6'd31 && peak.offset == 7'sd32 && peak.position == 12'd2016, "peak at +32");
    m = '{default: 16'd0};
    m[30] = 16'd900;
    m[31] = 16'd901;
    peak = peak_axis(m);
    failures += self_test_check(peak.offset == -7'sd31 && peak.position == 12'd1953, "peak near -32");

    // Tilt
    failures += self_test_check(tilt(12'd1000, 12'd1500) == 8'sd125, "tilt +125");
    failures += self_test_check(tilt(12'd1000, 12'd997) == -8'sd1, "tilt rounds down");
    failures += self_test_check(tilt(12'd1000, 12'd0) == -8'sd128, "tilt limited low");
    failures += self_test_check(tilt(12'd0, 12'd4095) == 8'sd127, "tilt limited high");

    // Decoder bit decision, half a turn +- a quarter is 1
    state = decoder_reset();
    step = decoder_step(state, 1'b1, 16'd0);
    failures += self_test_check(!step.bit_shifted, "first valid slot gives no bit");
    state = step.state;
    step = decoder_step(state, 1'b1, 16'd16384);
    failures += self_test_check(step.bit_shifted && step.bit_value, "d = 16384 gives 1");
    step = decoder_step(state, 1'b1, 16'd16383);
    failures += self_test_check(step.bit_shifted && !step.bit_value, "d = 16383 gives 0");
    step = decoder_step(state, 1'b1, 16'd49151);
    failures += self_test_check(step.bit_value, "d = 49151 gives 1");
    step = decoder_step(state, 1'b1, 16'd49152);
    failures += self_test_check(!step.bit_value, "d = 49152 gives 0");
    step = decoder_step(state, 1'b0, 16'd5);
    failures += self_test_check(!step.bit_shifted && step.state == decoder_reset(), "no tip clears");

    // Good packet: sync 0xA5, pressure 0x123, buttons 0x5, CRC-16 of 0x1235 is 0x1EE8
    packet = {8'hA5, 12'h123, 4'h5, 16'h1EE8};
    failures += self_test_check(crc16(16'h1235) == 16'h1EE8, "crc16 of 0x1235");
    state = decoder_reset();
    phase = 16'd1000;
    state = decoder_step(state, 1'b1, phase).state;
    good_seen_early = 1'b0;
    for (int k = 39; k >= 0; k--) begin
      phase = phase + (packet[k] ? 16'd32768 : 16'd0) + 16'd300;
      step = decoder_step(state, 1'b1, phase);
      if (k > 0 && (step.packet_good || step.crc_error))
        good_seen_early = 1'b1;
      state = step.state;
    end
    failures += self_test_check(!good_seen_early, "no packet before 40 bits");
    failures += self_test_check(step.packet_good && !step.crc_error, "good packet");
    failures += self_test_check(state.pressure == 12'h123 && state.buttons == 4'h5, "pressure and buttons");
    failures += self_test_check(state.bit_count == 6'd0 && state.shift_register == 40'd0, "cleared after packet");

    // Same packet with one CRC bit flipped, pressure and buttons stay
    packet[0] = ~packet[0];
    for (int k = 39; k >= 0; k--) begin
      phase = phase + (packet[k] ? 16'd32768 : 16'd0) - 16'd200;
      step = decoder_step(state, 1'b1, phase);
      state = step.state;
    end
    failures += self_test_check(step.crc_error && !step.packet_good, "crc error");
    failures += self_test_check(state.pressure == 12'h123 && state.buttons == 4'h5, "last good packet kept");

    // Without sync the register keeps sliding, and a packet ends on the 41st bit
    state = decoder_reset();
    state = decoder_step(state, 1'b1, phase).state;
    phase = phase + 16'd32768;
    state = decoder_step(state, 1'b1, phase).state;
    packet = {8'hA5, 12'h0F0, 4'hA, crc16(16'h0F0A)};
    for (int k = 39; k >= 0; k--) begin
      phase = phase + (packet[k] ? 16'd32768 : 16'd0);
      step = decoder_step(state, 1'b1, phase);
      state = step.state;
    end
    failures += self_test_check(step.packet_good && state.pressure == 12'h0F0 && state.buttons == 4'hA, "packet after a stray bit");

    // Report words, fields picked to read off in hex
    result = '0;
    result.tip_x = 12'h123;
    result.tip_y = 12'h456;
    result.ring_x = 12'h789;
    result.ring_y = 12'hABC;
    result.tip_magnitude = 16'hDEF0;
    result.tilt_x = -8'sd2;
    result.tilt_y = 8'sd5;
    result.tip_valid = 1'b1;
    result.decoder.packet_good = 1'b1;
    result.decoder.state.pressure = 12'h123;
    result.decoder.state.buttons = 4'h5;
    words = report_words(result, 16'hBEEF, 11'h3A5, 1'b1);
    failures += self_test_check(words[0] == 64'h1234_5678_9ABC_DEF0, "report word 0");
    failures += self_test_check(words[1] == 64'hFE05_1235_BEEF_ABA5, "report word 1");

    // Bank layout
    failures += self_test_check(bank_word_of(5, 2) == 5 && bank_field_of(5, 2) == 2, "bank tone 2");
    failures += self_test_check(bank_word_of(7, 4) == 131 && bank_field_of(7, 4) == 2, "bank tone 4 odd");
    failures += self_test_check(bank_word_of(6, 5) == 131 && bank_field_of(6, 5) == 1, "bank tone 5 even");
    failures += self_test_check(phase_word_of(127) == 223 && phase_field_of(127) == 3, "bank phase");
    failures += self_test_check(accumulator_address(1'b1, 3, 17) == 8'b1_01_10001, "accumulator address");

    // Bank image, m = 16 ch + tone and phase = 0x8000 + ch over a bank of ones
    bank = '{default: '1};
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int tone = 0; tone < NUM_TONES; tone++)
        profile[channel][tone] = 16'(16 * channel + tone);
      phases[channel] = 16'(32768 + channel);
    end
    bank_write(bank, profile, phases);
    failures += self_test_check(bank[5] == 64'h0053_0052_0051_0050, "bank word 5");
    failures += self_test_check(bank[200] == 64'h8023_8022_8021_8020, "bank word 200");
    failures += self_test_check(bank[224] == '1, "bank word 224 kept");
    if (NUM_TONES == 4)
      failures += self_test_check(bank[130] == '1, "bank word 130 kept");
    if (NUM_TONES == 5)
      failures += self_test_check(bank[130] == 64'hFFFF_0054_FFFF_0044, "bank word 130 tone 4 only");
    if (NUM_TONES == 6)
      failures += self_test_check(bank[130] == 64'h0055_0054_0045_0044, "bank word 130");

    return failures;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
