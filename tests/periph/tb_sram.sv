// Unit bench of tdr_sram_2p_128x64 and the macro model: pin timing, capture, read after write, X reads
// +collide drives one read and one write of one address on one edge, which the model's assertion must catch.
module tb_sram;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic        capture = 1'b0;
  logic [63:0] read_data;
  logic [63:0] reference [128];
  int errors = 0;
  int checks = 0;

  tdr_sram_2p_128x64 dut (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (read_data)
  );

  always #500 clk = ~clk;

  // D side driven 100 ps after edge k-1, so it is registered at edge k
  task automatic idle();
    write_enable = 1'b0;
    read_enable = 1'b0;
    capture = 1'b0;
    write_address = 7'($urandom);
    read_address = 7'($urandom);
    write_data = {$urandom, $urandom};
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #100;
  endtask

  task automatic check(input logic [63:0] expected, input string what);
    checks++;
    if (read_data !== expected) begin
      $display("ERROR %s: read_data %h, expected %h", what, read_data, expected);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] held;

    idle();
    repeat (6) next_cycle();

    // fill every address
    for (int address = 0; address < 128; address++) begin
      reference[address] = {$urandom, $urandom};
      write_enable = 1'b1;
      write_address = 7'(address);
      write_data = reference[address];
      next_cycle();
    end
    idle();
    repeat (3) next_cycle();

    // Read presented in cycle k-1, registered at k, macro read at k+1, captured at k+2.
    for (int address = 0; address < 128; address++) begin
      read_enable = 1'b1;
      read_address = 7'(address);
      next_cycle();
      idle();
      next_cycle();
      capture = 1'b1;
      next_cycle();
      idle();
      check(reference[address], "read");
    end

    // back-to-back reads, capture every edge
    read_enable = 1'b1;
    read_address = 7'd10;
    next_cycle();
    read_address = 7'd11;
    next_cycle();
    read_address = 7'd12;
    capture = 1'b1;
    next_cycle();
    read_enable = 1'b0;
    check(reference[10], "back-to-back 10");
    next_cycle();
    check(reference[11], "back-to-back 11");
    next_cycle();
    capture = 1'b0;
    check(reference[12], "back-to-back 12");

    // the read register holds while capture is low
    held = read_data;
    repeat (4) begin
      next_cycle();
      check(held, "hold");
    end

    // write at edge k+1, read of that address at edge k+2 returns the new data
    idle();
    write_enable = 1'b1;
    write_address = 7'd40;
    write_data = 64'h0123_4567_89ab_cdef;
    reference[40] = write_data;
    next_cycle();
    idle();
    read_enable = 1'b1;
    read_address = 7'd40;
    next_cycle();
    idle();
    next_cycle();
    capture = 1'b1;
    next_cycle();
    idle();
    check(reference[40], "read after write");

    // a write and a read of different addresses on one edge
    write_enable = 1'b1;
    write_address = 7'd41;
    write_data = ~reference[41];
    read_enable = 1'b1;
    read_address = 7'd42;
    next_cycle();
    reference[41] = ~reference[41];
    idle();
    next_cycle();
    capture = 1'b1;
    next_cycle();
    idle();
    check(reference[42], "read beside write");

    // The macro outputs cannot hold: a capture without a read gives X. Only a four-state simulator sees it.
    capture = 1'b1;
    next_cycle();
    next_cycle();
    idle();
    checks++;
    if (read_data === reference[42] && $test$plusargs("four_state")) begin
      $display("ERROR capture without read kept the old data");
      errors++;
    end else if ($test$plusargs("four_state") && !$isunknown(read_data)) begin
      $display("ERROR capture without read is not X: %h", read_data);
      errors++;
    end

    // illegal collision, for the negative run only
    if ($test$plusargs("collide")) begin
      idle();
      repeat (6) next_cycle();
      write_enable = 1'b1;
      read_enable = 1'b1;
      write_address = 7'd5;
      read_address = 7'd5;
      next_cycle();
      idle();
      next_cycle();
      capture = 1'b1;
      next_cycle();
      idle();
      if ($test$plusargs("four_state") && !$isunknown(read_data)) begin
        $display("ERROR collision read is not X: %h", read_data);
      end
      $display("collision driven");
      $finish;
    end

    if (errors == 0) begin
      $display("PASS tb_sram, %0d checks", checks);
    end else begin
      $display("FAIL tb_sram, %0d errors", errors);
    end
    $finish;
  end

endmodule
