// AXI4-Lite master with random handshake delays and a protocol monitor

module pen_axi_master (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        checking,
  input  logic        core_blocked,
  output logic [13:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [13:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import pen_tb_pkg::*;

  int max_delay;
  int response_limit;

  // Set by the tests: the write address waits while address_hold is set, and
  // a response ready stays low until its valid has been seen at that many
  // edges (0 for the usual random wait).
  bit address_hold;
  int write_ready_hold;
  int read_ready_hold;

  int reset_epoch;
  int write_stage;
  int read_stage;
  int writes_done;
  int reads_done;
  longint unsigned edge_index;

  // Edges of the last handshakes, for the tests
  longint unsigned write_accept_edge;
  longint unsigned write_data_edge;
  longint unsigned read_accept_edge;
  longint unsigned read_response_edge;

  // Last finished transfers, for the messages
  logic [13:0] last_write_address;
  realtime last_write_time;
  logic [13:0] last_read_address;
  realtime last_read_time;

  logic hold_b;
  logic [1:0] held_bresp;
  logic hold_r;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    max_delay = 3;
    response_limit = 400;
    address_hold = 1'b0;
    write_ready_hold = 0;
    read_ready_hold = 0;
    reset_epoch = 0;
    write_stage = 0;
    read_stage = 0;
    writes_done = 0;
    reads_done = 0;
    edge_index = 0;
    write_accept_edge = 0;
    write_data_edge = 0;
    read_accept_edge = 0;
    read_response_edge = 0;
    last_write_address = '0;
    last_write_time = 0;
    last_read_address = '0;
    last_read_time = 0;
    hold_b = 1'b0;
    held_bresp = '0;
    hold_r = 1'b0;
    held_rresp = '0;
    held_rdata = '0;
    drive_skew = 1.0;
    trace = $test$plusargs("axi_trace");
    seen_address_write = 1'b0;
    seen_data_write = 1'b0;
    seen_response_write = 1'b0;
    seen_address_read = 1'b0;
    seen_response_read = 1'b0;
    seen_bvalid = 1'b0;
    seen_rvalid = 1'b0;
    seen_bresp = '0;
    seen_rresp = '0;
    seen_rdata = '0;
    seen_edge = 0;
  end

  function automatic int pick_delay();
    return (max_delay > 0) ? int'($urandom_range(max_delay)) : 0;
  endfunction

  // The monitor samples every handshake at the edge, and the tasks act on it
  // a little later with blocking assignments. A task that sampled the ports
  // itself after resuming on the edge did, under Verilator, sometimes see
  // values from after the edge, and a non-blocking assignment in a task
  // called from initial runs as a blocking one.
  realtime drive_skew;
  bit trace;
  bit seen_address_write;
  bit seen_data_write;
  bit seen_response_write;
  bit seen_address_read;
  bit seen_response_read;
  bit seen_bvalid;
  bit seen_rvalid;
  logic [1:0] seen_bresp;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;
  longint unsigned seen_edge;

  // Write; outcome is the response, or OUTCOME_LOST if an AXI reset forgot it
  task automatic write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output int outcome);
    int address_wait;
    int data_wait;
    int response_wait;
    int epoch;
    int waited;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response;

    while (!axi_aresetn)
      @(posedge axi_aclk);
    epoch = reset_epoch;
    address_wait = pick_delay();
    data_wait = pick_delay();
    address_done = 1'b0;
    data_done = 1'b0;
    #(drive_skew);
    if (epoch != reset_epoch) begin
      outcome = OUTCOME_LOST;
      return;
    end
    write_stage = 1;
    if (address_wait == 0 && !address_hold) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (data_wait == 0) begin
      wdata = data;
      wstrb = strobes;
      wvalid = 1'b1;
    end

    while (!(address_done && data_done)) begin
      @(posedge axi_aclk);
      #(drive_skew);
      address_taken = seen_address_write;
      data_taken = seen_data_write;
      if (address_taken)
        write_accept_edge = seen_edge;
      if (data_taken)
        write_data_edge = seen_edge;
      if (epoch != reset_epoch) begin
        outcome = OUTCOME_LOST;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end else if (!address_done && !awvalid) begin
        if (address_wait > 0)
          address_wait--;
        if (address_wait == 0 && !address_hold) begin
          awaddr = address;
          awvalid = 1'b1;
        end
      end
      if (data_taken) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end else if (!data_done && !wvalid) begin
        if (data_wait > 0)
          data_wait--;
        if (data_wait == 0) begin
          wdata = data;
          wstrb = strobes;
          wvalid = 1'b1;
        end
      end
    end

    write_stage = 2;
    response_wait = (write_ready_hold > 0) ? write_ready_hold : pick_delay();
    bready = (response_wait == 0);
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      #(drive_skew);
      response_taken = seen_response_write;
      response = seen_bresp;
      if (epoch != reset_epoch) begin
        outcome = OUTCOME_LOST;
        return;
      end
      if (response_taken) begin
        outcome = int'(response);
        bready = 1'b0;
        write_stage = 0;
        writes_done++;
        last_write_address = address;
        last_write_time = $realtime;
        return;
      end
      if (!bready) begin
        if (response_wait > 0 && (write_ready_hold == 0 || seen_bvalid))
          response_wait--;
        if (response_wait == 0)
          bready = 1'b1;
      end
      waited++;
      if (waited == response_limit)
        bench_fail($sformatf("no write response for address %h after %0d AXI cycles", address, waited));
    end
  endtask

  // Read; outcome as for write
  task automatic read(input logic [13:0] address, output logic [31:0] data, output int outcome);
    int address_wait;
    int response_wait;
    int epoch;
    int waited;
    bit address_taken;
    bit response_taken;
    logic [1:0] response;
    logic [31:0] value;

    while (!axi_aresetn)
      @(posedge axi_aclk);
    epoch = reset_epoch;
    data = '0;
    address_wait = pick_delay();
    #(drive_skew);
    if (epoch != reset_epoch) begin
      outcome = OUTCOME_LOST;
      return;
    end
    read_stage = 1;
    if (address_wait == 0) begin
      araddr = address;
      arvalid = 1'b1;
    end

    forever begin
      @(posedge axi_aclk);
      #(drive_skew);
      address_taken = seen_address_read;
      if (address_taken)
        read_accept_edge = seen_edge;
      if (epoch != reset_epoch) begin
        outcome = OUTCOME_LOST;
        return;
      end
      if (address_taken) begin
        arvalid = 1'b0;
        break;
      end
      if (!arvalid) begin
        if (address_wait > 0)
          address_wait--;
        if (address_wait == 0) begin
          araddr = address;
          arvalid = 1'b1;
        end
      end
    end

    read_stage = 2;
    response_wait = (read_ready_hold > 0) ? read_ready_hold : pick_delay();
    rready = (response_wait == 0);
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      #(drive_skew);
      response_taken = seen_response_read;
      response = seen_rresp;
      value = seen_rdata;
      if (epoch != reset_epoch) begin
        outcome = OUTCOME_LOST;
        return;
      end
      if (response_taken) begin
        read_response_edge = seen_edge;
        outcome = int'(response);
        data = value;
        rready = 1'b0;
        read_stage = 0;
        reads_done++;
        last_read_address = address;
        last_read_time = $realtime;
        return;
      end
      if (!rready) begin
        if (response_wait > 0 && (read_ready_hold == 0 || seen_rvalid))
          response_wait--;
        if (response_wait == 0)
          rready = 1'b1;
      end
      waited++;
      if (waited == response_limit)
        bench_fail($sformatf("no read response for address %h after %0d AXI cycles", address, waited));
    end
  endtask

  // An AXI reset drops every valid and ready at once and forgets the transfers
  always @(negedge axi_aresetn) begin
    reset_epoch++;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    write_stage = 0;
    read_stage = 0;
    hold_b = 1'b0;
    hold_r = 1'b0;
    if (checking) begin
      #0.05;
      if (awready || wready || bvalid || arready || rvalid) begin
        bench_fail($sformatf("AXI outputs did not fall at once on axi_aresetn"));
      end
    end
  end

  // Protocol monitor
  always @(posedge axi_aclk) begin
    seen_address_write = awvalid && awready;
    seen_data_write = wvalid && wready;
    seen_response_write = bvalid && bready;
    seen_address_read = arvalid && arready;
    seen_response_read = rvalid && rready;
    seen_bvalid = bvalid;
    seen_rvalid = rvalid;
    seen_bresp = bresp;
    seen_rresp = rresp;
    seen_rdata = rdata;
    seen_edge = edge_index;
    edge_index <= edge_index + 1;
    if (trace)
      $display("%.3f axi aw %b%b %h w %b%b %h/%h b %b%b %0d ar %b%b %h r %b%b %0d %h", $realtime, awvalid, awready,
               awaddr, wvalid, wready, wdata, wstrb, bvalid, bready, bresp, arvalid, arready, araddr, rvalid, rready,
               rresp, rdata);
    if (checking) begin
      if (!axi_aresetn) begin
        if (awready || wready || bvalid || arready || rvalid) begin
          bench_fail($sformatf("AXI output high while axi_aresetn is low"));
        end
      end else begin
        if (core_blocked && (awready || wready || arready)) begin
          bench_fail($sformatf("AXI ready high while the core is in reset (aw %b w %b ar %b)", awready, wready, arready));
        end
        if (bvalid && write_stage != 2) begin
          bench_fail($sformatf("write response with no write outstanding; the last write, to %h, ended at %.1f ns",
                               last_write_address, last_write_time));
        end
        if (rvalid && read_stage != 2) begin
          bench_fail($sformatf("read response with no read outstanding; the last read, of %h, ended at %.1f ns",
                               last_read_address, last_read_time));
        end
        if (hold_b && (!bvalid || bresp !== held_bresp)) begin
          bench_fail($sformatf("write response changed before it was taken"));
        end
        if (hold_r && (!rvalid || rresp !== held_rresp || rdata !== held_rdata)) begin
          bench_fail($sformatf("read response changed before it was taken"));
        end
      end
      hold_b = bvalid && !bready && axi_aresetn;
      held_bresp = bresp;
      hold_r = rvalid && !rready && axi_aresetn;
      held_rresp = rresp;
      held_rdata = rdata;
    end
  end

endmodule
