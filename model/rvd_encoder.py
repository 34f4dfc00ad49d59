# Mannar-RVD test stream encoder

import math
import random

from rvd_model import (BLOCKS, ESCAPE_BITS, ESCAPE_Q, K_START, MARKER, RUN_PREFIX_MAX, ZIGZAG, next_k,
                       unsigned_from_level)
from rvd_model import decode_payload

LEVEL_MAX = 4095
LEVEL_MIN = -4096


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for shift in range(width - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def zeros(self, count):
        self.bits.extend([0] * count)

    def words(self):
        words = []
        for start in range(0, len(self.bits), 64):
            chunk = self.bits[start:start + 64]
            chunk += [0] * (64 - len(chunk))
            value = 0
            for bit in chunk:
                value = (value << 1) | bit
            words.append(value)
        return words


# Level and run codes

def put_level(writer, level, k, run_flag):
    unsigned = unsigned_from_level(level)
    q = unsigned >> k
    if q >= ESCAPE_Q:
        writer.zeros(ESCAPE_Q)
        writer.put(1, 1)
        writer.put(unsigned, ESCAPE_BITS)
        writer.put(run_flag, 1)
        return next_k(k, ESCAPE_Q, 0)
    r = unsigned & ((1 << k) - 1)
    writer.zeros(q)
    writer.put(1, 1)
    writer.put(r, k)
    writer.put(run_flag, 1)
    r_top = (r >> (k - 1)) & 1 if k > 0 else 0
    return next_k(k, q, r_top)


def put_run(writer, run):
    n = int(math.log2(run))
    writer.zeros(n)
    writer.put(1, 1)
    writer.put(run - (1 << n), n)


# Block and slice codes

def put_block(writer, scale, levels, dense, fault=None):
    """Codes of one block. fault is (kind, position): the block stops at that bad code."""
    k = K_START
    writer.put(scale, 4)
    position = 0
    while position < 64:
        level = levels[position]
        if fault is not None and position == fault[1]:
            put_fault(writer, fault[0], position, level, k)
            return
        zeros = 0
        if not dense:
            while position + 1 + zeros < 64 and levels[position + 1 + zeros] == 0:
                zeros += 1
        k = put_level(writer, level, k, int(zeros > 0))
        position += 1
        if zeros:
            put_run(writer, zeros)
            position += zeros


def put_fault(writer, kind, position, level, k):
    if kind == 'invalid prefix':
        writer.zeros(ESCAPE_Q + 1)
        writer.put(1, 1)
    elif kind == 'run prefix':
        put_level(writer, level, k, 1)
        writer.zeros(RUN_PREFIX_MAX + 1)
        writer.put(1, 1)
    elif kind == 'run past 64':
        put_level(writer, level, k, 1)
        put_run(writer, 64 - position)
    elif kind == 'flag at 63':
        if position != 63:
            raise ValueError('flag fault must sit at position 63')
        put_level(writer, level, k, 1)
        put_run(writer, 1)
    else:
        raise ValueError(kind)


def encode_payload(blocks, dense=False, fault=None):
    """blocks: 32 (scale, levels in scan order). fault: (block, kind, position)."""
    writer = BitWriter()
    for index, (scale, levels) in enumerate(blocks):
        block_fault = None
        if fault is not None and fault[0] == index:
            block_fault = (fault[1], fault[2])
        put_block(writer, scale, levels, dense, block_fault)
    return writer.words(), len(writer.bits)


def payload_bits(blocks, dense=False):
    writer = BitWriter()
    for scale, levels in blocks:
        put_block(writer, scale, levels, dense)
    return len(writer.bits)


# Slice framing

def make_header(length, frame_start=False, number=0, marker=MARKER):
    return (marker << 48) | ((number & 0xFFFF) << 32) | (int(frame_start) << 31) | (length & 0xFFFF)


def slice_input(header, payload):
    words = [header] + list(payload)
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def good_slice(payload, frame_start=False, number=0):
    return slice_input(make_header(len(payload), frame_start, number), payload)


# Level content

def clamp_level(value):
    return max(LEVEL_MIN, min(LEVEL_MAX, value))


def laplace(rng, mean):
    if mean <= 0:
        return 0
    value = int(round(rng.expovariate(1.0 / mean)))
    return -value if rng.random() < 0.5 else value


def dense_block(rng, magnitude, dc=None, scale=None):
    """64 levels, each coded, with a mild fall-off towards high frequencies."""
    levels = [clamp_level(dc if dc is not None else laplace(rng, magnitude))]
    for position in range(1, 64):
        mean = magnitude * (1.6 - position / 64.0)
        levels.append(clamp_level(laplace(rng, mean)))
    return (scale if scale is not None else rng.randrange(16)), levels


def sparse_block(rng, count=4, magnitude=40):
    levels = [0] * 64
    for position in rng.sample(range(64), count):
        levels[position] = clamp_level(laplace(rng, magnitude) or 1)
    return rng.randrange(16), levels


def natural_block(rng, dc, detail, scale=None):
    """Smooth content: a strong DC level and AC levels that fall off with frequency."""
    levels = [0] * 64
    levels[0] = clamp_level(dc)
    for position in range(1, 64):
        raster = ZIGZAG[position]
        frequency = (raster >> 3) + (raster & 7)
        mean = detail / (1 + frequency) ** 1.5
        if rng.random() < 0.5 / (1 + 0.3 * frequency):
            levels[position] = clamp_level(laplace(rng, mean))
    return (scale if scale is not None else rng.randrange(6, 12)), levels


def natural_slice(rng, detail=60):
    base = rng.randrange(300, 1200)
    blocks = []
    for index in range(BLOCKS):
        dc = base + rng.randrange(-150, 150) + 40 * (index & 7)
        blocks.append(natural_block(rng, dc, detail))
    return blocks


def dense_slice(rng, magnitude):
    base = rng.randrange(300, 1200)
    return [dense_block(rng, magnitude, base + rng.randrange(-200, 200), rng.randrange(6, 12))
            for _ in range(BLOCKS)]


def tuned_dense_slice(rng, words):
    """Dense content whose payload is exactly the given number of words."""
    low, high = 0.0, 400.0
    target = 64 * words - 32
    seed = rng.random()

    # Find the magnitude by bisection on a fixed draw
    for _ in range(20):
        middle = (low + high) / 2
        trial = random.Random(seed)
        bits = payload_bits(dense_slice(trial, middle), dense=True)
        if bits < target:
            low = middle
        else:
            high = middle
    blocks = dense_slice(random.Random(seed), low)

    # Nudge single levels until the payload fills exactly the last word
    for _ in range(20000):
        bits = payload_bits(blocks, dense=True)
        if 64 * (words - 1) < bits <= 64 * words:
            return blocks
        block = rng.randrange(BLOCKS)
        position = rng.randrange(1, 64)
        scale, levels = blocks[block]
        level = levels[position]
        step = 1 if bits <= 64 * (words - 1) else -1
        if level < 0:
            levels[position] = clamp_level(level - step) if level - step < 0 else 0
        else:
            levels[position] = clamp_level(level + step) if level + step >= 0 else 0
    raise RuntimeError('payload size not reached')


# Malformed slices

def bad_marker_slice(payload, number=0):
    return slice_input(make_header(len(payload), False, number, marker=MARKER ^ 0x0100), payload)


def short_delivery_slice(payload, number=0):
    """Header gives the full length, tlast comes one word early."""
    return slice_input(make_header(len(payload), False, number), payload[:-1])


def spare_words_slice(payload, spare, number=0, header_counts_spare=False):
    """Zero words after the codes. The header counts them or not."""
    words = list(payload) + [0] * spare
    length = len(words) if header_counts_spare else len(payload)
    return slice_input(make_header(length, False, number), words)


def long_header_slice(payload, extra, number=0):
    """Header claims more words than tlast delivers, and the codes still fit."""
    return slice_input(make_header(len(payload) + extra, False, number), payload)


def empty_slice(number=0, frame_start=False):
    return [(1, make_header(0, frame_start, number))]


def truncated_slice(payload, keep, number=0):
    """Header agrees with tlast, but the codes need more words than it has."""
    words = payload[:keep]
    return slice_input(make_header(len(words), False, number), words)


def fault_slice(blocks, block, kind, position, number=0):
    words, _ = encode_payload(blocks, dense=True, fault=(block, kind, position))
    return slice_input(make_header(len(words), False, number), words)


# Code boundaries

def code_marks(payload):
    """Codes of a well-formed payload in order, as (block, kind, start, one, end, zeros, flag).

    kind is 'first' (scale and level), 'level' or 'run'. start and end are bit
    positions in the payload, one is the bit that ends the prefix of zeros.
    """
    trace = []
    decoded = decode_payload(payload, trace)
    if decoded.fault:
        raise ValueError('payload has a code fault: ' + decoded.fault)

    def bit(position):
        return (payload[position >> 6] >> (63 - (position & 63))) & 1

    marks = []
    start = 0
    block_now = -1
    run_next = False
    for block, end in trace:
        if block != block_now:
            kind = 'first'
            block_now = block
        elif run_next:
            kind = 'run'
        else:
            kind = 'level'
        one = start + (4 if kind == 'first' else 0)
        while bit(one) == 0:
            one += 1
        zeros = one - start - (4 if kind == 'first' else 0)
        flag = bit(end - 1) if kind != 'run' else 0
        run_next = kind != 'run' and flag == 1
        marks.append((block, kind, start, one, end, zeros, flag))
        start = end
    return marks


# Slices cut at a word end

def cut_at_code_end(payload, zeros_wanted):
    """Words up to the first word end in the second half that a level code with
    zeros_wanted prefix zeros and no run meets exactly.

    With one or two prefix zeros k stays, so the code that the slice lacks would
    be a level code with the same k. Gives None when no code fits.
    """
    for block, kind, start, one, end, zeros, flag in code_marks(payload)[:-1]:
        if kind == 'level' and zeros == zeros_wanted and not flag and end % 64 == 0 and end >= 32 * len(payload):
            return payload[:end // 64]
    return None


def cut_in_code(payload, zeros_wanted):
    """Words up to the first word end in the second half that falls after the prefix
    one of a level code with zeros_wanted prefix zeros and before its end. Gives
    None when no code fits."""
    for block, kind, start, one, end, zeros, flag in code_marks(payload):
        if kind != 'run' and zeros == zeros_wanted and one // 64 < (end - 1) // 64 and one >= 32 * len(payload):
            return payload[:one // 64 + 1]
    return None


def filled_dense_slice(rng, words):
    """Dense content whose codes end exactly at the end of the last word."""
    blocks = tuned_dense_slice(rng, words)
    for _ in range(20000):
        bits = payload_bits(blocks, dense=True)
        if bits == 64 * words:
            return blocks
        block = rng.randrange(BLOCKS)
        position = rng.randrange(1, 64)
        scale, levels = blocks[block]
        level = levels[position]
        step = 1 if bits < 64 * words else -1
        if level < 0:
            levels[position] = clamp_level(level - step) if level - step < 0 else 0
        else:
            levels[position] = clamp_level(level + step) if level + step >= 0 else 0
    raise RuntimeError('payload size not reached')


# Slices that keep a lane's coefficient slots full

def zero_block(scale=0):
    return scale, [0] * 64


def escape_block(rng, scale=0):
    """Levels at every position large enough that each code is an escape."""
    return scale, [rng.choice([-1, 1]) * rng.randrange(3000, LEVEL_MAX + 1) for _ in range(64)]

