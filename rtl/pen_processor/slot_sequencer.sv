// We start a pen slot at a blanking window once the display runs, a vsync has
// armed us and the last slot, its drain and its search are over. The slot stays
// open until every partition reports its accumulation done, or is cut at the
// timeout, and then we wait for every partition's drain and an idle profile
// writer before we hand the bank to the peak search. A cut slot counts as timed
// out only if a partition was still short of its samples at the cut.

module slot_sequencer
  import pen_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  // Settings
  input  logic        enable,
  input  logic [5:0]  slot_frames,
  input  logic [1:0]  slot_type,
  input  logic [2:0]  slot_gain,

  // Display
  input  logic        window_start,
  input  logic        display_running,
  input  logic        armed,
  input  logic [10:0] line,

  // Partition commands and status
  input  logic [3:0]  slot_done,
  input  logic [3:0]  drain_done,
  output logic        seq_run,
  output logic        seq_start,
  output logic        seq_buffer,
  output logic [5:0]  seq_frames,
  output logic        seq_abort,
  output logic [6:0]  seq_afe_ctrl,

  // Profile unit
  input  logic        writer_idle,
  input  logic        search_busy,
  output logic        slot_bank,
  output logic        search_start,
  output logic        search_bank,
  output logic [15:0] search_slot,
  output logic        search_timeout,
  output logic [10:0] search_line,

  // Status and events
  output logic        slot_open,
  output logic        draining,
  output logic        slot_completed,
  output logic        window_skipped,
  output logic        slot_timeout
);

  logic        idle;
  logic        window_usable;
  logic        slot_start;
  logic [5:0]  frames_used;
  logic        slot_end;
  logic        expire;
  logic        judge;
  logic        short;
  logic        drain_end;
  logic        intrst;
  logic [3:0]  intrst_count;
  logic [13:0] timer;
  logic        cut;
  logic        timed_out;
  logic        timeout_event;
  logic [1:0]  afe_type;
  logic [2:0]  afe_gain;
  logic [10:0] slot_line;
  logic [15:0] slot_number;

  // Slot start
  assign idle = !slot_open && !draining && !search_busy;
  assign window_usable = window_start && enable && display_running && armed;
  assign slot_start = window_usable && idle;
  assign frames_used = (slot_frames == 6'd0) ? 6'd1 : slot_frames;

  // Slot and drain end
  // Done flags are read only after the integrator reset, which outlasts the
  // four cycles that the stale flags of the last slot need to clear.
  assign slot_end = slot_open && !intrst && (&slot_done);
  assign expire = slot_open && !cut && (timer == 14'd0);
  assign drain_end = draining && (&drain_done) && writer_idle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_run <= 1'b0;
      seq_start <= 1'b0;
      seq_abort <= 1'b0;
      search_start <= 1'b0;
      window_skipped <= 1'b0;
    end else begin
      seq_run <= enable || (seq_run && !idle);
      seq_start <= slot_start;
      seq_abort <= expire;
      search_start <= drain_end;
      window_skipped <= window_usable && !idle;
    end
  end

  // Slot settings, taken once at the start
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_frames <= 6'd0;
      afe_type <= 2'd0;
      afe_gain <= 3'd0;
      slot_line <= 11'd0;
    end else if (slot_start) begin
      seq_frames <= slot_frames;
      afe_type <= slot_type;
      afe_gain <= slot_gain;
      slot_line <= line;
    end
  end

  // Integrator reset for the first 16 cycles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      intrst <= 1'b0;
      intrst_count <= 4'd0;
    end else begin
      if (slot_start) begin
        intrst <= 1'b1;
      end else if (intrst_count == 4'd15) begin
        intrst <= 1'b0;
      end
      if (intrst) begin
        intrst_count <= intrst_count + 4'd1;
      end
    end
  end

  // Cut after frames x 128 + 512 cycles
  // A partition's done flag comes after its flush of FLUSH_CYCLES. It reaches
  // us JUDGE_CYCLES after the cut at the latest when the partition's last
  // sample came before the cut, and one cycle later when the cut ended its
  // slot. So we judge the timeout in that cycle, while the timer counts down
  // past zero.
  localparam int FLUSH_CYCLES = NUM_PAIRS + 4;
  localparam int JUDGE_CYCLES = FLUSH_CYCLES + 5;

  assign judge = slot_open && cut && (timer == 14'(-JUDGE_CYCLES));
  assign short = !(&slot_done);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer <= 14'd0;
      cut <= 1'b0;
      timed_out <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      if (slot_start) begin
        timer <= {frames_used + 7'd4, 7'd0};
      end else if (slot_open) begin
        timer <= timer - 14'd1;
      end
      if (slot_start) begin
        cut <= 1'b0;
      end else if (expire) begin
        cut <= 1'b1;
      end
      if (slot_start) begin
        timed_out <= 1'b0;
      end else if (judge && short) begin
        timed_out <= 1'b1;
      end
      timeout_event <= judge && short;
    end
  end

  // Slot, drain and slot number
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_open <= 1'b0;
      draining <= 1'b0;
      slot_number <= 16'd0;
    end else begin
      if (slot_start) begin
        slot_open <= 1'b1;
      end else if (slot_end) begin
        slot_open <= 1'b0;
      end
      if (slot_end) begin
        draining <= 1'b1;
      end else if (drain_end) begin
        draining <= 1'b0;
      end
      if (search_start) begin
        slot_number <= slot_number + 16'd1;
      end
    end
  end

  // Outputs
  assign seq_buffer = slot_number[0];
  assign seq_afe_ctrl = {slot_open, afe_type, intrst, afe_gain};
  assign slot_bank = slot_number[0];
  assign search_bank = slot_number[0];
  assign search_slot = slot_number;
  assign search_timeout = timed_out;
  assign search_line = slot_line;
  assign slot_completed = search_start;
  assign slot_timeout = timeout_event;

endmodule
