"""ETC2 and EAC texel decoder following the Khronos Data Format Specification."""

RGB8 = 0
RGB8A1 = 1
RGBA8 = 2
RESERVED = 3

FORMAT_NAMES = ("RGB8", "RGB8A1", "RGBA8", "reserved")

# Modifier pairs (a, b) per table codeword
MODIFIER_TABLE = (
    (2, 8),
    (5, 17),
    (9, 29),
    (13, 42),
    (18, 60),
    (24, 80),
    (33, 106),
    (47, 183),
)

DISTANCE_TABLE = (3, 6, 11, 16, 23, 32, 41, 64)

ALPHA_MODIFIER_TABLE = (
    (-3, -6, -9, -15, 2, 5, 8, 14),
    (-3, -7, -10, -13, 2, 6, 9, 12),
    (-2, -5, -8, -13, 1, 4, 7, 12),
    (-2, -4, -6, -13, 1, 3, 5, 12),
    (-3, -6, -8, -12, 2, 5, 7, 11),
    (-3, -7, -9, -11, 2, 6, 8, 10),
    (-4, -7, -8, -11, 3, 6, 7, 10),
    (-3, -5, -8, -11, 2, 4, 7, 10),
    (-2, -6, -8, -10, 1, 5, 7, 9),
    (-2, -5, -8, -10, 1, 4, 7, 9),
    (-2, -4, -8, -10, 1, 3, 7, 9),
    (-2, -5, -7, -10, 1, 4, 6, 9),
    (-3, -4, -7, -10, 2, 3, 6, 9),
    (-1, -2, -3, -10, 0, 1, 2, 9),
    (-4, -6, -8, -9, 3, 5, 7, 8),
    (-3, -5, -7, -9, 2, 4, 6, 8),
)

MODES = ("individual", "differential", "T", "H", "planar")

TRANSPARENT = (0, 0, 0, 0)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def bit(word, position):
    return (word >> position) & 1


def signed3(value):
    return value - 8 if value & 4 else value


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def extend4(value):
    return value << 4 | value


def extend5(value):
    return value << 3 | value >> 2


def extend6(value):
    return value << 2 | value >> 4


def extend7(value):
    return value << 1 | value >> 6


def pack_texel(red, green, blue, alpha):
    return red | green << 8 | blue << 16 | alpha << 24


def unpack_texel(texel):
    return tuple((texel >> shift) & 255 for shift in (0, 8, 16, 24))


def pixel_bit(x, y):
    # Pixels a to p run down the columns, so pixel (x, y) owns index bits x*4 + y.
    return x * 4 + y


def color_index(word, x, y):
    k = pixel_bit(x, y)
    return bit(word, 16 + k) << 1 | bit(word, k)


def alpha_index(word, x, y):
    k = pixel_bit(x, y)
    return field(word, 47 - 3 * k, 45 - 3 * k)


def color_mode(word, punchthrough=False):
    if not punchthrough and not bit(word, 33):
        return "individual"
    red = field(word, 63, 59) + signed3(field(word, 58, 56))
    green = field(word, 55, 51) + signed3(field(word, 50, 48))
    blue = field(word, 47, 43) + signed3(field(word, 42, 40))
    if not 0 <= red <= 31:
        return "T"
    if not 0 <= green <= 31:
        return "H"
    if not 0 <= blue <= 31:
        return "planar"
    return "differential"


def _base_colors(word, mode):
    if mode == "individual":
        first = tuple(extend4(field(word, high, high - 3)) for high in (63, 55, 47))
        second = tuple(extend4(field(word, high, high - 3)) for high in (59, 51, 43))
        return first, second
    first = []
    second = []
    for high in (63, 55, 47):
        base = field(word, high, high - 4)
        delta = signed3(field(word, high - 5, high - 7))
        first.append(extend5(base))
        second.append(extend5(base + delta))
    return tuple(first), tuple(second)


def _subblock_texels(word, mode, punchthrough):
    opaque = bit(word, 33)
    flip = bit(word, 32)
    tables = (field(word, 39, 37), field(word, 36, 34))
    bases = _base_colors(word, mode)
    texels = []
    for y in range(4):
        for x in range(4):
            sub = (y >= 2) if flip else (x >= 2)
            index = color_index(word, x, y)
            if punchthrough and not opaque and index == 2:
                texels.append(TRANSPARENT)
                continue
            small, large = MODIFIER_TABLE[tables[sub]]
            if punchthrough and not opaque:
                small = 0
            modifier = (small, large, -small, -large)[index]
            texels.append(tuple(clamp(c + modifier) for c in bases[sub]) + (255,))
    return texels


def _paint_texels(word, paints, punchthrough):
    opaque = bit(word, 33)
    texels = []
    for y in range(4):
        for x in range(4):
            index = color_index(word, x, y)
            if punchthrough and not opaque and index == 2:
                texels.append(TRANSPARENT)
            else:
                texels.append(paints[index] + (255,))
    return texels


