ZIGZAG_4X4 = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)

# normAdjust4x4 with flat weights, ITU-T H.264 clause 8.5.9, row qP % 6, columns v0 v1 v2
NORM_ADJUST_4X4 = (
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
)

# block types of the ctok instruction: maxNumCoeff and startIdx
BLOCK_TYPES = {0: (16, 0), 1: (15, 1), 2: (4, 0), 3: (16, 0)}

# coeff_token, ITU-T H.264 clause 9.2.1, table of coeff_token by TrailingOnes and TotalCoeff.
# columns: TrailingOnes, TotalCoeff, then the codes for 0 <= nC < 2, 2 <= nC < 4, 4 <= nC < 8,
# 8 <= nC and nC = -1 (chroma DC 4:2:0).
COEFF_TOKEN_ROWS = (
    (0, 0, '1', '11', '1111', '0000 11', '01'),
    (0, 1, '0001 01', '0010 11', '0011 11', '0000 00', '0001 11'),
    (1, 1, '01', '10', '1110', '0000 01', '1'),
    (0, 2, '0000 0111', '0001 11', '0010 11', '0001 00', '0001 00'),
    (1, 2, '0001 00', '0011 1', '0111 1', '0001 01', '0001 10'),
    (2, 2, '001', '011', '1101', '0001 10', '001'),
    (0, 3, '0000 0011 1', '0000 111', '0010 00', '0010 00', '0000 11'),
    (1, 3, '0000 0110', '0010 10', '0110 0', '0010 01', '0000 011'),
    (2, 3, '0000 101', '0010 01', '0111 0', '0010 10', '0000 010'),
    (3, 3, '0001 1', '0101', '1100', '0010 11', '0001 01'),
    (0, 4, '0000 0001 11', '0000 0111', '0001 111', '0011 00', '0000 10'),
    (1, 4, '0000 0011 0', '0001 10', '0101 0', '0011 01', '0000 0011'),
    (2, 4, '0000 0101', '0001 01', '0101 1', '0011 10', '0000 0010'),
    (3, 4, '0000 11', '0100', '1011', '0011 11', '0000 000'),
    (0, 5, '0000 0000 111', '0000 0100', '0001 011', '0100 00', None),
    (1, 5, '0000 0001 10', '0000 110', '0100 0', '0100 01', None),
    (2, 5, '0000 0010 1', '0000 101', '0100 1', '0100 10', None),
    (3, 5, '0000 100', '0011 0', '1010', '0100 11', None),
    (0, 6, '0000 0000 0111 1', '0000 0011 1', '0001 001', '0101 00', None),
    (1, 6, '0000 0000 110', '0000 0110', '0011 10', '0101 01', None),
    (2, 6, '0000 0001 01', '0000 0101', '0011 01', '0101 10', None),
    (3, 6, '0000 0100', '0010 00', '1001', '0101 11', None),
    (0, 7, '0000 0000 0101 1', '0000 0001 111', '0001 000', '0110 00', None),
    (1, 7, '0000 0000 0111 0', '0000 0011 0', '0010 10', '0110 01', None),
    (2, 7, '0000 0000 101', '0000 0010 1', '0010 01', '0110 10', None),
    (3, 7, '0000 0010 0', '0001 00', '1000', '0110 11', None),
    (0, 8, '0000 0000 0100 0', '0000 0001 011', '0000 1111', '0111 00', None),
    (1, 8, '0000 0000 0101 0', '0000 0001 110', '0001 110', '0111 01', None),
    (2, 8, '0000 0000 0110 1', '0000 0001 101', '0001 101', '0111 10', None),
    (3, 8, '0000 0001 00', '0000 100', '0110 1', '0111 11', None),
    (0, 9, '0000 0000 0011 11', '0000 0000 1111', '0000 1011', '1000 00', None),
    (1, 9, '0000 0000 0011 10', '0000 0001 010', '0000 1110', '1000 01', None),
    (2, 9, '0000 0000 0100 1', '0000 0001 001', '0001 010', '1000 10', None),
    (3, 9, '0000 0000 100', '0000 0010 0', '0011 00', '1000 11', None),
    (0, 10, '0000 0000 0010 11', '0000 0000 1011', '0000 0111 1', '1001 00', None),
    (1, 10, '0000 0000 0010 10', '0000 0000 1110', '0000 1010', '1001 01', None),
    (2, 10, '0000 0000 0011 01', '0000 0000 1101', '0000 1101', '1001 10', None),
    (3, 10, '0000 0000 0110 0', '0000 0001 100', '0001 100', '1001 11', None),
    (0, 11, '0000 0000 0001 111', '0000 0000 1000', '0000 0101 1', '1010 00', None),
    (1, 11, '0000 0000 0001 110', '0000 0000 1010', '0000 0111 0', '1010 01', None),
    (2, 11, '0000 0000 0010 01', '0000 0000 1001', '0000 1001', '1010 10', None),
    (3, 11, '0000 0000 0011 00', '0000 0001 000', '0000 1100', '1010 11', None),
    (0, 12, '0000 0000 0001 011', '0000 0000 0111 1', '0000 0100 0', '1011 00', None),
    (1, 12, '0000 0000 0001 010', '0000 0000 0111 0', '0000 0101 0', '1011 01', None),
    (2, 12, '0000 0000 0001 101', '0000 0000 0110 1', '0000 0110 1', '1011 10', None),
    (3, 12, '0000 0000 0010 00', '0000 0000 1100', '0000 1000', '1011 11', None),
    (0, 13, '0000 0000 0000 1111', '0000 0000 0101 1', '0000 0011 01', '1100 00', None),
    (1, 13, '0000 0000 0000 001', '0000 0000 0101 0', '0000 0011 1', '1100 01', None),
    (2, 13, '0000 0000 0001 001', '0000 0000 0100 1', '0000 0100 1', '1100 10', None),
    (3, 13, '0000 0000 0001 100', '0000 0000 0110 0', '0000 0110 0', '1100 11', None),
    (0, 14, '0000 0000 0000 1011', '0000 0000 0011 1', '0000 0010 01', '1101 00', None),
    (1, 14, '0000 0000 0000 1110', '0000 0000 0010 11', '0000 0011 00', '1101 01', None),
    (2, 14, '0000 0000 0000 1101', '0000 0000 0011 0', '0000 0010 11', '1101 10', None),
    (3, 14, '0000 0000 0001 000', '0000 0000 0100 0', '0000 0010 10', '1101 11', None),
    (0, 15, '0000 0000 0000 0111', '0000 0000 0010 01', '0000 0001 01', '1110 00', None),
    (1, 15, '0000 0000 0000 1010', '0000 0000 0010 00', '0000 0010 00', '1110 01', None),
    (2, 15, '0000 0000 0000 1001', '0000 0000 0010 10', '0000 0001 11', '1110 10', None),
    (3, 15, '0000 0000 0000 1100', '0000 0000 0000 1', '0000 0001 10', '1110 11', None),
    (0, 16, '0000 0000 0000 0100', '0000 0000 0001 11', '0000 0000 01', '1111 00', None),
    (1, 16, '0000 0000 0000 0110', '0000 0000 0001 10', '0000 0001 00', '1111 01', None),
    (2, 16, '0000 0000 0000 0101', '0000 0000 0001 01', '0000 0000 11', '1111 10', None),
    (3, 16, '0000 0000 0000 1000', '0000 0000 0001 00', '0000 0000 10', '1111 11', None),
)

