// Running maximum of one profile, with its two neighbours

module peak_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample,
  input  logic        first,
  input  logic [5:0]  index,
  input  logic [15:0] value,

  output logic [5:0]  peak_index,
  output logic [15:0] peak,
  output logic [15:0] left,
  output logic [15:0] right
);

  logic [15:0] previous;
  logic        right_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= '0;
      peak <= '0;
      left <= '0;
      right <= '0;
      previous <= '0;
      right_open <= 1'b0;
    end else if (sample) begin
      previous <= value;
      if (first || value > peak) begin
        peak_index <= index;
        peak <= value;
        left <= first ? '0 : previous;
        right <= '0;
        right_open <= 1'b1;
      end else if (right_open) begin
        right <= value;
        right_open <= 1'b0;
      end
    end
  end

endmodule
