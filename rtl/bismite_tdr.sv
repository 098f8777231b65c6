// Bismite-TDR, texture return decompression and reorder unit
module bismite_tdr
  import tdr_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // returns from the L1 cache
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [255:0] ret_data,
  input  logic [1:0]   ret_mask,
  input  logic [13:0]  ret_slot,
  input  logic [3:0]   ret_block,

  // descriptors from the texture address unit
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // texels to the filter
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [511:0] tex_data,
  output logic [6:0]   tex_slot,

  // AXI4-Lite register port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                          rst;
  logic                          reset_pending;
  logic                          axi_rst;
  logic                          axi_reset_pending;

  logic                          alloc_valid;
  logic [SLOT_BITS-1:0]          alloc_slot;
  logic [DESCRIPTOR_BITS-1:0]    alloc_descriptor;
  logic [SLOT_BITS:0]            occupancy;
  logic [SLOT_BITS-1:0]          oldest;

  logic [1:0]                    check_present;
  logic [2*SLOT_BITS-1:0]        check_slot;
  logic [2*SLOTS-1:0]            check_onehot;
  logic [3:0]                    check_block;
  logic [1:0]                    check_open;
  logic [1:0]                    check_in_mask;
  logic [1:0]                    check_received;
  logic [1:0]                    receive;
  logic [SLOT_BITS-1:0]          head;

  logic [BANKS-1:0]              write_enable;
  logic [BANKS*SLOT_BITS-1:0]    write_address;
  logic [BANKS*BLOCK_BITS-1:0]   write_data;
  logic                          head_queued;

  logic                          read_enable;
  logic [SLOT_BITS-1:0]          read_address;
  logic                          capture;
  logic                          free;
  logic [BANKS*BLOCK_BITS-1:0]   banks;
  logic [DESCRIPTOR_BITS-1:0]    descriptor;

  logic                          advance;
  logic                          lane_pass;
  logic [1:0]                    lane_slot_low;
  logic                          lane_zero;
  logic [32*LANES-1:0]           lane_texels;
  logic                          stage_valid;
  logic                          stage_pass;
  logic [SLOT_BITS-1:0]          stage_slot;

  logic [1:0]                    count_err_slot;
  logic [1:0]                    count_err_mask;
  logic [1:0]                    count_err_repeat;
  logic [1:0]                    count_blocks;
  logic                          count_err_format;
  logic                          count_err_reserved;
  logic                          count_timeout;
  logic                          count_quad;
  logic                          count_stall;
  logic [15:0]                   timeout_cycles;

  // resets
  tdr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .reset_pending (reset_pending),
    .reset         (rst)
  );

  tdr_reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n       (axi_rst_n),
    .scan_mode     (scan_mode),
    .reset_pending (axi_reset_pending),
    .reset         (axi_rst)
  );

  // descriptors
  tdr_desc_intake u_desc_intake (
    .clk                (clk),
    .rst                (rst),
    .reset_pending      (reset_pending),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .free               (free),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_descriptor   (alloc_descriptor),
    .occupancy          (occupancy),
    .oldest             (oldest),
    .count_err_format   (count_err_format),
    .count_err_reserved (count_err_reserved)
  );

  // returns
  tdr_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .reset_pending    (reset_pending),
    .scan_en          (scan_en),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_data         (ret_data),
    .ret_mask         (ret_mask),
    .ret_slot         (ret_slot),
    .ret_block        (ret_block),
    .check_present    (check_present),
    .check_slot       (check_slot),
    .check_onehot     (check_onehot),
    .check_block      (check_block),
    .check_open       (check_open),
    .check_in_mask    (check_in_mask),
    .check_received   (check_received),
    .receive          (receive),
    .head             (head),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .head_queued      (head_queued),
    .count_err_slot   (count_err_slot),
    .count_err_mask   (count_err_mask),
    .count_err_repeat (count_err_repeat),
    .count_blocks     (count_blocks)
  );

  // slot state and release
  tdr_slot_tracker u_tracker (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_mask     (alloc_descriptor[5:2]),
    .check_present  (check_present),
    .check_slot     (check_slot),
    .check_onehot   (check_onehot),
    .check_block    (check_block),
    .check_open     (check_open),
    .check_in_mask  (check_in_mask),
    .check_received (check_received),
    .receive        (receive),
    .head           (head),
    .head_queued    (head_queued),
    .timeout_cycles (timeout_cycles),
    .advance        (advance),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture        (capture),
    .free           (free),
    .lane_pass      (lane_pass),
    .lane_slot_low  (lane_slot_low),
    .lane_zero      (lane_zero),
    .stage_valid    (stage_valid),
    .stage_pass     (stage_pass),
    .stage_slot     (stage_slot),
    .count_timeout  (count_timeout)
  );

  // staging memories
  tdr_staging u_staging (
    .clk                (clk),
    .rst                (rst),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .descriptor_write   (alloc_valid),
    .descriptor_address (alloc_slot),
    .descriptor_data    (alloc_descriptor),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .capture            (capture),
    .banks              (banks),
    .descriptor         (descriptor)
  );

  // decode lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tdr_decode_lane #(
      .LANE (l)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .advance    (advance),
      .pass       (lane_pass),
      .banks      (banks),
      .descriptor (descriptor),
      .slot_low   (lane_slot_low),
      .zero       (lane_zero),
      .texel      (lane_texels[32*l +: 32])
    );
  end

  // texel port
  tdr_output u_output (
    .clk           (clk),
    .rst           (rst),
    .reset_pending (reset_pending),
    .scan_en       (scan_en),
    .in_valid      (stage_valid),
    .in_pass       (stage_pass),
    .in_texels     (lane_texels),
    .in_slot       (stage_slot),
    .advance       (advance),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .tex_slot      (tex_slot),
    .count_quad    (count_quad),
    .count_stall   (count_stall)
  );

  // registers and counters
  tdr_axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .axi_rst_pending    (axi_reset_pending),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .clk                (clk),
    .rst                (rst),
    .count_err_slot     (count_err_slot),
    .count_err_mask     (count_err_mask),
    .count_err_repeat   (count_err_repeat),
    .count_err_format   (count_err_format),
    .count_err_reserved (count_err_reserved),
    .count_timeout      (count_timeout),
    .count_quad         (count_quad),
    .count_blocks       (count_blocks),
    .count_stall        (count_stall),
    .status_occupancy   (occupancy),
    .status_head        (oldest),
    .timeout_cycles     (timeout_cycles)
  );

  // Scan chains are stitched by the flow, so the outputs are tied low until then.
  assign scan_out = '0;

endmodule
