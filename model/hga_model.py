#!/usr/bin/env python3
"""Bit-exact reference model of the hga_tile aggregation tile."""

import math
import os
import sys
from collections import Counter, deque

import numpy as np

# Descriptor opcodes
LOAD_FEAT = 1
LOAD_WEIGHT = 2
LOAD_ADJ = 3
VERTEX = 4
PROJECT = 5
RESTART = 6

# Flags of a fill beat, the first digit of a fill.hex line
FLAG_FIRST = 1
FLAG_RESTART = 2
# The testbench holds a late beat back for a while before it sends it. The tile never sees
# this flag, and the model ignores it.
FLAG_LATE = 4

# ERROR register bits
BAD_DESC = 1
RING_OVERFILL = 2
FILL_FIRST = 4

# Sizes
LANES = 32
HALF_ROWS = 256
WEIGHT_ROWS = 64
RING_ENTRIES = 768
ENTRIES_PER_ROW = 24
MAX_VERTEX_ENTRIES = 128

# Register addresses
ADDR_SLOPE = 0x010
ADDR_SCORE = 0x014
ADDR_REQUANT = 0x018
ADDR_BETA = (0x020, 0x024, 0x028, 0x02C)

REGISTER_MASKS = {
    ADDR_SLOPE: 0xFF,
    ADDR_SCORE: 0x1F,
    ADDR_REQUANT: 0x1F1F,
    ADDR_BETA[0]: 0xFFFFFFFF,
    ADDR_BETA[1]: 0xFFFFFFFF,
    ADDR_BETA[2]: 0xFFFFFFFF,
    ADDR_BETA[3]: 0xFFFFFFFF,
}

REGISTER_RESET = {
    ADDR_SLOPE: 0x33,
    ADDR_SCORE: 0x8,
    ADDR_REQUANT: 0x0,
    ADDR_BETA[0]: 0x3F800000,
    ADDR_BETA[1]: 0x3F800000,
    ADDR_BETA[2]: 0x3F800000,
    ADDR_BETA[3]: 0x3F800000,
}

# 2^(k/64) in Q9, rounded half up (no entry lies near a tie)
SEGMENT_TABLE = [math.floor(512 * 2 ** (k / 64) + 0.5) for k in range(65)]

# round(2^24 / (1 + (i + 0.5) / 64)) = round(2^31 / (129 + 2i)), never a tie
RECIPROCAL_TABLE = [(2 ** 32 + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64)]

LOG2E_Q14 = 23637
SCORE_MIN = -2048
SCORE_MAX = 2047
FP32_MIN_NORMAL = 2.0 ** -126


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat32(value):
    return saturate(value, 32)


