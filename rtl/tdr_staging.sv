// Staging memories: four banks of two macros, the descriptor macro and their read registers
module tdr_staging
  import tdr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // bank writes, D side of the write registers
  input  logic [BANKS-1:0]              write_enable,
  input  logic [BANKS*SLOT_BITS-1:0]    write_address,
  input  logic [BANKS*BLOCK_BITS-1:0]   write_data,

  // descriptor write
  input  logic                          descriptor_write,
  input  logic [SLOT_BITS-1:0]          descriptor_address,
  input  logic [DESCRIPTOR_BITS-1:0]    descriptor_data,

  // reads of all nine macros, D side of the read address registers
  input  logic                          read_enable,
  input  logic [SLOT_BITS-1:0]          read_address,
  input  logic                          capture,

  // read registers, bank k in [128k +: 128] with lo in the low half
  output logic [BANKS*BLOCK_BITS-1:0]   banks,
  output logic [DESCRIPTOR_BITS-1:0]    descriptor
);

  // Bank k's lo macro holds memory bytes 0 to 7 of its blocks and hi holds bytes 8 to 15.
  tdr_sram_2p_128x64 u_bank0_lo (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[63:0])
  );

  tdr_sram_2p_128x64 u_bank0_hi (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[127:64])
  );

  tdr_sram_2p_128x64 u_bank1_lo (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[13:7]),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[191:128])
  );

  tdr_sram_2p_128x64 u_bank1_hi (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[13:7]),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[255:192])
  );

  tdr_sram_2p_128x64 u_bank2_lo (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[20:14]),
    .write_data    (write_data[319:256]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[319:256])
  );

  tdr_sram_2p_128x64 u_bank2_hi (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[20:14]),
    .write_data    (write_data[383:320]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[383:320])
  );

  tdr_sram_2p_128x64 u_bank3_lo (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[27:21]),
    .write_data    (write_data[447:384]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[447:384])
  );

  tdr_sram_2p_128x64 u_bank3_hi (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[27:21]),
    .write_data    (write_data[511:448]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (banks[511:448])
  );

  tdr_sram_2p_128x64 u_desc (
    .clk           (clk),
    .write_enable  (descriptor_write),
    .write_address (descriptor_address),
    .write_data    (descriptor_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (descriptor)
  );

  // A read and a write of one macro address must never meet on one edge. Both D sides load on
  // the same edge, so we compare them here.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < BANKS; k++) begin
        assert (!(read_enable && write_enable[k] && read_address == write_address[SLOT_BITS*k +: SLOT_BITS]));
      end
      assert (!(read_enable && descriptor_write && read_address == descriptor_address));
    end
  end

endmodule
