#!/usr/bin/env python3
# Mannar-RVD reference model tests

import random
import sys

import rvd_encoder as enc
import rvd_model as model

results = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        results['passed'] += 1
        print('pass  %s' % name)
    else:
        results['failed'] += 1
        print('FAIL  %s %s' % (name, detail))


def bits_of(text):
    text = text.replace(' ', '')
    words = []
    for start in range(0, len(text), 64):
        chunk = text[start:start + 64].ljust(64, '0')
        words.append(int(chunk, 2))
    return words


FLAT_WEIGHTS = [(16 << 21) | (16 << 14) | (16 << 7) | 16] * 64


# Zig-zag and scale tables

def test_tables():
    check('zigzag start', model.ZIGZAG[:10] == [0, 1, 8, 16, 9, 2, 3, 10, 17, 24])
    check('zigzag end', model.ZIGZAG[-3:] == [55, 62, 63] and sorted(model.ZIGZAG) == list(range(64)))
    check('scale table', model.SCALE == [round(16 * 2 ** (s / 6)) for s in range(16)])


# All-zero block: scale 0, level 0 with a run of 63

def test_zero_block():
    zero_block = '0000 1 00 1 00000 1 11111'
    writer = enc.BitWriter()
    enc.put_block(writer, 0, [0] * 64, dense=False)
    check('zero block code', ''.join(map(str, writer.bits)) == zero_block.replace(' ', ''))
    decoded = model.decode_payload(bits_of(zero_block * 32))
    check('zero block decode', not decoded.fault and all(level == 0 for block in decoded.levels for level in block),
          decoded.fault)
    samples = model.block_samples(model.dequantize([0] * 64, 0, 0, FLAT_WEIGHTS), 0xFFF)
    check('zero block samples', all(sample == 0 for row in samples for sample in row))


# Single DC coefficient and one AC column, worked by hand

