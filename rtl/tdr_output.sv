// Texel port register with one skid entry, and the join of two passes when LANES is 8
//
// The port register offers a quad to the filter and holds it while tex_ready is low. A quad that
// leaves stage C while the port register is full and not transferring goes into the skid entry,
// and advance, which stalls the decode pipeline, is low exactly while the skid entry is full.
// tex_ready arrives late in the cycle, so it only reaches the clock gates of the two registers,
// the valid and advance flops and the two event counts.
module tdr_output
  import tdr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   reset_pending,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_pass,
  input  logic [32*LANES-1:0]    in_texels,
  input  logic [6:0]             in_slot,
  output logic                   advance,
  output logic                   tex_valid,
  input  logic                   tex_ready,
  output logic [511:0]           tex_data,
  output logic [6:0]             tex_slot,
  output logic                   count_quad,
  output logic                   count_stall
);

  logic         quad_arrives;
  logic [511:0] quad;
  logic         skid_full;
  logic         port_free;
  logic         port_load;
  logic         skid_load;
  logic         port_clk;
  logic         skid_clk;
  logic [511:0] skid_data;
  logic [6:0]   skid_slot;

  // join of passes
  generate
    if (LANES == 16) begin : g_one_pass
      assign quad_arrives = advance & in_valid;
      assign quad = in_texels;
    end else begin : g_two_passes
      logic         first_pass_load;
      logic         first_pass_clk;
      logic [255:0] first_pass;
      logic         first_pass_held;

      assign first_pass_load = advance & in_valid & ~in_pass;

      tdr_clock_gate u_first_pass_gate (
        .clk       (clk),
        .enable    (first_pass_load),
        .scan_en   (scan_en),
        .gated_clk (first_pass_clk)
      );

      always_ff @(posedge first_pass_clk) begin
        first_pass <= in_texels;
      end

      // Lane l gives texel l on pass 0 and texel l + 8 on pass 1.
      assign quad_arrives = advance & in_valid & in_pass;
      assign quad = {in_texels, first_pass};

      // pass order check
      always_ff @(posedge clk) begin
        if (rst) begin
          first_pass_held <= 1'b0;
        end else if (advance) begin
          first_pass_held <= in_valid & ~in_pass;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst && advance) begin
          assert ((in_valid && in_pass) || !first_pass_held);
          assert (!(in_valid && in_pass) || first_pass_held);
        end
      end
    end
  endgenerate

  assign skid_full = ~advance;
  assign port_free = ~tex_valid | tex_ready;

  // port register
  assign port_load = port_free & (skid_full | quad_arrives);

  tdr_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    tex_data <= skid_full ? skid_data : quad;
    tex_slot <= skid_full ? skid_slot : in_slot;
  end

  // tex_valid falls an edge ahead of the reset, so that no quad transfers on the edge that resets
  // the filter input
  always_ff @(posedge clk) begin
    if (rst || reset_pending) begin
      tex_valid <= 1'b0;
    end else begin
      tex_valid <= ~port_free | skid_full | quad_arrives;
    end
  end

  // skid entry
  assign skid_load = quad_arrives & ~port_free;

  tdr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= quad;
    skid_slot <= in_slot;
  end

  // Advance is the skid entry's empty flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
    end else if (skid_full) begin
      advance <= port_free;
    end else begin
      advance <= ~skid_load;
    end
  end

  // Both counts are combinational and refer to the coming edge.
  assign count_quad = tex_valid & tex_ready;
  assign count_stall = tex_valid & ~tex_ready;

endmodule
