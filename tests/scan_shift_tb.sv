// Scan shift through every chain of a placed or routed netlist

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;

  // Shift clocks
  // All three clocks run at 25 MHz. axi_aclk lags clk by 0.3 ns, and disp_clk
  // rises 5 ns after clk, so every chain has shifted before we look.
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic disp_clk = 1'b0;

  always #20 clk = !clk;

  always @(clk)
    axi_aclk <= #0.3 clk;

  always @(clk)
    disp_clk <= #5 clk;

  // Test pins
  // In test mode the reset ports reach the flops directly, so they stay high.
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic disp_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional inputs float, so an unknown that leaks into a chain
  // shows up at its output.
`ifdef TOP_LEVEL
  pen_processor dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .disp_clk    (disp_clk),
    .disp_rst_n  (disp_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  channel_group dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Chain lengths
  int length [CHAINS];
  int margin;
  int cycles;

  initial begin
    int value;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value))
        $fatal(1, "no length for chain %0d", c);
      length[c] = value;
      if (length[c] > cycles)
        cycles = length[c];
    end
    if (!$value$plusargs("margin=%d", margin))
      margin = 200;
    cycles = cycles + margin;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles are more than the bench holds", cycles);
  end

  // Patterns
  // Each chain gets its own pseudo-random stream. A repeating pattern would
  // also come out right from a chain that is short by a multiple of its
  // period, and two chains with one stream could swap unseen.
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];

  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 16'hACE1 ^ (16'(c + 1) * 16'h1F35);

    // Shift
    // A bit driven before edge k leaves a chain of n flops after edge
    // k + n - 1, where we sample it 15 ns later.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][k] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][15:1]} ^ (lfsr[c][0] ? 16'hB400 : 16'h0000);
      end
      @(posedge clk);
      #15;
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
    end

    check();
    $finish;
  end

  // Checks
  task automatic check();
    int broken;
    int errors;
    int first;
    int found;
    broken = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors = 0;
      first = -1;
      for (int k = length[c] - 1; k < cycles; k++) begin
        if (seen[c][k] !== logic'(sent[c][k - length[c] + 1])) begin
          errors++;
          if (first < 0)
            first = k;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits came out intact", c, length[c], cycles - length[c] + 1);
        continue;
      end
      broken++;
      found = delay_of(c);
      if (found > 0)
        $display("chain %0d: expected %0d flops, but the pattern came out after %0d", c, length[c], found);
      else
        $display("chain %0d: expected %0d flops, %0d of %0d bits wrong from shift cycle %0d, output %b there",
                 c, length[c], errors, cycles - length[c] + 1, first, seen[c][first]);
    end
    if (broken == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
  endtask

  // The chain length at which the last margin bits of a chain's output all
  // match its input, or 0 when none does.
  function automatic int delay_of(int c);
    int wrong;
    for (int n = 1; n <= cycles - margin; n++) begin
      wrong = 0;
      for (int k = cycles - margin; k < cycles; k++)
        if (seen[c][k] !== logic'(sent[c][k - n + 1]))
          wrong++;
      if (wrong == 0)
        return n;
    end
    return 0;
  endfunction

endmodule
