// The noise floor and the two slot banks, with the AXI window arbitration.
// Every request is registered in front of its SRAM, and every DOUT goes
// straight into a flop. The hardware has the SRAMs first, but it never
// starts an access in the reserved cycle, one in four, so an AXI access
// waits at most three cycles.

module slot_memory (
  input  logic        clk,
  input  logic        rst_n,

  output logic        reserved,
  output logic        reserved_next,

  // Noise floor reads of the profile writer
  input  logic        floor_read,
  input  logic [7:0]  floor_address,
  output logic [63:0] floor_data,

  // Field writes of the profile writer
  input  logic        write_request,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [1:0]  write_field,
  input  logic [15:0] write_value,

  // Reads of the peak search
  input  logic        read_request,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [63:0] bank0_data,
  output logic [63:0] bank1_data,

  // AXI window
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [1:0]  mem_select,
  input  logic [7:0]  mem_address,
  input  logic        mem_upper,
  input  logic [31:0] mem_wdata,
  input  logic [3:0]  mem_wstrb,
  output logic        mem_done,
  output logic [31:0] mem_rdata
);

  localparam int FLOOR = 0;
  localparam int BANK0 = 1;
  localparam int BANK1 = 2;

  logic [1:0] cycle;

  logic [2:0]       hw_request;
  logic [2:0]       hw_write;
  logic [2:0][7:0]  hw_address;
  logic [7:0]       field_bytes;
  logic [7:0]       axi_bytes;
  logic [2:0]       axi_target;
  logic             axi_busy;
  logic             axi_grant;
  logic [2:0]       axi_stage;

  logic [2:0]       sram_enable;
  logic [2:0]       sram_write;
  logic [2:0][7:0]  sram_address;
  logic [2:0][31:0] sram_data;
  logic [2:0][7:0]  sram_bytes;
  logic [2:0][63:0] sram_mask;
  logic [2:0][63:0] sram_dout;
  logic [2:0][63:0] dout_q;
  logic [63:0]      axi_word;

  // Reserved cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 2'd1;
    end
  end

  assign reserved = cycle == 2'd3;
  assign reserved_next = cycle == 2'd2;

  // Hardware requests
  assign hw_request[FLOOR] = floor_read;
  assign hw_request[BANK0] = write_request && !write_bank || read_request && !read_bank;
  assign hw_request[BANK1] = write_request && write_bank || read_request && read_bank;

  assign hw_write[FLOOR] = 1'b0;
  assign hw_write[BANK0] = write_request && !write_bank;
  assign hw_write[BANK1] = write_request && write_bank;

  assign hw_address[FLOOR] = floor_address;
  assign hw_address[BANK0] = write_request ? write_address : read_address;
  assign hw_address[BANK1] = write_request ? write_address : read_address;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      field_bytes[b] = write_field == 2'(b / 2);
      axi_bytes[b] = mem_wstrb[b % 4] && mem_upper == (b >= 4);
    end
  end

  // AXI grant in a cycle that the hardware leaves free
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      axi_target[s] = mem_select == 2'(s);
    end
  end

  assign axi_busy = |axi_stage || mem_done;
  assign axi_grant = mem_request && !axi_busy && !(|(hw_request & axi_target));

  // SRAM inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      sram_address <= '0;
      sram_data <= '0;
      sram_bytes <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        sram_enable[s] <= hw_request[s] || axi_grant && axi_target[s];
        sram_write[s] <= hw_request[s] ? hw_write[s] : mem_write;
        sram_address[s] <= hw_request[s] ? hw_address[s] : mem_address;
        sram_data[s] <= hw_write[s] ? {write_value, write_value} : mem_wdata;
        sram_bytes[s] <= hw_write[s] ? field_bytes : axi_bytes;
      end
    end
  end

  function automatic logic [63:0] mask_of(input logic [7:0] bytes);
    for (int b = 0; b < 8; b++) begin
      mask_of[8*b +: 8] = {8{bytes[b]}};
    end
  endfunction

  assign sram_mask[FLOOR] = mask_of(sram_bytes[FLOOR]);
  assign sram_mask[BANK0] = mask_of(sram_bytes[BANK0]);
  assign sram_mask[BANK1] = mask_of(sram_bytes[BANK1]);

  // SRAMs
  sram_1p_256x64 u_noise_floor (
    .clk        (clk),
    .enable     (sram_enable[FLOOR]),
    .write      (sram_write[FLOOR]),
    .address    (sram_address[FLOOR]),
    .write_data ({2{sram_data[FLOOR]}}),
    .write_mask (sram_mask[FLOOR]),
    .read_data  (sram_dout[FLOOR])
  );

  sram_1p_256x64 u_slot_bank0 (
    .clk        (clk),
    .enable     (sram_enable[BANK0]),
    .write      (sram_write[BANK0]),
    .address    (sram_address[BANK0]),
    .write_data ({2{sram_data[BANK0]}}),
    .write_mask (sram_mask[BANK0]),
    .read_data  (sram_dout[BANK0])
  );

  sram_1p_256x64 u_slot_bank1 (
    .clk        (clk),
    .enable     (sram_enable[BANK1]),
    .write      (sram_write[BANK1]),
    .address    (sram_address[BANK1]),
    .write_data ({2{sram_data[BANK1]}}),
    .write_mask (sram_mask[BANK1]),
    .read_data  (sram_dout[BANK1])
  );

  // DOUT flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= sram_dout;
    end
  end

  assign floor_data = dout_q[FLOOR];
  assign bank0_data = dout_q[BANK0];
  assign bank1_data = dout_q[BANK1];

  // AXI response, four cycles after the grant
  assign axi_word = mem_select[1] ? dout_q[BANK1] : mem_select[0] ? dout_q[BANK0] : dout_q[FLOOR];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_stage <= '0;
      mem_done <= 1'b0;
      mem_rdata <= '0;
    end else begin
      axi_stage <= {axi_stage[1:0], axi_grant};
      mem_done <= axi_stage[2];
      mem_rdata <= mem_upper ? axi_word[63:32] : axi_word[31:0];
    end
  end

`ifndef SYNTHESIS
  // Checked only once the core reset has reached this unit
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(reserved && |hw_request))
        else $error("slot_memory: hardware access in the reserved cycle");
      assert (!(write_request && read_request))
        else $error("slot_memory: profile writer and peak search at once");
      assert (!(mem_request && mem_select == 2'd3))
        else $error("slot_memory: AXI request without an SRAM");
    end
  end
`endif

endmodule