def round_half_even_shift(value, shift):
    """value / 2^shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def row_bytes(data):
    """Split a 256-bit row into 32 signed bytes, byte j at bits [8j+7:8j]."""
    return [signed(data >> (8 * j), 8) for j in range(32)]


def bytes_row(values):
    data = 0
    for j, value in enumerate(values):
        data |= (value & 0xFF) << (8 * j)
    return data


# FP32 helpers
#
# numpy rounds binary32 results to nearest even with gradual underflow, and we flush
# a subnormal result to zero afterwards, keeping its sign. Inputs are flushed first.

def flush(value):
    value = np.float32(value)
    if value != 0 and abs(float(value)) < FP32_MIN_NORMAL:
        return np.float32(math.copysign(0.0, float(value)))
    return value


def fp32_bits(bits):
    return flush(np.array([bits & 0xFFFFFFFF], dtype=np.uint32).view(np.float32)[0])


def fp32_from_int(value):
    """RNE of an integer of up to 53 bits (the float64 step is exact)."""
    return flush(np.float32(float(value)))


def fp32_mul(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) * flush(b))


def fp32_add(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) + flush(b))


def fp32_scale(value, exponent):
    """Exact scaling by a power of two, zero if the result is subnormal."""
    scaled = float(value) * 2.0 ** exponent
    if math.isfinite(scaled) and scaled != 0 and abs(scaled) < FP32_MIN_NORMAL:
        return np.float32(math.copysign(0.0, scaled))
    return np.float32(scaled)


# Configuration registers

class Config:
    def __init__(self):
        self.registers = dict(REGISTER_RESET)

    def write(self, address, data, strobe=0xF):
        if address not in REGISTER_MASKS:
            raise ValueError("config write to 0x%03x is not a configuration register" % address)
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        mask &= REGISTER_MASKS[address]
        old = self.registers[address]
        self.registers[address] = (old & ~mask) | (data & mask)

    @property
    def slope(self):
        return self.registers[ADDR_SLOPE] & 0xFF

    @property
    def score_shift(self):
        return self.registers[ADDR_SCORE] & 0x1F

    @property
    def vertex_shift(self):
        return self.registers[ADDR_REQUANT] & 0x1F

    @property
    def project_shift(self):
        return self.registers[ADDR_REQUANT] >> 8 & 0x1F

    def beta(self, relation):
        return fp32_bits(self.registers[ADDR_BETA[relation]])


# Attention, one step a function

def dot_product(vector, row):
    return sum(a * h for a, h in zip(vector, row))


def score_sum(dot, target_term):
    return dot + target_term


def leaky_relu(score, slope):
    return score if score >= 0 else (score * slope) >> 8


def bf16_score(value, score_shift, stats=None):
    """RNE to 8 significant bits, then 2^-score_shift.

    Returns (significand, exponent) with the score equal to significand * 2^exponent.
    """
    magnitude = abs(value)
    drop = max(magnitude.bit_length() - 8, 0)
    kept = round_half_even_shift(magnitude, drop)
    if stats is not None and drop and magnitude & ((1 << drop) - 1) == 1 << (drop - 1):
        stats["bf16_tie"] += 1
    significand = -kept if value < 0 else kept
    return significand, drop - score_shift


def fixed_point_score(score, stats=None):
    significand, exponent = score
    exponent += 8
    if exponent >= 0:
        x = significand << exponent
    else:
        x = significand >> -exponent
    if stats is not None:
        if x > SCORE_MAX:
            stats["clamp_high"] += 1
        elif x < SCORE_MIN:
            stats["clamp_low"] += 1
        elif x in (SCORE_MAX, SCORE_MIN):
            stats["clamp_edge"] += 1
    return min(max(x, SCORE_MIN), SCORE_MAX)


def log2e_scale(x):
    y = (x * LOG2E_Q14) >> 14
    return y >> 8, y & 255


def exp_table(fraction):
    index = fraction >> 2
    step = fraction & 3
    low = SEGMENT_TABLE[index]
    return 4 * low + (SEGMENT_TABLE[index + 1] - low) * step


def round_significand(mantissa, exponent, stats=None):
    """Returns (sig, sh), where the weight is sig * 2^(sh - 19)."""
    sig = round_half_even_shift(mantissa, 4)
    if stats is not None:
        if mantissa & 15 == 8:
            stats["sig_tie"] += 1
        if sig == 255:
            stats["sig_255"] += 1
    if sig == 256:
        sig = 128
        exponent += 1
    if stats is not None and sig == 128 and exponent == 0:
        stats["weight_one"] += 1
    return sig, exponent + 12


def attention_weight(dot, target_term, config, stats=None):
    s = score_sum(dot, target_term)
    l = leaky_relu(s, config.slope)
    b = bf16_score(l, config.score_shift, stats)
    x = fixed_point_score(b, stats)
    n, f = log2e_scale(x)
    m = exp_table(f)
    return round_significand(m, n, stats)


# MAC lanes

def aggregate_term(feature, sig, sh):
    return ((feature * sig) << sh) >> 8


def project_row(source, weights):
    accumulators = [0] * LANES
    for k in range(32):
        for j in range(LANES):
            accumulators[j] = sat32(accumulators[j] + source[k] * weights[k][j])
    return accumulators


# Fusion

def weight_sum_fp32(weight_sum):
    return fp32_scale(fp32_from_int(weight_sum), -19)


def reciprocal(weight_sum_f):
    bits = int(np.array([weight_sum_f], dtype=np.float32).view(np.uint32)[0])
    exponent = (bits >> 23 & 0xFF) - 127
    index = (bits & 0x7FFFFF) >> 17
    return np.float32(math.ldexp(RECIPROCAL_TABLE[index], -24 - exponent))


def relation_factor(weight_sum, beta):
    recip = reciprocal(weight_sum_fp32(weight_sum))
    return fp32_scale(fp32_mul(beta, recip), -11)


def drain_lane(accumulator, factor, total):
    return fp32_add(total, fp32_mul(fp32_from_int(accumulator), factor))


def requantize(value, shift, stats=None):
    if math.isnan(value):
        if stats is not None:
            stats["requant_nan"] += 1
        return 0
    if math.isinf(value):
        if stats is not None:
            stats["requant_inf"] += 1
        return 127 if value > 0 else -128
    scaled = float(value) * 2.0 ** -shift
    rounded = round(scaled)
    if stats is not None:
        if scaled - math.floor(scaled) == 0.5:
            stats["requant_tie"] += 1
        if rounded > 127 or rounded < -128:
            stats["requant_saturate"] += 1
    return saturate(rounded, 8)


def requantize_project(accumulator, shift, stats=None):
    if stats is not None and shift and accumulator & ((1 << shift) - 1) == 1 << (shift - 1):
        stats["requant_tie"] += 1
    return saturate(round_half_even_shift(accumulator, shift), 8)


# Relation runs

def relation_runs(entries):
    runs = []
    for offset, relation in entries:
        if runs and runs[-1][0] == relation:
            runs[-1][1].append(offset)
        else:
            runs.append((relation, [offset]))
    return runs


class ModelError(Exception):
    pass


class Tile:
    """Every descriptor completes before the next one issues.

    The issue rules of the tile keep loads and the tasks that read them apart, so the
    results equal those of the overlapped hardware. A tile made with restarting set is in
    the restart phase that follows a core reset, and drops descriptors up to a RESTART and
    fill beats up to a marker beat.
    """

    def __init__(self, config=None, restarting=False):
        self.config = config or Config()
        self.task_restart = restarting
        self.fill_restart = restarting
        self.features = [None] * (2 * HALF_ROWS)
        self.weights = [None] * WEIGHT_ROWS
        self.ring = deque()
        self.error = 0
        self.stats = Counter()
        self.fill = []
        self.fill_position = 0
        self.results = []

    # Fill stream

    def take_rows(self, count):
        rows = []
        while len(rows) < count:
            if self.fill_position >= len(self.fill):
                raise ModelError("fill stream ends inside a load")
            flags, data = self.fill[self.fill_position]
            self.fill_position += 1
            if flags & FLAG_RESTART:
                self.error |= FILL_FIRST
                self.stats["stray_marker"] += 1
                continue
            if flags & FLAG_FIRST and rows:
                self.error |= FILL_FIRST
            rows.append(data)
        return rows

    def skip_to_marker(self):
        for position in range(self.fill_position, len(self.fill)):
            if self.fill[position][0] & FLAG_RESTART:
                self.stats["restart_drop_beat"] += position - self.fill_position
                self.fill_position = position + 1
                self.fill_restart = False
                return
        raise ModelError("fill stream in its restart phase has no marker beat")

    # Descriptors

    def issue(self, descriptor):
        opcode = descriptor >> 60 & 0xF
        handler = {
            LOAD_FEAT: self.load_feat,
            LOAD_WEIGHT: self.load_weight,
            LOAD_ADJ: self.load_adj,
            VERTEX: self.vertex,
            PROJECT: self.project,
            RESTART: self.restart,
        }.get(opcode)
        if handler is None or not handler(descriptor):
            self.error |= BAD_DESC
            self.stats["bad_descriptor"] += 1

    def restart(self, descriptor):
        return True

    def load_feat(self, descriptor):
        half = descriptor >> 8 & 1
        first = descriptor & 0xFF
        count = descriptor >> 16 & 0x1FF
        if count < 1 or first + count > HALF_ROWS:
            return False
        for i, data in enumerate(self.take_rows(count)):
            self.features[half * HALF_ROWS + first + i] = row_bytes(data)
        return True

    def load_weight(self, descriptor):
        first = descriptor & 0x3F
        count = descriptor >> 16 & 0x7F
        if count < 1 or first + count > WEIGHT_ROWS:
            return False
        for i, data in enumerate(self.take_rows(count)):
            self.weights[first + i] = row_bytes(data)
        return True

    def load_adj(self, descriptor):
        count = descriptor >> 16 & 0x3FF
        rows = self.take_rows(-(-count // ENTRIES_PER_ROW))
        if len(self.ring) + count > RING_ENTRIES:
            self.error |= RING_OVERFILL
            self.stats["ring_overfill"] += 1
            return True
        for i in range(count):
            field = rows[i // ENTRIES_PER_ROW] >> (10 * (i % ENTRIES_PER_ROW)) & 0x3FF
            self.ring.append((field & 0xFF, field >> 8))
        return True

    def vertex(self, descriptor):
        half = descriptor >> 8 & 1
        target = descriptor & 0xFF
        count = descriptor >> 16 & 0xFF
        if count > MAX_VERTEX_ENTRIES or count > len(self.ring):
            return False
        entries = [self.ring.popleft() for _ in range(count)]
        self.results.append(self.aggregate(half, target, entries))
        return True

    def project(self, descriptor):
        half = descriptor >> 8 & 1
        first = descriptor & 0xFF
        count = descriptor >> 16 & 0x1FF
        if count < 1 or first + count > HALF_ROWS:
            return False
        weights = [self.weight_row(k) for k in range(32)]
        shift = self.config.project_shift
        for i in range(count):
            source = self.feature_row(half, first + i)
            accumulators = project_row(source, weights)
            self.results.append([requantize_project(a, shift, self.stats) for a in accumulators])
        return True

    # Memories

    def feature_row(self, half, offset):
        row = self.features[half * HALF_ROWS + offset]
        if row is None:
            raise ModelError("feature row %d of half %d read before it was loaded" % (offset, half))
        return row

    def weight_row(self, index):
        row = self.weights[index]
        if row is None:
            raise ModelError("weight row %d read before it was loaded" % index)
        return row

    # Vertex aggregation

    def aggregate(self, half, target, entries):
        if not entries:
            self.stats["empty_vertex"] += 1
            return [0] * LANES
        config = self.config
        target_row = self.feature_row(half, target)
        totals = [np.float32(0.0)] * LANES
        for relation, offsets in relation_runs(entries):
            source_vector = self.weight_row(32 + 2 * relation)
            target_vector = self.weight_row(33 + 2 * relation)
            target_term = dot_product(target_vector, target_row)
            accumulators = [0] * LANES
            weight_sum = 0
            for offset in offsets:
                neighbor = self.feature_row(half, offset)
                sig, sh = attention_weight(dot_product(source_vector, neighbor), target_term,
                                           config, self.stats)
                weight_sum += sig << sh
                for j in range(LANES):
                    total = accumulators[j] + aggregate_term(neighbor[j], sig, sh)
                    accumulators[j] = sat32(total)
                    if accumulators[j] != total:
                        self.stats["acc_saturate"] += 1
            factor = relation_factor(weight_sum, config.beta(relation))
            totals = [drain_lane(a, factor, v) for a, v in zip(accumulators, totals)]
            self.stats["relation_run"] += 1
            self.stats["neighbor"] += len(offsets)
        return [requantize(v, config.vertex_shift, self.stats) for v in totals]

    def run(self, descriptors, fill):
        self.fill = list(fill)
        self.fill_position = 0
        self.results = []
        if self.fill_restart:
            self.skip_to_marker()
        for descriptor in descriptors:
            if self.task_restart:
                self.task_restart = descriptor >> 60 & 0xF != RESTART
                self.stats["restart_drop_descriptor"] += self.task_restart
                continue
            self.issue(descriptor)
        return self.results, self.error


def run_case(descriptors, fill, config_writes=(), tile=None):
    """Returns (result rows as 32 signed bytes, ERROR bits, tile)."""
    tile = tile or Tile()
    for address, data in config_writes:
        tile.config.write(address, data)
    rows, error = tile.run(descriptors, fill)
    return rows, error, tile


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(line)
    return values


def read_case(folder):
    descriptors = [int(v, 16) for v in read_hex(os.path.join(folder, "tasks.hex"))]
    fill = [(int(v[0], 16), int(v[1:], 16)) for v in read_hex(os.path.join(folder, "fill.hex"))]
    config = [(int(v[:3], 16), int(v[3:], 16)) for v in read_hex(os.path.join(folder, "config.hex"))]
    expect = [int(v, 16) for v in read_hex(os.path.join(folder, "expect.hex"))]
    sizes = [int(v, 16) for v in read_hex(os.path.join(folder, "sizes.hex"))]
    return descriptors, fill, config, expect, sizes


def check_case(folder, tile=None):
    """Replays a case folder through the model and compares it with its expected rows."""
    descriptors, fill, config, expect, sizes = read_case(folder)
    rows, error, tile = run_case(descriptors, fill, config, tile)
    got = [bytes_row(row) for row in rows]
    problems = []
    if sizes[:4] != [len(descriptors), len(fill), len(expect), len(config)]:
        problems.append("sizes.hex counts do not match the files")
    if got != expect:
        problems.append("result rows differ from expect.hex")
    if error != sizes[4]:
        problems.append("ERROR 0x%x, expected 0x%x" % (error, sizes[4]))
    return problems, tile


# Later parts of a case, in the order the testbench sends them
PARTS = ("after", "stale")


def next_part(name, tile):
    """The tile as the next part of a case finds it.

    A cfg reset keeps the core and resets the register file. A core reset keeps the
    register file and starts the restart phase. Otherwise the tile goes on, and the
    testbench clears ERROR between the parts.
    """
    if name == "reset_cfg":
        tile.config = Config()
        return tile
    if name == "reset_core":
        return Tile(tile.config, restarting=True)
    tile.error = 0
    return tile


def main(folders):
    failed = False
    for folder in folders:
        problems, tile = check_case(folder)
        name = os.path.basename(os.path.normpath(folder))
        for part in PARTS:
            path = os.path.join(folder, part)
            if os.path.isdir(path):
                more, tile = check_case(path, next_part(name, tile))
                problems += [part + ": " + text for text in more]
        print("%-12s %s" % (os.path.basename(os.path.normpath(folder)),
                            "; ".join(problems) if problems else "ok"))
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: hga_model.py CASE_FOLDER...")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
