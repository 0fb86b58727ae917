// Glandon-PEN active pen processor, top level

module pen_processor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        disp_clk,
  input  logic        disp_rst_n,

  // AFE group 0
  input  logic [13:0] afe0_sample,
  input  logic [4:0]  afe0_channel,
  input  logic        afe0_frame,
  input  logic        afe0_valid,
  output logic        afe0_ctrl_run,
  output logic        afe0_ctrl_slot,
  output logic [1:0]  afe0_ctrl_type,
  output logic        afe0_ctrl_intrst,
  output logic [2:0]  afe0_ctrl_gain,

  // AFE group 1
  input  logic [13:0] afe1_sample,
  input  logic [4:0]  afe1_channel,
  input  logic        afe1_frame,
  input  logic        afe1_valid,
  output logic        afe1_ctrl_run,
  output logic        afe1_ctrl_slot,
  output logic [1:0]  afe1_ctrl_type,
  output logic        afe1_ctrl_intrst,
  output logic [2:0]  afe1_ctrl_gain,

  // AFE group 2
  input  logic [13:0] afe2_sample,
  input  logic [4:0]  afe2_channel,
  input  logic        afe2_frame,
  input  logic        afe2_valid,
  output logic        afe2_ctrl_run,
  output logic        afe2_ctrl_slot,
  output logic [1:0]  afe2_ctrl_type,
  output logic        afe2_ctrl_intrst,
  output logic [2:0]  afe2_ctrl_gain,

  // AFE group 3
  input  logic [13:0] afe3_sample,
  input  logic [4:0]  afe3_channel,
  input  logic        afe3_frame,
  input  logic        afe3_valid,
  output logic        afe3_ctrl_run,
  output logic        afe3_ctrl_slot,
  output logic [1:0]  afe3_ctrl_type,
  output logic        afe3_ctrl_intrst,
  output logic [2:0]  afe3_ctrl_gain,

  // Report stream
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // AXI4-Lite slave
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Display
  input  logic [99:0] disp_pixel_in,
  output logic [99:0] disp_pixel_out,
  input  logic        disp_vsync,
  input  logic        disp_hsync,
  input  logic        disp_de,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_reset_request;
  logic axi_rst_n;
  logic axi_rst_sync_n;
  logic disp_rst_sync_n;
  logic disp_run;
  logic disp_rst_data_n;
  logic output_enable;

  reset_control u_reset_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_aclk           (axi_aclk),
    .axi_aresetn        (axi_aresetn),
    .test_mode          (test_mode),
    .core_rst_n         (core_rst_n),
    .core_reset_request (core_reset_request),
    .output_enable      (output_enable),
    .axi_rst_n          (axi_rst_n),
    .axi_rst_sync_n     (axi_rst_sync_n)
  );

  reset_sync u_disp_reset_sync (
    .clk       (disp_clk),
    .rst_n_in  (disp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (disp_rst_sync_n)
  );

  // Display reset as data, for the strobe capture's flops that steer its word
  sync_2ff u_disp_sync (
    .clk (disp_clk),
    .d   (disp_rst_n),
    .q   (disp_run)
  );

  assign disp_rst_data_n = test_mode ? disp_rst_n : disp_run;

  // Bridge between the AXI and core domains
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  axi_frontend u_axi_frontend (
    .axi_aclk           (axi_aclk),
    .axi_rst_n          (axi_rst_n),
    .axi_rst_sync_n     (axi_rst_sync_n),
    .core_reset_request (core_reset_request),
    .core_rst_n         (core_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_address        (req_address),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .rsp_valid          (rsp_valid),
    .rsp_error          (rsp_error),
    .rsp_rdata          (rsp_rdata)
  );

  // Register file
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [5:0]        cfg_addr;
  logic [15:0]       cfg_wdata;
  logic [3:0][15:0]  cfg_rdata;
  logic              enable;
  logic [5:0]        slot_frames;
  logic [1:0]        slot_type;
  logic [2:0]        slot_gain;
  logic [15:0]       threshold;
  logic              display_running;
  logic              slot_open;
  logic              draining;
  logic              search_busy;
  logic [15:0]       line;
  logic              slot_completed;
  logic              window_skipped;
  logic              slot_timeout;
  logic              report_dropped;
  logic              packet_good;
  logic              packet_crc_error;
  logic [3:0]        overrun;
  logic [11:0]       tip_x;
  logic [11:0]       tip_y;
  logic [11:0]       ring_x;
  logic [11:0]       ring_y;
  logic [11:0]       pen_pressure;
  logic [3:0]        pen_buttons;
  logic [4:0]        last_flags;
  logic              mem_request;
  logic              mem_write;
  logic [1:0]        mem_select;
  logic [7:0]        mem_address;
  logic              mem_upper;
  logic [31:0]       mem_wdata;
  logic [3:0]        mem_wstrb;
  logic              mem_done;
  logic [31:0]       mem_rdata;
  logic              seq_run;

  register_file u_register_file (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .rsp_valid        (rsp_valid),
    .rsp_error        (rsp_error),
    .rsp_rdata        (rsp_rdata),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_select       (mem_select),
    .mem_address      (mem_address),
    .mem_upper        (mem_upper),
    .mem_wdata        (mem_wdata),
    .mem_wstrb        (mem_wstrb),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .enable           (enable),
    .slot_frames      (slot_frames),
    .slot_type        (slot_type),
    .slot_gain        (slot_gain),
    .threshold        (threshold),
    .display_running  (display_running),
    .slot_open        (slot_open),
    .draining         (draining),
    .search_busy      (search_busy),
    .run              (seq_run),
    .line             (line),
    .slot_completed   (slot_completed),
    .window_skipped   (window_skipped),
    .slot_timeout     (slot_timeout),
    .report_dropped   (report_dropped),
    .packet_good      (packet_good),
    .packet_crc_error (packet_crc_error),
    .overrun          (overrun),
    .tip_x            (tip_x),
    .tip_y            (tip_y),
    .ring_x           (ring_x),
    .ring_y           (ring_y),
    .pen_pressure     (pen_pressure),
    .pen_buttons      (pen_buttons),
    .last_flags       (last_flags)
  );

  // Display domain
  logic [2:0] strobe_word;
  logic       strobe_toggle;
  logic       heartbeat;

  display_pipeline u_display_pipeline (
    .clk       (disp_clk),
    .rst_n     (disp_rst_sync_n),
    .pixel_in  (disp_pixel_in),
    .pixel_out (disp_pixel_out)
  );

  strobe_capture u_strobe_capture (
    .clk         (disp_clk),
    .rst_n       (disp_rst_sync_n),
    .rst_sync_n  (disp_rst_data_n),
    .vsync       (disp_vsync),
    .hsync       (disp_hsync),
    .de          (disp_de),
    .word        (strobe_word),
    .word_toggle (strobe_toggle),
    .heartbeat   (heartbeat)
  );

  // Strobes in the core domain
  logic armed;
  logic window_start;

  strobe_receiver u_strobe_receiver (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .word            (strobe_word),
    .word_toggle     (strobe_toggle),
    .heartbeat       (heartbeat),
    .display_running (display_running),
    .line            (line),
    .armed           (armed),
    .window_start    (window_start)
  );

  // Slot sequencer
  logic        seq_start;
  logic        seq_buffer;
  logic [5:0]  seq_frames;
  logic        seq_abort;
  logic [6:0]  seq_afe_ctrl;
  logic [3:0]  slot_done;
  logic [3:0]  drain_done;
  logic        writer_idle;
  logic        slot_bank;
  logic        search_start;
  logic        search_bank;
  logic [15:0] search_slot;
  logic        search_timeout;
  logic [10:0] search_line;

  slot_sequencer u_slot_sequencer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .enable          (enable),
    .slot_frames     (slot_frames),
    .slot_type       (slot_type),
    .slot_gain       (slot_gain),
    .window_start    (window_start),
    .display_running (display_running),
    .armed           (armed),
    .line            (line[10:0]),
    .slot_done       (slot_done),
    .drain_done      (drain_done),
    .seq_run         (seq_run),
    .seq_start       (seq_start),
    .seq_buffer      (seq_buffer),
    .seq_frames      (seq_frames),
    .seq_abort       (seq_abort),
    .seq_afe_ctrl    (seq_afe_ctrl),
    .writer_idle     (writer_idle),
    .search_busy     (search_busy),
    .slot_bank       (slot_bank),
    .search_start    (search_start),
    .search_bank     (search_bank),
    .search_slot     (search_slot),
    .search_timeout  (search_timeout),
    .search_line     (search_line),
    .slot_open       (slot_open),
    .draining        (draining),
    .slot_completed  (slot_completed),
    .window_skipped  (window_skipped),
    .slot_timeout    (slot_timeout)
  );

  // Profiles, peak search, packets and reports
  logic [3:0]       res_valid;
  logic [3:0][4:0]  res_channel;
  logic [3:0][2:0]  res_tone;
  logic [3:0][15:0] res_magnitude;
  logic [3:0][15:0] res_phase;
  logic [3:0]       res_ready;
  logic             report_valid;

  profile_unit u_profile_unit (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_channel      (res_channel),
    .res_tone         (res_tone),
    .res_magnitude    (res_magnitude),
    .res_phase        (res_phase),
    .res_ready        (res_ready),
    .slot_bank        (slot_bank),
    .writer_idle      (writer_idle),
    .search_start     (search_start),
    .search_bank      (search_bank),
    .search_slot      (search_slot),
    .search_timeout   (search_timeout),
    .search_line      (search_line),
    .search_busy      (search_busy),
    .threshold        (threshold),
    .report_dropped   (report_dropped),
    .packet_good      (packet_good),
    .packet_crc_error (packet_crc_error),
    .tip_x            (tip_x),
    .tip_y            (tip_y),
    .ring_x           (ring_x),
    .ring_y           (ring_y),
    .pen_pressure     (pen_pressure),
    .pen_buttons      (pen_buttons),
    .last_flags       (last_flags),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_select       (mem_select),
    .mem_address      (mem_address),
    .mem_upper        (mem_upper),
    .mem_wdata        (mem_wdata),
    .mem_wstrb        (mem_wstrb),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata),
    .rpt_data         (rpt_data),
    .rpt_last         (rpt_last),
    .rpt_valid        (report_valid),
    .rpt_ready        (rpt_ready)
  );

  // Partition links
  logic [3:0]       group_rst_n;
  logic [3:0]       group_res_valid;
  logic [3:0][4:0]  group_res_channel;
  logic [3:0][2:0]  group_res_tone;
  logic [3:0][15:0] group_res_magnitude;
  logic [3:0][15:0] group_res_phase;
  logic [3:0]       group_slot_done;
  logic [3:0]       group_drain_done;
  logic [3:0]       group_overrun;
  logic [3:0][15:0] group_cfg_rdata;

  for (genvar g = 0; g < 4; g++) begin : g_link
    group_link u_link (
      .clk                  (clk),
      .core_rst_n           (core_rst_n),
      .test_mode            (test_mode),
      .group_rst_n          (group_rst_n[g]),
      .group_res_valid      (group_res_valid[g]),
      .group_res_channel    (group_res_channel[g]),
      .group_res_tone       (group_res_tone[g]),
      .group_res_magnitude  (group_res_magnitude[g]),
      .group_res_phase      (group_res_phase[g]),
      .group_slot_done      (group_slot_done[g]),
      .group_drain_done     (group_drain_done[g]),
      .group_overrun        (group_overrun[g]),
      .group_cfg_rdata      (group_cfg_rdata[g]),
      .res_valid            (res_valid[g]),
      .res_channel          (res_channel[g]),
      .res_tone             (res_tone[g]),
      .res_magnitude        (res_magnitude[g]),
      .res_phase            (res_phase[g]),
      .slot_done            (slot_done[g]),
      .drain_done           (drain_done[g]),
      .overrun              (overrun[g]),
      .cfg_rdata            (cfg_rdata[g])
    );
  end

  // Outputs held at reset
  // The partitions and the report stream see the core reset some cycles after
  // rst_n falls. Until then their outputs are gated here, so that no AFE
  // control or report transfer can start while rst_n is low.
  logic [3:0]      group_afe_ctrl_run;
  logic [3:0]      group_afe_ctrl_slot;
  logic [3:0][1:0] group_afe_ctrl_type;
  logic [3:0]      group_afe_ctrl_intrst;
  logic [3:0][2:0] group_afe_ctrl_gain;

  assign {afe0_ctrl_run, afe0_ctrl_slot, afe0_ctrl_type, afe0_ctrl_intrst, afe0_ctrl_gain} = output_enable ?
    {group_afe_ctrl_run[0], group_afe_ctrl_slot[0], group_afe_ctrl_type[0], group_afe_ctrl_intrst[0], group_afe_ctrl_gain[0]} : '0;
  assign {afe1_ctrl_run, afe1_ctrl_slot, afe1_ctrl_type, afe1_ctrl_intrst, afe1_ctrl_gain} = output_enable ?
    {group_afe_ctrl_run[1], group_afe_ctrl_slot[1], group_afe_ctrl_type[1], group_afe_ctrl_intrst[1], group_afe_ctrl_gain[1]} : '0;
  assign {afe2_ctrl_run, afe2_ctrl_slot, afe2_ctrl_type, afe2_ctrl_intrst, afe2_ctrl_gain} = output_enable ?
    {group_afe_ctrl_run[2], group_afe_ctrl_slot[2], group_afe_ctrl_type[2], group_afe_ctrl_intrst[2], group_afe_ctrl_gain[2]} : '0;
  assign {afe3_ctrl_run, afe3_ctrl_slot, afe3_ctrl_type, afe3_ctrl_intrst, afe3_ctrl_gain} = output_enable ?
    {group_afe_ctrl_run[3], group_afe_ctrl_slot[3], group_afe_ctrl_type[3], group_afe_ctrl_intrst[3], group_afe_ctrl_gain[3]} : '0;
  assign rpt_valid = report_valid && output_enable;

  // Partitions, west to east
  logic [3:0] group0_scan_out;
  logic [3:0] group1_scan_out;
  logic [3:0] group2_scan_out;

  channel_group u_group0 (
    .clk             (clk),
    .rst_n           (group_rst_n[0]),
    .afe_sample      (afe0_sample),
    .afe_channel     (afe0_channel),
    .afe_frame       (afe0_frame),
    .afe_valid       (afe0_valid),
    .afe_ctrl_run    (group_afe_ctrl_run[0]),
    .afe_ctrl_slot   (group_afe_ctrl_slot[0]),
    .afe_ctrl_type   (group_afe_ctrl_type[0]),
    .afe_ctrl_intrst (group_afe_ctrl_intrst[0]),
    .afe_ctrl_gain   (group_afe_ctrl_gain[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .seq_run         (seq_run),
    .seq_start       (seq_start),
    .seq_buffer      (seq_buffer),
    .seq_frames      (seq_frames),
    .seq_abort       (seq_abort),
    .seq_afe_ctrl    (seq_afe_ctrl),
    .res_valid       (group_res_valid[0]),
    .res_channel     (group_res_channel[0]),
    .res_tone        (group_res_tone[0]),
    .res_magnitude   (group_res_magnitude[0]),
    .res_phase       (group_res_phase[0]),
    .res_ready       (res_ready[0]),
    .stat_slot_done  (group_slot_done[0]),
    .stat_drain_done (group_drain_done[0]),
    .stat_overrun    (group_overrun[0]),
    .stat_cfg_rdata  (group_cfg_rdata[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (group0_scan_out)
  );

  channel_group u_group1 (
    .clk             (clk),
    .rst_n           (group_rst_n[1]),
    .afe_sample      (afe1_sample),
    .afe_channel     (afe1_channel),
    .afe_frame       (afe1_frame),
    .afe_valid       (afe1_valid),
    .afe_ctrl_run    (group_afe_ctrl_run[1]),
    .afe_ctrl_slot   (group_afe_ctrl_slot[1]),
    .afe_ctrl_type   (group_afe_ctrl_type[1]),
    .afe_ctrl_intrst (group_afe_ctrl_intrst[1]),
    .afe_ctrl_gain   (group_afe_ctrl_gain[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .seq_run         (seq_run),
    .seq_start       (seq_start),
    .seq_buffer      (seq_buffer),
    .seq_frames      (seq_frames),
    .seq_abort       (seq_abort),
    .seq_afe_ctrl    (seq_afe_ctrl),
    .res_valid       (group_res_valid[1]),
    .res_channel     (group_res_channel[1]),
    .res_tone        (group_res_tone[1]),
    .res_magnitude   (group_res_magnitude[1]),
    .res_phase       (group_res_phase[1]),
    .res_ready       (res_ready[1]),
    .stat_slot_done  (group_slot_done[1]),
    .stat_drain_done (group_drain_done[1]),
    .stat_overrun    (group_overrun[1]),
    .stat_cfg_rdata  (group_cfg_rdata[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (group0_scan_out),
    .scan_out        (group1_scan_out)
  );

  channel_group u_group2 (
    .clk             (clk),
    .rst_n           (group_rst_n[2]),
    .afe_sample      (afe2_sample),
    .afe_channel     (afe2_channel),
    .afe_frame       (afe2_frame),
    .afe_valid       (afe2_valid),
    .afe_ctrl_run    (group_afe_ctrl_run[2]),
    .afe_ctrl_slot   (group_afe_ctrl_slot[2]),
    .afe_ctrl_type   (group_afe_ctrl_type[2]),
    .afe_ctrl_intrst (group_afe_ctrl_intrst[2]),
    .afe_ctrl_gain   (group_afe_ctrl_gain[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .seq_run         (seq_run),
    .seq_start       (seq_start),
    .seq_buffer      (seq_buffer),
    .seq_frames      (seq_frames),
    .seq_abort       (seq_abort),
    .seq_afe_ctrl    (seq_afe_ctrl),
    .res_valid       (group_res_valid[2]),
    .res_channel     (group_res_channel[2]),
    .res_tone        (group_res_tone[2]),
    .res_magnitude   (group_res_magnitude[2]),
    .res_phase       (group_res_phase[2]),
    .res_ready       (res_ready[2]),
    .stat_slot_done  (group_slot_done[2]),
    .stat_drain_done (group_drain_done[2]),
    .stat_overrun    (group_overrun[2]),
    .stat_cfg_rdata  (group_cfg_rdata[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (group1_scan_out),
    .scan_out        (group2_scan_out)
  );

  // The flow stitches the top's own segments behind this partition's chains
  channel_group u_group3 (
    .clk             (clk),
    .rst_n           (group_rst_n[3]),
    .afe_sample      (afe3_sample),
    .afe_channel     (afe3_channel),
    .afe_frame       (afe3_frame),
    .afe_valid       (afe3_valid),
    .afe_ctrl_run    (group_afe_ctrl_run[3]),
    .afe_ctrl_slot   (group_afe_ctrl_slot[3]),
    .afe_ctrl_type   (group_afe_ctrl_type[3]),
    .afe_ctrl_intrst (group_afe_ctrl_intrst[3]),
    .afe_ctrl_gain   (group_afe_ctrl_gain[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .seq_run         (seq_run),
    .seq_start       (seq_start),
    .seq_buffer      (seq_buffer),
    .seq_frames      (seq_frames),
    .seq_abort       (seq_abort),
    .seq_afe_ctrl    (seq_afe_ctrl),
    .res_valid       (group_res_valid[3]),
    .res_channel     (group_res_channel[3]),
    .res_tone        (group_res_tone[3]),
    .res_magnitude   (group_res_magnitude[3]),
    .res_phase       (group_res_phase[3]),
    .res_ready       (res_ready[3]),
    .stat_slot_done  (group_slot_done[3]),
    .stat_drain_done (group_drain_done[3]),
    .stat_overrun    (group_overrun[3]),
    .stat_cfg_rdata  (group_cfg_rdata[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (group2_scan_out),
    .scan_out        ()
  );

  // Scan chains are inserted and stitched by the flow
  assign scan_out = 6'd0;

endmodule
