// Two-port 128x64 macro with registered pins, read register and input observation flop
module tdr_sram_2p_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        capture,
  output logic [63:0] read_data
);

  logic        write_enable_pin;
  logic [6:0]  write_address_pin;
  logic [63:0] write_data_pin;
  logic        read_enable_pin;
  logic [6:0]  read_address_pin;
  logic [63:0] macro_read_data;

  // Pin registers. These and the read register run on the ungated clock, because this
  // wrapper has no scan enable for a clock gate's test pin.
  always_ff @(posedge clk) begin
    write_enable_pin <= write_enable;
    write_address_pin <= write_address;
    write_data_pin <= write_data;
    read_enable_pin <= read_enable;
    read_address_pin <= read_address;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable_pin),
    .wen_in    (write_enable_pin),
    .raddr_in  (read_address_pin),
    .waddr_in  (write_address_pin),
    .wdata_in  (write_data_pin),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  // read register
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= macro_read_data;
    end
  end

  // Test point for the macro inputs, which the macro hides from scan. The XOR of every pin flop
  // lands in one scan flop, and keep stops synthesis from removing the unloaded flop.
  (* keep *) logic pin_parity;
  (* keep *) logic pin_observe;

  assign pin_parity = ^{write_enable_pin, write_address_pin, write_data_pin, read_enable_pin, read_address_pin};

  always_ff @(posedge clk) begin
    pin_observe <= pin_parity;
  end

endmodule