def _shift(color, amount):
    return tuple(clamp(c + amount) for c in color)


def _t_texels(word, punchthrough):
    red1 = field(word, 60, 59) << 2 | field(word, 57, 56)
    first = (extend4(red1), extend4(field(word, 55, 52)), extend4(field(word, 51, 48)))
    second = tuple(extend4(field(word, high, high - 3)) for high in (47, 43, 39))
    distance = DISTANCE_TABLE[field(word, 35, 34) << 1 | bit(word, 32)]
    paints = (first, _shift(second, distance), second, _shift(second, -distance))
    return _paint_texels(word, paints, punchthrough)


def _h_texels(word, punchthrough):
    green1 = field(word, 58, 56) << 1 | bit(word, 52)
    blue1 = bit(word, 51) << 3 | field(word, 49, 47)
    first = (extend4(field(word, 62, 59)), extend4(green1), extend4(blue1))
    second = tuple(extend4(field(word, high, high - 3)) for high in (46, 42, 38))
    # The ordering bit compares the two base colors as (R << 16) + (G << 8) + B.
    value1 = first[0] << 16 | first[1] << 8 | first[2]
    value2 = second[0] << 16 | second[1] << 8 | second[2]
    order = 1 if value1 >= value2 else 0
    distance = DISTANCE_TABLE[bit(word, 34) << 2 | bit(word, 32) << 1 | order]
    paints = (
        _shift(first, distance),
        _shift(first, -distance),
        _shift(second, distance),
        _shift(second, -distance),
    )
    return _paint_texels(word, paints, punchthrough)


def planar_colors(word):
    origin = (
        extend6(field(word, 62, 57)),
        extend7(bit(word, 56) << 6 | field(word, 54, 49)),
        extend6(bit(word, 48) << 5 | field(word, 44, 43) << 3 | field(word, 41, 39)),
    )
    horizontal = (
        extend6(field(word, 38, 34) << 1 | bit(word, 32)),
        extend7(field(word, 31, 25)),
        extend6(field(word, 24, 19)),
    )
    vertical = (
        extend6(field(word, 18, 13)),
        extend7(field(word, 12, 6)),
        extend6(field(word, 5, 0)),
    )
    return origin, horizontal, vertical


def _planar_texels(word):
    origin, horizontal, vertical = planar_colors(word)
    texels = []
    for y in range(4):
        for x in range(4):
            color = tuple(
                clamp((x * (h - o) + y * (v - o) + 4 * o + 2) >> 2)
                for o, h, v in zip(origin, horizontal, vertical)
            )
            texels.append(color + (255,))
    return texels


def decode_color_word(word, punchthrough=False):
    """Return the 16 RGBA tuples of one ETC2 color word in raster order (y*4 + x)."""
    mode = color_mode(word, punchthrough)
    if mode in ("individual", "differential"):
        return _subblock_texels(word, mode, punchthrough)
    if mode == "T":
        return _t_texels(word, punchthrough)
    if mode == "H":
        return _h_texels(word, punchthrough)
    return _planar_texels(word)


def decode_alpha_word(word):
    """Return the 16 alpha values of one EAC alpha word (RGBA8) in raster order."""
    base = field(word, 63, 56)
    multiplier = field(word, 55, 52)
    table = ALPHA_MODIFIER_TABLE[field(word, 51, 48)]
    alphas = []
    for y in range(4):
        for x in range(4):
            alphas.append(clamp(base + table[alpha_index(word, x, y)] * multiplier))
    return alphas


def block_words(data):
    """Split the 16 memory bytes of a block into its two big-endian 64-bit words."""
    if len(data) != 16:
        raise ValueError(f"a block has 16 bytes, got {len(data)}")
    return int.from_bytes(data[0:8], "big"), int.from_bytes(data[8:16], "big")


def block_mode(data, format):
    first, second = block_words(data)
    if format == RGBA8:
        return color_mode(second)
    if format in (RGB8, RGB8A1):
        return color_mode(first, format == RGB8A1)
    return None


def decode_block(data, format):
    """Decode a block to 16 packed texels (R in bits 7:0) in raster order y*4 + x."""
    first, second = block_words(data)
    if format == RGB8:
        colors = decode_color_word(first)
    elif format == RGB8A1:
        colors = decode_color_word(first, punchthrough=True)
    elif format == RGBA8:
        alphas = decode_alpha_word(first)
        colors = [c[:3] + (a,) for c, a in zip(decode_color_word(second), alphas)]
    elif format == RESERVED:
        return [0] * 16
    else:
        raise ValueError(f"format {format} is not a 2-bit code")
    return [pack_texel(*c) for c in colors]
