// AXI4-Lite register file, with the error and performance counters
//
// The slave holds a write address and its data until both are in, performs the write on the next
// edge and offers the response there. The counters run on clk, and a counter write sends them a
// one-cycle request on axi_clk, which clk acts on only at the first of the two edges that see it.
// Events are registered before they are counted and the clear waits one edge with them, so each
// event still lands on its own side of the clear.
module tdr_axi_regs
  import tdr_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_pending,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  count_err_slot,
  input  logic [1:0]  count_err_mask,
  input  logic [1:0]  count_err_repeat,
  input  logic        count_err_format,
  input  logic        count_err_reserved,
  input  logic        count_timeout,
  input  logic        count_quad,
  input  logic [1:0]  count_blocks,
  input  logic        count_stall,
  input  logic [7:0]  status_occupancy,
  input  logic [6:0]  status_head,
  output logic [15:0] timeout_cycles
);

  // register map, in words
  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CONFIG = 10'd1;
  localparam logic [9:0] TIMEOUT = 10'd2;
  localparam logic [9:0] STATUS = 10'd3;
  localparam logic [9:0] FIRST_COUNTER = 10'd4;
  localparam int COUNTERS = 9;
  localparam logic [9:0] REGISTERS = 10'(FIRST_COUNTER + COUNTERS);

  localparam logic [31:0] ID_VALUE = 32'h5444_5201;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SLOTS), 8'(LANES)};

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic       write_address_held;
  logic [9:0] write_index;
  logic       write_data_held;
  logic [15:0] write_data;
  logic [1:0] write_strobe;
  logic       write_now;
  logic       write_address_held_next;
  logic       write_data_held_next;
  logic       write_response_next;
  logic       read_address_held;
  logic [9:0] read_index;
  logic       read_address_held_next;
  logic       read_response_next;
  logic [31:0] read_value;
  logic       clear_request;
  logic       clear_seen;
  logic [COUNTERS-1:0] clear_counter;
  logic [1:0] events [COUNTERS];
  logic [1:0] counted_events [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // write channels
  assign write_now = write_address_held & write_data_held;
  assign write_address_held_next = ~axi_rst & ((write_address_held & ~write_now) | (s_axi_awvalid & s_axi_awready));
  assign write_data_held_next = ~axi_rst & ((write_data_held & ~write_now) | (s_axi_wvalid & s_axi_wready));
  assign write_response_next = ~axi_rst & (write_now | (s_axi_bvalid & ~s_axi_bready));

  always_ff @(posedge axi_clk) begin
    write_address_held <= write_address_held_next;
    write_data_held <= write_data_held_next;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_index <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // Readies and valids drop one edge before the logic resets.
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= ~axi_rst_pending & ~write_address_held_next & ~write_response_next;
    s_axi_wready <= ~axi_rst_pending & ~write_data_held_next & ~write_response_next;
    s_axi_bvalid <= ~axi_rst_pending & write_response_next;
  end

  always_ff @(posedge axi_clk) begin
    if (write_now) begin
      s_axi_bresp <= (write_index < REGISTERS) ? OKAY : SLVERR;
    end
  end

  // TIMEOUT register
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      timeout_cycles <= 16'd0;
    end else if (write_now && write_index == TIMEOUT) begin
      if (write_strobe[0]) begin
        timeout_cycles[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        timeout_cycles[15:8] <= write_data[15:8];
      end
    end
  end

  // The clear request ignores the reset, so that a counter write accepted before an AXI reset
  // still clears. write_index holds until clk has seen the request, as no new write address is
  // taken before the response.
  always_ff @(posedge axi_clk) begin
    clear_request <= write_now & (write_index >= FIRST_COUNTER) & (write_index < REGISTERS);
  end

  // read channels
  assign read_address_held_next = ~axi_rst & s_axi_arvalid & s_axi_arready;
  assign read_response_next = ~axi_rst & (read_address_held | (s_axi_rvalid & ~s_axi_rready));

  always_ff @(posedge axi_clk) begin
    read_address_held <= read_address_held_next;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_index <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    s_axi_arready <= ~axi_rst_pending & ~read_address_held_next & ~read_response_next;
    s_axi_rvalid <= ~axi_rst_pending & read_response_next;
  end

  // Core-domain registers read as their reset values while the core is in reset.
  always_comb begin
    read_value = 32'd0;
    if (read_index == ID) begin
      read_value = ID_VALUE;
    end else if (read_index == CONFIG) begin
      read_value = CONFIG_VALUE;
    end else if (read_index == TIMEOUT) begin
      read_value = {16'd0, timeout_cycles};
    end else if (rst) begin
      read_value = 32'd0;
    end else if (read_index == STATUS) begin
      read_value = {17'd0, status_head, status_occupancy};
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (read_index == 10'(FIRST_COUNTER + index)) begin
          read_value = counter[index];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_address_held) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= (read_index < REGISTERS) ? OKAY : SLVERR;
    end
  end

  // counter events, in map order
  assign events[0] = count_err_slot;
  assign events[1] = count_err_mask;
  assign events[2] = count_err_repeat;
  assign events[3] = {1'b0, count_err_format};
  assign events[4] = {1'b0, count_err_reserved};
  assign events[5] = {1'b0, count_timeout};
  assign events[6] = {1'b0, count_quad};
  assign events[7] = count_blocks;
  assign events[8] = {1'b0, count_stall};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counted_events[index] <= 2'd0;
      end else begin
        counted_events[index] <= events[index];
      end
    end
  end

  // counter clear
  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear_counter[index] <= clear_request & ~clear_seen & (write_index == 10'(FIRST_COUNTER + index));
    end
  end

  // counters
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counter[index] <= 32'd0;
      end else if (clear_counter[index]) begin
        counter[index] <= 32'(counted_events[index]);
      end else begin
        counter[index] <= counter[index] + 32'(counted_events[index]);
      end
    end
  end

endmodule
