// Analog front end of one electrode group, sending frames while a slot is open

module pen_afe #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic [63:0] edge_count,
  input  logic        active,
  input  logic        ctrl_run,
  input  logic        ctrl_slot,
  output logic [13:0] sample,
  output logic [4:0]  channel,
  output logic        frame,
  output logic        valid
);

  import pen_tb_pkg::*;

  afe_plan_t plan;
  bit run_before;
  bit slot_before;
  bit sending;
  int countdown;
  int index;
  int tight_done;
  longint unsigned slot_edge;
  int order [GROUP_CHANNELS];

  initial begin
    sample = '0;
    channel = '0;
    frame = 1'b0;
    valid = 1'b0;
    run_before = 1'b0;
    slot_before = 1'b0;
    sending = 1'b0;
    countdown = 0;
    index = 0;
    tight_done = 0;
    slot_edge = 0;
    plan = default_plan();
    for (int c = 0; c < GROUP_CHANNELS; c++)
      order[c] = c;
  end

  function automatic void shuffle_order();
    int pick;
    int held;
    for (int c = GROUP_CHANNELS - 1; c > 0; c--) begin
      pick = int'($urandom_range(c));
      held = order[c];
      order[c] = order[pick];
      order[pick] = held;
    end
  endfunction

  function automatic int channel_of(int n, output logic first_of_frame);
    int serial;
    int position;
    int frame_index;
    first_of_frame = 1'b0;
    if (n < plan.lead_samples)
      return GROUP_CHANNELS - plan.lead_samples + n;
    serial = (n - plan.lead_samples) / plan.repeat_each;
    frame_index = serial / GROUP_CHANNELS;
    position = serial % GROUP_CHANNELS;
    first_of_frame = (position == 0) && ((n - plan.lead_samples) % plan.repeat_each == 0);
    if (first_of_frame && plan.order == 3)
      shuffle_order();
    if (plan.burst_channel >= 0 && frame_index == plan.burst_frame)
      return plan.burst_channel;
    case (plan.order)
      1: return GROUP_CHANNELS - 1 - position;
      2, 3: return order[position];
      default: return position;
    endcase
  endfunction

  function automatic int gap_after(int n);
    if (plan.repeat_each > 1 && (n - plan.lead_samples) % plan.repeat_each != 0 && n >= plan.lead_samples)
      return 1;
    if (plan.tight_every > 0 && n % plan.tight_every == 0 && tight_done < plan.tight_limit) begin
      tight_done++;
      return 1;
    end
    return plan.spacing;
  endfunction

  // The slot control rose one edge before this model saw it, and a sample
  // driven now is captured at the next edge.
  function automatic bit held_back();
    return index == plan.held_index && edge_count + 2 < slot_edge + longint'(plan.held_edge);
  endfunction

  always @(posedge clk) begin
    logic first_of_frame;
    int next_channel;

    if (!active) begin
      valid <= 1'b0;
      frame <= 1'b0;
      run_before = 1'b0;
      slot_before = 1'b0;
      sending = 1'b0;
      afe_run_seen[GROUP] = 1'b0;
    end else begin

      // Sample on the port at this edge
      if (valid)
        afe_log[GROUP].push_back('{edge_count, channel, sample, frame});

      // Reference phase start
      if (ctrl_run && !run_before) begin
        afe_run_edge[GROUP] = edge_count;
        afe_run_seen[GROUP] = 1'b1;
      end
      run_before = ctrl_run;

      // Slot start and end
      if (ctrl_slot && !slot_before) begin
        afe_log[GROUP].delete();
        plan = afe_plan[GROUP];
        if (plan.order == 2)
          shuffle_order();
        sending = 1'b1;
        index = 0;
        tight_done = 0;
        slot_edge = edge_count;
        countdown = plan.start_min + int'($urandom_range(plan.start_max - plan.start_min));
      end
      if (!ctrl_slot)
        sending = 1'b0;
      slot_before = ctrl_slot;

      // Next sample
      valid <= 1'b0;
      frame <= 1'b0;
      if (sending && (plan.stop_after < 0 || index < plan.stop_after)) begin
        if (countdown > 0)
          countdown--;
        if (countdown == 0 && !held_back()) begin
          next_channel = channel_of(index, first_of_frame);
          valid <= 1'b1;
          frame <= first_of_frame;
          channel <= 5'(next_channel);
          sample <= synthesize(GROUP, next_channel, edge_count + 1 - afe_run_edge[GROUP], index);
          countdown = gap_after(index + 1);
          index++;
        end
      end
    end
  end

endmodule
