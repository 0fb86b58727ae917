// Report FIFO of eight words and the report stream output.
// A report enters whole, as one entry of two words, and is dropped whole when
// the FIFO holds more than six words. The output flops hold the oldest word,
// which still counts as held until the receiver takes it.

module report_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] word0,
  input  logic [63:0] word1,
  output logic        dropped,

  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  localparam int REPORTS = 4;
  localparam int WORDS = 2 * REPORTS;

  logic [WORDS-1:0][63:0] entry;
  logic [REPORTS-1:0]     entry_clk;

  logic [1:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  read_next;
  logic [3:0]  count;
  logic        accept;
  logic        taken;
  logic        advance;
  logic        following_valid;
  logic [63:0] following;
  logic        following_last;

  assign accept = push && count <= 4'(WORDS - 2);
  assign taken = rpt_valid && rpt_ready;

  // Storage
  for (genvar r = 0; r < REPORTS; r++) begin : g_entry
    logic load;
    assign load = accept && write_pointer == r;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[r])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {word1, word0};
      end
    end

    assign entry[2*r] = stored[63:0];
    assign entry[2*r+1] = stored[127:64];
  end

  // Word behind the one on the output. With at most one word held it is
  // word 0 of the report pushed in this cycle, which also fills an empty
  // output.
  assign read_next = read_pointer + 3'd1;
  assign following_valid = count > 4'd1 || accept;
  assign following = count > 4'd1 ? entry[read_next] : word0;
  assign following_last = count > 4'd1 && read_next[0];

  assign advance = !rpt_valid || rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dropped <= 1'b0;
      rpt_data <= '0;
      rpt_last <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 3'(taken);
      count <= count + (accept ? 4'd2 : 4'd0) - 4'(taken);
      dropped <= push && !accept;
      if (advance) begin
        rpt_data <= following;
        rpt_last <= following_last;
        rpt_valid <= following_valid;
      end
    end
  end

endmodule
