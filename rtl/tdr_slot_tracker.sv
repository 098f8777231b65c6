// Slot tracker: per-slot state, in-order release, read replay and the head-slot timeout
//
// The open slots (awaiting blocks) run from the head to the newest descriptor, and each slot keeps
// its block mask and a received bit per block, set at the tag check. A received block has arrived
// once it has left the write queues, and the head slot is released in order when every block of
// its mask has arrived, or with zero texels when the timeout expires. The release loads the read
// address of all nine macros, a read that the stalled pipeline can't take is replayed, and a slot
// is freed only once its data is held in the read register.
module tdr_slot_tracker
  import tdr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // descriptor in the port register
  input  logic                       alloc_valid,
  input  logic [SLOT_BITS-1:0]       alloc_slot,
  input  logic [BANKS-1:0]           alloc_mask,

  // tag check of the beat in the ingress register
  input  logic [1:0]                 check_present,
  input  logic [2*SLOT_BITS-1:0]     check_slot,
  input  logic [2*SLOTS-1:0]         check_onehot,
  input  logic [3:0]                 check_block,
  output logic [1:0]                 check_open,
  output logic [1:0]                 check_in_mask,
  output logic [1:0]                 check_received,
  input  logic [1:0]                 receive,
  output logic [SLOT_BITS-1:0]       head,

  // a block of the head slot waits in a write queue
  input  logic                       head_queued,

  input  logic [15:0]                timeout_cycles,

  // staging reads
  input  logic                       advance,
  output logic                       read_enable,
  output logic [SLOT_BITS-1:0]       read_address,
  output logic                       capture,
  output logic                       free,

  // lane inputs beside the read register
  output logic                       lane_pass,
  output logic [1:0]                 lane_slot_low,
  output logic                       lane_zero,

  // lane stage C
  output logic                       stage_valid,
  output logic                       stage_pass,
  output logic [SLOT_BITS-1:0]       stage_slot,

  output logic                       count_timeout
);

  localparam bit TWO_PASSES = LANES < TEXELS;

  logic [SLOT_BITS:0]   open_count;
  logic [BANKS-1:0]     mask [SLOTS];
  logic [BANKS-1:0]     received [SLOTS];
  logic [SLOTS-1:0]     received_all;
  logic [SLOTS-1:0]     allocate;
  logic [SLOTS-1:0]     head_onehot;
  logic                 head_open;
  logic                 head_complete;
  logic                 head_in_ingress;
  logic [15:0]          timer;
  logic                 expired;
  logic                 release_ready;
  logic                 release_slot;

  // read records: read address register, macro output, replay entry, read register
  logic                 address_valid;
  logic [SLOT_BITS-1:0] address_slot;
  logic                 address_zero;
  logic                 macro_valid;
  logic [SLOT_BITS-1:0] macro_slot;
  logic                 macro_zero;
  logic                 replay_valid;
  logic [SLOT_BITS-1:0] replay_slot;
  logic                 replay_zero;
  logic                 held_valid;
  logic [SLOT_BITS-1:0] held_slot;
  logic                 held_zero;
  logic                 held_pass;
  logic                 take;
  logic                 lost;
  logic                 next_valid;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_zero;

  // lane stage records
  logic                 stage_a_valid;
  logic                 stage_a_pass;
  logic [SLOT_BITS-1:0] stage_a_slot;
  logic                 stage_b_valid;
  logic                 stage_b_pass;
  logic [SLOT_BITS-1:0] stage_b_slot;

  // allocation decoder
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocate[s] = alloc_valid && alloc_slot == SLOT_BITS'(s);
    end
  end

  // per-slot mask and received bits
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [BANKS-1:0] receive_set;
    logic             mask_clk;
    logic [BANKS-1:0] slot_mask;

    for (genvar b = 0; b < BANKS; b++) begin : g_block
      assign receive_set[b] = (check_onehot[s] & (check_block[1:0] == b) & receive[0])
                            | (check_onehot[SLOTS + s] & (check_block[3:2] == b) & receive[1]);
    end

    tdr_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (allocate[s]),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      slot_mask <= alloc_mask;
    end

    assign mask[s] = slot_mask;

    // A block of the descriptor in the port register may be checked in the same cycle, so its
    // received bit wins over the clear.
    always_ff @(posedge clk) begin
      if (allocate[s]) begin
        received[s] <= receive_set;
      end else begin
        received[s] <= received[s] | receive_set;
      end
    end

    assign received_all[s] = &(received[s] | ~mask[s]);
  end

  // Open slots. Descriptors are allocated and slots released in order, so the open slots are
  // the open_count slots from the head on.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end else if (alloc_valid && !release_slot) begin
      open_count <= open_count + 1'b1;
    end else if (!alloc_valid && release_slot) begin
      open_count <= open_count - 1'b1;
    end
  end

  // Tag check lookups. The descriptor in the port register is not in the slot state yet, so a
  // block of it is checked against the port register.
  for (genvar h = 0; h < 2; h++) begin : g_check
    logic [SLOT_BITS-1:0] age;
    logic [1:0]           block;
    logic                 hit;
    logic [BANKS-1:0]     slot_mask;
    logic [BANKS-1:0]     slot_received;

    assign age = check_slot[SLOT_BITS*h +: SLOT_BITS] - head;
    assign block = check_block[2*h +: 2];
    assign hit = alloc_valid & (alloc_slot == check_slot[SLOT_BITS*h +: SLOT_BITS]);

    always_comb begin
      slot_mask = '0;
      slot_received = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_mask = slot_mask | ({BANKS{check_onehot[SLOTS*h + s]}} & mask[s]);
        slot_received = slot_received | ({BANKS{check_onehot[SLOTS*h + s]}} & received[s]);
      end
    end

    assign check_open[h] = hit | ({1'b0, age} < open_count);
    assign check_in_mask[h] = (hit & alloc_mask[block]) | (~hit & slot_mask[block]);
    assign check_received[h] = ~hit & slot_received[block];
  end

  // head slot
  assign head_open = open_count != '0;
  assign head_complete = |(head_onehot & received_all) & ~head_queued;
  assign head_in_ingress = |(receive & {|(check_onehot[SLOTS +: SLOTS] & head_onehot),
                                        |(check_onehot[0 +: SLOTS] & head_onehot)});

  // Timeout. The release waits while a block of the head slot that has passed its check is not yet
  // stored, in the ingress register or queued for its bank, because it would otherwise be stored
  // after the release. A block that fails its check is dropped, so it holds nothing.
  assign expired = (timeout_cycles != 16'd0) && (timer >= timeout_cycles);

  always_ff @(posedge clk) begin
    if (rst || release_slot || !head_open || head_complete) begin
      timer <= '0;
    end else begin
      timer <= timer + {15'd0, timer != '1};
    end
  end

  // release
  assign release_ready = !lost && !replay_valid && !(TWO_PASSES && address_valid);
  assign release_slot = head_open && release_ready && (head_complete || (expired && !head_queued && !head_in_ingress));

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      head_onehot <= SLOTS'(1);
    end else if (release_slot) begin
      head <= head + 1'b1;
      head_onehot <= {head_onehot[SLOTS-2:0], head_onehot[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_timeout <= 1'b0;
    end else begin
      count_timeout <= release_slot & ~head_complete;
    end
  end

  // The read register takes the macro output when it is empty or its slot goes into the lanes
  // on this edge (the second pass with 8 lanes).
  assign take = !held_valid || (advance && (!TWO_PASSES || held_pass));
  assign capture = macro_valid & take;
  assign lost = macro_valid & ~take;
  assign free = capture;

  // Next read. A lost read goes again at once, and the read that was in the address register
  // behind it waits in the replay entry, so the slots reach the read register in order.
  always_comb begin
    if (lost) begin
      next_valid = 1'b1;
      next_slot = macro_slot;
      next_zero = macro_zero;
    end else if (replay_valid) begin
      next_valid = 1'b1;
      next_slot = replay_slot;
      next_zero = replay_zero;
    end else begin
      next_valid = release_slot;
      next_slot = head;
      next_zero = !head_complete;
    end
  end

  assign read_enable = next_valid;
  assign read_address = next_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      address_valid <= next_valid;
      macro_valid <= address_valid & ~lost;
      replay_valid <= address_valid & lost;
    end
  end

  always_ff @(posedge clk) begin
    address_slot <= next_slot;
    address_zero <= next_zero;
    macro_slot <= address_slot;
    macro_zero <= address_zero;
  end

  always_ff @(posedge clk) begin
    if (lost) begin
      replay_slot <= address_slot;
      replay_zero <= address_zero;
    end
  end

  // read register record
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= macro_valid;
    end
  end

  // With 8 lanes the read register holds its slot for a second pass on the next advancing edge.
  if (TWO_PASSES) begin : g_two_passes
    always_ff @(posedge clk) begin
      if (rst || take) begin
        held_pass <= 1'b0;
      end else if (advance) begin
        held_pass <= 1'b1;
      end
    end
  end else begin : g_one_pass
    assign held_pass = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_slot <= macro_slot;
      held_zero <= macro_zero;
    end
  end

  assign lane_pass = held_pass;
  assign lane_slot_low = held_slot[1:0];
  assign lane_zero = held_zero;

  // lane stage records
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_a_valid <= held_valid;
      stage_b_valid <= stage_a_valid;
      stage_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_a_pass <= held_pass;
      stage_a_slot <= held_slot;
      stage_b_pass <= stage_a_pass;
      stage_b_slot <= stage_a_slot;
      stage_pass <= stage_b_pass;
      stage_slot <= stage_b_slot;
    end
  end

  // slot and read order
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (open_count <= (SLOT_BITS + 1)'(SLOTS));
      assert (!(replay_valid && macro_valid));
    end
  end

endmodule
