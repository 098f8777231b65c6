// Test sequences, included in the body of bismite_tdr_tb

  // Request number and slot of the descriptor that will be the i-th to be accepted from now
  function automatic int future_request(input int i);
    return requests.size() + desc_queue.size() + int'(desc_offered) + i;
  endfunction

  function automatic int future_slot(input int i);
    return future_request(i) % SLOTS;
  endfunction

  // Block data of a descriptor still in the queue
  function automatic logic [127:0] queued_block(input int request, input int block);
    int index = request - requests.size();
    desc_item_t item;
    if (desc_offered)
      index--;
    item = desc_queue[index];
    return item.blocks[128*block +: 128];
  endfunction

  function automatic int lowest_block(input logic [3:0] mask);
    for (int b = 0; b < 4; b++)
      if (mask[b])
        return b;
    return 0;
  endfunction

  // Footprint block that lands in staging bank 0 for a slot
  function automatic int bank_zero_block(input int slot);
    return (4 - slot % 4) % 4;
  endfunction

  task automatic wait_quads(input int count, input int limit);
    int waited = 0;
    while (next_quad < count) begin
      @(cycle_done);
      if (++waited > limit) begin
        fail($sformatf("only %0d of %0d quads out within %0d cycles", next_quad, count, limit));
        return;
      end
    end
  endtask

  function automatic void traffic_defaults();
    auto_traffic = 0;
    auto_reserved_format_percent = 0;
    auto_reserved_bits_percent = 0;
    auto_mistag_percent = 0;
    auto_repeat_percent = 0;
    auto_free_slot_percent = 0;
    auto_drop_percent = 0;
    auto_empty_percent = 5;
    auto_delay = 1;
    auto_delay_spread = 0;
    auto_format = -1;
    desc_gap_percent = 0;
    ret_mode = RET_ORDER;
    ret_gap_percent = 0;
    ret_single_percent = 0;
    ret_empty_percent = 0;
    tex_mode = READY_ALWAYS;
    tex_ready_percent = 100;
  endfunction

  // Sustained workload in groups of 16 slots, two blocks a quad, returned two a beat
  task automatic test_workload();
    localparam int GROUPS = 128;
    localparam int QUADS_RUN = GROUPS * 16;
    localparam int LEAD = 16;
    desc_item_t items[$];
    int sizes[$];
    int group_request[$];
    int group_block[$];
    int order[$];
    int first;
    int second;
    longint start;
    int total_blocks = 0;
    logic [3:0] mask;
    real interval;
    longint span;

    traffic_defaults();
    ret_mode = RET_OFF;
    for (int g = 0; g < GROUPS; g++) begin
      sizes = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 4, 4, 4, 4};
      sizes.shuffle();
      for (int i = 0; i < 16; i++) begin
        items.push_back(random_item(FORMAT_RGBA8, random_mask_of(sizes[i])));
        items[items.size() - 1].send = 4'd0;
        total_blocks += sizes[i];
      end
    end
    send_items(items);
    wait_requests(1, 100);
    start = requests[0].accept_edge;

    // Group g returns in the 16 beats from edge start + LEAD + 16g, in random order
    for (int g = 0; g < GROUPS; g++) begin
      group_request.delete();
      group_block.delete();
      for (int i = 16*g; i < 16*g + 16; i++) begin
        mask = desc_mask(items[i].desc);
        for (int b = 0; b < 4; b++)
          if (mask[b]) begin
            group_request.push_back(i);
            group_block.push_back(b);
          end
      end
      if (group_request.size() != 32)
        fail($sformatf("workload group %0d has %0d blocks", g, group_request.size()));
      order.delete();
      for (int j = 0; j < 32; j++)
        order.push_back(j);
      order.shuffle();
      for (int j = 0; j < 16; j++) begin
        first = order[2*j];
        second = order[2*j + 1];
        push_beat(group_request[first], group_block[first], items[group_request[first]].blocks[128*group_block[first] +: 128],
                  group_request[second], group_block[second],
                  items[group_request[second]].blocks[128*group_block[second] +: 128], start + LEAD + 16*g + j, -1);
      end
    end
    wait_quads(QUADS_RUN, 20 * QUADS_RUN);

    // Figures over the middle half of the quads
    span = requests[3*QUADS_RUN/4].transfer_edge - requests[QUADS_RUN/4].transfer_edge;
    interval = real'(span) / real'(QUADS_RUN/2);
    $display("FIGURE quad_interval %0.3f", interval);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE blocks_per_quad %0.3f", real'(total_blocks) / real'(QUADS_RUN));
    if (total_blocks != 2 * QUADS_RUN)
      fail($sformatf("workload carries %0d blocks for %0d quads, not two a quad", total_blocks, QUADS_RUN));
    if (span > longint'(QUADS_RUN/2) * longint'(16 / LANES))
      fail($sformatf("quad_interval %0.3f is above %0d cycles with %0d lanes", interval, 16 / LANES, LANES));
  endtask

  // Single-block quads that all land in one staging bank, two a beat
  task automatic test_bank_pattern();
    desc_item_t item;
    int tag = 5000;
    int base;
    int bank_requests[4][$];
    int bank_blocks[4][$];
    int slot;
    int request;
    int block;
    int other_request;
    int other_block;
    logic [3:0] mask;

    traffic_defaults();
    ret_mode = RET_OFF;

    // Slots 0, 4, 8 and so on with block 0, the slots between with no block
    base = future_request(0);
    for (int i = 0; i < 512; i++) begin
      item = random_item(random_below(3), (future_slot(0) % 4 == 0) ? 4'b0001 : 4'b0000);
      item.send = 4'd0;
      desc_queue.push_back(item);
      if (i % 8 == 4)
        push_beat(base + i - 4, 0, queued_block(base + i - 4, 0), base + i, 0, item.blocks[127:0], 0, -1);
    end
    drain(20000);
    check_counters("bank pattern, every fourth slot");

    // Every slot with the one block that lands in bank 0
    base = future_request(0);
    for (int i = 0; i < 512; i++) begin
      slot = future_slot(0);
      mask = 4'b0001 << bank_zero_block(slot);
      item = random_item(random_below(3), mask);
      item.send = 4'd0;
      desc_queue.push_back(item);
      if (i % 2 == 1) begin
        block = bank_zero_block((slot + SLOTS - 1) % SLOTS);
        push_beat(base + i - 1, block, queued_block(base + i - 1, block), base + i, bank_zero_block(slot),
                  item.blocks[128*bank_zero_block(slot) +: 128], 0, -1);
      end
    end
    drain(20000);
    check_counters("bank pattern, every slot into bank 0");

    // Random masks, the two halves of a beat always in one bank, filter stalls
    tex_mode = READY_RANDOM;
    tex_ready_percent = 70;
    base = future_request(0);
    for (int i = 0; i < 512; i++) begin
      slot = future_slot(0);
      mask = random_mask_of(1 + random_below(4));
      item = random_item(random_below(3), mask);
      item.send = 4'd0;
      desc_queue.push_back(item);
      for (int b = 0; b < 4; b++)
        if (mask[b]) begin
          bank_requests[(b + slot) % 4].push_back(base + i);
          bank_blocks[(b + slot) % 4].push_back(b);
        end
      for (int bank = 0; bank < 4; bank++)
        while (bank_requests[bank].size() >= 2) begin
          request = bank_requests[bank].pop_front();
          block = bank_blocks[bank].pop_front();
          other_request = bank_requests[bank].pop_front();
          other_block = bank_blocks[bank].pop_front();
          push_beat(request, block, queued_block(request, block), other_request, other_block,
                    queued_block(other_request, other_block), 0, -1);
        end
    end
    for (int bank = 0; bank < 4; bank++)
      while (bank_requests[bank].size() > 0) begin
        request = bank_requests[bank].pop_front();
        block = bank_blocks[bank].pop_front();
        push_beat(request, block, queued_block(request, block), -2, 0, '0, 0, -1);
      end
    drain(20000);
    check_counters("bank pattern, random masks");

    // Rounds of single-block quads that read all sixteen texels of their block, so that every data bit of a
    // queue entry shows. All descriptors of a round are in before its blocks come back to back, two a beat into
    // one bank in random age order and with some repeats, so the queue fills to its depth while younger blocks
    // wait. The round sizes move the slot wrap through the queues.
    tex_mode = READY_ALWAYS;
    for (int round = 0; round < 24; round++) begin
      int bank = round % 4;
      int count = 30 + 2 * random_below(20);
      int round_requests[$];
      int round_blocks[$];
      logic [127:0] round_data[$];
      int order[$];
      int halves[$];
      logic [127:0] half_data[$];
      int first;
      int second;
      longint refused;

      base = future_request(0);
      for (int i = 0; i < count; i++) begin
        slot = future_slot(0);
        block = (bank + 4 - slot % 4) % 4;
        item = random_item(random_below(3), 4'b0001 << block);
        item.desc = whole_block_desc(desc_format(item.desc), block);
        item.send = 4'd0;
        desc_queue.push_back(item);
        round_requests.push_back(base + i);
        round_blocks.push_back(block);
        round_data.push_back(item.blocks[128*block +: 128]);
        order.push_back(i);
      end
      order.shuffle();
      foreach (order[i]) begin
        halves.push_back(order[i]);
        half_data.push_back(round_data[order[i]]);
        if (chance(15)) begin
          halves.push_back(order[random_below(i + 1)]);
          half_data.push_back(random_block());
        end
      end
      wait_requests(base + count, 400);
      refused = beats_refused;
      for (int j = 0; j < halves.size(); j += 2) begin
        first = halves[j];
        if (j + 1 < halves.size()) begin
          second = halves[j + 1];
          push_beat(round_requests[first], round_blocks[first], half_data[j], round_requests[second],
                    round_blocks[second], half_data[j + 1], 0, -1);
        end else
          push_beat(round_requests[first], round_blocks[first], half_data[j], -2, 0, '0, 0, -1);
      end
      drain(4000);
      if (beats_refused == refused)
        fail($sformatf("bank pattern: ret_ready never fell in the round of %0d blocks into bank %0d", count, bank));
    end
    check_counters("bank pattern, queues filled in random age order");

    // Each queue driven, for every pair of entries i < f among the first six, into the state where the two halves
    // of a beat load in reverse entry order. Six beats each put an old block straight into the write register and
    // queue a young one in entries 0 to 5. Entry f then leaves as the oldest while two younger blocks take entries
    // 6 and 7, and on the next edge entry i leaves while the halves of the eighth beat take entries f and i. A
    // queued block between those two halves in age makes a wrong record of their order visible.
    for (int bank = 0; bank < 4; bank++)
      for (int f = 1; f < 6; f++)
        for (int i = 0; i < f; i++) begin
          int age_of_entry[6];
          int next_age = 11;
          int between = (i == 0) ? ((f == 1) ? 2 : 1) : 0;
          int first_tag;
          logic [127:0] pattern_data[16];

          base = future_request(0);
          for (int n = 0; n < 16; n++) begin
            slot = future_slot(0);
            block = (bank + 4 - slot % 4) % 4;
            item = random_item(random_below(3), 4'b0001 << block);
            item.desc = whole_block_desc(desc_format(item.desc), block);
            item.send = 4'd0;
            pattern_data[n] = item.blocks[128*block +: 128];
            desc_queue.push_back(item);
          end
          for (int e = 0; e < 6; e++)
            if (e == f)
              age_of_entry[e] = 6;
            else if (e == i)
              age_of_entry[e] = 7;
            else if (e == between)
              age_of_entry[e] = 9;
            else
              age_of_entry[e] = next_age++;
          wait_requests(base + 16, 200);
          first_tag = tag + 1;
          for (int c = 0; c < 6; c++)
            push_beat(base + c, lowest_block(desc_mask(requests[base + c].desc)), pattern_data[c],
                      base + age_of_entry[c], lowest_block(desc_mask(requests[base + age_of_entry[c]].desc)),
                      pattern_data[age_of_entry[c]], 0, ++tag);
          push_beat(base + 14, lowest_block(desc_mask(requests[base + 14].desc)), pattern_data[14], base + 15,
                    lowest_block(desc_mask(requests[base + 15].desc)), pattern_data[15], 0, ++tag);
          push_beat(base + 8, lowest_block(desc_mask(requests[base + 8].desc)), pattern_data[8], base + 10,
                    lowest_block(desc_mask(requests[base + 10].desc)), pattern_data[10], 0, ++tag);
          wait_beat(tag, 200);
          if (beat_accept_edge[tag] != beat_accept_edge[first_tag] + 7)
            fail($sformatf("stimulus: the eight beats into bank %0d took %0d edges", bank,
                           beat_accept_edge[tag] - beat_accept_edge[first_tag] + 1));
          drain(400);
        end
    check_counters("bank pattern, halves loaded in reverse entry order");
  endtask

  // Filter stalls at every phase of the pipeline, with all slots in use
  task automatic test_stalls();
    int tag = 0;
    int base;
    desc_item_t item;
    int full_cycles = 0;
    logic [31:0] status;

    traffic_defaults();

    // Fill every slot, then stall in patterns of 1 to 8 cycles
    auto_traffic = 1;
    auto_empty_percent = 0;
    for (int i = 0; i < 200; i++)
      tex_pattern.push_back(1'b0);
    wait_cycles(200);
    if (outstanding() < SLOTS)
      fail($sformatf("stalls: only %0d slots in use after 200 stalled cycles", outstanding()));
    for (int i = 0; i < 40; i++)
      tex_pattern.push_back(1'b0);
    read_register(ADDRESS_STATUS, status);
    if (status[7:0] != 8'd128 || sampled_desc_ready)
      fail($sformatf("stalls: STATUS reads %08h and desc_ready is %0d with every slot in use", status, sampled_desc_ready));
    for (int low = 1; low <= 8; low++)
      for (int high = 1; high <= 6; high++)
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
          for (int i = 0; i < low; i++)
            tex_pattern.push_back(1'b0);
          for (int i = 0; i < high; i++)
            tex_pattern.push_back(1'b1);
        end
    while (tex_pattern.size() > 0) begin
      @(cycle_done);
      if (!sampled_desc_ready && sampled_desc_valid)
        full_cycles++;
    end
    if (full_cycles < 200)
      fail($sformatf("stalls: descriptors waited for a free slot on only %0d cycles", full_cycles));

    // Random stalls of 1 to 8 cycles, slots still full
    for (int i = 0; i < 600; i++) begin
      for (int k = random_below(8); k >= 0; k--)
        tex_pattern.push_back(1'b0);
      for (int k = random_below(3); k >= 0; k--)
        tex_pattern.push_back(1'b1);
      if (tex_pattern.size() > 64)
        wait_cycles(32);
    end
    drain(20000);
    check_counters("stalls with every slot in use");

    // Zero-block quads, released as fast as the reads go, with every slot in use and one-cycle stalls at every
    // phase of a read. A descriptor waits for each freed slot.
    auto_traffic = 1;
    auto_empty_percent = 100;
    for (int i = 0; i < 200; i++)
      tex_pattern.push_back(1'b0);
    for (int gap = 1; gap <= 12; gap++)
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        tex_pattern.push_back(1'b0);
        for (int i = 0; i < gap; i++)
          tex_pattern.push_back(1'b1);
      end
    while (tex_pattern.size() > 0)
      @(cycle_done);
    if (outstanding() < SLOTS - 8)
      fail($sformatf("stalls: only %0d slots in use during the zero-block quads", outstanding()));
    drain(20000);
    check_counters("zero-block quads with one-cycle stalls");
    auto_empty_percent = 0;

    // One stall of 1 to 8 cycles at each offset from the beat that completes three quads
    for (int offset = 1; offset <= 14; offset++)
      for (int length = 1; length <= 8; length++) begin
        base = future_request(0);
        for (int i = 0; i < 3; i++) begin
          item = random_item(random_below(3), 4'b0001 << i);
          item.send = 4'd0;
          desc_queue.push_back(item);
        end
        wait_requests(base + 3, 100);
        push_beat(base, 0, random_block(), base + 1, 1, random_block(), 0, -1);
        push_beat(base + 2, 2, random_block(), -2, 0, '0, 0, ++tag);
        stall_trigger_tag = tag;
        stall_offset = offset;
        stall_length = length;
        drain(200);
      end
  endtask

  // Dropped, mistagged and repeated blocks, reserved formats and bits
  task automatic test_errors();
    localparam int T = 32;
    desc_item_t item;
    desc_item_t filler;
    int request;
    int slot;
    int tag = 100;
    longint head_bound;
    longint release_cycles;
    logic [127:0] first_copy;
    logic [127:0] second_copy;

    traffic_defaults();
    set_timeout(T);

    // A head slot with a block that never comes. The release is due T to T + 4 cycles after the slot became
    // the head, and we allow its quad the 10 edges that the interface gives from a last block to its quad.
    request = future_request(0);
    item = random_item(FORMAT_RGB8, 4'b0011);
    item.send = 4'b0001;
    desc_queue.push_back(item);
    drain(400);
    release_cycles = requests[request].transfer_edge - requests[request].accept_edge;
    $display("timeout: quad of the lone head slot left %0d cycles after its descriptor", release_cycles);
    if (release_cycles < T || release_cycles > T + 4 + 10)
      fail($sformatf("timeout release %0d cycles after the descriptor, outside %0d to %0d", release_cycles, T, T + 14));
    check_counters("timeout of a lone slot");

    // The same behind other slots, and slots behind it
    for (int i = 0; i < 8; i++)
      desc_queue.push_back(random_item(random_below(3), random_mask_of(1 + random_below(4))));
    request = future_request(0);
    item = random_item(FORMAT_RGBA8, 4'b1111);
    item.send = 4'b0111;
    desc_queue.push_back(item);
    for (int i = 0; i < 8; i++)
      desc_queue.push_back(random_item(random_below(3), random_mask_of(1 + random_below(4))));
    drain(600);
    head_bound = requests[request - 1].transfer_edge;
    if (requests[request].accept_edge > head_bound)
      head_bound = requests[request].accept_edge;
    if (requests[request].transfer_edge < requests[request].accept_edge + T
        || requests[request].transfer_edge > head_bound + T + 4 + 10)
      fail($sformatf("timeout of slot %0d: left on edge %0d, head no later than edge %0d", requests[request].slot,
                     requests[request].transfer_edge, head_bound));
    check_counters("timeout behind other slots");

    // A head slot that has waited longer than the new TIMEOUT leaves soon after the write
    set_timeout(0);
    request = future_request(0);
    item = random_item(FORMAT_RGB8, 4'b1001);
    item.send = 4'b0001;
    desc_queue.push_back(item);
    wait_requests(request + 1, 100);
    wait_cycles(100);
    timeout_value = T;
    write_register(ADDRESS_TIMEOUT, T);
    drain(100);
    if (requests[request].transfer_edge > bvalid_rise_edge + 2 + 4 + 10)
      fail($sformatf("TIMEOUT written with B on edge %0d released a slot waiting for 100 cycles only on edge %0d",
                     bvalid_rise_edge, requests[request].transfer_edge));
    check_counters("timeout set while the head waits");

    // Blocks for free slots, one and two to a beat
    slot = future_slot(40);
    push_slot_beat(2'b11, slot, 0, (slot + 1) % SLOTS, 3, ++tag);
    push_slot_beat(2'b01, (slot + 2) % SLOTS, 1, 0, 0, ++tag);
    push_slot_beat(2'b10, 0, 0, (slot + 3) % SLOTS, 2, ++tag);
    push_slot_beat(2'b11, slot, 0, slot, 0, ++tag);
    wait_beat(tag, 100);
    drain(100);
    check_counters("blocks for free slots");

    // A block for a slot on the edge that accepts the slot's descriptor is checked against that descriptor, so it is
    // stored when in the mask and counted in ERR_MASK when not. One edge earlier the slot is free, and it counts in
    // ERR_SLOT.
    for (int round = 0; round < 6; round++) begin
      request = future_request(0);
      slot = future_slot(0);
      item = random_item(random_below(3), 4'b0101);
      item.send = (round % 3 == 0) ? 4'b0100 : 4'b0101;
      push_slot_beat(2'b01 << (round % 2), slot, (round % 3 == 1) ? 1 : 0, slot, (round % 3 == 1) ? 1 : 0, ++tag);
      if (round % 3 == 2)
        item.wait_tag = tag;
      desc_queue.push_back(item);
      wait_requests(request + 1, 100);
      wait_beat(tag, 100);
      if (round % 3 != 2 && beat_accept_edge[tag] != requests[request].accept_edge)
        fail($sformatf("stimulus: the beat for slot %0d went on edge %0d, its descriptor on edge %0d", slot,
                       beat_accept_edge[tag], requests[request].accept_edge));
      if (round % 3 == 2 && beat_accept_edge[tag] != requests[request].accept_edge - 1)
        fail($sformatf("stimulus: the beat for slot %0d went on edge %0d, not just before its descriptor on edge %0d",
                       slot, beat_accept_edge[tag], requests[request].accept_edge));
      drain(100);
    end
    check_counters("blocks on and just before their descriptor's edge");

    // Every slot, block and half through the tag check. In four passes over all slots, each slot's mask has two
    // blocks and one is withheld to the end, so the slot still awaits blocks while the other is repeated and the
    // blocks outside the mask come, each in both halves. The timeout is off meanwhile.
    set_timeout(0);
    for (int pass = 0; pass < 4; pass++) begin
      logic [3:0] pass_mask = (pass % 2 == 0) ? 4'b0011 : 4'b1100;
      int early = (pass % 2 == 0) ? pass / 2 : 2 + pass / 2;
      int late = (pass % 2 == 0) ? 1 - pass / 2 : 3 - pass / 2;
      int outside[2];
      int base_request;
      int next;

      outside[0] = (pass % 2 == 0) ? 2 : 0;
      outside[1] = outside[0] + 1;
      base_request = future_request(0);
      for (int i = 0; i < SLOTS; i++) begin
        item = random_item(random_below(3), pass_mask);
        item.send = 4'd0;
        desc_queue.push_back(item);
      end
      wait_requests(base_request + SLOTS, 400);
      for (int i = 0; i < SLOTS; i += 2)
        push_beat(base_request + i, early, random_block(), base_request + i + 1, early, random_block(), 0, -1);
      for (int i = 0; i < SLOTS; i++) begin
        next = base_request + (i + 1) % SLOTS;
        push_beat(base_request + i, early, random_block(), next, early, random_block(), 0, -1);
        push_beat(base_request + i, outside[0], random_block(), next, outside[1], random_block(), 0, -1);
        push_beat(base_request + i, outside[1], random_block(), next, outside[0], random_block(), 0, -1);
      end
      for (int i = 0; i < SLOTS; i += 2)
        push_beat(base_request + i, late, random_block(), base_request + i + 1, late, random_block(), 0, -1);
      drain(4000);
    end
    check_counters("every slot, block and half through the tag check");
    set_timeout(T);

    // Blocks outside the mask, both halves and one
    request = future_request(0);
    item = random_item(FORMAT_RGB8, 4'b0001);
    item.send = 4'd0;
    desc_queue.push_back(item);
    push_beat(request, 2, random_block(), request, 3, random_block(), 0, ++tag);
    push_beat(request, 1, random_block(), request, 0, item.blocks[127:0], 0, ++tag);
    drain(100);
    check_counters("blocks outside the mask");

    // Both halves carry the head slot's last block with different data, and half 0 counts
    request = future_request(0);
    item = random_item(FORMAT_RGBA8, 4'b0011);
    item.send = 4'd0;
    item.desc = whole_block_desc(FORMAT_RGBA8, 1);
    item.desc[2] = 1'b1;
    desc_queue.push_back(item);
    first_copy = random_block();
    second_copy = random_block();
    push_beat(request, 0, item.blocks[127:0], -2, 0, '0, 0, ++tag);
    push_beat(request, 1, first_copy, request, 1, second_copy, 0, ++tag);
    drain(100);
    if (requests[request].data[255:128] !== first_copy)
      fail("repeat in one beat: the scoreboard did not keep half 0");

    // Both halves repeat a block already stored
    request = future_request(0);
    item = random_item(FORMAT_RGB8, 4'b0101);
    item.send = 4'd0;
    desc_queue.push_back(item);
    push_beat(request, 0, item.blocks[127:0], -2, 0, '0, 0, ++tag);
    push_beat(request, 0, random_block(), request, 0, random_block(), 0, ++tag);
    push_beat(request, 2, item.blocks[383:256], -2, 0, '0, 0, ++tag);
    drain(100);

    // A repeat in the next beat
    request = future_request(0);
    item = random_item(FORMAT_PUNCH, 4'b0111);
    item.send = 4'd0;
    item.desc[8:6] = 3'd0;
    item.desc[11:9] = 3'd0;
    desc_queue.push_back(item);
    push_beat(request, 0, item.blocks[127:0], -2, 0, '0, 0, ++tag);
    push_beat(-2, 0, '0, request, 0, random_block(), 0, ++tag);
    push_beat(request, 1, item.blocks[255:128], request, 2, item.blocks[383:256], 0, ++tag);
    drain(100);
    check_counters("repeats in one beat and the next");

    // A repeat while the first copy waits behind a burst into the same bank
    for (int i = 0; i < 24; i++) begin
      filler = random_item(random_below(3), 4'b0001 << bank_zero_block(future_slot(0)));
      filler.send = 4'd0;
      desc_queue.push_back(filler);
    end
    request = future_request(0);
    slot = future_slot(0);
    item = random_item(FORMAT_RGBA8, (4'b0001 << bank_zero_block(slot)) | (4'b0001 << ((bank_zero_block(slot) + 1) % 4)));
    item.send = 4'd0;
    desc_queue.push_back(item);
    wait_requests(request + 1, 200);
    for (int i = 0; i < 24; i += 2)
      push_beat(request - 24 + i, lowest_block(desc_mask(requests[request - 24 + i].desc)), random_block(),
                request - 23 + i, lowest_block(desc_mask(requests[request - 23 + i].desc)), random_block(), 0, ++tag);
    push_beat(request, bank_zero_block(slot), item.blocks[128*bank_zero_block(slot) +: 128], -2, 0, '0, 0, ++tag);
    push_beat(request, bank_zero_block(slot), random_block(), -2, 0, '0, 0, ++tag);
    push_beat(-2, 0, '0, request, bank_zero_block(slot), random_block(), 0, ++tag);
    push_beat(request, (bank_zero_block(slot) + 1) % 4, item.blocks[128*((bank_zero_block(slot) + 1) % 4) +: 128], -2, 0, '0,
              0, ++tag);
    drain(300);
    check_counters("repeats while the first copy is queued");

    // Three single-block slots in one bank, the first two blocks in one beat, then beats of repeats of the head's
    // block. The repeats are older than the second block, which stays queued until the head is released and is
    // then the new head's block in a queue.
    for (int round = 0; round < 16; round++) begin
      int bank = round % 4;
      int repeat_beats = 1 + round / 4;
      int first_request;
      int first_block;
      logic [127:0] repeat_data;

      first_request = future_request(0);
      for (int i = 0; i < 3; i++) begin
        slot = future_slot(0);
        item = random_item(random_below(3), 4'b0001 << ((bank + 4 - slot % 4) % 4));
        item.send = 4'd0;
        desc_queue.push_back(item);
      end
      wait_requests(first_request + 3, 100);
      first_block = lowest_block(desc_mask(requests[first_request].desc));
      push_beat(first_request, first_block, random_block(), first_request + 1,
                lowest_block(desc_mask(requests[first_request + 1].desc)), random_block(), 0, ++tag);
      for (int r = 0; r < repeat_beats; r++) begin
        repeat_data = random_block();
        push_beat(first_request, first_block, repeat_data, first_request, first_block, repeat_data, 0, ++tag);
      end
      push_beat(first_request + 2, lowest_block(desc_mask(requests[first_request + 2].desc)), random_block(), -2, 0, '0, 0,
                ++tag);
      drain(200);
    end
    check_counters("repeats of the head's block ahead of the next slot's queued block");

    // Reserved format and reserved bits
    item = random_item(FORMAT_RESERVED, 4'b0101);
    desc_queue.push_back(item);
    desc_queue.push_back(random_item(FORMAT_RESERVED, 4'b0000));
    for (int format = 0; format < 3; format++) begin
      item = random_item(format, random_mask_of(1 + random_below(4)));
      item.desc[63:60] = (format == 0) ? 4'h1 : (format == 1) ? 4'h8 : 4'hF;
      desc_queue.push_back(item);
    end
    item = random_item(FORMAT_RESERVED, 4'b1010);
    item.desc[63:60] = 4'h6;
    desc_queue.push_back(item);
    drain(200);
    check_counters("reserved format and bits");

    // Everything at once in random traffic
    auto_traffic = 1;
    ret_mode = RET_RANDOM;
    ret_gap_percent = 10;
    ret_single_percent = 30;
    tex_mode = READY_RANDOM;
    tex_ready_percent = 80;
    auto_reserved_format_percent = 5;
    auto_reserved_bits_percent = 5;
    auto_mistag_percent = 10;
    auto_repeat_percent = 10;
    auto_free_slot_percent = 5;
    auto_drop_percent = 3;
    wait_quads(next_quad + 400, 20000);
    drain(2000);
    check_counters("random errors");
    clear_counters();
    set_timeout(0);
  endtask

  // A head slot times out, its block comes around the release, and the slot is reused. The late block comes alone,
  // behind a burst of younger blocks into its bank, with the filter stalled across the release, or in one beat with
  // a block of the next slot for the same bank. It is stored and the quad decoded when it is checked before the
  // release, and dropped as ERR_SLOT after it.
  task automatic test_late_block();
    localparam int T = 200;
    localparam int ALONE = 0;
    localparam int BURST = 1;
    localparam int STALLED = 2;
    localparam int PAIRED = 3;
    localparam string VARIANT_NAMES[4] = '{"late block", "late block behind a burst", "late block, filter stalled",
                                            "late block beside the next slot's block"};
    desc_item_t head_item;
    desc_item_t waiting_item;
    int head;
    int waiting;
    int missing;
    int tag;
    longint start;
    longint accepted;
    logic [31:0] slot_errors;
    logic [31:0] stored_blocks;
    logic [31:0] timeouts;
    string outcome;
    int delays[5] = '{1, 2, 3, 9, 140};
    desc_item_t filler;
    int bank;
    int burst;
    int burst_first;
    int variant;
    int offset;
    int next_block;

    traffic_defaults();
    set_timeout(T);
    for (int round = 0; round < 45; round++) begin
      if (round < 13) begin
        variant = ALONE;
        offset = round - 3;
      end else if (round < 19) begin
        variant = BURST;
        offset = round - 17;
      end else if (round < 32) begin
        variant = STALLED;
        offset = round - 22;
      end else begin
        variant = PAIRED;
        offset = round - 35;
      end
      clear_counters();
      tag = 1000 + round;
      head = future_request(0);
      head_item = random_item(random_below(3), random_mask_of(1 + random_below(4)));
      missing = lowest_block(desc_mask(head_item.desc));
      head_item.send[missing] = 1'b0;
      desc_queue.push_back(head_item);
      bank = (missing + future_slot(-1)) % 4;

      // fillers up to every slot in use, the youngest as a burst into the late block's bank
      burst = (variant == BURST) ? 16 : 0;
      burst_first = future_request(SLOTS - 1 - burst);
      next_block = (bank + 4 - future_slot(0) % 4) % 4;
      for (int i = 0; i < SLOTS - 1; i++) begin
        if (i >= SLOTS - 1 - burst) begin
          filler = random_item(random_below(3), 4'b0001 << ((bank + 4 - future_slot(0) % 4) % 4));
          filler.send = 4'd0;
        end else if (i == 0 && variant == PAIRED) begin
          filler = random_item(random_below(3), random_mask_of(1 + random_below(4)) | (4'b0001 << next_block));
          filler.send[next_block] = 1'b0;
        end else
          filler = random_item(random_below(3), random_mask_of(1 + random_below(4)));
        desc_queue.push_back(filler);
      end
      waiting = future_request(0);
      waiting_item = random_item(random_below(3), 4'b0000);
      waiting_item.desc = whole_block_desc(desc_format(waiting_item.desc), missing);
      waiting_item.send = desc_mask(waiting_item.desc);
      // offset starts at -4 and % keeps the dividend's sign, so the index is taken from offset + 8
      waiting_item.delay = delays[(offset + 8) % 5];
      waiting_item.wait_tag = tag;
      desc_queue.push_back(waiting_item);
      wait_requests(head + 2, 100);
      start = requests[head].accept_edge;
      if (variant == STALLED) begin
        stall_from = start + T - 8;
        stall_to = start + T + 30;
      end
      for (int i = 0; i < burst; i += 2)
        push_beat(burst_first + i, (bank + 4 - (burst_first + i) % 4) % 4, random_block(), burst_first + i + 1,
                  (bank + 4 - (burst_first + i + 1) % 4) % 4, random_block(), start + T + offset - burst, -1);
      if (variant == PAIRED && round % 2 == 0)
        push_beat(head, missing, head_item.blocks[128*missing +: 128], head + 1, next_block,
                  random_block(), start + T + offset, tag);
      else if (variant == PAIRED)
        push_beat(head + 1, next_block, random_block(), head, missing, head_item.blocks[128*missing +: 128],
                  start + T + offset, tag);
      else
        push_beat(head, missing, head_item.blocks[128*missing +: 128], -2, 0, '0, start + T + offset, tag);
      wait_requests(waiting + 1, 2 * T + 400);
      drain(2000);
      accepted = beat_accept_edge[tag] - start - T;
      read_register(ADDRESS_COUNTERS + 4*ERR_SLOT, slot_errors);
      read_register(ADDRESS_COUNTERS + 4*BLOCKS, stored_blocks);
      read_register(ADDRESS_COUNTERS + 4*TIMEOUTS, timeouts);
      if (!requests[head].timed_out)
        outcome = "stored, quad decoded";
      else if (slot_errors == 0)
        outcome = "stored, slot timed out";
      else
        outcome = "dropped as ERR_SLOT, slot timed out";
      $display("%s: accepted at T + (%0d) after the head's descriptor: %s", VARIANT_NAMES[variant], accepted, outcome);
      if (accepted >= 5 && (!requests[head].timed_out || slot_errors != 1))
        fail($sformatf("late block accepted at T + (%0d), past the release bound, was not dropped as ERR_SLOT", accepted));
      if (accepted <= -3 && slot_errors != 0)
        fail($sformatf("block accepted at T + (%0d), before the timeout could release the slot, was dropped", accepted));
      if (requests[head].timed_out && slot_errors == 0)
        fail($sformatf("late block accepted at T + (%0d) was stored, yet its slot, which lacked only that block, timed out",
                       accepted));
      if (timeouts != 32'(requests[head].timed_out))
        fail($sformatf("TIMEOUTS reads %0d for outcome '%s'", timeouts, outcome));
      check_counters("late block");
    end
    set_timeout(0);
  endtask

  // The head slot's second block never comes, and from the edge after its first block every edge brings a block of
  // the slot that fails its check: blocks outside the mask or repeats of the stored block, each in half 0 and in
  // half 1.
  // A dropped block can't be stored, so it must not hold the timeout release. The release comes by T + 4 edges
  // after the slot became the head, one more for a block in the ingress register, and the zero quad 8 edges later
  // (7 with 16 lanes). The bad blocks after the release count as ERR_SLOT, which the scoreboard checks.
  task automatic test_bad_blocks();
    localparam int T = 8;
    localparam int BAD_BEATS = 120;
    localparam string ROUND_NAMES[4] = '{"blocks outside the mask in half 0", "repeats of the stored block in half 0",
                                         "blocks outside the mask in half 1", "repeats of the stored block in half 1"};
    desc_item_t item;
    int request;
    int tag;
    int bound;
    int bad_block;
    longint start;
    longint left;

    bound = T + 4 + 1 + ((LANES == 16) ? 7 : 8);
    for (int round = 0; round < 4; round++) begin
      traffic_defaults();
      drain(500);
      set_timeout(T);
      clear_counters();
      request = future_request(0);
      item = random_item(FORMAT_RGB8, 4'b0011);
      item.send = 4'd0;
      desc_queue.push_back(item);
      tag = 3000 + 1000 * round;
      push_beat(request, 0, item.blocks[127:0], -2, 0, '0, 0, tag);
      for (int i = 0; i < BAD_BEATS; i++) begin
        bad_block = (round % 2 == 0) ? 2 + i % 2 : 0;
        if (round < 2)
          push_beat(request, bad_block, random_block(), -2, 0, '0, 0, tag + 1 + i);
        else
          push_beat(-2, 0, '0, request, bad_block, random_block(), 0, tag + 1 + i);
      end
      wait_beat(tag + BAD_BEATS, 400);
      start = requests[request].accept_edge;

      // every beat on consecutive edges from the one after the descriptor
      for (int i = 0; i <= BAD_BEATS; i++)
        if (beat_accept_edge[tag + i] != start + 1 + i)
          fail($sformatf("%s: beat %0d accepted on edge A + %0d, expected A + %0d", ROUND_NAMES[round], i,
                         beat_accept_edge[tag + i] - start, 1 + i));

      drain(500);
      left = requests[request].transfer_edge - start;
      $display("%s: zero quad transferred on edge A + %0d (bound A + %0d)", ROUND_NAMES[round], left, bound);
      if (!requests[request].timed_out)
        fail($sformatf("%s: the slot left without timing out", ROUND_NAMES[round]));
      if (left > bound)
        fail($sformatf("%s: the zero quad left on edge A + %0d, after the bound A + %0d", ROUND_NAMES[round], left, bound));
      check_counters(ROUND_NAMES[round]);
    end
    clear_counters();
    set_timeout(0);
  endtask

  // Core reset alone in mid-traffic, swept over a window of cycles
  task automatic test_core_reset();
    logic [15:0] timeout;
    logic [31:0] value;
    logic [1:0] response;
    int hold;
    int tag = 2000;
    int desc_tag;
    longint read_edge;
    logic [11:0] address;
    logic [31:0] expected;
    desc_item_t item;

    for (int k = 0; k < 24; k++) begin
      hold = (k % 4 == 3) ? 16 : 2 + k % 5;
      timeout = 16'h3000 + 16'(k);
      traffic_defaults();
      set_timeout(timeout);

      // Traffic with some of every error, then the reset
      auto_traffic = 1;
      auto_reserved_format_percent = 5;
      auto_reserved_bits_percent = 5;
      auto_mistag_percent = 5;
      auto_repeat_percent = 5;
      auto_free_slot_percent = 5;
      ret_mode = RET_RANDOM;
      ret_gap_percent = 20;
      ret_single_percent = 30;
      tex_mode = READY_RANDOM;
      tex_ready_percent = 70;
      wait_cycles(30 + k);
      rst_n = 1'b0;
      core_fall = edge_number;
      read_edge = -1;
      fork
        begin
          wait_cycles(hold);
          rst_n = 1'b1;
          core_rise = edge_number;
        end
        begin
          wait_cycles(RESET_EDGE);
          traffic_defaults();

          // The first accesses after the reset, one of each port, wait in the queues
          item = random_item(random_below(3), random_mask_of(1 + random_below(4)));
          item.tag = ++tag;
          desc_tag = tag;
          desc_queue.push_back(item);
          if (k % 2 == 0)
            push_slot_beat(2'b00, 0, 0, 0, 0, ++tag);
          else
            push_slot_beat(2'b10, 0, 0, 64, 1, ++tag);

          // One register read while the core domain is held in reset
          if (hold > 10) begin
            case ((k / 4) % 4)
              0: address = ADDRESS_COUNTERS + 4*QUADS;
              1: address = ADDRESS_STATUS;
              2: address = ADDRESS_COUNTERS + 4*ERR_FORMAT;
              default: address = ADDRESS_TIMEOUT;
            endcase
            expected = (address == ADDRESS_TIMEOUT) ? {16'd0, timeout} : 32'd0;
            axi_read(address, 0, value, response);
            read_edge = edge_number;
            if (value !== expected || response !== OKAY)
              fail($sformatf("register %03h reads %08h (response %0d) during the core reset, expected %08h", address,
                             value, response, expected));
          end
        end
      join
      if (read_edge > core_rise + 3)
        fail("the register read meant for the core reset ended after it");
      while (edge_number < core_rise + 5)
        @(cycle_done);
      if (requests.size() == 0 || requests[0].tag != desc_tag || requests[0].accept_edge != core_rise + 4)
        fail($sformatf("core reset ended on edge %0d: the first descriptor was not accepted on the next edge",
                       core_rise + 3));
      if (!beat_accept_edge.exists(tag) || beat_accept_edge[tag] != core_rise + 4)
        fail($sformatf("core reset ended on edge %0d: the first return beat was not accepted on the next edge",
                       core_rise + 3));

      // Traffic after the reset, then every counter from zero
      auto_traffic = 1;
      auto_reserved_format_percent = 5;
      ret_mode = RET_RANDOM;
      tex_mode = READY_RANDOM;
      tex_ready_percent = 70;
      wait_cycles(40);
      drain(2000);
      check_counters($sformatf("after core reset %0d", k));
      check_status_idle("STATUS after the core reset");
      expect_register(ADDRESS_TIMEOUT, {16'd0, timeout}, "TIMEOUT kept through the core reset");
    end
    set_timeout(0);
  endtask

  // AXI reset alone in mid-traffic, swept over the phases of an AXI transfer. In the last four rounds one half of
  // the write is in and the other is still to come when the reset acts.
  task automatic test_axi_reset();
    logic [15:0] timeout;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] reserved_count;
    longint accepted_before;
    int hold;
    desc_item_t item;

    traffic_defaults();
    auto_traffic = 1;
    ret_mode = RET_RANDOM;
    ret_gap_percent = 10;
    ret_single_percent = 20;
    tex_mode = READY_RANDOM;
    tex_ready_percent = 80;
    for (int k = 0; k < 20; k++) begin
      hold = 2 + k % 4;
      timeout = 16'h1000 + 16'(k);
      set_timeout(timeout);

      // ERR_RESERVED gets a count that nothing else changes
      for (int i = 0; i <= k % 3; i++) begin
        item = random_item(random_below(3), random_mask_of(1 + random_below(4)));
        item.desc[63:60] = 4'(1 + i);
        desc_queue.push_back(item);
      end
      wait_cycles(20);
      reserved_count = 32'(counter_low[ERR_RESERVED]);

      // A counter clear and a read in flight when the reset comes
      accepted_before = axi_write_accept_edge;
      fork
        begin
          if (k < 16)
            axi_write(ADDRESS_COUNTERS + 4*ERR_RESERVED, $urandom, 4'hF, k % 3, k % 2, 2, write_response);
          else
            axi_write(ADDRESS_COUNTERS + 4*ERR_RESERVED, $urandom, 4'hF, (k % 2 == 0) ? ADDRESS_FIRST : DATA_FIRST, 16, 2,
                      write_response);
          if (axi_write_completed && write_response !== OKAY)
            fail($sformatf("ERR_RESERVED clear before the AXI reset answered %0d", write_response));
        end
        begin
          axi_read(ADDRESS_TIMEOUT, 1 + k % 3, value, read_response);
          if (axi_read_completed && (read_response !== OKAY || value !== {16'd0, timeout}))
            fail($sformatf("TIMEOUT reads %08h before the AXI reset, expected %08h", value, timeout));
        end
        begin
          wait_cycles(k);
          axi_rst_n = 1'b0;
          axi_fall = axi_edge_number;
        end
      join
      while (axi_edge_number < axi_fall + RESET_EDGE + hold)
        @(axi_done);
      if (axi_write_accept_edge != accepted_before) begin
        clear_expected(ERR_RESERVED);
        reserved_count = 0;
      end
      axi_rst_n = 1'b1;
      axi_rise = axi_edge_number;
      while (axi_edge_number < axi_rise + 3)
        @(axi_done);

      // A write and a read of TIMEOUT in the first cycle after the reset
      axi_abort = 0;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = ADDRESS_TIMEOUT;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'h0000_5500;
      s_axi_wstrb = 4'b0011;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDRESS_TIMEOUT;
      @(axi_done);
      if (!(axi_aw_done && axi_w_done && axi_ar_done))
        fail($sformatf("AXI reset ended on axi edge %0d: aw %0d w %0d ar %0d on the next edge", axi_rise + 3, axi_aw_done,
                       axi_w_done, axi_ar_done));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      while (axi_writes_open > 0 || axi_reads_open > 0) begin
        @(axi_done);
        if (axi_r_done && (axi_r_data !== 32'd0 || axi_r_resp !== OKAY))
          fail($sformatf("TIMEOUT read on the edge of its write after the AXI reset: %08h, expected 0", axi_r_data));
        if (axi_b_done && axi_b_resp !== OKAY)
          fail("TIMEOUT write after the AXI reset answered an error");
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      wait_cycles(4);
      timeout_value = 16'h5500;
      expect_register(ADDRESS_TIMEOUT, 32'h0000_5500, "TIMEOUT written after the AXI reset");
      expect_register(ADDRESS_COUNTERS + 4*ERR_RESERVED, reserved_count, "ERR_RESERVED through the AXI reset");
    end
    drain(3000);
    set_timeout(0);
  endtask

  // One-edge core reset in scan mode, driven at the drive point after an edge. The logic resets on the next edge,
  // and a descriptor and an empty beat offered after it are accepted on the edge after that.
  task automatic scan_core_reset(input int tag);
    longint reset_edge;
    desc_item_t item;

    rst_n = 1'b0;
    @(cycle_done);
    reset_edge = edge_number;
    rst_n = 1'b1;
    reset_core_model();
    hold_pending = 0;
    traffic_defaults();
    item = random_item(random_below(3), 4'b0000);
    item.tag = tag;
    desc_queue.push_back(item);
    push_slot_beat(2'b00, 0, 0, 0, 0, tag);
    @(cycle_done);
    if (sampled_desc_ready || sampled_ret_ready || sampled_tex_valid)
      fail($sformatf("scan mode: desc_ready %0d ret_ready %0d tex_valid %0d after the core reset edge %0d",
                     sampled_desc_ready, sampled_ret_ready, sampled_tex_valid, reset_edge));
    wait_cycles(2);
    if (requests.size() != 1 || requests[0].tag != tag || requests[0].accept_edge != reset_edge + 2)
      fail($sformatf("scan mode: the first descriptor after the core reset on edge %0d was not accepted on edge %0d",
                     reset_edge, reset_edge + 2));
    if (!beat_accept_edge.exists(tag) || beat_accept_edge[tag] != reset_edge + 2)
      fail($sformatf("scan mode: the first beat after the core reset on edge %0d was not accepted on edge %0d",
                     reset_edge, reset_edge + 2));
  endtask

  // Resets in scan mode, which bypasses both synchronizers, so each reset input acts on the next edge
  task automatic test_scan_reset();
    localparam int T = 12;
    desc_item_t item;
    int request;
    int tag = 4000;
    logic [1:0] response;

    traffic_defaults();
    drain(2000);
    scan_mode = 1'b1;
    wait_cycles(4);

    // A one-edge core reset at each offset from a head slot's timeout, with the filter stalled in every other
    // round, so that a timeout or a stall is still on its way to its counter at some reset edge. Every counter
    // reads its reset value after it, apart from the one descriptor sent since.
    set_timeout(T);
    for (int offset = 0; offset < 20; offset++) begin
      request = future_request(0);
      item = random_item(random_below(3), 4'b0011);
      item.send = 4'b0001;
      desc_queue.push_back(item);
      if (offset % 2 == 1)
        for (int i = 0; i < T + 40; i++)
          tex_pattern.push_back(1'b0);
      wait_requests(request + 1, 100);
      while (edge_number < requests[request].accept_edge + T + offset)
        @(cycle_done);
      scan_core_reset(++tag);
      drain(200);
      check_counters($sformatf("scan mode, core reset %0d edges after a descriptor with TIMEOUT at %0d", T + offset, T));
      check_status_idle("STATUS after a core reset in scan mode");
    end

    // A one-edge AXI reset, with TIMEOUT back at 0 and the readies low only after that edge
    set_timeout(16'h2345);
    @(axi_done);
    axi_rst_n = 1'b0;
    @(axi_done);
    axi_rst_n = 1'b1;
    timeout_value = '0;
    @(axi_done);
    if (sampled_awready || sampled_wready || sampled_arready)
      fail($sformatf("scan mode: awready %0d wready %0d arready %0d after the AXI reset edge", sampled_awready,
                     sampled_wready, sampled_arready));
    @(axi_done);
    if (!sampled_awready || !sampled_wready || !sampled_arready)
      fail($sformatf("scan mode: awready %0d wready %0d arready %0d on the second AXI edge after the reset",
                     sampled_awready, sampled_wready, sampled_arready));
    expect_register(ADDRESS_TIMEOUT, 32'd0, "TIMEOUT after a one-edge AXI reset in scan mode");
    axi_write(ADDRESS_TIMEOUT, 32'h0000_0345, 4'hF, TOGETHER, 0, 0, response);
    if (response !== OKAY)
      fail($sformatf("TIMEOUT write after the AXI reset in scan mode answered %0d", response));
    timeout_value = 16'h0345;
    expect_register(ADDRESS_TIMEOUT, 32'h0000_0345, "TIMEOUT written after the AXI reset in scan mode");

    set_timeout(0);
    @(cycle_done);
    scan_mode = 1'b0;
    wait_cycles(4);
  endtask

  // Every register and the AXI4-Lite rules
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0] response;
    logic [11:0] unmapped[5] = '{12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
    int base;
    int tag = 3000;
    desc_item_t item;
    bit aligned;
    longint write_edge;
    longint read_edge;
    longint stall_end;
    longint count_low;
    longint count_high;

    traffic_defaults();

    // Constant registers, and writes to them ignored
    expect_register(ADDRESS_ID, 32'h5444_5201, "ID");
    expect_register(ADDRESS_CONFIG, {16'd0, 8'd128, 8'(LANES)}, "CONFIG");
    for (int i = 0; i < 4; i++) begin
      expect_register(ADDRESS_ID | 12'(i), 32'h5444_5201, "ID with address bits 1:0 set");
      expect_register(ADDRESS_CONFIG | 12'(i), {16'd0, 8'd128, 8'(LANES)}, "CONFIG with address bits 1:0 set");
    end
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_CONFIG, 32'h0000_0000);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, 32'h5444_5201, "ID after a write");
    expect_register(ADDRESS_CONFIG, {16'd0, 8'd128, 8'(LANES)}, "CONFIG after a write");
    check_status_idle("STATUS after a write");

    // TIMEOUT and its strobes
    expect_register(ADDRESS_TIMEOUT, 32'd0, "TIMEOUT after reset");
    write_register(ADDRESS_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_TIMEOUT, 32'h0000_FFFF, "TIMEOUT bits 31:16");
    axi_write(ADDRESS_TIMEOUT, 32'h1234_5678, 4'b0001, TOGETHER, 0, 0, response);
    expect_register(ADDRESS_TIMEOUT, 32'h0000_FF78, "TIMEOUT with strobe 0001");
    axi_write(ADDRESS_TIMEOUT, 32'h9876_AB00, 4'b0010, TOGETHER, 0, 0, response);
    expect_register(ADDRESS_TIMEOUT, 32'h0000_AB78, "TIMEOUT with strobe 0010");
    axi_write(ADDRESS_TIMEOUT, 32'hFFFF_0000, 4'b1100, TOGETHER, 0, 0, response);
    expect_register(ADDRESS_TIMEOUT, 32'h0000_AB78, "TIMEOUT with strobe 1100");
    axi_write(ADDRESS_TIMEOUT | 12'h3, 32'h0000_0000, 4'b0000, TOGETHER, 0, 0, response);
    expect_register(ADDRESS_TIMEOUT, 32'h0000_AB78, "TIMEOUT with no strobe");
    axi_write(ADDRESS_TIMEOUT | 12'h2, 32'h0000_4321, 4'b1111, TOGETHER, 0, 0, response);
    expect_register(ADDRESS_TIMEOUT, 32'h0000_4321, "TIMEOUT written at offset 0x00A");

    // Address and data in either order, and slow response handshakes
    for (int order = TOGETHER; order <= DATA_FIRST; order++)
      for (int gap = 0; gap < 3; gap++)
        for (int delay = 0; delay < 3; delay++) begin
          value = 32'(16'($urandom));
          axi_write(ADDRESS_TIMEOUT, value, 4'hF, order, 2 * gap, 3 * delay, response);
          if (response !== OKAY)
            fail($sformatf("TIMEOUT write (order %0d) answered %0d", order, response));
          axi_read(ADDRESS_TIMEOUT, 2 * delay + gap, previous, response);
          if (previous !== value || response !== OKAY)
            fail($sformatf("TIMEOUT reads %08h after a write of %08h (order %0d gap %0d)", previous, value, order, gap));
        end
    set_timeout(0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, TOGETHER, 0, i, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], response));
      axi_read(unmapped[i], i, value, response);
      if (response !== SLVERR || value !== 32'd0)
        fail($sformatf("read of unmapped %03h gave %08h and response %0d", unmapped[i], value, response));
    end

    // A second write and a second read offered at once behind the first ones, whose B and R responses wait six AXI
    // cycles. Each is taken only after the response ahead of it.
    begin
      int address_count = 0;
      int data_count = 0;
      int read_count = 0;
      int write_responses = 0;
      int read_responses = 0;
      int waited = 0;

      @(axi_done);
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = ADDRESS_TIMEOUT;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'h0000_0111;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDRESS_ID;
      while ((write_responses < 2 || read_responses < 2) && waited < 60) begin
        @(axi_done);
        waited++;
        address_count += int'(axi_aw_done);
        data_count += int'(axi_w_done);
        read_count += int'(axi_ar_done);
        s_axi_awvalid = address_count < 2;
        s_axi_wvalid = data_count < 2;
        s_axi_arvalid = read_count < 2;
        if (data_count > 0)
          s_axi_wdata = 32'h0000_0222;
        if (read_count > 0)
          s_axi_araddr = ADDRESS_CONFIG;
        if (axi_b_done)
          write_responses++;
        if (axi_r_done) begin
          if (axi_r_data !== ((read_responses == 0) ? 32'h5444_5201 : {16'd0, 8'd128, 8'(LANES)}))
            fail($sformatf("read %0d of two back to back returned %08h", read_responses, axi_r_data));
          read_responses++;
        end
        s_axi_bready = waited > 6;
        s_axi_rready = waited > 6;
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (write_responses < 2 || read_responses < 2)
        fail($sformatf("two writes and two reads back to back: %0d B and %0d R responses", write_responses,
                       read_responses));
      timeout_value = 16'h0222;
      expect_register(ADDRESS_TIMEOUT, 32'h0000_0222, "TIMEOUT after two writes back to back");
      set_timeout(0);
    end

    // STATUS with slots waiting for blocks
    base = future_request(0);
    for (int i = 0; i < 5; i++) begin
      item = random_item(random_below(3), random_mask_of(1 + random_below(4)));
      item.send = 4'd0;
      desc_queue.push_back(item);
    end
    wait_requests(base + 5, 100);
    wait_cycles(10);
    expect_register(ADDRESS_STATUS, {17'd0, 7'(requests[base].slot), 8'd5}, "STATUS with five slots waiting");
    for (int i = 0; i < 5; i++)
      for (int b = 0; b < 4; b++)
        if (desc_mask(requests[base + i].desc) & (4'b0001 << b))
          push_beat(base + i, b, random_block(), -2, 0, '0, 0, -1);
    drain(200);
    check_status_idle("STATUS after the five slots left");

    // Events for every counter, then each clear alone
    set_timeout(24);
    item = random_item(FORMAT_RESERVED, 4'b0011);
    item.desc[63:60] = 4'h2;
    item.mistags = 1;
    item.repeats = 1;
    desc_queue.push_back(item);
    item = random_item(FORMAT_RGB8, 4'b0110);
    item.send = 4'b0010;
    desc_queue.push_back(item);
    push_slot_beat(2'b11, future_slot(50), 0, future_slot(51), 1, ++tag);
    for (int i = 0; i < 20; i++)
      tex_pattern.push_back(1'b0);
    drain(300);
    set_timeout(0);
    check_counters("every counter");
    for (int c = 0; c < COUNTERS; c++) begin
      axi_write(ADDRESS_COUNTERS + 12'(4*c), $urandom, 4'(c), TOGETHER, 0, 0, response);
      if (response !== OKAY)
        fail($sformatf("clear of %s answered %0d", counter_name(c), response));
      clear_expected(c);
      check_counters($sformatf("after the clear of %s", counter_name(c)));
    end

    // A read and a write of one register completing on one edge
    set_timeout(16'h1111);
    aligned = 0;
    for (int attempt = 0; attempt < 6 && !aligned; attempt++) begin
      previous = {16'd0, timeout_value};
      value = 32'h2000 + 32'(attempt);
      @(axi_done);
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = ADDRESS_TIMEOUT;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      if (attempt % 3 == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = ADDRESS_TIMEOUT;
      end
      write_edge = -1;
      read_edge = -1;
      for (int wait_count = 0; wait_count < 20 && (write_edge < 0 || read_edge < 0); wait_count++) begin
        @(axi_done);
        if (axi_aw_done)
          s_axi_awvalid = 1'b0;
        if (axi_w_done)
          s_axi_wvalid = 1'b0;
        if (axi_ar_done) begin
          s_axi_arvalid = 1'b0;
          read_edge = edge_number;
        end
        if (!s_axi_awvalid && !s_axi_wvalid && write_edge < 0)
          write_edge = edge_number;
        if (wait_count + 1 == attempt % 3) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = ADDRESS_TIMEOUT;
        end
      end
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      while (axi_writes_open > 0 || axi_reads_open > 0) begin
        @(axi_done);
        if (axi_r_done && read_edge == write_edge) begin
          aligned = 1;
          if (axi_r_data !== previous)
            fail($sformatf("read on the edge of a write to TIMEOUT returned %08h, expected the old %08h", axi_r_data,
                           previous));
        end
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      wait_cycles(4);
      timeout_value = 16'(value);
    end
    if (!aligned)
      fail("no read of TIMEOUT completed on the edge of a write to it");
    expect_register(ADDRESS_TIMEOUT, value, "TIMEOUT after the read on its write edge");
    set_timeout(0);

    // The same for a counter, whose read returns the count before the clear
    desc_queue.push_back(random_item(FORMAT_RESERVED, 4'b0000));
    desc_queue.push_back(random_item(FORMAT_RESERVED, 4'b0000));
    drain(100);
    aligned = 0;
    @(axi_done);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDRESS_COUNTERS + 4*ERR_FORMAT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDRESS_COUNTERS + 4*ERR_FORMAT;
    write_edge = -1;
    read_edge = -1;
    for (int wait_count = 0; wait_count < 20 && (write_edge < 0 || read_edge < 0); wait_count++) begin
      @(axi_done);
      if (axi_aw_done)
        s_axi_awvalid = 1'b0;
      if (axi_w_done)
        s_axi_wvalid = 1'b0;
      if (axi_ar_done) begin
        s_axi_arvalid = 1'b0;
        read_edge = edge_number;
      end
      if (!s_axi_awvalid && !s_axi_wvalid && write_edge < 0)
        write_edge = edge_number;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (axi_writes_open > 0 || axi_reads_open > 0) begin
      @(axi_done);
      if (axi_r_done && read_edge == write_edge && axi_r_data !== 32'(counter_low[ERR_FORMAT]))
        fail($sformatf("ERR_FORMAT read on the edge of its clear returned %0d, expected %0d", axi_r_data,
                       counter_low[ERR_FORMAT]));
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    clear_expected(ERR_FORMAT);
    if (read_edge != write_edge)
      $display("note: the ERR_FORMAT read and clear completed on edges %0d and %0d", read_edge, write_edge);
    wait_cycles(4);
    check_counters("after the clear of ERR_FORMAT");

    // A clear while STALLS counts every cycle
    base = future_request(0);
    desc_queue.push_back(random_item(FORMAT_RGB8, 4'b0000));
    for (int i = 0; i < 400; i++)
      tex_pattern.push_back(1'b0);
    wait_cycles(20);
    if (!sampled_tex_valid)
      fail("STALLS: no quad offered to the stalled filter");
    axi_write(ADDRESS_COUNTERS + 4*STALLS, 32'd0, 4'hF, TOGETHER, 0, 0, response);
    wait_cycles(10);
    stall_end = edge_number + 1;
    tex_pattern.delete();
    wait_cycles(4);
    // The clear acts on the third clk edge after the write's last handshake, and the stall of the
    // cycle ending on that edge already counts after it.
    count_low = stall_end - (axi_write_accept_edge + 3) + 1;
    count_high = count_low;
    read_register(ADDRESS_COUNTERS + 4*STALLS, value);
    if (longint'(value) < count_low || longint'(value) > count_high)
      fail($sformatf("STALLS clear accepted on edge %0d, B on edge %0d, stalls to edge %0d: reads %0d, expected %0d to %0d",
                     axi_write_accept_edge, bvalid_rise_edge, stall_end, value, count_low, count_high));
    counter_low[STALLS] = value;
    counter_high[STALLS] = value;
    check_counters("after the clear of STALLS");
  endtask

  // The ETC2 and EAC vectors of the reference model, sent through the top in memory byte order
  task automatic test_vectors();
    localparam string FILE = "tests/cases/etc2_vectors.hex";
    localparam int LIMIT = 1024;
    logic [643:0] vectors[LIMIT];
    int count = 0;
    int file;
    int format;
    int base;
    int column;
    int row;
    int modes[5] = '{0, 0, 0, 0, 0};
    logic [127:0] block;
    logic [31:0] texel;
    logic [31:0] expected;
    logic [511:0] seen;
    desc_item_t item;

    traffic_defaults();
    ret_mode = RET_OFF;
    file = $fopen(FILE, "r");
    if (file == 0) begin
      fail($sformatf("vectors: cannot open %s", FILE));
      return;
    end
    $fclose(file);

    // Unread entries keep format 15, which no vector has
    for (int i = 0; i < LIMIT; i++)
      vectors[i] = {644{1'b1}};
    $readmemh(FILE, vectors);
    while (count < LIMIT && vectors[count][643:640] != 4'hF)
      count++;
    if (count == 0) begin
      fail($sformatf("vectors: no vector read from %s", FILE));
      return;
    end

    // The bench's own decoder against the file
    for (int v = 0; v < count; v++) begin
      format = int'(vectors[v][643:640]);
      for (int k = 0; k < 16; k++)
        block[8*k +: 8] = vectors[v][639 - 8*k -: 8];
      if (format == FORMAT_RGB8 || format == FORMAT_PUNCH)
        modes[etc2_mode(block_word(block, 0), format == FORMAT_PUNCH)]++;
      else if (format == FORMAT_RGBA8)
        modes[etc2_mode(block_word(block, 1), 1'b0)]++;
      for (int y = 0; y < 4; y++)
        for (int x = 0; x < 4; x++) begin
          expected = vectors[v][511 - 32*(4*y + x) -: 32];
          texel = block_texel(format, block, x, y);
          if (texel !== expected)
            fail($sformatf("vectors: reference decoder gives %08h for texel (%0d, %0d) of vector %0d, the file %08h", texel,
                           x, y, v, expected));
        end
    end
    $display("vectors: %0d blocks, modes individual %0d, differential %0d, T %0d, H %0d, planar %0d", count, modes[0],
             modes[1], modes[2], modes[3], modes[4]);

    // Every vector as its own descriptor reading all 16 texels, two blocks a beat
    base = future_request(0);
    for (int v = 0; v < count; v++) begin
      format = int'(vectors[v][643:640]);
      for (int k = 0; k < 16; k++)
        block[8*k +: 8] = vectors[v][639 - 8*k -: 8];
      item = random_item(format, 4'd0);
      item.desc = whole_block_desc(format, v % 4);
      item.send = 4'd0;
      item.blocks[128*(v % 4) +: 128] = block;
      desc_queue.push_back(item);
      if (v % 2 == 1)
        push_beat(base + v - 1, (v - 1) % 4, queued_block(base + v - 1, (v - 1) % 4), base + v, v % 4, block, 0, -1);
      else if (v == count - 1)
        push_beat(base + v, v % 4, block, -2, 0, '0, 0, -1);
    end
    drain(20 * count + 200);

    // The quads against the file
    for (int v = 0; v < count && base + v < requests.size(); v++) begin
      seen = requests[base + v].quad;
      for (int i = 0; i < 16; i++) begin
        column = whole_block_column(i);
        row = whole_block_row(i);
        expected = vectors[v][511 - 32*(4*row + column) -: 32];
        if (seen[32*i +: 32] !== expected)
          fail($sformatf("vectors: vector %0d texel (%0d, %0d) left as %08h, the file gives %08h", v, column, row,
                         seen[32*i +: 32], expected));
      end
    end
  endtask

  // Random traffic of every kind
  task automatic test_random();
    traffic_defaults();
    auto_traffic = 1;
    ret_mode = RET_RANDOM;
    ret_gap_percent = 20;
    ret_single_percent = 30;
    desc_gap_percent = 10;
    ret_empty_percent = 3;
    tex_mode = READY_RANDOM;
    tex_ready_percent = 75;
    auto_reserved_format_percent = 2;
    auto_reserved_bits_percent = 2;
    auto_mistag_percent = 3;
    auto_repeat_percent = 3;
    auto_free_slot_percent = 2;
    auto_delay_spread = 8;
    wait_quads(next_quad + 1200, 30000);

    // Returns faster than the filter takes quads
    ret_gap_percent = 0;
    desc_gap_percent = 0;
    tex_ready_percent = 30;
    wait_quads(next_quad + 800, 30000);
    drain(5000);
    check_counters("random traffic");

    // Dropped blocks with the timeout on
    set_timeout(48);
    auto_traffic = 1;
    tex_ready_percent = 85;
    ret_gap_percent = 10;
    auto_drop_percent = 3;
    wait_quads(next_quad + 600, 30000);
    drain(5000);
    check_counters("random traffic with timeouts");
    set_timeout(0);
  endtask
