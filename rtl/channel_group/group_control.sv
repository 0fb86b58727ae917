// Slot control, AFE control outputs and configuration access of a channel group

module group_control
  import pen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seq_run,
  input  logic        seq_start,
  input  logic        seq_buffer,
  input  logic [5:0]  seq_frames,
  input  logic        seq_abort,
  input  logic [6:0]  seq_afe_ctrl,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  output logic        afe_ctrl_run,
  output logic        afe_ctrl_slot,
  output logic [1:0]  afe_ctrl_type,
  output logic        afe_ctrl_intrst,
  output logic [2:0]  afe_ctrl_gain,
  output logic        stat_slot_done,
  output logic        stat_drain_done,
  output logic [15:0] stat_cfg_rdata,

  output logic        slot_start,
  output logic [5:0]  slot_frames,
  output logic        slot_abort,
  output logic        slot_buffer,
  input  logic        accumulation_end,
  output logic        drain_start,
  input  logic [1:0]  engine_busy,

  output logic        gain_write,
  output logic        tone_write,
  output logic [5:0]  cfg_address,
  output logic [15:0] cfg_data,
  input  logic [7:0]  gain_rdata,
  input  logic [15:0] tone_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCUMULATE,
    FLUSH,
    DRAIN
  } slot_state_t;

  // The drain reads first NUM_PAIRS + 6 cycles after the end flag, just after the last write
  localparam int FLUSH_CYCLES = NUM_PAIRS + 4;

  logic        run_q;
  logic        buffer_q;
  logic [6:0]  afe_ctrl_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic        cfg_read;
  logic [15:0] read_data;
  slot_state_t state;
  logic [2:0]  flush_count;

  // Input capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      slot_start <= 1'b0;
      buffer_q <= 1'b0;
      slot_frames <= 6'd0;
      slot_abort <= 1'b0;
      afe_ctrl_q <= 7'd0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_address <= 6'd0;
      cfg_data <= 16'd0;
    end else begin
      run_q <= seq_run;
      slot_start <= seq_start;
      buffer_q <= seq_buffer;
      slot_frames <= seq_frames;
      slot_abort <= seq_abort;
      afe_ctrl_q <= seq_afe_ctrl;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_address <= cfg_addr;
      cfg_data <= cfg_wdata;
    end
  end

  // AFE controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_ctrl_run <= 1'b0;
      afe_ctrl_slot <= 1'b0;
      afe_ctrl_type <= 2'd0;
      afe_ctrl_intrst <= 1'b0;
      afe_ctrl_gain <= 3'd0;
    end else begin
      afe_ctrl_run <= run_q;
      afe_ctrl_slot <= afe_ctrl_q[6];
      afe_ctrl_type <= afe_ctrl_q[5:4];
      afe_ctrl_intrst <= afe_ctrl_q[3];
      afe_ctrl_gain <= afe_ctrl_q[2:0];
    end
  end

  // Slot sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_buffer <= 1'b0;
      flush_count <= 3'd0;
      drain_start <= 1'b0;
      stat_slot_done <= 1'b1;
      stat_drain_done <= 1'b1;
    end else begin
      drain_start <= 1'b0;
      case (state)
        IDLE: begin
          if (slot_start) begin
            state <= ACCUMULATE;
            slot_buffer <= buffer_q;
            stat_slot_done <= 1'b0;
            stat_drain_done <= 1'b0;
          end
        end
        ACCUMULATE: begin
          if (accumulation_end) begin
            state <= FLUSH;
            flush_count <= 3'(FLUSH_CYCLES);
          end
        end
        FLUSH: begin
          if (flush_count == 3'd0) begin
            state <= DRAIN;
            drain_start <= 1'b1;
            stat_slot_done <= 1'b1;
          end else begin
            flush_count <= flush_count - 3'd1;
          end
        end
        DRAIN: begin
          if (!drain_start && engine_busy == 2'b00) begin
            state <= IDLE;
            stat_drain_done <= 1'b1;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // The sequencer starts a slot only once every partition reports its drain
  // done. Checked only once the reset has reached this unit, because
  // gate-level runs start it from arbitrary states.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!slot_start || state == IDLE)
        else $error("group_control: slot start while the previous slot is busy");
    end
  end
`endif

  // Configuration access
  assign gain_write = cfg_valid_q && cfg_write_q && !cfg_address[5];
  assign tone_write = cfg_valid_q && cfg_write_q && cfg_address[5:3] == 3'b100;
  assign cfg_read = cfg_valid_q && !cfg_write_q;

  assign read_data = !cfg_address[5] ? {8'd0, gain_rdata} : (cfg_address[4:3] == 2'b00) ? tone_rdata : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_cfg_rdata <= 16'd0;
    end else if (cfg_read) begin
      stat_cfg_rdata <= read_data;
    end
  end

endmodule
