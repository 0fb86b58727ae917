// Two-port 256x32 SRAM wrapper: port A reads, port B writes

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rd_enable,
  input  logic [7:0]  rd_address,
  output logic [31:0] rd_data,
  input  logic        wr_enable,
  input  logic [7:0]  wr_address,
  input  logic [31:0] wr_data
);

  // The macro has no collision handling, so the user never reads the word it writes
  always @(posedge clk) begin
    assert (rd_enable !== 1'b1 || wr_enable !== 1'b1 || rd_address !== wr_address)
      else $error("sram_2p_256x32: read and write of word %0d in one cycle", rd_address);
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_enable),
    .A_WEN       (1'b0),
    .A_REN       (rd_enable),
    .A_ADDR      (rd_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_enable),
    .B_WEN       (wr_enable),
    .B_REN       (1'b0),
    .B_ADDR      (wr_address),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
