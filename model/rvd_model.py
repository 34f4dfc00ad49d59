# Mannar-RVD reference decoder

from dataclasses import dataclass, field

MARKER = 0x52D5
BLOCKS = 32
BEATS = 512
SCALE = [16, 18, 20, 23, 25, 29, 32, 36, 40, 45, 51, 57, 64, 72, 81, 91]
ESCAPE_Q = 12
ESCAPE_BITS = 13
RUN_PREFIX_MAX = 5
K_START = 2
K_MAX = 7

EVENT_MARKER = 1 << 0
EVENT_LENGTH = 1 << 1
EVENT_DECODE = 1 << 2
EVENT_FRAME_DONE = 1 << 8


def zigzag_order():
    order = []
    for diagonal in range(15):
        cells = [(row, diagonal - row) for row in range(8) if 0 <= diagonal - row < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(row * 8 + column for row, column in cells)
    return order


ZIGZAG = zigzag_order()


class CodeFault(Exception):
    pass


@dataclass
class Slice:
    header: int
    payload: list
    marker_ok: bool
    length_ok: bool
    frame_start: bool


@dataclass
class SliceDecode:
    levels: list = field(default_factory=lambda: [[0] * 64 for _ in range(BLOCKS)])
    scales: list = field(default_factory=lambda: [0] * BLOCKS)
    fault: str = ''
    fault_block: int = -1
    fault_position: int = -1
    codes: int = 0
    bits_used: int = 0


# Split the input into slices

def split_slices(beats):
    slices = []
    index = 0
    while index < len(beats):
        tlast, header = beats[index]
        index += 1
        payload = []
        while not tlast and index < len(beats):
            tlast, word = beats[index]
            index += 1
            payload.append(word)
        marker_ok = (header >> 48) == MARKER
        frame_start = bool((header >> 31) & 1)
        length_ok = (header & 0xFFFF) == len(payload)
        if not marker_ok:
            payload = []
        slices.append(Slice(header, payload, marker_ok, length_ok, frame_start))
    return slices


def drop_after_reset(beats):
    """Words the dispatch keeps after a core reset, from the first word it sees."""
    if not beats:
        return []
    tlast, first = beats[0]
    if (first >> 48) == MARKER:
        return list(beats)
    for index, (tlast, _) in enumerate(beats):
        if tlast:
            return list(beats[index + 1:])
    return []


# Read the payload bit string

class BitReader:
    def __init__(self, words):
        self.words = words
        self.size = 64 * len(words)
        self.position = 0

    def bit(self):
        if self.position >= self.size:
            raise CodeFault('past end')
        word = self.words[self.position >> 6]
        value = (word >> (63 - (self.position & 63))) & 1
        self.position += 1
        return value

    def field(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value


def level_from_unsigned(unsigned):
    if unsigned & 1:
        return -((unsigned + 1) >> 1)
    return unsigned >> 1


def unsigned_from_level(level):
    if level < 0:
        return -2 * level - 1
    return 2 * level


def next_k(k, q, r_top):
    if q >= 3:
        return min(k + 1, K_MAX)
    if q == 0 and k > 0 and r_top == 0:
        return k - 1
    return k


def read_level(reader, k):
    q = 0
    while reader.bit() == 0:
        q += 1
        if q > ESCAPE_Q:
            raise CodeFault('invalid prefix')
    if q == ESCAPE_Q:
        unsigned = reader.field(ESCAPE_BITS)
        r_top = 0
    else:
        r = reader.field(k)
        unsigned = (q << k) | r
        r_top = (r >> (k - 1)) & 1 if k > 0 else 0
    run_flag = reader.bit()
    return level_from_unsigned(unsigned), run_flag, next_k(k, q, r_top)


def read_run(reader):
    n = 0
    while reader.bit() == 0:
        n += 1
        if n > RUN_PREFIX_MAX:
            raise CodeFault('run prefix')
    return (1 << n) + reader.field(n)


def decode_payload(words, trace=None):
    """Levels and scale indices of one slice, stopping at the first code fault.

    trace, when given, receives (block, end bit) for every code decoded.
    """
    result = SliceDecode()
    reader = BitReader(words)
    block = 0
    position = 0
    try:
        for block in range(BLOCKS):
            k = K_START
            position = 0
            levels = result.levels[block]

            # Scale index and the level at position 0
            scale = reader.field(4)
            level, run_flag, k = read_level(reader, k)
            result.scales[block] = scale
            while True:
                if run_flag and position == 63:
                    raise CodeFault('flag at 63')
                levels[position] = level
                result.codes += 1
                position += 1
                if trace is not None:
                    trace.append((block, reader.position))
                if run_flag:
                    run = read_run(reader)
                    if position + run > 64:
                        raise CodeFault('run past 64')
                    result.codes += 1
                    position += run
                    if trace is not None:
                        trace.append((block, reader.position))
                if position >= 64:
                    break
                level, run_flag, k = read_level(reader, k)
    except CodeFault as fault:
        result.fault = str(fault)
        result.fault_block = block
        result.fault_position = position
    result.bits_used = reader.position
    return result


# Dequantize one block

def clip16(value):
    return max(-32768, min(32767, value))


def dequantize(levels, scale_index, plane, weights):
    coefficients = [[0] * 8 for _ in range(8)]
    for position in range(64):
        level = levels[position]
        if level == 0:
            continue
        raster = ZIGZAG[position]
        weight = (weights[raster] >> (7 * plane)) & 0x7F
        coefficients[raster >> 3][raster & 7] = clip16((level * weight * SCALE[scale_index] + 128) >> 8)
    return coefficients


# Inverse transform

def transform8(d):
    a0 = d[0] + d[4]
    a4 = d[0] - d[4]
    a2 = (d[2] >> 1) - d[6]
    a6 = d[2] + (d[6] >> 1)
    b0 = a0 + a6
    b2 = a4 + a2
    b4 = a4 - a2
    b6 = a0 - a6
    a1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    a3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    a5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    a7 = d[3] + d[5] + d[1] + (d[1] >> 1)
    b1 = a1 + (a7 >> 2)
    b7 = a7 - (a1 >> 2)
    b3 = a3 + (a5 >> 2)
    b5 = (a3 >> 2) - a5
    return [b0 + b7, b2 + b5, b4 + b3, b6 + b1, b6 - b1, b4 - b3, b2 - b5, b0 - b7]


def inverse_transform(coefficients):
    """Row pass along u for each v, then column pass along v for each output row y."""
    rows = [[0] * 8 for _ in range(8)]
    for v in range(8):
        column = transform8([coefficients[u][v] for u in range(8)])
        for y in range(8):
            rows[y][v] = column[y]
    return [transform8(rows[y]) for y in range(8)]


def block_samples(coefficients, clip):
    residual = inverse_transform(coefficients)
    return [[min(max((residual[y][x] + 32) >> 6, 0), clip) for x in range(8)] for y in range(8)]


# Mosaic order

def slice_beats(planes, frame_start):
    """planes[p][y][s]: 64 samples of row y of plane p. Gives 512 (tdata, tlast, tuser)."""
    beats = []
    for row in range(16):
        y = row >> 1
        first_plane = 2 * (row & 1)
        pixels = []
        for sample in range(64):
            pixels.append(planes[first_plane][y][sample])
            pixels.append(planes[first_plane + 1][y][sample])
        for group in range(32):
            data = 0
            for lane in range(4):
                data |= (pixels[4 * group + lane] & 0xFFFF) << (16 * lane)
            beats.append([data, 0, 0])
    beats[-1][1] = 1
    beats[0][2] = int(frame_start)
    return [tuple(beat) for beat in beats]


def decode_slice(slice_, weights, clip):
    """Output beats and event bits of one slice as the dispatch split it."""
    events = 0
    if not slice_.marker_ok:
        events |= EVENT_MARKER
        decoded = SliceDecode()
    else:
        if not slice_.length_ok:
            events |= EVENT_LENGTH
        decoded = decode_payload(slice_.payload)
        if decoded.fault:
            events |= EVENT_DECODE

    planes = [[[0] * 64 for _ in range(8)] for _ in range(4)]
    for block in range(BLOCKS):
        plane = block >> 3
        column = block & 7
        coefficients = dequantize(decoded.levels[block], decoded.scales[block], plane, weights)
        samples = block_samples(coefficients, clip)
        for y in range(8):
            for x in range(8):
                planes[plane][y][8 * column + x] = samples[y][x]
    frame_start = slice_.marker_ok and slice_.frame_start
    return slice_beats(planes, frame_start), events, decoded


@dataclass
class StreamResult:
    beats: list
    events: int
    slices: list
    decodes: list


def decode_stream(beats, weights, clip, frame_slices=0):
    """Input beats (tlast, tdata) to output beats (tdata, tlast, tuser) and EVENTS bits."""
    slices = split_slices(beats)
    output = []
    events = 0
    decodes = []
    frame_count = None
    for slice_ in slices:
        slice_output, slice_events, decoded = decode_slice(slice_, weights, clip)
        output.extend(slice_output)
        events |= slice_events
        decodes.append(decoded)

        # Count slices from the last frame start
        if slice_output[0][2]:
            frame_count = 1
        elif frame_count is not None:
            frame_count += 1
        if frame_slices and frame_count == frame_slices:
            events |= EVENT_FRAME_DONE
    return StreamResult(output, events, slices, decodes)


def decode_after_reset(beats, weights, clip, frame_slices=0):
    """Expected output when a core reset ends just before beats[0] is offered."""
    return decode_stream(drop_after_reset(beats), weights, clip, frame_slices)
