#!/usr/bin/env python3
# =============================================================================
# caliper_img.py : bit-exact reference model of the imaging engine
# =============================================================================

import cmath
import math
import random
import sys

try:
    import numpy
except ImportError:
    numpy = None

POINTS    = 32
LAYERS    = 4
ANTENNAS  = 256
BEATS_IN  = 64
BEATS_OUT = 512

ID_VALUE  = 0x43494D47
OKAY      = 0
DECERR    = 3

ONE       = 16384


# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------

def rnd(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(x):
    return max(-32768, min(32767, x))


def satu32(x):
    return max(0, min(0xFFFFFFFF, x))


def bitrev(x, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (x & 1)
        x >>= 1
    return result


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def pack(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))


def cmul(x, w):
    return (x[0] * w[0] - x[1] * w[1], x[0] * w[1] + x[1] * w[0])


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

def twiddle(k):
    angle = 2.0 * math.pi * k / POINTS
    return (int(round(ONE * math.cos(angle))), int(round(-ONE * math.sin(angle))))


TWIDDLES = [twiddle(k) for k in range(16)]

# Butterflies as (entry A, entry B, twiddle index), stage by stage
SCHEDULE = []
for stage in range(5):
    span = 16 >> stage
    for i in range(POINTS):
        if not i & span:
            SCHEDULE.append((i, i + span, bitrev(i // (2 * span), stage) * span))


def butterfly(a, b, tw):
    pa = (a[0] * ONE, a[1] * ONE)
    pb = cmul(b, tw)
    a_out = (sat16(rnd(pa[0] + pb[0], 15)), sat16(rnd(pa[1] + pb[1], 15)))
    b_out = (sat16(rnd(pa[0] - pb[0], 15)), sat16(rnd(pa[1] - pb[1], 15)))
    return a_out, b_out


def fft32(values, twiddles=TWIDDLES):
    entries = list(values)
    for a, b, k in SCHEDULE:
        entries[a], entries[b] = butterfly(entries[a], entries[b], twiddles[k])
    return entries


def screen_multiply(x, sc):
    product = cmul(x, sc)
    return (sat16(rnd(product[0], 14)), sat16(rnd(product[1], 14)))


def transform_layer(grid, twiddles=TWIDDLES):
    """Two-pass transform of one grid indexed [v][u], result indexed [l][m]."""
    rows = [fft32(grid[v], twiddles) for v in range(POINTS)]

    plane = []
    for l in range(POINTS):
        column = bitrev(l, 5)
        entries = fft32([rows[v][column] for v in range(POINTS)], twiddles)
        plane.append([entries[bitrev(m, 5)] for m in range(POINTS)])
    return plane


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def image_beats(img):
    beats = []
    for l in range(POINTS):
        for i in range(16):
            data = (img[l][2 * i + 1] << 32) | img[l][2 * i]
            beats.append((data, 16 * l + i == BEATS_OUT - 1))
    return beats


def beats_image(beats):
    """Image indexed [l][m] from its 512 output beats."""
    img = [[0] * POINTS for _ in range(POINTS)]
    for index, (data, _) in enumerate(beats):
        l, i = divmod(index, 16)
        img[l][2 * i] = data & 0xFFFFFFFF
        img[l][2 * i + 1] = data >> 32
    return img


def pack_volt(re, im):
    return ((im & 0xF) << 4) | (re & 0xF)


def unpack_volt(byte):
    return (signed(byte, 4), signed(byte >> 4, 4))


def sample_beats(voltages):
    """64 input beats (tdata, tlast) from 256 (re, im) antenna voltages."""
    beats = []
    for b in range(BEATS_IN):
        data = 0
        for k in range(4):
            data |= pack_volt(*voltages[4 * b + k]) << (8 * k)
        beats.append((data, b == BEATS_IN - 1))
    return beats


def empty_grids():
    return [[[(0, 0)] * POINTS for _ in range(POINTS)] for _ in range(LAYERS)]


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class CaliperImg:

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.table = [0] * ANTENNAS
        self.screens = {layer: [[0] * POINTS for _ in range(POINTS)] for layer in (1, 2, 3)}
        self.image = [[0] * POINTS for _ in range(POINTS)]
        self.int_len = 1
        self.length = 1
        self.core_reset()

    # Resets

    def core_reset(self):
        self.grids = empty_grids()
        self.beat_number = 0
        self.discarding = False
        self.sample_count = 0
        self.drop_count = 0
        self.image_count = 0

    def lite_reset(self):
        self.int_len = 1

    # Configuration

    @staticmethod
    def _merge(old, value, strobe):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        return (old & ~mask | value & mask) & 0xFFFFFFFF

    def write_table(self, index, value, strobe=0xF):
        self.table[index] = self._merge(self.table[index], value, strobe)

    def read_table(self, index):
        return self.table[index]

    def write_screen(self, layer, l, m, value, strobe=0xF):
        self.screens[layer][l][m] = self._merge(self.screens[layer][l][m], value, strobe)

    def read_screen(self, layer, l, m):
        return self.screens[layer][l][m]

    def write_int_len(self, value, strobe=0xF):
        self.int_len = self._merge(self.int_len, value, strobe) & 0xFFFF

    def read_int_len(self):
        return self.int_len

    # Register map

    def axil_write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        if address <= 0x0018:
            if address == 0x0008:
                self.write_int_len(data, strobe)
            return OKAY
        if 0x0400 <= address <= 0x07FC:
            self.write_table((address - 0x0400) >> 2, data, strobe)
            return OKAY
        if 0x1000 <= address <= 0x3FFC:
            index = (address & 0x0FFF) >> 2
            self.write_screen(address >> 12, index >> 5, index & 31, data, strobe)
            return OKAY
        return DECERR

    def axil_read(self, address):
        address &= 0xFFFC

        # STATUS reads ready and idle because the model finishes a sample at its last beat
        registers = {
            0x0000: ID_VALUE,
            0x0004: self.lanes & 0xF,
            0x0008: self.int_len,
            0x000C: 1,
            0x0010: self.sample_count,
            0x0014: self.drop_count,
            0x0018: self.image_count,
        }
        if address in registers:
            return registers[address], OKAY
        if 0x0400 <= address <= 0x07FC:
            return self.read_table((address - 0x0400) >> 2), OKAY
        if 0x1000 <= address <= 0x3FFC:
            index = (address & 0x0FFF) >> 2
            return self.read_screen(address >> 12, index >> 5, index & 31), OKAY
        return 0, DECERR

    # Input stream

    def beat(self, tdata, tlast):
        if self.discarding:
            if tlast:
                self.discarding = False
            return []

        if tlast and self.beat_number < BEATS_IN - 1:
            self._drop()
            return []

        if self.beat_number == BEATS_IN - 1 and not tlast:
            self._drop()
            self.discarding = True
            return []

        self._grid_beat(self.beat_number, tdata)
        if self.beat_number < BEATS_IN - 1:
            self.beat_number += 1
            return []

        self.beat_number = 0
        return self._complete()

    def _drop(self):
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        self.grids = empty_grids()
        self.beat_number = 0

    def _grid_beat(self, beat_number, tdata):
        for k in range(4):
            entry = self.table[4 * beat_number + k]
            if not entry >> 12 & 1:
                continue
            re, im = unpack_volt(tdata >> (8 * k))
            u = entry & 31
            v = (entry >> 5) & 31
            layer = (entry >> 10) & 3
            cell = self.grids[layer][v][u]
            self.grids[layer][v][u] = (sat16(cell[0] + (re << 8)), sat16(cell[1] + (im << 8)))

    # Transforms and image

    def _complete(self):
        first = self.sample_count == 0
        if first:
            self.length = self.int_len or 1

        planes = [transform_layer(self.grids[layer]) for layer in range(LAYERS)]
        self.grids = empty_grids()

        for l in range(POINTS):
            for m in range(POINTS):
                total = planes[0][l][m]
                for layer in (1, 2, 3):
                    y = screen_multiply(planes[layer][l][m], unpack(self.screens[layer][l][m]))
                    total = (sat16(total[0] + y[0]), sat16(total[1] + y[1]))
                power = total[0] * total[0] + total[1] * total[1]
                self.image[l][m] = power if first else satu32(self.image[l][m] + power)

        self.sample_count += 1
        if self.sample_count < self.length:
            return []

        self.sample_count = 0
        self.image_count = (self.image_count + 1) & 0xFFFF
        return [image_beats(self.image)]


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def table_entry(u, v, layer, enable=1):
    return (enable << 12) | (layer << 10) | (v << 5) | u


def reference_plane(grid):
    """Exact 2-D DFT divided by 1,024, indexed [l][m]."""
    if numpy is not None:
        cells = numpy.array([[complex(*cell) for cell in row] for row in grid])
        return numpy.fft.fft2(cells).T / 1024.0

    rows = [[sum(complex(*grid[v][u]) * cmath.exp(-2j * math.pi * u * l / POINTS)
                 for u in range(POINTS)) for l in range(POINTS)] for v in range(POINTS)]
    return [[sum(rows[v][l] * cmath.exp(-2j * math.pi * v * m / POINTS)
                 for v in range(POINTS)) / 1024.0 for m in range(POINTS)] for l in range(POINTS)]


def transform_error(grid, twiddles=TWIDDLES):
    plane = transform_layer(grid, twiddles)
    expected = reference_plane(grid)
    return max(abs(complex(*plane[l][m]) - expected[l][m])
               for l in range(POINTS) for m in range(POINTS))


def run_sample(engine, voltages):
    images = []
    for tdata, tlast in sample_beats(voltages):
        images += engine.beat(tdata, tlast)
    return images


def pixel_values(images):
    return {pixel for img in images[:1] for row in beats_image(img) for pixel in row}


def coherent_cell(count, volt):
    """Cell (3, 5) of layer 1 after gridding count equal antennas."""
    engine = CaliperImg()
    for antenna in range(count):
        engine.write_table(antenna, table_entry(3, 5, 1))
    voltages = [(volt, volt)] * count + [(0, 0)] * (ANTENNAS - count)
    for tdata, tlast in sample_beats(voltages)[:BEATS_IN - 1]:
        engine.beat(tdata, tlast)
    return engine.grids[1][5][3]


def self_test():
    failures = []

    def check(name, passed, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {name}  {detail}")
        if not passed:
            failures.append(name)

    print("twiddles (k, re, im)")
    for k, (re, im) in enumerate(TWIDDLES):
        print(f"  {k:2d}  {re:6d}  {im:6d}")

    # Operators
    cases = {(5, 1): 2, (7, 1): 4, (-5, 1): -2, (-3, 1): -2, (-7, 2): -2, (6, 2): 2, (10, 2): 2}
    wrong = [(x, s) for (x, s), value in cases.items() if rnd(x, s) != value]
    check("rnd ties to even", not wrong, f"wrong {wrong}" if wrong else "")
    check("sat16 and satu32", (sat16(40000), sat16(-40000), satu32(-1), satu32(1 << 33))
          == (32767, -32768, 0, 0xFFFFFFFF))

    # Transform against the exact DFT.
    # Every stage adds at most 0.71 from rounding both parts and |b| * 0.71 / 32768
    # from the rounded twiddle, and later stages only average earlier errors. Cells
    # within 2,048 per part keep |b| below 2,897, so ten stages stay within 7.7.
    bound = 10 * (math.sqrt(0.5) + 2897 * math.sqrt(0.5) / 32768)
    generator = random.Random(1)
    grid = [[(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
             for u in range(POINTS)] for v in range(POINTS)]
    error = transform_error(grid)
    check("transform against DFT", error <= bound, f"max error {error:.3f}, bound {bound:.3f}")

    flipped = [(re, -im) for re, im in TWIDDLES]
    error = transform_error(grid, flipped)
    check("flipped twiddle sign is caught", error > bound, f"max error {error:.3f}")

    # Single full-scale antenna
    engine = CaliperImg()
    engine.write_table(0, table_entry(0, 0, 0))
    point = [(7, 7)] + [(0, 0)] * (ANTENNAS - 1)
    images = run_sample(engine, point)
    pixels = pixel_values(images)
    lasts = [index for index, (_, tlast) in enumerate(images[0]) if tlast] if images else []
    check("single antenna image", len(images) == 1 and pixels == {8}, f"pixels {sorted(pixels)}")
    check("single antenna tlast", lasts == [BEATS_OUT - 1] and engine.image_count == 1)

    # Cell saturation
    expected = {(18, 7): 32256, (19, 7): 32767, (16, -8): -32768, (17, -8): -32768}
    for (count, volt), value in expected.items():
        cell = coherent_cell(count, volt)
        check(f"{count} antennas of {volt:+d}", cell == (value, value), f"cell {cell}")

    # Screens and layer sum
    engine = CaliperImg()
    engine.write_table(0, table_entry(0, 0, 1))
    for l in range(POINTS):
        for m in range(POINTS):
            engine.write_screen(1, l, m, pack(0, ONE))
    pixels = pixel_values(run_sample(engine, point))
    check("screen of j on layer 1", pixels == {8}, f"pixels {sorted(pixels)}")

    engine.write_table(1, table_entry(0, 0, 0))
    for l in range(POINTS):
        for m in range(POINTS):
            engine.write_screen(1, l, m, pack(-ONE, 0))
    pixels = pixel_values(run_sample(engine, [(7, 7), (7, 7)] + [(0, 0)] * (ANTENNAS - 2)))
    check("screen of -1 cancels layer 0", pixels == {0}, f"pixels {sorted(pixels)}")

    # Drops, integration length and resets
    engine = CaliperImg()
    engine.write_table(0, table_entry(0, 0, 0))
    beats = sample_beats(point)
    for tdata, _ in beats[:10]:
        engine.beat(tdata, False)
    images = engine.beat(beats[10][0], True)
    for tdata, _ in beats:
        images += engine.beat(tdata, False)
    images += engine.beat(0, False)
    images += engine.beat(0, True)
    check("malformed samples dropped", images == [] and engine.drop_count == 2
          and engine.grids == empty_grids())

    engine.write_int_len(3)
    images = run_sample(engine, point)
    engine.write_int_len(0)
    engine.lite_reset()
    images += run_sample(engine, point)
    count_after_two = engine.sample_count
    images += run_sample(engine, point)
    pixels = pixel_values(images)
    check("integration of three", len(images) == 1 and pixels == {24} and count_after_two == 2
          and engine.sample_count == 0 and engine.read_int_len() == 1, f"pixels {sorted(pixels)}")

    engine.write_int_len(0)
    images = run_sample(engine, point)
    pixels = pixel_values(images)
    check("length 0 taken as 1", len(images) == 1 and pixels == {8} and engine.image_count == 2)

    engine.core_reset()
    check("core reset", (engine.drop_count, engine.image_count, engine.sample_count) == (0, 0, 0)
          and engine.read_table(0) == table_entry(0, 0, 0) and engine.read_int_len() == 0)

    return failures


if __name__ == "__main__":
    failed = self_test()
    print("self-test " + ("failed: " + ", ".join(failed) if failed else "passed"))
    sys.exit(1 if failed else 0)
