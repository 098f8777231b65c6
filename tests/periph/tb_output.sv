// Unit bench of tdr_output for the LANES of the package it is built with
// +seed=N sets the random start. The bench models stage C, which moves only on edges with advance high.
// +bad_pass sends a second pass without a first, which the pass order assertion must catch.
module tb_output;
  import tdr_pkg::*;

  localparam int PASSES = 16 / LANES;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                in_valid = 1'b0;
  logic                in_pass = 1'b0;
  logic [32*LANES-1:0] in_texels = '0;
  logic [6:0]          in_slot = '0;
  logic                advance;
  logic                tex_valid;
  logic                tex_ready = 1'b0;
  logic [511:0]        tex_data;
  logic [6:0]          tex_slot;
  logic                count_quad;
  logic                count_stall;

  tdr_output dut (
    .clk         (clk),
    .rst         (rst),
    .reset_pending (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_pass     (in_pass),
    .in_texels   (in_texels),
    .in_slot     (in_slot),
    .advance     (advance),
    .tex_valid   (tex_valid),
    .tex_ready   (tex_ready),
    .tex_data    (tex_data),
    .tex_slot    (tex_slot),
    .count_quad  (count_quad),
    .count_stall (count_stall)
  );

  always #500 clk = ~clk;

  // source and scoreboard state
  logic [511:0] expected_data [$];
  logic [6:0]   expected_slot [$];
  logic [511:0] current_quad;
  logic [511:0] stage_quad;
  logic [511:0] arrived;
  logic [6:0]   next_slot = '0;
  int occupancy = 0;
  int sent = 0;
  int received = 0;
  int dropped = 0;
  int errors = 0;
  int source_percent = 100;
  int ready_percent = 100;
  logic held_valid = 1'b0;
  logic [511:0] held_data;
  logic [6:0]   held_slot;
  int cycle = 0;
  int transfers = 0;

  function automatic logic [511:0] random_quad();
    logic [511:0] quad;
    for (int word = 0; word < 16; word++) begin
      quad[32*word +: 32] = $urandom;
    end
    return quad;
  endfunction

  // Random values are drawn into variables in a process of their own. Verilator 5.046 splits a
  // clocked process by the variables it assigns and repeats a $urandom in a condition in each part.
  int source_roll;
  int ready_roll;
  logic [511:0] next_quad;

  always @(negedge clk) begin
    source_roll = $urandom % 100;
    ready_roll = $urandom % 100;
    next_quad = random_quad();
  end

  // stage C, which loads only on advancing edges
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_pass <= 1'b0;
    end else if (advance) begin
      if (PASSES == 2 && $test$plusargs("bad_pass") && cycle == 50) begin
        in_valid <= 1'b1;
        in_pass <= 1'b1;
      end else if (PASSES == 2 && in_valid && !in_pass) begin
        in_valid <= 1'b1;
        in_pass <= 1'b1;
        in_texels <= stage_quad[511:256];
      end else if (source_roll < source_percent) begin
        current_quad = next_quad;
        in_valid <= 1'b1;
        in_pass <= 1'b0;
        in_texels <= current_quad[32*LANES-1:0];
        stage_quad <= current_quad;
        in_slot <= next_slot;
        next_slot <= next_slot + 7'd1;
      end else begin
        in_valid <= 1'b0;
        in_texels <= 'x;
      end
    end
  end

  // filter
  always @(posedge clk) begin
    tex_ready <= ready_roll < ready_percent;
  end

  // checks on the values before each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      dropped += expected_data.size();
      expected_data.delete();
      expected_slot.delete();
      occupancy = 0;
      held_valid = 1'b0;
    end else begin
      if (count_quad !== (tex_valid & tex_ready) || count_stall !== (tex_valid & ~tex_ready)) begin
        $display("ERROR cycle %0d: counts %b %b with valid %b ready %b", cycle, count_quad, count_stall, tex_valid, tex_ready);
        errors++;
      end
      if (tex_valid !== (occupancy > 0) || advance !== (occupancy < 2)) begin
        $display("ERROR cycle %0d: tex_valid %b advance %b with %0d quads held", cycle, tex_valid, advance, occupancy);
        errors++;
      end
      if (held_valid && (tex_valid !== 1'b1 || tex_data !== held_data || tex_slot !== held_slot)) begin
        $display("ERROR cycle %0d: port changed while stalled", cycle);
        errors++;
      end
      held_valid = tex_valid & ~tex_ready;
      held_data = tex_data;
      held_slot = tex_slot;

      if (advance && in_valid && (PASSES == 1 || in_pass)) begin
        arrived = stage_quad;
        if (PASSES == 2) begin
          arrived[511:256] = in_texels[255:0];
        end
        expected_data.push_back(arrived);
        expected_slot.push_back(in_slot);
        occupancy++;
        sent++;
      end
      if (tex_valid && tex_ready) begin
        if (expected_data.size() == 0) begin
          $display("ERROR cycle %0d: quad transferred with none expected", cycle);
          errors++;
        end else begin
          if (tex_data !== expected_data[0] || tex_slot !== expected_slot[0]) begin
            arrived = expected_data[0];
            $display("ERROR cycle %0d: quad for slot %0d word 0 %h, expected slot %0d word 0 %h", cycle, tex_slot, tex_data[31:0], expected_slot[0], arrived[31:0]);
            errors++;
          end
          void'(expected_data.pop_front());
          void'(expected_slot.pop_front());
        end
        occupancy--;
        received++;
        transfers++;
      end
    end
  end

  task automatic phase(input int cycles, input int source, input int ready);
    source_percent = source;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int seed;
    int start_transfers;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(posedge clk);
    #100;
    rst = 1'b0;

    // full rate with the filter always ready
    phase(20, 100, 100);
    start_transfers = transfers;
    phase(200, 100, 100);
    $display("full rate: %0d quads in 200 cycles with %0d lanes", transfers - start_transfers, LANES);
    if (transfers - start_transfers != 200 / PASSES) begin
      $display("ERROR full rate is not one quad every %0d cycles", PASSES);
      errors++;
    end

    // random stalls
    phase(3000, 100, 50);
    phase(3000, 60, 70);
    phase(2000, 100, 10);
    phase(2000, 30, 90);

    // core reset in mid-traffic
    phase(37, 100, 40);
    #100;
    rst = 1'b1;
    repeat (2) @(posedge clk);
    #100;
    if (tex_valid !== 1'b0 || advance !== 1'b1) begin
      $display("ERROR reset leaves tex_valid %b advance %b", tex_valid, advance);
      errors++;
    end
    rst = 1'b0;
    phase(3000, 100, 60);

    // drain
    phase(50, 0, 100);
    if (expected_data.size() != 0 || tex_valid) begin
      $display("ERROR %0d quads left after the drain", expected_data.size());
      errors++;
    end
    if (sent != received + dropped) begin
      $display("ERROR %0d quads sent, %0d received, %0d dropped by the reset", sent, received, dropped);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_output, %0d lanes, %0d quads sent, %0d received, %0d dropped by the reset", LANES, sent, received, dropped);
    end else begin
      $display("FAIL tb_output, %0d errors", errors);
    end
    $finish;
  end

endmodule