# total_zeros for 4x4 blocks, ITU-T H.264 clause 9.2.3, row tzVlcIndex - 1, column total_zeros
TOTAL_ZEROS_4X4 = (
    ('1', '011', '010', '0011', '0010', '00011', '00010', '000011', '000010', '0000011', '0000010', '00000011', '00000010', '000000011', '000000010', '000000001'),
    ('111', '110', '101', '100', '011', '0101', '0100', '0011', '0010', '00011', '00010', '000011', '000010', '000001', '000000'),
    ('0101', '111', '110', '101', '0100', '0011', '100', '011', '0010', '00011', '00010', '000001', '00001', '000000'),
    ('00011', '111', '0101', '0100', '110', '101', '100', '0011', '011', '0010', '00010', '00001', '00000'),
    ('0101', '0100', '0011', '111', '110', '101', '100', '011', '0010', '00001', '0001', '00000'),
    ('000001', '00001', '111', '110', '101', '100', '011', '010', '0001', '001', '000000'),
    ('000001', '00001', '101', '100', '011', '11', '010', '0001', '001', '000000'),
    ('000001', '0001', '00001', '011', '11', '10', '010', '001', '000000'),
    ('000001', '000000', '0001', '11', '10', '001', '01', '00001'),
    ('00001', '00000', '001', '11', '10', '01', '0001'),
    ('0000', '0001', '001', '010', '1', '011'),
    ('0000', '0001', '01', '1', '001'),
    ('000', '001', '1', '01'),
    ('00', '01', '1'),
    ('0', '1'),
)

