// Descriptor port register, slot allocation and slot occupancy
module tdr_desc_intake
  import tdr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       reset_pending,
  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic [DESCRIPTOR_BITS-1:0] desc_data,
  input  logic                       free,
  output logic                       alloc_valid,
  output logic [SLOT_BITS-1:0]       alloc_slot,
  output logic [DESCRIPTOR_BITS-1:0] alloc_descriptor,
  output logic [SLOT_BITS:0]         occupancy,
  output logic [SLOT_BITS-1:0]       oldest,
  output logic                       count_err_format,
  output logic                       count_err_reserved
);

  localparam logic [SLOT_BITS:0] ALL_SLOTS = (SLOT_BITS + 1)'(SLOTS);

  logic                 accept;
  logic                 full_next;
  logic [SLOT_BITS-1:0] tail;

  assign accept = desc_valid & desc_ready;

  // Port register. It loads on every edge, since a descriptor is used up in the cycle after it
  // is accepted, and only the valid bit needs the handshake.
  always_ff @(posedge clk) begin
    alloc_descriptor <= desc_data;
    alloc_slot <= tail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= accept;
    end
  end

  // allocation and free pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      oldest <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 1'b1;
      end
      if (free) begin
        oldest <= oldest + 1'b1;
      end
    end
  end

  // slots in use
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else if (accept && !free) begin
      occupancy <= occupancy + 1'b1;
    end else if (!accept && free) begin
      occupancy <= occupancy - 1'b1;
    end
  end

  assign full_next = !free && (occupancy == ALL_SLOTS || (occupancy == ALL_SLOTS - 1'b1 && accept));

  always_ff @(posedge clk) begin
    desc_ready <= !reset_pending && !full_next;
  end

  // descriptor errors
  assign count_err_format = alloc_valid & (alloc_descriptor[1:0] == 2'd3);
  assign count_err_reserved = alloc_valid & (alloc_descriptor[63:60] != 4'd0);

  // slot accounting
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (occupancy <= ALL_SLOTS);
      assert (!(free && occupancy == 0));
    end
  end

endmodule
