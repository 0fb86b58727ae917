// Differential phase packet decoder with CRC-16.
// Each searched slot steps the decoder once. With a valid tip in this and the
// previous slot, the data tone's phase change gives one bit. The cycle after a
// shift checks the sync byte and the CRC of a full register.

module packet_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step,
  input  logic        tip_valid,
  input  logic [15:0] phase,

  output logic        packet_good,
  output logic        packet_crc_error,
  output logic [11:0] pen_pressure,
  output logic [3:0]  pen_buttons
);

  localparam logic [7:0]  SYNC = 8'hA5;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam int PACKET_BITS = 40;

  logic [15:0] previous_phase;
  logic        previous_valid;
  logic [15:0] difference;
  logic        data_bit;
  logic [39:0] shift;
  logic [5:0]  count;
  logic        shifted;
  logic [15:0] crc;
  logic        found;

  // Phase step to bit
  assign difference = phase - previous_phase;
  assign data_bit = difference + 16'h4000 >= 16'h8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_phase <= '0;
      previous_valid <= 1'b0;
    end else if (step) begin
      previous_phase <= phase;
      previous_valid <= tip_valid;
    end
  end

  // CRC-16/CCITT-FALSE of {pressure, buttons}
  function automatic logic [15:0] crc_of(input logic [15:0] message);
    crc_of = 16'hFFFF;
    for (int i = 15; i >= 0; i--) begin
      crc_of = {crc_of[14:0], 1'b0} ^ (crc_of[15] ^ message[i] ? POLYNOMIAL : 16'h0000);
    end
  endfunction

  assign crc = crc_of(shift[31:16]);

  assign found = shifted && count == 6'(PACKET_BITS) && shift[39:32] == SYNC;

  // Shift register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      count <= '0;
      shifted <= 1'b0;
    end else begin
      shifted <= step && tip_valid && previous_valid;
      if (step && !tip_valid || found) begin
        shift <= '0;
        count <= '0;
      end else if (step && previous_valid) begin
        shift <= {shift[38:0], data_bit};
        count <= count + 6'(count != 6'(PACKET_BITS));
      end
    end
  end

  // Packet result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_good <= 1'b0;
      packet_crc_error <= 1'b0;
      pen_pressure <= '0;
      pen_buttons <= '0;
    end else begin
      packet_good <= found && crc == shift[15:0];
      packet_crc_error <= found && crc != shift[15:0];
      if (found && crc == shift[15:0]) begin
        pen_pressure <= shift[31:20];
        pen_buttons <= shift[19:16];
      end
    end
  end

endmodule