# total_zeros for chroma DC 4:2:0, ITU-T H.264 clause 9.2.3
TOTAL_ZEROS_CHROMA_DC = (
    ('1', '01', '001', '000'),
    ('1', '01', '00'),
    ('1', '0'),
)

# run_before, ITU-T H.264 clause 9.2.3, row min(zerosLeft, 7) - 1, column run_before
RUN_BEFORE = (
    ('1', '0'),
    ('1', '01', '00'),
    ('11', '10', '01', '00'),
    ('11', '10', '01', '001', '000'),
    ('11', '10', '011', '010', '001', '000'),
    ('11', '000', '001', '011', '010', '101', '100'),
    ('111', '110', '101', '100', '011', '010', '001', '0001', '00001', '000001', '0000001', '00000001', '000000001', '0000000001', '00000000001'),
)


def _codes():
    coeff_token = [dict() for _ in range(5)]
    for trailing_ones, total_coeff, *codes in COEFF_TOKEN_ROWS:
        for table, code in enumerate(codes):
            if code is not None:
                coeff_token[table][code.replace(' ', '')] = (total_coeff, trailing_ones)
    total_zeros = [{code: zeros for zeros, code in enumerate(row)} for row in TOTAL_ZEROS_4X4]
    chroma_total_zeros = [{code: zeros for zeros, code in enumerate(row)} for row in TOTAL_ZEROS_CHROMA_DC]
    run_before = [{code: run for run, code in enumerate(row)} for row in RUN_BEFORE]
    return coeff_token, total_zeros, chroma_total_zeros, run_before


COEFF_TOKEN_DECODE, TOTAL_ZEROS_DECODE, CHROMA_TOTAL_ZEROS_DECODE, RUN_BEFORE_DECODE = _codes()
COEFF_TOKEN_ENCODE = [{value: code for code, value in table.items()} for table in COEFF_TOKEN_DECODE]


def coeff_token_table(block_type, nc):
    if block_type == 2:
        return 4
    if nc < 2:
        return 0
    if nc < 4:
        return 1
    if nc < 8:
        return 2
    return 3


def signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


# exp-golomb codes
def ue_bits(value):
    if value < 0:
        raise ValueError('ue(v) of a negative value')
    code = bin(value + 1)[2:]
    return '0' * (len(code) - 1) + code


def se_bits(value):
    return ue_bits(2 * value - 1 if value > 0 else -2 * value)


def u_bits(n, value):
    if not 0 <= value < (1 << n) and n:
        raise ValueError(f'{value} does not fit in {n} bits')
    return format(value, f'0{n}b') if n else ''


