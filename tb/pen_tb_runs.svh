// Run programs of pen_tb, included inside the module

  // Register reads in the background, as software polling would do
  task automatic background_reads(bit resets_expected);
    logic [31:0] data;
    logic [13:0] address;
    int outcome;
    int epoch;
    background_busy = 1'b1;
    while (!background_stop) begin
      repeat ($urandom_range(400, 150)) @(posedge clk);
      if (background_stop)
        break;
      case ($urandom_range(4))
        0: address = ADDR_STATUS;
        1: address = ADDR_TIP_POS;
        2: address = ADDR_LINE;
        3: address = ADDR_SLOT_COUNT;
        default: address = ADDR_ID;
      endcase
      epoch = core_epoch;
      reg_read(address, data, outcome);
      if (resets_expected && (outcome == OUTCOME_LOST || epoch != core_epoch || !core_up))
        continue;
      if (outcome != int'(RESP_OKAY))
        bench_fail($sformatf("background read of %h answered %0d", address, outcome));
      if (address == ADDR_ID && data !== ID_VALUE)
        bench_fail($sformatf("ID reads %h", data));
    end
    background_busy = 1'b0;
  endtask

  task automatic start_background(bit resets_expected);
    background_stop = 1'b0;
    fork
      background_reads(resets_expected);
    join_none
    #1;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    wait (!background_busy);
  endtask

  // Workload: four AFEs at full rate through several slots
  task automatic run_workload();
    afe_plan_t plan;
    int slots;

    if (!$value$plusargs("slots=%d", slots))
      slots = 10;
    plan = default_plan();
    plan.start_max = 12;
    set_plans(plan);
    afe_plan[1].lead_samples = 7;
    afe_plan[3].order = 2;
    u_report.ready_mode = 1;
    u_report.ready_percent = 85;

    write_floors(48);
    write_gain_trims(100, 156);
    configure(4, 1, 3, 256);
    set_enable(1'b1);
    u_display.start();
    start_background(1'b0);

    for (int n = 0; n < slots; n++) begin
      @(slot_closed);
      move_pen(1.5);
      if ($urandom_range(1))
        scene.data_offset = (scene.data_offset + 32768) % 65536;
      if (n == 4) begin
        scene.tip_amplitude = 0.0;
        scene.data_amplitude = 0.0;
      end
      if (n == 5) begin
        scene.tip_amplitude = 2600.0;
        scene.data_amplitude = 2200.0;
      end
    end
    wait_slots(slots, 20000);

    stop_background();
    settle();
    if (frame_cycles_max == 0)
      bench_fail("no frame time was measured");
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("longest slot at the AFE ports %0d cycles", slot_ports_cycles_max);
  endtask

  // Reset values, map, strobes, arbitration and SRAM windows while slots run
  task automatic check_reset_values();
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [13:0] address;
    for (int index = 0; index < 1024; index++) begin
      address = 14'(4 * index);
      case (map_kind(address, mask, reset_value))
        MAP_RW, MAP_RO:
          if (address == ADDR_STATUS)
            check_status();
          else if (address != ADDR_LINE)
            reg_check(address, reset_value, $sformatf("register %h after reset", address));
        default: ;
      endcase
    end
  endtask

  task automatic check_unmapped();
    logic [13:0] unmapped [$];
    unmapped = '{14'h0018, 14'h001C, 14'h003C, 14'h005C, 14'h0074, 14'h0100, 14'h07FC, 14'h0A00, 14'h0FFC,
                 14'h1000, 14'h1004, 14'h1FFC, 14'h2800, 14'h2804, 14'h2FFC};
    unmapped.push_back(ADDR_TONE_INC + 14'(4 * NUM_TONES));
    foreach (unmapped[k]) begin
      reg_check(unmapped[k], '0, "unmapped");
      reg_write(unmapped[k], 32'hFFFFFFFF);
    end
  endtask

  task automatic check_read_only_writes();
    logic [13:0] read_only [$];
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_TONES, ADDR_SLOT_COUNT, ADDR_SKIP_COUNT, ADDR_DROP_COUNT,
                  ADDR_TIMEOUT_COUNT, ADDR_OVERRUN_COUNT, ADDR_PACKET_COUNT, ADDR_CRC_ERROR_COUNT,
                  ADDR_TIP_POS, ADDR_RING_POS, ADDR_PEN_DATA, ADDR_LAST_FLAGS, ADDR_LINE};
    foreach (read_only[k])
      reg_write(read_only[k], 32'hA5A5A5A5);
  endtask

  task automatic check_masks_and_strobes();
    reg_write(ADDR_SLOT_CFG, 32'hFFFFFFFF);
    reg_check(ADDR_SLOT_CFG, SLOT_CFG_MASK, "SLOT_CFG with every bit written");
    reg_write(ADDR_THRESHOLD, 32'hFFFFFFFF);
    reg_check(ADDR_THRESHOLD, 32'h0000FFFF, "THRESHOLD with every bit written");
    for (int k = 0; k < NUM_TONES; k++) begin
      reg_write(ADDR_TONE_INC + 14'(4 * k), 32'hFFFFFFFF);
      reg_check(ADDR_TONE_INC + 14'(4 * k), 32'h0000FFFF, "TONE_INC with every bit written");
    end
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    reg_check(ADDR_CTRL, 32'h00000000, "CTRL with bits 31:1 written");
    reg_write(ADDR_GAIN_TRIM + 14'd20, 32'hFFFFFFFF);
    reg_check(ADDR_GAIN_TRIM + 14'd20, 32'h000000FF, "GAIN_TRIM with every bit written");

    // Byte strobes
    reg_write(ADDR_THRESHOLD, 32'h00001234);
    reg_write(ADDR_THRESHOLD, 32'hABCDEF56, 4'b0001);
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD after a byte 0 write");
    reg_write(ADDR_THRESHOLD, 32'hABCDEF77, 4'b0010);
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD after a byte 1 write");
    reg_write(ADDR_THRESHOLD, 32'h99999999, 4'b1100);
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD after a byte 2 and 3 write");
    reg_write(ADDR_THRESHOLD, 32'h99999999, 4'b0000);
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD after a write with no strobe");
    reg_write(ADDR_GAIN_TRIM + 14'd28, 32'h00005500, 4'b0010);
    reg_check_shadow(ADDR_GAIN_TRIM + 14'd28, "GAIN_TRIM after a byte 1 write");
    reg_write(ADDR_GAIN_TRIM + 14'd28, 32'h00000055, 4'b0001);
    reg_check_shadow(ADDR_GAIN_TRIM + 14'd28, "GAIN_TRIM after a byte 0 write");
    reg_write(ADDR_SLOT_CFG, 32'h00000004);
    reg_write(ADDR_SLOT_CFG, 32'h00007F3F, 4'b0010);
    reg_check_shadow(ADDR_SLOT_CFG, "SLOT_CFG after a byte 1 write");
    sram_write_word(ADDR_NOISE_FLOOR + 14'(8 * 250), 64'h2222222211111111);
    sram_known[0][250] = 1'b1;
    for (int pattern = 0; pattern < 16; pattern++) begin
      reg_write(ADDR_NOISE_FLOOR + 14'(8 * 250) + 14'(4 * (pattern % 2)), $urandom(), 4'(pattern));
      reg_check_shadow(ADDR_NOISE_FLOOR + 14'(8 * 250), "noise floor word 250 low half after a strobed write");
      reg_check_shadow(ADDR_NOISE_FLOOR + 14'(8 * 250) + 14'd4, "noise floor word 250 high half after a strobed write");
    end

    // Address bits 1:0 are ignored
    reg_check(14'h0003, ID_VALUE, "ID read at an unaligned address");
    reg_write(ADDR_THRESHOLD + 14'd2, 32'h00000321);
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD written at an unaligned address");
  endtask

  // With a read and a write waiting together, the one that did not go last goes first
  task automatic check_arbitration();
    logic [31:0] data;
    int outcome;
    int saved;
    saved = u_axi.max_delay;
    u_axi.max_delay = 0;

    reg_write(ADDR_THRESHOLD, 32'h00001111);
    reg_check(ADDR_THRESHOLD, 32'h00001111, "THRESHOLD");
    fork
      reg_write(ADDR_THRESHOLD, 32'h00002222);
      u_axi.read(ADDR_THRESHOLD, data, outcome);
    join
    if (outcome != int'(RESP_OKAY) || data !== 32'h00002222)
      bench_fail($sformatf("a read waiting with a write after a read gave %h, so the write did not go first", data));

    reg_write(ADDR_THRESHOLD, 32'h00003333);
    fork
      reg_write(ADDR_THRESHOLD, 32'h00004444);
      u_axi.read(ADDR_THRESHOLD, data, outcome);
    join
    if (outcome != int'(RESP_OKAY) || data !== 32'h00003333)
      bench_fail($sformatf("a read waiting with a write after a write gave %h, so the read did not go first", data));
    u_axi.max_delay = saved;
  endtask

  // The noise floor of channel 0 is put back at once, because the interface
  // does not say when in a slot the profile writer reads a floor.
  task automatic touch_sram_edges();
    logic [13:0] edges [$];
    logic [63:0] kept;
    edges = '{ADDR_NOISE_FLOOR, 14'h27F8, ADDR_SLOT_BANK0, 14'h37F8, ADDR_SLOT_BANK1, 14'h3FF8};
    foreach (edges[k]) begin
      kept = sram_shadow[sram_of(edges[k])][int'(edges[k][10:3])];
      sram_write_word(edges[k], {$urandom(), $urandom()});
      sram_known[sram_of(edges[k])][int'(edges[k][10:3])] = 1'b1;
      reg_check_shadow(edges[k], "first or last SRAM word, low half");
      reg_check_shadow(edges[k] + 14'd4, "first or last SRAM word, high half");
      if (edges[k] == ADDR_NOISE_FLOOR) begin
        sram_write_word(edges[k], kept);
        reg_check_shadow(edges[k], "noise floor word 0 put back, low half");
      end
    end
  endtask

  // Latency of an SRAM read in AXI cycles, from the address handshake to the data
  task automatic timed_sram_read(logic [13:0] address, bit compare, output int cycles);
    logic [31:0] data;
    int outcome;
    int saved;
    saved = u_axi.max_delay;
    u_axi.max_delay = 0;
    if (compare) begin
      reg_check_shadow(address, "SRAM word read for its latency");
    end else begin
      reg_read(address, data, outcome);
      if (outcome != int'(RESP_OKAY))
        bench_fail($sformatf("read of SRAM word %h answered %0d", address, outcome));
    end
    cycles = int'(u_axi.read_response_edge - u_axi.read_accept_edge);
    u_axi.max_delay = saved;
  endtask

  // Through the drain and the peak search the hardware uses the SRAMs nearly
  // every cycle, and the search reads 64 bank words in a row. An AXI read may
  // wait 4 clk cycles for its free cycle, which is 2 AXI cycles over the idle
  // latency. The bank of the slot is read without a compare, as it changes.
  task automatic check_sram_waits(int idle_cycles);
    logic [31:0] status;
    logic [13:0] bank_base;
    int outcome;
    int cycles;
    int longest;
    int rounds;

    bank_base = (slot_number % 2 == 0) ? ADDR_SLOT_BANK0 : ADDR_SLOT_BANK1;
    longest = 0;
    status = '1;
    for (rounds = 0; rounds < 100 && status[3:2] != 2'b00; rounds++) begin
      timed_sram_read(ADDR_NOISE_FLOOR + 14'(8 * (rounds % 128)), 1'b1, cycles);
      if (cycles > longest)
        longest = cycles;
      for (int n = 0; n < 3; n++) begin
        timed_sram_read(bank_base + 14'(8 * ((37 * rounds + 11 * n) % 128)), 1'b0, cycles);
        if (cycles > longest)
          longest = cycles;
      end
      reg_read(ADDR_STATUS, status, outcome);
      if (rounds == 0 && status[3:2] == 2'b00)
        bench_fail("the drain and the peak search were over before the SRAM reads began");
    end

    if (status[3:2] != 2'b00)
      bench_fail($sformatf("STATUS still %h after %0d rounds of SRAM reads", status, rounds));
    if (longest > idle_cycles + 2)
      bench_fail($sformatf("an SRAM read took %0d AXI cycles during the drain or search, %0d on an idle block",
                           longest, idle_cycles));
  endtask

  task automatic run_registers();
    int idle_cycles;

    check_reset_values();
    reg_check(ADDR_LINE, 32'd0, "LINE after reset");
    for (int index = 0; index < 128; index++)
      reg_check(ADDR_GAIN_TRIM + 14'(4 * index), 32'd128, "GAIN_TRIM after reset");
    check_unmapped();
    check_read_only_writes();
    check_reset_values();
    check_masks_and_strobes();
    check_arbitration();

    write_floors(40);
    timed_sram_read(ADDR_NOISE_FLOOR + 14'(8 * 3), 1'b1, idle_cycles);
    configure(16, 2, 5, 300);
    for (int k = 0; k < NUM_TONES; k++)
      reg_check_shadow(ADDR_TONE_INC + 14'(4 * k), "TONE_INC");
    for (int k = 0; k < 12; k++)
      reg_write(ADDR_GAIN_TRIM + 14'(4 * $urandom_range(127)), 32'($urandom_range(255, 64)));
    set_enable(1'b1);
    u_display.start();

    // Slot 0: SRAM edges and status while the slot is open
    wait_open(0);
    reg_check(ADDR_STATUS, 32'h00000013, "STATUS in an open slot");
    touch_sram_edges();
    reg_write(ADDR_THRESHOLD, 32'h00000180);
    if (!slot_open)
      bench_fail("the bench's SRAM accesses outlasted the slot");
    wait_closed(0);
    reg_write(14'h09FC, 32'h000000A7);
    reg_check_shadow(14'h09FC, "GAIN_TRIM[3][31]");

    // Slot 1: profile of slot 0, and a frame count of zero for slot 2
    wait_open(1);
    check_bank_words(0);
    reg_write(ADDR_SLOT_CFG, 32'h00007300);
    if (!slot_open)
      bench_fail("the bench's slot bank reads outlasted the slot");

    // SRAM reads while slot 1 drains
    wait_closed(1);
    check_sram_waits(idle_cycles);

    // Slot 2, one frame long
    wait_open(2);
    check_bank_words(1);
    reg_write(ADDR_SLOT_CFG, 32'h00001108);
    if (slots_started != 3)
      bench_fail("slot 3 opened before the profile of slot 1 was read");

    // Slot 3: enable cleared while it is open
    wait_open(3);
    set_enable(1'b0);
    if (!slot_open)
      bench_fail("CTRL.enable was cleared after slot 3 had closed");
    wait_slots(4, 6000);
    repeat (3000) @(posedge clk);
    if (afe_ctrl_run[0] !== 1'b0)
      bench_fail("afe_ctrl_run still high long after CTRL.enable was cleared");
    if (slots_started != 4)
      bench_fail($sformatf("%0d slots started, CTRL.enable was cleared in the fourth", slots_started));
    check_status();

    // New tone increments while the phases stand still
    scene.tone_inc = '{16'd192, 16'd320, 16'd448, 16'd999, 16'd640, 16'd1024};
    configure(4, 2, 1, 256);
    set_enable(1'b1);
    wait_slots(7, 12000);
    settle();
  endtask

  // Back-to-back samples of one channel, saturation, channel orders and gains
  task automatic run_accumulate();
    afe_plan_t plan;

    plan = default_plan();
    set_plans(plan);
    afe_plan[0].burst_channel = 5;
    afe_plan[0].burst_frame = 1;
    afe_plan[1].order = 3;
    afe_plan[1].lead_samples = 5;
    afe_plan[2].burst_channel = 17;
    afe_plan[2].burst_frame = 1;
    afe_plan[3].order = 1;
    scene.square_channel = '{5, 64 + 17};
    scene.square_sign = '{1, -1};
    scene.square_flip = '{60, -1};

    write_floors(60);
    for (int index = 0; index < 128; index++)
      reg_write(ADDR_GAIN_TRIM + 14'(4 * index), 32'($urandom_range(255, 40)));
    reg_write(ADDR_GAIN_TRIM + 14'(4 * 5), 32'd255);
    reg_write(ADDR_GAIN_TRIM + 14'(4 * 81), 32'd255);
    reg_write(ADDR_GAIN_TRIM + 14'(4 * 100), 32'd0);
    configure(2, 0, 2, 256);
    set_enable(1'b1);
    u_display.start();

    wait_slots(3, 12000);
    set_plans(default_plan());
    afe_plan[0].order = 2;
    afe_plan[2].order = 3;
    scene.square_channel = '{-1, -1};
    reg_write(ADDR_SLOT_CFG, 32'h00000004);
    wait_slots(6, 12000);
    settle();
    if (saturated_seen == 0)
      bench_fail("no accumulator reached its limit, so saturation went unchecked");
  endtask

  // Samples too close together, an AFE that stops sending and one that starts late
  task automatic run_overrun();
    set_plans(default_plan());
    afe_plan[0].spacing = 1;
    afe_plan[0].repeat_each = 2;
    afe_plan[1].tight_every = 7;
    afe_plan[1].tight_limit = 9;

    write_floors(40);
    write_gain_trims(100, 156);
    configure(8, 1, 4, 256);
    set_enable(1'b1);
    u_display.start();

    // Slot 1: an AFE that stops sending, with the pen over group 1
    @(slot_closed);
    set_plans(default_plan());
    afe_plan[3].stop_after = 20;
    scene.tip_x = 56.3;
    scene.ring_x = 55.2;
    reg_write(ADDR_SLOT_CFG, 32'h00004102);
    @(slot_closed);
    set_plans(default_plan());
    reg_write(ADDR_SLOT_CFG, 32'h00000004);

    // Slot 3 writes the bank of slot 1. Group 1 starts long after the others,
    // so its drain runs alone at the end and the search must wait for it.
    @(slot_closed);
    afe_plan[1].start_min = 320;
    afe_plan[1].start_max = 320;
    scene.tip_x = 40.6;
    scene.ring_x = 41.9;
    wait_slots(4, 12000);
    settle();
    if (overruns[0] != 255 || timeouts != 1 || unsampled_seen == 0)
      bench_fail($sformatf("scenario gave %0d overruns on group 0, %0d timeouts and %0d unsampled accumulators",
                           overruns[0], timeouts, unsampled_seen));
  endtask

  // A slot at every blanking window where one can start
  task automatic run_skip();
    set_plans(default_plan());
    strict_placement = 1'b1;
    write_floors(40);
    write_gain_trims(100, 156);
    configure(0, 3, 6, 256);
    set_enable(1'b1);
    u_display.start();
    for (int n = 0; n < 12; n++) begin
      @(slot_closed);
      move_pen(0.6);
    end
    wait_slots(12, 4000);
    settle();
    if (skips_allowed == 0)
      bench_fail("no window was skipped, so SKIP_COUNT went unchecked");
  endtask

  // rpt_ready low for ten slots, then random
  task automatic run_backpressure();
    set_plans(default_plan());
    u_report.drops_allowed = 1'b1;
    u_report.ready_mode = 2;
    write_floors(40);
    write_gain_trims(100, 156);
    configure(1, 0, 0, 256);
    set_enable(1'b1);
    u_display.start();

    wait (slots_started == 11);
    u_report.ready_mode = 1;
    u_report.ready_percent = 40;
    wait (u_report.received == 4);
    if (u_report.last_slot != 3 || u_report.dropped != 0)
      bench_fail($sformatf("after the stall the fourth report was of slot %0d", u_report.last_slot));
    wait (u_report.received == 5);
    if (u_report.last_slot != 10 || u_report.dropped != 6)
      bench_fail($sformatf("the report after the stall was of slot %0d with %0d dropped, expected slot 10 and 6",
                           u_report.last_slot, u_report.dropped));
    wait_slots(15, 12000);
    settle();
  endtask

  // Coincident and close strobe events
  task automatic set_vsync(int line, int cycle, int glitch);
    u_display.wait_line(5);
    u_display.vsync_line = line;
    u_display.vsync_cycle = cycle;
    u_display.glitch_line = glitch;
  endtask

  task automatic run_strobes();
    int styles [6][3];
    set_plans(default_plan());
    strict_placement = 1'b1;
    write_floors(40);
    write_gain_trims(100, 156);
    configure(1, 2, 3, 256);
    set_enable(1'b1);
    u_display.start();

    styles = '{'{0, 0, -1}, '{23, 31, 3}, '{23, 30, -1}, '{0, 1, 7}, '{0, 2, -1}, '{22, 16, 11}};
    for (int s = 0; s < 6; s++) begin
      set_vsync(styles[s][0], styles[s][1], styles[s][2]);
      u_display.wait_line(2);
      u_display.wait_line(2);
      if (s == 2)
        settle();
    end
    wait_slots(slots_done + 2, 8000);
    settle();
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  // Edges after a release count from 1. After a core reset the ready outputs
  // rise within four edges, after an AXI reset exactly at the second.
  function automatic void check_first_acceptance(int which, longint unsigned accept_edge,
                                                 longint unsigned release_edge);
    int edge_number;
    edge_number = int'(accept_edge - release_edge) + 1;
    if (which == RESET_CORE && edge_number > 5)
      bench_fail($sformatf("first transfer after the core reset accepted at AXI edge %0d after release", edge_number));
    if (which == RESET_AXI && edge_number != 3)
      bench_fail($sformatf("first transfer after the AXI reset accepted at AXI edge %0d after release, expected 3",
                           edge_number));
  endfunction

  task automatic access_after_reset(int which, logic [31:0] value);
    longint unsigned edge_at_release;
    int saved;
    saved = u_axi.max_delay;
    u_axi.max_delay = 0;
    edge_at_release = u_axi.edge_index;
    reg_write(ADDR_THRESHOLD, value);
    check_first_acceptance(which, u_axi.write_accept_edge, edge_at_release);
    u_axi.max_delay = saved;
  endtask

  task automatic reset_in_traffic(int which, int length, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] earlier;
    int outcome;
    earlier = shadow_of(ADDR_THRESHOLD);
    fork
      begin
        repeat ($urandom_range(6)) @(posedge axi_aclk);
        u_axi.read(ADDR_THRESHOLD, data, outcome);
      end
      begin
        repeat ($urandom_range(8)) @(posedge clk);
        #($urandom_range(6000) / 1000.0);
        if (which == RESET_CORE) begin
          rst_n = 1'b0;
          #(length * clk_period);
          rst_n = 1'b1;
        end else begin
          axi_aresetn = 1'b0;
          #(length * 2.0 * clk_period);
          axi_aresetn = 1'b1;
        end
        access_after_reset(which, value);
      end
    join
    if (outcome == OUTCOME_LOST) begin
      if (which != RESET_AXI)
        bench_fail("a read was forgotten by a core reset");
    end else if (!((outcome == int'(RESP_OKAY) && (data === earlier || data === 32'h100 || data === value))
                   || (outcome == int'(RESP_SLVERR) && data === '0 && which == RESET_CORE)))
      bench_fail($sformatf("read in flight over the reset gave %h with response %0d", data, outcome));
    if (which == RESET_CORE)
      wait (core_up);
    reg_check(ADDR_ID, ID_VALUE, "ID after the reset");
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD written in the first cycle after the reset");
  endtask

  task automatic run_reset_traffic();
    set_plans(default_plan());
    u_report.ready_mode = 1;
    u_report.ready_percent = 70;
    write_floors(40);
    configure(4, 1, 2, 256);
    set_enable(1'b1);
    u_display.start();
    wait_slots(2, 8000);

    // Core reset during accumulation
    @(slot_opened);
    repeat (40) @(posedge clk);
    reset_in_traffic(RESET_CORE, 24, 32'h00000140);
    for (int w = 0; w < 128; w += 17) begin
      reg_check_shadow(ADDR_NOISE_FLOOR + 14'(8 * w), "noise floor kept over a core reset");
      reg_check_shadow(ADDR_NOISE_FLOOR + 14'(8 * w) + 14'd4, "noise floor kept over a core reset");
    end
    check_counters();
    configure(4, 1, 2, 256);
    set_enable(1'b1);
    wait_slots(2, 12000);

    // Core reset during the drain
    @(slot_closed);
    repeat (300) @(posedge clk);
    reset_in_traffic(RESET_CORE, 16, 32'h00000120);
    configure(4, 1, 2, 256);
    set_enable(1'b1);
    wait_slots(1, 12000);

    // Core reset while a report waits on the stream
    u_report.ready_mode = 2;
    wait (rpt_valid === 1'b1);
    repeat (5) @(posedge clk);
    reset_in_traffic(RESET_CORE, 30, 32'h00000100);
    u_report.ready_mode = 1;
    configure(4, 1, 2, 256);
    set_enable(1'b1);
    wait_slots(1, 12000);

    // AXI reset during a slot
    @(slot_opened);
    repeat (20) @(posedge clk);
    reset_in_traffic(RESET_AXI, 10, 32'h00000110);
    restore_unknown_registers();
    wait_slots(slots_done + 2, 12000);

    // Display reset in active video
    u_display.wait_active_cycle(9);
    #0.4;
    disp_rst_n = 1'b0;
    #(10.0 * disp_period);
    disp_rst_n = 1'b1;
    wait_slots(slots_done + 2, 12000);
    settle();
  endtask

  // The resets at their minimum lengths, alone and together, from a random state
  task automatic run_reset_minimum();
    int combinations [$];
    int which;
    logic [31:0] data;
    int outcome;

    combinations = '{RESET_CORE, RESET_AXI, RESET_DISPLAY, RESET_CORE | RESET_AXI | RESET_DISPLAY,
                     RESET_CORE | RESET_DISPLAY, RESET_AXI | RESET_DISPLAY, RESET_CORE | RESET_AXI};
    set_plans(default_plan());
    u_report.ready_mode = 1;
    u_report.ready_percent = 30;
    write_floors(40);
    configure(2, 1, 2, 256);
    set_enable(1'b1);
    u_display.start();

    foreach (combinations[n]) begin
      which = combinations[n];
      u_report.ready_percent = 10 + 20 * n;
      start_background(1'b1);
      repeat ($urandom_range(2500, 200)) @(posedge clk);
      pulse_resets(which, 16, 8, 8, $urandom_range(7000) / 1000.0);
      stop_background();
      if (which & RESET_CORE) begin
        wait (core_up);
        check_reset_values();
        for (int w = 0; w < 128; w += 31)
          reg_check_shadow(ADDR_NOISE_FLOOR + 14'(8 * w), "noise floor kept over a core reset");
        configure(2, 1, 2, 256);
        set_enable(1'b1);
      end else begin
        restore_unknown_registers();
        reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD over a reset of another domain");
        reg_check_shadow(ADDR_SLOT_CFG, "SLOT_CFG over a reset of another domain");
        reg_check_shadow(ADDR_TONE_INC, "TONE_INC[0] over a reset of another domain");
      end
      reg_read(ADDR_ID, data, outcome);
      if (outcome != int'(RESP_OKAY) || data !== ID_VALUE)
        bench_fail($sformatf("ID read after reset combination %0d gave %h, response %0d", which, data, outcome));
      wait_slots(slots_done + 1, 14000);
    end
    u_report.ready_mode = 0;
    settle();
  endtask

  // rst_n and axi_aresetn in each core cycle of an AXI read and of a write
  task automatic reset_during_transfer(bit is_write, int which, int phase, realtime offset);
    logic [31:0] data;
    logic [31:0] later;
    logic [31:0] earlier;
    longint unsigned release_edge;
    longint unsigned accept_edge;
    longint unsigned fall_edges;
    longint unsigned handshake_edge;
    bit handed_over;
    int outcome;
    int follow_outcome;

    earlier = 32'h00000200 + 32'(phase);
    reg_write(ADDR_THRESHOLD, earlier);
    @(posedge axi_aclk);
    u_axi.write_accept_edge = 0;
    u_axi.write_data_edge = 0;
    fall_edges = 0;
    fork
      begin
        if (is_write)
          u_axi.write(ADDR_THRESHOLD, 32'h00000777, 4'hF, outcome);
        else
          u_axi.read(ADDR_THRESHOLD, data, outcome);
      end
      begin
        repeat (phase) @(posedge clk);
        #(offset);
        if (which == RESET_CORE) begin
          rst_n = 1'b0;
          #(16.0 * clk_period);
          rst_n = 1'b1;
        end else begin
          fall_edges = u_axi.edge_index;
          axi_aresetn = 1'b0;
          #(16.0 * clk_period);
          axi_aresetn = 1'b1;
        end
        release_edge = u_axi.edge_index;

        // Access in the first cycle after the reset, on the other channel
        if (is_write)
          u_axi.read(ADDR_ID, later, follow_outcome);
        else
          u_axi.write(ADDR_THRESHOLD, 32'h00000555, 4'hF, follow_outcome);
        accept_edge = is_write ? u_axi.read_accept_edge : u_axi.write_accept_edge;
      end
    join

    // A write that the front end handed to the core before axi_aresetn fell
    // is performed, and one that it had not is dropped (interface
    // specification, Resets). The front end is idle here, so it hands the
    // write over at the first axi_aclk edge after both handshakes: the write
    // counts as handed over when that edge came before the fall.
    handshake_edge = u_axi.write_accept_edge > u_axi.write_data_edge ? u_axi.write_accept_edge : u_axi.write_data_edge;
    handed_over = is_write && u_axi.write_accept_edge != 0 && u_axi.write_data_edge != 0
                  && fall_edges >= handshake_edge + 2;

    // Outcome of the transfer that the reset met
    if (which == RESET_CORE) begin
      if (outcome == OUTCOME_LOST)
        bench_fail("a core reset made the AXI port forget a transfer");
      else if (!is_write && !((outcome == int'(RESP_OKAY) && (data === earlier || data === 32'h100 || data === 32'h555))
                              || (outcome == int'(RESP_SLVERR) && data === '0)))
        bench_fail($sformatf("read met by a core reset in phase %0d gave %h with response %0d", phase, data, outcome));
      else if (is_write && outcome != int'(RESP_OKAY) && outcome != int'(RESP_SLVERR))
        bench_fail($sformatf("write met by a core reset in phase %0d answered %0d", phase, outcome));
    end else if (outcome != OUTCOME_LOST) begin
      if (!is_write && !(outcome == int'(RESP_OKAY) && data === earlier))
        bench_fail($sformatf("read finished earlier an AXI reset in phase %0d gave %h with response %0d", phase, data, outcome));
      if (is_write && outcome != int'(RESP_OKAY))
        bench_fail($sformatf("write finished earlier an AXI reset in phase %0d answered %0d", phase, outcome));
    end

    // The access after the reset and its response
    check_first_acceptance(which, accept_edge, release_edge);
    if (is_write && (follow_outcome != int'(RESP_OKAY) || later !== ID_VALUE))
      bench_fail($sformatf("first read after the reset gave %h with response %0d", later, follow_outcome));
    if (!is_write && follow_outcome != int'(RESP_OKAY))
      bench_fail($sformatf("first write after the reset answered %0d", follow_outcome));
    if (!is_write) begin
      reg_shadow[ADDR_THRESHOLD >> 2] = 32'h00000555;
      reg_known[ADDR_THRESHOLD >> 2] = 1'b1;
    end

    if (which == RESET_CORE)
      wait (core_up);
    if (is_write) begin
      reg_read(ADDR_THRESHOLD, data, outcome);
      if (which == RESET_CORE && data !== 32'h100 && data !== 32'h777)
        bench_fail($sformatf("THRESHOLD reads %h after a core reset met its write", data));
      if (which == RESET_AXI && data !== (handed_over ? 32'h777 : earlier))
        bench_fail($sformatf("THRESHOLD reads %h after an AXI reset met its write in phase %0d, expected %h (%s)",
                             data, phase, handed_over ? 32'h777 : earlier,
                             handed_over ? "handed to the core before the reset" : "not handed to the core"));
      reg_shadow[ADDR_THRESHOLD >> 2] = data;
      reg_known[ADDR_THRESHOLD >> 2] = 1'b1;
    end else begin
      reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD written right after the reset");
    end
  endtask

  task automatic run_reset_axi();
    realtime offset;
    u_axi.max_delay = 0;
    for (int which = RESET_CORE; which <= RESET_AXI; which++)
      for (int kind = 0; kind < 2; kind++)
        for (int phase = 0; phase < 14; phase++)
          for (int early = 0; early < 2; early++) begin
            offset = early ? 0.9 : clk_period - 0.9;
            reset_during_transfer(kind == 1, which, phase, offset);
          end
    u_axi.max_delay = 3;
    pulse_resets(RESET_CORE | RESET_AXI, 16, 8, 0, 2.9);
    wait (core_up);
    check_reset_values();
  endtask

  // Display reset, a core reset with the strobes held, and a stopped display clock
  task automatic run_display();
    realtime asserted;
    int started;

    set_plans(default_plan());
    strict_placement = 1'b1;
    write_floors(40);
    write_gain_trims(100, 156);
    configure(1, 1, 1, 256);
    set_enable(1'b1);
    u_display.start();
    wait_slots(2, 8000);

    // Display reset in active video, and on the cycle that sends de
    u_display.wait_active_cycle(10);
    #0.4;
    disp_rst_n = 1'b0;
    #(8.0 * disp_period);
    disp_rst_n = 1'b1;
    wait_slots(slots_done + 2, 12000);
    for (int late = 0; late < 2; late++) begin
      u_display.wait_active_cycle(u_display.de_first + late);
      #0.4;
      disp_rst_n = 1'b0;
      #(8.0 * disp_period);
      disp_rst_n = 1'b1;
      wait_slots(slots_done + 2, 12000);
    end

    // A long display reset stops the display
    u_display.wait_line(2);
    u_display.wait_active_cycle(10);
    #0.4;
    disp_rst_n = 1'b0;
    asserted = $realtime;
    repeat (700) @(posedge clk);
    check_status(1'b0);
    #(asserted + 392.0 * disp_period - $realtime);
    disp_rst_n = 1'b1;
    wait_slots(slots_done + 2, 20000);

    // Core reset while the strobes are held, on two lines
    for (int n = 0; n < 2; n++) begin
      u_display.wait_line(3 + n);
      u_display.freeze();
      wait_idle(4000);
      pulse_resets(RESET_CORE, 30, 0, 0, 1.7);
      wait (core_up);
      configure(1, 1, 1, 256);
      set_enable(1'b1);
      repeat (400) @(posedge clk);
      reg_check(ADDR_LINE, 32'd0, "LINE after a core reset with the strobes held");
      check_status();
      if (slots_started != 0)
        bench_fail("a slot opened while the display strobes were held");
      u_display.resume();
      wait_slots(slots_done + 2, 12000);
    end

    // Stopped display clock
    u_display.wait_active_cycle(12);
    #0.4;
    stop_display_clock();
    started = slots_started;
    repeat (700) @(posedge clk);
    check_status(1'b0);
    if (slots_started != started)
      bench_fail("a slot opened while the display clock was stopped");
    start_display_clock();
    wait_slots(slots_done + 2, 20000);
    settle();
  endtask

  // Strobe events in a display reset, all more than two disp_clk cycles after
  // the fall, where the capture must have stopped
  task automatic run_reset_strobes();
    logic [31:0] status;
    longint unsigned released;
    longint unsigned target;
    realtime release_time;
    realtime status_time;
    int line_before;
    int started;
    int waited;
    int outcome;

    set_plans(default_plan());
    strict_placement = 1'b1;
    write_floors(40);
    configure(1, 1, 1, 256);
    set_enable(1'b1);
    u_display.start();
    wait_slots(2, 8000);

    // vsync and hsync pulses, de held high
    u_display.wait_line(8);
    u_display.freeze();
    wait_idle(4000);
    line_before = u_display.line_count;
    reg_check(ADDR_LINE, 32'(line_before), "LINE before the display reset");
    started = slots_started;
    @(posedge disp_clk);
    #0.4;
    disp_rst_n = 1'b0;
    for (int cycle = 1; cycle <= 32; cycle++) begin
      @(posedge disp_clk);
      #0.4;
      case (cycle)
        4: u_display.vsync = 1'b1;
        8, 12, 16: u_display.hsync = 1'b1;
        10, 14, 18: u_display.hsync = 1'b0;
        20: u_display.vsync = 1'b0;
        default: ;
      endcase
    end
    disp_rst_n = 1'b1;
    released = u_display.edge_index;

    repeat (40) @(posedge clk);
    reg_check(ADDR_LINE, 32'(line_before), "LINE after a vsync and three hsyncs inside a display reset");
    if (slots_started != started)
      bench_fail("a slot opened at a display reset with de held high");

    // The display model drops the line count at any event in a reset, since
    // one in the first two cycles may still be sent. These came later, so the
    // count from before the reset stands and later reports check it.
    u_display.line_known = 1'b1;
    u_display.resume();

    // de falls in the reset
    // The heartbeat count restarts at the release, so the first heartbeat
    // comes at the 66th edge after it (two synchronizer edges and 64 counts).
    // We place the fall 16 cycles after a heartbeat. With 32 cycles in reset
    // the next one then comes some 114 disp_clk cycles after the last, under
    // the 256 clk cycles (140 disp_clk) after which the display stops counting
    // as running, and the window after release can start a slot.
    u_display.wait_line(8);
    u_display.freeze();
    wait_idle(4000);
    started = slots_started;
    target = released + 66 + 16;
    while (target < u_display.edge_index + 2)
      target += 64;
    do begin
      @(posedge disp_clk);
      #0.4;
    end while (u_display.edge_index < target);
    disp_rst_n = 1'b0;
    fork
      begin
        repeat (12) @(posedge disp_clk);
        reg_read(ADDR_STATUS, status, outcome);
        status_time = $realtime;
      end
      begin
        for (int cycle = 1; cycle <= 32; cycle++) begin
          @(posedge disp_clk);
          #0.4;
          if (cycle == 4)
            u_display.de = 1'b0;
        end
        disp_rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    if (status_time > release_time + 5.0 * disp_period)
      bench_fail($sformatf("the STATUS read in the display reset came back %.1f ns after release",
                           status_time - release_time));
    if (outcome != int'(RESP_OKAY) || status !== 32'h00000011)
      bench_fail($sformatf("STATUS reads %h with response %0d in a display reset after de fell, expected 11",
                           status, outcome));
    if (slots_started != started)
      bench_fail("a slot opened while the display domain was in reset");
    waited = 0;
    while (slots_started == started && waited < 80) begin
      @(posedge clk);
      waited++;
    end
    if (slots_started == started)
      bench_fail("no slot opened after release at the window of the de fall inside the display reset");

    u_display.resume();
    wait_slots(slots_done + 2, 12000);
    settle();
  endtask

  // Packets with a good and a bad CRC, at irregular slot spacing
  task automatic run_packets();
    logic [47:0] items [0:15];
    bit bits [$];
    int count;
    int good_at;
    int crc_at;

    for (int k = 0; k < 16; k++)
      items[k] = '0;
    $readmemh("tests/cases/pen_packets.hex", items);
    for (int k = 0; k < 16; k++) begin
      count = int'(items[k][47:40]);
      for (int b = count - 1; b >= 0; b--)
        bits.push_back(items[k][b]);
    end
    if (bits.size() == 0)
      bench_fail("no packet bits were read from tests/cases/pen_packets.hex");

    set_plans(default_plan());
    u_display.line_jitter = 16;
    scene.tip_x = 30.4;
    scene.tip_y = 12.7;
    scene.ring_x = 33.0;
    scene.ring_y = 15.1;
    write_floors(30);
    write_gain_trims(100, 156);
    configure(8, 3, 2, 256);
    set_enable(1'b1);
    u_display.start();

    foreach (bits[n]) begin
      @(slot_closed);
      if (bits[n])
        scene.data_offset = (scene.data_offset + 32768) % 65536;
      move_pen(0.05);
      if ($urandom_range(3) == 0) begin
        u_display.freeze();
        repeat ($urandom_range(2500)) @(posedge clk);
        u_display.resume();
      end
    end
    wait_slots(bits.size() + 1, 30000);
    settle();

    good_at = -1;
    crc_at = -1;
    foreach (results[n]) begin
      if (results[n].decoder.packet_good)
        good_at = n;
      if (results[n].decoder.crc_error)
        crc_at = n;
    end
    if (packets != 1 || crc_errors != 1 || good_at != 42 || crc_at != 82 || decoder.pressure != 12'h5A3
        || decoder.buttons != 4'h6)
      bench_fail($sformatf("the pen's bits decoded as %0d good packets (slot %0d) and %0d CRC errors (slot %0d)",
                           packets, good_at, crc_errors, crc_at));
  endtask

  // Core resets in mid slot, in mid report and at random points, with AXI
  // reads going on. The entry monitor checks the outputs after every fall.
  int entry_second_word;

  task automatic reset_entry_point(int kind);
    int limit;
    int waited;
    case (kind)
      0: begin
        @(slot_opened);
        limit = $urandom_range(1) ? 16 : 140;
        repeat ($urandom_range(limit, 1)) @(posedge clk);
      end
      1: begin
        u_report.ready_mode = 1;
        u_report.ready_percent = 15;
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (!(rpt_valid === 1'b1 && u_report.have_first == entry_second_word) && waited < 20000);
        if (waited >= 20000)
          bench_fail("no report word waited on the stream for the reset");
        entry_second_word = !entry_second_word;
      end
      default: repeat ($urandom_range(1500, 50)) @(posedge clk);
    endcase
  endtask

  task automatic run_reset_entry();
    int length;
    set_plans(default_plan());
    u_report.ready_mode = 1;
    u_report.ready_percent = 60;
    entry_second_word = 0;
    write_floors(40);
    configure(2, 1, 2, 256);
    set_enable(1'b1);
    u_display.start();

    for (int n = 0; n < 12; n++) begin
      start_background(1'b1);
      reset_entry_point(n % 3);
      #($urandom_range(7170, 100) / 1000.0);
      length = $urandom_range(40, 16);
      rst_n = 1'b0;
      #(length * clk_period);
      rst_n = 1'b1;
      stop_background();
      wait (core_up);
      u_report.ready_mode = 1;
      u_report.ready_percent = 60;
      configure(2, 1, 2, 256);
      set_enable(1'b1);
    end
    wait_slots(1, 12000);
    settle();
    if (entry_falls < 12)
      bench_fail($sformatf("the entry monitor saw %0d falls of rst_n, the run made 12", entry_falls));
  endtask

  // Back-to-back packets, 40 slots each, until PACKET_COUNT has passed 2048.
  // The bits go out from a process of their own, so that no slot is missed
  // while the main thread reads the counters.
  bit packet_stream [$];

  task automatic send_packet_bits();
    while (packet_stream.size() > 0) begin
      @(slot_closed);
      if (packet_stream.pop_front())
        scene.data_offset = (scene.data_offset + 32768) % 65536;
    end
  endtask

  task automatic run_long_packets();
    int wanted;
    int total;
    logic [11:0] pressure;
    logic [3:0] buttons;
    logic [39:0] packet;

    if (!$value$plusargs("packets=%d", wanted))
      wanted = LONG_PACKETS;
    for (int p = 0; p < wanted; p++) begin
      pressure = 12'(37 * p + 5);
      buttons = 4'(p);
      packet = {PACKET_SYNC, pressure, buttons, crc16({pressure, buttons})};
      for (int b = PACKET_BITS - 1; b >= 0; b--)
        packet_stream.push_back(packet[b]);
    end
    total = packet_stream.size();

    set_plans(default_plan());
    scene.tip_x = 30.4;
    scene.tip_y = 12.7;
    scene.ring_x = 33.0;
    scene.ring_y = 15.1;
    write_floors(30);
    write_gain_trims(100, 156);
    configure(8, 3, 2, 256);
    set_enable(1'b1);
    u_display.start();
    fork
      send_packet_bits();
    join_none

    // Counters on the way, every 512 packets
    for (int p = 512; p < wanted; p += 512) begin
      wait (packet_stream.size() <= total - p * PACKET_BITS);
      settle();
      $display("%0d packets sent, %0d decoded, %0d slots", p, packets, slots_done);
    end
    wait (packet_stream.size() == 0);
    wait_slots(total + 1, 40000);
    settle();

    $display("good packets %0d, CRC errors %0d, slots %0d", packets, crc_errors, slots_done);
    if (packets != wanted || crc_errors != 0 || decoder.pressure != pressure || decoder.buttons != buttons)
      bench_fail($sformatf("%0d packets sent, %0d decoded with %0d CRC errors, last pressure %h buttons %h",
                           wanted, packets, crc_errors, decoder.pressure, decoder.buttons));
  endtask

  // A display left running by an earlier run of the list keeps its timing. A
  // restart in mid-frame can bring an hsync and a fall of de in one strobe
  // word, and the interface does not say which line a slot started by that
  // word belongs to.
  task automatic start_display_once();
    if (!u_display.started)
      u_display.start();
  endtask

  // Peak interpolation against positions worked out by hand. Every sample is
  // 8191 and every tone increment 0, so all channels and tones read the same
  // magnitude, and the noise floors cut the four search profiles out of it:
  // 0 tip columns, 1 tip rows, 2 ring columns, 3 ring rows.
  int peak_profile [4][64];

  function automatic void clear_profiles();
    for (int axis = 0; axis < 4; axis++)
      for (int k = 0; k < 64; k++)
        peak_profile[axis][k] = 0;
  endfunction

  function automatic void set_parabola(int axis, real centre);
    real value;
    for (int k = 0; k < 64; k++) begin
      value = 640.0 - 160.0 * (real'(k) - centre) * (real'(k) - centre);
      peak_profile[axis][k] = (value > 0.0) ? $rtoi(value + 0.5) : 0;
    end
  endfunction

  task automatic write_profile_floors(logic [15:0] level);
    logic [63:0] value;
    int m;
    for (int w = 0; w < ((NUM_TONES > 4) ? 192 : 128); w++) begin
      value = '1;
      for (int t = 0; t < 2 && w < 128; t++) begin
        m = peak_profile[2 * t + w / 64][w % 64];
        if (m > 0)
          value[16 * t +: 16] = level - 16'(m);
      end
      if (!sram_known[0][w] || sram_shadow[0][w] !== value) begin
        sram_known[0][w] = 1'b1;
        sram_write_word(ADDR_NOISE_FLOOR + 14'(8 * w), value);
      end
    end
  endtask

  // Positions of the last report (tip x, tip y, ring x, ring y), with the tip
  // and the ring both valid
  task automatic check_positions(int slot, int expected [4], int tolerance, output int got [4]);
    string names [4];
    logic [63:0] word0;
    logic [63:0] word1;
    logic signed [7:0] tilt_x;
    logic signed [7:0] tilt_y;

    names = '{"tip x", "tip y", "ring x", "ring y"};
    word0 = u_report.last_words[0];
    word1 = u_report.last_words[1];
    got = '{int'(word0[63:52]), int'(word0[51:40]), int'(word0[39:28]), int'(word0[27:16])};
    if (u_report.last_slot != slot)
      bench_fail($sformatf("the last report is of slot %0d, expected slot %0d", u_report.last_slot, slot));
    for (int k = 0; k < 4; k++)
      if (got[k] < expected[k] - tolerance || got[k] > expected[k] + tolerance)
        bench_fail($sformatf("slot %0d: %s is %0d, the parabola through the peak gives %0d", slot, names[k], got[k],
                             expected[k]));
    tilt_x = tilt(12'(got[0]), 12'(got[2]));
    tilt_y = tilt(12'(got[1]), 12'(got[3]));
    if (word1[15:14] !== 2'b11 || word1[63:56] !== tilt_x || word1[55:48] !== tilt_y)
      bench_fail($sformatf("slot %0d: valid flags %b, tilt %0d %0d, expected 11 and %0d %0d", slot, word1[15:14],
                           $signed(word1[63:56]), $signed(word1[55:48]), tilt_x, tilt_y));
    reg_check(ADDR_TIP_POS, {4'd0, 12'(got[1]), 4'd0, 12'(got[0])}, "TIP_POS against the report");
    reg_check(ADDR_RING_POS, {4'd0, 12'(got[3]), 4'd0, 12'(got[2])}, "RING_POS against the report");
  endtask

  task automatic run_interpolation();
    logic [15:0] level;
    int expected [4];
    int positions [4];
    int previous [4];
    int direction [4];
    real centre [4];
    int slots;

    scene.tip_amplitude = 0.0;
    scene.ring_amplitude = 0.0;
    scene.data_amplitude = 0.0;
    scene.hum_amplitude = 8191.0;
    scene.noise = 0;
    scene.tone_offset[TONE_NOISE] = 0;
    for (int k = 0; k < 6; k++)
      scene.tone_inc[k] = 16'd0;
    level = cordic(accumulate(16'sd0, mix_i(trim(14'h1FFF, 8'd128), 8'd0), 1'b1),
                   accumulate(16'sd0, mix_q(trim(14'h1FFF, 8'd128), 8'd0), 1'b1)).magnitude;
    set_plans(default_plan());
    configure(1, 0, 0, 50);

    // Slot 0: the peak on either side, and peaks on the first and last electrode
    clear_profiles();
    peak_profile[0][5] = 120;
    peak_profile[0][19] = 100;
    peak_profile[0][20] = 200;
    peak_profile[0][21] = 180;
    peak_profile[0][50] = 150;
    peak_profile[1][10] = 90;
    peak_profile[1][40] = 180;
    peak_profile[1][41] = 200;
    peak_profile[1][42] = 100;
    peak_profile[2][0] = 300;
    peak_profile[2][1] = 150;
    peak_profile[2][30] = 200;
    peak_profile[3][20] = 100;
    peak_profile[3][62] = 240;
    peak_profile[3][63] = 300;
    write_profile_floors(level);
    set_enable(1'b1);
    start_display_once();
    wait_open(0);
    u_display.freeze();
    wait_idle(8000);
    check_positions(0, '{1301, 2603, 10, 4011}, 0, positions);

    // Slot 1: a near tie on the right, a tie, and offsets that truncate towards zero
    clear_profiles();
    peak_profile[0][33] = 50;
    peak_profile[0][34] = 400;
    peak_profile[0][35] = 399;
    peak_profile[1][9] = 100;
    peak_profile[1][10] = 250;
    peak_profile[1][11] = 250;
    peak_profile[2][36] = 120;
    peak_profile[2][37] = 310;
    peak_profile[2][38] = 90;
    peak_profile[3][12] = 200;
    peak_profile[3][13] = 220;
    peak_profile[3][14] = 30;
    write_profile_floors(level);
    u_display.resume();
    wait_open(1);
    u_display.freeze();
    wait_idle(8000);
    check_positions(1, '{2207, 672, 2366, 807}, 0, positions);

    // Parabolas moving across an electrode in steps of 1/8 pitch
    direction = '{1, -1, 1, -1};
    slots = 2;
    for (int step = 0; step <= 8; step++) begin
      centre = '{24.0 + step / 8.0, 50.0 - step / 8.0, 26.25 + step / 8.0, 47.75 - step / 8.0};
      for (int axis = 0; axis < 4; axis++) begin
        set_parabola(axis, centre[axis]);
        expected[axis] = $rtoi(64.0 * centre[axis] + 0.5);
      end
      write_profile_floors(level);
      u_display.resume();
      wait_open(slots);
      u_display.freeze();
      wait_idle(8000);
      check_positions(slots, expected, 2, positions);
      for (int axis = 0; axis < 4; axis++)
        if (step > 0 && (positions[axis] - previous[axis]) * direction[axis] <= 0)
          bench_fail($sformatf("slot %0d: the parabola moved by 1/8 pitch, position %0d went from %0d to %0d", slots,
                               axis, previous[axis], positions[axis]));
      previous = positions;
      slots++;
    end
    u_display.resume();
    settle();
  endtask

  // A slot whose last owed sample comes k cycles before the cut is not cut
  // short; at the cut edge or later, or with a sample missing, it is.
  task automatic run_timeout_boundary();
    int leads [$];
    int cut;
    int lead;
    int timeouts_expected;
    bit cut_expected;
    afe_plan_t plan;
    logic [13:0] bank_word;
    longint unsigned planned_edge;
    longint unsigned last_edge;

    leads = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 0, -1};
    cut = 1 * 128 + 512;
    scene.tip_x = 31.0;
    scene.ring_x = 29.4;
    write_floors(40);
    write_gain_trims(100, 156);
    configure(1, 1, 2, 100);
    timeouts_expected = 0;

    for (int n = 0; n <= leads.size(); n++) begin
      plan = default_plan();
      plan.stop_after = GROUP_CHANNELS;
      set_plans(plan);
      if (n < leads.size()) begin
        lead = leads[n];
        afe_plan[0].held_index = GROUP_CHANNELS - 1;
        afe_plan[0].held_edge = cut - lead;
      end else begin
        afe_plan[2].stop_after = GROUP_CHANNELS - 1;
      end
      if (n == 0) begin
        set_enable(1'b1);
        start_display_once();
      end else begin
        u_display.resume();
      end
      wait_open(n);
      u_display.freeze();
      wait_idle(8000);

      cut_expected = n == leads.size() || lead <= 0;
      if (cut_expected)
        timeouts_expected++;
      if (n < leads.size() && lead >= 0) begin
        planned_edge = slot_rise_edge - 1 + longint'(cut - lead);
        last_edge = (afe_log[0].size() > 0) ? afe_log[0][$].edge_index : 0;
        if (afe_log[0].size() != GROUP_CHANNELS || last_edge != planned_edge)
          bench_fail($sformatf("slot %0d: group 0 sent %0d samples, the last at edge %0d instead of %0d", n,
                               afe_log[0].size(), last_edge, planned_edge));
      end
      if (n < leads.size())
        reg_check(ADDR_TIMEOUT_COUNT, 32'(timeouts_expected),
                  $sformatf("TIMEOUT_COUNT after slot %0d, its last sample %0d cycles before the cut", n, lead));
      else
        reg_check(ADDR_TIMEOUT_COUNT, 32'(timeouts_expected), "TIMEOUT_COUNT after a slot with a sample missing");
      reg_check(ADDR_LAST_FLAGS, {31'd0, cut_expected}, $sformatf("timeout flag of slot %0d in LAST_FLAGS", n), 32'h1);
      bank_word = ((n % 2 == 0) ? ADDR_SLOT_BANK0 : ADDR_SLOT_BANK1) + 14'(8 * (GROUP_CHANNELS - 1));
      reg_check_shadow(bank_word, $sformatf("slot %0d bank word of column 31, low half", n));
      reg_check_shadow(bank_word + 14'd4, $sformatf("slot %0d bank word of column 31, high half", n));
    end
    if (timeouts != timeouts_expected)
      bench_fail($sformatf("the bench's intake counted %0d timeouts, the plan %0d", timeouts, timeouts_expected));
    u_display.resume();
    settle();
  endtask

  // Transfers accepted before a core reset and held behind a response that
  // the master has not taken. GAIN_TRIM[1][1] is set away from its reset
  // value first, so a read that the core served after the reset shows.
  localparam logic [13:0] ADDR_HELD_GAIN = ADDR_GAIN_TRIM + 14'h084;
  localparam logic [31:0] HELD_GAIN = 32'h0000005A;

  task automatic check_one_edge(string what);
    if (u_axi.read_accept_edge != u_axi.write_accept_edge || u_axi.write_accept_edge != u_axi.write_data_edge)
      bench_fail($sformatf("%s: AR, AW and W were taken at AXI edges %0d, %0d and %0d, not at one", what,
                           u_axi.read_accept_edge, u_axi.write_accept_edge, u_axi.write_data_edge));
  endtask

  task automatic clear_handshake_edges();
    u_axi.read_accept_edge = 0;
    u_axi.write_accept_edge = 0;
    u_axi.write_data_edge = 0;
  endtask

  function automatic void check_held_read(string what, logic [31:0] data, int outcome);
    if (!((outcome == int'(RESP_OKAY) && data === HELD_GAIN) || (outcome == int'(RESP_SLVERR) && data === '0)))
      bench_fail($sformatf("%s: the read of GAIN_TRIM[1][1] gave %h with response %0d, expected %h and OKAY or 0 and SLVERR",
                           what, data, outcome, HELD_GAIN));
  endfunction

  // A write taken with a read, which goes first. The master takes the read
  // response only after the core has left reset.
  task automatic write_behind_read(int fall_cycles);
    logic [31:0] data;
    int read_outcome;
    int write_outcome;
    string what;

    what = $sformatf("write held behind a read, rst_n falling %0d cycles after", fall_cycles);
    reg_write(ADDR_HELD_GAIN, HELD_GAIN);
    u_axi.max_delay = 0;
    u_axi.read_ready_hold = 12;
    clear_handshake_edges();
    @(posedge axi_aclk);
    fork
      u_axi.read(ADDR_HELD_GAIN, data, read_outcome);
      u_axi.write(ADDR_THRESHOLD, 32'h0000B02C, 4'hF, write_outcome);
      begin
        @(posedge axi_aclk);
        #(fall_cycles * clk_period + 0.1);
        rst_n = 1'b0;
        #(19.0 * clk_period);
        rst_n = 1'b1;
      end
    join
    u_axi.read_ready_hold = 0;
    u_axi.max_delay = 3;
    wait (core_up);

    // With rst_n seven cycles after the handshakes, the core answers the read
    // as the front end takes the reset, and the write must be refused.
    check_one_edge(what);
    check_held_read(what, data, read_outcome);
    if (fall_cycles == 7 && write_outcome != int'(RESP_SLVERR))
      bench_fail($sformatf("%s: the write answered %0d, expected SLVERR", what, write_outcome));
    reg_check(ADDR_THRESHOLD, 32'h00000100, $sformatf("THRESHOLD after a %s", what));
  endtask

  // A read taken with a write, which goes first, just before rst_n falls. The
  // master takes the write response only after the core has left reset.
  task automatic read_behind_write();
    logic [31:0] data;
    int read_outcome;
    int write_outcome;
    int outcome;

    reg_write(ADDR_HELD_GAIN, HELD_GAIN);
    reg_read(ADDR_ID, data, outcome);
    u_axi.max_delay = 0;
    u_axi.write_ready_hold = $urandom_range(32, 24);
    clear_handshake_edges();
    @(posedge axi_aclk);
    fork
      u_axi.write(ADDR_THRESHOLD, 32'h0000C0DE, 4'hF, write_outcome);
      u_axi.read(ADDR_HELD_GAIN, data, read_outcome);
      begin
        @(posedge axi_aclk);
        #1.0;
        rst_n = 1'b0;
        #(19.0 * clk_period);
        rst_n = 1'b1;
      end
    join
    u_axi.write_ready_hold = 0;
    u_axi.max_delay = 3;
    wait (core_up);

    // One transfer is served at a time, so a read behind a refused write was
    // never answered by the core either.
    check_one_edge("read held behind a write");
    check_held_read("read held behind a write", data, read_outcome);
    if (write_outcome == int'(RESP_SLVERR) && read_outcome != int'(RESP_SLVERR))
      bench_fail($sformatf("read held behind a write answered SLVERR gave %h with response %0d, expected 0 and SLVERR",
                           data, read_outcome));
    reg_check(ADDR_THRESHOLD, 32'h00000100, "THRESHOLD after a write met by a core reset");
  endtask

  // W before the reset and AW after it: the write is accepted after the reset
  task automatic address_after_reset();
    int outcome;
    longint unsigned fall_edge;
    longint unsigned release_edge;

    u_axi.max_delay = 0;
    u_axi.address_hold = 1'b1;
    clear_handshake_edges();
    @(posedge axi_aclk);
    fork
      u_axi.write(ADDR_THRESHOLD, 32'h00000345, 4'hF, outcome);
      begin
        @(posedge axi_aclk);
        #1.0;
        fall_edge = u_axi.edge_index;
        rst_n = 1'b0;
        #(19.0 * clk_period);
        rst_n = 1'b1;
        release_edge = u_axi.edge_index;
        u_axi.address_hold = 1'b0;
      end
    join
    u_axi.max_delay = 3;
    wait (core_up);

    if (u_axi.write_data_edge == 0 || u_axi.write_data_edge >= fall_edge || u_axi.write_accept_edge < release_edge)
      bench_fail($sformatf("W taken at AXI edge %0d and AW at %0d; rst_n fell at %0d and rose at %0d",
                           u_axi.write_data_edge, u_axi.write_accept_edge, fall_edge, release_edge));
    if (outcome != int'(RESP_OKAY))
      bench_fail($sformatf("write with its address after the core reset answered %0d", outcome));
    reg_shadow[ADDR_THRESHOLD >> 2] = 32'h00000345;
    reg_known[ADDR_THRESHOLD >> 2] = 1'b1;
    reg_check_shadow(ADDR_THRESHOLD, "THRESHOLD written with its address after the core reset");
  endtask

  task automatic run_reset_pending();
    int falls [$];
    falls = '{7, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12};
    foreach (falls[n])
      write_behind_read(falls[n]);
    read_behind_write();
    address_after_reset();
  endtask
