// Channel group partition: intake, demodulation, accumulation and CORDIC drain of one AFE group

module channel_group (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] afe_sample,
  input  logic [4:0]  afe_channel,
  input  logic        afe_frame,
  input  logic        afe_valid,
  output logic        afe_ctrl_run,
  output logic        afe_ctrl_slot,
  output logic [1:0]  afe_ctrl_type,
  output logic        afe_ctrl_intrst,
  output logic [2:0]  afe_ctrl_gain,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  input  logic        seq_run,
  input  logic        seq_start,
  input  logic        seq_buffer,
  input  logic [5:0]  seq_frames,
  input  logic        seq_abort,
  input  logic [6:0]  seq_afe_ctrl,

  output logic        res_valid,
  output logic [4:0]  res_channel,
  output logic [2:0]  res_tone,
  output logic [15:0] res_magnitude,
  output logic [15:0] res_phase,
  input  logic        res_ready,

  output logic        stat_slot_done,
  output logic        stat_drain_done,
  output logic        stat_overrun,
  output logic [15:0] stat_cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        group_rst_n;

  logic        slot_start;
  logic [5:0]  slot_frames;
  logic        slot_abort;
  logic        slot_buffer;
  logic        accumulation_end;
  logic        drain_start;
  logic [31:0] channel_seen;

  logic        gain_write;
  logic        tone_write;
  logic [5:0]  cfg_address;
  logic [15:0] cfg_data;
  logic [7:0]  gain_rdata;
  logic [15:0] tone_rdata;

  logic        sample_valid;
  logic signed [14:0] trimmed;
  logic [4:0]  trimmed_channel;
  logic        trimmed_first;

  logic        lookup_valid;
  logic [1:0]  lookup_pair;
  logic signed [9:0] cos_even;
  logic signed [9:0] nsin_even;
  logic signed [9:0] cos_odd;
  logic signed [9:0] nsin_odd;

  logic        mix_valid;
  logic [1:0]  mix_pair;
  logic [4:0]  mix_channel;
  logic        mix_first;
  logic signed [11:0] mix_i_even;
  logic signed [11:0] mix_q_even;
  logic signed [11:0] mix_i_odd;
  logic signed [11:0] mix_q_odd;

  logic        even_rd_enable;
  logic [7:0]  even_rd_address;
  logic [31:0] even_rd_data;
  logic        even_wr_enable;
  logic [7:0]  even_wr_address;
  logic [31:0] even_wr_data;
  logic [31:0] even_read_word;
  logic        even_drain_read;
  logic [7:0]  even_drain_address;

  logic        odd_rd_enable;
  logic [7:0]  odd_rd_address;
  logic [31:0] odd_rd_data;
  logic        odd_wr_enable;
  logic [7:0]  odd_wr_address;
  logic [31:0] odd_wr_data;
  logic [31:0] odd_read_word;
  logic        odd_drain_read;
  logic [7:0]  odd_drain_address;

  logic        even_result_valid;
  logic [4:0]  even_result_channel;
  logic [2:0]  even_result_tone;
  logic [15:0] even_result_magnitude;
  logic [15:0] even_result_phase;
  logic        even_result_take;
  logic        even_busy;

  logic        odd_result_valid;
  logic [4:0]  odd_result_channel;
  logic [2:0]  odd_result_tone;
  logic [15:0] odd_result_magnitude;
  logic [15:0] odd_result_phase;
  logic        odd_result_take;
  logic        odd_busy;

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;

  group_reset u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (group_rst_n)
  );

  group_control u_control (
    .clk              (clk),
    .rst_n            (group_rst_n),
    .seq_run          (seq_run),
    .seq_start        (seq_start),
    .seq_buffer       (seq_buffer),
    .seq_frames       (seq_frames),
    .seq_abort        (seq_abort),
    .seq_afe_ctrl     (seq_afe_ctrl),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .afe_ctrl_run     (afe_ctrl_run),
    .afe_ctrl_slot    (afe_ctrl_slot),
    .afe_ctrl_type    (afe_ctrl_type),
    .afe_ctrl_intrst  (afe_ctrl_intrst),
    .afe_ctrl_gain    (afe_ctrl_gain),
    .stat_slot_done   (stat_slot_done),
    .stat_drain_done  (stat_drain_done),
    .stat_cfg_rdata   (stat_cfg_rdata),
    .slot_start       (slot_start),
    .slot_frames      (slot_frames),
    .slot_abort       (slot_abort),
    .slot_buffer      (slot_buffer),
    .accumulation_end (accumulation_end),
    .drain_start      (drain_start),
    .engine_busy      ({odd_busy, even_busy}),
    .gain_write       (gain_write),
    .tone_write       (tone_write),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .gain_rdata       (gain_rdata),
    .tone_rdata       (tone_rdata)
  );

  sample_intake u_intake (
    .clk              (clk),
    .rst_n            (group_rst_n),
    .scan_en          (scan_en),
    .afe_sample       (afe_sample),
    .afe_channel      (afe_channel),
    .afe_frame        (afe_frame),
    .afe_valid        (afe_valid),
    .stat_overrun     (stat_overrun),
    .slot_start       (slot_start),
    .slot_frames      (slot_frames),
    .slot_abort       (slot_abort),
    .accumulation_end (accumulation_end),
    .channel_seen     (channel_seen),
    .gain_write       (gain_write),
    .cfg_address      (cfg_address[4:0]),
    .cfg_data         (cfg_data[7:0]),
    .gain_rdata       (gain_rdata),
    .sample_valid     (sample_valid),
    .trimmed          (trimmed),
    .trimmed_channel  (trimmed_channel),
    .trimmed_first    (trimmed_first)
  );

  reference_generator u_reference (
    .clk          (clk),
    .rst_n        (group_rst_n),
    .scan_en      (scan_en),
    .run          (afe_ctrl_run),
    .tone_write   (tone_write),
    .cfg_address  (cfg_address[2:0]),
    .cfg_data     (cfg_data),
    .tone_rdata   (tone_rdata),
    .sample_valid (sample_valid),
    .lookup_valid (lookup_valid),
    .lookup_pair  (lookup_pair),
    .cos_even     (cos_even),
    .nsin_even    (nsin_even),
    .cos_odd      (cos_odd),
    .nsin_odd     (nsin_odd)
  );

  quadrature_mixer u_mixer (
    .clk             (clk),
    .rst_n           (group_rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_pair     (lookup_pair),
    .cos_even        (cos_even),
    .nsin_even       (nsin_even),
    .cos_odd         (cos_odd),
    .nsin_odd        (nsin_odd),
    .trimmed         (trimmed),
    .trimmed_channel (trimmed_channel),
    .trimmed_first   (trimmed_first),
    .mix_valid       (mix_valid),
    .mix_pair        (mix_pair),
    .mix_channel     (mix_channel),
    .mix_first       (mix_first),
    .mix_i_even      (mix_i_even),
    .mix_q_even      (mix_q_even),
    .mix_i_odd       (mix_i_odd),
    .mix_q_odd       (mix_q_odd)
  );

  // Even tones
  iq_accumulator #(.TONE_PARITY(0)) u_accumulator_even (
    .clk             (clk),
    .rst_n           (group_rst_n),
    .buffer          (slot_buffer),
    .mix_valid       (mix_valid),
    .mix_pair        (mix_pair),
    .mix_channel     (mix_channel),
    .mix_first       (mix_first),
    .mix_i           (mix_i_even),
    .mix_q           (mix_q_even),
    .drain_read      (even_drain_read),
    .drain_address   (even_drain_address),
    .read_word       (even_read_word),
    .sram_rd_enable  (even_rd_enable),
    .sram_rd_address (even_rd_address),
    .sram_rd_data    (even_rd_data),
    .sram_wr_enable  (even_wr_enable),
    .sram_wr_address (even_wr_address),
    .sram_wr_data    (even_wr_data)
  );

  sram_2p_256x32 u_acc_even (
    .clk        (clk),
    .rd_enable  (even_rd_enable),
    .rd_address (even_rd_address),
    .rd_data    (even_rd_data),
    .wr_enable  (even_wr_enable),
    .wr_address (even_wr_address),
    .wr_data    (even_wr_data)
  );

  cordic_engine #(.TONE_PARITY(0)) u_cordic_even (
    .clk              (clk),
    .rst_n            (group_rst_n),
    .scan_en          (scan_en),
    .buffer           (slot_buffer),
    .drain_start      (drain_start),
    .channel_seen     (channel_seen),
    .read_word        (even_read_word),
    .drain_read       (even_drain_read),
    .drain_address    (even_drain_address),
    .result_valid     (even_result_valid),
    .result_channel   (even_result_channel),
    .result_tone      (even_result_tone),
    .result_magnitude (even_result_magnitude),
    .result_phase     (even_result_phase),
    .result_take      (even_result_take),
    .busy             (even_busy)
  );

  // Odd tones
  iq_accumulator #(.TONE_PARITY(1)) u_accumulator_odd (
    .clk             (clk),
    .rst_n           (group_rst_n),
    .buffer          (slot_buffer),
    .mix_valid       (mix_valid),
    .mix_pair        (mix_pair),
    .mix_channel     (mix_channel),
    .mix_first       (mix_first),
    .mix_i           (mix_i_odd),
    .mix_q           (mix_q_odd),
    .drain_read      (odd_drain_read),
    .drain_address   (odd_drain_address),
    .read_word       (odd_read_word),
    .sram_rd_enable  (odd_rd_enable),
    .sram_rd_address (odd_rd_address),
    .sram_rd_data    (odd_rd_data),
    .sram_wr_enable  (odd_wr_enable),
    .sram_wr_address (odd_wr_address),
    .sram_wr_data    (odd_wr_data)
  );

  sram_2p_256x32 u_acc_odd (
    .clk        (clk),
    .rd_enable  (odd_rd_enable),
    .rd_address (odd_rd_address),
    .rd_data    (odd_rd_data),
    .wr_enable  (odd_wr_enable),
    .wr_address (odd_wr_address),
    .wr_data    (odd_wr_data)
  );

  cordic_engine #(.TONE_PARITY(1)) u_cordic_odd (
    .clk              (clk),
    .rst_n            (group_rst_n),
    .scan_en          (scan_en),
    .buffer           (slot_buffer),
    .drain_start      (drain_start),
    .channel_seen     (channel_seen),
    .read_word        (odd_read_word),
    .drain_read       (odd_drain_read),
    .drain_address    (odd_drain_address),
    .result_valid     (odd_result_valid),
    .result_channel   (odd_result_channel),
    .result_tone      (odd_result_tone),
    .result_magnitude (odd_result_magnitude),
    .result_phase     (odd_result_phase),
    .result_take      (odd_result_take),
    .busy             (odd_busy)
  );

  result_link u_link (
    .clk                   (clk),
    .rst_n                 (group_rst_n),
    .res_ready             (res_ready),
    .res_valid             (res_valid),
    .res_channel           (res_channel),
    .res_tone              (res_tone),
    .res_magnitude         (res_magnitude),
    .res_phase             (res_phase),
    .even_result_valid     (even_result_valid),
    .even_result_channel   (even_result_channel),
    .even_result_tone      (even_result_tone),
    .even_result_magnitude (even_result_magnitude),
    .even_result_phase     (even_result_phase),
    .even_result_take      (even_result_take),
    .odd_result_valid      (odd_result_valid),
    .odd_result_channel    (odd_result_channel),
    .odd_result_tone       (odd_result_tone),
    .odd_result_magnitude  (odd_result_magnitude),
    .odd_result_phase      (odd_result_phase),
    .odd_result_take       (odd_result_take)
  );

endmodule