def test_transform_by_hand():
    coefficients = [[0] * 8 for _ in range(8)]
    coefficients[0][0] = 1000
    samples = model.block_samples(coefficients, 0xFFF)
    check('dc 1000 gives 16 everywhere', all(sample == 16 for row in samples for sample in row))
    coefficients[0][0] = 992
    check('dc 992 rounds up to 16', model.block_samples(coefficients, 0xFFF)[7][7] == 16)
    coefficients[0][0] = 991
    check('dc 991 rounds down to 15', model.block_samples(coefficients, 0xFFF)[0][5] == 15)

    # Weight 16 and scale 0 pass the level through
    levels = [0] * 64
    levels[0] = 1000
    check('dequantize unity', model.dequantize(levels, 0, 2, FLAT_WEIGHTS)[0][0] == 1000)
    check('dequantize scale 12 weight 16', model.dequantize(levels, 12, 0, FLAT_WEIGHTS)[0][0] == 4000)
    levels[0] = -3
    check('dequantize rounds down', model.dequantize(levels, 1, 0, FLAT_WEIGHTS)[0][0] == -3)

    # 7 * 37 * 29 = 7511, so (7511 + 128) >> 8 = 29 and (-7511 + 128) >> 8 = -29
    weights = [37 << 14] * 64
    levels[0] = 7
    check('dequantize plane 2 weight 37 scale 5', model.dequantize(levels, 5, 2, weights)[0][0] == 29)
    levels[0] = -7
    check('dequantize negative', model.dequantize(levels, 5, 2, weights)[0][0] == -29)

    # 1 * 8 * 16 = 128 sits on the rounding step
    weights = [8 << 7] * 64
    levels[0] = 1
    check('dequantize half rounds up', model.dequantize(levels, 0, 1, weights)[0][0] == 1)
    levels[0] = -1
    check('dequantize minus half rounds up', model.dequantize(levels, 0, 1, weights)[0][0] == 0)
    weights = [(100 << 7) | (90 << 21)] * 64
    levels[0] = 1
    check('dequantize weight 100 plane 1', model.dequantize(levels, 0, 1, weights)[0][0] == 6)
    check('dequantize weight 90 plane 3', model.dequantize(levels, 0, 3, weights)[0][0] == 6)
    levels[0] = -1
    check('dequantize other plane weight 0', model.dequantize(levels, 0, 0, weights)[0][0] == 0)

    levels[0] = 4095
    weights = [127 * 0x0204081] * 64
    check('dequantize saturates', model.dequantize(levels, 15, 3, weights)[0][0] == 32767)

    # d1 = 64 alone: a3 = 64, a5 = -64, a7 = 96, b1 = 24, b3 = 48, b5 = 80, b7 = 96
    vector = [0, 64, 0, 0, 0, 0, 0, 0]
    check('transform odd part', model.transform8(vector) == [96, 80, 48, 24, -24, -48, -80, -96],
          model.transform8(vector))

    # Each input alone at 64, worked through the butterflies
    basis = {
        0: [64] * 8,
        2: [64, 32, -32, -64, -64, -32, 32, 64],
        3: [80, -24, -96, -48, 48, 96, 24, -80],
        4: [64, -64, -64, 64, 64, -64, -64, 64],
        5: [48, -96, 24, 80, -80, -24, 96, -48],
        6: [32, -64, 64, -32, -32, 64, -64, 32],
        7: [24, -48, 80, -96, 96, -80, 48, -24],
    }
    for index, expected in basis.items():
        vector = [0] * 8
        vector[index] = 64
        check('transform input %d alone' % index, model.transform8(vector) == expected, model.transform8(vector))

    # d2 = 64, d6 = 64: a2 = -32, a6 = 96, so b0 = 96, b2 = -32, b4 = 32, b6 = -96
    vector = [0, 0, 64, 0, 0, 0, 64, 0]
    check('transform even part', model.transform8(vector) == [96, -32, 32, -96, -96, 32, -32, 96],
          model.transform8(vector))

    # Coefficient at u = 1, v = 0 varies down the block only
    coefficients = [[0] * 8 for _ in range(8)]
    coefficients[1][0] = 64
    residual = model.inverse_transform(coefficients)
    expected = [96, 80, 48, 24, -24, -48, -80, -96]
    check('vertical frequency along y', all(residual[y] == [expected[y]] * 8 for y in range(8)))

    # Clip at both ends
    coefficients = [[0] * 8 for _ in range(8)]
    coefficients[0][0] = -640
    check('clip at zero', model.block_samples(coefficients, 0xFFF)[3][3] == 0)
    coefficients[0][0] = 32767
    check('clip at CLIP', model.block_samples(coefficients, 300)[0][0] == 300)


# Bit widths of the two passes

def test_transform_width():
    gains = []
    for index in range(8):
        vector = [0] * 8
        vector[index] = 1 << 16
        gains.append(model.transform8(vector))
    row_peak = 0
    column_peak = 0
    for output in range(8):
        for polarity in (1, -1):
            vector = [(32767 if polarity * gains[index][output] > 0 else -32768) for index in range(8)]
            row_peak = max(row_peak, abs(model.transform8(vector)[output]))
    for y in range(8):
        for x in range(8):
            for polarity in (1, -1):
                block = [[0] * 8 for _ in range(8)]
                for u in range(8):
                    for v in range(8):
                        sign = polarity * gains[u][y] * gains[v][x]
                        block[u][v] = 32767 if sign > 0 else -32768
                column_peak = max(column_peak, abs(model.inverse_transform(block)[y][x]))
    print('      row pass peak %d, column pass peak %d' % (row_peak, column_peak))
    check('row pass fits 20 bits', row_peak < 1 << 19, row_peak)
    check('column pass fits 24 bits', column_peak < 1 << 23, column_peak)


# Level codes, k adaptation and the escape

