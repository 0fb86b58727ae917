// Core and AXI reset generation
//
// The core reset is taken in as data, so it asserts and releases only on clk
// edges: two synchronizer flops give the reset request and four more delay the
// core reset, which lets the AXI front end stop accepting before any core logic
// is cleared. The AXI domain gets an ordinary reset synchronizer for its port
// flops and a data-sampled copy for the request flops that the core reads. A
// third synchronizer on clk clears output_enable as soon as rst_n falls, which
// holds the AFE controls and the report valid low while the delayed reset is
// still on its way.

module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aclk,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_reset_request,
  output logic output_enable,
  output logic axi_rst_n,
  output logic axi_rst_sync_n
);

  logic       core_run;
  logic [3:0] core_delay;
  logic       axi_run;

  // Core reset request
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  // Core reset delay
  // No reset on these flops on purpose: the core reset must change only on a
  // clk edge, and a reset of at least 16 cycles flushes them.
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[2:0], core_run};
  end

  assign core_reset_request = test_mode ? !rst_n : !core_run;
  assign core_rst_n = test_mode ? rst_n : core_delay[3];

  // Output hold
  reset_sync u_output_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (output_enable)
  );

  // AXI port reset
  reset_sync u_axi_reset_sync (
    .clk       (axi_aclk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // AXI request reset
  sync_2ff u_axi_sync (
    .clk (axi_aclk),
    .d   (axi_aresetn),
    .q   (axi_run)
  );

  assign axi_rst_sync_n = test_mode ? axi_aresetn : axi_run;

endmodule
