// Scan shift bench: flushes a marker and a 0011 pattern through every chain of the final netlist
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 64;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b0001_0111;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Device under test
  // Shift mode holds scan_mode and scan_en high. The resets stay released and every functional input low.
  bismite_tdr dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .ret_valid     (1'b0),
    .ret_ready     (),
    .ret_data      ('0),
    .ret_mask      ('0),
    .ret_slot      ('0),
    .ret_block     ('0),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_data     ('0),
    .tex_valid     (),
    .tex_ready     (1'b0),
    .tex_data      (),
    .tex_slot      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain list
  // Each line gives a chain's index, domain, length and whether it inverts.
  int length [CHAINS];
  logic inverts [CHAINS];
  int longest = 0;

  initial begin
    string file_name;
    string domain;
    int file;
    int index;
    int chain_length;
    int chain_inverts;
    int read_count;
    read_count = 0;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan flush: no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: can't open %s", file_name);
    end
    while ($fscanf(file, "%d %s %d %d\n", index, domain, chain_length, chain_inverts) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1) begin
        $fatal(1, "scan flush: bad line for chain %0d in %s", index, file_name);
      end
      length[index] = chain_length;
      inverts[index] = chain_inverts[0];
      longest = chain_length > longest ? chain_length : longest;
      read_count++;
    end
    $fclose(file);
    if (read_count != CHAINS) begin
      $fatal(1, "scan flush: %s lists %0d chains, expected %0d", file_name, read_count, CHAINS);
    end
  end

  // Pattern: the marker, then 0011 repeated
  function automatic logic pattern(int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end else if (cycle < MARKER_BITS) begin
      return MARKER[MARKER_BITS-1-cycle];
    end else begin
      return ((cycle - MARKER_BITS) / 2) % 2;
    end
  endfunction

  // Both clocks shift together at 10 ns
  always #5 clk = ~clk;
  always #5 axi_clk = ~axi_clk;

  // Shift and compare
  // scan_in takes bit n before rising edge n, and a chain of length L shows it at scan_out before
  // edge n + L, inverted when L is odd. Every chain is checked over the marker and the pattern.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycle;
    int bit_index;
    logic expected;
    logic failed;
    #1;
    for (cycle = 0; cycle < longest + MARKER_BITS + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(cycle);
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < MARKER_BITS + PATTERN_BITS) begin
          expected = pattern(bit_index) ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan flush: chain %0d bit %0d: scan_out %b, expected %b", chain, bit_index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      @(posedge clk);
      #1;
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d, %0d flops, inverts %0d, %0d bits checked, %0d wrong", chain, length[chain],
               inverts[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != MARKER_BITS + PATTERN_BITS) begin
        failed = 1;
      end
    end
    $display("scan flush: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
