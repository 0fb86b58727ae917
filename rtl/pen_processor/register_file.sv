// The register file is the core side of the AXI bridge. It takes one request
// at a time from the front end, performs it on its own registers and counters,
// on the partitions' configuration buses or on an SRAM window of the profile
// unit, and holds the response until the front end drops the request. Anything
// that outlives the first cycle of an access is copied into our own flops, so
// the request may vanish in an AXI reset without changing an access under way.

module register_file
  import pen_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic             req_write,
  input  logic [13:0]      req_address,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             rsp_valid,
  output logic             rsp_error,
  output logic [31:0]      rsp_rdata,

  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0][15:0] cfg_rdata,

  output logic             enable,
  output logic [5:0]       slot_frames,
  output logic [1:0]       slot_type,
  output logic [2:0]       slot_gain,
  output logic [15:0]      threshold,

  input  logic             display_running,
  input  logic             slot_open,
  input  logic             draining,
  input  logic             search_busy,
  input  logic             run,
  input  logic [15:0]      line,

  input  logic             slot_completed,
  input  logic             window_skipped,
  input  logic             slot_timeout,
  input  logic             report_dropped,
  input  logic             packet_good,
  input  logic             packet_crc_error,
  input  logic [3:0]       overrun,

  input  logic [11:0]      tip_x,
  input  logic [11:0]      tip_y,
  input  logic [11:0]      ring_x,
  input  logic [11:0]      ring_y,
  input  logic [11:0]      pen_pressure,
  input  logic [3:0]       pen_buttons,
  input  logic [4:0]       last_flags,

  output logic             mem_request,
  output logic             mem_write,
  output logic [1:0]       mem_select,
  output logic [7:0]       mem_address,
  output logic             mem_upper,
  output logic [31:0]      mem_wdata,
  output logic [3:0]       mem_wstrb,
  input  logic             mem_done,
  input  logic [31:0]      mem_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5045_4E01;

  // Partition read data is sampled this many cycles after the read is issued
  localparam int TRIM_READ_CYCLES = 5;

  logic        config_enable;
  logic        config_clk;
  logic        busy;
  logic        take;
  logic        register_region;
  logic        trim_region;
  logic        memory_region;
  logic [4:0]  register_index;
  logic [2:0]  tone_index;
  logic        tone_hit;
  logic        register_hit;
  logic [31:0] register_data;
  logic [15:0] tone_read;
  logic [15:0] tone_merged;
  logic        respond_now;
  logic [2:0]  trim_count;
  logic        access_write;
  logic        trim_capture;
  logic [15:0] trim_word;
  logic [15:0] slot_count;
  logic [15:0] skip_count;
  logic [15:0] drop_count;
  logic [15:0] timeout_count;
  logic [15:0] packet_count;
  logic [15:0] crc_error_count;
  logic [3:0][7:0] overrun_count;
  logic [15:0] tone_inc [NUM_TONES];

  // Address decode
  assign register_region = req_address[13:7] == 7'd0;
  assign trim_region = req_address[13:9] == 5'b00100;
  assign memory_region = req_address[13] && (req_address[12] || !req_address[11]);
  assign register_index = req_address[6:2];
  assign tone_index = req_address[4:2];
  assign tone_hit = register_region && register_index[4:3] == 2'b01 && int'(tone_index) < NUM_TONES;

  // Request acceptance
  assign busy = rsp_valid || mem_request || trim_count != 3'd0;
  assign take = req_valid && !busy;
  assign respond_now = take && !memory_region && !(trim_region && !req_write);

  // Register read data
  always_comb begin
    tone_read = '0;
    for (int k = 0; k < NUM_TONES; k++) begin
      if (int'(tone_index) == k) begin
        tone_read = tone_inc[k];
      end
    end
  end

  always_comb begin
    register_hit = 1'b0;
    register_data = '0;
    if (register_region) begin
      register_hit = 1'b1;
      case (register_index)
        5'd0: register_data = ID_VALUE;
        5'd1: register_data = {31'd0, enable};
        5'd2: register_data = {27'd0, run, search_busy, draining, slot_open, display_running};
        5'd3: register_data = {17'd0, slot_gain, 2'd0, slot_type, 2'd0, slot_frames};
        5'd4: register_data = {16'd0, threshold};
        5'd5: register_data = NUM_TONES;
        5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15: begin
          register_hit = tone_hit;
          register_data = {16'd0, tone_read};
        end
        5'd16: register_data = {16'd0, slot_count};
        5'd17: register_data = {16'd0, skip_count};
        5'd18: register_data = {16'd0, drop_count};
        5'd19: register_data = {16'd0, timeout_count};
        5'd20: register_data = overrun_count;
        5'd21: register_data = {16'd0, packet_count};
        5'd22: register_data = {16'd0, crc_error_count};
        5'd24: register_data = {4'd0, tip_y, 4'd0, tip_x};
        5'd25: register_data = {4'd0, ring_y, 4'd0, ring_x};
        5'd26: register_data = {12'd0, pen_buttons, 4'd0, pen_pressure};
        5'd27: register_data = {27'd0, last_flags};
        5'd28: register_data = {16'd0, line};
        default: register_hit = 1'b0;
      endcase
    end
  end

  // Tone increment after byte strobes
  assign tone_merged[7:0] = req_wstrb[0] ? req_wdata[7:0] : tone_read[7:0];
  assign tone_merged[15:8] = req_wstrb[1] ? req_wdata[15:8] : tone_read[15:8];

  // Configuration clock
  // Every flop on this clock loads only when a request is taken. We also open
  // the gate during the core reset, because a simulation that starts with the
  // reset already low gives these flops no reset edge and no clock otherwise.
  assign config_enable = take || !core_rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Configuration registers
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      slot_frames <= 6'd4;
      slot_type <= 2'd0;
      slot_gain <= 3'd0;
      threshold <= 16'h0100;
    end else if (req_write && register_region) begin
      if (register_index == 5'd1 && req_wstrb[0]) begin
        enable <= req_wdata[0];
      end

      if (register_index == 5'd3 && req_wstrb[0]) begin
        slot_frames <= req_wdata[5:0];
      end

      if (register_index == 5'd3 && req_wstrb[1]) begin
        slot_type <= req_wdata[9:8];
        slot_gain <= req_wdata[14:12];
      end

      if (register_index == 5'd4 && req_wstrb[0]) begin
        threshold[7:0] <= req_wdata[7:0];
      end

      if (register_index == 5'd4 && req_wstrb[1]) begin
        threshold[15:8] <= req_wdata[15:8];
      end
    end
  end

  // Tone increments
  for (genvar k = 0; k < NUM_TONES; k++) begin : g_tone
    always_ff @(posedge config_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tone_inc[k] <= '0;
      end else if (req_write && tone_hit && int'(tone_index) == k) begin
        tone_inc[k] <= tone_merged;
      end
    end
  end

  // Access fields
  // These hold for the whole access, whatever happens to the request.
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      mem_select <= '0;
      mem_address <= '0;
      mem_upper <= 1'b0;
      mem_wdata <= '0;
      mem_wstrb <= '0;
    end else begin
      access_write <= req_write;
      cfg_addr <= trim_region ? {1'b0, req_address[6:2]} : {3'b100, tone_index};
      cfg_wdata <= trim_region ? {8'd0, req_wdata[7:0]} : tone_merged;
      mem_select <= {req_address[12] && req_address[11], req_address[12] && !req_address[11]};
      mem_address <= req_address[10:3];
      mem_upper <= req_address[2];
      mem_wdata <= req_wdata;
      mem_wstrb <= req_wstrb;
    end
  end

  assign cfg_write = access_write;
  assign mem_write = access_write;

  // Trim read data
  // A trim read keeps its group in address bits 8:7, which mem_address holds.
  assign trim_capture = trim_count == 3'd1;
  assign trim_word = cfg_rdata[mem_address[5:4]];

  // Partition commands and accesses under way
  // A gain trim write without its low byte strobe changes nothing, so we do not
  // send it. A tone increment goes to all four partitions.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= '0;
      trim_count <= '0;
      mem_request <= 1'b0;
    end else begin
      cfg_valid <= '0;

      if (take && trim_region && (req_wstrb[0] || !req_write)) begin
        cfg_valid[req_address[8:7]] <= 1'b1;
      end

      if (take && req_write && tone_hit) begin
        cfg_valid <= '1;
      end

      if (take && trim_region && !req_write) begin
        trim_count <= 3'(TRIM_READ_CYCLES);
      end else if (trim_count != 3'd0) begin
        trim_count <= trim_count - 3'd1;
      end

      if (take && memory_region) begin
        mem_request <= 1'b1;
      end else if (mem_done) begin
        mem_request <= 1'b0;
      end
    end
  end

  // Response
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      if (respond_now || mem_done || trim_capture) begin
        rsp_valid <= 1'b1;
      end else if (!req_valid) begin
        rsp_valid <= 1'b0;
      end

      if (take) begin
        rsp_error <= !(register_hit || trim_region || memory_region);
      end

      if (mem_done) begin
        rsp_rdata <= mem_rdata;
      end else if (trim_capture) begin
        rsp_rdata <= {24'd0, trim_word[7:0]};
      end else if (take) begin
        rsp_rdata <= register_data;
      end
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_count <= '0;
      skip_count <= '0;
      drop_count <= '0;
      timeout_count <= '0;
      packet_count <= '0;
      crc_error_count <= '0;
    end else begin
      if (slot_completed) begin
        slot_count <= slot_count + 16'd1;
      end

      if (window_skipped) begin
        skip_count <= skip_count + 16'd1;
      end

      if (report_dropped) begin
        drop_count <= drop_count + 16'd1;
      end

      if (slot_timeout) begin
        timeout_count <= timeout_count + 16'd1;
      end

      if (packet_good) begin
        packet_count <= packet_count + 16'd1;
      end

      if (packet_crc_error) begin
        crc_error_count <= crc_error_count + 16'd1;
      end
    end
  end

  // Overrun counters, holding at 255
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_overrun
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        overrun_count[g] <= '0;
      end else if (overrun[g] && overrun_count[g] != 8'd255) begin
        overrun_count[g] <= overrun_count[g] + 8'd1;
      end
    end
  end

endmodule