class BitWriter:
    def __init__(self):
        self.bits = []

    def append(self, bits):
        bits = bits.replace(' ', '')
        if set(bits) - {'0', '1'}:
            raise ValueError(f'not a bit string: {bits!r}')
        self.bits.append(bits)
        return self

    def u(self, n, value):
        return self.append(u_bits(n, value))

    def ue(self, value):
        return self.append(ue_bits(value))

    def se(self, value):
        return self.append(se_bits(value))

    def residual(self, coefficients, block_type, nc=0):
        return self.append(encode_residual(coefficients, block_type, nc))

    def rbsp_trailing(self):
        self.append('1')
        return self.append('0' * (-len(self) % 8))

    def __len__(self):
        return sum(len(bits) for bits in self.bits)

    def string(self):
        return ''.join(self.bits)

    def words(self):
        return pack_words(self.string())


def pack_words(bits):
    bits = bits + '0' * (-len(bits) % 32)
    return [int(bits[i:i + 32], 2) for i in range(0, len(bits), 32)]


# cavlc residual encoder, the inverse of ITU-T H.264 clause 9.2
def encode_level(level_code, suffix_length):
    if suffix_length == 0:
        if level_code < 14:
            return '0' * level_code + '1'
        if level_code < 30:
            return '0' * 14 + '1' + u_bits(4, level_code - 14)
        escape = level_code - 30
    else:
        if level_code < (15 << suffix_length):
            return '0' * (level_code >> suffix_length) + '1' \
                + u_bits(suffix_length, level_code & ((1 << suffix_length) - 1))
        escape = level_code - (15 << suffix_length)
    if escape >= 4096:
        raise ValueError('level needs level_prefix over 15')
    return '0' * 15 + '1' + u_bits(12, escape)


def block_positions(coefficients, block_type):
    max_coeff, start = BLOCK_TYPES[block_type]
    coefficients = list(coefficients)
    if block_type == 2:
        if len(coefficients) != 4:
            raise ValueError('a chroma DC block has 4 coefficients')
        return coefficients
    if len(coefficients) != 16:
        raise ValueError('a 4x4 block has 16 coefficients in scan order')
    if block_type == 1 and coefficients[0]:
        raise ValueError('element 0 of an AC block must be zero')
    return coefficients[start:start + max_coeff]


def encode_residual(coefficients, block_type, nc=0):
    max_coeff, _ = BLOCK_TYPES[block_type]
    values = block_positions(coefficients, block_type)
    positions = [k for k, value in enumerate(values) if value]
    levels = [values[k] for k in reversed(positions)]
    total_coeff = len(levels)
    trailing_ones = 0
    while trailing_ones < min(3, total_coeff) and abs(levels[trailing_ones]) == 1:
        trailing_ones += 1

    bits = [COEFF_TOKEN_ENCODE[coeff_token_table(block_type, nc)][(total_coeff, trailing_ones)]]
    if total_coeff == 0:
        return ''.join(bits)

    # levels
    suffix_length = 1 if total_coeff > 10 and trailing_ones < 3 else 0
    for i, level in enumerate(levels):
        if i < trailing_ones:
            bits.append('1' if level < 0 else '0')
            continue
        level_code = 2 * level - 2 if level > 0 else -2 * level - 1
        if i == trailing_ones and trailing_ones < 3:
            level_code -= 2
        bits.append(encode_level(level_code, suffix_length))
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    # total_zeros and runs
    zeros_left = positions[-1] + 1 - total_coeff
    if total_coeff < max_coeff:
        if block_type == 2:
            bits.append(TOTAL_ZEROS_CHROMA_DC[total_coeff - 1][zeros_left])
        else:
            bits.append(TOTAL_ZEROS_4X4[total_coeff - 1][zeros_left])
    descending = list(reversed(positions))
    for i in range(total_coeff - 1):
        if zeros_left == 0:
            break
        run = descending[i] - descending[i + 1] - 1
        bits.append(RUN_BEFORE[min(zeros_left, 7) - 1][run])
        zeros_left -= run
    return ''.join(bits)


