// Display strobe capture with its hold counter and pending flags cleared by the asynchronous display reset, the bad input of test-reset-steering
// We register the display strobes, detect rising edges of vsync and hsync and
// send the word {vsync event, hsync event, de} under one toggle whenever an
// event is waiting or de has changed. Each word is held for at least three
// cycles, and events that come meanwhile merge into the next word. The word and
// toggle are never reset, so a display reset cannot fake an event or a de
// change at the core. A heartbeat toggles every 64 cycles while out of reset.

module strobe_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_sync_n,
  input  logic       vsync,
  input  logic       hsync,
  input  logic       de,
  output logic [2:0] word,
  output logic       word_toggle,
  output logic       heartbeat
);

  logic       vsync_sample;
  logic       hsync_sample;
  logic       de_sample;
  logic       vsync_last;
  logic       hsync_last;
  logic       vsync_pending;
  logic       hsync_pending;
  logic       vsync_now;
  logic       hsync_now;
  logic [1:0] hold;
  logic       send;
  logic [5:0] beat_count;

  // Port flops and edge history
  // These run through a reset, so a strobe that is already high at release is not taken for an edge.
  always_ff @(posedge clk) begin
    vsync_sample <= vsync;
    hsync_sample <= hsync;
    de_sample <= de;
    vsync_last <= vsync_sample;
    hsync_last <= hsync_sample;
  end

  // Events for the next word
  assign vsync_now = vsync_pending | (vsync_sample & ~vsync_last);
  assign hsync_now = hsync_pending | (hsync_sample & ~hsync_last);
  assign send = (hold == 2'd0) & (vsync_now | hsync_now | (de_sample ^ word[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_pending <= 1'b0;
      hsync_pending <= 1'b0;
      // A busy hold counter is what stops the capture during a reset
      hold <= 2'd2;
    end else begin
      vsync_pending <= vsync_now & ~send;
      hsync_pending <= hsync_now & ~send;
      if (send) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // Word and toggle
  always_ff @(posedge clk) begin
    if (send) begin
      word <= {vsync_now, hsync_now, de_sample};
      word_toggle <= ~word_toggle;
    end
  end

  // Heartbeat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
      heartbeat <= 1'b0;
    end else begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'd63) begin
        heartbeat <= ~heartbeat;
      end
    end
  end

endmodule
