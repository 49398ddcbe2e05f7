"""Bit-exact reference model of Coruh-CPR at its ports (Coruh-CPR interface, sections Packets, Data flow and Arithmetic)."""

BIT_DEPTH = 10
PIXEL_MAX = (1 << BIT_DEPTH) - 1
INTER_POST_ROUND = 4
ROW_CLAMP_BITS = BIT_DEPTH + 8
COL_CLAMP_BITS = max(BIT_DEPTH + 6, 16)
DEQUANT_MIN = -(1 << (7 + BIT_DEPTH))
DEQUANT_MAX = (1 << (7 + BIT_DEPTH)) - 1

DCT = 0
ADST = 1


# Integer arithmetic

def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clamp_bits(value, bits):
    return clip3(-(1 << (bits - 1)), (1 << (bits - 1)) - 1, value)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


def unpack(word, width, count, signed):
    values = []
    for lane in range(count):
        field = (word >> (width * lane)) & ((1 << width) - 1)
        values.append(to_signed(field, width) if signed else field)
    return values


# Difference weight mask process (AV1 specification, section 7.11.3.12)

def mask_weight(pred0, pred1, polarity):
    diff = round2(abs(pred0 - pred1), (BIT_DEPTH - 8) + INTER_POST_ROUND)
    mask = clip3(0, 64, 38 + diff // 16)
    return 64 - mask if polarity else mask


# Mask blend process (AV1 specification, section 7.11.3.14)

def blend(pred0, pred1, weight):
    return clip3(0, PIXEL_MAX, round2(weight * pred0 + (64 - weight) * pred1, 6 + INTER_POST_ROUND))


# Reconstruct process, dequantization steps (AV1 specification, section 7.12.3)

def dequant(level, quantizer):
    # dqDenom is 1 for TX_4X4 and TX_8X8, so the division drops out
    product = level * quantizer
    sign = -1 if product < 0 else 1
    return clip3(DEQUANT_MIN, DEQUANT_MAX, sign * (abs(product) & 0xFFFFFF))


# Butterfly functions (AV1 specification, section 7.13.2.1)

COS128_LOOKUP = [
    4096, 4095, 4091, 4085, 4076, 4065, 4052, 4036,
    4017, 3996, 3973, 3948, 3920, 3889, 3857, 3822,
    3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461,
    3406, 3349, 3290, 3229, 3166, 3102, 3035, 2967,
    2896, 2824, 2751, 2675, 2598, 2520, 2440, 2359,
    2276, 2191, 2106, 2019, 1931, 1842, 1751, 1660,
    1567, 1474, 1380, 1285, 1189, 1092, 995, 897,
    799, 700, 601, 501, 401, 301, 201, 101, 0,
]


def cos128(angle):
    angle &= 255
    if angle <= 64:
        return COS128_LOOKUP[angle]
    if angle <= 128:
        return -COS128_LOOKUP[128 - angle]
    if angle <= 192:
        return -COS128_LOOKUP[angle - 128]
    return COS128_LOOKUP[256 - angle]


def sin128(angle):
    return cos128(angle - 64)


def brev(bits, value):
    result = 0
    for i in range(bits):
        result |= ((value >> i) & 1) << (bits - 1 - i)
    return result


class Transform1d:
    """One in-place 1-D inverse transform on the array t.

    Every Hadamard step saturates its sum and difference to r bits, while the
    rotations and the ADST4 products stay exact.
    """

    def __init__(self, values, clamp_range):
        self.t = list(values)
        self.r = clamp_range

    def butterfly(self, a, b, angle, flip):
        x = self.t[a] * cos128(angle) - self.t[b] * sin128(angle)
        y = self.t[a] * sin128(angle) + self.t[b] * cos128(angle)
        self.t[a] = round2(x, 12)
        self.t[b] = round2(y, 12)
        if flip:
            self.t[a], self.t[b] = self.t[b], self.t[a]

    def hadamard(self, a, b, flip):
        if flip:
            a, b = b, a
        x = self.t[a]
        y = self.t[b]
        self.t[a] = clamp_bits(x + y, self.r)
        self.t[b] = clamp_bits(x - y, self.r)

    # Inverse DCT array permutation process and inverse DCT process (AV1 specification, sections 7.13.2.2 and 7.13.2.3)
    def inverse_dct(self, n):
        copy = list(self.t)
        for i in range(1 << n):
            self.t[i] = copy[brev(n, i)]
        if n >= 3:
            for i in range(2):
                self.butterfly(4 + i, 7 - i, 56 - 32 * i, 0)
        for i in range(2):
            self.butterfly(2 * i, 2 * i + 1, 32 + 16 * i, 1 - i)
        if n >= 3:
            for i in range(2):
                self.hadamard(4 + 2 * i, 5 + 2 * i, i)
        for i in range(2):
            self.hadamard(i, 3 - i, 0)
        if n >= 3:
            self.butterfly(6, 5, 32, 1)
            for i in range(4):
                self.hadamard(i, 7 - i, 0)

    # Inverse ADST4 process (AV1 specification, section 7.13.2.6)
    def inverse_adst4(self):
        t = self.t
        sinpi_1_9, sinpi_2_9, sinpi_3_9, sinpi_4_9 = 1321, 2482, 3344, 3803
        s0 = sinpi_1_9 * t[0]
        s1 = sinpi_2_9 * t[0]
        s2 = sinpi_3_9 * t[1]
        s3 = sinpi_4_9 * t[2]
        s4 = sinpi_1_9 * t[2]
        s5 = sinpi_2_9 * t[3]
        s6 = sinpi_4_9 * t[3]
        a7 = t[0] - t[2]
        b7 = a7 + t[3]
        s0 = s0 + s3
        s1 = s1 - s4
        s3 = s2
        s2 = sinpi_3_9 * b7
        s0 = s0 + s5
        s1 = s1 - s6
        x0 = s0 + s3
        x1 = s1 + s3
        x2 = s2
        x3 = s0 + s1 - s3
        self.t = [round2(x0, 12), round2(x1, 12), round2(x2, 12), round2(x3, 12)]

    # Inverse ADST input and output array permutation processes, inverse ADST8 process
    # (AV1 specification, sections 7.13.2.4, 7.13.2.5 and 7.13.2.7)
    def inverse_adst8(self):
        copy = list(self.t)
        for i in range(8):
            self.t[i] = copy[i - 1] if i & 1 else copy[8 - i - 1]
        for i in range(4):
            self.butterfly(2 * i, 2 * i + 1, 60 - 16 * i, 1)
        for i in range(4):
            self.hadamard(i, 4 + i, 0)
        for i in range(2):
            self.butterfly(4 + 3 * i, 5 + i, 48 - 32 * i, 1)
        for i in range(2):
            for j in range(2):
                self.hadamard(4 * j + i, 2 + 4 * j + i, 0)
        for i in range(2):
            self.butterfly(2 + 4 * i, 3 + 4 * i, 32, 1)
        copy = list(self.t)
        for i in range(8):
            a = (i >> 3) & 1
            b = ((i >> 2) & 1) ^ ((i >> 3) & 1)
            c = ((i >> 1) & 1) ^ ((i >> 2) & 1)
            d = (i & 1) ^ ((i >> 1) & 1)
            index = ((d << 3) | (c << 2) | (b << 1) | a) >> 1
            self.t[i] = -copy[index] if i & 1 else copy[index]

    def run(self, kind, n):
        if kind == DCT:
            self.inverse_dct(n)
        elif n == 2:
            self.inverse_adst4()
        else:
            self.inverse_adst8()
        return self.t


def inverse_transform_1d(values, kind, clamp_range):
    size = len(values)
    n = 2 if size == 4 else 3
    return Transform1d(values, clamp_range).run(kind, n)


# 2-D inverse transform process (AV1 specification, section 7.13.3)

def inverse_transform_2d(coefficients, size, tx_type):
    """coefficients: size x size dequantized values, [row][column].
    tx_type bit 0 selects the row transform, bit 1 the column transform (0 DCT, 1 ADST)."""
    row_kind = tx_type & 1
    col_kind = (tx_type >> 1) & 1
    row_shift = 0 if size == 4 else 1
    residual = []
    for i in range(size):
        row = [clamp_bits(v, ROW_CLAMP_BITS) for v in coefficients[i]]
        row = inverse_transform_1d(row, row_kind, ROW_CLAMP_BITS)
        residual.append([clamp_bits(round2(v, row_shift), COL_CLAMP_BITS) for v in row])
    for j in range(size):
        column = [residual[i][j] for i in range(size)]
        column = inverse_transform_1d(column, col_kind, COL_CLAMP_BITS)
        for i in range(size):
            residual[i][j] = round2(column[i], 4)
    return residual


# Block geometry

def block_size(width_code, height_code):
    return 8 << width_code, 8 << height_code


def transform_blocks(width, height, tx_size):
    """Origins of the transform blocks in raster order."""
    return [(tx * tx_size, ty * tx_size)
            for ty in range(height // tx_size) for tx in range(width // tx_size)]


def quad_order(width, height, tx_size):
    """Origins (x, y) of the quads of a block in stream order."""
    quads = []
    for ox, oy in transform_blocks(width, height, tx_size):
        for row in range(tx_size):
            for column in range(tx_size // 4):
                quads.append((ox + 4 * column, oy + row))
    return quads


def neighbor_order(width, height, tx_size):
    """Neighbor beats in completion order: (quad index, is_row, beat index)."""
    beats = []
    column_count = [0] * (height // 4)
    for index, (x, y) in enumerate(quad_order(width, height, tx_size)):
        if x + 4 == width:
            column_count[y // 4] += 1
            if column_count[y // 4] == 4:
                beats.append((index, 0, y // 4))
        if y + 1 == height:
            beats.append((index, 1, x // 4))
    return beats


# Packets

def block_header(width_code, height_code, tx8, polarity, segment):
    return (width_code << 1) | (height_code << 3) | (tx8 << 5) | (polarity << 6) | (segment << 7)


def config_beats(table):
    """table: eight (dc, ac) pairs; returns the two payload beats."""
    beats = []
    for half in range(2):
        word = 0
        for k in range(4):
            dc, ac = table[4 * half + k]
            word |= ((ac << 13) | dc) << (26 * k)
        beats.append(word)
    return beats


class Block:
    def __init__(self, width_code, height_code, tx8, polarity, segment, dc, ac):
        self.width, self.height = block_size(width_code, height_code)
        self.tx_size = 8 if tx8 else 4
        self.polarity = polarity
        self.segment = segment
        self.dc = dc
        self.ac = ac
        self.quads = quad_order(self.width, self.height, self.tx_size)
        self.pred0 = []
        self.pred1 = []

    @property
    def quad_count(self):
        return len(self.quads)

    @property
    def quads_per_transform(self):
        return self.tx_size * self.tx_size // 4

    @property
    def transform_count(self):
        return self.quad_count // self.quads_per_transform


class Parser:
    """Packet framing and the quantizer table; the table is cleared by reset."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [(0, 0)] * 8
        self.block = None
        self.config = None
        self.remaining = 0
        self.blocks = []

    def beat(self, data):
        if self.config is not None:
            for k in range(4):
                field = (data >> (26 * k)) & ((1 << 26) - 1)
                self.table[4 * self.config + k] = (field & 0x1FFF, field >> 13)
            self.config += 1
            if self.config == 2:
                self.config = None
            return
        if self.block is not None:
            samples = unpack(data, 16, 8, True)
            target = self.block.pred0 if len(self.block.pred0) < self.block.quad_count else self.block.pred1
            target.append(samples[:4])
            target.append(samples[4:])
            if len(self.block.pred1) == self.block.quad_count:
                self.blocks.append(self.block)
                self.block = None
            return
        if data & 1:
            self.config = 0
            return
        segment = (data >> 7) & 7
        dc, ac = self.table[segment]
        self.block = Block((data >> 1) & 3, (data >> 3) & 3, (data >> 5) & 1, (data >> 6) & 1, segment, dc, ac)


def parse(pd_beats):
    parser = Parser()
    for _last, data in pd_beats:
        parser.beat(data)
    if parser.block is not None or parser.config is not None:
        raise ValueError("prediction stream ends inside a packet")
    return parser.blocks


# Forward path

def forward_block(block, source_quads):
    """Returns (residual beats, weight beats, blended quads, residual quads)."""
    res_beats, wt_beats, blended, residuals = [], [], [], []
    per_transform = block.quads_per_transform
    for index in range(block.quad_count):
        p0 = block.pred0[index]
        p1 = block.pred1[index]
        weights = [mask_weight(p0[i], p1[i], block.polarity) for i in range(4)]
        pred = [blend(p0[i], p1[i], weights[i]) for i in range(4)]
        source = unpack(source_quads[index], 10, 4, False)
        residual = [source[i] - pred[i] for i in range(4)]
        res_last = int((index + 1) % per_transform == 0)
        wt_last = int(index + 1 == block.quad_count)
        res_beats.append((res_last, pack(residual, 11)))
        wt_beats.append((wt_last, pack(weights, 7)))
        blended.append(pred)
        residuals.append(residual)
    return res_beats, wt_beats, blended, residuals


# Reconstruction path

def reconstruct_transform(level_beats, tx_size, tx_type, dc, ac):
    """level_beats: raster-order lists of four levels; returns tx_size x tx_size residual."""
    levels = [v for beat in level_beats for v in beat]
    coefficients = []
    for i in range(tx_size):
        row = []
        for j in range(tx_size):
            k = i * tx_size + j
            row.append(dequant(levels[k], dc if k == 0 else ac))
        coefficients.append(row)
    return inverse_transform_2d(coefficients, tx_size, tx_type)


def reconstruct_block(block, blended, level_beats):
    """level_beats: (type, four levels) per beat for this block; returns (rec beats, nbr beats)."""
    beats_per_transform = block.quads_per_transform
    size = block.tx_size
    picture = {}
    rec_beats = []
    quad_index = 0
    for transform in range(block.transform_count):
        beats = level_beats[transform * beats_per_transform:(transform + 1) * beats_per_transform]
        tx_type = beats[0][0]
        residual = reconstruct_transform([levels for _type, levels in beats], size, tx_type, block.dc, block.ac)
        for row in range(size):
            for column in range(size // 4):
                x, y = block.quads[quad_index]
                pred = blended[quad_index]
                pixels = [clip3(0, PIXEL_MAX, pred[i] + residual[row][4 * column + i]) for i in range(4)]
                for i in range(4):
                    picture[(x + i, y)] = pixels[i]
                last = int(quad_index + 1 == block.quad_count)
                rec_beats.append((last, pack(pixels, 10)))
                quad_index += 1
    nbr_beats = []
    order = neighbor_order(block.width, block.height, size)
    for position, (_quad, is_row, beat) in enumerate(order):
        if is_row:
            pixels = [picture[(4 * beat + i, block.height - 1)] for i in range(4)]
        else:
            pixels = [picture[(block.width - 1, 4 * beat + i)] for i in range(4)]
        last = int(position + 1 == len(order))
        nbr_beats.append((last, is_row, pack(pixels, 10)))
    return rec_beats, nbr_beats


# Whole streams

def run(pd_beats, src_beats, lvl_beats):
    """lvl_beats: (block_end, last, type, data) tuples. Returns every output stream."""
    blocks = parse(pd_beats)
    outputs = {"res": [], "wt": [], "rec": [], "nbr": []}
    src_pos = 0
    lvl_pos = 0
    for block in blocks:
        res, wt, blended, _ = forward_block(block, src_beats[src_pos:src_pos + block.quad_count])
        src_pos += block.quad_count
        outputs["res"] += res
        outputs["wt"] += wt
        beats = []
        current_type = 0
        for k in range(block.quad_count):
            _end, last, tx_type, data = lvl_beats[lvl_pos + k]
            if k % block.quads_per_transform == 0:
                current_type = tx_type
            beats.append((current_type, unpack(data, 16, 4, True)))
        lvl_pos += block.quad_count
        rec, nbr = reconstruct_block(block, blended, beats)
        outputs["rec"] += rec
        outputs["nbr"] += nbr
    if src_pos != len(src_beats) or lvl_pos != len(lvl_beats):
        raise ValueError("source or level stream does not match the blocks")
    outputs["blocks"] = blocks
    return outputs
