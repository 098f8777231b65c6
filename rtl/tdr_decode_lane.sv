// Each decode lane of Bismite-TDR picks one texel of the quad from the four staged blocks and
// decodes it as ETC2 RGB, ETC2 RGB with punch-through alpha or ETC2 RGBA with EAC alpha. Stage A
// selects the block and extracts its color word and the texel's index bits, stage B decodes the
// mode and forms the base color, the modifier, the planar step and the alpha product, and stage C
// adds, clamps and packs. The three stages load together on every edge with advance high.
module tdr_decode_lane
  import tdr_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANE_COUNT = LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         pass,
  input  logic [511:0] banks,
  input  logic [63:0]  descriptor,
  input  logic [1:0]   slot_low,
  input  logic         zero,
  output logic [31:0]  texel
);

  // ETC2 modifiers by table and pixel index
  localparam logic signed [9:0] MODIFIERS [8][4] = '{
    '{2, 8, -2, -8},
    '{5, 17, -5, -17},
    '{9, 29, -9, -29},
    '{13, 42, -13, -42},
    '{18, 60, -18, -60},
    '{24, 80, -24, -80},
    '{33, 106, -33, -106},
    '{47, 183, -47, -183}
  };

  // T and H distances
  localparam logic signed [9:0] DISTANCES [8] = '{3, 6, 11, 16, 23, 32, 41, 64};

  // EAC modifier sizes by table and pixel index, negative for indices 0 to 3
  localparam logic [3:0] ALPHA_SIZES [16][8] = '{
    '{3, 6, 9, 15, 2, 5, 8, 14},
    '{3, 7, 10, 13, 2, 6, 9, 12},
    '{2, 5, 8, 13, 1, 4, 7, 12},
    '{2, 4, 6, 13, 1, 3, 5, 12},
    '{3, 6, 8, 12, 2, 5, 7, 11},
    '{3, 7, 9, 11, 2, 6, 8, 10},
    '{4, 7, 8, 11, 3, 6, 7, 10},
    '{3, 5, 8, 11, 2, 4, 7, 10},
    '{2, 6, 8, 10, 1, 5, 7, 9},
    '{2, 5, 8, 10, 1, 4, 7, 9},
    '{2, 4, 8, 10, 1, 3, 7, 9},
    '{2, 5, 7, 10, 1, 4, 6, 9},
    '{3, 4, 7, 10, 2, 3, 6, 9},
    '{1, 2, 3, 10, 0, 1, 2, 9},
    '{4, 6, 8, 9, 3, 5, 7, 8},
    '{3, 5, 7, 9, 2, 4, 6, 8}
  };

  localparam logic [1:0] FORMAT_PUNCH = 2'd1;
  localparam logic [1:0] FORMAT_RGBA = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  function automatic logic [63:0] word_from_memory(input logic [63:0] memory_bytes);
    for (int k = 0; k < 8; k++) begin
      word_from_memory[8 * (7 - k) +: 8] = memory_bytes[8 * k +: 8];
    end
  endfunction

  function automatic logic [7:0] extend4(input logic [3:0] value);
    return {value, value};
  endfunction

  function automatic logic [7:0] extend5(input logic [4:0] value);
    return {value, value[4:2]};
  endfunction

  function automatic logic [7:0] extend6(input logic [5:0] value);
    return {value, value[5:4]};
  endfunction

  function automatic logic [7:0] extend7(input logic [6:0] value);
    return {value, value[6]};
  endfunction

  function automatic logic [7:0] clamp(input logic signed [10:0] value);
    if (value[10]) begin
      return 8'd0;
    end
    if (value[9:8] != 2'd0) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // Stage clock
  logic stage_clk;

  tdr_clock_gate u_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // Texel position
  logic [3:0]  texel_index;
  logic [11:0] offsets;
  logic [2:0]  offset_x;
  logic [2:0]  offset_y;
  logic [2:0]  window_x;
  logic [2:0]  window_y;
  logic [1:0]  block;
  logic [1:0]  bank;
  logic [1:0]  column;
  logic [1:0]  row;
  logic [3:0]  position;

  always_comb begin
    texel_index = 4'(LANE);
    if (LANE_COUNT == 8) begin
      texel_index[3] = pass;
    end
  end

  assign offsets = descriptor[12 + 12 * texel_index[3:2] +: 12];
  assign offset_x = texel_index[0] ? offsets[5:3] : offsets[2:0];
  assign offset_y = texel_index[1] ? offsets[11:9] : offsets[8:6];
  assign window_x = descriptor[8:6] + offset_x;
  assign window_y = descriptor[11:9] + offset_y;
  assign block = {window_y[2], window_x[2]};
  assign bank = block + slot_low;
  assign column = window_x[1:0];
  assign row = window_y[1:0];

  // ETC2 numbers the pixels down each column first.
  assign position = {column, row};

  // Block words
  logic [1:0]   format;
  logic [127:0] block_bytes;
  logic [63:0]  alpha_word;
  logic [63:0]  color_word;

  assign format = descriptor[1:0];
  always_comb begin
    block_bytes = '0;
    for (int k = 0; k < 4; k++) begin
      block_bytes = block_bytes | ({128{bank == 2'(k)}} & banks[128 * k +: 128]);
    end
  end
  assign alpha_word = word_from_memory(block_bytes[63:0]);
  assign color_word = format == FORMAT_RGBA ? word_from_memory(block_bytes[127:64]) : alpha_word;

  // Index bits of every pixel
  logic [1:0] color_indices [16];
  logic [2:0] alpha_indices [16];

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      color_indices[pixel] = {color_word[16 + pixel], color_word[pixel]};
      alpha_indices[pixel] = alpha_word[45 - 3 * pixel +: 3];
    end
  end

  // Stage A
  logic        a_clear;
  logic        a_punch;
  logic [63:0] a_color_word;
  logic [1:0]  a_color_index;
  logic [1:0]  a_column;
  logic [1:0]  a_row;
  logic [7:0]  a_alpha_base;
  logic [3:0]  a_alpha_multiplier;
  logic [3:0]  a_alpha_table;
  logic [2:0]  a_alpha_index;

  always_ff @(posedge stage_clk) begin
    a_clear <= zero || !descriptor[2 + block] || format == FORMAT_RESERVED;
    a_punch <= format == FORMAT_PUNCH;
    a_color_word <= color_word;
    a_color_index <= color_indices[position];
    a_column <= column;
    a_row <= row;
  end

  // Without an EAC word the alpha is 255 plus a zero product.
  always_ff @(posedge stage_clk) begin
    a_alpha_base <= format == FORMAT_RGBA ? alpha_word[63:56] : 8'd255;
    a_alpha_multiplier <= format == FORMAT_RGBA ? alpha_word[55:52] : 4'd0;
    a_alpha_table <= alpha_word[51:48];
    a_alpha_index <= alpha_indices[position];
  end

  // Mode
  logic [63:0] word;
  logic [5:0]  red_sum;
  logic [5:0]  green_sum;
  logic [5:0]  blue_sum;
  logic        individual;
  logic        differential;
  logic        t_mode;
  logic        h_mode;
  logic        planar;
  logic        opaque;

  assign word = a_color_word;
  assign red_sum = {1'b0, word[63:59]} + {{3{word[58]}}, word[58:56]};
  assign green_sum = {1'b0, word[55:51]} + {{3{word[50]}}, word[50:48]};
  assign blue_sum = {1'b0, word[47:43]} + {{3{word[42]}}, word[42:40]};

  // Punch-through has no individual mode and takes bit 33 as its opaque bit.
  assign individual = !a_punch && !word[33];
  assign t_mode = !individual && red_sum[5];
  assign h_mode = !individual && !red_sum[5] && green_sum[5];
  assign planar = !individual && !red_sum[5] && !green_sum[5] && blue_sum[5];
  assign differential = !individual && !red_sum[5] && !green_sum[5] && !blue_sum[5];
  assign opaque = !a_punch || word[33];

  // Subblock and paint colors
  // Individual, T and H blocks store four bits a channel and differential blocks five.
  logic        second_subblock;
  logic [2:0]  subblock_table;
  logic [11:0] t_first;
  logic [11:0] t_second;
  logic [11:0] h_first;
  logic [11:0] h_second;
  logic        h_ordering;
  logic [11:0] short_color;
  logic [14:0] long_color;

  assign second_subblock = word[32] ? a_row[1] : a_column[1];
  assign subblock_table = second_subblock ? word[36:34] : word[39:37];
  assign t_first = {word[60:59], word[57:56], word[55:52], word[51:48]};
  assign t_second = word[47:36];
  assign h_first = {word[62:59], word[58:56], word[52], word[51], word[49:47]};
  assign h_second = word[46:35];
  assign h_ordering = h_first >= h_second;

  // T paint color 0 and H paint colors 0 and 1 start from the first base color.
  always_comb begin
    if (individual) begin
      short_color = second_subblock ? {word[59:56], word[51:48], word[43:40]}
                                    : {word[63:60], word[55:52], word[47:44]};
    end else if (t_mode) begin
      short_color = a_color_index == 2'd0 ? t_first : t_second;
    end else begin
      short_color = a_color_index[1] ? h_second : h_first;
    end
    long_color = second_subblock ? {red_sum[4:0], green_sum[4:0], blue_sum[4:0]}
                                 : {word[63:59], word[55:51], word[47:43]};
  end

  // Base color, the origin color in planar mode
  logic [7:0] origin [3];
  logic [7:0] base_color [3];

  assign origin[0] = extend6(word[62:57]);
  assign origin[1] = extend7({word[56], word[54:49]});
  assign origin[2] = extend6({word[48], word[44:43], word[41:39]});

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      if (differential) begin
        base_color[channel] = extend5(long_color[14 - 5 * channel -: 5]);
      end else if (planar) begin
        base_color[channel] = origin[channel];
      end else begin
        base_color[channel] = extend4(short_color[11 - 4 * channel -: 4]);
      end
    end
  end

  // Color modifier
  logic [2:0]        distance_index;
  logic signed [9:0] distance;
  logic              distance_negative;
  logic signed [9:0] modifier;

  assign distance_index = t_mode ? {word[35:34], word[32]} : {word[34], word[32], h_ordering};
  assign distance = DISTANCES[distance_index];
  assign distance_negative = t_mode ? a_color_index[1] : a_color_index[0];

  // T paint colors 0 and 2 are the base colors themselves, and punch-through without the opaque
  // bit drops the small modifiers.
  always_comb begin
    if (t_mode && !a_color_index[0]) begin
      modifier = 10'sd0;
    end else if (t_mode || h_mode) begin
      modifier = distance_negative ? -distance : distance;
    end else if (!opaque && !a_color_index[0]) begin
      modifier = 10'sd0;
    end else begin
      modifier = MODIFIERS[subblock_table][a_color_index];
    end
  end

  // Planar step
  // We split x (H - O) + y (V - O) by the bits of x and y into a low and a high half, each the sum
  // of at most two differences.
  logic [7:0]         horizontal [3];
  logic [7:0]         vertical [3];
  logic signed [9:0]  horizontal_change [3];
  logic signed [9:0]  vertical_change [3];
  logic signed [9:0]  low_step [3];
  logic signed [9:0]  high_step [3];
  logic signed [11:0] planar_sum [3];
  logic signed [9:0]  planar_step [3];

  assign horizontal[0] = extend6({word[38:34], word[32]});
  assign horizontal[1] = extend7(word[31:25]);
  assign horizontal[2] = extend6(word[24:19]);
  assign vertical[0] = extend6(word[18:13]);
  assign vertical[1] = extend7(word[12:6]);
  assign vertical[2] = extend6(word[5:0]);

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      horizontal_change[channel] = $signed({2'b0, horizontal[channel]})
                                   - $signed({2'b0, origin[channel]});
      vertical_change[channel] = $signed({2'b0, vertical[channel]})
                                 - $signed({2'b0, origin[channel]});
      low_step[channel] = (a_column[0] ? horizontal_change[channel] : 10'sd0)
                        + (a_row[0] ? vertical_change[channel] : 10'sd0);
      high_step[channel] = (a_column[1] ? horizontal_change[channel] : 10'sd0)
                         + (a_row[1] ? vertical_change[channel] : 10'sd0);
      planar_sum[channel] = 12'(low_step[channel]) + (12'(high_step[channel]) <<< 1) + 12'sd2;
      planar_step[channel] = planar_sum[channel][11:2];
    end
  end

  // Alpha product
  logic [3:0] alpha_size;
  logic [7:0] alpha_product;

  assign alpha_size = ALPHA_SIZES[a_alpha_table][a_alpha_index];
  assign alpha_product = alpha_size * a_alpha_multiplier;

  // Stage B
  logic              b_clear;
  logic [7:0]        b_base [3];
  logic signed [9:0] b_step [3];
  logic [7:0]        b_alpha_base;
  logic              b_alpha_negative;
  logic [7:0]        b_alpha_product;

  // Punch-through index 2 is transparent in every mode but planar.
  always_ff @(posedge stage_clk) begin
    b_clear <= a_clear || (!opaque && !planar && a_color_index == 2'd2);
    for (int channel = 0; channel < 3; channel++) begin
      b_base[channel] <= base_color[channel];
      b_step[channel] <= planar ? planar_step[channel] : modifier;
    end
    b_alpha_base <= a_alpha_base;
    b_alpha_negative <= !a_alpha_index[2];
    b_alpha_product <= alpha_product;
  end

  // Stage C
  logic signed [10:0] color_sum [3];
  logic signed [10:0] alpha_sum;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      color_sum[channel] = $signed({3'b0, b_base[channel]}) + 11'(b_step[channel]);
    end
    if (b_alpha_negative) begin
      alpha_sum = $signed({3'b0, b_alpha_base}) - $signed({3'b0, b_alpha_product});
    end else begin
      alpha_sum = $signed({3'b0, b_alpha_base}) + $signed({3'b0, b_alpha_product});
    end
  end

  always_ff @(posedge stage_clk) begin
    if (b_clear) begin
      texel <= 32'd0;
    end else begin
      texel <= {clamp(alpha_sum), clamp(color_sum[2]), clamp(color_sum[1]), clamp(color_sum[0])};
    end
  end

  // The lane holds only datapath registers, which need no reset.
  logic unused_reset;

  assign unused_reset = rst;

endmodule
