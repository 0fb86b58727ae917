// Every output port of the top in every clk cycle, bound into the bench

module port_trace;

  integer trace_file;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "port_trace: no +trace file");
    end
    trace_file = $fopen(path, "w");
  end

  // Sampled between the rising edges, when every port has settled
  always @(negedge pen_tb.clk) begin
    $fwrite(trace_file, "%0t %h\n", $time, {
    pen_tb.dut.afe0_ctrl_run, pen_tb.dut.afe0_ctrl_slot, pen_tb.dut.afe0_ctrl_type, pen_tb.dut.afe0_ctrl_intrst,
    pen_tb.dut.afe0_ctrl_gain, pen_tb.dut.afe1_ctrl_run, pen_tb.dut.afe1_ctrl_slot, pen_tb.dut.afe1_ctrl_type,
    pen_tb.dut.afe1_ctrl_intrst, pen_tb.dut.afe1_ctrl_gain, pen_tb.dut.afe2_ctrl_run, pen_tb.dut.afe2_ctrl_slot,
    pen_tb.dut.afe2_ctrl_type, pen_tb.dut.afe2_ctrl_intrst, pen_tb.dut.afe2_ctrl_gain, pen_tb.dut.afe3_ctrl_run,
    pen_tb.dut.afe3_ctrl_slot, pen_tb.dut.afe3_ctrl_type, pen_tb.dut.afe3_ctrl_intrst, pen_tb.dut.afe3_ctrl_gain,
    pen_tb.dut.rpt_data, pen_tb.dut.rpt_last, pen_tb.dut.rpt_valid, pen_tb.dut.s_axi_awready,
    pen_tb.dut.s_axi_wready, pen_tb.dut.s_axi_bresp, pen_tb.dut.s_axi_bvalid, pen_tb.dut.s_axi_arready,
    pen_tb.dut.s_axi_rdata, pen_tb.dut.s_axi_rresp, pen_tb.dut.s_axi_rvalid, pen_tb.dut.disp_pixel_out,
    pen_tb.dut.scan_out});
    // A failing check can end the run at once, and the last cycles must
    // still reach the file.
    $fflush(trace_file);
  end

endmodule

bind pen_tb port_trace u_port_trace ();
