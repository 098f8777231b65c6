// Self-checking top-level testbench of Bismite-TDR
module bismite_tdr_tb;
  import tdr_reference_pkg::*;

  localparam int SLOTS = tdr_pkg::SLOTS;
  localparam int LANES = tdr_pkg::LANES;
  localparam int LATENCY_BOUND = (LANES == 16) ? 9 : 10;

  // A reset input that falls after edge e asserts its synchronized reset on edge e + 3. The readies are low
  // from that edge on, and the logic clears on e + 4. The reset ends on the third edge after the input rises.
  localparam int RESET_EDGE = 4;

  // Counters in register order from ERR_SLOT
  localparam int ERR_SLOT = 0;
  localparam int ERR_MASK = 1;
  localparam int ERR_REPEAT = 2;
  localparam int ERR_FORMAT = 3;
  localparam int ERR_RESERVED = 4;
  localparam int TIMEOUTS = 5;
  localparam int QUADS = 6;
  localparam int BLOCKS = 7;
  localparam int STALLS = 8;
  localparam int COUNTERS = 9;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h010;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Return and filter behaviour
  localparam int RET_OFF = 0;
  localparam int RET_RANDOM = 1;
  localparam int RET_ORDER = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // AXI write orders
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // Ports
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
  logic tex_ready = 1'b0;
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

  // Run control
  string test_name = "";
  int seed = 1;
  real period_ns = 0.937;
  real high_ns = 0.0;
  real low_ns = 0.0;
  real drive_ns = 0.0;
  real sample_ns = 0.0;
  int failures = 0;
  longint edge_number = 0;
  longint axi_edge_number = 0;
  bit axi_edge = 1'b0;
  longint edge_limit = 200000;
  longint last_activity_edge = 0;
  event cycle_done;
  event axi_done;

  // Values sampled just before each clk edge
  bit sampled_desc_valid = 0;
  bit sampled_desc_ready = 0;
  bit sampled_ret_valid = 0;
  bit sampled_ret_ready = 0;
  bit sampled_tex_valid = 0;
  bit sampled_tex_ready = 0;
  logic [511:0] sampled_tex_data = '0;
  logic [6:0] sampled_tex_slot = '0;
  bit sampled_awvalid = 0;
  bit sampled_awready = 0;
  bit sampled_wvalid = 0;
  bit sampled_wready = 0;
  bit sampled_bvalid = 0;
  bit sampled_bready = 0;
  logic [1:0] sampled_bresp = '0;
  bit sampled_arvalid = 0;
  bit sampled_arready = 0;
  bit sampled_rvalid = 0;
  bit sampled_rready = 0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;
  bit previous_sampled_bvalid = 0;
  longint bvalid_rise_edge = -1;

  // Reset windows, as edges after which each reset input was driven low and high
  longint core_fall = 0;
  longint core_rise = -1;
  longint axi_fall = 0;
  longint axi_rise = -1;
  bit core_probe = 1;
  bit axi_probe = 1;
  bit axi_abort = 0;

  // Edges on which no transfer may complete. In the core domain tex_valid falls with the readies, so no quad
  // transfers on the edge that resets the logic.
  function automatic bit core_ready_low(input longint at_edge);
    return at_edge >= core_fall + RESET_EDGE && (core_rise < core_fall || at_edge <= core_rise + 3);
  endfunction

  // The bench's own core-side units are held in reset after these edges
  function automatic bit core_held(input longint at_edge);
    return at_edge >= core_fall + RESET_EDGE - 1 && (core_rise < core_fall || at_edge < core_rise + 3);
  endfunction

  function automatic bit axi_ready_low(input longint axi_edge_index);
    return axi_edge_index >= axi_fall + RESET_EDGE && (axi_rise < axi_fall || axi_edge_index <= axi_rise + 3);
  endfunction

  function automatic bit axi_valid_low(input longint axi_edge_index);
    return axi_edge_index > axi_fall + RESET_EDGE && (axi_rise < axi_fall || axi_edge_index <= axi_rise + 3);
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 24)
      $display("BENCH FAIL t=%0t ps edge %0d test %s: %s", $time, edge_number, test_name, message);
  endfunction

  // Random numbers
  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'($urandom % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [3:0] random_mask_of(input int count);
    logic [3:0] mask = '0;
    int block;
    while (popcount4(mask) < count) begin
      block = random_below(4);
      mask[block] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [63:0] random_desc(input int format, input logic [3:0] mask);
    logic [63:0] desc = {$urandom, $urandom};
    desc[1:0] = 2'(format);
    desc[5:2] = mask;
    desc[63:60] = 4'd0;
    return desc;
  endfunction

  // Requests, one per descriptor accepted since the last core reset
  typedef struct {
    logic [63:0] desc;
    int slot;
    longint accept_edge;
    logic [3:0] stored;
    logic [3:0] maybe;
    logic [511:0] data;
    logic [511:0] maybe_data;
    longint complete_edge;
    bit transferred;
    longint transfer_edge;
    bit timed_out;
    logic [511:0] quad;
    int tag;
  } request_t;

  request_t requests[$];
  int next_quad = 0;
  int slot_owner[SLOTS];

  // Descriptors to send, with the blocks the cache will return for them
  typedef struct {
    logic [63:0] desc;
    logic [511:0] blocks;
    logic [3:0] send;
    int delay;
    int mistags;
    int repeats;
    bit in_order;
    int wait_tag;
    int tag;
  } desc_item_t;

  desc_item_t desc_queue[$];
  desc_item_t desc_current;
  bit desc_offered = 0;
  int desc_gap_percent = 0;

  // Automatic traffic
  bit auto_traffic = 0;
  int auto_reserved_format_percent = 0;
  int auto_reserved_bits_percent = 0;
  int auto_mistag_percent = 0;
  int auto_repeat_percent = 0;
  int auto_free_slot_percent = 0;
  int auto_drop_percent = 0;
  int auto_empty_percent = 5;
  int auto_delay = 1;
  int auto_delay_spread = 0;
  int auto_format = -1;

  // Blocks waiting to be returned by the pool
  typedef struct {
    int request;
    int block;
    logic [127:0] data;
    longint not_before;
  } block_item_t;

  block_item_t pool[$];

  // Return beats. A half names a request, or a slot outright when its request is -1.
  typedef struct {
    logic [1:0] mask;
    int request0;
    int request1;
    logic [13:0] slot;
    logic [3:0] block;
    logic [255:0] data;
    longint not_before;
    int tag;
  } beat_t;

  beat_t beat_queue[$];
  beat_t beat_current;
  bit beat_offered = 0;
  int ret_mode = RET_OFF;
  int ret_gap_percent = 0;
  int ret_single_percent = 0;
  int ret_empty_percent = 0;
  longint beat_accept_edge[int];
  longint beats_refused = 0;

  // Filter
  int tex_mode = READY_ALWAYS;
  int tex_ready_percent = 100;
  bit tex_pattern[$];
  longint last_tex_ready_low = 0;
  int stall_trigger_tag = -1;
  int stall_offset = 0;
  int stall_length = 0;
  longint stall_from = -1;
  longint stall_to = -1;

  // Output hold
  bit hold_pending = 0;
  logic [511:0] hold_data = '0;
  logic [6:0] hold_slot = '0;

  // Expected counters, as a range each, and the sum over the four fates of a block
  longint counter_low[COUNTERS];
  longint counter_high[COUNTERS];
  longint halves_since_clear = 0;
  bit halves_sum_valid = 1;
  logic [15:0] timeout_value = '0;
  logic [15:0] timeout_last_value = '0;
  longint timeout_last_edge = -1;

  // Figures
  int latency_max = -1;
  int latency_samples = 0;

  // AXI edge results, valid after axi_done
  bit axi_aw_done = 0;
  bit axi_w_done = 0;
  bit axi_b_done = 0;
  bit axi_ar_done = 0;
  bit axi_r_done = 0;
  logic [1:0] axi_b_resp = '0;
  logic [31:0] axi_r_data = '0;
  logic [1:0] axi_r_resp = '0;
  bit axi_hold_b = 0;
  bit axi_hold_r = 0;
  logic [1:0] axi_held_bresp = '0;
  logic [31:0] axi_held_rdata = '0;
  logic [1:0] axi_held_rresp = '0;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  longint axi_write_accept_edge = -1;
  longint axi_read_accept_edge = -1;
  int axi_pending_aw = 0;
  int axi_pending_w = 0;
  bit axi_write_completed = 0;
  bit axi_read_completed = 0;

  // Counters and slot table back to their reset state
  function automatic void reset_core_model();
    requests.delete();
    next_quad = 0;
    for (int s = 0; s < SLOTS; s++)
      slot_owner[s] = -1;
    desc_queue.delete();
    desc_offered = 0;
    pool.delete();
    beat_queue.delete();
    beat_offered = 0;
    tex_pattern.delete();
    hold_pending = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      counter_low[c] = 0;
      counter_high[c] = 0;
    end
    halves_since_clear = 0;
    halves_sum_valid = 1;
    auto_traffic = 0;
  endfunction

  function automatic void count_exact(input int counter);
    counter_low[counter]++;
    counter_high[counter]++;
  endfunction

  function automatic void count_either(input int first, input int second);
    counter_high[first]++;
    counter_high[second]++;
  endfunction

  function automatic void clear_expected(input int counter);
    counter_low[counter] = 0;
    counter_high[counter] = 0;
    if (counter == ERR_SLOT || counter == ERR_MASK || counter == ERR_REPEAT || counter == BLOCKS)
      halves_sum_valid = 0;
  endfunction

  function automatic void clear_all_expected();
    for (int c = 0; c < COUNTERS; c++)
      clear_expected(c);
    halves_since_clear = 0;
    halves_sum_valid = 1;
  endfunction

  function automatic int outstanding();
    return requests.size() - next_quad;
  endfunction

  function automatic int next_slot();
    return requests.size() % SLOTS;
  endfunction

  // A timeout could have released a slot accepted on accept_edge by edge
  function automatic bit timeout_possible(input longint accept_edge, input longint at_edge);
    if (timeout_last_edge < accept_edge)
      return 0;
    return at_edge >= accept_edge + longint'(timeout_last_value) - 3;
  endfunction

  // Pool items for a request just accepted
  function automatic void add_blocks(input int request, input desc_item_t item);
    block_item_t items[$];
    block_item_t extra;
    int order[$];
    int position;
    int first_copy;
    logic [3:0] mask = desc_mask(item.desc);
    for (int b = 0; b < 4; b++)
      if (item.send[b])
        order.push_back(b);
    if (!item.in_order)
      order.shuffle();
    foreach (order[i]) begin
      extra.request = request;
      extra.block = order[i];
      extra.data = item.blocks[128*order[i] +: 128];
      extra.not_before = edge_number + item.delay;
      items.push_back(extra);
    end
    if (items.size() == 0)
      return;
    for (int m = 0; m < item.mistags && mask != 4'hF; m++) begin
      extra.request = request;
      do
        extra.block = random_below(4);
      while (mask[extra.block]);
      extra.data = random_block();
      extra.not_before = edge_number + item.delay;
      position = random_below(items.size());
      items.insert(position, extra);
    end
    for (int r = 0; r < item.repeats && items.size() >= 2; r++) begin
      first_copy = random_below(items.size() - 1);
      if (!mask[items[first_copy].block])
        continue;
      extra = items[first_copy];
      extra.data = random_block();
      position = first_copy + 1 + random_below(items.size() - 1 - first_copy);
      items.insert(position, extra);
    end
    foreach (items[i])
      pool.push_back(items[i]);
  endfunction

  // One descriptor accepted on this edge
  function automatic void accept_desc(input desc_item_t item);
    request_t request;
    request.desc = item.desc;
    request.slot = next_slot();
    request.accept_edge = edge_number;
    request.stored = '0;
    request.maybe = '0;
    request.data = '0;
    request.maybe_data = '0;
    request.complete_edge = (desc_mask(item.desc) == 4'd0) ? edge_number : -1;
    request.transferred = 0;
    request.transfer_edge = -1;
    request.timed_out = 0;
    request.quad = '0;
    request.tag = item.tag;
    if (outstanding() >= SLOTS + 32)
      fail($sformatf("descriptor accepted with %0d quads outstanding", outstanding()));
    requests.push_back(request);
    slot_owner[request.slot] = requests.size() - 1;
    if (desc_format(item.desc) == FORMAT_RESERVED)
      count_exact(ERR_FORMAT);
    if (item.desc[63:60] != 4'd0)
      count_exact(ERR_RESERVED);
    add_blocks(requests.size() - 1, item);
  endfunction

  // Fate of one half of a beat accepted on this edge. A slot awaits blocks from the edge that accepts its
  // descriptor, so a block on that same edge is checked against the new descriptor.
  function automatic void take_half(input int slot, input int block, input logic [127:0] data, input bit repeats_half0);
    int owner = slot_owner[slot];
    logic [3:0] mask;
    bit maybe_released;
    halves_since_clear++;
    if (owner < 0 || requests[owner].transferred) begin
      count_exact(ERR_SLOT);
      return;
    end
    mask = desc_mask(requests[owner].desc);
    maybe_released = (requests[owner].stored & mask) == mask || requests[owner].timed_out
                     || timeout_possible(requests[owner].accept_edge, edge_number);
    if (!mask[block]) begin
      if (maybe_released)
        count_either(ERR_MASK, ERR_SLOT);
      else
        count_exact(ERR_MASK);
    end else if (requests[owner].stored[block] || requests[owner].maybe[block] || repeats_half0) begin
      if (maybe_released)
        count_either(ERR_REPEAT, ERR_SLOT);
      else
        count_exact(ERR_REPEAT);
    end else if (maybe_released) begin
      count_either(BLOCKS, ERR_SLOT);
      requests[owner].maybe[block] = 1'b1;
      requests[owner].maybe_data[128*block +: 128] = data;
    end else begin
      count_exact(BLOCKS);
      requests[owner].stored[block] = 1'b1;
      requests[owner].data[128*block +: 128] = data;
      if (requests[owner].stored == mask)
        requests[owner].complete_edge = edge_number;
    end
  endfunction

  function automatic string quad_difference(input logic [511:0] expected, input logic [511:0] got);
    string text = "";
    int shown = 0;
    for (int t = 0; t < 16; t++)
      if (expected[32*t +: 32] !== got[32*t +: 32] && shown < 4) begin
        text = {text, $sformatf(" texel %0d expected %08h got %08h;", t, expected[32*t +: 32], got[32*t +: 32])};
        shown++;
      end
    return text;
  endfunction

  // One quad transferred on this edge
  function automatic void take_quad(input logic [511:0] data, input logic [6:0] slot);
    int n = next_quad;
    logic [3:0] mask;
    logic [511:0] complete_quad;
    logic [511:0] possible_quad;
    bit certain;
    bit possible;
    int latency;
    if (n >= requests.size()) begin
      fail($sformatf("quad for slot %0d with no descriptor outstanding", slot));
      return;
    end
    if (int'(slot) != requests[n].slot) begin
      fail($sformatf("quad order: slot %0d left, expected slot %0d (descriptor %0d)", slot, requests[n].slot, n));
      return;
    end
    mask = desc_mask(requests[n].desc);
    certain = (requests[n].stored & mask) == mask;
    possible = ((requests[n].stored | requests[n].maybe) & mask) == mask;
    complete_quad = expected_quad(requests[n].desc, requests[n].data);
    possible_quad = expected_quad(requests[n].desc, requests[n].data | requests[n].maybe_data);
    if (certain) begin
      if (data !== complete_quad)
        fail($sformatf("slot %0d descriptor %0d (%016h): quad differs:%s", slot, n, requests[n].desc,
                       quad_difference(complete_quad, data)));
    end else if (possible && data === possible_quad && data !== '0) begin
      requests[n].stored = requests[n].stored | requests[n].maybe;
      requests[n].data = requests[n].data | requests[n].maybe_data;
    end else if (data === '0) begin
      if (timeout_last_edge < requests[n].accept_edge)
        fail($sformatf("slot %0d descriptor %0d released with blocks %b of mask %b and the timeout off", slot, n,
                       requests[n].stored, mask));
      requests[n].timed_out = 1;
      if (possible && possible_quad === '0)
        counter_high[TIMEOUTS]++;
      else
        count_exact(TIMEOUTS);
    end else
      fail($sformatf("slot %0d descriptor %0d (%016h) incomplete (blocks %b of mask %b): expected zero texels:%s", slot, n,
                     requests[n].desc, requests[n].stored, mask, quad_difference('0, data)));
    requests[n].transferred = 1;
    requests[n].transfer_edge = edge_number;
    requests[n].quad = data;
    next_quad++;
    count_exact(QUADS);

    // Latency of a slot whose last block, not the quads ahead of it, decided when it left. The quad ahead must
    // have left early enough for this one to follow it at the interface's rate of one quad every 16 / LANES cycles.
    if (certain && mask != 4'd0 && requests[n].complete_edge >= 0 && !requests[n].timed_out
        && (n == 0 || requests[n-1].transfer_edge <= requests[n].complete_edge + LATENCY_BOUND - 16 / LANES)
        && last_tex_ready_low < requests[n].complete_edge - 2) begin
      latency = int'(edge_number - requests[n].complete_edge);
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("latency: slot %0d completed on edge %0d and left on edge %0d, %0d cycles", slot,
                       requests[n].complete_edge, edge_number, latency));
    end
  endfunction

  // Pool items that may go out on the coming edge, oldest first
  function automatic void pool_candidates(output int candidates[$]);
    bit seen[int];
    int request;
    candidates.delete();
    for (int i = 0; i < pool.size(); i++) begin
      request = pool[i].request;
      if (request >= 0) begin
        if (seen.exists(request))
          continue;
        seen[request] = 1;
        if (request >= requests.size() || requests[request].accept_edge >= edge_number + 1)
          continue;
        if (pool[i].not_before > edge_number + 1)
          continue;
      end else if (SLOTS - outstanding() < 16)
        continue;
      candidates.push_back(i);
    end
  endfunction

  function automatic int pick_candidate(input int candidates[$]);
    if (ret_mode == RET_ORDER || chance(40))
      return candidates[0];
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic void fill_half(inout beat_t beat, input int half, input block_item_t item);
    int slot;
    if (item.request >= 0)
      slot = requests[item.request].slot;
    else
      slot = (next_slot() + 8 + random_below(SLOTS - outstanding() - 12)) % SLOTS;
    beat.mask[half] = 1'b1;
    if (half == 0)
      beat.request0 = item.request;
    else
      beat.request1 = item.request;
    beat.slot[7*half +: 7] = 7'(slot);
    beat.block[2*half +: 2] = 2'(item.block);
    beat.data[128*half +: 128] = item.data;
  endfunction

  // A beat from the pool, if any block may go
  function automatic bit beat_from_pool(output beat_t beat);
    int candidates[$];
    int chosen;
    block_item_t item;
    beat.mask = '0;
    beat.request0 = -1;
    beat.request1 = -1;
    beat.slot = '0;
    beat.block = '0;
    beat.data = '0;
    beat.not_before = 0;
    beat.tag = -1;

    // Blocks of requests whose quad has left are never sent
    for (int i = pool.size() - 1; i >= 0; i--)
      if (pool[i].request >= 0 && pool[i].request < requests.size() && requests[pool[i].request].transferred)
        pool.delete(i);
    pool_candidates(candidates);
    if (candidates.size() == 0)
      return 0;
    chosen = pick_candidate(candidates);
    item = pool[chosen];
    pool.delete(chosen);
    if (chance(50))
      fill_half(beat, 0, item);
    else
      fill_half(beat, 1, item);
    if (chance(ret_single_percent))
      return 1;
    pool_candidates(candidates);
    if (candidates.size() == 0)
      return 1;
    chosen = pick_candidate(candidates);
    item = pool[chosen];
    pool.delete(chosen);
    fill_half(beat, beat.mask[0] ? 1 : 0, item);
    return 1;
  endfunction

  function automatic bit beat_ready_to_go(input beat_t beat);
    if (beat.not_before > edge_number + 1)
      return 0;
    if (beat.mask[0] && beat.request0 >= 0
        && (beat.request0 >= requests.size() || requests[beat.request0].accept_edge >= edge_number + 1))
      return 0;
    if (beat.mask[1] && beat.request1 >= 0
        && (beat.request1 >= requests.size() || requests[beat.request1].accept_edge >= edge_number + 1))
      return 0;
    return 1;
  endfunction

  // Slots of a queued beat are filled in from its requests once they are known
  function automatic beat_t resolve_beat(input beat_t beat);
    if (beat.mask[0] && beat.request0 >= 0)
      beat.slot[6:0] = 7'(requests[beat.request0].slot);
    if (beat.mask[1] && beat.request1 >= 0)
      beat.slot[13:7] = 7'(requests[beat.request1].slot);
    return beat;
  endfunction

  // A descriptor with random content and blocks
  function automatic desc_item_t random_item(input int format, input logic [3:0] mask);
    desc_item_t item;
    item.desc = random_desc(format, mask);
    item.blocks = {random_block(), random_block(), random_block(), random_block()};
    item.send = mask;
    item.delay = 1;
    item.mistags = 0;
    item.repeats = 0;
    item.in_order = 0;
    item.wait_tag = -1;
    item.tag = -1;
    return item;
  endfunction

  function automatic desc_item_t auto_item();
    int format = (auto_format >= 0) ? auto_format : random_below(3);
    logic [3:0] mask = chance(auto_empty_percent) ? 4'd0 : random_mask_of(1 + random_below(4));
    desc_item_t item;
    if (chance(auto_reserved_format_percent))
      format = FORMAT_RESERVED;
    item = random_item(format, mask);
    if (chance(auto_reserved_bits_percent))
      item.desc[63:60] = 4'(1 + random_below(15));
    item.delay = auto_delay + random_below(auto_delay_spread + 1);
    if (mask != 4'd0 && chance(auto_mistag_percent))
      item.mistags = 1;
    if (popcount4(mask) >= 2 && chance(auto_repeat_percent))
      item.repeats = 1;
    if (mask != 4'd0 && chance(auto_drop_percent))
      for (int b = 0; b < 4; b++)
        if (mask[b]) begin
          item.send[b] = 1'b0;
          break;
        end
    return item;
  endfunction

  // Handshakes of one clk edge, the checks on them, and the inputs for the next cycle
  function automatic void process_edge();
    bit desc_done = sampled_desc_valid && sampled_desc_ready;
    bit ret_done = sampled_ret_valid && sampled_ret_ready;
    bit tex_done = sampled_tex_valid && sampled_tex_ready;
    beat_t beat;
    bit repeats;

    // Outputs mean nothing until the first reset has acted
    if (edge_number <= RESET_EDGE) begin
      hold_pending = 0;
      tex_done = 0;
    end

    // Core reset windows
    if (core_ready_low(edge_number)) begin
      if (desc_done)
        fail("descriptor accepted while the core domain is in reset");
      if (ret_done)
        fail("return beat accepted while the core domain is in reset");
      desc_done = 0;
      ret_done = 0;
    end
    if (core_ready_low(edge_number) && sampled_tex_valid) begin
      fail("tex_valid high while the core domain is in reset");
      tex_done = 0;
    end

    // Output held while stalled
    if (hold_pending && edge_number > RESET_EDGE && edge_number != core_fall + RESET_EDGE) begin
      if (!sampled_tex_valid)
        fail("tex_valid fell without a transfer");
      else if (sampled_tex_data !== hold_data || sampled_tex_slot !== hold_slot)
        fail($sformatf("quad changed while stalled: slot %0d became %0d:%s", hold_slot, sampled_tex_slot,
                       quad_difference(hold_data, sampled_tex_data)));
    end
    hold_pending = sampled_tex_valid && !sampled_tex_ready && edge_number > RESET_EDGE;
    hold_data = sampled_tex_data;
    hold_slot = sampled_tex_slot;
    if (!sampled_tex_ready)
      last_tex_ready_low = edge_number;

    if (timeout_value != 0) begin
      timeout_last_value = timeout_value;
      timeout_last_edge = edge_number;
    end

    // Transfers, the filter's first
    if (tex_done) begin
      take_quad(sampled_tex_data, sampled_tex_slot);
      last_activity_edge = edge_number;
    end
    if (sampled_tex_valid && !sampled_tex_ready && edge_number > RESET_EDGE)
      count_exact(STALLS);
    if (desc_done) begin
      accept_desc(desc_current);
      desc_offered = 0;
      last_activity_edge = edge_number;
    end
    if (sampled_ret_valid && !sampled_ret_ready)
      beats_refused++;
    if (ret_done) begin
      beat = beat_current;
      if (beat.tag >= 0)
        beat_accept_edge[beat.tag] = edge_number;
      if (beat.mask[0])
        take_half(int'(beat.slot[6:0]), int'(beat.block[1:0]), beat.data[127:0], 1'b0);
      repeats = beat.mask[0] && beat.slot[6:0] == beat.slot[13:7] && beat.block[1:0] == beat.block[3:2];
      if (beat.mask[1])
        take_half(int'(beat.slot[13:7]), int'(beat.block[3:2]), beat.data[255:128], repeats);
      beat_offered = 0;
      last_activity_edge = edge_number;
      if (beat.tag >= 0 && beat.tag == stall_trigger_tag) begin
        stall_from = edge_number + stall_offset;
        stall_to = stall_from + stall_length - 1;
        stall_trigger_tag = -1;
      end
    end

    // The logic behind the core ports resets on this edge
    if (edge_number == core_fall + RESET_EDGE) begin
      reset_core_model();
      hold_pending = 0;
    end

    drive_core();
  endfunction

  function automatic void drive_core();
    bit held = core_held(edge_number);
    beat_t beat;

    // Descriptors
    if (held) begin
      desc_valid = core_probe;
      desc_data = {$urandom, $urandom};
      desc_offered = 0;
    end else if (!desc_offered) begin
      if (auto_traffic && desc_queue.size() < 2)
        desc_queue.push_back(auto_item());
      if (desc_queue.size() > 0 && !chance(desc_gap_percent)
          && (desc_queue[0].wait_tag < 0 || (beat_accept_edge.exists(desc_queue[0].wait_tag)
                                             && beat_accept_edge[desc_queue[0].wait_tag] <= edge_number))) begin
        desc_current = desc_queue.pop_front();
        desc_offered = 1;
      end
      desc_valid = desc_offered;
      desc_data = desc_offered ? desc_current.desc : {$urandom, $urandom};
      if (auto_traffic && desc_offered && chance(auto_free_slot_percent)) begin
        pool.push_back('{request: -1, block: random_below(4), data: random_block(), not_before: edge_number + 1});
      end
    end

    // Returns
    if (held) begin
      ret_valid = core_probe;
      ret_mask = core_probe ? 2'(1 + random_below(3)) : 2'd0;
      ret_slot = 14'($urandom);
      ret_block = 4'($urandom);
      ret_data = {8{$urandom}};
      beat_offered = 0;
    end else if (!beat_offered) begin
      if (beat_queue.size() > 0 && beat_ready_to_go(beat_queue[0])) begin
        beat_current = resolve_beat(beat_queue.pop_front());
        beat_offered = 1;
      end else if (ret_mode != RET_OFF && chance(ret_empty_percent)) begin
        beat_current = '{mask: 2'b00, request0: -1, request1: -1, slot: 14'($urandom), block: 4'($urandom),
                         data: {8{$urandom}}, not_before: 0, tag: -1};
        beat_offered = 1;
      end else if (ret_mode != RET_OFF && !chance(ret_gap_percent)) begin
        if (beat_from_pool(beat)) begin
          beat_current = beat;
          beat_offered = 1;
        end
      end
      ret_valid = beat_offered;
      ret_mask = beat_offered ? beat_current.mask : 2'd0;
      ret_slot = beat_offered ? beat_current.slot : 14'($urandom);
      ret_block = beat_offered ? beat_current.block : 4'($urandom);
      ret_data = beat_offered ? beat_current.data : {8{$urandom}};
      if (beat_offered) begin
        if (!beat_current.mask[0]) begin
          ret_slot[6:0] = 7'($urandom);
          ret_data[127:0] = {4{$urandom}};
        end
        if (!beat_current.mask[1]) begin
          ret_slot[13:7] = 7'($urandom);
          ret_data[255:128] = {4{$urandom}};
        end
      end
    end

    // Filter
    if (held)
      tex_ready = 1'b1;
    else if (edge_number + 1 >= stall_from && edge_number + 1 <= stall_to)
      tex_ready = 1'b0;
    else if (tex_pattern.size() > 0)
      tex_ready = tex_pattern.pop_front();
    else if (tex_mode == READY_RANDOM)
      tex_ready = chance(tex_ready_percent);
    else
      tex_ready = 1'b1;
  endfunction

  // AXI handshakes of one axi_clk edge
  function automatic void process_axi_edge();
    bit in_reset = axi_ready_low(axi_edge_number);
    axi_aw_done = sampled_awvalid && sampled_awready;
    axi_w_done = sampled_wvalid && sampled_wready;
    axi_ar_done = sampled_arvalid && sampled_arready;
    axi_b_done = sampled_bvalid && sampled_bready;
    axi_r_done = sampled_rvalid && sampled_rready;
    axi_b_resp = sampled_bresp;
    axi_r_data = sampled_rdata;
    axi_r_resp = sampled_rresp;
    if (axi_edge_number <= RESET_EDGE) begin
      axi_b_done = 0;
      axi_r_done = 0;
      sampled_bvalid = 0;
      sampled_rvalid = 0;
    end

    if (in_reset) begin
      if (axi_aw_done || axi_w_done || axi_ar_done)
        fail($sformatf("AXI handshake while the AXI domain is in reset (aw %0d w %0d ar %0d)", axi_aw_done, axi_w_done,
                       axi_ar_done));
      axi_aw_done = 0;
      axi_w_done = 0;
      axi_ar_done = 0;
    end
    if (axi_valid_low(axi_edge_number)) begin
      if (sampled_bvalid || sampled_rvalid)
        fail($sformatf("AXI bvalid %0d rvalid %0d while the AXI domain is in reset", sampled_bvalid, sampled_rvalid));
      axi_b_done = 0;
      axi_r_done = 0;
    end

    // Responses held until taken
    if (axi_edge_number != axi_fall + RESET_EDGE) begin
      if (axi_hold_b && (!sampled_bvalid || sampled_bresp !== axi_held_bresp))
        fail("AXI B response changed before bready");
      if (axi_hold_r && (!sampled_rvalid || sampled_rdata !== axi_held_rdata || sampled_rresp !== axi_held_rresp))
        fail("AXI R response changed before rready");
    end
    axi_hold_b = sampled_bvalid && !sampled_bready;
    axi_hold_r = sampled_rvalid && !sampled_rready;
    axi_held_bresp = sampled_bresp;
    axi_held_rdata = sampled_rdata;
    axi_held_rresp = sampled_rresp;

    // One write and one read at a time. No address or data is taken while a write waits for its other half or its
    // B response, and no read address while a read waits for its R response.
    if ((axi_aw_done && (axi_writes_open - int'(axi_b_done) > 0 || axi_pending_aw > 0))
        || (axi_w_done && (axi_writes_open - int'(axi_b_done) > 0 || axi_pending_w > 0)))
      fail($sformatf("AXI write address %0d or data %0d taken while another write is open", axi_aw_done, axi_w_done));
    if (axi_ar_done && axi_reads_open - int'(axi_r_done) > 0)
      fail("AXI read address taken while another read waits for its response");

    // Responses only for requests
    axi_pending_aw += int'(axi_aw_done);
    axi_pending_w += int'(axi_w_done);
    if (axi_pending_aw > 0 && axi_pending_w > 0) begin
      axi_pending_aw--;
      axi_pending_w--;
      axi_writes_open++;
      axi_write_accept_edge = edge_number;
    end
    if (axi_ar_done) begin
      axi_reads_open++;
      axi_read_accept_edge = edge_number;
    end
    if (axi_b_done) begin
      if (axi_writes_open == 0)
        fail("AXI B response with no write open");
      else
        axi_writes_open--;
    end
    if (axi_r_done) begin
      if (axi_reads_open == 0)
        fail("AXI R response with no read open");
      else
        axi_reads_open--;
    end

    // The AXI logic resets on this edge
    if (axi_edge_number == axi_fall + RESET_EDGE) begin
      axi_writes_open = 0;
      axi_reads_open = 0;
      axi_pending_aw = 0;
      axi_pending_w = 0;
      axi_hold_b = 0;
      axi_hold_r = 0;
      timeout_value = '0;
    end

    // The master is reset with the AXI domain and probes the readies meanwhile
    if (axi_edge_number >= axi_fall + RESET_EDGE - 1 && (axi_rise < axi_fall || axi_edge_number <= axi_rise + 2)) begin
      axi_abort = 1;
      s_axi_awvalid = axi_probe;
      s_axi_wvalid = axi_probe;
      s_axi_arvalid = axi_probe;
      s_axi_awaddr = 12'($urandom);
      s_axi_araddr = 12'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_bready = axi_probe;
      s_axi_rready = axi_probe;
    end else if (axi_edge_number == axi_rise + 3) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
  endfunction

  task automatic take_samples();
    sampled_desc_valid = desc_valid;
    sampled_desc_ready = desc_ready;
    sampled_ret_valid = ret_valid;
    sampled_ret_ready = ret_ready;
    sampled_tex_valid = tex_valid;
    sampled_tex_ready = tex_ready;
    sampled_tex_data = tex_data;
    sampled_tex_slot = tex_slot;
    sampled_awvalid = s_axi_awvalid;
    sampled_awready = s_axi_awready;
    sampled_wvalid = s_axi_wvalid;
    sampled_wready = s_axi_wready;
    sampled_bvalid = s_axi_bvalid;
    sampled_bready = s_axi_bready;
    sampled_bresp = s_axi_bresp;
    sampled_arvalid = s_axi_arvalid;
    sampled_arready = s_axi_arready;
    sampled_rvalid = s_axi_rvalid;
    sampled_rready = s_axi_rready;
    sampled_rdata = s_axi_rdata;
    sampled_rresp = s_axi_rresp;
    if (sampled_bvalid && !previous_sampled_bvalid)
      bvalid_rise_edge = edge_number;
    previous_sampled_bvalid = sampled_bvalid;
  endtask

  task automatic clock_generator();
    forever begin
      #(low_ns);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic cycle_loop();
    forever begin
      @(posedge clk);
      edge_number++;
      #(drive_ns);
      axi_edge = axi_clk;
      if (axi_edge)
        axi_edge_number++;
      process_edge();
      if (axi_edge)
        process_axi_edge();
      if (failures > 0)
        finish_run();
      if (edge_number > edge_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", edge_limit));
        finish_run();
      end
      if (outstanding() > 0 && edge_number - last_activity_edge > 4000) begin
        fail($sformatf("watchdog: no transfer for 4000 cycles with %0d quads outstanding (next slot %0d)", outstanding(),
                       requests[next_quad].slot));
        finish_run();
      end
      -> cycle_done;
      if (axi_edge)
        -> axi_done;
      #(sample_ns - drive_ns);
      take_samples();
    end
  endtask

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_axi_cycles(input int count);
    repeat (count) @(axi_done);
  endtask

  function automatic bit traffic_idle();
    return desc_queue.size() == 0 && !desc_offered && pool.size() == 0 && beat_queue.size() == 0 && !beat_offered
           && outstanding() == 0 && !sampled_tex_valid;
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    auto_traffic = 0;
    while (!traffic_idle()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d quads, %0d pool blocks and %0d beats still open after %0d cycles", outstanding(),
                       pool.size(), beat_queue.size(), limit));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                           input int gap, input int bready_delay, output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    int held = 0;
    response = 2'b11;
    axi_write_completed = 0;
    @(axi_done);
    if (axi_abort)
      return;
    if (order != DATA_FIRST) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != ADDRESS_FIRST) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    while (!(address_done && data_done)) begin
      @(axi_done);
      if (axi_abort)
        return;
      if (axi_aw_done) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'($urandom);
      end
      if (axi_w_done) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
      end
      if (order == ADDRESS_FIRST && address_done && !data_done && !s_axi_wvalid) begin
        if (gap > 0)
          gap--;
        else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
        end
      end
      if (order == DATA_FIRST && data_done && !address_done && !s_axi_awvalid) begin
        if (gap > 0)
          gap--;
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = address;
        end
      end
      if (++waited > 200) begin
        fail($sformatf("AXI write to %03h not accepted (address %0d data %0d)", address, address_done, data_done));
        return;
      end
    end
    waited = 0;
    s_axi_bready = (bready_delay == 0);
    forever begin
      if (!s_axi_bready && sampled_bvalid) begin
        held++;
        if (held >= bready_delay)
          s_axi_bready = 1'b1;
      end
      @(axi_done);
      if (axi_abort)
        return;
      if (axi_b_done)
        break;
      if (++waited > 200) begin
        fail($sformatf("AXI write to %03h has no B response", address));
        return;
      end
    end
    s_axi_bready = 1'b0;
    response = axi_b_resp;
    axi_write_completed = 1;
  endtask

  task automatic axi_read(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                          output logic [1:0] response);
    int waited = 0;
    int held = 0;
    data = '0;
    response = 2'b11;
    axi_read_completed = 0;
    @(axi_done);
    if (axi_abort)
      return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      @(axi_done);
      if (axi_abort)
        return;
      if (axi_ar_done)
        break;
      if (++waited > 200) begin
        fail($sformatf("AXI read of %03h not accepted", address));
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    waited = 0;
    s_axi_rready = (rready_delay == 0);
    forever begin
      if (!s_axi_rready && sampled_rvalid) begin
        held++;
        if (held >= rready_delay)
          s_axi_rready = 1'b1;
      end
      @(axi_done);
      if (axi_abort)
        return;
      if (axi_r_done)
        break;
      if (++waited > 200) begin
        fail($sformatf("AXI read of %03h has no R response", address));
        return;
      end
    end
    s_axi_rready = 1'b0;
    data = axi_r_data;
    response = axi_r_resp;
    axi_read_completed = 1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, TOGETHER, 0, 0, response);
    if (response !== OKAY)
      fail($sformatf("AXI write to %03h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 0, data, response);
    if (response !== OKAY)
      fail($sformatf("AXI read of %03h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic set_timeout(input logic [15:0] value);
    write_register(ADDRESS_TIMEOUT, {16'd0, value});
    wait_cycles(3);
    timeout_value = value;
    expect_register(ADDRESS_TIMEOUT, {16'd0, value}, "TIMEOUT");
  endtask

  function automatic string counter_name(input int counter);
    case (counter)
      ERR_SLOT: return "ERR_SLOT";
      ERR_MASK: return "ERR_MASK";
      ERR_REPEAT: return "ERR_REPEAT";
      ERR_FORMAT: return "ERR_FORMAT";
      ERR_RESERVED: return "ERR_RESERVED";
      TIMEOUTS: return "TIMEOUTS";
      QUADS: return "QUADS";
      BLOCKS: return "BLOCKS";
      default: return "STALLS";
    endcase
  endfunction

  // Every counter against the scoreboard, with traffic idle
  task automatic check_counters(input string where);
    logic [31:0] value[COUNTERS];
    longint sum;
    for (int c = 0; c < COUNTERS; c++) begin
      read_register(ADDRESS_COUNTERS + 12'(4*c), value[c]);
      if (longint'(value[c]) < counter_low[c] || longint'(value[c]) > counter_high[c]) begin
        if (counter_low[c] == counter_high[c])
          fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(c), value[c], counter_low[c]));
        else
          fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, counter_name(c), value[c], counter_low[c],
                         counter_high[c]));
      end
    end
    sum = longint'(value[ERR_SLOT]) + longint'(value[ERR_MASK]) + longint'(value[ERR_REPEAT]) + longint'(value[BLOCKS]);
    if (halves_sum_valid && sum != halves_since_clear)
      fail($sformatf("%s: ERR_SLOT, ERR_MASK, ERR_REPEAT and BLOCKS add up to %0d for %0d blocks returned", where, sum,
                     halves_since_clear));
  endtask

  task automatic check_status_idle(input string where);
    expect_register(ADDRESS_STATUS, {17'd0, 7'(next_slot()), 8'd0}, where);
  endtask

  task automatic clear_counters();
    for (int c = 0; c < COUNTERS; c++)
      write_register(ADDRESS_COUNTERS + 12'(4*c), $urandom);
    clear_all_expected();
    for (int c = 0; c < COUNTERS; c++)
      expect_register(ADDRESS_COUNTERS + 12'(4*c), 32'd0, {counter_name(c), " after its clear"});
  endtask

  // Resets
  task automatic start_run();
    reset_core_model();
    wait_cycles(6);
    rst_n = 1'b1;
    core_rise = edge_number;
    axi_rst_n = 1'b1;
    axi_rise = axi_edge_number;
    wait_cycles(6);
    axi_abort = 0;
  endtask

  function automatic void push_beat(input int request0, input int block0, input logic [127:0] data0, input int request1,
                                    input int block1, input logic [127:0] data1, input longint not_before, input int tag);
    beat_t beat;
    beat.mask = {request1 != -2, request0 != -2};
    beat.request0 = request0;
    beat.request1 = request1;
    beat.slot = '0;
    beat.block = {2'(block1), 2'(block0)};
    beat.data = {data1, data0};
    beat.not_before = not_before;
    beat.tag = tag;
    beat_queue.push_back(beat);
  endfunction

  // Beat to a slot named outright (request -1)
  function automatic void push_slot_beat(input logic [1:0] mask, input int slot0, input int block0, input int slot1,
                                         input int block1, input int tag);
    beat_t beat;
    beat.mask = mask;
    beat.request0 = -1;
    beat.request1 = -1;
    beat.slot = {7'(slot1), 7'(slot0)};
    beat.block = {2'(block1), 2'(block0)};
    beat.data = {random_block(), random_block()};
    beat.not_before = 0;
    beat.tag = tag;
    beat_queue.push_back(beat);
  endfunction

  task automatic wait_beat(input int tag, input int limit);
    int waited = 0;
    while (!beat_accept_edge.exists(tag)) begin
      @(cycle_done);
      if (++waited > limit) begin
        fail($sformatf("beat %0d not accepted within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_requests(input int count, input int limit);
    int waited = 0;
    while (requests.size() < count) begin
      @(cycle_done);
      if (++waited > limit) begin
        fail($sformatf("only %0d of %0d descriptors accepted within %0d cycles", requests.size(), count, limit));
        return;
      end
    end
  endtask

  function automatic void send_items(input desc_item_t items[$]);
    foreach (items[i])
      desc_queue.push_back(items[i]);
  endfunction

  `include "bismite_tdr_tests.svh"

  task automatic finish_run();
    if (latency_samples > 0) begin
      $display("latency measured on %0d quads", latency_samples);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("FIGURE cycles %0d", edge_number);
    if (failures > 0)
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // A run takes one test or several, separated by commas
  task automatic run_test();
    string names[$];
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    start_run();
    foreach (names[i])
      case (names[i])
        "workload": test_workload();
        "bank_pattern": test_bank_pattern();
        "stalls": test_stalls();
        "errors": test_errors();
        "late_block": test_late_block();
        "bad_blocks": test_bad_blocks();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "scan_reset": test_scan_reset();
        "axi": test_axi();
        "vectors": test_vectors();
        "random": test_random();
        default: fail($sformatf("unknown test '%s'", names[i]));
      endcase
    drain(5000);
    check_counters("end of run");
    check_status_idle("STATUS at the end of the run");
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    void'($urandom(seed));
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    drive_ns = period_ns * 0.2;
    sample_ns = period_ns * 0.85;
    reset_core_model();
    fork
      clock_generator();
      cycle_loop();
      run_test();
    join_none
  end

endmodule
