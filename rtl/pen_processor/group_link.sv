// Timed reset and registered status of one partition

module group_link (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        group_rst_n,

  // From the partition's pins
  input  logic        group_res_valid,
  input  logic [4:0]  group_res_channel,
  input  logic [2:0]  group_res_tone,
  input  logic [15:0] group_res_magnitude,
  input  logic [15:0] group_res_phase,
  input  logic        group_slot_done,
  input  logic        group_drain_done,
  input  logic        group_overrun,
  input  logic [15:0] group_cfg_rdata,

  // To the core logic
  output logic        res_valid,
  output logic [4:0]  res_channel,
  output logic [2:0]  res_tone,
  output logic [15:0] res_magnitude,
  output logic [15:0] res_phase,
  output logic        slot_done,
  output logic        drain_done,
  output logic        overrun,
  output logic [15:0] cfg_rdata
);

  logic reset_delayed;

  // Partition reset
  // We take the reset as data, so it still changes only on clock edges, and
  // the partition's reset tree gets a whole cycle. Test mode passes the port
  // reset straight through.
  always_ff @(posedge clk) begin
    reset_delayed <= core_rst_n;
  end

  assign group_rst_n = test_mode ? core_rst_n : reset_delayed;

  // Input stage
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_channel <= 5'd0;
      res_tone <= 3'd0;
      res_magnitude <= 16'd0;
      res_phase <= 16'd0;
      slot_done <= 1'b0;
      drain_done <= 1'b0;
      overrun <= 1'b0;
      cfg_rdata <= 16'd0;
    end else begin
      res_valid <= group_res_valid;
      res_channel <= group_res_channel;
      res_tone <= group_res_tone;
      res_magnitude <= group_res_magnitude;
      res_phase <= group_res_phase;
      slot_done <= group_slot_done;
      drain_done <= group_drain_done;
      overrun <= group_overrun;
      cfg_rdata <= group_cfg_rdata;
    end
  end

endmodule