def test_level_codes():
    hand = ('0011' '1000' '0100' '00000100' '1010'
            '000000000000' '1' '1011101110000' '1'
            '00000' '1' '11011')
    levels = [0, 1, 5, -1, 3000] + [0] * 59
    writer = enc.BitWriter()
    enc.put_block(writer, 3, levels, dense=False)
    check('hand-coded block', ''.join(map(str, writer.bits)) == hand)
    decoded = model.decode_payload(bits_of(hand) + bits_of('0000 1001 00000111111' * 31))
    check('hand-coded block decode', decoded.levels[0] == levels and decoded.scales[0] == 3, decoded.fault)

    k_cases = [
        ((2, 0, 0), 1),
        ((2, 0, 1), 2),
        ((0, 0, 0), 0),
        ((3, 2, 0), 3),
        ((3, 3, 1), 4),
        ((7, 5, 0), 7),
        ((6, 12, 0), 7),
    ]
    check('k update table', all(model.next_k(*arguments) == expected for arguments, expected in k_cases))

    # Escape boundary at k = 2: u = 47 is q = 11, u = 48 is an escape
    for level, length in ((-24, 11 + 1 + 2 + 1), (24, 12 + 1 + 13 + 1)):
        writer = enc.BitWriter()
        enc.put_level(writer, level, 2, 0)
        check('level %d code length %d' % (level, length), len(writer.bits) == length, len(writer.bits))

    # k climbs to 7 and stays
    writer = enc.BitWriter()
    k = 2
    trace = []
    for _ in range(8):
        k = enc.put_level(writer, 1000, k, 0)
        trace.append(k)
    check('k saturates at 7', trace == [3, 4, 5, 6, 7, 7, 7, 7], trace)

    for value in (0, 1, -1, 4095, -4096, 77, -78):
        check('level map %d' % value, model.level_from_unsigned(model.unsigned_from_level(value)) == value)


# Round trips through the encoder

def test_round_trip():
    rng = random.Random(7)
    for trial in range(12):
        kind = trial % 3
        if kind == 0:
            blocks = enc.dense_slice(rng, rng.choice([1, 4, 20, 200]))
        elif kind == 1:
            blocks = enc.natural_slice(rng, 60)
        else:
            blocks = [enc.sparse_block(rng, rng.randrange(1, 10), 500) for _ in range(model.BLOCKS)]
        words, bits = enc.encode_payload(blocks, dense=(kind == 0))
        decoded = model.decode_payload(words)
        same = all(decoded.levels[index] == blocks[index][1] and decoded.scales[index] == blocks[index][0]
                   for index in range(model.BLOCKS))
        check('round trip %d (%d words)' % (trial, len(words)), same and not decoded.fault
              and decoded.bits_used == bits, decoded.fault)

    blocks = enc.tuned_dense_slice(rng, 160)
    words, _ = enc.encode_payload(blocks, dense=True)
    decoded = model.decode_payload(words)
    check('tuned slice is 160 words of 64 codes a block', len(words) == 160 and decoded.codes == 64 * 32)


# Faults

def stream_of(*slices):
    beats = []
    for slice_beats in slices:
        beats += slice_beats
    return beats


