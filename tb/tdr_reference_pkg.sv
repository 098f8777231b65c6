// Reference ETC2 and EAC decoder and texel selection for the testbench
package tdr_reference_pkg;

  localparam int FORMAT_RGB8 = 0;
  localparam int FORMAT_PUNCH = 1;
  localparam int FORMAT_RGBA8 = 2;
  localparam int FORMAT_RESERVED = 3;

  // Descriptor fields
  function automatic int desc_format(input logic [63:0] desc);
    return int'(desc[1:0]);
  endfunction

  function automatic logic [3:0] desc_mask(input logic [63:0] desc);
    return desc[5:2];
  endfunction

  function automatic int popcount4(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // Memory bytes 8w to 8w+7 of a block as one big-endian word
  function automatic logic [63:0] block_word(input logic [127:0] block, input int word);
    logic [63:0] value;
    for (int k = 0; k < 8; k++)
      value[63 - 8*k -: 8] = block[64*word + 8*k +: 8];
    return value;
  endfunction

  // The inverse, for building blocks from words
  function automatic logic [127:0] block_from_words(input logic [63:0] first, input logic [63:0] second);
    logic [127:0] block;
    for (int k = 0; k < 8; k++) begin
      block[8*k +: 8] = first[63 - 8*k -: 8];
      block[64 + 8*k +: 8] = second[63 - 8*k -: 8];
    end
    return block;
  endfunction

  function automatic int clamp255(input int value);
    if (value < 0)
      return 0;
    if (value > 255)
      return 255;
    return value;
  endfunction

  function automatic int extend4(input int value);
    return (value << 4) | value;
  endfunction

  function automatic int extend5(input int value);
    return (value << 3) | (value >> 2);
  endfunction

  function automatic int extend6(input int value);
    return (value << 2) | (value >> 4);
  endfunction

  function automatic int extend7(input int value);
    return (value << 1) | (value >> 6);
  endfunction

  function automatic int signed3(input logic [2:0] value);
    return value[2] ? int'(value) - 8 : int'(value);
  endfunction

  function automatic logic [31:0] pack_texel(input int red, input int green, input int blue, input int alpha);
    return {8'(alpha), 8'(blue), 8'(green), 8'(red)};
  endfunction

  // Intensity modifiers a and b of the ETC tables
  function automatic int etc_small(input int table_index);
    case (table_index)
      0: return 2;
      1: return 5;
      2: return 9;
      3: return 13;
      4: return 18;
      5: return 24;
      6: return 33;
      default: return 47;
    endcase
  endfunction

  function automatic int etc_large(input int table_index);
    case (table_index)
      0: return 8;
      1: return 17;
      2: return 29;
      3: return 42;
      4: return 60;
      5: return 80;
      6: return 106;
      default: return 183;
    endcase
  endfunction

  function automatic int th_distance(input int index);
    case (index)
      0: return 3;
      1: return 6;
      2: return 11;
      3: return 16;
      4: return 23;
      5: return 32;
      6: return 41;
      default: return 64;
    endcase
  endfunction

  function automatic int eac_modifier(input int table_index, input int index);
    int row[8];
    case (table_index)
      0: row = '{-3, -6, -9, -15, 2, 5, 8, 14};
      1: row = '{-3, -7, -10, -13, 2, 6, 9, 12};
      2: row = '{-2, -5, -8, -13, 1, 4, 7, 12};
      3: row = '{-2, -4, -6, -13, 1, 3, 5, 12};
      4: row = '{-3, -6, -8, -12, 2, 5, 7, 11};
      5: row = '{-3, -7, -9, -11, 2, 6, 8, 10};
      6: row = '{-4, -7, -8, -11, 3, 6, 7, 10};
      7: row = '{-3, -5, -8, -11, 2, 4, 7, 10};
      8: row = '{-2, -6, -8, -10, 1, 5, 7, 9};
      9: row = '{-2, -5, -8, -10, 1, 4, 7, 9};
      10: row = '{-2, -4, -8, -10, 1, 3, 7, 9};
      11: row = '{-2, -5, -7, -10, 1, 4, 6, 9};
      12: row = '{-3, -4, -7, -10, 2, 3, 6, 9};
      13: row = '{-1, -2, -3, -10, 0, 1, 2, 9};
      14: row = '{-4, -6, -8, -9, 3, 5, 7, 8};
      default: row = '{-3, -5, -7, -9, 2, 4, 6, 8};
    endcase
    return row[index];
  endfunction

  // Mode of an ETC2 color word: 0 individual, 1 differential, 2 T, 3 H, 4 planar
  function automatic int etc2_mode(input logic [63:0] word, input bit punch);
    int red = int'(word[63:59]) + signed3(word[58:56]);
    int green = int'(word[55:51]) + signed3(word[50:48]);
    int blue = int'(word[47:43]) + signed3(word[42:40]);
    if (!punch && !word[33])
      return 0;
    if (red < 0 || red > 31)
      return 2;
    if (green < 0 || green > 31)
      return 3;
    if (blue < 0 || blue > 31)
      return 4;
    return 1;
  endfunction

  // Texel at column x, row y of an ETC2 color word, alpha 255 unless punch-through makes it transparent
  function automatic logic [31:0] etc2_texel(input logic [63:0] word, input bit punch, input int x, input int y);
    int position = 4*x + y;
    int pixel_index = 2*int'(word[16 + position]) + int'(word[position]);
    bit transparent_allowed = punch && !word[33];
    int mode = etc2_mode(word, punch);
    int base[3];
    int other[3];
    int paint[4][3];
    int modifier;
    int second;
    int table_index;
    int distance;
    int first_value;
    int second_value;
    int origin[3];
    int horizontal[3];
    int vertical[3];
    int color[3];

    if (mode == 4) begin
      origin[0] = extend6(int'(word[62:57]));
      origin[1] = extend7(int'({word[56], word[54:49]}));
      origin[2] = extend6(int'({word[48], word[44:43], word[41:39]}));
      horizontal[0] = extend6(int'({word[38:34], word[32]}));
      horizontal[1] = extend7(int'(word[31:25]));
      horizontal[2] = extend6(int'(word[24:19]));
      vertical[0] = extend6(int'(word[18:13]));
      vertical[1] = extend7(int'(word[12:6]));
      vertical[2] = extend6(int'(word[5:0]));
      for (int c = 0; c < 3; c++)
        color[c] = clamp255((x*(horizontal[c] - origin[c]) + y*(vertical[c] - origin[c]) + 4*origin[c] + 2) >>> 2);
      return pack_texel(color[0], color[1], color[2], 255);
    end

    if (transparent_allowed && pixel_index == 2)
      return 32'h0000_0000;

    if (mode == 2 || mode == 3) begin
      if (mode == 2) begin
        base[0] = extend4(int'({word[60:59], word[57:56]}));
        base[1] = extend4(int'(word[55:52]));
        base[2] = extend4(int'(word[51:48]));
        other[0] = extend4(int'(word[47:44]));
        other[1] = extend4(int'(word[43:40]));
        other[2] = extend4(int'(word[39:36]));
        distance = th_distance(int'({word[35:34], word[32]}));
        for (int c = 0; c < 3; c++) begin
          paint[0][c] = base[c];
          paint[1][c] = clamp255(other[c] + distance);
          paint[2][c] = other[c];
          paint[3][c] = clamp255(other[c] - distance);
        end
      end else begin
        base[0] = extend4(int'(word[62:59]));
        base[1] = extend4(int'({word[58:56], word[52]}));
        base[2] = extend4(int'({word[51], word[49:47]}));
        other[0] = extend4(int'(word[46:43]));
        other[1] = extend4(int'(word[42:39]));
        other[2] = extend4(int'(word[38:35]));
        first_value = (base[0] << 16) + (base[1] << 8) + base[2];
        second_value = (other[0] << 16) + (other[1] << 8) + other[2];
        distance = th_distance(4*int'(word[34]) + 2*int'(word[32]) + int'(first_value >= second_value));
        for (int c = 0; c < 3; c++) begin
          paint[0][c] = clamp255(base[c] + distance);
          paint[1][c] = clamp255(base[c] - distance);
          paint[2][c] = clamp255(other[c] + distance);
          paint[3][c] = clamp255(other[c] - distance);
        end
      end
      return pack_texel(paint[pixel_index][0], paint[pixel_index][1], paint[pixel_index][2], 255);
    end

    // Individual and differential modes
    second = word[32] ? int'(y >= 2) : int'(x >= 2);
    if (mode == 0) begin
      if (second) begin
        color[0] = extend4(int'(word[59:56]));
        color[1] = extend4(int'(word[51:48]));
        color[2] = extend4(int'(word[43:40]));
      end else begin
        color[0] = extend4(int'(word[63:60]));
        color[1] = extend4(int'(word[55:52]));
        color[2] = extend4(int'(word[47:44]));
      end
    end else begin
      color[0] = int'(word[63:59]);
      color[1] = int'(word[55:51]);
      color[2] = int'(word[47:43]);
      if (second) begin
        color[0] += signed3(word[58:56]);
        color[1] += signed3(word[50:48]);
        color[2] += signed3(word[42:40]);
      end
      for (int c = 0; c < 3; c++)
        color[c] = extend5(color[c]);
    end
    table_index = second ? int'(word[36:34]) : int'(word[39:37]);
    case (pixel_index)
      0: modifier = transparent_allowed ? 0 : etc_small(table_index);
      1: modifier = etc_large(table_index);
      2: modifier = -etc_small(table_index);
      default: modifier = -etc_large(table_index);
    endcase
    return pack_texel(clamp255(color[0] + modifier), clamp255(color[1] + modifier), clamp255(color[2] + modifier), 255);
  endfunction

  // Alpha at column x, row y of an EAC word
  function automatic int eac_alpha(input logic [63:0] word, input int x, input int y);
    int position = 4*x + y;
    int index = int'(word[47 - 3*position -: 3]);
    return clamp255(int'(word[63:56]) + eac_modifier(int'(word[51:48]), index) * int'(word[55:52]));
  endfunction

  // Texel at column x, row y of a 128-bit block as it arrives in memory byte order
  function automatic logic [31:0] block_texel(input int format, input logic [127:0] block, input int x, input int y);
    logic [31:0] texel;
    case (format)
      FORMAT_RGB8:
        return etc2_texel(block_word(block, 0), 1'b0, x, y);
      FORMAT_PUNCH:
        return etc2_texel(block_word(block, 0), 1'b1, x, y);
      FORMAT_RGBA8: begin
        texel = etc2_texel(block_word(block, 1), 1'b0, x, y);
        texel[31:24] = 8'(eac_alpha(block_word(block, 0), x, y));
        return texel;
      end
      default:
        return 32'h0000_0000;
    endcase
  endfunction

  // Window position of texel t of pixel p
  function automatic int texel_column(input logic [63:0] desc, input int texel);
    int pixel = texel / 4;
    int offset = (texel % 2 == 0) ? int'(desc[12 + 12*pixel +: 3]) : int'(desc[15 + 12*pixel +: 3]);
    return (int'(desc[8:6]) + offset) % 8;
  endfunction

  function automatic int texel_row(input logic [63:0] desc, input int texel);
    int pixel = texel / 4;
    int offset = (texel % 4 < 2) ? int'(desc[18 + 12*pixel +: 3]) : int'(desc[21 + 12*pixel +: 3]);
    return (int'(desc[11:9]) + offset) % 8;
  endfunction

  // The quad of a descriptor whose masked blocks all arrived, with block b in blocks[128b +: 128]
  function automatic logic [511:0] expected_quad(input logic [63:0] desc, input logic [511:0] blocks);
    logic [511:0] quad = '0;
    int column;
    int row;
    int block;
    if (desc_format(desc) == FORMAT_RESERVED)
      return quad;
    for (int texel = 0; texel < 16; texel++) begin
      column = texel_column(desc, texel);
      row = texel_row(desc, texel);
      block = 2*(row / 4) + column / 4;
      if (desc[2 + block])
        quad[32*texel +: 32] = block_texel(desc_format(desc), blocks[128*block +: 128], column % 4, row % 4);
    end
    return quad;
  endfunction

  // The footprint block that texel t reads
  function automatic int texel_block(input logic [63:0] desc, input int texel);
    return 2*(texel_row(desc, texel) / 4) + texel_column(desc, texel) / 4;
  endfunction

  // A descriptor that reads every texel of footprint block b once
  function automatic logic [63:0] whole_block_desc(input int format, input int block);
    logic [63:0] desc = '0;
    desc[1:0] = 2'(format);
    desc[2 + block] = 1'b1;
    desc[8:6] = 3'(4 * (block % 2));
    desc[11:9] = 3'(4 * (block / 2));
    for (int pixel = 0; pixel < 4; pixel++) begin
      desc[12 + 12*pixel +: 3] = 3'(2 * (pixel % 2));
      desc[15 + 12*pixel +: 3] = 3'(2 * (pixel % 2) + 1);
      desc[18 + 12*pixel +: 3] = 3'(2 * (pixel / 2));
      desc[21 + 12*pixel +: 3] = 3'(2 * (pixel / 2) + 1);
    end
    return desc;
  endfunction

  // Column and row inside the block of quad texel i for whole_block_desc
  function automatic int whole_block_column(input int texel);
    return 2 * ((texel / 4) % 2) + texel % 2;
  endfunction

  function automatic int whole_block_row(input int texel);
    return 2 * ((texel / 4) / 2) + (texel % 4) / 2;
  endfunction

endpackage