# software decoder of one residual block from a bit string, the model's counterpart
def decode_residual(bits, block_type, nc=0, position=0):
    max_coeff, start = BLOCK_TYPES[block_type]

    def take(table):
        nonlocal position
        for length in range(1, 17):
            code = bits[position:position + length]
            if code in table:
                position += length
                return table[code]
        raise ValueError('invalid code')

    total_coeff, trailing_ones = take(COEFF_TOKEN_DECODE[coeff_token_table(block_type, nc)])
    levels = []
    suffix_length = 1 if total_coeff > 10 and trailing_ones < 3 else 0
    for i in range(total_coeff):
        if i < trailing_ones:
            levels.append(-1 if bits[position] == '1' else 1)
            position += 1
            continue
        prefix = 0
        while bits[position] == '0':
            prefix += 1
            position += 1
        position += 1
        if prefix > 15:
            raise ValueError('level_prefix over 15')
        size = 4 if prefix == 14 and suffix_length == 0 else 12 if prefix == 15 else suffix_length
        suffix = int(bits[position:position + size], 2) if size else 0
        position += size
        level_code = (min(15, prefix) << suffix_length) + suffix
        if prefix == 15 and suffix_length == 0:
            level_code += 15
        if i == trailing_ones and trailing_ones < 3:
            level_code += 2
        level = (level_code + 2) >> 1 if level_code % 2 == 0 else (-level_code - 1) >> 1
        levels.append(level)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    zeros_left = 0
    if 0 < total_coeff < max_coeff:
        table = CHROMA_TOTAL_ZEROS_DECODE if block_type == 2 else TOTAL_ZEROS_DECODE
        zeros_left = take(table[total_coeff - 1])
    values = [0] * (4 if block_type == 2 else 16)
    index = total_coeff + zeros_left - 1
    for i, level in enumerate(levels):
        if i:
            run = take(RUN_BEFORE_DECODE[min(zeros_left, 7) - 1]) if zeros_left else 0
            zeros_left -= run
            index -= run + 1
        values[start + index] = level
    return values, position


# reference transforms, ITU-T H.264 clauses 8.5.9 to 8.5.12
def inverse_zigzag(scan):
    raster = [0] * 16
    for k, value in enumerate(scan):
        raster[ZIGZAG_4X4[k]] = value
    return raster


def level_scale_4x4(qp_remainder, i, j):
    v0, v1, v2 = NORM_ADJUST_4X4[qp_remainder]
    if i % 2 == 0 and j % 2 == 0:
        return 16 * v0
    if i % 2 == 1 and j % 2 == 1:
        return 16 * v1
    return 16 * v2


