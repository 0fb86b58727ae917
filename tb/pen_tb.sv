// Self-checking top-level testbench of pen_processor

module pen_tb;

  import pen_model_pkg::*;
  import pen_tb_pkg::*;

  localparam int MAP_NONE = 0;
  localparam int MAP_RO = 1;
  localparam int MAP_RW = 2;
  localparam int MAP_SRAM = 3;

  localparam int RESET_CORE = 1;
  localparam int RESET_AXI = 2;
  localparam int RESET_DISPLAY = 4;

  // Good packets of the long run, enough to set bit 11 of PACKET_COUNT
  localparam int LONG_PACKETS = 2050;

  // Run settings
  string test_list;
  string test_name;
  string run_names [$];
  int seed;
  real clk_period;
  int axi_delay_ps;
  real disp_period;
  int disp_phase_ps;

  // Clocks
  logic clk;
  logic axi_aclk;
  logic disp_clk;
  bit disp_clock_stopped;
  logic [63:0] edge_count;

  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.27;
    if (!$value$plusargs("axi_delay_ps=%d", axi_delay_ps))
      axi_delay_ps = 300;
    #(clk_period / 2.0);

    // With no delay both clocks must change before any process runs, so we
    // set them in one step.
    forever begin
      clk = 1'b1;
      if (axi_delay_ps == 0) begin
        axi_aclk = !axi_aclk;
        #(clk_period / 2.0);
      end else begin
        #(axi_delay_ps / 1000.0);
        axi_aclk = !axi_aclk;
        #(clk_period / 2.0 - axi_delay_ps / 1000.0);
      end
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    disp_clk = 1'b0;
    disp_clock_stopped = 1'b0;
    disp_period = 13.33;
    if (!$value$plusargs("disp_phase_ps=%d", disp_phase_ps))
      disp_phase_ps = 1700;
    #(disp_phase_ps / 1000.0);
    forever begin
      #(disp_period / 2.0);
      if (disp_clk)
        disp_clk = 1'b0;
      else if (!disp_clock_stopped)
        disp_clk = 1'b1;
    end
  end

  initial edge_count = '0;
  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Ports
  logic rst_n;
  logic axi_aresetn;
  logic disp_rst_n;

  logic [13:0] afe_sample [GROUPS];
  logic [4:0] afe_channel [GROUPS];
  logic afe_frame [GROUPS];
  logic afe_valid [GROUPS];
  logic afe_ctrl_run [GROUPS];
  logic afe_ctrl_slot [GROUPS];
  logic [1:0] afe_ctrl_type [GROUPS];
  logic afe_ctrl_intrst [GROUPS];
  logic [2:0] afe_ctrl_gain [GROUPS];

  logic [63:0] rpt_data;
  logic rpt_last;
  logic rpt_valid;
  logic rpt_ready;

  logic [13:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  logic [99:0] disp_pixel_in;
  logic [99:0] disp_pixel_out;
  logic disp_vsync;
  logic disp_hsync;
  logic disp_de;

  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  pen_processor dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_aclk         (axi_aclk),
    .axi_aresetn      (axi_aresetn),
    .disp_clk         (disp_clk),
    .disp_rst_n       (disp_rst_n),
    .afe0_sample      (afe_sample[0]),
    .afe0_channel     (afe_channel[0]),
    .afe0_frame       (afe_frame[0]),
    .afe0_valid       (afe_valid[0]),
    .afe0_ctrl_run    (afe_ctrl_run[0]),
    .afe0_ctrl_slot   (afe_ctrl_slot[0]),
    .afe0_ctrl_type   (afe_ctrl_type[0]),
    .afe0_ctrl_intrst (afe_ctrl_intrst[0]),
    .afe0_ctrl_gain   (afe_ctrl_gain[0]),
    .afe1_sample      (afe_sample[1]),
    .afe1_channel     (afe_channel[1]),
    .afe1_frame       (afe_frame[1]),
    .afe1_valid       (afe_valid[1]),
    .afe1_ctrl_run    (afe_ctrl_run[1]),
    .afe1_ctrl_slot   (afe_ctrl_slot[1]),
    .afe1_ctrl_type   (afe_ctrl_type[1]),
    .afe1_ctrl_intrst (afe_ctrl_intrst[1]),
    .afe1_ctrl_gain   (afe_ctrl_gain[1]),
    .afe2_sample      (afe_sample[2]),
    .afe2_channel     (afe_channel[2]),
    .afe2_frame       (afe_frame[2]),
    .afe2_valid       (afe_valid[2]),
    .afe2_ctrl_run    (afe_ctrl_run[2]),
    .afe2_ctrl_slot   (afe_ctrl_slot[2]),
    .afe2_ctrl_type   (afe_ctrl_type[2]),
    .afe2_ctrl_intrst (afe_ctrl_intrst[2]),
    .afe2_ctrl_gain   (afe_ctrl_gain[2]),
    .afe3_sample      (afe_sample[3]),
    .afe3_channel     (afe_channel[3]),
    .afe3_frame       (afe_frame[3]),
    .afe3_valid       (afe_valid[3]),
    .afe3_ctrl_run    (afe_ctrl_run[3]),
    .afe3_ctrl_slot   (afe_ctrl_slot[3]),
    .afe3_ctrl_type   (afe_ctrl_type[3]),
    .afe3_ctrl_intrst (afe_ctrl_intrst[3]),
    .afe3_ctrl_gain   (afe_ctrl_gain[3]),
    .rpt_data         (rpt_data),
    .rpt_last         (rpt_last),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .disp_pixel_in    (disp_pixel_in),
    .disp_pixel_out   (disp_pixel_out),
    .disp_vsync       (disp_vsync),
    .disp_hsync       (disp_hsync),
    .disp_de          (disp_de),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Bench state
  bit checking;
  bit afe_active;
  bit core_up;
  bit core_blocked;
  bit core_quiet;
  int core_epoch;
  realtime core_release_time;
  bit background_stop;
  bit background_busy;

  // Display qualification
  int display_state;
  bit display_live;
  realtime display_live_time;
  realtime display_down_time;

  // Blanking windows
  typedef struct {
    window_t window;
    int permission;
    bit must_start;
    bit has_slot;
  } tracked_window_t;

  tracked_window_t windows [$];
  bit strict_placement;
  int skips_allowed;
  int skips_uncertain;
  realtime latency_min;
  realtime latency_max;
  bit latency_seen;
  bit busy_before;
  realtime idle_since;

  // Slots
  bit slot_open;
  bit slot_finish_pending;
  bit slot_trace;
  int slot_cycles;
  longint unsigned slot_rise_edge;
  longint unsigned slot_fall_edge;
  int slot_number;
  logic [31:0] slot_config;
  int slot_line;
  bit slot_line_known;
  int slots_started;
  int slots_done;
  int timeouts;
  int packets;
  int crc_errors;
  int overruns [GROUPS];
  decoder_state_t decoder;
  report_t last_words;
  slot_result_t results [$];
  int frame_cycles_max;
  int saturated_seen;
  int unsampled_seen;
  int slot_ports_cycles_max;
  bit run_before;
  longint unsigned run_fall_edge;
  bit run_fall_watch;
  event slot_opened;
  event slot_closed;

  // Bench models
  pen_afe #(.GROUP(0)) u_afe0 (
    .clk(clk), .edge_count(edge_count), .active(afe_active),
    .ctrl_run(afe_ctrl_run[0]), .ctrl_slot(afe_ctrl_slot[0]),
    .sample(afe_sample[0]), .channel(afe_channel[0]), .frame(afe_frame[0]), .valid(afe_valid[0])
  );

  pen_afe #(.GROUP(1)) u_afe1 (
    .clk(clk), .edge_count(edge_count), .active(afe_active),
    .ctrl_run(afe_ctrl_run[1]), .ctrl_slot(afe_ctrl_slot[1]),
    .sample(afe_sample[1]), .channel(afe_channel[1]), .frame(afe_frame[1]), .valid(afe_valid[1])
  );

  pen_afe #(.GROUP(2)) u_afe2 (
    .clk(clk), .edge_count(edge_count), .active(afe_active),
    .ctrl_run(afe_ctrl_run[2]), .ctrl_slot(afe_ctrl_slot[2]),
    .sample(afe_sample[2]), .channel(afe_channel[2]), .frame(afe_frame[2]), .valid(afe_valid[2])
  );

  pen_afe #(.GROUP(3)) u_afe3 (
    .clk(clk), .edge_count(edge_count), .active(afe_active),
    .ctrl_run(afe_ctrl_run[3]), .ctrl_slot(afe_ctrl_slot[3]),
    .sample(afe_sample[3]), .channel(afe_channel[3]), .frame(afe_frame[3]), .valid(afe_valid[3])
  );

  pen_display u_display (
    .disp_clk(disp_clk), .disp_rst_n(disp_rst_n), .checking(checking),
    .vsync(disp_vsync), .hsync(disp_hsync), .de(disp_de),
    .pixel_in(disp_pixel_in), .pixel_out(disp_pixel_out)
  );

  pen_axi_master u_axi (
    .axi_aclk(axi_aclk), .axi_aresetn(axi_aresetn), .checking(checking), .core_blocked(core_blocked),
    .awaddr(s_axi_awaddr), .awvalid(s_axi_awvalid), .awready(s_axi_awready),
    .wdata(s_axi_wdata), .wstrb(s_axi_wstrb), .wvalid(s_axi_wvalid), .wready(s_axi_wready),
    .bresp(s_axi_bresp), .bvalid(s_axi_bvalid), .bready(s_axi_bready),
    .araddr(s_axi_araddr), .arvalid(s_axi_arvalid), .arready(s_axi_arready),
    .rdata(s_axi_rdata), .rresp(s_axi_rresp), .rvalid(s_axi_rvalid), .rready(s_axi_rready)
  );

  pen_report_monitor u_report (
    .clk(clk), .checking(checking), .core_quiet(core_quiet),
    .rpt_data(rpt_data), .rpt_last(rpt_last), .rpt_valid(rpt_valid), .rpt_ready(rpt_ready)
  );

  // Register map and shadows

  logic [31:0] reg_shadow [1024];
  logic [31:0] reg_intended [1024];
  bit reg_known [1024];
  logic [63:0] sram_shadow [3][256];
  bit sram_known [3][256];
  int enable_state;
  longint unsigned enable_on_edge;

  // Every register access calls this, and by default Verilator copies a
  // function into each place that calls it. It reads only its arguments and
  // constants, which is what no_inline_task asks of a function.
  function automatic int map_kind(logic [13:0] address, output logic [31:0] mask, output logic [31:0] reset_value);
    /* verilator no_inline_task */
    logic [13:0] aligned;
    aligned = {address[13:2], 2'b00};
    mask = 32'hFFFFFFFF;
    reset_value = '0;
    if (aligned >= ADDR_NOISE_FLOOR && aligned < 14'h2800)
      return MAP_SRAM;
    if (aligned >= ADDR_SLOT_BANK0)
      return MAP_SRAM;
    if (aligned >= ADDR_GAIN_TRIM && aligned < 14'h0A00) begin
      mask = 32'h000000FF;
      reset_value = 32'd128;
      return MAP_RW;
    end
    if (aligned >= ADDR_TONE_INC && aligned < ADDR_TONE_INC + 14'(4 * NUM_TONES)) begin
      mask = 32'h0000FFFF;
      return MAP_RW;
    end
    case (aligned)
      ADDR_ID: begin
        reset_value = ID_VALUE;
        return MAP_RO;
      end
      ADDR_CTRL: begin
        mask = 32'h00000001;
        return MAP_RW;
      end
      ADDR_SLOT_CFG: begin
        mask = SLOT_CFG_MASK;
        reset_value = 32'h00000004;
        return MAP_RW;
      end
      ADDR_THRESHOLD: begin
        mask = 32'h0000FFFF;
        reset_value = 32'h00000100;
        return MAP_RW;
      end
      ADDR_TONES: begin
        reset_value = 32'(NUM_TONES);
        return MAP_RO;
      end
      ADDR_STATUS, ADDR_SLOT_COUNT, ADDR_SKIP_COUNT, ADDR_DROP_COUNT, ADDR_TIMEOUT_COUNT,
      ADDR_OVERRUN_COUNT, ADDR_PACKET_COUNT, ADDR_CRC_ERROR_COUNT, ADDR_TIP_POS, ADDR_RING_POS,
      ADDR_PEN_DATA, ADDR_LAST_FLAGS, ADDR_LINE:
        return MAP_RO;
      default:
        return MAP_NONE;
    endcase
  endfunction

  function automatic int sram_of(logic [13:0] address);
    if (address < ADDR_SLOT_BANK0)
      return 0;
    return (address < ADDR_SLOT_BANK1) ? 1 : 2;
  endfunction

  function automatic void reset_shadows();
    logic [31:0] mask;
    logic [31:0] reset_value;
    for (int index = 0; index < 1024; index++) begin
      void'(map_kind(14'(4 * index), mask, reset_value));
      reg_shadow[index] = reset_value;
      reg_intended[index] = reset_value;
      reg_known[index] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] shadow_of(logic [13:0] address);
    return reg_shadow[address[11:2]];
  endfunction

  function automatic logic [15:0] tone_inc_of(int tone);
    return reg_shadow[(ADDR_TONE_INC >> 2) + tone][15:0];
  endfunction

  function automatic logic [7:0] gain_of(int global);
    return reg_shadow[(ADDR_GAIN_TRIM >> 2) + global][7:0];
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  task automatic reg_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    int kind;
    int outcome;
    int epoch;
    int index;
    int memory;
    int word;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] bytes;
    logic [31:0] half;
    bit is_ctrl;

    kind = map_kind(address, mask, reset_value);
    index = int'(address[11:2]);
    bytes = byte_mask(strobes);
    is_ctrl = (kind == MAP_RW && {address[13:2], 2'b00} == ADDR_CTRL);
    if (kind == MAP_RW)
      reg_intended[index] = ((reg_shadow[index] & ~bytes) | (data & bytes)) & mask;
    if (is_ctrl && strobes[0] && data[0] != reg_shadow[index][0])
      enable_state = UNCERTAIN;
    epoch = core_epoch;

    u_axi.write(address, data, strobes, outcome);

    // A reset met the transfer: the register is set again before it is trusted
    if (outcome == OUTCOME_LOST || epoch != core_epoch) begin
      if (kind == MAP_RW)
        reg_known[index] = 1'b0;
      if (kind == MAP_SRAM)
        sram_known[sram_of(address)][int'(address[10:3])] = 1'b0;
      if (is_ctrl)
        enable_state = UNCERTAIN;
      return;
    end

    if (kind == MAP_NONE) begin
      if (outcome != int'(RESP_SLVERR))
        bench_fail($sformatf("write to unmapped %h answered %0d, expected SLVERR", address, outcome));
      return;
    end
    if (outcome != int'(RESP_OKAY)) begin
      bench_fail($sformatf("write to %h answered %0d, expected OKAY", address, outcome));
      return;
    end

    if (kind == MAP_RW) begin
      reg_shadow[index] = ((reg_shadow[index] & ~bytes) | (data & bytes)) & mask;
      reg_known[index] = 1'b1;
    end
    if (kind == MAP_SRAM) begin
      memory = sram_of(address);
      word = int'(address[10:3]);
      half = address[2] ? sram_shadow[memory][word][63:32] : sram_shadow[memory][word][31:0];
      half = (half & ~bytes) | (data & bytes);
      if (address[2])
        sram_shadow[memory][word][63:32] = half;
      else
        sram_shadow[memory][word][31:0] = half;
      if (strobes != 4'hF && !sram_known[memory][word])
        bench_fail($sformatf("bench wrote part of SRAM word %h whose other bytes it does not know", address));
    end
    if (is_ctrl) begin
      enable_state = reg_shadow[index][0] ? ALLOWED : FORBIDDEN;
      if (reg_shadow[index][0])
        enable_on_edge = edge_count;
    end
  endtask

  task automatic reg_read(logic [13:0] address, output logic [31:0] data, output int outcome);
    u_axi.read(address, data, outcome);
  endtask

  // Reads a register and compares the bits under mask
  task automatic reg_check(logic [13:0] address, logic [31:0] expected, string name, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [31:0] ignored;
    logic [31:0] reset_value;
    int outcome;
    int kind;

    kind = map_kind(address, ignored, reset_value);
    reg_read(address, data, outcome);
    if (kind == MAP_NONE) begin
      if (outcome != int'(RESP_SLVERR) || data !== '0)
        bench_fail($sformatf("read of unmapped %h gave %h with response %0d, expected 0 and SLVERR", address, data, outcome));
      return;
    end
    if (outcome != int'(RESP_OKAY))
      bench_fail($sformatf("read of %s (%h) answered %0d, expected OKAY", name, address, outcome));
    else if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("%s (%h) reads %h, expected %h (mask %h)", name, address, data, expected, mask));
  endtask

  task automatic reg_check_shadow(logic [13:0] address, string name);
    int memory;
    int word;
    logic [31:0] expected;
    if (map_kind(address, expected, expected) == MAP_SRAM) begin
      memory = sram_of(address);
      word = int'(address[10:3]);
      if (!sram_known[memory][word])
        return;
      expected = address[2] ? sram_shadow[memory][word][63:32] : sram_shadow[memory][word][31:0];
    end else begin
      if (!reg_known[address[11:2]])
        return;
      expected = reg_shadow[address[11:2]];
    end
    reg_check(address, expected, name);
  endtask

  task automatic sram_write_word(logic [13:0] address, logic [63:0] value);
    reg_write(address, value[31:0]);
    reg_write(address + 14'd4, value[63:32]);
  endtask

  task automatic restore_unknown_registers();
    for (int index = 0; index < 1024; index++)
      if (!reg_known[index])
        reg_write(14'(4 * index), reg_intended[index]);
  endtask

  // Resets

  always @(negedge rst_n) begin
    if (checking) begin
      core_epoch++;
      core_up = 1'b0;
      afe_active = 1'b0;
      enable_state = FORBIDDEN;
      display_state = FORBIDDEN;
      slot_open = 1'b0;
      slot_finish_pending = 1'b0;
      u_report.reset_grace = 1'b1;
      u_display.core_listening = 1'b0;
      u_display.forget_line();
      fork
        core_reset_watch(core_epoch);
      join_none
    end
  end

  task automatic core_reset_watch(int epoch);
    fork
      begin
        #(4.0 * clk_period + 0.1);
        if (core_epoch == epoch && !rst_n)
          core_blocked = 1'b1;
      end
      begin
        repeat (10) @(posedge clk);
        if (core_epoch == epoch && !rst_n) begin
          core_quiet = 1'b1;
          u_report.forget();
        end
      end
    join
  endtask

  always @(posedge rst_n) begin
    if (checking) begin
      core_blocked = 1'b0;
      core_release_time = $realtime;
      reset_shadows();
      reset_slot_state();
      fork
        core_release_watch(core_epoch);
      join_none
    end
  end

  task automatic core_release_watch(int epoch);
    repeat (2) @(posedge clk);
    if (core_epoch != epoch || !rst_n)
      return;
    core_quiet = 1'b0;
    repeat (8) @(posedge clk);
    if (core_epoch != epoch || !rst_n)
      return;
    u_report.forget();
    u_report.reset_grace = 1'b0;
    u_report.dropped = 0;
    u_display.core_listening = 1'b1;
    afe_active = 1'b1;
    core_up = 1'b1;
  endtask

  task automatic pulse_resets(int which, int core_cycles, int axi_cycles, int display_cycles, realtime offset);
    @(posedge clk);
    #(offset);
    fork
      if (which & RESET_CORE) begin
        rst_n = 1'b0;
        #(core_cycles * clk_period);
        rst_n = 1'b1;
      end
      if (which & RESET_AXI) begin
        axi_aresetn = 1'b0;
        #(axi_cycles * 2.0 * clk_period);
        axi_aresetn = 1'b1;
      end
      if (which & RESET_DISPLAY) begin
        disp_rst_n = 1'b0;
        #(display_cycles * disp_period);
        disp_rst_n = 1'b1;
      end
    join
  endtask

  // Outputs on reset entry
  // Cycle n is checked at the falling clk edge after the n-th rising edge that
  // follows the fall of rst_n, and cycle 0 just after the fall. The AFE
  // controls and rpt_valid are held low from the fall itself.
  localparam int ENTRY_READY_CYCLES = 4;
  localparam int ENTRY_DATA_CYCLES = 6;

  int entry_falls;

  function automatic void check_entry(int cycle, string after);
    logic [7:0] controls;
    for (int g = 0; g < GROUPS; g++) begin
      controls = {afe_ctrl_run[g], afe_ctrl_slot[g], afe_ctrl_type[g], afe_ctrl_intrst[g], afe_ctrl_gain[g]};
      if (controls !== '0)
        bench_fail($sformatf("afe%0d controls %b in cycle %0d %s", g, controls, cycle, after));
    end
    if (rpt_valid !== 1'b0)
      bench_fail($sformatf("rpt_valid is %b in cycle %0d %s", rpt_valid, cycle, after));
    if (cycle >= ENTRY_DATA_CYCLES && (rpt_data !== '0 || rpt_last !== 1'b0))
      bench_fail($sformatf("rpt_data %h, rpt_last %b in cycle %0d %s", rpt_data, rpt_last, cycle, after));
    if (cycle >= ENTRY_READY_CYCLES) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        bench_fail($sformatf("AXI readies aw %b w %b ar %b in cycle %0d %s", s_axi_awready, s_axi_wready,
                             s_axi_arready, cycle, after));
      if (s_axi_bvalid !== 1'b0 && u_axi.write_stage != 2)
        bench_fail($sformatf("s_axi_bvalid high with no write response owed in cycle %0d %s", cycle, after));
      if (s_axi_rvalid !== 1'b0 && u_axi.read_stage != 2)
        bench_fail($sformatf("s_axi_rvalid high with no read response owed in cycle %0d %s", cycle, after));
    end
  endfunction

  task automatic entry_watch(int fall);
    fork
      begin
        #0.1;
        if (!rst_n && fall == entry_falls)
          check_entry(0, "after rst_n fell");
      end
    join_none
    for (int cycle = 1; ; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      if (rst_n || fall != entry_falls)
        return;
      check_entry(cycle, "after rst_n fell");
    end
  endtask

  always @(negedge rst_n) begin
    if (checking) begin
      entry_falls++;
      fork
        entry_watch(entry_falls);
      join_none
    end
  end

  // From a random start rst_n is low from time zero, so no fall starts the
  // count, and a flop whose reset never rose clears only at its first clock
  // edge. We count from the first clk edge instead.
  task automatic power_up_watch();
    for (int cycle = 1; ; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      if (rst_n)
        return;
      check_entry(cycle, "after power-up");
    end
  endtask

  // Display qualification: running, and a vsync since it started running

  function automatic void display_down();
    if (!display_live)
      return;
    display_live = 1'b0;
    display_down_time = $realtime;
    if (display_state != FORBIDDEN)
      display_state = UNCERTAIN;
  endfunction

  function automatic void display_up();
    if (display_live)
      return;
    display_live = 1'b1;
    display_live_time = $realtime;
    if ($realtime - display_down_time > 270.0 * clk_period)
      display_state = FORBIDDEN;
  endfunction

  always @(negedge disp_rst_n)
    if (checking)
      display_down();

  always @(posedge disp_rst_n)
    if (checking && !disp_clock_stopped)
      display_up();

  task automatic stop_display_clock();
    disp_clock_stopped = 1'b1;
    display_down();
  endtask

  task automatic start_display_clock();
    disp_clock_stopped = 1'b0;
    if (disp_rst_n)
      display_up();
  endtask

  function automatic realtime settled_since();
    return (display_live_time > core_release_time) ? display_live_time : core_release_time;
  endfunction

  function automatic bit display_surely_running();
    return core_up && display_live && ($realtime - settled_since() > 70.0 * disp_period + 10.0 * clk_period);
  endfunction

  function automatic bit display_surely_stopped();
    return !display_live && ($realtime - display_down_time > 270.0 * clk_period);
  endfunction

  function automatic void take_vsyncs();
    realtime at;
    while (u_display.vsyncs.size() > 0) begin
      at = u_display.vsyncs.pop_front();
      if (core_up && display_live) begin
        if (at - settled_since() > 70.0 * disp_period + 10.0 * clk_period)
          display_state = ALLOWED;
        else if (display_state == FORBIDDEN)
          display_state = UNCERTAIN;
      end
    end
  endfunction

  // Blanking windows and slot placement

  function automatic bit slot_busy();
    return slot_open || slot_finish_pending || u_report.expected.size() > 0 || u_report.have_first;
  endfunction

  function automatic void take_windows();
    tracked_window_t entry;
    while (u_display.windows.size() > 0) begin
      entry.window = u_display.windows.pop_front();
      entry.has_slot = 1'b0;
      if (!core_up)
        entry.permission = FORBIDDEN;
      else
        entry.permission = (display_state < enable_state) ? display_state : enable_state;
      if (entry.window.late && entry.permission == ALLOWED)
        entry.permission = UNCERTAIN;
      entry.must_start = strict_placement && entry.permission == ALLOWED && !slot_busy()
                         && u_report.ready_mode == 0 && entry.window.at - idle_since > 20.0 * clk_period;
      windows.push_back(entry);
    end
  endfunction

  function automatic void finish_windows();
    while (windows.size() > 0 && $realtime - windows[0].window.at > 350.0) begin
      if (!windows[0].has_slot) begin
        if (windows[0].must_start)
          bench_fail($sformatf("no slot opened at the blanking window of %.1f ns although the block was idle",
                               windows[0].window.at));
        if (windows[0].permission == ALLOWED)
          skips_allowed++;
        if (windows[0].permission == UNCERTAIN)
          skips_uncertain++;
      end
      void'(windows.pop_front());
    end
  endfunction

  // A slot belongs to the latest window start before its control rose
  function automatic void place_slot();
    realtime latency;
    int last;
    last = windows.size() - 1;
    while (last >= 0 && windows[last].window.at > $realtime - 1.0)
      last--;
    if (last < 0 || $realtime - windows[last].window.at > 300.0) begin
      bench_fail($sformatf("afe_ctrl_slot rose with no blanking window start before it"));
      return;
    end
    if (windows[last].has_slot)
      bench_fail($sformatf("two slots opened at one blanking window start"));
    if (windows[last].permission == FORBIDDEN)
      bench_fail($sformatf("slot opened at the window of %.1f ns, where no slot may start", windows[last].window.at));
    windows[last].has_slot = 1'b1;
    slot_line = windows[last].window.line;
    slot_line_known = windows[last].window.line_known;
    latency = $realtime - windows[last].window.at;
    if (!windows[last].window.late) begin
      if (!latency_seen) begin
        latency_min = latency;
        latency_max = latency;
        latency_seen = 1'b1;
      end
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency_max - latency_min > disp_period + 2.0 * clk_period)
        bench_fail($sformatf("slot opened %.1f ns after its window start, earlier slots %.1f to %.1f ns",
                             latency, latency_min, latency_max));
    end
  endfunction

  // Slots and expected reports

  function automatic void reset_slot_state();
    slot_open = 1'b0;
    slot_finish_pending = 1'b0;
    slots_started = 0;
    slots_done = 0;
    timeouts = 0;
    packets = 0;
    crc_errors = 0;
    for (int g = 0; g < GROUPS; g++)
      overruns[g] = 0;
    decoder = decoder_reset();
    last_words = '0;
    skips_allowed = 0;
    skips_uncertain = 0;
    run_before = 1'b0;
    run_fall_watch = 1'b0;
    windows.delete();
  endfunction

  function automatic void open_slot();
    slot_open = 1'b1;
    slot_cycles = 0;
    slot_rise_edge = edge_count;
    slot_number = slots_started;
    slots_started++;
    slot_config = reg_shadow[ADDR_SLOT_CFG >> 2];
    if (slot_trace)
      $display("%.1f ns slot %0d opens, SLOT_CFG %h", $realtime, slot_number, slot_config);
    if (!reg_known[ADDR_SLOT_CFG >> 2])
      bench_fail("slot opened while the bench does not know SLOT_CFG");
    for (int g = 0; g < GROUPS; g++)
      if (!afe_run_seen[g] || afe_run_edge[g] != afe_run_edge[0])
        bench_fail($sformatf("slot opened without a common rise of afe_ctrl_run on group %0d", g));
    place_slot();
  endfunction

  // Intake, accumulation and everything downstream for the slot just closed
  function automatic void finish_slot();
    int frames;
    int quota;
    int taken;
    int global;
    int word;
    int field;
    int limit;
    int elapsed;
    bit started;
    bit timeout;
    longint unsigned last_edge;
    longint unsigned latest_edge;
    longint unsigned frame_edge;
    longint unsigned cut_edge;
    longint unsigned since_run;
    logic signed [14:0] trimmed;
    logic [7:0] index;
    logic [15:0] floor_value;
    logic signed [15:0] acc_i [NUM_CHANNELS][NUM_TONES];
    logic signed [15:0] acc_q [NUM_CHANNELS][NUM_TONES];
    bit sampled [NUM_CHANNELS];
    profile_t profile;
    channel_phase_t data_phase;
    polar_t polar;
    slot_result_t result;
    report_t words;
    bank_t bank;
    afe_sample_t sample;

    frames = (slot_config[5:0] == 0) ? 1 : int'(slot_config[5:0]);
    quota = frames * GROUP_CHANNELS;
    limit = frames * 128 + 512;
    timeout = 1'b0;
    latest_edge = slot_rise_edge;
    for (int c = 0; c < NUM_CHANNELS; c++)
      sampled[c] = 1'b0;

    // Intake as each group sees it. The slot control rose one edge before
    // slot_rise_edge, and a sample captured at the cut edge is not taken.
    cut_edge = slot_rise_edge - 1 + longint'(limit);
    for (int g = 0; g < GROUPS; g++) begin
      started = 1'b0;
      taken = 0;
      last_edge = 0;
      frame_edge = 0;
      for (int n = 0; n < afe_log[g].size(); n++) begin
        sample = afe_log[g][n];
        if (taken >= quota || sample.edge_index >= cut_edge)
          break;
        if (!started) begin
          if (!sample.frame)
            continue;
          started = 1'b1;
        end else if (sample.edge_index - last_edge < longint'(SAMPLE_SPACING)) begin
          if (overruns[g] < 255)
            overruns[g]++;
          continue;
        end
        if (taken % GROUP_CHANNELS == 0) begin
          if (taken > 0 && int'(sample.edge_index - frame_edge) > frame_cycles_max)
            frame_cycles_max = int'(sample.edge_index - frame_edge);
          frame_edge = sample.edge_index;
        end
        global = g * GROUP_CHANNELS + int'(sample.channel);
        trimmed = trim(sample.value, gain_of(global));
        since_run = sample.edge_index - afe_run_edge[g];
        for (int k = 0; k < NUM_TONES; k++) begin
          index = phase_index(reference_phase(since_run, tone_inc_of(k)));
          acc_i[global][k] = accumulate(acc_i[global][k], mix_i(trimmed, index), !sampled[global]);
          acc_q[global][k] = accumulate(acc_q[global][k], mix_q(trimmed, index), !sampled[global]);
        end
        sampled[global] = 1'b1;
        taken++;
        last_edge = sample.edge_index;
      end
      if (taken < quota)
        timeout = 1'b1;
      if (last_edge > latest_edge)
        latest_edge = last_edge;
    end

    // Slot control timing
    elapsed = int'(slot_fall_edge - slot_rise_edge);
    if (timeout) begin
      if (elapsed < limit - 8 || elapsed > limit + 24)
        bench_fail($sformatf("slot %0d closed after %0d cycles with samples missing; the timeout is %0d cycles",
                             slot_number, elapsed, limit));
    end else if (slot_fall_edge > latest_edge + 24) begin
      bench_fail($sformatf("slot %0d closed %0d cycles after its last sample", slot_number,
                           int'(slot_fall_edge - latest_edge)));
    end
    if (!timeout && elapsed > slot_ports_cycles_max)
      slot_ports_cycles_max = elapsed;

    // Magnitude, phase and baseline; a channel with no sample reads zero
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int k = 0; k < NUM_TONES; k++) begin
        if (!sampled[c]) begin
          acc_i[c][k] = '0;
          acc_q[c][k] = '0;
          unsampled_seen++;
        end
        if (acc_i[c][k] == 16'sh7FFF || acc_i[c][k] == -16'sh8000 || acc_q[c][k] == 16'sh7FFF
            || acc_q[c][k] == -16'sh8000)
          saturated_seen++;
        polar = cordic(acc_i[c][k], acc_q[c][k]);
        word = bank_word_of(c, k);
        field = bank_field_of(c, k);
        if (!sram_known[0][word])
          bench_fail($sformatf("bench does not know noise floor word %0d", word));
        floor_value = sram_shadow[0][word][16 * field +: 16];
        profile[c][k] = baseline(polar.magnitude, floor_value);
        if (k == TONE_DATA)
          data_phase[c] = polar.phase;
      end
    end

    // Peaks, packet and report
    result = slot_result(profile, data_phase, reg_shadow[ADDR_THRESHOLD >> 2][15:0], decoder);
    words = report_words(result, 16'(slot_number), 11'(slot_line), timeout);
    u_report.expected.push_back('{words, slot_line_known ? 64'hFFFFFFFFFFFFFFFF : ~64'h7FF, slot_number});
    decoder = result.decoder.state;
    last_words = words;
    results.push_back(result);
    slots_done++;
    if (slot_trace)
      $display("%.1f ns slot %0d closed after %0d cycles, expecting %h %h", $realtime, slot_number, elapsed,
               words[0], words[1]);
    if (timeout)
      timeouts++;
    if (result.decoder.packet_good)
      packets++;
    if (result.decoder.crc_error)
      crc_errors++;

    // Slot bank image
    for (int w = 0; w < 256; w++)
      bank[w] = sram_shadow[1 + slot_number % 2][w];
    bank_write(bank, profile, data_phase);
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int k = 0; k < NUM_TONES; k++)
        sram_known[1 + slot_number % 2][bank_word_of(c, k)] = 1'b1;
    for (int w = 192; w < 224; w++)
      sram_known[1 + slot_number % 2][w] = 1'b1;
    for (int w = 0; w < 256; w++)
      sram_shadow[1 + slot_number % 2][w] = bank[w];
  endfunction

  // Per-cycle checks of the AFE controls
  always @(posedge clk) begin
    logic [7:0] controls [GROUPS];
    bit busy_now;

    for (int g = 0; g < GROUPS; g++)
      controls[g] = {afe_ctrl_run[g], afe_ctrl_slot[g], afe_ctrl_type[g], afe_ctrl_intrst[g], afe_ctrl_gain[g]};
    if (checking) begin
      for (int g = 1; g < GROUPS; g++)
        if (controls[g] !== controls[0])
          bench_fail($sformatf("AFE controls differ: group 0 %b, group %0d %b", controls[0], g, controls[g]));
      if (core_quiet && controls[0] !== '0)
        bench_fail($sformatf("AFE controls %b while the core is in reset", controls[0]));

      take_vsyncs();
      take_windows();
      if (slot_finish_pending) begin
        slot_finish_pending = 1'b0;
        finish_slot();
      end

      if (core_up) begin
        if (afe_ctrl_slot[0] && !slot_open) begin
          open_slot();
          ->slot_opened;
        end else if (!afe_ctrl_slot[0] && slot_open) begin
          slot_open = 1'b0;
          slot_fall_edge = edge_count;
          slot_finish_pending = 1'b1;
          ->slot_closed;
        end

        if (slot_open) begin
          slot_cycles++;
          if (afe_ctrl_intrst[0] !== (slot_cycles <= 16))
            bench_fail($sformatf("afe_ctrl_intrst is %b in cycle %0d of the slot", afe_ctrl_intrst[0], slot_cycles));
          if (afe_ctrl_type[0] !== slot_config[9:8] || afe_ctrl_gain[0] !== slot_config[14:12])
            bench_fail($sformatf("AFE type %b gain %b, SLOT_CFG at the slot start was %h", afe_ctrl_type[0],
                                 afe_ctrl_gain[0], slot_config));
          if (!afe_ctrl_run[0])
            bench_fail("afe_ctrl_slot high while afe_ctrl_run is low");
        end else if (afe_ctrl_intrst[0]) begin
          bench_fail("afe_ctrl_intrst high outside a slot");
        end

        // Reference phases run while enabled, and until the last slot is done
        if (afe_ctrl_run[0] && !run_before && enable_state == FORBIDDEN)
          bench_fail("afe_ctrl_run rose while CTRL.enable is clear");
        if (!afe_ctrl_run[0] && run_before) begin
          if (enable_state == ALLOWED)
            bench_fail("afe_ctrl_run fell while CTRL.enable is set");
          if (slot_open || slot_finish_pending)
            bench_fail("afe_ctrl_run fell before the slot was finished");
          run_fall_edge = edge_count;
          run_fall_watch = u_report.expected.size() > 0;
        end
        if (run_fall_watch && u_report.expected.size() == 0)
          run_fall_watch = 1'b0;
        if (run_fall_watch && edge_count > run_fall_edge + 60 && u_report.ready_mode == 0)
          bench_fail("afe_ctrl_run fell before the last slot's report was complete");
        if (enable_state == ALLOWED && edge_count > enable_on_edge + 40 && !afe_ctrl_run[0])
          bench_fail("afe_ctrl_run low although CTRL.enable is set");
        run_before = afe_ctrl_run[0];
      end

      busy_now = slot_busy();
      if (busy_before && !busy_now)
        idle_since = $realtime;
      busy_before = busy_now;
      finish_windows();
    end
  end

  // Quiet points

  task automatic wait_slots(int count, int cycle_limit);
    int waited;
    waited = 0;
    while (slots_done < count && waited < cycle_limit) begin
      @(posedge clk);
      waited++;
    end
    if (slots_done < count)
      bench_fail($sformatf("only %0d of %0d slots finished within %0d cycles", slots_done, count, cycle_limit));
  endtask

  // Slots by number since the last core reset
  task automatic wait_open(int number);
    wait (slots_started > number);
  endtask

  task automatic wait_closed(int number);
    wait (slots_started > number + 1 || (slots_started == number + 1 && !slot_open));
  endtask

  task automatic wait_idle(int cycle_limit);
    logic [31:0] status;
    int outcome;
    int waited;
    waited = 0;
    status = '1;
    while (waited < cycle_limit) begin
      repeat (40) @(posedge clk);
      waited += 40;
      if (slot_open || slot_finish_pending)
        continue;
      reg_read(ADDR_STATUS, status, outcome);
      if (status[3:1] == 3'b000)
        break;
    end
    if (status[3:1] != 3'b000)
      bench_fail($sformatf("STATUS still %h after %0d cycles with no new slot", status, cycle_limit));
    if (u_report.ready_mode != 2) begin
      waited = 0;
      while (u_report.expected.size() > 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
    end
    if (u_report.expected.size() > 0) begin
      if (u_report.drops_allowed) begin
        u_report.dropped += u_report.expected.size();
        u_report.expected.delete();
      end else begin
        bench_fail($sformatf("report of slot %0d never arrived", u_report.expected[0].slot));
      end
    end
  endtask

  // Bits 3:1 are only known when the block is idle
  task automatic check_status(bit idle = 1'b1);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = {27'd0, enable_state == ALLOWED, 3'b000, display_surely_running()};
    mask = 32'hFFFFFFFE;
    if (display_surely_running() || display_surely_stopped())
      mask = '1;
    if (!idle)
      mask[3:1] = 3'b000;
    if (enable_state == UNCERTAIN)
      mask[4] = 1'b0;
    reg_check(ADDR_STATUS, expected, "STATUS", mask);
  endtask

  // Counters and the fields of the last report, in the order they are read.
  // Each expected value is taken just before its own read, since the block
  // may still be counting. We go through them in a loop because Verilator
  // copies the whole register read into every place that calls reg_check,
  // and settle, which holds these reads, is called many times in each run.
  localparam int COUNTER_CHECKS = 11;

  typedef struct {
    logic [13:0] address;
    logic [31:0] expected;
    string name;
  } register_check_t;

  function automatic register_check_t counter_check(int index);
    case (index)
      0: return '{ADDR_SLOT_COUNT, 32'(slots_done % 65536), "SLOT_COUNT"};
      1: return '{ADDR_DROP_COUNT, 32'(u_report.dropped), "DROP_COUNT"};
      2: return '{ADDR_TIMEOUT_COUNT, 32'(timeouts), "TIMEOUT_COUNT"};
      3: return '{ADDR_OVERRUN_COUNT, {8'(overruns[3]), 8'(overruns[2]), 8'(overruns[1]), 8'(overruns[0])},
                  "OVERRUN_COUNT"};
      4: return '{ADDR_PACKET_COUNT, 32'(packets), "PACKET_COUNT"};
      5: return '{ADDR_CRC_ERROR_COUNT, 32'(crc_errors), "CRC_ERROR_COUNT"};
      6: return '{ADDR_TIP_POS, {4'd0, last_words[0][51:40], 4'd0, last_words[0][63:52]}, "TIP_POS"};
      7: return '{ADDR_RING_POS, {4'd0, last_words[0][27:16], 4'd0, last_words[0][39:28]}, "RING_POS"};
      8: return '{ADDR_PEN_DATA, {12'd0, last_words[1][35:32], 4'd0, last_words[1][47:36]}, "PEN_DATA"};
      9: return '{ADDR_LAST_FLAGS, {27'd0, last_words[1][15:11]}, "LAST_FLAGS"};
      default: return '{ADDR_LINE, 32'(u_display.line_count), "LINE"};
    endcase
  endfunction

  task automatic check_counters();
    register_check_t check;
    logic [31:0] skip;
    int beyond;
    int outcome;

    for (int index = 0; index < COUNTER_CHECKS; index++) begin
      check = counter_check(index);
      if (check.address != ADDR_LINE || u_display.line_known)
        reg_check(check.address, check.expected, check.name);
    end
    check_status();

    // The counter wraps at 65536, which the long packet run passes
    reg_read(ADDR_SKIP_COUNT, skip, outcome);
    beyond = (int'(skip) - skips_allowed % 65536 + 65536) % 65536;
    if (skips_uncertain == 0 && skip !== 32'(skips_allowed % 65536))
      bench_fail($sformatf("SKIP_COUNT reads %0d, the bench counted %0d skipped windows", skip, skips_allowed));
    if (skips_uncertain > 0 && (skip > 32'hFFFF || beyond > skips_uncertain))
      bench_fail($sformatf("SKIP_COUNT reads %0d, the bench counted %0d to %0d skipped windows", skip,
                           skips_allowed, skips_allowed + skips_uncertain));
  endtask

  task automatic check_bank_words(int bank);
    int words [$];
    logic [13:0] base;
    words = '{0, 1, 31, 63, 64, 100, 127, 192, 200, 223, 255};
    base = (bank == 0) ? ADDR_SLOT_BANK0 : ADDR_SLOT_BANK1;
    foreach (words[k]) begin
      reg_check_shadow(base + 14'(8 * words[k]), $sformatf("slot bank %0d word %0d low half", bank, words[k]));
      reg_check_shadow(base + 14'(8 * words[k]) + 14'd4, $sformatf("slot bank %0d word %0d high half", bank, words[k]));
    end
  endtask

  task automatic settle();
    u_display.freeze();
    wait_idle(8000);
    repeat (60) @(posedge clk);
    check_counters();
    if (slots_done > 0)
      check_bank_words((slots_done - 1) % 2);
    u_display.resume();
  endtask

  // Set-up

  task automatic write_floors(int highest);
    logic [63:0] value;
    int saved;
    saved = u_axi.max_delay;
    u_axi.max_delay = 0;
    for (int w = 0; w < ((NUM_TONES > 4) ? 192 : 128); w++) begin
      for (int f = 0; f < 4; f++)
        value[16 * f +: 16] = 16'($urandom_range(highest));
      if (w % 37 == 5)
        value[16 * TONE_NOISE +: 16] = 16'hFFFF;
      sram_known[0][w] = 1'b1;
      sram_shadow[0][w] = '0;
      sram_write_word(ADDR_NOISE_FLOOR + 14'(8 * w), value);
    end
    u_axi.max_delay = saved;
  endtask

  task automatic configure(int frames, int slot_type, int gain, int threshold);
    int saved;
    saved = u_axi.max_delay;
    u_axi.max_delay = 0;
    for (int k = 0; k < NUM_TONES; k++)
      reg_write(ADDR_TONE_INC + 14'(4 * k), 32'(scene.tone_inc[k]));
    reg_write(ADDR_SLOT_CFG, {17'd0, 3'(gain), 2'd0, 2'(slot_type), 2'd0, 6'(frames)});
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    u_axi.max_delay = saved;
  endtask

  // Calibration trims as software would load them
  task automatic write_gain_trims(int low, int high);
    int saved;
    saved = u_axi.max_delay;
    u_axi.max_delay = 0;
    for (int index = 0; index < 128; index++)
      reg_write(ADDR_GAIN_TRIM + 14'(4 * index), 32'($urandom_range(high, low)));
    u_axi.max_delay = saved;
  endtask

  task automatic set_enable(bit on);
    reg_write(ADDR_CTRL, {31'd0, on});
  endtask

  task automatic set_plans(afe_plan_t plan);
    for (int g = 0; g < GROUPS; g++)
      afe_plan[g] = plan;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    disp_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    afe_active = 1'b0;
    core_up = 1'b0;
    core_blocked = 1'b0;
    core_quiet = 1'b0;
    core_epoch = 0;
    core_release_time = 0;
    enable_state = FORBIDDEN;
    enable_on_edge = 0;
    display_state = FORBIDDEN;
    display_live = 1'b0;
    display_live_time = 0;
    display_down_time = 0;
    strict_placement = 1'b0;
    slot_trace = $test$plusargs("slot_trace");
    background_stop = 1'b0;
    background_busy = 1'b0;
    latency_seen = 1'b0;
    latency_min = 0;
    latency_max = 0;
    busy_before = 1'b0;
    idle_since = 0;
    frame_cycles_max = 0;
    saturated_seen = 0;
    unsampled_seen = 0;
    slot_ports_cycles_max = 0;
    slot_rise_edge = 0;
    slot_fall_edge = 0;
    slot_number = 0;
    slot_config = '0;
    slot_line = 0;
    slot_line_known = 1'b0;
    slot_cycles = 0;
    run_fall_edge = 0;
    for (int m = 0; m < 3; m++)
      for (int w = 0; w < 256; w++) begin
        sram_known[m][w] = 1'b0;
        sram_shadow[m][w] = '0;
      end
    reset_shadows();
    reset_slot_state();
    for (int g = 0; g < GROUPS; g++) begin
      afe_run_edge[g] = 0;
      afe_run_seen[g] = 1'b0;
    end

    // All resets are low from time zero; gate-level flops only clear once
    // their clocks run, so the checks start after some cycles in reset.
    repeat (24) @(posedge clk);
    checking = 1'b1;
    core_quiet = 1'b1;
    core_blocked = 1'b1;
    repeat (4) @(posedge disp_clk);
    #1.1;
    disp_rst_n = 1'b1;
    repeat (3) @(posedge axi_aclk);
    #0.9;
    axi_aresetn = 1'b1;
    repeat (5) @(posedge clk);
    #2.3;
    rst_n = 1'b1;
    wait (core_up);
  endtask

  // Pen movement

  function automatic real wander(real value, real step, real low, real high);
    value += step * (real'($urandom_range(2000)) / 1000.0 - 1.0);
    if (value < low)
      value = low;
    if (value > high)
      value = high;
    return value;
  endfunction

  function automatic void move_pen(real step);
    scene.tip_x = wander(scene.tip_x, step, 0.0, 63.0);
    scene.tip_y = wander(scene.tip_y, step, 0.0, 63.0);
    scene.ring_x = wander(scene.ring_x, step, 0.0, 63.0);
    scene.ring_y = wander(scene.ring_y, step, 0.0, 63.0);
  endfunction

  // Runs

  `include "pen_tb_runs.svh"

  // Watchdog
  realtime watchdog_us;

  function automatic realtime watchdog_default(string name);
    int count;
    case (name)
      "long_packets": begin
        if (!$value$plusargs("packets=%d", count))
          count = LONG_PACKETS;
        return 200.0 + 800.0 * count;
      end
      "packets": return 2500.0;
      "reset_traffic", "reset_minimum", "display", "reset_entry", "timeout_boundary": return 700.0;
      "strobes", "registers", "workload", "backpressure": return 500.0;
      default: return 350.0;
    endcase
  endfunction

  task automatic watchdog();
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 0.0;
      foreach (run_names[n])
        watchdog_us += watchdog_default(run_names[n]);
    end
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: the run did not finish within %.0f us", watchdog_us));
    $finish;
  endtask

  // A comma-separated list of runs goes one after the other, each from its
  // own power-on and with the random numbers reseeded
  function automatic void split_runs(string list);
    int first;
    first = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        run_names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  function automatic void restart_models();
    u_report.forget();
    u_report.drops_allowed = 1'b0;
    u_report.received = 0;
    u_report.dropped = 0;
    u_display.pixel_checked = 0;
    u_display.core_listening = 1'b0;
    u_display.forget_line();
    u_display.windows.delete();
    u_display.vsyncs.delete();
    u_axi.max_delay = 3;
    results.delete();
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    split_runs(test_list);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fork
      watchdog();
    join_none
    failures = 0;
    entry_falls = 0;
    if (run_names[0] == "reset_entry")
      fork
        power_up_watch();
      join_none

    foreach (run_names[n]) begin
      test_name = run_names[n];
      void'($urandom(seed));
      default_scene();
      set_plans(default_plan());
      u_report.ready_mode = 0;
      if (n > 0)
        restart_models();

      power_on();
      $display("run %s, seed %0d, clk %.3f ns, axi_aclk delay %0d ps, disp_clk phase %0d ps, %0d tones",
               test_name, seed, clk_period, axi_delay_ps, disp_phase_ps, NUM_TONES);
      run_one();
      $display("slots %0d, reports %0d, dropped %0d, slot latency %.1f to %.1f ns, AXI %0d writes %0d reads, pixels %0d",
               slots_done, u_report.received, u_report.dropped, latency_min, latency_max, u_axi.writes_done,
               u_axi.reads_done, u_display.pixel_checked);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Each run goes in a fork of its own, which Verilator writes as a C++
  // function of its own. With every run inlined into this process, the C++
  // compiler took some 20 minutes over the one function. A fork with a
  // single branch starts at once and hands back at its end, so everything
  // happens in the order it would with a plain call.
  task automatic run_one();
    case (test_name)
      "workload": fork run_workload(); join
      "registers": fork run_registers(); join
      "accumulate": fork run_accumulate(); join
      "overrun": fork run_overrun(); join
      "skip": fork run_skip(); join
      "backpressure": fork run_backpressure(); join
      "strobes": fork run_strobes(); join
      "reset_traffic": fork run_reset_traffic(); join
      "reset_minimum": fork run_reset_minimum(); join
      "reset_axi": fork run_reset_axi(); join
      "display": fork run_display(); join
      "reset_strobes": fork run_reset_strobes(); join
      "packets": fork run_packets(); join
      "reset_entry": fork run_reset_entry(); join
      "long_packets": fork run_long_packets(); join
      "interpolation": fork run_interpolation(); join
      "timeout_boundary": fork run_timeout_boundary(); join
      "reset_pending": fork run_reset_pending(); join
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

endmodule
