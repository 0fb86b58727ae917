// Writes the partitions' results, less their noise floors, into the slot bank.
// A round robin takes one result a cycle from the link receivers and reads its
// noise floor word. The magnitude field is written four cycles later, and a
// data tone result also writes its phase in the cycle after that.

module profile_writer
  import pen_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][4:0]  head_channel,
  input  logic [3:0][2:0]  head_tone,
  input  logic [3:0][15:0] head_magnitude,
  input  logic [3:0][15:0] head_phase,
  output logic [3:0]       pop,

  input  logic             reserved,
  input  logic             reserved_next,

  output logic             floor_read,
  output logic [7:0]       floor_address,
  input  logic [63:0]      floor_data,

  output logic             write_request,
  output logic [7:0]       write_address,
  output logic [1:0]       write_field,
  output logic [15:0]      write_value,

  output logic             busy
);

  logic [1:0]  last;
  logic [1:0]  choice;
  logic        available;
  logic [6:0]  channel;
  logic [2:0]  tone;
  logic        data_tone;
  logic        phase_turn;
  logic        take;
  logic [7:0]  word;
  logic [1:0]  field;

  logic [2:0]       pending_valid;
  logic [2:0][7:0]  pending_word;
  logic [2:0][1:0]  pending_field;
  logic [2:0][15:0] pending_magnitude;
  logic [2:0][15:0] pending_phase;
  logic [2:0]       pending_data;

  logic [15:0] floor;

  logic        result_valid;
  logic [7:0]  result_word;
  logic [1:0]  result_field;
  logic [15:0] result_value;
  logic [15:0] result_phase;
  logic        result_data;

  logic        phase_valid;
  logic [6:0]  phase_channel;
  logic [15:0] phase_value;

  // Round robin over the links
  always_comb begin
    choice = last;
    available = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!available && head_valid[2'(last + k)] && !pop[2'(last + k)]) begin
        choice = 2'(last + k);
        available = 1'b1;
      end
    end
  end

  assign channel = {choice, head_channel[choice]};
  assign tone = head_tone[choice];
  assign data_tone = tone == 3'd2;

  // The cycle after a data tone result belongs to its phase write, and we
  // take a data tone result only if that cycle is not the reserved one.
  assign phase_turn = pending_valid[0] && pending_data[0];
  assign take = available && !reserved && !phase_turn && !(data_tone && reserved_next);

  // The pop is registered, because the take decision and the receivers'
  // queue updates across the band did not fit in one cycle (-0.27 ns on the
  // routed top). A receiver then advances its queue the cycle after the take,
  // and the link just taken sits out that cycle of the round robin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= '0;
    end else begin
      pop <= '0;
      pop[choice] <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (take) begin
      last <= choice;
    end
  end

  // Word and field of the result
  if (NUM_TONES > 4) begin : g_upper_tones
    assign word = tone[2] ? {2'b10, channel[6:1]} : {1'b0, channel};
    assign field = tone[2] ? {channel[0], tone[0]} : tone[1:0];
  end else begin : g_lower_tones
    assign word = {1'b0, channel};
    assign field = tone[1:0];
  end

  assign floor_read = take;
  assign floor_address = word;

  // Wait for the noise floor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_word <= '0;
      pending_field <= '0;
      pending_magnitude <= '0;
      pending_phase <= '0;
      pending_data <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0], take};
      pending_word <= {pending_word[1:0], word};
      pending_field <= {pending_field[1:0], field};
      pending_magnitude <= {pending_magnitude[1:0], head_magnitude[choice]};
      pending_phase <= {pending_phase[1:0], head_phase[choice]};
      pending_data <= {pending_data[1:0], data_tone};
    end
  end

  // Baseline subtraction
  assign floor = floor_data[16*pending_field[2] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word <= '0;
      result_field <= '0;
      result_value <= '0;
      result_phase <= '0;
      result_data <= 1'b0;
    end else begin
      result_valid <= pending_valid[2];
      result_word <= pending_word[2];
      result_field <= pending_field[2];
      result_value <= pending_magnitude[2] > floor ? pending_magnitude[2] - floor : '0;
      result_phase <= pending_phase[2];
      result_data <= pending_data[2];
    end
  end

  // Phase of the data tone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_channel <= '0;
      phase_value <= '0;
    end else begin
      phase_valid <= result_valid && result_data;
      phase_channel <= result_word[6:0];
      phase_value <= result_phase;
    end
  end

  // Bank writes
  assign write_request = result_valid || phase_valid;
  assign write_address = result_valid ? result_word : {3'b110, phase_channel[6:2]};
  assign write_field = result_valid ? result_field : phase_channel[1:0];
  assign write_value = result_valid ? result_value : phase_value;

  assign busy = |pending_valid || result_valid || phase_valid;

`ifndef SYNTHESIS
  // Checked only once the core reset has reached this unit
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(result_valid && phase_valid))
        else $error("profile_writer: magnitude and phase write in one cycle");
    end
  end
`endif

endmodule
