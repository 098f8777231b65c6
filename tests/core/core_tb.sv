// Smoke bench of the control core: slot order, staging contents, latency, ready rules, errors
`timescale 1ns/1ps
module core_tb;
  import tdr_pkg::*;

  localparam real PERIOD = 0.937;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [255:0] ret_data = '0;
  logic [1:0]   ret_mask = '0;
  logic [13:0]  ret_slot = '0;
  logic [3:0]   ret_block = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         tex_valid;
  logic         tex_ready = 1'b1;
  logic [511:0] tex_data;
  logic [6:0]   tex_slot;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  bismite_tdr dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .ret_mask      (ret_mask),
    .ret_slot      (ret_slot),
    .ret_block     (ret_block),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .tex_slot      (tex_slot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // axi_clk rises on every other rising edge of clk
  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD / 2);
    clk = 1'b0;
  end

  // bench state
  // outcome: 0 checked by the bench's own slot table, 1 a free slot, 2 outside the mask
  typedef struct {
    int slot;
    int block;
    logic [127:0] data;
    int outcome;
  } block_t;

  int           cycle = 0;
  bit           armed = 1'b0;
  int           errors = 0;
  string        test;
  int           stall_percent = 0;
  int           beat_percent = 100;
  int           error_percent = 0;

  logic [63:0]  slot_descriptor [128];
  logic [3:0]   slot_sent [128];
  logic [127:0] slot_block [128][4];
  int           slot_done_cycle [128];
  bit           slot_timed_out [128];
  block_t       waiting [$];
  block_t       beat_queue [$];
  logic [63:0]  descriptor_queue [$];
  int           order [$];
  bit           order_zero [$];
  int           order_done [$];
  int           accepted = 0;
  int           quads = 0;
  int           latency_worst = 0;
  int           latency_samples = 0;
  int           expected_err_slot = 0;
  int           expected_err_mask = 0;
  int           expected_err_repeat = 0;
  int           expected_blocks = 0;
  int           seen_err_slot = 0;
  int           seen_err_mask = 0;
  int           seen_err_repeat = 0;
  int           seen_blocks = 0;
  int           seen_timeouts = 0;
  int           ret_ready_low = 0;
  int           desc_ready_low = 0;

  function automatic void fail(string message);
    $display("CORE FAIL cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // descriptor with format, mask and random offsets
  function automatic logic [63:0] make_descriptor(int format, logic [3:0] mask);
    logic [63:0] descriptor;
    descriptor = {$urandom, $urandom};
    descriptor[1:0] = 2'(format);
    descriptor[5:2] = mask;
    descriptor[63:60] = 4'd0;
    return descriptor;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Descriptor port. It is handled first on each edge, so that a beat on the same edge sees
  // its descriptor.
  task automatic take_descriptor();
    if (desc_valid && desc_ready) begin
      int slot;
      slot = accepted % 128;
      slot_descriptor[slot] = desc_data;
      slot_sent[slot] = 4'd0;
      slot_timed_out[slot] = 1'b0;
      slot_done_cycle[slot] = -1;
      for (int b = 0; b < 4; b++) begin
        if (desc_data[2 + b]) begin
          block_t entry;
          entry.slot = slot;
          entry.block = b;
          entry.data = {$urandom, $urandom, $urandom, $urandom};
          entry.outcome = 0;
          slot_block[slot][b] = entry.data;
          waiting.push_back(entry);
        end
      end
      if (desc_data[5:2] == 4'd0) begin
        slot_done_cycle[slot] = cycle;
      end
      order.push_back(slot);
      accepted++;
      void'(descriptor_queue.pop_front());
    end
    if (!desc_ready && armed) begin
      desc_ready_low++;
    end
  endtask

  always @(negedge clk) begin
    if (descriptor_queue.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= descriptor_queue[0];
    end else begin
      desc_valid <= 1'b0;
    end
  end

  // return port, beats from beat_queue (directed) or random pairs from the waiting blocks
  block_t half [2];
  bit     half_valid [2];

  always @(posedge clk) begin
    take_descriptor();
    if (ret_valid && ret_ready) begin
      for (int h = 0; h < 2; h++) begin
        if (half_valid[h]) begin
          int slot;
          int block;
          slot = half[h].slot;
          block = half[h].block;
          if (half[h].outcome == 1) begin
            expected_err_slot++;
          end else if (half[h].outcome == 2) begin
            expected_err_mask++;
          end else if (h == 1 && half_valid[0] && half[0].slot == slot && half[0].block == block) begin
            expected_err_repeat++;
          end else if (slot_sent[slot][block]) begin
            expected_err_repeat++;
          end else begin
            slot_sent[slot][block] = 1'b1;
            expected_blocks++;
            if ((slot_sent[slot] | ~slot_descriptor[slot][5:2]) == 4'hf) begin
              slot_done_cycle[slot] = cycle;
            end
          end
        end
      end
      half_valid[0] = 1'b0;
      half_valid[1] = 1'b0;
    end
    if (!ret_ready && armed) begin
      ret_ready_low++;
    end
  end

  always @(negedge clk) begin
    if (!half_valid[0] && !half_valid[1]) begin
      if (beat_queue.size() > 0) begin
        half[0] = beat_queue.pop_front();
        half_valid[0] = half[0].slot >= 0;
        half[1] = beat_queue.pop_front();
        half_valid[1] = half[1].slot >= 0;
      end else if (waiting.size() > 0 && ($urandom % 100) < beat_percent) begin
        for (int h = 0; h < 2; h++) begin
          if (waiting.size() > 0) begin
            int pick;
            pick = $urandom % waiting.size();
            half[h] = waiting[pick];
            half_valid[h] = 1'b1;
            // A repeat, or a block outside the mask, of a slot that still waits for this
            // block stays an error until the block itself comes.
            if (($urandom % 100) < error_percent) begin
              int other;
              other = (half[h].block + 1 + $urandom % 3) % 4;
              if (slot_descriptor[half[h].slot][2 + other] == 1'b0) begin
                half[h].block = other;
                half[h].outcome = 2;
              end else if (slot_sent[half[h].slot][other]) begin
                half[h].block = other;
                half[h].data = ~half[h].data;
              end else begin
                waiting.delete(pick);
              end
            end else begin
              waiting.delete(pick);
            end
          end
        end
      end
    end
    ret_valid <= half_valid[0] | half_valid[1];
    for (int h = 0; h < 2; h++) begin
      ret_mask[h] <= half_valid[h];
      ret_slot[7*h +: 7] <= half_valid[h] ? 7'(half[h].slot) : 7'($urandom);
      ret_block[2*h +: 2] <= half_valid[h] ? 2'(half[h].block) : 2'($urandom);
      ret_data[128*h +: 128] <= half_valid[h] ? half[h].data : {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // filter
  always @(negedge clk) begin
    tex_ready <= ($urandom % 100) >= stall_percent;
  end

  logic [511:0] last_data;
  logic [6:0]   last_slot;
  logic         last_stalled = 1'b0;

  always @(posedge clk) begin
    if (armed && last_stalled && (tex_data !== last_data || tex_slot !== last_slot || !tex_valid)) begin
      fail("quad changed while stalled");
    end
    last_stalled <= tex_valid && !tex_ready;
    last_data <= tex_data;
    last_slot <= tex_slot;
    if (armed && tex_valid && tex_ready) begin
      int slot;
      if (order.size() == 0) begin
        fail("quad without a descriptor");
      end else begin
        slot = order.pop_front();
        if (tex_slot != 7'(slot)) begin
          fail($sformatf("quad for slot %0d, expected %0d", tex_slot, slot));
        end
        if (order_zero.size() == 0) begin
          fail("quad before its read");
        end else if (order_zero.pop_front() && tex_data != '0) begin
          fail($sformatf("slot %0d should leave with zero texels", slot));
        end
        if (order_done.size() > 0) begin
          int done;
          done = order_done.pop_front();
          if (done >= 0) begin
            if (cycle - done > latency_worst && order_head_at_done(slot, done)) begin
              latency_worst = cycle - done;
            end
            latency_samples++;
          end
        end
      end
      quads++;
    end
  end

  // The latency counts only for a slot that was the oldest one not yet transferred when its
  // last block came.
  int transfer_cycle [128];

  always @(posedge clk) begin
    if (armed && tex_valid && tex_ready) begin
      transfer_cycle[tex_slot] = cycle;
    end
  end

  function automatic bit order_head_at_done(int slot, int done);
    int previous;
    previous = (slot + 127) % 128;
    return quads == 0 || transfer_cycle[previous] <= done;
  endfunction

  // staging contents at the read register
  logic capture_seen;
  int   capture_slot;
  bit   capture_zero;

  always @(posedge clk) begin
    capture_seen <= dut.u_tracker.capture;
    capture_slot <= int'(dut.u_tracker.macro_slot);
    capture_zero <= dut.u_tracker.macro_zero;
  end

  always @(negedge clk) begin
    if (armed && capture_seen) begin
      if (test != "random") begin
        $display("cycle %0d: slot %0d in the read register%s", cycle, capture_slot, capture_zero ? ", timed out" : "");
      end
      order_zero.push_back(capture_zero || slot_descriptor[capture_slot][1:0] == 2'd3);
      order_done.push_back(capture_zero ? -1 : slot_done_cycle[capture_slot]);
      if (capture_zero) begin
        slot_timed_out[capture_slot] = 1'b1;
      end else begin
        if (dut.u_staging.descriptor !== slot_descriptor[capture_slot]) begin
          fail($sformatf("descriptor of slot %0d wrong", capture_slot));
        end
        for (int b = 0; b < 4; b++) begin
          if (slot_descriptor[capture_slot][2 + b]) begin
            int bank;
            bank = (b + capture_slot) % 4;
            if (dut.u_staging.banks[128*bank +: 128] !== slot_block[capture_slot][b]) begin
              fail($sformatf("block %0d of slot %0d wrong in bank %0d", b, capture_slot, bank));
            end
          end
        end
      end
    end
  end

  // event counts
  always @(posedge clk) begin
    if (armed) begin
      seen_err_slot += int'(dut.count_err_slot);
      seen_err_mask += int'(dut.count_err_mask);
      seen_err_repeat += int'(dut.count_err_repeat);
      seen_blocks += int'(dut.count_blocks);
      seen_timeouts += int'(dut.count_timeout);
    end
  end

  // AXI write of one register. Signals are driven and sampled on falling clk edges in the
  // cycle before an axi_clk edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    bit address_taken;
    bit data_taken;
    bit response;
    do begin
      @(negedge clk);
    end while (axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      @(negedge clk);
    end
    do begin
      response = s_axi_bvalid;
      @(negedge clk);
      @(negedge clk);
    end while (!response);
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while ((order.size() > 0 || waiting.size() > 0 || beat_queue.size() > 0 || descriptor_queue.size() > 0
            || half_valid[0] || half_valid[1]) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("not idle after %0d cycles, %0d quads outstanding", limit, order.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [3:0] random_mask();
    case ($urandom % 4)
      0: return 4'b0001 << ($urandom % 4);
      1: return 4'b0011 << (2 * ($urandom % 2));
      2: return 4'b1111;
      default: return 4'($urandom);
    endcase
  endfunction

  // directed cases
  task automatic run_latency();
    block_t entry;
    beat_percent = 0;
    entry.outcome = 0;
    descriptor_queue.push_back(make_descriptor(2, 4'b0101));
    repeat (6) @(posedge clk);
    // both blocks, one beat
    entry.slot = 0;
    entry.block = 0;
    entry.data = {4{32'h0a0b0c0d}};
    slot_block[0][0] = entry.data;
    beat_queue.push_back(entry);
    entry.block = 2;
    entry.data = {4{32'h01020304}};
    slot_block[0][2] = entry.data;
    beat_queue.push_back(entry);
    waiting.delete();
    wait_idle(100);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst != (LANES == 16 ? 9 : 10)) begin
      fail($sformatf("latency %0d", latency_worst));
    end
  endtask

  task automatic run_random(int count);
    for (int n = 0; n < count; n++) begin
      descriptor_queue.push_back(make_descriptor($urandom % 4, random_mask()));
    end
    wait_idle(40 * count + 1000);
  endtask

  task automatic run_full();
    // every slot in use without a return, then the returns
    beat_percent = 0;
    for (int n = 0; n < 140; n++) begin
      descriptor_queue.push_back(make_descriptor(0, 4'b0001));
    end
    repeat (200) @(posedge clk);
    if (accepted != 128 || desc_ready) begin
      fail($sformatf("%0d descriptors taken with no slot released, desc_ready %b", accepted, desc_ready));
    end
    if (dut.u_axi_regs.status_occupancy != 8'd128) begin
      fail("occupancy not 128");
    end
    beat_percent = 100;
    wait_idle(2000);
  endtask

  task automatic run_bank_pattern();
    // Single-block quads whose blocks all land in bank 0: slots 0, 4, 8 and so on with block 0
    // first, then every slot with block (4 - slot) mod 4, two a beat in random order.
    beat_percent = 0;
    for (int n = 0; n < 128; n++) begin
      descriptor_queue.push_back(make_descriptor(1, n % 4 == 0 ? 4'b0001 : 4'b0000));
    end
    repeat (140) @(posedge clk);
    waiting.delete();
    for (int n = 124; n >= 0; n -= 4) begin
      block_t entry;
      entry.slot = n;
      entry.block = 0;
      entry.data = {$urandom, $urandom, $urandom, $urandom};
      entry.outcome = 0;
      slot_block[n][0] = entry.data;
      beat_queue.push_back(entry);
    end
    wait_idle(2000);
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 128; n++) begin
        descriptor_queue.push_back(make_descriptor(2, 4'b0001 << ((4 - (accepted + n) % 4) % 4)));
      end
      repeat (140) @(posedge clk);
      beat_percent = 100;
      wait_idle(2000);
      beat_percent = 0;
    end
    if (ret_ready_low == 0) begin
      fail("ret_ready never fell");
    end
    $display("queue entries taken over from a leaving block: %0d", queue_reuse);
  endtask

  // entries that a new block takes over from the block leaving on the same edge
  int queue_reuse = 0;

  always @(posedge clk) begin
    if (armed && (dut.u_ingress.g_bank[0].load & dut.u_ingress.g_bank[0].valid) != '0) begin
      queue_reuse++;
    end
  end

  task automatic run_errors();
    block_t entry;
    block_t bad;
    beat_percent = 0;
    descriptor_queue.push_back(make_descriptor(2, 4'b0011));
    descriptor_queue.push_back(make_descriptor(2, 4'b1100));
    repeat (6) @(posedge clk);
    waiting.delete();
    // free slot, block outside the mask
    bad.slot = 90;
    bad.block = 1;
    bad.data = '1;
    bad.outcome = 1;
    beat_queue.push_back(bad);
    bad.slot = 0;
    bad.block = 3;
    bad.outcome = 2;
    beat_queue.push_back(bad);
    // a block twice in one beat, then again in the next beat
    entry.slot = 0;
    entry.block = 0;
    entry.outcome = 0;
    entry.data = {4{32'h11112222}};
    slot_block[0][0] = entry.data;
    beat_queue.push_back(entry);
    bad = entry;
    bad.data = '0;
    beat_queue.push_back(bad);
    beat_queue.push_back(bad);
    bad.slot = -1;
    beat_queue.push_back(bad);
    // the second slot, then a repeat of its block while slot 0 still waits
    entry.slot = 1;
    entry.block = 2;
    entry.data = {4{32'h33334444}};
    slot_block[1][2] = entry.data;
    beat_queue.push_back(entry);
    entry.block = 3;
    entry.data = {4{32'h55556666}};
    slot_block[1][3] = entry.data;
    beat_queue.push_back(entry);
    entry.block = 2;
    entry.data = '0;
    beat_queue.push_back(entry);
    entry.slot = 0;
    entry.block = 1;
    entry.data = {4{32'h77778888}};
    slot_block[0][1] = entry.data;
    beat_queue.push_back(entry);
    wait_idle(200);
  endtask

  task automatic run_same_edge();
    // a return on the edge that accepts its descriptor, then one on the next edge
    block_t entry;
    beat_percent = 0;
    entry.outcome = 0;
    descriptor_queue.push_back(make_descriptor(2, 4'b0011));
    entry.slot = 0;
    entry.block = 1;
    entry.data = {4{32'h0badcafe}};
    beat_queue.push_back(entry);
    entry.slot = -1;
    beat_queue.push_back(entry);
    entry.slot = 0;
    entry.block = 0;
    entry.data = {4{32'h600df00d}};
    beat_queue.push_back(entry);
    entry.slot = -1;
    beat_queue.push_back(entry);
    bypass_checks = 0;
    wait (accepted == 1);
    @(negedge clk);
    waiting.delete();
    slot_block[0][0] = {4{32'h600df00d}};
    slot_block[0][1] = {4{32'h0badcafe}};
    wait_idle(100);
    if (bypass_checks != 1) begin
      fail($sformatf("%0d blocks checked against the port register", bypass_checks));
    end
  endtask

  // blocks checked against the descriptor in the port register
  int bypass_checks = 0;

  always @(posedge clk) begin
    if (armed && dut.u_tracker.check_present[0] && dut.u_tracker.g_check[0].hit) begin
      bypass_checks++;
    end
  end

  task automatic run_timeout();
    block_t entry;
    axi_write(12'h008, 32'd20);
    beat_percent = 0;
    $display("cycle %0d: descriptors of slots 0 and 1 offered, TIMEOUT 20", cycle);
    descriptor_queue.push_back(make_descriptor(2, 4'b0011));
    descriptor_queue.push_back(make_descriptor(0, 4'b0001));
    repeat (6) @(posedge clk);
    waiting.delete();
    // slot 0 lacks block 1, slot 1 is complete and waits behind it
    entry.outcome = 0;
    entry.slot = 0;
    entry.block = 0;
    entry.data = {4{32'h12345678}};
    slot_block[0][0] = entry.data;
    beat_queue.push_back(entry);
    entry.slot = 1;
    entry.block = 0;
    entry.data = {4{32'h9abcdef0}};
    slot_block[1][0] = entry.data;
    beat_queue.push_back(entry);
    repeat (40) @(posedge clk);
    // the late block is refused as a free slot
    entry.slot = 0;
    entry.block = 1;
    entry.outcome = 1;
    beat_queue.push_back(entry);
    entry.slot = -1;
    beat_queue.push_back(entry);
    wait_idle(200);
    if (seen_timeouts != 1) begin
      fail($sformatf("%0d timeouts", seen_timeouts));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if ($test$plusargs("stalls")) begin
      stall_percent = 40;
    end
    if ($test$plusargs("errors")) begin
      error_percent = 10;
    end
    half_valid[0] = 1'b0;
    half_valid[1] = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    armed = 1'b1;
    case (test)
      "latency": run_latency();
      "full": run_full();
      "bank_pattern": run_bank_pattern();
      "errors": run_errors();
      "timeout": run_timeout();
      "same_edge": run_same_edge();
      default: run_random(1500);
    endcase
    if (seen_err_slot != expected_err_slot || seen_err_mask != expected_err_mask
        || seen_err_repeat != expected_err_repeat || seen_blocks != expected_blocks) begin
      fail($sformatf("counts slot %0d/%0d mask %0d/%0d repeat %0d/%0d blocks %0d/%0d",
                     seen_err_slot, expected_err_slot, seen_err_mask, expected_err_mask,
                     seen_err_repeat, expected_err_repeat, seen_blocks, expected_blocks));
    end
    $display("core %s: %0d quads, %0d cycles, worst latency %0d over %0d, ret_ready low %0d, desc_ready low %0d",
             test, quads, cycle, latency_worst, latency_samples, ret_ready_low, desc_ready_low);
    if (errors == 0) begin
      $display("CORE PASS");
    end else begin
      $display("CORE FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 400000);
    $display("CORE FAIL watchdog");
    $finish;
  end

endmodule
