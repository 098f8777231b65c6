// Behavioural model of the fakeregfile_128x64 two-port macro, without timing
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read and a write of one address on one edge is illegal, so the read gives X there.
  // The outputs cannot hold, so an edge without a read gives X too.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && raddr_in == waddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // collision check, armed by idle pins
  int idle_edges = 0;

  always_ff @(posedge rclk) begin
    if (idle_edges < 4) begin
      if (ren_in === 1'b0 && wen_in === 1'b0) begin
        idle_edges <= idle_edges + 1;
      end else begin
        idle_edges <= 0;
      end
    end
  end

  // The flops that drive the pins hold power-up values until the core's reset acts, so we check
  // collisions only after four idle edges in a row, as a reset of the core gives.
  always_ff @(posedge rclk) begin
    if (idle_edges == 4) begin
      assert (!(ren_in && wen_in && raddr_in == waddr_in));
    end
  end

endmodule
