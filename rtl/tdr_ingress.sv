// Return port register, tag check, bank steering and the write queues of the staging banks
//
// A beat from the cache lands in the ingress register, and in the next cycle both halves are
// checked against the slot tracker and steered to bank (block + slot) mod 4. Each bank loads the
// block of the oldest slot, among its queued blocks and the new ones, into its write register,
// and the others wait in the bank's queue. ret_ready decides the beat two edges later, so it stays
// high only while every bank's queued blocks plus its blocks in the ingress register number at
// most the depth less one.
module tdr_ingress
  import tdr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          reset_pending,
  input  logic                          scan_en,

  // returns from the cache
  input  logic                          ret_valid,
  output logic                          ret_ready,
  input  logic [2*BLOCK_BITS-1:0]       ret_data,
  input  logic [1:0]                    ret_mask,
  input  logic [2*SLOT_BITS-1:0]        ret_slot,
  input  logic [3:0]                    ret_block,

  // tag check against the tracker
  output logic [1:0]                    check_present,
  output logic [2*SLOT_BITS-1:0]        check_slot,
  output logic [2*SLOTS-1:0]            check_onehot,
  output logic [3:0]                    check_block,
  input  logic [1:0]                    check_open,
  input  logic [1:0]                    check_in_mask,
  input  logic [1:0]                    check_received,
  output logic [1:0]                    receive,
  input  logic [SLOT_BITS-1:0]          head,

  // D side of the banks' write registers
  output logic [BANKS-1:0]              write_enable,
  output logic [BANKS*SLOT_BITS-1:0]    write_address,
  output logic [BANKS*BLOCK_BITS-1:0]   write_data,

  // a block of the head slot waits in a queue
  output logic                          head_queued,

  // event counts
  output logic [1:0]                    count_err_slot,
  output logic [1:0]                    count_err_mask,
  output logic [1:0]                    count_err_repeat,
  output logic [1:0]                    count_blocks
);

  function automatic int bits_for(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Ages count from the head, so a slot below the head has wrapped and is younger than every slot
  // from the head up. Comparing the slots and their wrap bits is shallower than two subtractions.
  function automatic logic not_younger(input logic [SLOT_BITS-1:0] first, input logic first_wrapped,
                                       input logic [SLOT_BITS-1:0] second, input logic second_wrapped);
    return (first_wrapped == second_wrapped) ? (first <= second) : second_wrapped;
  endfunction

  localparam int DEPTH = WRITE_QUEUE_DEPTH;
  localparam int COUNT_BITS = bits_for(DEPTH + 2);

  logic [1:0]                 present;
  logic [2*BLOCK_BITS-1:0]    beat_data;
  logic [2*SLOT_BITS-1:0]     beat_slot;
  logic [2*SLOTS-1:0]         beat_onehot;
  logic [3:0]                 beat_block;
  logic [SLOT_BITS-1:0]       half_slot [2];
  logic [BLOCK_BITS-1:0]      half_data [2];
  logic [1:0]                 half_bank [2];
  logic [1:0]                 half_wrapped;
  logic                       half0_first;
  logic [1:0]                 duplicate;
  logic [1:0]                 error_slot;
  logic [1:0]                 error_mask;
  logic [1:0]                 error_repeat;
  logic [1:0]                 good;
  logic [BANKS-1:0]           room;
  logic [BANKS-1:0]           head_waiting;

  // Ingress register. The tags and data load on every edge, since the beat is used up in the
  // cycle after it arrives, and only the present bits need the handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      present <= 2'b00;
    end else begin
      present <= ret_mask & {2{ret_valid & ret_ready}};
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ret_data;
    beat_slot <= ret_slot;
    beat_block <= ret_block;
  end

  // The slots also load decoded, so that the tracker's lookups read one-hot selects with a
  // small fanout each, instead of 7 slot bits with a thousand loads each.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      beat_onehot[s] <= ret_slot[0 +: SLOT_BITS] == SLOT_BITS'(s);
      beat_onehot[SLOTS + s] <= ret_slot[SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(s);
    end
  end

  assign check_present = present;
  assign check_slot = beat_slot;
  assign check_onehot = beat_onehot;
  assign check_block = beat_block;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_slot[h] = beat_slot[SLOT_BITS*h +: SLOT_BITS];
    assign half_data[h] = beat_data[BLOCK_BITS*h +: BLOCK_BITS];
    assign half_bank[h] = beat_block[2*h +: 2] + beat_slot[SLOT_BITS*h +: 2];
    assign half_wrapped[h] = half_slot[h] < head;
  end

  assign half0_first = not_younger(half_slot[0], half_wrapped[0], half_slot[1], half_wrapped[1]);

  // tag check, first failing rule decides
  assign duplicate[0] = 1'b0;
  assign duplicate[1] = present[0] & (half_slot[0] == half_slot[1]) & (beat_block[1:0] == beat_block[3:2]);

  assign error_slot = present & ~check_open;
  assign error_mask = present & check_open & ~check_in_mask;
  assign error_repeat = present & check_open & check_in_mask & (check_received | duplicate);
  assign good = present & check_open & check_in_mask & ~check_received & ~duplicate;
  assign receive = good;

  // event counts, one cycle after the check
  always_ff @(posedge clk) begin
    if (rst) begin
      count_err_slot <= 2'd0;
      count_err_mask <= 2'd0;
      count_err_repeat <= 2'd0;
      count_blocks <= 2'd0;
    end else begin
      count_err_slot <= error_slot[0] + error_slot[1];
      count_err_mask <= error_mask[0] + error_mask[1];
      count_err_repeat <= error_repeat[0] + error_repeat[1];
      count_blocks <= good[0] + good[1];
    end
  end

  // one write queue per bank
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [1:0]                 incoming;
    logic [DEPTH-1:0]           valid;
    logic [DEPTH-1:0]           valid_next;
    logic [SLOT_BITS-1:0]       entry_slot [DEPTH];
    logic [BLOCK_BITS-1:0]      entry_data [DEPTH];
    logic [DEPTH-1:0]           entry_wrapped;
    logic [1:0]                 entry_first [DEPTH];
    logic [DEPTH-1:0]           entry_older [DEPTH];
    logic [DEPTH-1:0]           order [DEPTH];
    logic [DEPTH-1:0]           free_first;
    logic [DEPTH-1:0]           free_second;
    logic [DEPTH-1:0]           target_first;
    logic [DEPTH-1:0]           target_second;
    logic [DEPTH-1:0]           fill_half0;
    logic [DEPTH-1:0]           fill_half1;
    logic [DEPTH-1:0]           fill;
    logic [DEPTH-1:0]           load_half0;
    logic [DEPTH-1:0]           load_half1;
    logic [DEPTH-1:0]           load;
    logic [DEPTH-1:0]           best;
    logic                       best_valid;
    logic [1:0]                 best_first;
    logic [SLOT_BITS-1:0]       best_slot;
    logic [BLOCK_BITS-1:0]      best_data;
    logic                       win_entry;
    logic [1:0]                 win_half;
    logic [1:0]                 candidate_half;
    logic [COUNT_BITS-1:0]      queued;
    logic [COUNT_BITS-1:0]      queued_next;
    logic [COUNT_BITS-1:0]      committed;

    assign incoming[0] = present[0] & (half_bank[0] == k);
    assign incoming[1] = present[1] & (half_bank[1] == k);

    // free entries
    always_comb begin
      free_first = '0;
      free_second = '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (!valid[j] && free_first == '0) begin
          free_first[j] = 1'b1;
        end else if (!valid[j] && free_second == '0) begin
          free_second[j] = 1'b1;
        end
      end
    end

    // A block that finds no free entry takes the entry of the oldest queued block, which then
    // leaves for the write register on the same edge. The ready rule lets the queued and the
    // incoming blocks exceed the depth by one only within the cycle, so this always holds.
    assign target_first = (free_first != '0) ? free_first : best;
    assign target_second = (free_second != '0) ? free_second : best;

    // An incoming block that doesn't win the bank fills an entry before its tag check is known,
    // and only the entry's valid bit waits for the check. That keeps the check off the clock
    // gates' enables, whose clock arrives about 200 ps ahead of the registers behind them.
    assign fill_half0 = candidate_half[0] ? target_first : '0;
    assign fill_half1 = candidate_half[1] ? (candidate_half[0] ? target_second : target_first) : '0;
    assign fill = fill_half0 | fill_half1;
    assign load_half0 = good[0] ? fill_half0 : '0;
    assign load_half1 = good[1] ? fill_half1 : '0;
    assign load = load_half0 | load_half1;

    // entries
    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      logic                  entry_clk;
      logic [SLOT_BITS-1:0]  slot;
      logic [BLOCK_BITS-1:0] data;

      tdr_clock_gate u_gate (
        .clk       (clk),
        .enable    (fill[j]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // The gate opens only with one of the two fills, so an AND-OR of the halves will do.
      always_ff @(posedge entry_clk) begin
        slot <= ({SLOT_BITS{fill_half0[j]}} & half_slot[0]) | ({SLOT_BITS{fill_half1[j]}} & half_slot[1]);
        data <= ({BLOCK_BITS{fill_half0[j]}} & half_data[0]) | ({BLOCK_BITS{fill_half1[j]}} & half_data[1]);
      end

      assign entry_slot[j] = slot;
      assign entry_data[j] = data;
      assign entry_wrapped[j] = entry_slot[j] < head;
      assign entry_first[j][0] = not_younger(entry_slot[j], entry_wrapped[j], half_slot[0], half_wrapped[0]);
      assign entry_first[j][1] = not_younger(entry_slot[j], entry_wrapped[j], half_slot[1], half_wrapped[1]);
    end

    // Age order of the entries. The head never passes a queued block's slot, so the order of
    // two entries found when the younger one loads stays right while both wait.
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          if (fill[i] && fill[j]) begin
            entry_older[i][j] <= fill_half0[i] ? half0_first : !half0_first;
          end else if (fill[j]) begin
            entry_older[i][j] <= entry_first[i][fill_half1[j]];
          end else if (fill[i]) begin
            entry_older[i][j] <= !entry_first[j][fill_half1[i]];
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (i < j) begin
            order[i][j] = entry_older[i][j];
          end else if (i > j) begin
            order[i][j] = !entry_older[j][i];
          end else begin
            order[i][j] = 1'b1;
          end
        end
      end
    end

    // oldest queued block
    always_comb begin
      for (int j = 0; j < DEPTH; j++) begin
        best[j] = valid[j];
        for (int i = 0; i < DEPTH; i++) begin
          if (i != j && valid[i] && !order[j][i]) begin
            best[j] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      best_slot = '0;
      best_data = '0;
      best_first = 2'b00;
      for (int j = 0; j < DEPTH; j++) begin
        best_slot = best_slot | ({SLOT_BITS{best[j]}} & entry_slot[j]);
        best_data = best_data | ({BLOCK_BITS{best[j]}} & entry_data[j]);
        best_first = best_first | ({2{best[j]}} & entry_first[j]);
      end
    end

    assign best_valid = |valid;

    // Oldest of the queue and the incoming blocks. The choice takes the incoming blocks before
    // their tag check, to keep the check off the select path, and a chosen block that fails the
    // check leaves the bank without a write in that cycle. A block of the head slot still never
    // waits: only a block of an open slot can be as old, and in its bank that is a repeat of it,
    // which loses the tie.
    assign win_entry = best_valid & (~incoming[0] | best_first[0]) & (~incoming[1] | best_first[1]);
    assign win_half[0] = incoming[0] & ~(best_valid & best_first[0]) & (~incoming[1] | half0_first);
    assign win_half[1] = incoming[1] & ~(best_valid & best_first[1]) & (~incoming[0] | ~half0_first);
    assign candidate_half = incoming & ~win_half;

    assign write_enable[k] = win_entry | (win_half[0] & good[0]) | (win_half[1] & good[1]);
    assign write_address[SLOT_BITS*k +: SLOT_BITS] = ({SLOT_BITS{win_entry}} & best_slot)
                                                   | ({SLOT_BITS{win_half[0]}} & half_slot[0])
                                                   | ({SLOT_BITS{win_half[1]}} & half_slot[1]);
    assign write_data[BLOCK_BITS*k +: BLOCK_BITS] = ({BLOCK_BITS{win_entry}} & best_data)
                                                  | ({BLOCK_BITS{win_half[0]}} & half_data[0])
                                                  | ({BLOCK_BITS{win_half[1]}} & half_data[1]);

    // entry valid bits
    assign valid_next = (valid & ~({DEPTH{win_entry}} & best)) | load;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= valid_next;
      end
    end

    // queued blocks, and the ready rule with this bank's blocks in the ingress register
    always_comb begin
      queued = '0;
      queued_next = '0;
      for (int j = 0; j < DEPTH; j++) begin
        queued = queued + valid[j];
        queued_next = queued_next + valid_next[j];
      end
    end

    assign committed = queued + incoming[0] + incoming[1];
    assign room[k] = committed <= COUNT_BITS'(DEPTH - 1);

    // queue overflow
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((fill & valid & ~({DEPTH{win_entry}} & best)) == '0);
        assert (queued_next <= COUNT_BITS'(DEPTH));
        assert ((win_entry + win_half[0] + win_half[1]) <= 1);
      end
    end

    // blocks of the head slot
    always_comb begin
      head_waiting[k] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (valid[j] && entry_slot[j] == head) begin
          head_waiting[k] = 1'b1;
        end
      end
    end
  end

  assign head_queued = |head_waiting;

  always_ff @(posedge clk) begin
    ret_ready <= !reset_pending && (&room);
  end

endmodule
