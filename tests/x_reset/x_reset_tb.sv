// Four-state reset bench of bismite_tdr: no control output is X or Z once both resets have acted
`timescale 1ns / 1ps

module x_reset_tb;

  localparam real PERIOD_NS = 0.937;
  localparam int RUN_EDGES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic ret_valid = 1'b0;
  logic ret_ready;
  logic [255:0] ret_data = '0;
  logic [1:0] ret_mask = '0;
  logic [13:0] ret_slot = '0;
  logic [3:0] ret_block = '0;

  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;

  logic tex_valid;
  logic tex_ready = 1'b1;
  logic [511:0] tex_data;
  logic [6:0] tex_slot;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bismite_tdr dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .ret_mask     (ret_mask),
    .ret_slot     (ret_slot),
    .ret_block    (ret_block),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .tex_valid    (tex_valid),
    .tex_ready    (tex_ready),
    .tex_data     (tex_data),
    .tex_slot     (tex_slot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, axi_clk rising with every other clk edge
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  int edge_number = 0;
  int checked = 0;
  int failures = 0;
  bit checking = 0;
  int quads = 0;
  int writes = 0;
  int reads = 0;

  always @(posedge clk)
    edge_number <= edge_number + 1;

  // completed transfers, so that a quiet design can't pass
  always @(posedge clk)
    if (checking && tex_valid === 1'b1 && tex_ready === 1'b1)
      quads <= quads + 1;

  always @(posedge axi_clk)
    if (checking) begin
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
        writes <= writes + 1;
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
        reads <= reads + 1;
    end

  task automatic report(input string name);
    failures++;
    if (failures <= 20)
      $display("X-RESET FAIL edge %0d: %s is X or Z", edge_number, name);
  endtask

  // Control outputs, sampled just before each clk edge
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(ret_ready))
        report("ret_ready");
      if ($isunknown(desc_ready))
        report("desc_ready");
      if ($isunknown(tex_valid))
        report("tex_valid");
      if (tex_valid === 1'b1 && $isunknown(tex_slot))
        report("tex_slot with tex_valid");
    end
    if (checking) begin
      if ($isunknown(s_axi_awready))
        report("s_axi_awready");
      if ($isunknown(s_axi_wready))
        report("s_axi_wready");
      if ($isunknown(s_axi_arready))
        report("s_axi_arready");
      if ($isunknown(s_axi_bvalid))
        report("s_axi_bvalid");
      if ($isunknown(s_axi_rvalid))
        report("s_axi_rvalid");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        report("s_axi_bresp with s_axi_bvalid");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        report("s_axi_rresp with s_axi_rvalid");
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    for (int waited = 0; waited < 40 && (s_axi_awvalid || s_axi_wvalid); waited++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      #0.1;
    end
    for (int waited = 0; waited < 40 && s_axi_bvalid !== 1'b1; waited++)
      @(posedge axi_clk);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    for (int waited = 0; waited < 40 && s_axi_arvalid; waited++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      #0.1;
    end
    for (int waited = 0; waited < 40 && s_axi_rvalid !== 1'b1; waited++)
      @(posedge axi_clk);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // One descriptor of the given mask, held until accepted
  task automatic send_descriptor(input logic [3:0] mask);
    @(posedge clk);
    #0.1;
    desc_valid = 1'b1;
    desc_data = {52'h0123_4567_89A_BC, mask, 2'd0};
    for (int waited = 0; waited < 40; waited++) begin
      @(posedge clk);
      if (desc_ready === 1'b1)
        break;
    end
    #0.1;
    desc_valid = 1'b0;
  endtask

  // One beat carrying block 0 of a slot in half 0
  task automatic send_block(input logic [6:0] slot);
    @(posedge clk);
    #0.1;
    ret_valid = 1'b1;
    ret_mask = 2'b01;
    ret_slot = {7'd0, slot};
    ret_block = 4'd0;
    ret_data = {8{32'hA5C3_1E0F}};
    for (int waited = 0; waited < 40; waited++) begin
      @(posedge clk);
      if (ret_ready === 1'b1)
        break;
    end
    #0.1;
    ret_valid = 1'b0;
    ret_mask = 2'b00;
  endtask

  initial begin
    // both resets from power-up
    repeat (12) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // The reset ends on the third edge after the inputs rise.
    repeat (4) @(posedge clk);
    checking = 1;

    // traffic on every port
    axi_read(12'h000);
    axi_write(12'h008, 32'd40);
    axi_read(12'h008);
    axi_read(12'h00C);
    axi_read(12'h028);
    axi_read(12'h100);
    axi_write(12'h100, 32'd0);
    send_descriptor(4'b0000);
    send_descriptor(4'b0001);
    send_block(7'd1);
    send_descriptor(4'b0010);
    tex_ready = 1'b0;
    repeat (20) @(posedge clk);
    tex_ready = 1'b1;

    // the last slot's block never comes and the timeout releases it
    repeat (80) @(posedge clk);
    axi_read(12'h024);

    // core reset alone, every output still checked
    #0.1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    send_descriptor(4'b0000);
    axi_read(12'h028);

    while (edge_number < RUN_EDGES)
      @(posedge clk);
    if (quads < 4 || writes < 2 || reads < 7)
      $display("X-RESET FAIL only %0d quads, %0d writes and %0d reads completed", quads, writes, reads);
    else if (failures > 0)
      $display("X-RESET FAIL %0d unknown control output(s) in %0d checked cycles", failures, checked);
    else
      $display("X-RESET PASS %0d cycles checked, %0d quads, %0d writes and %0d reads", checked, quads, writes, reads);
    $finish;
  end

endmodule
