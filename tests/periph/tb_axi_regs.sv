// Unit bench of tdr_axi_regs with both reset synchronizers
// clk edge k comes at 500 + 1000k ps, and axi_clk rises with the even ones.
module tb_axi_regs;
  import tdr_pkg::*;

  localparam int COUNTERS = 9;
  localparam logic [11:0] TIMEOUT_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] FIRST_COUNTER_ADDRESS = 12'h010;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rst;
  logic rst_pending;
  logic axi_rst;
  logic axi_rst_pending;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic [1:0]  events [COUNTERS];
  logic [7:0]  status_occupancy = 8'd77;
  logic [6:0]  status_head = 7'd93;
  logic [15:0] timeout_cycles;

  int errors = 0;
  int checks = 0;

  // clocks
  initial begin
    forever begin
      #500;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #500;
      clk = 1'b0;
    end
  end

  function automatic int clk_edge();
    return int'(($time - 500) / 1000);
  endfunction

  tdr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .scan_mode     (1'b0),
    .reset_pending (rst_pending),
    .reset         (rst)
  );

  tdr_reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n       (axi_rst_n),
    .scan_mode     (1'b0),
    .reset_pending (axi_rst_pending),
    .reset         (axi_rst)
  );

  tdr_axi_regs dut (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .axi_rst_pending    (axi_rst_pending),
    .s_axi_awaddr       (awaddr),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (awready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (wready),
    .s_axi_bresp        (bresp),
    .s_axi_bvalid       (bvalid),
    .s_axi_bready       (bready),
    .s_axi_araddr       (araddr),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (arready),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .s_axi_rvalid       (rvalid),
    .s_axi_rready       (rready),
    .clk                (clk),
    .rst                (rst),
    .count_err_slot     (events[0]),
    .count_err_mask     (events[1]),
    .count_err_repeat   (events[2]),
    .count_err_format   (events[3][0]),
    .count_err_reserved (events[4][0]),
    .count_timeout      (events[5][0]),
    .count_quad         (events[6][0]),
    .count_blocks       (events[7]),
    .count_stall        (events[8][0]),
    .status_occupancy   (status_occupancy),
    .status_head        (status_head),
    .timeout_cycles     (timeout_cycles)
  );

  // counter events and their model
  int event_percent = 0;
  int event_only_at = -1;
  int clear_edge [COUNTERS];
  longint unsigned model [COUNTERS];
  logic [15:0] timeout_model = '0;

  function automatic int counter_limit(input int counter);
    return (counter <= 2 || counter == 7) ? 2 : 1;
  endfunction

  initial begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      events[counter] = 2'd0;
      clear_edge[counter] = -1;
      model[counter] = 0;
    end
  end

  // An event driven after edge k belongs to the cycle that ends on edge k + 1.
  always @(posedge clk) begin
    int edge_now;
    edge_now = clk_edge();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (edge_now == clear_edge[counter]) begin
        model[counter] = events[counter];
      end else begin
        model[counter] = model[counter] + events[counter];
      end
    end
    #100;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (event_only_at >= 0) begin
        events[counter] = (edge_now + 1 == event_only_at) ? 2'(counter_limit(counter)) : 2'd0;
      end else if (($urandom % 100) < event_percent) begin
        events[counter] = 2'($urandom % (counter_limit(counter) + 1));
      end else begin
        events[counter] = 2'd0;
      end
    end
  end

  // Waits for edges and leaves the bench 100 ps past the last, where inputs may change.
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  task automatic quiet_events();
    event_percent = 0;
    event_only_at = -1;
    clk_cycles(6);
  endtask

  task automatic clear_model();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      model[counter] = 0;
    end
  endtask

  // No handshake may complete on an edge whose domain logic is in reset.
  always @(posedge axi_clk) begin
    if (axi_rst && ((awvalid && awready) || (wvalid && wready) || (bvalid && bready) ||
                    (arvalid && arready) || (rvalid && rready))) begin
      $display("ERROR edge %0d: AXI handshake while the AXI domain is in reset", clk_edge());
      errors++;
    end
  end

  // Response channels hold while the master is not ready.
  logic        b_stalled = 1'b0;
  logic [1:0]  b_held;
  logic        r_stalled = 1'b0;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_response;

  always @(posedge axi_clk) begin
    if (!axi_rst) begin
      if (b_stalled && (!bvalid || bresp !== b_held)) begin
        $display("ERROR edge %0d: B response changed while bready was low", clk_edge());
        errors++;
      end
      if (r_stalled && (!rvalid || rdata !== r_held_data || rresp !== r_held_response)) begin
        $display("ERROR edge %0d: R response changed while rready was low", clk_edge());
        errors++;
      end
    end
    b_stalled <= bvalid & ~bready & ~axi_rst_pending;
    b_held <= bresp;
    r_stalled <= rvalid & ~rready & ~axi_rst_pending;
    r_held_data <= rdata;
    r_held_response <= rresp;
  end

  // master
  task automatic axi_cycle();
    @(posedge axi_clk);
    #100;
  endtask

  // Sends address and data in the given order (0 together, 1 address first, 2 data first) and
  // returns the clk edge of the last handshake, or -1 when the AXI reset stopped it. Valids stay
  // up until the logic is in reset, so that a ready that falls late is seen.
  task automatic write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, output int handshake_edge);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    handshake_edge = -1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (order != 2);
    wvalid = (order != 1);
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        handshake_edge = clk_edge();
      end
      if (axi_rst && !(address_done && data_done)) begin
        #100;
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      #100;
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
      if (address_done && !data_done && order == 1) begin
        wvalid = 1'b1;
      end
      if (data_done && !address_done && order == 2) begin
        awvalid = 1'b1;
      end
    end
  endtask

  task automatic write_response(input int ready_delay, output logic [1:0] response, output int response_edge);
    repeat (ready_delay) axi_cycle();
    bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!bvalid);
    response = bresp;
    response_edge = clk_edge();
    #100;
    bready = 1'b0;
  endtask

  task automatic read_request(input logic [11:0] address, output int handshake_edge);
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!arready);
    handshake_edge = clk_edge();
    #100;
    arvalid = 1'b0;
  endtask

  task automatic read_response(input int ready_delay, output logic [31:0] data, output logic [1:0] response);
    repeat (ready_delay) axi_cycle();
    rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!rvalid);
    data = rdata;
    response = rresp;
    #100;
    rready = 1'b0;
  endtask

  // Registers the clear of a counter write with its model, at the edge this design clears on.
  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int handshake_edge);
    int index;
    index = int'(address[11:2]);
    if (index == 2) begin
      if (strobe[0]) begin
        timeout_model[7:0] = data[7:0];
      end
      if (strobe[1]) begin
        timeout_model[15:8] = data[15:8];
      end
    end else if (index >= 4 && index < 4 + COUNTERS) begin
      clear_edge[index - 4] = handshake_edge + 3;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int ready_delay, input logic [1:0] expected);
    int handshake_edge;
    int response_edge;
    logic [1:0] response;
    write_request(address, data, strobe, order, handshake_edge);
    note_write(address, data, strobe, handshake_edge);
    write_response(ready_delay, response, response_edge);
    checks++;
    if (response !== expected) begin
      $display("ERROR write of %h answered %0d, expected %0d", address, response, expected);
      errors++;
    end
    if (address[11:2] >= 4 && address[11:2] < 4 + COUNTERS && response_edge <= clear_edge[address[11:2] - 4]) begin
      $display("ERROR write of %h answered on edge %0d, not after its clear on edge %0d", address, response_edge,
               clear_edge[address[11:2] - 4]);
      errors++;
    end
  endtask

  function automatic logic [31:0] expected_value(input logic [11:0] address);
    int index;
    index = int'(address[11:2]);
    if (index == 0) begin
      return 32'h5444_5201;
    end else if (index == 1) begin
      return {16'd0, 8'(SLOTS), 8'(LANES)};
    end else if (index == 2) begin
      return {16'd0, timeout_model};
    end else if (index == 3) begin
      return rst ? 32'd0 : {17'd0, status_head, status_occupancy};
    end else if (index < 4 + COUNTERS) begin
      return rst ? 32'd0 : 32'(model[index - 4]);
    end
    return 32'd0;
  endfunction

  task automatic read_check(input logic [11:0] address, input int ready_delay);
    int handshake_edge;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [1:0] expected_response;
    read_request(address, handshake_edge);
    expected = expected_value(address);
    expected_response = (address[11:2] < 4 + COUNTERS) ? 2'd0 : 2'd2;
    read_response(ready_delay, data, response);
    checks++;
    if (data !== expected || response !== expected_response) begin
      $display("ERROR read of %h gave %h response %0d, expected %h response %0d", address, data, response, expected,
               expected_response);
      errors++;
    end
  endtask

  task automatic read_all(input int ready_delay);
    for (int index = 0; index < 4 + COUNTERS; index++) begin
      read_check(12'(4 * index), ready_delay);
    end
  endtask

  task automatic check_timeout_port();
    checks++;
    if (timeout_cycles !== timeout_model) begin
      $display("ERROR timeout_cycles %h, expected %h", timeout_cycles, timeout_model);
      errors++;
    end
  endtask

  // tests
  task automatic test_orders();
    for (int order = 0; order < 3; order++) begin
      write(TIMEOUT_ADDRESS, 32'h1234_0000 + 32'(order), 4'hf, order, order, 2'd0);
      clk_cycles(2);
      check_timeout_port();
      read_check(TIMEOUT_ADDRESS, order);
    end

    // strobes
    write(TIMEOUT_ADDRESS, 32'hffff_abcd, 4'b0001, 0, 0, 2'd0);
    write(TIMEOUT_ADDRESS, 32'hffff_ef00, 4'b1110, 1, 0, 2'd0);
    clk_cycles(2);
    check_timeout_port();
    read_check(TIMEOUT_ADDRESS, 0);
  endtask

  task automatic test_errors_and_ignored();
    write(12'h034, 32'h1, 4'hf, 0, 0, 2'd2);
    write(12'hffc, 32'h1, 4'hf, 1, 3, 2'd2);
    read_check(12'h034, 0);
    read_check(12'hffc, 2);
    read_check(12'h037, 0);
    write(12'h000, 32'hdead_beef, 4'hf, 0, 0, 2'd0);
    write(12'h004, 32'hdead_beef, 4'hf, 2, 0, 2'd0);
    write(STATUS_ADDRESS, 32'hdead_beef, 4'hf, 0, 0, 2'd0);
    read_all(0);
    // address bits 1:0 are ignored
    write(12'h00B, 32'h0000_0055, 4'h1, 0, 0, 2'd0);
    read_check(12'h00A, 0);
  endtask

  task automatic test_stalls();
    write(TIMEOUT_ADDRESS, 32'h0000_0777, 4'h3, 0, 7, 2'd0);
    write(12'h040, 32'h0, 4'h3, 1, 5, 2'd2);
    read_check(12'h000, 6);
    read_check(12'h040, 4);
  endtask

  // Reads and writes go together, each side back to back.
  task automatic test_back_to_back();
    fork
      begin
        for (int step = 0; step < 20; step++) begin
          write(TIMEOUT_ADDRESS, 32'($urandom), 4'($urandom), step % 3, 0, 2'd0);
        end
      end
      begin
        for (int step = 0; step < 20; step++) begin
          read_check(12'h000, 0);
          read_check(12'h004, 0);
        end
      end
    join
    read_check(TIMEOUT_ADDRESS, 0);
  endtask

  // Read and write of one register complete on one edge: the read returns the old value.
  task automatic test_read_write_same_edge();
    int write_edge;
    int read_edge;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0] response;
    int response_edge;

    for (int target = 0; target < 2; target++) begin
      logic [11:0] address;
      address = target == 0 ? TIMEOUT_ADDRESS : FIRST_COUNTER_ADDRESS + 12'h018;
      quiet_events();
      if (target == 1) begin
        event_percent = 100;
        clk_cycles(5);
        quiet_events();
      end
      old_value = expected_value(address);
      fork
        write_request(address, 32'h0000_4321, 4'hf, 0, write_edge);
        read_request(address, read_edge);
      join
      note_write(address, 32'h0000_4321, 4'hf, write_edge);
      fork
        write_response(0, response, response_edge);
        read_response(0, data, response);
      join
      checks++;
      if (write_edge != read_edge) begin
        $display("ERROR read and write handshakes on edges %0d and %0d", read_edge, write_edge);
        errors++;
      end else if (data !== old_value) begin
        $display("ERROR read of %h on the write's edge gave %h, expected the old %h", address, data, old_value);
        errors++;
      end
      read_check(address, 0);
    end
  endtask

  // A counter write against events on every edge, and against one event on the clear edge alone.
  task automatic test_clear_against_events();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      event_percent = 100;
      clk_cycles(7);
      write(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 32'hffff_ffff, 4'h0, counter % 3, counter % 2, 2'd0);
      clk_cycles(3);
      quiet_events();
      read_check(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 0);
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      int handshake_edge;
      int response_edge;
      logic [1:0] response;
      event_percent = 100;
      clk_cycles(5);
      quiet_events();
      write_request(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 32'h0, 4'hf, 0, handshake_edge);
      note_write(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 32'h0, 4'hf, handshake_edge);
      event_only_at = handshake_edge + 3;
      write_response(0, response, response_edge);
      clk_cycles(4);
      event_only_at = -1;
      checks++;
      if (model[counter] != counter_limit(counter)) begin
        $display("ERROR counter %0d model %0d after a clear with one event", counter, model[counter]);
        errors++;
      end
      read_check(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 0);
    end
  endtask

  // Counters wrap at 32 bits.
  task automatic test_wrap();
    quiet_events();
    dut.counter[6] = 32'hffff_fffe;
    model[6] = 64'hffff_fffe;
    event_percent = 100;
    clk_cycles(6);
    quiet_events();
    model[6] = model[6] & 64'hffff_ffff;
    read_check(FIRST_COUNTER_ADDRESS + 12'h018, 0);
  endtask

  // Core reset alone: core registers read their reset values during and after it, TIMEOUT keeps its value.
  task automatic test_core_reset();
    quiet_events();
    event_percent = 50;
    clk_cycles(20);
    quiet_events();
    rst_n = 1'b0;
    clk_cycles(6);
    clear_model();
    read_all(0);
    rst_n = 1'b1;
    wait (!rst);
    quiet_events();
    read_all(1);
    check_timeout_port();
  endtask

  // AXI reset alone, its input falling a given number of clk edges after a counter write starts
  // (before it, when negative): counters keep counting, and a write whose handshakes completed
  // clears its counter.
  task automatic test_axi_reset(input int offset, input int order);
    int handshake_edge;
    int counter;
    counter = (offset + 2 * COUNTERS) % COUNTERS;
    event_percent = 60;
    fork
      begin
        if (offset < 0) begin
          clk_cycles(-offset);
        end
        write_request(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 32'h0, 4'hf, order, handshake_edge);
        if (handshake_edge >= 0) begin
          note_write(FIRST_COUNTER_ADDRESS + 12'(4 * counter), 32'h0, 4'hf, handshake_edge);
        end
      end
      begin
        if (offset > 0) begin
          clk_cycles(offset);
        end
        axi_rst_n = 1'b0;
      end
    join

    // An unaware master offers every channel through the reset.
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = TIMEOUT_ADDRESS;
    wdata = 32'hffff_ffff;
    wstrb = 4'hf;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    if (handshake_edge >= 0) begin
      $display("AXI reset input %0d clk edges after a counter write starts: write accepted", offset);
    end else begin
      $display("AXI reset input %0d clk edges after a counter write starts: write refused", offset);
    end
    repeat (8) axi_cycle();
    axi_rst_n = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    timeout_model = '0;
    wait (!axi_rst);
    clk_cycles(2);
    check_timeout_port();
    clk_cycles(10);
    quiet_events();
    read_all(0);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    clk_cycles(3);
    #100;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (!rst && !axi_rst);
    @(posedge axi_clk);
    #100;

    read_all(0);
    test_orders();
    test_errors_and_ignored();
    test_stalls();
    test_back_to_back();
    test_read_write_same_edge();
    test_clear_against_events();
    test_wrap();
    test_core_reset();
    for (int offset = -7; offset < 8; offset++) begin
      test_axi_reset(offset, (offset + 9) % 3);
    end
    event_percent = 70;
    test_clear_against_events();
    test_orders();

    if (errors == 0) begin
      $display("PASS tb_axi_regs, %0d checks", checks);
    end else begin
      $display("FAIL tb_axi_regs, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("ERROR watchdog");
    $finish;
  end

endmodule
