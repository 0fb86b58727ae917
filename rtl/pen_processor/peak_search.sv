// Peak search, interpolation and report assembly of one slot.
// We read bank words 0 to 63 (columns) and then 64 to 127 (rows) once, and
// two trackers follow the tip and ring maxima with their neighbours. After
// each axis one shared divider interpolates both peaks. Then the data tone's
// phase at the tip column steps the packet decoder and the report is pushed.

module peak_search (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        search_start,
  input  logic        search_bank,
  input  logic [15:0] search_slot,
  input  logic        search_timeout,
  input  logic [10:0] search_line,
  input  logic [15:0] threshold,
  output logic        search_busy,

  input  logic        reserved,
  output logic        read_request,
  output logic        read_bank,
  output logic [7:0]  read_address,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,

  output logic        phase_step,
  output logic        tip_valid,
  output logic [15:0] phase,
  input  logic        packet_good,
  input  logic        packet_crc_error,
  input  logic [11:0] pen_pressure,
  input  logic [3:0]  pen_buttons,

  output logic        report_push,
  output logic [63:0] report_word0,
  output logic [63:0] report_word1,

  output logic [11:0] tip_x,
  output logic [11:0] tip_y,
  output logic [11:0] ring_x,
  output logic [11:0] ring_y,
  output logic [4:0]  last_flags
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    INTERPOLATE,
    PHASE,
    DECODE,
    REPORT
  } state_t;

  localparam logic [7:0] PHASE_WORDS = 8'd192;

  state_t state;

  logic        axis;
  logic        ring_turn;
  logic        launch;
  logic [6:0]  issue_count;
  logic        phase_issued;
  logic [2:0]  data_stage;
  logic [5:0]  data_index;
  logic        data_valid;
  logic [63:0] data;
  logic        sample;

  logic        bank;
  logic [15:0] slot;
  logic [10:0] line;
  logic        timeout;
  logic [15:0] limit;

  logic [5:0]  tip_index;
  logic [15:0] tip_peak;
  logic [15:0] tip_left;
  logic [15:0] tip_right;
  logic [5:0]  ring_index;
  logic [15:0] ring_peak;
  logic [15:0] ring_left;
  logic [15:0] ring_right;

  logic        interpolated;
  logic [11:0] interpolated_position;

  logic [3:0][11:0] position;
  logic [5:0]  tip_column;
  logic [15:0] tip_column_peak;
  logic        tip_column_over;
  logic        ring_column_over;
  logic        ring_valid;
  logic [7:0]  tilt_x;
  logic [7:0]  tilt_y;

  function automatic logic [7:0] tilt_of(input logic [11:0] tip, input logic [11:0] ring);
    logic signed [12:0] difference;
    logic signed [10:0] quarter;
    difference = {1'b0, ring} - {1'b0, tip};
    quarter = 11'(difference >>> 2);
    if (quarter > 11'sd127) begin
      tilt_of = 8'sd127;
    end else if (quarter < -11'sd128) begin
      tilt_of = -8'sd128;
    end else begin
      tilt_of = quarter[7:0];
    end
  endfunction

  // Bank reads
  assign read_request = !reserved && (state == READ && !issue_count[6] || state == PHASE && !phase_issued);
  assign read_bank = bank;
  assign read_address = state == PHASE ? PHASE_WORDS + 8'(tip_column[5:2]) : {1'b0, axis, issue_count[5:0]};

  assign data_valid = data_stage[2];
  assign data = bank ? bank1_data : bank0_data;
  assign sample = data_valid && state == READ;
  assign phase = data[16*tip_column[1:0] +: 16];
  assign phase_step = data_valid && state == PHASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stage <= '0;
      data_index <= '0;
    end else begin
      data_stage <= {data_stage[1:0], read_request};
      data_index <= data_index + 6'(sample);
    end
  end

  // Maxima of the tip and ring tones
  peak_tracker u_tip (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (sample),
    .first      (data_index == '0),
    .index      (data_index),
    .value      (data[15:0]),
    .peak_index (tip_index),
    .peak       (tip_peak),
    .left       (tip_left),
    .right      (tip_right)
  );

  peak_tracker u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (sample),
    .first      (data_index == '0),
    .index      (data_index),
    .value      (data[31:16]),
    .peak_index (ring_index),
    .peak       (ring_peak),
    .left       (ring_left),
    .right      (ring_right)
  );

  // Interpolation, tip first
  peak_interpolator u_interpolator (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (launch),
    .index    (ring_turn ? ring_index : tip_index),
    .left     (ring_turn ? ring_left : tip_left),
    .peak     (ring_turn ? ring_peak : tip_peak),
    .right    (ring_turn ? ring_right : tip_right),
    .done     (interpolated),
    .position (interpolated_position)
  );

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
      ring_turn <= 1'b0;
      launch <= 1'b0;
      issue_count <= '0;
      phase_issued <= 1'b0;
      bank <= 1'b0;
      slot <= '0;
      line <= '0;
      timeout <= 1'b0;
      limit <= '0;
      position <= '0;
      tip_column <= '0;
      tip_column_peak <= '0;
      tip_column_over <= 1'b0;
      ring_column_over <= 1'b0;
      tip_valid <= 1'b0;
      ring_valid <= 1'b0;
      tilt_x <= '0;
      tilt_y <= '0;
    end else begin
      launch <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start) begin
            bank <= search_bank;
            slot <= search_slot;
            line <= search_line;
            timeout <= search_timeout;
            limit <= threshold;
            axis <= 1'b0;
            issue_count <= '0;
            state <= READ;
          end
        end

        READ: begin
          issue_count <= issue_count + 7'(read_request);
          if (sample && data_index == '1) begin
            ring_turn <= 1'b0;
            launch <= 1'b1;
            state <= INTERPOLATE;
          end
        end

        INTERPOLATE: begin
          if (interpolated) begin
            position[{axis, ring_turn}] <= interpolated_position;
            if (!ring_turn) begin
              ring_turn <= 1'b1;
              launch <= 1'b1;
            end else if (!axis) begin
              tip_column <= tip_index;
              tip_column_peak <= tip_peak;
              tip_column_over <= tip_peak > limit;
              ring_column_over <= ring_peak > limit;
              axis <= 1'b1;
              issue_count <= '0;
              state <= READ;
            end else begin
              tip_valid <= tip_column_over && tip_peak > limit;
              ring_valid <= ring_column_over && ring_peak > limit;
              phase_issued <= 1'b0;
              state <= PHASE;
            end
          end
        end

        PHASE: begin
          phase_issued <= phase_issued || read_request;
          if (phase_step) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          tilt_x <= tip_valid && ring_valid ? tilt_of(position[0], position[1]) : '0;
          tilt_y <= tip_valid && ring_valid ? tilt_of(position[2], position[3]) : '0;
          state <= REPORT;
        end

        // REPORT
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign search_busy = state != IDLE || search_start;

  // Report
  assign report_push = state == REPORT;
  assign report_word0 = {position[0], position[2], position[1], position[3], tip_column_peak};
  // The decoder's result pulses come exactly in this cycle, the second after
  // its step, so word 1 takes them directly.
  assign report_word1 = {tilt_x, tilt_y, pen_pressure, pen_buttons, slot,
                         tip_valid, ring_valid, packet_good, packet_crc_error, timeout, line};

  // Values of the last report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_x <= '0;
      tip_y <= '0;
      ring_x <= '0;
      ring_y <= '0;
      last_flags <= '0;
    end else if (report_push) begin
      tip_x <= position[0];
      tip_y <= position[2];
      ring_x <= position[1];
      ring_y <= position[3];
      last_flags <= report_word1[15:11];
    end
  end

`ifndef SYNTHESIS
  // Checked only once the core reset has reached this unit
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(search_start && state != IDLE))
        else $error("peak_search: search started while busy");
    end
  end
`endif

endmodule
