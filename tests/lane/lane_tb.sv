// Unit bench of the texel decode lane
`timescale 1ns / 1ps
module lane_tb;
  import tdr_pkg::*;

  logic         clk = 1'b0;
  logic         advance = 1'b0;
  logic         pass = 1'b0;
  logic [511:0] banks = '0;
  logic [63:0]  descriptor = '0;
  logic [1:0]   slot_low = '0;
  logic         zero = 1'b0;
  logic [31:0]  texels [16];
  logic [31:0]  pass_texels [8];

  int errors = 0;
  int checks = 0;

  always #0.5 clk = ~clk;

  // Sixteen lanes, and eight lanes that take two passes
  for (genvar l = 0; l < 16; l++) begin : g_sixteen
    tdr_decode_lane #(
      .LANE      (l),
      .LANE_COUNT(16)
    ) u_lane (
      .clk       (clk),
      .rst       (1'b0),
      .scan_en   (1'b0),
      .advance   (advance),
      .pass      (1'b0),
      .banks     (banks),
      .descriptor(descriptor),
      .slot_low  (slot_low),
      .zero      (zero),
      .texel     (texels[l])
    );
  end

  for (genvar l = 0; l < 8; l++) begin : g_eight
    tdr_decode_lane #(
      .LANE      (l),
      .LANE_COUNT(8)
    ) u_lane (
      .clk       (clk),
      .rst       (1'b0),
      .scan_en   (1'b0),
      .advance   (advance),
      .pass      (pass),
      .banks     (banks),
      .descriptor(descriptor),
      .slot_low  (slot_low),
      .zero      (zero),
      .texel     (pass_texels[l])
    );
  end

  // Reference decoder
  // Written from the format description texel by texel, with integers, apart from the RTL.
  localparam int MODIFIER_PAIRS [8][2] = '{
    '{2, 8}, '{5, 17}, '{9, 29}, '{13, 42}, '{18, 60}, '{24, 80}, '{33, 106}, '{47, 183}
  };
  localparam int DISTANCE_TABLE [8] = '{3, 6, 11, 16, 23, 32, 41, 64};
  localparam int ALPHA_TABLE [16][8] = '{
    '{-3, -6, -9, -15, 2, 5, 8, 14},
    '{-3, -7, -10, -13, 2, 6, 9, 12},
    '{-2, -5, -8, -13, 1, 4, 7, 12},
    '{-2, -4, -6, -13, 1, 3, 5, 12},
    '{-3, -6, -8, -12, 2, 5, 7, 11},
    '{-3, -7, -9, -11, 2, 6, 8, 10},
    '{-4, -7, -8, -11, 3, 6, 7, 10},
    '{-3, -5, -8, -11, 2, 4, 7, 10},
    '{-2, -6, -8, -10, 1, 5, 7, 9},
    '{-2, -5, -8, -10, 1, 4, 7, 9},
    '{-2, -4, -8, -10, 1, 3, 7, 9},
    '{-2, -5, -7, -10, 1, 4, 6, 9},
    '{-3, -4, -7, -10, 2, 3, 6, 9},
    '{-1, -2, -3, -10, 0, 1, 2, 9},
    '{-4, -6, -8, -9, 3, 5, 7, 8},
    '{-3, -5, -7, -9, 2, 4, 6, 8}
  };

  function automatic int clamp255(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  function automatic int bits(logic [63:0] word, int high, int low);
    return int'((word >> low) & ((64'd1 << (high - low + 1)) - 1));
  endfunction

  function automatic int signed3(int value);
    return value >= 4 ? value - 8 : value;
  endfunction

  function automatic int bit_width_extend(int value, int width);
    return (value << (8 - width)) | (value >> (2 * width - 8));
  endfunction

  function automatic logic [31:0] pack(int red, int green, int blue, int alpha);
    return {8'(alpha), 8'(blue), 8'(green), 8'(red)};
  endfunction

  function automatic string mode_name(logic [63:0] word, bit punch);
    int red;
    int green;
    int blue;
    if (!punch && !word[33]) begin
      return "individual";
    end
    red = bits(word, 63, 59) + signed3(bits(word, 58, 56));
    green = bits(word, 55, 51) + signed3(bits(word, 50, 48));
    blue = bits(word, 47, 43) + signed3(bits(word, 42, 40));
    if (red < 0 || red > 31) begin
      return "T";
    end
    if (green < 0 || green > 31) begin
      return "H";
    end
    if (blue < 0 || blue > 31) begin
      return "planar";
    end
    return "differential";
  endfunction

  function automatic logic [31:0] reference_color(logic [63:0] word, bit punch, int x, int y);
    string mode;
    int    pixel;
    int    index;
    bit    transparent;
    int    base [2][3];
    int    paint [4][3];
    int    color [3];
    int    distance;
    int    subblock;
    int    table_number;
    int    small_modifier;
    int    large_modifier;
    int    modifier;
    mode = mode_name(word, punch);
    pixel = 4 * x + y;
    index = 2 * int'(word[16 + pixel]) + int'(word[pixel]);
    transparent = punch && !word[33] && index == 2 && mode != "planar";
    if (transparent) begin
      return 32'h0;
    end
    if (mode == "individual" || mode == "differential") begin
      for (int channel = 0; channel < 3; channel++) begin
        if (mode == "individual") begin
          base[0][channel] = bit_width_extend(bits(word, 63 - 8 * channel, 60 - 8 * channel), 4);
          base[1][channel] = bit_width_extend(bits(word, 59 - 8 * channel, 56 - 8 * channel), 4);
        end else begin
          base[0][channel] = bit_width_extend(bits(word, 63 - 8 * channel, 59 - 8 * channel), 5);
          base[1][channel] = bit_width_extend(bits(word, 63 - 8 * channel, 59 - 8 * channel) + signed3(bits(word, 58 - 8 * channel, 56 - 8 * channel)), 5);
        end
      end
      subblock = word[32] ? int'(y >= 2) : int'(x >= 2);
      table_number = subblock ? bits(word, 36, 34) : bits(word, 39, 37);
      small_modifier = MODIFIER_PAIRS[table_number][0];
      large_modifier = MODIFIER_PAIRS[table_number][1];
      if (punch && !word[33]) begin
        small_modifier = 0;
      end
      case (index)
        0: modifier = small_modifier;
        1: modifier = large_modifier;
        2: modifier = -small_modifier;
        default: modifier = -large_modifier;
      endcase
      for (int channel = 0; channel < 3; channel++) begin
        color[channel] = clamp255(base[subblock][channel] + modifier);
      end
    end else if (mode == "T" || mode == "H") begin
      if (mode == "T") begin
        base[0][0] = bit_width_extend(bits(word, 60, 59) * 4 + bits(word, 57, 56), 4);
        base[0][1] = bit_width_extend(bits(word, 55, 52), 4);
        base[0][2] = bit_width_extend(bits(word, 51, 48), 4);
        for (int channel = 0; channel < 3; channel++) begin
          base[1][channel] = bit_width_extend(bits(word, 47 - 4 * channel, 44 - 4 * channel), 4);
        end
        distance = DISTANCE_TABLE[bits(word, 35, 34) * 2 + int'(word[32])];
        for (int channel = 0; channel < 3; channel++) begin
          paint[0][channel] = base[0][channel];
          paint[1][channel] = clamp255(base[1][channel] + distance);
          paint[2][channel] = base[1][channel];
          paint[3][channel] = clamp255(base[1][channel] - distance);
        end
      end else begin
        base[0][0] = bit_width_extend(bits(word, 62, 59), 4);
        base[0][1] = bit_width_extend(bits(word, 58, 56) * 2 + int'(word[52]), 4);
        base[0][2] = bit_width_extend(int'(word[51]) * 8 + bits(word, 49, 47), 4);
        for (int channel = 0; channel < 3; channel++) begin
          base[1][channel] = bit_width_extend(bits(word, 46 - 4 * channel, 43 - 4 * channel), 4);
        end
        distance = int'(word[34]) * 4 + int'(word[32]) * 2;
        if (base[0][0] * 65536 + base[0][1] * 256 + base[0][2] >= base[1][0] * 65536 + base[1][1] * 256 + base[1][2]) begin
          distance = distance + 1;
        end
        distance = DISTANCE_TABLE[distance];
        for (int channel = 0; channel < 3; channel++) begin
          paint[0][channel] = clamp255(base[0][channel] + distance);
          paint[1][channel] = clamp255(base[0][channel] - distance);
          paint[2][channel] = clamp255(base[1][channel] + distance);
          paint[3][channel] = clamp255(base[1][channel] - distance);
        end
      end
      for (int channel = 0; channel < 3; channel++) begin
        color[channel] = paint[index][channel];
      end
    end else begin
      int origin [3];
      int horizontal [3];
      int vertical [3];
      origin[0] = bit_width_extend(bits(word, 62, 57), 6);
      origin[1] = bit_width_extend(int'(word[56]) * 64 + bits(word, 54, 49), 7);
      origin[2] = bit_width_extend(int'(word[48]) * 32 + bits(word, 44, 43) * 8 + bits(word, 41, 39), 6);
      horizontal[0] = bit_width_extend(bits(word, 38, 34) * 2 + int'(word[32]), 6);
      horizontal[1] = bit_width_extend(bits(word, 31, 25), 7);
      horizontal[2] = bit_width_extend(bits(word, 24, 19), 6);
      vertical[0] = bit_width_extend(bits(word, 18, 13), 6);
      vertical[1] = bit_width_extend(bits(word, 12, 6), 7);
      vertical[2] = bit_width_extend(bits(word, 5, 0), 6);
      for (int channel = 0; channel < 3; channel++) begin
        color[channel] = clamp255((x * (horizontal[channel] - origin[channel]) + y * (vertical[channel] - origin[channel]) + 4 * origin[channel] + 2) >>> 2);
      end
    end
    return pack(color[0], color[1], color[2], 255);
  endfunction

  function automatic int reference_alpha(logic [63:0] word, int x, int y);
    int pixel;
    int index;
    pixel = 4 * x + y;
    index = bits(word, 47 - 3 * pixel, 45 - 3 * pixel);
    return clamp255(bits(word, 63, 56) + ALPHA_TABLE[bits(word, 51, 48)][index] * bits(word, 55, 52));
  endfunction

  function automatic logic [63:0] word_at(logic [127:0] block_bytes, int first_byte);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      word[63 - 8 * k -: 8] = block_bytes[8 * (first_byte + k) +: 8];
    end
    return word;
  endfunction

  function automatic logic [31:0] reference_block_texel(logic [127:0] block_bytes, logic [1:0] format, int x, int y);
    logic [31:0] color;
    case (format)
      2'd0: return reference_color(word_at(block_bytes, 0), 1'b0, x, y);
      2'd1: return reference_color(word_at(block_bytes, 0), 1'b1, x, y);
      2'd2: begin
        color = reference_color(word_at(block_bytes, 8), 1'b0, x, y);
        color[31:24] = 8'(reference_alpha(word_at(block_bytes, 0), x, y));
        return color;
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reference_texel(logic [511:0] bank_data, logic [63:0] quad, logic [1:0] low_slot, bit clear, int number);
    int pixel;
    int corner;
    int offset_x;
    int offset_y;
    int window_x;
    int window_y;
    int footprint_block;
    pixel = number / 4;
    corner = number % 4;
    offset_x = bits(quad, 12 + 12 * pixel + 3 * (corner % 2) + 2, 12 + 12 * pixel + 3 * (corner % 2));
    offset_y = bits(quad, 18 + 12 * pixel + 3 * (corner / 2) + 2, 18 + 12 * pixel + 3 * (corner / 2));
    window_x = (bits(quad, 8, 6) + offset_x) % 8;
    window_y = (bits(quad, 11, 9) + offset_y) % 8;
    footprint_block = 2 * (window_y / 4) + window_x / 4;
    if (clear || !quad[2 + footprint_block]) begin
      return 32'h0;
    end
    return reference_block_texel(bank_data[128 * ((footprint_block + int'(low_slot)) % 4) +: 128], quad[1:0], window_x % 4, window_y % 4);
  endfunction

  // Stimulus
  typedef struct {
    logic [511:0] banks;
    logic [63:0]  descriptor;
    logic [1:0]   slot_low;
    logic         zero;
  } quad_t;

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] memory_from_word(logic [63:0] word);
    logic [127:0] block_bytes;
    block_bytes = {random64(), 64'd0};
    for (int k = 0; k < 8; k++) begin
      block_bytes[8 * k +: 8] = word[63 - 8 * k -: 8];
    end
    return block_bytes;
  endfunction

  function automatic logic [127:0] block_from_words(logic [1:0] format, logic [63:0] color_word, logic [63:0] alpha_word);
    logic [127:0] block_bytes;
    if (format == 2'd2) begin
      block_bytes = memory_from_word(alpha_word);
      block_bytes[127:64] = memory_from_word(color_word)[63:0];
    end else begin
      block_bytes = memory_from_word(color_word);
    end
    return block_bytes;
  endfunction

  function automatic logic [63:0] random_color_word(logic [1:0] format);
    logic [63:0] word;
    string       wanted;
    case ($urandom_range(4))
      0: wanted = format == 2'd1 ? "differential" : "individual";
      1: wanted = "differential";
      2: wanted = "T";
      3: wanted = "H";
      default: wanted = "planar";
    endcase
    do begin
      word = random64();
    end while (mode_name(word, format == 2'd1) != wanted);
    return word;
  endfunction

  function automatic logic [63:0] random_alpha_word();
    logic [63:0] word;
    word = random64();
    if ($urandom_range(7) == 0) begin
      word[55:52] = 4'd0;
    end
    return word;
  endfunction

  function automatic quad_t random_quad();
    quad_t quad;
    logic [1:0] format;
    format = 2'($urandom_range(15) == 0 ? 3 : $urandom_range(2));
    for (int k = 0; k < 4; k++) begin
      quad.banks[128 * k +: 128] = block_from_words(format, random_color_word(format), random_alpha_word());
    end
    quad.descriptor = random64();
    quad.descriptor[1:0] = format;
    quad.descriptor[5:2] = $urandom_range(7) == 0 ? 4'($urandom()) : 4'hf;
    quad.slot_low = 2'($urandom());
    quad.zero = $urandom_range(31) == 0;
    return quad;
  endfunction

  // Pipeline driver
  // Inputs change at the falling edge. The texels of a quad are on the lanes after the third
  // advancing edge that follows it.
  task automatic apply(quad_t quad, bit second_pass);
    banks = quad.banks;
    descriptor = quad.descriptor;
    slot_low = quad.slot_low;
    zero = quad.zero;
    pass = second_pass;
  endtask

  task automatic step(bit advancing);
    advance = advancing;
    @(posedge clk);
    @(negedge clk);
    advance = 1'b0;
  endtask

  task automatic check_texel(string name, int lane, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s: lane %0d texel %08h, expected %08h", name, lane, seen, expected);
      end
    end
  endtask

  // One quad through the pipeline, every lane checked against the reference, both lane counts
  task automatic run_quad(string name, quad_t quad);
    logic [31:0] expected [16];
    for (int number = 0; number < 16; number++) begin
      expected[number] = reference_texel(quad.banks, quad.descriptor, quad.slot_low, quad.zero, number);
    end
    apply(quad, 1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b1);
    for (int lane = 0; lane < 16; lane++) begin
      check_texel(name, lane, texels[lane], expected[lane]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      check_texel({name, ", 8 lanes, first pass"}, lane, pass_texels[lane], expected[lane]);
    end
    apply(quad, 1'b1);
    step(1'b1);
    step(1'b1);
    step(1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      check_texel({name, ", 8 lanes, second pass"}, lane, pass_texels[lane], expected[lane + 8]);
    end
  endtask

  // Directed decode: the block sits in footprint block 0 and texel 0 of pixel 0 reads (x, y).
  typedef struct {
    string       name;
    logic [1:0]  format;
    logic [63:0] color_word;
    logic [63:0] alpha_word;
    int          x;
    int          y;
    logic [31:0] expected;
  } decode_t;

  decode_t decodes [$];

  function automatic void decode_case(string name, logic [1:0] format, logic [63:0] color_word, logic [63:0] alpha_word, int x, int y, logic [31:0] expected);
    decodes.push_back('{name, format, color_word, alpha_word, x, y, expected});
  endfunction

  task automatic run_decode(decode_t entry);
    quad_t       quad;
    string       name;
    logic [1:0]  format;
    logic [63:0] color_word;
    logic [63:0] alpha_word;
    int          x;
    int          y;
    logic [31:0] expected;
    name = entry.name;
    format = entry.format;
    color_word = entry.color_word;
    alpha_word = entry.alpha_word;
    x = entry.x;
    y = entry.y;
    expected = entry.expected;
    quad.slot_low = 2'($urandom());
    for (int k = 0; k < 4; k++) begin
      quad.banks[128 * k +: 128] = {random64(), random64()};
    end
    quad.banks[128 * quad.slot_low +: 128] = block_from_words(format, color_word, alpha_word);
    quad.descriptor = random64();
    quad.descriptor[1:0] = format;
    quad.descriptor[5:2] = 4'hf;
    quad.descriptor[11:6] = 6'd0;
    quad.descriptor[14:12] = 3'(x);
    quad.descriptor[20:18] = 3'(y);
    quad.zero = 1'b0;
    check_texel({name, ", reference"}, 0, reference_texel(quad.banks, quad.descriptor, quad.slot_low, quad.zero, 0), expected);
    run_quad(name, quad);
    check_texel(name, 0, texels[0], expected);
  endtask

  // Pack an EAC word from its header and sixteen 3-bit indices, index i for pixel i = 4x + y.
  function automatic logic [63:0] eac_word(int base, int multiplier, int table_number, int indices [16]);
    logic [63:0] word;
    word[63:56] = 8'(base);
    word[55:52] = 4'(multiplier);
    word[51:48] = 4'(table_number);
    for (int pixel = 0; pixel < 16; pixel++) begin
      word[47 - 3 * pixel -: 3] = 3'(indices[pixel]);
    end
    return word;
  endfunction

  // The expected values below come from the formulas of the format description, case by case,
  // and not from the reference decoder.
  function automatic void directed_decodes();
    logic [63:0] individual;
    logic [63:0] differential;
    logic [63:0] planar;
    logic [63:0] alpha;
    int          indices [16];

    // Individual, R1 14 G1 3 B1 8 and R2 2 G2 10 B2 15, tables 2 and 5, side by side
    individual = 64'hE23A8F54_2080_2001;
    decode_case("individual (0,0) +29 clamps red", 2'd0, individual, 64'd0, 0, 0, 32'hFFA550FF);
    decode_case("individual (3,1) -80 clamps red", 2'd0, individual, 64'd0, 3, 1, 32'hFFAF5A00);
    decode_case("individual (2,2) +24 clamps blue", 2'd0, individual, 64'd0, 2, 2, 32'hFFFFC23A);
    decode_case("individual (1,3) -9", 2'd0, individual, 64'd0, 1, 3, 32'hFF7F2AE5);

    // The same block with the flip bit, subblocks on top of each other
    individual[32] = 1'b1;
    decode_case("individual flipped (3,1) -29", 2'd0, individual, 64'd0, 3, 1, 32'hFF6B16D1);
    decode_case("individual flipped (1,3) -24", 2'd0, individual, 64'd0, 1, 3, 32'hFFE7920A);
    decode_case("individual flipped (2,2) +24", 2'd0, individual, 64'd0, 2, 2, 32'hFFFFC23A);

    // Differential, R 28 dR -4, G 4 dG 2, B 3 dB 0: bases (231, 33, 24) and (198, 49, 24)
    differential = 64'hE422181E_8004_8210;
    decode_case("differential (1,0) +8", 2'd0, differential, 64'd0, 1, 0, 32'hFF2029EF);
    decode_case("differential (2,1) +183 clamps", 2'd0, differential, 64'd0, 2, 1, 32'hFFCFE8FF);
    decode_case("differential (3,3) -183 clamps", 2'd0, differential, 64'd0, 3, 3, 32'hFF00000F);
    decode_case("differential (0,2) -2", 2'd0, differential, 64'd0, 0, 2, 32'hFF161FE5);

    // T by red overflow 30 + 3: base 1 (187, 85, 0), base 2 (68, 153, 255), distance 32
    decode_case("T paint 0", 2'd0, 64'hF35049FB_1400_1020, 64'd0, 0, 0, 32'hFF0055BB);
    decode_case("T paint 1 clamps blue", 2'd0, 64'hF35049FB_1400_1020, 64'd0, 1, 1, 32'hFFFFB964);
    decode_case("T paint 2", 2'd0, 64'hF35049FB_1400_1020, 64'd0, 2, 2, 32'hFFFF9944);
    decode_case("T paint 3", 2'd0, 64'hF35049FB_1400_1020, 64'd0, 3, 0, 32'hFFDF7924);

    // T by red underflow 0 - 3: base 1 (17, 0, 0), base 2 (136, 136, 136), distance 3
    decode_case("T underflow paint 0", 2'd0, 64'h05008882_0002_000A, 64'd0, 0, 0, 32'hFF000011);
    decode_case("T underflow paint 3", 2'd0, 64'h05008882_0002_000A, 64'd0, 0, 1, 32'hFF858585);
    decode_case("T underflow paint 1", 2'd0, 64'h05008882_0002_000A, 64'd0, 0, 3, 32'hFF8B8B8B);

    // H by green overflow 31 + 1: base 1 (136, 119, 187) above base 2 (102, 34, 153), distance
    // index 5 with the ordering bit set, 32
    decode_case("H paint 0", 2'd0, 64'h43F9B14E_8800_8040, 64'd0, 0, 0, 32'hFFDB97A8);
    decode_case("H paint 1", 2'd0, 64'h43F9B14E_8800_8040, 64'd0, 1, 2, 32'hFF9B5768);
    decode_case("H paint 2", 2'd0, 64'h43F9B14E_8800_8040, 64'd0, 2, 3, 32'hFFB94286);
    decode_case("H paint 3", 2'd0, 64'h43F9B14E_8800_8040, 64'd0, 3, 3, 32'hFF790246);

    // H with base 1 (85, 119, 187) below base 2, ordering bit clear, distance index 4, 23
    decode_case("H ordering clear paint 0", 2'd0, 64'h2BF9B14E_8800_8040, 64'd0, 0, 0, 32'hFFD28E6C);
    decode_case("H ordering clear paint 1", 2'd0, 64'h2BF9B14E_8800_8040, 64'd0, 1, 2, 32'hFFA4603E);
    decode_case("H ordering clear paint 2", 2'd0, 64'h2BF9B14E_8800_8040, 64'd0, 2, 3, 32'hFFB0397D);
    decode_case("H ordering clear paint 3", 2'd0, 64'h2BF9B14E_8800_8040, 64'd0, 3, 3, 32'hFF820B4F);

    // H by green underflow 1 - 4 with equal base colors (102, 34, 153): the ordering bit is set
    // and the distance index is 3, 16
    decode_case("H equal bases paint 0", 2'd0, 64'h310CB14B_0000_0010, 64'd0, 0, 0, 32'hFFA93276);
    decode_case("H equal bases paint 1", 2'd0, 64'h310CB14B_0000_0010, 64'd0, 1, 0, 32'hFF891256);

    // Planar by blue underflow 0 - 4: red O 255 H 0 V 0, green O 0 H 255 V 255, blue O 130 H 65
    // V 174
    planar = {32'h7E010402, 7'h7F, 6'b010000, 6'b000000, 7'h7F, 6'b101011};
    decode_case("planar (0,0)", 2'd0, planar, 64'd0, 0, 0, 32'hFF8200FF);
    decode_case("planar (1,0)", 2'd0, planar, 64'd0, 1, 0, 32'hFF7240BF);
    decode_case("planar (1,1)", 2'd0, planar, 64'd0, 1, 1, 32'hFF7D8080);
    decode_case("planar (2,1) blue rounds 108.5 up", 2'd0, planar, 64'd0, 2, 1, 32'hFF6DBF40);
    decode_case("planar (3,2) clamps red and green", 2'd0, planar, 64'd0, 3, 2, 32'hFF67FF00);
    decode_case("planar (3,3) clamps red and green", 2'd0, planar, 64'd0, 3, 3, 32'hFF72FF00);
    decode_case("planar (0,3)", 2'd0, planar, 64'd0, 0, 3, 32'hFFA3BF40);

    // Punch-through, differential without the opaque bit: modifiers 0, 8, transparent, -8 and 0,
    // 183, transparent, -183
    differential = 64'hE422181C_8484_8290;
    decode_case("punch-through index 0 adds nothing", 2'd1, differential, 64'd0, 0, 0, 32'hFF1821E7);
    decode_case("punch-through index 1", 2'd1, differential, 64'd0, 1, 0, 32'hFF2029EF);
    decode_case("punch-through index 2 transparent", 2'd1, differential, 64'd0, 0, 2, 32'h00000000);
    decode_case("punch-through index 3", 2'd1, differential, 64'd0, 1, 3, 32'hFF1019DF);
    decode_case("punch-through subblock 2 index 1", 2'd1, differential, 64'd0, 2, 1, 32'hFFCFE8FF);
    decode_case("punch-through subblock 2 index 3", 2'd1, differential, 64'd0, 3, 3, 32'hFF00000F);
    decode_case("punch-through subblock 2 index 0", 2'd1, differential, 64'd0, 3, 0, 32'hFF1831C6);
    decode_case("punch-through subblock 2 index 2", 2'd1, differential, 64'd0, 2, 2, 32'h00000000);

    // With the opaque bit the normal table applies, index 2 included
    differential[33] = 1'b1;
    decode_case("punch-through opaque index 2", 2'd1, differential, 64'd0, 0, 2, 32'hFF161FE5);
    decode_case("punch-through opaque index 0", 2'd1, differential, 64'd0, 0, 0, 32'hFF1A23E9);
    decode_case("punch-through opaque subblock 2 index 2", 2'd1, differential, 64'd0, 2, 2, 32'hFF000297);

    // Punch-through T and H without the opaque bit: paint color 2 is transparent
    decode_case("punch-through T paint 2", 2'd1, 64'hF35049F9_1400_1020, 64'd0, 2, 2, 32'h00000000);
    decode_case("punch-through T paint 1", 2'd1, 64'hF35049F9_1400_1020, 64'd0, 1, 1, 32'hFFFFB964);
    decode_case("punch-through T paint 0", 2'd1, 64'hF35049F9_1400_1020, 64'd0, 0, 0, 32'hFF0055BB);
    decode_case("punch-through T paint 3", 2'd1, 64'hF35049F9_1400_1020, 64'd0, 3, 0, 32'hFFDF7924);
    decode_case("punch-through H paint 2", 2'd1, 64'h43F9B14C_8800_8040, 64'd0, 2, 3, 32'h00000000);
    decode_case("punch-through H paint 0", 2'd1, 64'h43F9B14C_8800_8040, 64'd0, 0, 0, 32'hFFDB97A8);
    decode_case("punch-through H paint 3", 2'd1, 64'h43F9B14C_8800_8040, 64'd0, 3, 3, 32'hFF790246);

    // Punch-through planar ignores a clear opaque bit. Pixel (3,1) has index bits 10.
    planar[33] = 1'b0;
    decode_case("punch-through planar (0,0)", 2'd1, planar, 64'd0, 0, 0, 32'hFF8200FF);
    decode_case("punch-through planar (3,3)", 2'd1, planar, 64'd0, 3, 3, 32'hFF72FF00);
    decode_case("punch-through planar (3,1) stays opaque", 2'd1, planar, 64'd0, 3, 1, 32'hFF5CFF00);

    // RGB8 reads bit 33 as the differential bit, so the punch-through T word is individual here:
    // flipped, subblock 2 base (51, 0, 153), table 6, index 2 gives -33.
    decode_case("RGB8 individual from a punch-through T word", 2'd0, 64'hF35049F9_1400_1020, 64'd0, 2, 2, 32'hFF780012);

    // EAC: base 103, table 13, multiplier 2, the worked example of the format description
    differential = 64'hE422181E_8004_8210;
    indices = '{default: 0};
    indices[0] = 3;
    indices[4] = 7;
    indices[1] = 4;
    indices[15] = 0;
    alpha = eac_word(103, 2, 13, indices);
    decode_case("EAC index 3, 103 - 20", 2'd2, differential, alpha, 0, 0, 32'h531A23E9);
    decode_case("EAC index 7, 103 + 18", 2'd2, differential, alpha, 1, 0, 32'h792029EF);
    decode_case("EAC index 4, 103 + 0", 2'd2, differential, alpha, 0, 1, 32'h671A23E9);
    decode_case("EAC index 0, 103 - 2", 2'd2, differential, alpha, 3, 3, 32'h6500000F);

    // EAC multiplier 0 leaves the base.
    indices[0] = 7;
    indices[4] = 3;
    alpha = eac_word(200, 0, 0, indices);
    decode_case("EAC multiplier 0, index 7", 2'd2, differential, alpha, 0, 0, 32'hC81A23E9);
    decode_case("EAC multiplier 0, index 3", 2'd2, differential, alpha, 1, 0, 32'hC82029EF);

    // EAC clamping
    alpha = eac_word(250, 15, 0, indices);
    decode_case("EAC 250 + 210 clamps", 2'd2, differential, alpha, 0, 0, 32'hFF1A23E9);
    decode_case("EAC 250 - 225", 2'd2, differential, alpha, 1, 0, 32'h192029EF);
    indices[0] = 4;
    alpha = eac_word(10, 15, 0, indices);
    decode_case("EAC 10 - 225 clamps", 2'd2, differential, alpha, 1, 0, 32'h002029EF);
    decode_case("EAC 10 + 30", 2'd2, differential, alpha, 0, 0, 32'h281A23E9);

    // Reserved format
    decode_case("reserved format reads 0", 2'd3, differential, alpha, 0, 0, 32'h00000000);
  endfunction

  // Selection: four planar blocks give R 0, 64, 128, 191 along x, the same in G along y, and a
  // blue of 4, 8, 130 or 158 that names the footprint block.
  function automatic logic [63:0] selection_word(logic [5:0] blue);
    return {1'b0, 6'd0, 1'b0, 1'b0, 6'd0, blue[5], 3'b000, blue[4:3], 1'b1, blue[2:0], 5'b11111, 1'b1, 1'b1, 7'd0, blue, 6'd0, 7'h7F, blue};
  endfunction

  task automatic directed_selection();
    quad_t       quad;
    logic [31:0] expected [16];
    logic [5:0]  blues [4];
    blues = '{6'b000001, 6'b000010, 6'b100000, 6'b100111};
    quad.slot_low = 2'd3;
    for (int footprint_block = 0; footprint_block < 4; footprint_block++) begin
      quad.banks[128 * ((footprint_block + 3) % 4) +: 128] = block_from_words(2'd0, selection_word(blues[footprint_block]), 64'd0);
    end

    // Origin (6, 5). Pixel 0 offsets x 1, 3 and y 2, 4. Pixel 1 x 0, 7 and y 0, 3. Pixel 2 all 2.
    // Pixel 3 x 3, 4 and y 6, 0.
    quad.descriptor = '0;
    quad.descriptor[1:0] = 2'd0;
    quad.descriptor[5:2] = 4'hf;
    quad.descriptor[8:6] = 3'd6;
    quad.descriptor[11:9] = 3'd5;
    quad.descriptor[23:12] = {3'd4, 3'd2, 3'd3, 3'd1};
    quad.descriptor[35:24] = {3'd3, 3'd0, 3'd7, 3'd0};
    quad.descriptor[47:36] = {3'd2, 3'd2, 3'd2, 3'd2};
    quad.descriptor[59:48] = {3'd0, 3'd6, 3'd4, 3'd3};
    quad.zero = 1'b0;

    // Window (7,7) (1,7) (7,1) (1,1), then (6,5) (5,5) (6,0) (5,0), then (0,7) four times, then
    // (1,3) (2,3) (1,5) (2,5)
    expected = '{
      32'hFF9EBFBF, 32'hFF82BF40, 32'hFF0840BF, 32'hFF044040,
      32'hFF9E4080, 32'hFF9E4040, 32'hFF080080, 32'hFF080040,
      32'hFF82BF00, 32'hFF82BF00, 32'hFF82BF00, 32'hFF82BF00,
      32'hFF04BF40, 32'hFF04BF80, 32'hFF824040, 32'hFF824080
    };
    for (int number = 0; number < 16; number++) begin
      check_texel("selection, reference", number, reference_texel(quad.banks, quad.descriptor, quad.slot_low, quad.zero, number), expected[number]);
    end
    run_quad("selection", quad);
    for (int lane = 0; lane < 16; lane++) begin
      check_texel("selection", lane, texels[lane], expected[lane]);
    end

    // Block 2 left out of the mask reads zero in texels 1, 8 to 11, 14 and 15.
    quad.descriptor[4] = 1'b0;
    run_quad("selection, block 2 masked", quad);
    for (int lane = 0; lane < 16; lane++) begin
      check_texel("selection, block 2 masked", lane, texels[lane], lane inside {1, 8, 9, 10, 11, 14, 15} ? 32'h0 : expected[lane]);
    end

    // The timeout release reads zero everywhere.
    quad.zero = 1'b1;
    run_quad("selection, zero", quad);
    for (int lane = 0; lane < 16; lane++) begin
      check_texel("selection, zero", lane, texels[lane], 32'h0);
    end

    // Every rotation of the banks by the slot
    quad.zero = 1'b0;
    quad.descriptor[4] = 1'b1;
    for (int rotation = 0; rotation < 4; rotation++) begin
      quad.slot_low = 2'(rotation);
      for (int footprint_block = 0; footprint_block < 4; footprint_block++) begin
        quad.banks[128 * ((footprint_block + rotation) % 4) +: 128] = block_from_words(2'd0, selection_word(blues[footprint_block]), 64'd0);
      end
      run_quad($sformatf("selection, slot mod 4 = %0d", rotation), quad);
      for (int lane = 0; lane < 16; lane++) begin
        check_texel("selection, rotation", lane, texels[lane], expected[lane]);
      end
    end
  endtask

  // Model vectors: each block fills all four footprint blocks, and the lanes read it at windows
  // that cover every texel, then at random windows.
  // The format nibble of a vector is 0 to 3, so an all-ones entry marks the end.
  logic [643:0] vectors [4096];

  task automatic model_vectors(string path);
    int           count;
    quad_t        quad;
    logic [127:0] block_bytes;
    logic [1:0]   format;
    logic [31:0]  expected;
    int           window_x;
    int           window_y;
    for (int entry = 0; entry < 4096; entry++) begin
      vectors[entry] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < 4096 && vectors[count][643:640] != 4'hf) begin
      count++;
    end
    if (count == 0) begin
      errors++;
      $display("ERROR no vectors read from %s", path);
      return;
    end
    for (int vector = 0; vector < count; vector++) begin
      format = 2'(vectors[vector][643:640]);
      for (int k = 0; k < 16; k++) begin
        block_bytes[8 * k +: 8] = vectors[vector][639 - 8 * k -: 8];
      end
      for (int repeat_number = 0; repeat_number < 4; repeat_number++) begin
        quad.banks = {4{block_bytes}};
        quad.slot_low = 2'($urandom());
        quad.zero = 1'b0;
        quad.descriptor = random64();
        quad.descriptor[1:0] = format;
        quad.descriptor[5:2] = 4'hf;
        if (repeat_number == 0) begin
          quad.descriptor[11:6] = 6'd0;
          quad.descriptor[59:12] = {3'd3, 3'd2, 3'd3, 3'd2, 3'd3, 3'd2, 3'd1, 3'd0, 3'd1, 3'd0, 3'd3, 3'd2, 3'd1, 3'd0, 3'd1, 3'd0};
        end
        apply(quad, 1'b0);
        step(1'b1);
        step(1'b1);
        step(1'b1);
        for (int lane = 0; lane < 16; lane++) begin
          window_x = (bits(quad.descriptor, 8, 6) + bits(quad.descriptor, 12 + 12 * (lane / 4) + 3 * (lane % 2) + 2, 12 + 12 * (lane / 4) + 3 * (lane % 2))) % 4;
          window_y = (bits(quad.descriptor, 11, 9) + bits(quad.descriptor, 18 + 12 * (lane / 4) + 3 * ((lane % 4) / 2) + 2, 18 + 12 * (lane / 4) + 3 * ((lane % 4) / 2))) % 4;
          expected = vectors[vector][511 - 32 * (4 * window_y + window_x) -: 32];
          check_texel($sformatf("vector %0d", vector), lane, texels[lane], expected);
        end
      end
    end
    $display("model vectors: %0d blocks from %s", count, path);
  endtask

  // Random quads through a pipeline that stalls, checked on every advancing edge
  task automatic random_stream(int quads);
    quad_t       quad;
    logic [23:0][31:0] expected [$];
    logic [23:0][31:0] entry;
    logic [31:0] held [16];
    bit          second_pass;
    int          sent;
    sent = 0;
    second_pass = 1'b0;
    while (sent < quads) begin
      if ($urandom_range(3) == 0) begin
        held = texels;
        step(1'b0);
        for (int lane = 0; lane < 16; lane++) begin
          check_texel("stream, held", lane, texels[lane], held[lane]);
        end
        continue;
      end
      if (!second_pass) begin
        quad = random_quad();
      end
      for (int number = 0; number < 16; number++) begin
        entry[number] = reference_texel(quad.banks, quad.descriptor, quad.slot_low, quad.zero, number);
      end
      for (int lane = 0; lane < 8; lane++) begin
        entry[16 + lane] = entry[lane + (second_pass ? 8 : 0)];
      end
      apply(quad, second_pass);
      expected.push_back(entry);
      second_pass = !second_pass;
      sent++;
      step(1'b1);
      if (expected.size() == 3) begin
        entry = expected.pop_front();
        for (int lane = 0; lane < 16; lane++) begin
          check_texel("stream", lane, texels[lane], entry[lane]);
        end
        for (int lane = 0; lane < 8; lane++) begin
          check_texel("stream, 8 lanes", lane, pass_texels[lane], entry[16 + lane]);
        end
      end
    end
  endtask

  initial begin
    string path;
    int    seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    @(negedge clk);
    directed_decodes();
    foreach (decodes[k]) begin
      run_decode(decodes[k]);
    end
    directed_selection();
    if ($value$plusargs("vectors=%s", path)) begin
      model_vectors(path);
    end else begin
      errors++;
      $display("ERROR no vector file given (+vectors=)");
    end
    random_stream(4000);
    if (errors == 0) begin
      $display("PASS lane bench: %0d checks", checks);
    end else begin
      $display("FAIL lane bench: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL lane bench: time-out");
    $finish;
  end

endmodule
