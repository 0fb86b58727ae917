// Two register stages on the display pixel bus

module display_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [99:0] pixel_in,
  output logic [99:0] pixel_out
);

  logic [99:0] stage1;

  // Stage 1 sits at the west edge and stage 2 at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      pixel_out <= '0;
    end else begin
      stage1 <= pixel_in;
      pixel_out <= stage1;
    end
  end

endmodule
