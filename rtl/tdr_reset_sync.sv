// Reset synchronizer of one clock domain
module tdr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_pending,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic reset_stage;

  // Nothing but the second stage may read the first, which can go metastable.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    second_stage <= first_stage;
    reset_stage <= second_stage;
  end

  // scan bypass
  assign reset_pending = scan_mode ? ~reset_n : second_stage;
  assign reset = scan_mode ? ~reset_n : reset_stage;

endmodule
