// Profile and report datapath of the pen processor

module profile_unit
  import pen_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // Result links from the partitions' input flops
  input  logic [3:0]       res_valid,
  input  logic [3:0][4:0]  res_channel,
  input  logic [3:0][2:0]  res_tone,
  input  logic [3:0][15:0] res_magnitude,
  input  logic [3:0][15:0] res_phase,
  output logic [3:0]       res_ready,

  // Slot sequencer
  input  logic             slot_bank,
  output logic             writer_idle,
  input  logic             search_start,
  input  logic             search_bank,
  input  logic [15:0]      search_slot,
  input  logic             search_timeout,
  input  logic [10:0]      search_line,
  output logic             search_busy,

  // Register file
  input  logic [15:0]      threshold,
  output logic             report_dropped,
  output logic             packet_good,
  output logic             packet_crc_error,
  output logic [11:0]      tip_x,
  output logic [11:0]      tip_y,
  output logic [11:0]      ring_x,
  output logic [11:0]      ring_y,
  output logic [11:0]      pen_pressure,
  output logic [3:0]       pen_buttons,
  output logic [4:0]       last_flags,

  // SRAM windows
  input  logic             mem_request,
  input  logic             mem_write,
  input  logic [1:0]       mem_select,
  input  logic [7:0]       mem_address,
  input  logic             mem_upper,
  input  logic [31:0]      mem_wdata,
  input  logic [3:0]       mem_wstrb,
  output logic             mem_done,
  output logic [31:0]      mem_rdata,

  // Report stream
  output logic [63:0]      rpt_data,
  output logic             rpt_last,
  output logic             rpt_valid,
  input  logic             rpt_ready
);

  logic [3:0]       head_valid;
  logic [3:0][4:0]  head_channel;
  logic [3:0][2:0]  head_tone;
  logic [3:0][15:0] head_magnitude;
  logic [3:0][15:0] head_phase;
  logic [3:0]       pop;

  logic        reserved;
  logic        reserved_next;
  logic        floor_read;
  logic [7:0]  floor_address;
  logic [63:0] floor_data;
  logic        write_request;
  logic [7:0]  write_address;
  logic [1:0]  write_field;
  logic [15:0] write_value;
  logic        writer_busy;

  logic        read_request;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  logic        phase_step;
  logic        tip_valid;
  logic [15:0] phase;
  logic        report_push;
  logic [63:0] report_word0;
  logic [63:0] report_word1;

  // Result links
  for (genvar g = 0; g < 4; g++) begin : g_link
    link_receiver u_link (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .res_valid      (res_valid[g]),
      .res_channel    (res_channel[g]),
      .res_tone       (res_tone[g]),
      .res_magnitude  (res_magnitude[g]),
      .res_phase      (res_phase[g]),
      .res_ready      (res_ready[g]),
      .head_valid     (head_valid[g]),
      .head_channel   (head_channel[g]),
      .head_tone      (head_tone[g]),
      .head_magnitude (head_magnitude[g]),
      .head_phase     (head_phase[g]),
      .pop            (pop[g])
    );
  end

  // Profiles into the slot bank
  profile_writer u_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_channel   (head_channel),
    .head_tone      (head_tone),
    .head_magnitude (head_magnitude),
    .head_phase     (head_phase),
    .pop            (pop),
    .reserved       (reserved),
    .reserved_next  (reserved_next),
    .floor_read     (floor_read),
    .floor_address  (floor_address),
    .floor_data     (floor_data),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_field    (write_field),
    .write_value    (write_value),
    .busy           (writer_busy)
  );

  // The sequencer may see the last result's drain status in the cycle that
  // the result reaches our inputs, so an arriving result counts as held.
  assign writer_idle = !(|res_valid) && !(|head_valid) && !writer_busy;

  // SRAMs
  slot_memory u_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reserved      (reserved),
    .reserved_next (reserved_next),
    .floor_read    (floor_read),
    .floor_address (floor_address),
    .floor_data    (floor_data),
    .write_request (write_request),
    .write_bank    (slot_bank),
    .write_address (write_address),
    .write_field   (write_field),
    .write_value   (write_value),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .mem_request   (mem_request),
    .mem_write     (mem_write),
    .mem_select    (mem_select),
    .mem_address   (mem_address),
    .mem_upper     (mem_upper),
    .mem_wdata     (mem_wdata),
    .mem_wstrb     (mem_wstrb),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata)
  );

  // Peaks, positions and report words
  peak_search u_search (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .search_start     (search_start),
    .search_bank      (search_bank),
    .search_slot      (search_slot),
    .search_timeout   (search_timeout),
    .search_line      (search_line),
    .threshold        (threshold),
    .search_busy      (search_busy),
    .reserved         (reserved),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .bank0_data       (bank0_data),
    .bank1_data       (bank1_data),
    .phase_step       (phase_step),
    .tip_valid        (tip_valid),
    .phase            (phase),
    .packet_good      (packet_good),
    .packet_crc_error (packet_crc_error),
    .pen_pressure     (pen_pressure),
    .pen_buttons      (pen_buttons),
    .report_push      (report_push),
    .report_word0     (report_word0),
    .report_word1     (report_word1),
    .tip_x            (tip_x),
    .tip_y            (tip_y),
    .ring_x           (ring_x),
    .ring_y           (ring_y),
    .last_flags       (last_flags)
  );

  // Pen data
  packet_decoder u_decoder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .step             (phase_step),
    .tip_valid        (tip_valid),
    .phase            (phase),
    .packet_good      (packet_good),
    .packet_crc_error (packet_crc_error),
    .pen_pressure     (pen_pressure),
    .pen_buttons      (pen_buttons)
  );

  // Report stream
  report_stream u_report (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (report_push),
    .word0     (report_word0),
    .word1     (report_word1),
    .dropped   (report_dropped),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready)
  );

endmodule
