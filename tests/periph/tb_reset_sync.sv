// Unit bench of tdr_reset_sync: edge counts in functional mode and the scan bypass
module tb_reset_sync;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_mode = 1'b0;
  logic reset_pending;
  logic reset;
  int errors = 0;
  int edge_count = 0;
  int pending_cycles;
  int reset_cycles;
  logic logic_state;
  logic ready;

  tdr_reset_sync dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
    .reset_pending (reset_pending),
    .reset         (reset)
  );

  always #500 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // a logic flop with synchronous reset and a ready flop, as the units use them
  always @(posedge clk) begin
    logic_state <= reset ? 1'b0 : 1'b1;
    ready <= ~reset_pending;
  end

  // Edges counted from the input change, which comes 100 ps after an edge.
  task automatic measure(input logic level, output int pending_edge, output int reset_edge,
                         output int logic_edge, output int ready_edge);
    int start;
    @(posedge clk);
    #100;
    reset_n = level;
    start = edge_count;
    pending_edge = 0;
    reset_edge = 0;
    logic_edge = 0;
    ready_edge = 0;
    repeat (6) begin
      @(posedge clk);
      #1;
      if (pending_edge == 0 && reset_pending == !level) begin
        pending_edge = edge_count - start;
      end
      if (reset_edge == 0 && reset == !level) begin
        reset_edge = edge_count - start;
      end
      if (logic_edge == 0 && logic_state == level) begin
        logic_edge = edge_count - start;
      end
      if (ready_edge == 0 && ready == level) begin
        ready_edge = edge_count - start;
      end
    end
  endtask

  initial begin
    int pending_edge;
    int reset_edge;
    int logic_edge;
    int ready_edge;

    // settle with reset released
    repeat (4) @(posedge clk);
    if (reset !== 1'b0 || reset_pending !== 1'b0) begin
      $display("ERROR outputs not low after release");
      errors++;
    end

    // assertion
    measure(1'b0, pending_edge, reset_edge, logic_edge, ready_edge);
    $display("assert: reset_pending rises on edge %0d, reset on edge %0d after the input falls", pending_edge, reset_edge);
    $display("assert: a ready flop is loaded low on edge %0d, a logic flop loads its reset value on edge %0d", ready_edge, logic_edge);
    if (pending_edge != 2 || reset_edge != 3 || ready_edge != 3 || logic_edge != 4) begin
      $display("ERROR assertion edges");
      errors++;
    end

    // release
    measure(1'b1, pending_edge, reset_edge, logic_edge, ready_edge);
    $display("release: reset_pending falls on edge %0d, reset on edge %0d after the input rises", pending_edge, reset_edge);
    $display("release: a ready flop may load high on edge %0d, a logic flop leaves its reset value on edge %0d", ready_edge, logic_edge);
    if (pending_edge != 2 || reset_edge != 3 || ready_edge != 3 || logic_edge != 4) begin
      $display("ERROR release edges");
      errors++;
    end

    // one-cycle pulse gives one cycle of each output
    @(posedge clk);
    #100;
    reset_n = 1'b0;
    @(posedge clk);
    #100;
    reset_n = 1'b1;
    begin
      pending_cycles = 0;
      reset_cycles = 0;
      repeat (6) begin
        @(posedge clk);
        #1;
        pending_cycles += reset_pending;
        reset_cycles += reset;
      end
      $display("one-cycle pulse: reset_pending high %0d cycles, reset %0d cycles", pending_cycles, reset_cycles);
      if (pending_cycles != 1 || reset_cycles != 1) begin
        $display("ERROR pulse length");
        errors++;
      end
    end

    // scan bypass
    scan_mode = 1'b1;
    #1;
    reset_n = 1'b0;
    #1;
    if (reset !== 1'b1 || reset_pending !== 1'b1) begin
      $display("ERROR scan bypass does not assert");
      errors++;
    end
    reset_n = 1'b1;
    #1;
    if (reset !== 1'b0 || reset_pending !== 1'b0) begin
      $display("ERROR scan bypass does not release");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_reset_sync");
    end else begin
      $display("FAIL tb_reset_sync %0d errors", errors);
    end
    $finish;
  end

endmodule
