// Shared types, register map and pen signal synthesis of the testbench

package pen_tb_pkg;

  import pen_model_pkg::*;

  // Register map
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0004;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_SLOT_CFG = 14'h000C;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0010;
  localparam logic [13:0] ADDR_TONES = 14'h0014;
  localparam logic [13:0] ADDR_TONE_INC = 14'h0020;
  localparam logic [13:0] ADDR_SLOT_COUNT = 14'h0040;
  localparam logic [13:0] ADDR_SKIP_COUNT = 14'h0044;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h0048;
  localparam logic [13:0] ADDR_TIMEOUT_COUNT = 14'h004C;
  localparam logic [13:0] ADDR_OVERRUN_COUNT = 14'h0050;
  localparam logic [13:0] ADDR_PACKET_COUNT = 14'h0054;
  localparam logic [13:0] ADDR_CRC_ERROR_COUNT = 14'h0058;
  localparam logic [13:0] ADDR_TIP_POS = 14'h0060;
  localparam logic [13:0] ADDR_RING_POS = 14'h0064;
  localparam logic [13:0] ADDR_PEN_DATA = 14'h0068;
  localparam logic [13:0] ADDR_LAST_FLAGS = 14'h006C;
  localparam logic [13:0] ADDR_LINE = 14'h0070;
  localparam logic [13:0] ADDR_GAIN_TRIM = 14'h0800;
  localparam logic [13:0] ADDR_NOISE_FLOOR = 14'h2000;
  localparam logic [13:0] ADDR_SLOT_BANK0 = 14'h3000;
  localparam logic [13:0] ADDR_SLOT_BANK1 = 14'h3800;

  localparam logic [31:0] ID_VALUE = 32'h50454E01;
  localparam logic [31:0] SLOT_CFG_MASK = 32'h0000733F;

  // AXI responses, and the outcome of a transfer that an AXI reset forgot
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int OUTCOME_LOST = -1;

  // Window permissions
  localparam int FORBIDDEN = 0;
  localparam int UNCERTAIN = 1;
  localparam int ALLOWED = 2;

  localparam int GROUPS = 4;
  localparam int GROUP_CHANNELS = 32;

  // Samples per group need this many cycles between them
  localparam int SAMPLE_SPACING = (NUM_TONES > 4) ? 3 : 2;

  // One sample as it crossed an AFE port
  typedef struct {
    longint unsigned edge_index;
    logic [4:0] channel;
    logic [13:0] value;
    logic frame;
  } afe_sample_t;

  // How an AFE behaves in the slots to come
  typedef struct {
    int start_min;          // cycles from the slot control to the first sample
    int start_max;
    int spacing;            // cycles between samples
    int lead_samples;       // samples without the frame flag ahead of the first frame
    int order;              // 0 ascending, 1 descending, 2 shuffled once, 3 shuffled each frame
    int repeat_each;        // copies of each sample, one cycle apart
    int tight_every;        // every n-th sample comes one cycle early
    int tight_limit;        // number of early samples per slot
    int stop_after;         // samples sent before the AFE goes quiet, -1 for never
    int held_index;         // sample held back to a set edge, -1 for none
    int held_edge;          // its capture edge, counted from the edge at which the slot control rose
    int burst_channel;      // channel sent for a whole frame, -1 for none
    int burst_frame;
  } afe_plan_t;

  // Pen and interference seen by the electrodes
  typedef struct {
    real tip_x;
    real tip_y;
    real ring_x;
    real ring_y;
    real width;
    real tip_amplitude;
    real ring_amplitude;
    real data_amplitude;
    real hum_amplitude;
    int noise;
    int tone_offset [6];
    int data_offset;
    int square_channel [2];
    int square_sign [2];
    int square_flip [2];
    logic [15:0] tone_inc [6];
  } pen_scene_t;

  // Blanking window start seen at the display port
  typedef struct {
    realtime at;
    int line;
    bit line_known;
    bit late;
  } window_t;

  // Report the bench expects
  typedef struct {
    report_t words;
    logic [63:0] mask1;
    int slot;
  } expected_report_t;

  // Bench state shared by the models
  int failures;
  pen_scene_t scene;
  afe_plan_t afe_plan [GROUPS];
  afe_sample_t afe_log [GROUPS][$];
  longint unsigned afe_run_edge [GROUPS];
  bit afe_run_seen [GROUPS];

  // Every mismatch comes through here. Verilator stops at the first $error,
  // so the verdict line goes out ahead of it.
  function automatic void bench_fail(string text);
    failures++;
    $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  function automatic afe_plan_t default_plan();
    afe_plan_t plan;
    plan.start_min = 2;
    plan.start_max = 20;
    plan.spacing = SAMPLE_SPACING;
    plan.lead_samples = 0;
    plan.order = 0;
    plan.repeat_each = 1;
    plan.tight_every = 0;
    plan.tight_limit = 0;
    plan.stop_after = -1;
    plan.held_index = -1;
    plan.held_edge = 0;
    plan.burst_channel = -1;
    plan.burst_frame = 0;
    return plan;
  endfunction

  // Tone increments of the frame grid: over eight frames the tip, ring and
  // data tones are orthogonal on every electrode, because their phase steps
  // per 64 cycles are 1/8, 2/8 and 3/8 of a turn.
  function automatic void default_scene();
    scene.tip_x = 20.3;
    scene.tip_y = 41.6;
    scene.ring_x = 22.1;
    scene.ring_y = 39.2;
    scene.width = 0.9;
    scene.tip_amplitude = 2600.0;
    scene.ring_amplitude = 1500.0;
    scene.data_amplitude = 2200.0;
    scene.hum_amplitude = 90.0;
    scene.noise = 40;
    scene.tone_offset = '{0, 9000, 21000, 5000, 30000, 47000};
    scene.data_offset = 0;
    scene.square_channel = '{-1, -1};
    scene.square_sign = '{1, 1};
    scene.square_flip = '{-1, -1};
    scene.tone_inc = '{16'd128, 16'd256, 16'd384, 16'd1517, 16'd704, 16'd2210};
  endfunction

  function automatic real bell(real distance, real width);
    return $exp(-(distance * distance) / (2.0 * width * width));
  endfunction

  function automatic real tone_wave(longint unsigned since_run, int tone, int offset);
    longint unsigned turns;
    turns = (since_run * longint'(scene.tone_inc[tone]) + longint'(offset)) % 65536;
    return $cos(2.0 * 3.14159265358979 * real'(turns) / 65536.0);
  endfunction

  // Sample of one electrode at a given number of clk edges after e0
  function automatic logic [13:0] synthesize(int group, int channel, longint unsigned since_run, int index);
    int global;
    real position;
    real tip_reach;
    real ring_reach;
    real value;
    int level;

    global = group * GROUP_CHANNELS + channel;
    for (int k = 0; k < 2; k++) begin
      if (scene.square_channel[k] == global) begin
        level = scene.square_sign[k];
        if (scene.square_flip[k] >= 0 && index >= scene.square_flip[k])
          level = -level;
        if (tone_wave(since_run, TONE_TIP, scene.tone_offset[TONE_TIP]) < 0.0)
          level = -level;
        return (level > 0) ? 14'h1FFF : 14'h2000;
      end
    end

    position = real'(global % 64);
    if (global < 64) begin
      tip_reach = bell(position - scene.tip_x, scene.width);
      ring_reach = bell(position - scene.ring_x, scene.width);
    end else begin
      tip_reach = bell(position - scene.tip_y, scene.width);
      ring_reach = bell(position - scene.ring_y, scene.width);
    end

    value = scene.tip_amplitude * tip_reach * tone_wave(since_run, TONE_TIP, scene.tone_offset[TONE_TIP]);
    value += scene.ring_amplitude * ring_reach * tone_wave(since_run, TONE_RING, scene.tone_offset[TONE_RING]);
    value += scene.data_amplitude * tip_reach
             * tone_wave(since_run, TONE_DATA, scene.tone_offset[TONE_DATA] + scene.data_offset);
    value += scene.hum_amplitude * tone_wave(since_run, TONE_NOISE, scene.tone_offset[TONE_NOISE]);
    level = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (scene.noise > 0)
      level += int'($urandom_range(2 * scene.noise)) - scene.noise;
    if (level > 8191)
      level = 8191;
    if (level < -8192)
      level = -8192;
    return 14'(level);
  endfunction

endpackage
