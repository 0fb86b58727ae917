// Peak search against its mutant with the ring column flag loaded while the
// ring peak of the columns is interpolated rather than when it is done

module peak_search_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic        search_bank,
  input  logic [15:0] search_slot,
  input  logic        search_timeout,
  input  logic [10:0] search_line,
  input  logic [15:0] threshold,
  input  logic        reserved,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic        packet_good,
  input  logic        packet_crc_error,
  input  logic [11:0] pen_pressure,
  input  logic [3:0]  pen_buttons
);

  typedef struct packed {
    logic        search_busy;
    logic        read_request;
    logic        read_bank;
    logic [7:0]  read_address;
    logic        phase_step;
    logic        tip_valid;
    logic [15:0] phase;
    logic        report_push;
    logic [63:0] report_word0;
    logic [63:0] report_word1;
    logic [11:0] tip_x;
    logic [11:0] tip_y;
    logic [11:0] ring_x;
    logic [11:0] ring_y;
    logic [4:0]  last_flags;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  peak_search gold (
    .clk, .rst_n, .search_start, .search_bank, .search_slot, .search_timeout, .search_line, .threshold,
    .search_busy (gold_out.search_busy), .reserved, .read_request (gold_out.read_request),
    .read_bank (gold_out.read_bank), .read_address (gold_out.read_address), .bank0_data, .bank1_data,
    .phase_step (gold_out.phase_step), .tip_valid (gold_out.tip_valid), .phase (gold_out.phase),
    .packet_good, .packet_crc_error, .pen_pressure, .pen_buttons,
    .report_push (gold_out.report_push), .report_word0 (gold_out.report_word0), .report_word1 (gold_out.report_word1),
    .tip_x (gold_out.tip_x), .tip_y (gold_out.tip_y), .ring_x (gold_out.ring_x), .ring_y (gold_out.ring_y),
    .last_flags (gold_out.last_flags)
  );

  peak_search_mutant gate (
    .clk, .rst_n, .search_start, .search_bank, .search_slot, .search_timeout, .search_line, .threshold,
    .search_busy (gate_out.search_busy), .reserved, .read_request (gate_out.read_request),
    .read_bank (gate_out.read_bank), .read_address (gate_out.read_address), .bank0_data, .bank1_data,
    .phase_step (gate_out.phase_step), .tip_valid (gate_out.tip_valid), .phase (gate_out.phase),
    .packet_good, .packet_crc_error, .pen_pressure, .pen_buttons,
    .report_push (gate_out.report_push), .report_word0 (gate_out.report_word0), .report_word1 (gate_out.report_word1),
    .tip_x (gate_out.tip_x), .tip_y (gate_out.tip_y), .ring_x (gate_out.ring_x), .ring_y (gate_out.ring_y),
    .last_flags (gate_out.last_flags)
  );

  // Ring interpolation of the columns
  // State 2 is INTERPOLATE. The frontend cannot reach an enum constant by a
  // hierarchical name.
  logic ring_columns;
  assign ring_columns = gold.state == 3'd2 && gold.ring_turn && !gold.axis;

  always_comb begin
    assert (gold_out == gate_out);

    // Every other register is the same in both
    assert ({gold.state, gold.axis, gold.ring_turn, gold.launch, gold.issue_count, gold.phase_issued,
             gold.data_stage, gold.data_index, gold.bank, gold.slot, gold.line, gold.timeout, gold.limit,
             gold.position, gold.tip_column, gold.tip_column_peak, gold.tip_column_over,
             gold.tip_valid, gold.ring_valid, gold.tilt_x, gold.tilt_y}
            == {gate.state, gate.axis, gate.ring_turn, gate.launch, gate.issue_count, gate.phase_issued,
             gate.data_stage, gate.data_index, gate.bank, gate.slot, gate.line, gate.timeout, gate.limit,
             gate.position, gate.tip_column, gate.tip_column_peak, gate.tip_column_over,
             gate.tip_valid, gate.ring_valid, gate.tilt_x, gate.tilt_y});
    assert ({gold.u_tip.peak_index, gold.u_tip.peak, gold.u_tip.left, gold.u_tip.right, gold.u_tip.previous, gold.u_tip.right_open,
             gold.u_ring.peak_index, gold.u_ring.peak, gold.u_ring.left, gold.u_ring.right, gold.u_ring.previous, gold.u_ring.right_open}
            == {gate.u_tip.peak_index, gate.u_tip.peak, gate.u_tip.left, gate.u_tip.right, gate.u_tip.previous, gate.u_tip.right_open,
             gate.u_ring.peak_index, gate.u_ring.peak, gate.u_ring.left, gate.u_ring.right, gate.u_ring.previous, gate.u_ring.right_open});
    assert ({gold.u_interpolator.busy, gold.u_interpolator.step, gold.u_interpolator.remainder,
             gold.u_interpolator.divisor, gold.u_interpolator.quotient}
            == {gate.u_interpolator.busy, gate.u_interpolator.step, gate.u_interpolator.remainder,
             gate.u_interpolator.divisor, gate.u_interpolator.quotient});

    // The flags differ only in the ring interpolation of the columns, where
    // the mutant has loaded the final value from the launch cycle on. The
    // interpolator is idle in the launch cycle, so it cannot be done there.
    assert (ring_columns || gold.ring_column_over == gate.ring_column_over);
    assert (!ring_columns || gold.launch || gate.ring_column_over == (gold.u_ring.peak > gold.limit));
    assert (!gold.launch || !gold.u_interpolator.busy);
  end

endmodule