def dequantize_4x4(raster, qp):
    out = []
    for pos, c in enumerate(raster):
        scale = level_scale_4x4(qp % 6, pos // 4, pos % 4)
        if qp >= 24:
            out.append((c * scale) << (qp // 6 - 4))
        else:
            out.append((c * scale + (1 << (3 - qp // 6))) >> (4 - qp // 6))
    return out


def inverse_transform_4x4(d):
    f = [0] * 16
    for i in range(4):
        row = d[4 * i:4 * i + 4]
        e0 = row[0] + row[2]
        e1 = row[0] - row[2]
        e2 = (row[1] >> 1) - row[3]
        e3 = row[1] + (row[3] >> 1)
        f[4 * i:4 * i + 4] = [e0 + e3, e1 + e2, e1 - e2, e0 - e3]
    r = [0] * 16
    for j in range(4):
        col = [f[4 * i + j] for i in range(4)]
        g0 = col[0] + col[2]
        g1 = col[0] - col[2]
        g2 = (col[1] >> 1) - col[3]
        g3 = col[1] + (col[3] >> 1)
        for i, h in enumerate((g0 + g3, g1 + g2, g1 - g2, g0 - g3)):
            r[4 * i + j] = (h + 32) >> 6
    return r


def residual_4x4(scan, qp, dc=None):
    d = dequantize_4x4(inverse_zigzag(scan), qp)
    if dc is not None:
        d[0] = dc
    return inverse_transform_4x4(d)


def reconstruct_4x4(scan, qp, prediction, dc=None):
    residual = residual_4x4(scan, qp, dc)
    return [clip1(p + r) for p, r in zip(prediction, residual)]


def luma_dc(scan, qp):
    c = inverse_zigzag(scan)
    hadamard = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))
    rows = [[sum(hadamard[i][k] * c[4 * k + j] for k in range(4)) for j in range(4)] for i in range(4)]
    f = [sum(rows[i][k] * hadamard[k][j] for k in range(4)) for i in range(4) for j in range(4)]
    scale = level_scale_4x4(qp % 6, 0, 0)
    if qp >= 36:
        return [(value * scale) << (qp // 6 - 6) for value in f]
    return [(value * scale + (1 << (5 - qp // 6))) >> (6 - qp // 6) for value in f]


def chroma_dc(values, qp):
    c0, c1, c2, c3 = values
    f = [c0 + c1 + c2 + c3, c0 - c1 + c2 - c3, c0 + c1 - c2 - c3, c0 - c1 - c2 + c3]
    scale = level_scale_4x4(qp % 6, 0, 0)
    return [((value * scale) << (qp // 6)) >> 5 for value in f]


# reference interpolation, ITU-T H.264 clause 8.4.2.2
def picture_sample(picture, x, y):
    height = len(picture)
    width = len(picture[0])
    return picture[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)]


def _tap(values):
    a, b, c, d, e, f = values
    return a - 5 * b + 20 * c + 20 * d - 5 * e + f


def luma_sample(picture, x, y, x_frac, y_frac):
    def s(dx, dy):
        return picture_sample(picture, x + dx, y + dy)

    def b1(dy):
        return _tap([s(dx, dy) for dx in range(-2, 4)])

    def h1(dx):
        return _tap([s(dx, dy) for dy in range(-2, 4)])

    G = s(0, 0)
    H = s(1, 0)
    M = s(0, 1)
    b = clip1((b1(0) + 16) >> 5)
    h = clip1((h1(0) + 16) >> 5)
    m = clip1((h1(1) + 16) >> 5)
    s_half = clip1((b1(1) + 16) >> 5)
    j = clip1((_tap([h1(dx) for dx in range(-2, 4)]) + 512) >> 10)
    table = {
        (0, 0): G, (0, 1): (G + h + 1) >> 1, (0, 2): h, (0, 3): (M + h + 1) >> 1,
        (1, 0): (G + b + 1) >> 1, (1, 1): (b + h + 1) >> 1, (1, 2): (h + j + 1) >> 1,
        (1, 3): (h + s_half + 1) >> 1,
        (2, 0): b, (2, 1): (b + j + 1) >> 1, (2, 2): j, (2, 3): (j + s_half + 1) >> 1,
        (3, 0): (H + b + 1) >> 1, (3, 1): (b + m + 1) >> 1, (3, 2): (j + m + 1) >> 1,
        (3, 3): (m + s_half + 1) >> 1,
    }
    return table[(x_frac, y_frac)]


def luma_block(picture, x, y, mv_x, mv_y, width, height):
    x_int = x + (mv_x >> 2)
    y_int = y + (mv_y >> 2)
    return [[luma_sample(picture, x_int + i, y_int + r, mv_x & 3, mv_y & 3) for i in range(width)]
            for r in range(height)]


def chroma_block(picture, x, y, mv_x, mv_y, width, height):
    x_frac = mv_x & 7
    y_frac = mv_y & 7
    x_int = x + (mv_x >> 3)
    y_int = y + (mv_y >> 3)
    out = []
    for r in range(height):
        row = []
        for i in range(width):
            a = picture_sample(picture, x_int + i, y_int + r)
            b = picture_sample(picture, x_int + i + 1, y_int + r)
            c = picture_sample(picture, x_int + i, y_int + r + 1)
            d = picture_sample(picture, x_int + i + 1, y_int + r + 1)
            row.append(((8 - x_frac) * (8 - y_frac) * a + x_frac * (8 - y_frac) * b
                        + (8 - x_frac) * y_frac * c + x_frac * y_frac * d + 32) >> 6)
        out.append(row)
    return out
