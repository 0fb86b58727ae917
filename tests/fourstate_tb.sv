// Control outputs of the synthesized netlists after the three resets, in four states

`timescale 1ns/1ps

module fourstate_tb;

  // Clocks
  // axi_aclk is clk divided by two and lags it by 0.3 ns, the middle of the
  // window that the integration notes allow. disp_clk has a phase of its own.
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic disp_clk = 1'b0;

  always #3.635 clk = !clk;

  always @(posedge clk)
    axi_aclk <= #0.3 !axi_aclk;

  initial begin
    #1.7;
    forever #6.665 disp_clk = !disp_clk;
  end

  // Ports
  logic rst_n;
  logic axi_aresetn;
  logic disp_rst_n;

  logic [13:0] afe0_sample = '0;
  logic [4:0] afe0_channel = '0;
  logic afe0_frame = 1'b0;
  logic afe0_valid = 1'b0;
  logic afe0_ctrl_run;
  logic afe0_ctrl_slot;
  logic [1:0] afe0_ctrl_type;
  logic afe0_ctrl_intrst;
  logic [2:0] afe0_ctrl_gain;
  logic [13:0] afe1_sample = '0;
  logic [4:0] afe1_channel = '0;
  logic afe1_frame = 1'b0;
  logic afe1_valid = 1'b0;
  logic afe1_ctrl_run;
  logic afe1_ctrl_slot;
  logic [1:0] afe1_ctrl_type;
  logic afe1_ctrl_intrst;
  logic [2:0] afe1_ctrl_gain;
  logic [13:0] afe2_sample = '0;
  logic [4:0] afe2_channel = '0;
  logic afe2_frame = 1'b0;
  logic afe2_valid = 1'b0;
  logic afe2_ctrl_run;
  logic afe2_ctrl_slot;
  logic [1:0] afe2_ctrl_type;
  logic afe2_ctrl_intrst;
  logic [2:0] afe2_ctrl_gain;
  logic [13:0] afe3_sample = '0;
  logic [4:0] afe3_channel = '0;
  logic afe3_frame = 1'b0;
  logic afe3_valid = 1'b0;
  logic afe3_ctrl_run;
  logic afe3_ctrl_slot;
  logic [1:0] afe3_ctrl_type;
  logic afe3_ctrl_intrst;
  logic [2:0] afe3_ctrl_gain;

  logic [63:0] rpt_data;
  logic rpt_last;
  logic rpt_valid;
  logic rpt_ready = 1'b0;

  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic [99:0] disp_pixel_in = '0;
  logic [99:0] disp_pixel_out;
  logic disp_vsync = 1'b0;
  logic disp_hsync = 1'b0;
  logic disp_de = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  pen_processor dut (.*);

  // Control outputs
  localparam int BITS = 43;

  logic [BITS-1:0] controls;
  string names [BITS];

  always_comb begin
    controls = {
      rpt_valid, rpt_last,
      afe0_ctrl_run, afe0_ctrl_slot, afe0_ctrl_type, afe0_ctrl_intrst, afe0_ctrl_gain,
      afe1_ctrl_run, afe1_ctrl_slot, afe1_ctrl_type, afe1_ctrl_intrst, afe1_ctrl_gain,
      afe2_ctrl_run, afe2_ctrl_slot, afe2_ctrl_type, afe2_ctrl_intrst, afe2_ctrl_gain,
      afe3_ctrl_run, afe3_ctrl_slot, afe3_ctrl_type, afe3_ctrl_intrst, afe3_ctrl_gain,
      s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
      s_axi_bresp, s_axi_rresp
    };
  end

  task automatic name_controls();
    int bit_index;
    bit_index = BITS - 1;
    names[bit_index--] = "rpt_valid";
    names[bit_index--] = "rpt_last";
    for (int g = 0; g < 4; g++) begin
      names[bit_index--] = $sformatf("afe%0d_ctrl_run", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_slot", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_type[1]", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_type[0]", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_intrst", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_gain[2]", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_gain[1]", g);
      names[bit_index--] = $sformatf("afe%0d_ctrl_gain[0]", g);
    end
    names[bit_index--] = "s_axi_awready";
    names[bit_index--] = "s_axi_wready";
    names[bit_index--] = "s_axi_arready";
    names[bit_index--] = "s_axi_bvalid";
    names[bit_index--] = "s_axi_rvalid";
    names[bit_index--] = "s_axi_bresp[1]";
    names[bit_index--] = "s_axi_bresp[0]";
    names[bit_index--] = "s_axi_rresp[1]";
    names[bit_index--] = "s_axi_rresp[0]";
    if (bit_index != -1)
      $fatal(1, "the control list and its names differ by %0d bits", bit_index + 1);
  endtask

  // Resets
  // Each reset is held for its minimum length in its own clock's cycles and
  // released between edges.
  int core_cycles;
  int axi_cycles;
  int display_cycles;
  int check_cycles;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 16;
    if (!$value$plusargs("axi_cycles=%d", axi_cycles))
      axi_cycles = 8;
    if (!$value$plusargs("display_cycles=%d", display_cycles))
      display_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 400;
    name_controls();

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    disp_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles) @(posedge axi_aclk);
        @(negedge axi_aclk) axi_aresetn = 1'b1;
      end
      begin
        repeat (display_cycles) @(posedge disp_clk);
        @(negedge disp_clk) disp_rst_n = 1'b1;
      end
    join
    $display("resets released at %.2f ns after %0d clk, %0d axi_aclk and %0d disp_clk cycles",
             $realtime, core_cycles, axi_cycles, display_cycles);
  end

  // Checks
  // We look at every control output in the middle of every clk cycle from the
  // last release on, and name each bit the first time it is unknown.
  logic [BITS-1:0] seen_unknown = '0;

  initial begin
    wait (rst_n === 1'b1 && axi_aresetn === 1'b1 && disp_rst_n === 1'b1);
    repeat (check_cycles) begin
      @(negedge clk);
      for (int i = BITS - 1; i >= 0; i--) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1 && !seen_unknown[i]) begin
          seen_unknown[i] = 1'b1;
          $display("unknown: %s is %b at %.2f ns", names[i], controls[i], $realtime);
        end
      end
    end
    $display("checked %0d control bits over %0d clk cycles after reset, %0d were unknown",
             BITS, check_cycles, $countones(seen_unknown));
    if (seen_unknown == '0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
