# Bagamoyo-OFE reference model

from dataclasses import dataclass, field

import numpy as np

LEVELS = (3, 2, 1, 0)
STRIP_WIDTH = 64
ITERATIONS = 4
LANE_ROW_STEP = 3
DRAIN_PASSES = 11
WINDOW_RADIUS = 2

BAND_WIDTH = 128
TEMPLATE_WIDTH = 72
BAND_BEATS = 11
TEMPLATE_BEATS = 6
PAIR_BEATS = BAND_BEATS + TEMPLATE_BEATS
PAIRS_BEYOND_HEIGHT = 47
BAND_ROW_LEAD = 21
TEMPLATE_ROW_LAG = 34
PIXELS_PER_BEAT = 12

COARSE_PACKET_BEATS = 16
HOMOGRAPHY_PACKET_BEATS = 3

COUNTER_LIMIT = 0xFFFF


# Fixed-point helpers

def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return min(max(value, -high - 1), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# Registers

@dataclass
class Registers:
    frame_width: int = 3840
    frame_height: int = 2160
    lam: int = 64
    reach: int = 2
    # register values indexed by level, so BAND_ORIGIN_0 comes first
    band_origin: tuple = (0, 0, 0, 0)

    def check(self):
        assert self.frame_width % 16 == 0 and 128 <= self.frame_width <= 4096
        assert self.frame_height % 8 == 0 and 16 <= self.frame_height <= 2304
        assert 0 <= self.lam <= 0xFFFF and 0 <= self.reach <= 0xFFFF
        assert len(self.band_origin) == 4

    def reach_columns(self):
        return min(self.reach & 15, 14)

    def origin(self, level):
        value = self.band_origin[level]
        return to_signed(value, 8), to_signed(value >> 8, 8)


def band_origin_value(ox, oy):
    return (to_unsigned(oy, 8) << 8) | to_unsigned(ox, 8)


# Level and strip geometry

@dataclass
class Strip:
    level: int
    index: int
    x0: int
    width: int
    height: int
    ox: int
    oy: int

    def passes(self):
        return self.height + DRAIN_PASSES


def level_size(registers, level):
    return registers.frame_width >> level, registers.frame_height >> level


def level_strips(registers, level):
    width, height = level_size(registers, level)
    ox, oy = registers.origin(level)
    strips = []
    for index, x0 in enumerate(range(0, width, STRIP_WIDTH)):
        strips.append(Strip(level, index, x0, min(STRIP_WIDTH, width - x0), height, ox, oy))
    return strips


# Reciprocal

def recip_table():
    table = []
    for index in range(1024):
        # round 2^21 / (1024 + i + 0.5) to nearest, ties away from zero
        numerator = 1 << 22
        denominator = 2049 + 2 * index
        seed = (2 * numerator + denominator) // (2 * denominator)
        table.append(seed - 1024)
    return table


RECIP_TABLE = recip_table()


def recip(m):
    assert 1 << 23 <= m < 1 << 24, m
    seed = 1024 + RECIP_TABLE[(m >> 13) & 1023]
    product = rnd(m * seed, 11)
    correction = (1 << 24) - product
    return min(rnd(seed * correction, 11), 1 << 23)


# Seed unit

def seed_flow(coefficients, column, row):
    hx0, hx1, hy0, hy1, hw0, hw1 = coefficients
    xh = hx0 + rnd(hx1 * column, 8)
    yh = hy0 + rnd(hy1 * column, 8)
    wh = clamp(hw0 + hw1 * column, 1 << 27, (1 << 29) - 1)

    # normalize W to [1, 2) with 23 fraction bits
    if wh >= 1 << 28:
        m, exponent = rnd(wh, 5), 0
    else:
        m, exponent = rnd(wh, 4), 1
    m = min(m, (1 << 24) - 1)

    q = recip(m)
    u0 = saturate(rnd(xh * q, 38 - exponent) - 32 * column, 16)
    v0 = saturate(rnd(yh * q, 38 - exponent) - 32 * row, 16)
    return u0, v0


def seed_strip(strip, homography_rows):
    u = np.zeros((strip.height, strip.width), dtype=np.int64)
    v = np.zeros_like(u)
    for y in range(strip.height):
        for x in range(strip.width):
            u[y, x], v[y, x] = seed_flow(homography_rows[y], strip.x0 + x, y)
    return u, v


# Strip loader: flow upsampling

def upsample_strip(strip, packet_u, packet_v):
    u = np.zeros((strip.height, strip.width), dtype=np.int64)
    v = np.zeros_like(u)
    for y in range(strip.height):
        for x in range(strip.width):
            u[y, x] = saturate(2 * int(packet_u[y, x >> 1]), 16)
            v[y, x] = saturate(2 * int(packet_v[y, x >> 1]), 16)
    return u, v


# Tensor unit

def gradients(template):
    # template rows hold strip columns -1 to ws, already clamped to the frame
    t = template.astype(np.int64)
    height = t.shape[0]
    rows = np.arange(height)
    ix = t[:, 2:] - t[:, :-2]
    inner = t[:, 1:-1]
    iy = inner[np.minimum(rows + 1, height - 1)] - inner[np.maximum(rows - 1, 0)]
    return ix, iy


def window_sum(values):
    height, width = values.shape
    padded = np.pad(values.astype(np.int64), WINDOW_RADIUS)
    total = np.zeros((height, width), dtype=np.int64)
    for dy in range(2 * WINDOW_RADIUS + 1):
        for dx in range(2 * WINDOW_RADIUS + 1):
            total += padded[dy:dy + height, dx:dx + width]
    return total


def tensor_products(ix, iy):
    height, width = ix.shape
    gxx = np.zeros((height, width), dtype=np.int64)
    gxy = np.zeros_like(gxx)
    gyy = np.zeros_like(gxx)
    for y in range(height):
        for x in range(width):
            gx, gy = int(ix[y, x]), int(iy[y, x])
            gxx[y, x] = rnd(gx * gx, 6)
            gxy[y, x] = rnd(gx * gy, 6)
            gyy[y, x] = rnd(gy * gy, 6)
    return gxx, gxy, gyy


def tensor_inverse(sxx, sxy, syy, lam):
    a = sxx + lam
    b = sxy
    d = syy + lam

    # rounded products can leave det at zero or below, and the pixel then keeps its flow
    det = a * d - b * b
    if det <= 0:
        return 0, 0, 0, 0

    # normalize det to [1, 2) with 23 fraction bits
    k = det.bit_length() - 1
    if k <= 23:
        m = det << (23 - k)
    else:
        m = min(rnd(det, k - 23), (1 << 24) - 1)
    q = recip(m)

    length = max(max(a, d).bit_length(), 1)
    i00 = saturate(rnd(d * q, length + 6), 18)
    i01 = saturate(rnd(-b * q, length + 6), 18)
    i11 = saturate(rnd(a * q, length + 6), 18)
    return i00, i01, i11, k + 17 - length


def tensor_word(inverse):
    i00, i01, i11, exponent = inverse
    return (to_unsigned(exponent, 10) << 54 | to_unsigned(i11, 18) << 36
            | to_unsigned(i01, 18) << 18 | to_unsigned(i00, 18))


def tensor_strip(template, lam):
    ix, iy = gradients(template)
    gxx, gxy, gyy = tensor_products(ix, iy)
    sxx, sxy, syy = window_sum(gxx), window_sum(gxy), window_sum(gyy)
    height, width = ix.shape
    inverse = [[tensor_inverse(int(sxx[y, x]), int(sxy[y, x]), int(syy[y, x]), lam)
                for x in range(width)] for y in range(height)]
    return ix, iy, inverse


# Sequencer: window offset per pass

def window_offset(u0, v0, strip, reach):
    dxr = rnd(u0, 5) - strip.ox
    dyr = rnd(v0, 5) - strip.oy
    dxc = clamp(dxr, reach - 32, 31 - reach)
    dyc = clamp(dyr, -10, 11)
    clamped = dxc != dxr or dyc != dyr
    return dxc + strip.ox, dyc + strip.oy, clamped


def pass_offsets(strip, u0, v0, reach):
    centre = strip.width // 2
    offsets = []
    for pass_index in range(strip.passes()):
        row = min(pass_index, strip.height - 1)
        offsets.append(window_offset(int(u0[row, centre]), int(v0[row, centre]), strip, reach))
    return offsets


# Solver lane

def band_pixel(band, strip, column, row):
    band_row = row + BAND_ROW_LEAD - strip.oy
    band_column = column - (strip.x0 - 32 + strip.ox)
    assert 0 <= band_row < band.shape[0] and 0 <= band_column < BAND_WIDTH, (row, column)
    return int(band[band_row, band_column])


def lane_products(band, strip, x, y, u, v, t, gx, gy, offset, reach):
    column = strip.x0 + x
    dx, dy = offset
    position_x = 32 * column + u
    position_y = 32 * y + v
    ix, fx = position_x >> 5, position_x & 31
    iy, fy = position_y >> 5, position_y & 31

    # zero products beyond the reach
    if not (-reach <= ix - column - dx <= reach and -2 <= iy - y - dy <= 2):
        return 0, 0, True

    # warp the previous frame bilinearly
    top = band_pixel(band, strip, ix, iy) * (32 - fx) + band_pixel(band, strip, ix + 1, iy) * fx
    bottom = (band_pixel(band, strip, ix, iy + 1) * (32 - fx)
              + band_pixel(band, strip, ix + 1, iy + 1) * fx)
    warped = clamp(rnd(top * (32 - fy) + bottom * fy, 10), 0, 1023)

    error = warped - t
    px = saturate(rnd(gx * error, 6), 15)
    py = saturate(rnd(gy * error, 6), 15)
    return px, py, False


def update_flow(u, v, inverse, bx, by):
    i00, i01, i11, exponent = inverse
    cu = i00 * bx + i01 * by
    cv = i01 * bx + i11 * by
    u_sum = u + rnd(-cu, exponent - 5)
    v_sum = v + rnd(-cv, exponent - 5)
    u_new, v_new = saturate(u_sum, 16), saturate(v_sum, 16)
    return u_new, v_new, u_new != u_sum or v_new != v_sum


# Strip processing

@dataclass
class StripResult:
    flows: list
    offsets: list
    reach_count: int = 0
    offset_count: int = 0
    sat_count: int = 0


def run_strip(strip, band, template, u0, v0, lam, reach):
    ix, iy, inverse = tensor_strip(template, lam)
    offsets = pass_offsets(strip, u0, v0, reach)
    result = StripResult(flows=[(u0.copy(), v0.copy())], offsets=offsets)
    result.offset_count = sum(1 for offset in offsets if offset[2])

    for iteration in range(1, ITERATIONS + 1):
        u, v = result.flows[-1]
        px = np.zeros((strip.height, strip.width), dtype=np.int64)
        py = np.zeros_like(px)

        # sample every row in its pass y + 3 (k - 1)
        for y in range(strip.height):
            dx, dy, _ = offsets[y + LANE_ROW_STEP * (iteration - 1)]
            for x in range(strip.width):
                px[y, x], py[y, x], beyond = lane_products(
                    band, strip, x, y, int(u[y, x]), int(v[y, x]), int(template[y, x + 1]),
                    int(ix[y, x]), int(iy[y, x]), (dx, dy), reach)
                result.reach_count += beyond

        # sum the 5 x 5 windows and update
        bx, by = window_sum(px), window_sum(py)
        u_next = np.zeros_like(u)
        v_next = np.zeros_like(v)
        for y in range(strip.height):
            for x in range(strip.width):
                u_next[y, x], v_next[y, x], saturated = update_flow(
                    int(u[y, x]), int(v[y, x]), inverse[y][x], int(bx[y, x]), int(by[y, x]))
                result.sat_count += saturated
        result.flows.append((u_next, v_next))
    return result


# Pixel-in stream

def pack_pixels(values, width, count):
    word = 0
    for position, value in enumerate(values[:count]):
        word |= (int(value) & ((1 << width) - 1)) << (width * position)
    return word


def pixel_in_beats(strip, previous, current):
    height, width = previous.shape
    beats = []
    for pair in range(strip.height + PAIRS_BEYOND_HEIGHT):
        band_row = clamp(pair - BAND_ROW_LEAD + strip.oy, 0, height - 1)
        band_columns = [clamp(strip.x0 - 32 + strip.ox + c, 0, width - 1)
                        for c in range(BAND_WIDTH)]
        band = [int(previous[band_row, c]) for c in band_columns] + [0] * 4

        template_row = clamp(pair - TEMPLATE_ROW_LAG, 0, height - 1)
        template_columns = [clamp(strip.x0 - 1 + c, 0, width - 1) for c in range(TEMPLATE_WIDTH)]
        template = [int(current[template_row, c]) for c in template_columns]

        for pixels in (band, template):
            for start in range(0, len(pixels), PIXELS_PER_BEAT):
                beat_pixels = pixels[start:start + PIXELS_PER_BEAT]
                beats.append(pack_pixels(beat_pixels, 10, PIXELS_PER_BEAT))
    return beats


def unpack_pixels(beats):
    pixels = []
    for beat in beats:
        pixels.extend((beat >> (10 * i)) & 1023 for i in range(PIXELS_PER_BEAT))
    return pixels


def load_strip(strip, beats):
    assert len(beats) == (strip.height + PAIRS_BEYOND_HEIGHT) * PAIR_BEATS
    band = np.zeros((strip.height + PAIRS_BEYOND_HEIGHT, BAND_WIDTH), dtype=np.int64)
    template = np.zeros((strip.height, strip.width + 2), dtype=np.int64)
    for pair in range(strip.height + PAIRS_BEYOND_HEIGHT):
        start = pair * PAIR_BEATS
        band[pair] = unpack_pixels(beats[start:start + BAND_BEATS])[:BAND_WIDTH]

        # keep strip columns -1 to ws of the template rows inside the frame
        row = pair - TEMPLATE_ROW_LAG
        if 0 <= row < strip.height:
            pixels = unpack_pixels(beats[start + BAND_BEATS:start + PAIR_BEATS])
            template[row] = pixels[:strip.width + 2]
    return band, template


# Flow streams (flow-out and coarser-flow-in share the beat format)

def flow_pixel(u, v):
    return to_unsigned(v, 16) << 16 | to_unsigned(u, 16)


def flow_out_beats(strip, u, v):
    beats = []
    for y in range(strip.height):
        for x in range(0, strip.width, 2):
            beats.append(flow_pixel(int(u[y, x]), int(v[y, x]))
                         | flow_pixel(int(u[y, x + 1]), int(v[y, x + 1])) << 32)
    return beats


def coarser_flow_beats(strip, coarse_u, coarse_v):
    coarse_width = coarse_u.shape[1]
    beats = []
    for y in range(strip.height):
        for beat in range(COARSE_PACKET_BEATS):
            word = 0
            for half in range(2):
                column = strip.x0 // 2 + 2 * beat + half
                # send zero for columns beyond the coarser level
                if column < coarse_width:
                    word |= flow_pixel(int(coarse_u[y >> 1, column]),
                                       int(coarse_v[y >> 1, column])) << (32 * half)
            beats.append(word)
    return beats


def load_coarser_flow(strip, beats):
    assert len(beats) == strip.height * COARSE_PACKET_BEATS
    packet_u = np.zeros((strip.height, 2 * COARSE_PACKET_BEATS), dtype=np.int64)
    packet_v = np.zeros_like(packet_u)
    for y in range(strip.height):
        for column in range(2 * COARSE_PACKET_BEATS):
            pixel = beats[y * COARSE_PACKET_BEATS + column // 2] >> (32 * (column & 1))
            packet_u[y, column] = to_signed(pixel, 16)
            packet_v[y, column] = to_signed(pixel >> 16, 16)
    return packet_u, packet_v


# Homography-in stream

def homography_beats(homography_rows):
    beats = []
    for row in homography_rows:
        hx0, hx1, hy0, hy1, hw0, hw1 = row
        for low, high in ((hx0, hx1), (hy0, hy1), (hw0, hw1)):
            beats.append(to_unsigned(high, 32) << 32 | to_unsigned(low, 32))
    return beats


def load_homography(strip, beats):
    assert len(beats) == strip.height * HOMOGRAPHY_PACKET_BEATS
    rows = []
    for y in range(strip.height):
        words = beats[HOMOGRAPHY_PACKET_BEATS * y:HOMOGRAPHY_PACKET_BEATS * (y + 1)]
        rows.append(tuple(to_signed(word >> shift, 32) for word in words for shift in (0, 32)))
    return rows


# Frame

@dataclass
class FrameResult:
    pixel_in: list = field(default_factory=list)
    coarser_flow_in: list = field(default_factory=list)
    homography_in: list = field(default_factory=list)
    flow_out: list = field(default_factory=list)
    flows: dict = field(default_factory=dict)
    iteration_flows: dict = field(default_factory=dict)
    offsets: dict = field(default_factory=dict)
    reach_count: int = 0
    offset_count: int = 0
    sat_count: int = 0
    passes: int = 0
    strips: int = 0

    def counters(self):
        return tuple(min(count, COUNTER_LIMIT)
                     for count in (self.reach_count, self.offset_count, self.sat_count))


def run_frame(registers, previous_levels, current_levels, homography_rows):
    registers.check()
    reach = registers.reach_columns()
    result = FrameResult()
    assert len(homography_rows) == level_size(registers, 3)[1]

    for level in LEVELS:
        width, height = level_size(registers, level)
        previous, current = previous_levels[level], current_levels[level]
        assert previous.shape == (height, width) and current.shape == (height, width)
        level_u = np.zeros((height, width), dtype=np.int64)
        level_v = np.zeros_like(level_u)
        iteration_u = np.zeros((ITERATIONS + 1, height, width), dtype=np.int64)
        iteration_v = np.zeros_like(iteration_u)
        result.offsets[level] = []

        for strip in level_strips(registers, level):
            pixel_beats = pixel_in_beats(strip, previous, current)
            result.pixel_in += pixel_beats
            band, template = load_strip(strip, pixel_beats)

            # seed from the homography or the coarser level
            if level == 3:
                beats = homography_beats(homography_rows)
                result.homography_in += beats
                u0, v0 = seed_strip(strip, load_homography(strip, beats))
            else:
                coarse_u, coarse_v = result.flows[level + 1]
                beats = coarser_flow_beats(strip, coarse_u, coarse_v)
                result.coarser_flow_in += beats
                u0, v0 = upsample_strip(strip, *load_coarser_flow(strip, beats))

            strip_result = run_strip(strip, band, template, u0, v0, registers.lam, reach)
            result.reach_count += strip_result.reach_count
            result.offset_count += strip_result.offset_count
            result.sat_count += strip_result.sat_count
            result.offsets[level].append(strip_result.offsets)
            # Count Hn passes a strip, as the throughput figures do. The 11 wavefront fill and
            # drain passes are part of the strip overhead there.
            result.passes += strip.height
            result.strips += 1

            columns = slice(strip.x0, strip.x0 + strip.width)
            for iteration, (u, v) in enumerate(strip_result.flows):
                iteration_u[iteration, :, columns] = u
                iteration_v[iteration, :, columns] = v
            u, v = strip_result.flows[-1]
            level_u[:, columns] = u
            level_v[:, columns] = v
            result.flow_out += flow_out_beats(strip, u, v)

        result.flows[level] = (level_u, level_v)
        result.iteration_flows[level] = (iteration_u, iteration_v)
    return result
