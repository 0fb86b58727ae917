// The AXI4-Lite slave holds one write address, one write data beat and one
// read address, serves one transfer at a time, and alternates between a
// complete write and a waiting read. It hands the chosen transfer to the
// register file as a level request and returns the core's answer. While the
// core is in reset it accepts nothing, and it answers every transfer that it
// held while the core was in reset with SLVERR, also one that starts only
// after the reset because it waited behind an untaken response.

module axi_frontend (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        axi_rst_sync_n,
  input  logic        core_reset_request,
  input  logic        core_rst_n,

  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [13:0] req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic        core_in_reset;
  logic        accepting;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [13:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [13:0] ar_address;
  logic        last_was_write;
  logic        write_stale;
  logic        read_stale;
  logic        write_complete;
  logic        pick_write;
  logic        pick_read;
  logic        idle;
  logic        start;
  logic        reject;
  logic        grant_write;
  logic        grant_read;
  logic        finish;
  logic        answer_write;
  logic        answer_read;
  logic        answer_error;
  logic        bvalid;
  logic        rvalid;
  logic        response_error;
  logic [31:0] read_data;

  // Core reset state
  // Both inputs come from clk flops and the two clocks are synchronous, so we
  // sample them directly. No reset here, so the value is already right in the
  // first cycle after an AXI reset.
  always_ff @(posedge axi_aclk) begin
    core_in_reset <= core_reset_request || !core_rst_n;
  end

  // Ready outputs
  // axi_rst_n gates the readies so that they drop at once in an AXI reset and
  // rise in the first cycle after its release.
  assign accepting = axi_rst_n && !core_in_reset;
  assign s_axi_awready = accepting && !aw_full;
  assign s_axi_wready = accepting && !w_full;
  assign s_axi_arready = accepting && !ar_full;

  // Transfer selection
  assign write_complete = aw_full && w_full;
  assign pick_write = write_complete && (!ar_full || !last_was_write);
  assign pick_read = ar_full && !pick_write;
  assign idle = !grant_write && !grant_read && !req_valid && !rsp_valid && !bvalid && !rvalid;
  assign start = idle && (write_complete || ar_full);
  assign reject = start && (core_in_reset || (pick_write && write_stale) || (pick_read && read_stale));

  // Core answer or abort
  assign finish = req_valid && (rsp_valid || core_in_reset);
  assign answer_write = (finish && req_write) || (reject && pick_write);
  assign answer_read = (finish && !req_write) || (reject && pick_read);
  assign answer_error = !rsp_valid || rsp_error;

  // Port state
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      last_was_write <= 1'b0;
      write_stale <= 1'b0;
      read_stale <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      response_error <= 1'b0;
      read_data <= '0;
    end else begin
      aw_full <= (s_axi_awvalid && s_axi_awready) || (aw_full && !(start && pick_write));
      w_full <= (s_axi_wvalid && s_axi_wready) || (w_full && !(start && pick_write));
      ar_full <= (s_axi_arvalid && s_axi_arready) || (ar_full && !(start && pick_read));

      if (start) begin
        last_was_write <= pick_write;
      end

      // Held through a core reset
      write_stale <= (write_stale || core_in_reset) && write_complete && !(start && pick_write);
      read_stale <= (read_stale || core_in_reset) && ar_full && !(start && pick_read);

      bvalid <= answer_write || (bvalid && !s_axi_bready);
      rvalid <= answer_read || (rvalid && !s_axi_rready);

      if (answer_write || answer_read) begin
        response_error <= answer_error;
      end

      if (answer_read) begin
        read_data <= rsp_valid ? rsp_rdata : '0;
      end
    end
  end

  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = {response_error, 1'b0};
  assign s_axi_rdata = read_data;

  // Held transfers
  // These flops feed the request flops, so an AXI reset clears them only on
  // an edge. An asynchronous clear could change them while a granted request
  // is being loaded and hand the core a half-cleared address or data word.
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_sync_n) begin
      aw_address <= '0;
      w_data <= '0;
      w_strobe <= '0;
      ar_address <= '0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_address <= s_axi_awaddr;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        w_data <= s_axi_wdata;
        w_strobe <= s_axi_wstrb;
      end

      if (s_axi_arvalid && s_axi_arready) begin
        ar_address <= s_axi_araddr;
      end
    end
  end

  // Request to the core
  // We grant one cycle ahead so that the request fields load from flops that
  // an AXI reset cannot clear in mid-cycle.
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_sync_n) begin
      grant_write <= 1'b0;
      grant_read <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      grant_write <= start && !reject && pick_write;
      grant_read <= start && !reject && pick_read;

      if (grant_write || grant_read) begin
        req_valid <= 1'b1;
        req_write <= grant_write;
        req_address <= grant_write ? aw_address : ar_address;
        req_wdata <= w_data;
        req_wstrb <= w_strobe;
      end else if (finish) begin
        req_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Responses held until taken
  // Checked only once an AXI reset has reached the port flops, because
  // gate-level runs start them from arbitrary states.
  logic reset_seen = 1'b0;
  logic write_waiting;
  logic read_waiting;

  always @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      write_waiting <= s_axi_bvalid && !s_axi_bready;
      read_waiting <= s_axi_rvalid && !s_axi_rready;
    end
  end

  always @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!write_waiting || s_axi_bvalid)
        else $error("axi_frontend: write response withdrawn before BREADY");
      assert (!read_waiting || s_axi_rvalid)
        else $error("axi_frontend: read response withdrawn before RREADY");
      assert (!((bvalid || rvalid) && (answer_write || answer_read)))
        else $error("axi_frontend: new answer while a response waits");
    end
  end
`endif

endmodule