def test_faults():
    rng = random.Random(11)
    blocks = enc.natural_slice(rng)
    payload, _ = enc.encode_payload(blocks)
    good = enc.good_slice(payload, True, 1)
    clean = model.decode_stream(good, FLAT_WEIGHTS, 0xFFF)
    check('good slice has no event', clean.events == 0)

    cases = [
        ('bad marker', enc.bad_marker_slice(payload), model.EVENT_MARKER, ''),
        ('one word short', enc.short_delivery_slice(payload), model.EVENT_LENGTH | model.EVENT_DECODE,
         'past end'),
        ('spare words, header short', enc.spare_words_slice(payload, 3), model.EVENT_LENGTH, ''),
        ('spare words counted', enc.spare_words_slice(payload, 3, header_counts_spare=True), 0, ''),
        ('header long', enc.long_header_slice(payload, 2), model.EVENT_LENGTH, ''),
        ('zero length', enc.empty_slice(), model.EVENT_DECODE, 'past end'),
        ('codes past end mark', enc.truncated_slice(payload, len(payload) - 2), model.EVENT_DECODE, 'past end'),
        ('run past 64', enc.fault_slice(blocks, 4, 'run past 64', 20), model.EVENT_DECODE, 'run past 64'),
        ('flag at 63', enc.fault_slice(blocks, 6, 'flag at 63', 63), model.EVENT_DECODE, 'flag at 63'),
        ('invalid prefix', enc.fault_slice(blocks, 8, 'invalid prefix', 10), model.EVENT_DECODE, 'invalid prefix'),
        ('run prefix', enc.fault_slice(blocks, 10, 'run prefix', 30), model.EVENT_DECODE, 'run prefix'),
    ]
    for name, beats, events, fault in cases:
        result = model.decode_stream(stream_of(good, beats, good), FLAT_WEIGHTS, 0xFFF)
        middle = result.decodes[1]
        check('fault %s' % name, result.events == events and middle.fault == fault
              and len(result.beats) == 3 * model.BEATS and len(result.slices) == 3,
              'events 0x%x fault %r' % (result.events, middle.fault))
        check('fault %s leaves next slice' % name, result.beats[-model.BEATS:] == clean.beats)

    # Coefficients before a fault stay, and the rest are zero
    result = model.decode_stream(enc.fault_slice(blocks, 10, 'run past 64', 20), FLAT_WEIGHTS, 0xFFF)
    decoded = result.decodes[0]
    before = all(decoded.levels[index] == blocks[index][1] for index in range(10))
    partial = decoded.levels[10][:20] == blocks[10][1][:20] and decoded.levels[10][21:] == [0] * 43
    after = all(decoded.levels[index] == [0] * 64 for index in range(11, model.BLOCKS))
    check('levels before a fault stay', before and partial and after)

    # The level that carries F = 1 at position 63 is dropped with its code
    result = model.decode_stream(enc.fault_slice(blocks, 3, 'flag at 63', 63), FLAT_WEIGHTS, 0xFFF)
    check('flag at 63 drops its level', result.decodes[0].levels[3][63] == 0 and result.decodes[0].fault_block == 3)

    # A bad marker outputs a zero slice without tuser
    header = enc.make_header(len(payload), True, 0, marker=0x1234)
    result = model.decode_stream(enc.slice_input(header, payload), FLAT_WEIGHTS, 0xFFF)
    check('bad marker gives zeros, no tuser', all(beat == (0, 0, 0) for beat in result.beats[:-1])
          and result.beats[-1] == (0, 1, 0))


# Stream framing, mosaic order and frames

def test_stream():
    planes = [[[100 * plane + y for _ in range(64)] for y in range(8)] for plane in range(4)]
    beats = model.slice_beats(planes, True)
    check('mosaic row 0 is R Gr', beats[0][0] == (0 | (100 << 16) | (0 << 32) | (100 << 48)) and beats[0][2] == 1)
    check('mosaic row 1 is Gb B', beats[32][0] == (200 | (300 << 16) | (200 << 32) | (300 << 48)))
    check('mosaic row 15 is plane row 7', beats[15 * 32][0] & 0xFFFF == 207)
    check('tlast on beat 512 only', [beat[1] for beat in beats] == [0] * 511 + [1])

    rng = random.Random(3)
    stream = []
    for index in range(7):
        payload, _ = enc.encode_payload(enc.natural_slice(rng))
        stream += enc.good_slice(payload, index in (0, 4), index)
    for frame_slices, expected in ((3, model.EVENT_FRAME_DONE), (4, model.EVENT_FRAME_DONE), (5, 0), (0, 0)):
        result = model.decode_stream(stream, FLAT_WEIGHTS, 0xFFF, frame_slices)
        check('frame done with %d slices a frame' % frame_slices, result.events == expected)
    result = model.decode_stream(stream, FLAT_WEIGHTS, 0xFFF)
    tuser = [index for index, beat in enumerate(result.beats) if beat[2]]
    check('tuser on first beat of frames', tuser == [0, 4 * model.BEATS])

    # Core reset: the dispatch drops through the next tlast unless it sees a good header
    cut = len(enc.good_slice(enc.encode_payload(enc.natural_slice(random.Random(3)))[0])) // 2
    kept = model.drop_after_reset(stream[cut:])
    check('reset mid slice drops its tail', len(model.split_slices(kept)) == 6)
    check('reset at a header keeps it', model.drop_after_reset(stream) == stream)
    check('reset on a bare tail keeps nothing', model.drop_after_reset([(0, 5), (1, 6)]) == [])


def main():
    for test in (test_tables, test_zero_block, test_transform_by_hand, test_transform_width, test_level_codes,
                 test_round_trip, test_faults, test_stream):
        print('-- %s' % test.__name__)
        try:
            test()
        except Exception as error:
            check(test.__name__, False, 'raised %r' % error)
    print('%d passed, %d failed' % (results['passed'], results['failed']))
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
