// We take the display strobe word in the core domain when its synchronized
// toggle changes, and turn it into vsync, hsync and blanking window events. The
// edge detectors behind the synchronizers have no reset and follow them during
// a core reset, so a reset never shows up as an event. A synchronized heartbeat
// keeps the display counted as running.

module strobe_receiver (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [2:0]  word,
  input  logic        word_toggle,
  input  logic        heartbeat,
  output logic        display_running,
  output logic [15:0] line,
  output logic        armed,
  output logic        window_start
);

  logic       toggle_sync;
  logic       toggle_seen;
  logic       heartbeat_sync;
  logic       heartbeat_seen;
  logic       word_arrived;
  logic       beat;
  logic       word_valid;
  logic       vsync_word;
  logic       hsync_word;
  logic       de_word;
  logic       de_before;
  logic       vsync_event;
  logic       hsync_event;
  logic [7:0] silence;

  // Synchronizers
  sync_2ff u_toggle_sync (
    .clk (clk),
    .d   (word_toggle),
    .q   (toggle_sync)
  );

  sync_2ff u_heartbeat_sync (
    .clk (clk),
    .d   (heartbeat),
    .q   (heartbeat_sync)
  );

  // Edge detectors
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    heartbeat_seen <= heartbeat_sync;
  end

  assign word_arrived = toggle_sync ^ toggle_seen;
  assign beat = heartbeat_sync ^ heartbeat_seen;

  // Word capture
  // The word bits are sampled only in the cycle after the toggle has come through.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      vsync_word <= 1'b0;
      hsync_word <= 1'b0;
      de_word <= 1'b0;
      de_before <= 1'b0;
    end else begin
      word_valid <= word_arrived;
      if (word_arrived) begin
        vsync_word <= word[2];
        hsync_word <= word[1];
        de_word <= word[0];
        de_before <= de_word;
      end
    end
  end

  assign vsync_event = word_valid & vsync_word;
  assign hsync_event = word_valid & hsync_word;
  assign window_start = word_valid & de_before & ~de_word;

  // Display running
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      silence <= 8'd0;
      display_running <= 1'b0;
    end else begin
      if (beat) begin
        silence <= 8'd0;
      end else begin
        silence <= silence + 8'd1;
      end
      if (beat) begin
        display_running <= 1'b1;
      end else if (silence == 8'd255) begin
        display_running <= 1'b0;
      end
    end
  end

  // Line count and arming
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line <= 16'd0;
      armed <= 1'b0;
    end else begin
      if (vsync_event) begin
        line <= 16'd0;
      end else if (hsync_event) begin
        line <= line + 16'd1;
      end
      if (!display_running) begin
        armed <= 1'b0;
      end else if (vsync_event) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
