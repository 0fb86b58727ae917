// Display timing generator, line bookkeeping and pixel bus checker

module pen_display (
  input  logic        disp_clk,
  input  logic        disp_rst_n,
  input  logic        checking,
  output logic        vsync,
  output logic        hsync,
  output logic        de,
  output logic [99:0] pixel_in,
  input  logic [99:0] pixel_out
);

  import pen_tb_pkg::*;

  // Timing, set by the tests
  int line_cycles;
  int line_jitter;
  int hsync_cycles;
  int de_first;
  int de_last;
  int active_lines;
  int frame_lines;
  int vsync_line;
  int vsync_cycle;
  int vsync_cycles;
  int glitch_line;
  bit pixel_random;

  // Generator
  bit started;
  bit freeze_request;
  bit frozen;
  int line;
  int cycle;
  int this_line_cycles;
  int vsync_left;
  int port_line;
  int port_cycle;
  bit position_wanted;
  int wanted_line;
  int wanted_cycle;
  event position_reached;

  // Line count as the core should see it
  bit core_listening;
  int line_count;
  bit line_known;
  bit group_open;
  bit pending_vsync;
  bit pending_hsync;
  int hold_left;
  bit sent_de;
  bit core_de;
  int since_release;
  longint edge_index;
  logic [2:0] previous;
  window_t windows [$];
  realtime vsyncs [$];
  int event_groups;

  // Pixel history
  logic [99:0] sampled_one;
  logic [99:0] sampled_two;
  int pixel_since_release;
  int pixel_checked;

  initial begin
    line_cycles = 32;
    line_jitter = 0;
    hsync_cycles = 2;
    de_first = 6;
    de_last = 26;
    active_lines = 20;
    frame_lines = 24;
    vsync_line = 0;
    vsync_cycle = 0;
    vsync_cycles = 16;
    glitch_line = -1;
    pixel_random = 1'b1;
    started = 1'b0;
    freeze_request = 1'b0;
    frozen = 1'b0;
    line = 0;
    cycle = 0;
    this_line_cycles = 32;
    vsync_left = 0;
    port_line = 0;
    port_cycle = 0;
    position_wanted = 1'b0;
    wanted_line = 0;
    wanted_cycle = 0;
    core_listening = 1'b0;
    line_count = 0;
    line_known = 1'b0;
    group_open = 1'b0;
    pending_vsync = 1'b0;
    pending_hsync = 1'b0;
    hold_left = 2;
    sent_de = 1'b0;
    core_de = 1'b0;
    since_release = 0;
    edge_index = 0;
    previous = 3'b000;
    event_groups = 0;
    sampled_one = '0;
    sampled_two = '0;
    pixel_since_release = 0;
    pixel_checked = 0;
    vsync = 1'b0;
    hsync = 1'b0;
    de = 1'b0;
    pixel_in = '0;
  end

  task automatic start();
    line = frame_lines - 1;
    cycle = line_cycles - 1;
    this_line_cycles = line_cycles;
    started = 1'b1;
  endtask

  task automatic freeze();
    freeze_request = 1'b1;
    wait (frozen);
  endtask

  task automatic resume();
    freeze_request = 1'b0;
    frozen = 1'b0;
  endtask

  // Return at the edge where the port shows a position; line -1 is any active line
  task automatic wait_position(int line_wanted, int cycle_wanted);
    wanted_line = line_wanted;
    wanted_cycle = cycle_wanted;
    position_wanted = 1'b1;
    @(position_reached);
    position_wanted = 1'b0;
  endtask

  task automatic wait_active_cycle(int wanted);
    wait_position(-1, wanted);
  endtask

  task automatic wait_line(int wanted);
    wait_position(wanted, 0);
  endtask

  function automatic void forget_line();
    line_known = 1'b0;
    group_open = 1'b0;
  endfunction

  // Strobes
  always @(posedge disp_clk) begin
    if (position_wanted && started && !frozen && port_cycle == wanted_cycle
        && ((wanted_line < 0 && port_line < active_lines) || port_line == wanted_line))
      ->position_reached;
    if (started && !frozen) begin
      if (freeze_request && line < active_lines && cycle == de_first + 4) begin
        frozen = 1'b1;
      end else begin
        cycle++;
        if (cycle >= this_line_cycles) begin
          cycle = 0;
          line++;
          if (line >= frame_lines)
            line = 0;
          this_line_cycles = line_cycles + ((line_jitter > 0) ? int'($urandom_range(line_jitter)) : 0);
        end
        if (line == vsync_line && cycle == vsync_cycle)
          vsync_left = vsync_cycles;
        else if (vsync_left > 0)
          vsync_left--;
        vsync <= (vsync_left > 0);
        if (line == glitch_line)
          hsync <= (cycle == 0) || (cycle == 2);
        else
          hsync <= (cycle < hsync_cycles);
        de <= (line < active_lines) && (cycle >= de_first) && (cycle < de_last);
        port_line <= line;
        port_cycle <= cycle;
      end
    end
    if (pixel_random)
      pixel_in <= {$urandom(), $urandom(), $urandom(), 4'($urandom())};
  end

  // Strobe words: a word goes out when an event comes or de changes, at least
  // three cycles after the last one; what comes meanwhile joins the next word
  function automatic void strobe_word(bit vsync_rise, bit hsync_rise, bit de_now);
    bit vsync_now;
    bit hsync_now;
    vsync_now = pending_vsync || vsync_rise;
    hsync_now = pending_hsync || hsync_rise;
    if (hold_left == 0 && (vsync_now || hsync_now || de_now != sent_de)) begin
      if (vsync_now) begin
        line_count = 0;
        if (core_listening)
          line_known = 1'b1;
        vsyncs.push_back($realtime);
      end else if (hsync_now) begin
        line_count = (line_count + 1) % 65536;
      end
      if (vsync_now || hsync_now)
        event_groups++;
      sent_de = de_now;
      hold_left = 2;
      pending_vsync = 1'b0;
      pending_hsync = 1'b0;
    end else begin
      pending_vsync = vsync_now;
      pending_hsync = hsync_now;
      if (hold_left > 0)
        hold_left--;
    end
    group_open = pending_vsync || pending_hsync;
  endfunction

  always @(posedge disp_clk) begin
    logic [2:0] now;
    bit vsync_rise;
    bit hsync_rise;

    now = {vsync, hsync, de};
    edge_index++;
    if (!checking) begin
      previous = now;
      since_release = 0;
    end else if (!disp_rst_n) begin
      if ((now[2] && !previous[2]) || (now[1] && !previous[1]) || group_open)
        line_known = 1'b0;
      group_open = 1'b0;
      pending_vsync = 1'b0;
      pending_hsync = 1'b0;
      hold_left = 2;
      since_release = 0;
      previous = now;
    end else begin
      since_release++;
      vsync_rise = now[2] && !previous[2];
      hsync_rise = now[1] && !previous[1];
      if (!core_listening && (vsync_rise || hsync_rise))
        line_known = 1'b0;
      if (since_release <= 4 && (vsync_rise || hsync_rise))
        line_known = 1'b0;
      strobe_word(vsync_rise, hsync_rise, now[0]);

      // Blanking window starts
      if (since_release == 5 && core_de && !now[0]) begin
        windows.push_back('{$realtime, line_count, 1'b0, 1'b1});
      end else if (since_release > 5 && previous[0] && !now[0]) begin
        windows.push_back('{$realtime, line_count, line_known && !group_open, 1'b0});
      end
      if (since_release >= 5)
        core_de = now[0];
      previous = now;
    end
  end

  // Pixel bus, two cycles of latency, zero in reset
  always @(posedge disp_clk) begin
    if (!checking || !disp_rst_n)
      pixel_since_release = 0;
    else
      pixel_since_release++;
    if (checking) begin
      if (!disp_rst_n) begin
        if (pixel_out !== '0) begin
          bench_fail($sformatf("disp_pixel_out is %h during the display reset", pixel_out));
        end
      end else if (pixel_since_release > 6) begin
        pixel_checked++;
        if (pixel_out !== sampled_two) begin
          bench_fail($sformatf("disp_pixel_out is %h, expected %h", pixel_out, sampled_two));
        end
      end else if (pixel_out !== '0 && pixel_out !== sampled_two) begin
        bench_fail($sformatf("disp_pixel_out is %h just after the display reset, expected zero or %h", pixel_out, sampled_two));
      end
    end
    sampled_two = sampled_one;
    sampled_one = pixel_in;
  end

  always @(negedge disp_rst_n) begin
    if (checking) begin
      #0.05;
      if (pixel_out !== '0) begin
        bench_fail($sformatf("disp_pixel_out did not clear at once on the display reset"));
      end
    end
  end

endmodule
