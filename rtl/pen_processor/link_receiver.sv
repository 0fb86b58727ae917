// Result link receiver of one partition

module link_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic [4:0]  res_channel,
  input  logic [2:0]  res_tone,
  input  logic [15:0] res_magnitude,
  input  logic [15:0] res_phase,
  output logic        res_ready,

  output logic        head_valid,
  output logic [4:0]  head_channel,
  output logic [2:0]  head_tone,
  output logic [15:0] head_magnitude,
  output logic [15:0] head_phase,
  input  logic        pop
);

  localparam int DEPTH = 4;

  // Results that may still arrive after res_ready falls: the one in the
  // partition's output flop and the two that the partition sends before its
  // input flop sees the fall. We raise res_ready only when all of them fit,
  // and leave this cycle's pop out of the decision, because the pop comes
  // from the writer's round robin across the die and was the block's longest
  // path. That costs a cycle of ready now and then.
  localparam int IN_FLIGHT = 3;

  logic [DEPTH-1:0][39:0] entry;
  logic [DEPTH-1:0]       entry_clk;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;

  // Storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    assign load = res_valid && write_pointer == e;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [39:0] stored;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {res_channel, res_tone, res_magnitude, res_phase};
      end
    end

    assign entry[e] = stored;
  end

  // Pointers and flow control
  assign count_next = count + 3'(res_valid) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(res_valid);
      read_pointer <= read_pointer + 2'(pop);
      count <= count_next;
      res_ready <= count + 3'(res_valid) < 3'(DEPTH - IN_FLIGHT);
    end
  end

  // Head of the queue
  // head_valid is count != 0, held in a flop of its own that takes
  // count_next != 0, so it changes on the same edges as before. The writer's
  // round robin across the die then starts from a flop and not from the
  // count's compare: that compare drove the long wire of the top's worst
  // path, -0.274 ns at the slow corner on the routed top.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= count_next != 0;
    end
  end
  assign {head_channel, head_tone, head_magnitude, head_phase} = entry[read_pointer];

`ifndef SYNTHESIS
  // Checked only once the core reset has reached this unit, which starts
  // from an arbitrary state in gate-level runs.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(res_valid && count == 3'(DEPTH) && !pop))
        else $error("link_receiver: result arrived with the queue full");
      assert (!(pop && !head_valid))
        else $error("link_receiver: pop from an empty queue");
    end
  end
`endif

endmodule
