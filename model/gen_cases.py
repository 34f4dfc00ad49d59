#!/usr/bin/env python3
# Mannar-RVD test case generator

import argparse
import os
import random

import rvd_encoder as enc
from rvd_model import BLOCKS, EVENT_DECODE, EVENT_LENGTH, EVENT_MARKER, decode_stream

PAYLOAD_LIMIT = 140
DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


# Weight tables

def make_weights(rng, extremes=False):
    """A large DC weight, AC weights that rise with frequency, and a small offset per plane."""
    entries = []
    for raster in range(64):
        u, v = raster >> 3, raster & 7
        entry = 0
        for plane in range(4):
            if raster == 0:
                weight = 80 + 8 * plane + rng.randrange(-4, 5)
            else:
                weight = 12 + 3 * (u + v) + 2 * plane + rng.randrange(-3, 4)
            entry |= max(1, min(127, weight)) << (7 * plane)
        entries.append(entry)
    if extremes:
        entries[0] = (127 << 21) | (127 << 14) | (127 << 7) | 127
        entries[63] = 0
        entries[9] = (1 << 21) | (64 << 14) | (0 << 7) | 127
    return entries


# Case content

def frame_flag(index, frame_slices):
    return frame_slices > 0 and index % frame_slices == 0


def tuned_stream(rng, count, words_of, frame_slices):
    beats = []
    for index in range(count):
        blocks = enc.tuned_dense_slice(rng, words_of(index))
        payload, _ = enc.encode_payload(blocks, dense=True)
        # number slices within their frame, as a camera does
        number = index % frame_slices if frame_slices else index
        beats += enc.good_slice(payload, frame_flag(index, frame_slices), number)
    return beats


def natural_payload(rng, detail=60):
    payload, _ = enc.encode_payload(enc.natural_slice(rng, detail))
    return payload


def case_workload(rng):
    frame_slices = 6
    return tuned_stream(rng, 48, lambda index: PAYLOAD_LIMIT, frame_slices), frame_slices, 0x0150


def case_dense(rng):
    frame_slices = 4
    sizes = [rng.randrange(100, 129) for _ in range(16)]
    return tuned_stream(rng, 16, lambda index: sizes[index], frame_slices), frame_slices, 0x0140


def payload_case(words):
    def build(rng):
        frame_slices = 8
        return tuned_stream(rng, 16, lambda index: words, frame_slices), frame_slices, 0x0160
    return build


def case_small(rng):
    frame_slices = 3
    beats = []
    for index in range(6):
        payload = natural_payload(rng, detail=30)
        # number slices within their frame, as a camera does
        number = index % frame_slices if frame_slices else index
        beats += enc.good_slice(payload, frame_flag(index, frame_slices), number)
    return beats, frame_slices, 0x01C0


def case_content(rng):
    """Sparse, all-zero, escape and saturating blocks, and every scale index."""
    beats = []
    for index in range(8):
        blocks = []
        for block in range(BLOCKS):
            kind = (index * BLOCKS + block) % 6
            if kind == 0:
                scale, levels = 0, [0] * 64
            elif kind == 1:
                scale, levels = enc.sparse_block(rng, count=rng.randrange(1, 6), magnitude=200)
            elif kind == 2:
                scale, levels = enc.natural_block(rng, rng.randrange(-2000, 4000), 400)
            elif kind == 3:
                scale, levels = enc.dense_block(rng, 3)
            elif kind == 4:
                levels = [0] * 64
                for position in rng.sample(range(64), 6):
                    levels[position] = rng.choice([enc.LEVEL_MAX, enc.LEVEL_MIN, 2047, -2048])
                blocks.append((15, levels))
                continue
            else:
                scale, levels = enc.natural_block(rng, rng.randrange(200, 600), 80)
            blocks.append(((scale + block) % 16, levels))
        payload, _ = enc.encode_payload(blocks, dense=(index % 2 == 1))
        beats += enc.good_slice(payload, index == 0, index)
    return beats, 0, 0x0400


def case_malformed(rng):
    """Every malformed kind between good slices, and a malformed last slice."""
    number = [0]

    def good(frame_start=False):
        payload = natural_payload(rng)
        number[0] += 1
        return enc.good_slice(payload, frame_start, number[0])

    def content():
        number[0] += 1
        return enc.natural_slice(rng), number[0]

    def payload():
        blocks, index = content()
        words, _ = enc.encode_payload(blocks)
        return words, index

    beats = good(True)
    words, index = payload()
    beats += enc.bad_marker_slice(words, index)
    beats += good()
    words, index = payload()
    beats += enc.short_delivery_slice(words, index)
    beats += good()
    words, index = payload()
    beats += enc.spare_words_slice(words, 3, index, header_counts_spare=False)
    beats += good()
    words, index = payload()
    beats += enc.long_header_slice(words, 4, index)
    words, index = payload()
    beats += enc.spare_words_slice(words, 2, index, header_counts_spare=True)
    number[0] += 1
    beats += enc.empty_slice(number[0])
    beats += good()
    words, index = payload()
    beats += enc.truncated_slice(words, len(words) // 2, index)
    beats += good()
    blocks, index = content()
    beats += enc.fault_slice(blocks, 5, 'run past 64', 40, index)
    blocks, index = content()
    beats += enc.fault_slice(blocks, 17, 'flag at 63', 63, index)
    beats += good()
    blocks, index = content()
    beats += enc.fault_slice(blocks, 0, 'invalid prefix', 0, index)
    blocks, index = content()
    beats += enc.fault_slice(blocks, 30, 'invalid prefix', 12, index)
    blocks, index = content()
    beats += enc.fault_slice(blocks, 9, 'run prefix', 3, index)
    beats += good(True)

    # Header with the frame bit and a wrong marker: no tuser
    words, index = payload()
    header = enc.make_header(len(words), True, index, marker=0xFFFF)
    beats += enc.slice_input(header, words)
    beats += good()

    # Last slice: codes past its end mark
    words, index = payload()
    beats += enc.truncated_slice(words, len(words) - 3, index)
    return beats, 0, 0x0180


def last_case(kind):
    def build(rng):
        beats = []
        for index in range(3):
            beats += enc.good_slice(natural_payload(rng), index == 0, index)
        words, _ = enc.encode_payload(enc.natural_slice(rng))
        if kind == 'past_end':
            beats += enc.truncated_slice(words, len(words) - 1, 3)
        elif kind == 'short':
            beats += enc.short_delivery_slice(words, 3)
        elif kind == 'empty':
            beats += enc.empty_slice(3)
        elif kind == 'spare':
            beats += enc.spare_words_slice(words, 2, 3, header_counts_spare=False)
        return beats, 4, 0x0150
    return build


def case_word_end(rng):
    """Codes that meet a word end exactly or straddle the end mark, each kind in every lane."""
    beats = []
    for index in range(16):
        kind = (index + index // 4) % 4
        words = None
        while words is None:
            if kind == 2:
                words, bits = enc.encode_payload(enc.filled_dense_slice(rng, rng.randrange(100, 129)), dense=True)
                if bits != 64 * len(words):
                    raise RuntimeError('payload does not fill its last word')
            else:
                payload = natural_payload(rng)
                if kind == 0:
                    words = enc.cut_at_code_end(payload, 1)
                else:
                    words = enc.cut_in_code(payload, 8 if kind == 1 else 1)
        beats += enc.slice_input(enc.make_header(len(words), False, index), words)
    return beats, 0, 0x0180


def case_fault_resume(rng):
    """Good slices that follow, in their lane, a slice whose code fault stops
    a block one position before its end.

    A level code with thirteen prefix zeros (an invalid prefix) at scan
    position 62 of a dense block is a code fault with one position of the
    block left. The lane fills the rest of the slice with zeros, and the next
    slice of the lane starts at its own first word with a new block: scale,
    k = 2, pos = 0. Each good slice's first block has the scale index 8, 4, 2
    or 1 and an escaped DC level, so its first sixteen bits hold one 1, in the
    scale, and zeros after it. Read with the failed code's state, a level code
    at position 63, those bits are a code with F = 0 that ends the block, so a
    lane that judges the end of the filled slice on them with that state left
    over is caught by the next slice's output. Slices 0 to 3 and 8 to 11 carry
    the faults, one a lane, in blocks 2 to 29; slices 4 to 7 and 12 to 15 are
    the good slices after them.
    """
    scales = [8, 4, 2, 1]
    fault_blocks = [2, 9, 17, 26, 5, 13, 21, 29]
    beats = []
    number = 0
    for round_ in range(2):
        for lane in range(4):
            blocks = enc.natural_slice(rng)
            beats += enc.fault_slice(blocks, fault_blocks[4 * round_ + lane], 'invalid prefix', 62, number)
            number += 1
        for lane in range(4):
            blocks = enc.natural_slice(rng)
            _, levels = blocks[0]
            blocks[0] = (scales[(lane + round_) % 4], levels)
            payload, _ = enc.encode_payload(blocks)
            if payload[0] >> 48 not in (0x8000, 0x4000, 0x2000, 0x1000):
                raise RuntimeError('first bits 0x%04x are not one scale bit and an escape prefix' % (payload[0] >> 48))
            beats += enc.good_slice(payload, False, number)
            number += 1
    return beats, 0, 0x0180


RING_WORDS = 128
HELD_SPARE = 12


def case_held(rng):
    """With the output held, each lane fills both slice buffers and its four
    coefficient slots, and its ring takes the rest of the case."""
    third = []
    while len(third) < 4:
        blocks = enc.natural_slice(rng)
        blocks[0:3] = [enc.zero_block(), enc.zero_block(), enc.zero_block()]
        blocks[3] = enc.escape_block(rng)
        payload, _ = enc.encode_payload(blocks)
        third.append(payload)

    # Draw each fourth slice until the ring holds it beside the rest of the third
    fourth = []
    for lane in range(4):
        starts = [start for block, kind, start, one, end, zeros, flag in enc.code_marks(third[lane]) if kind == 'first']
        rest = len(third[lane]) - starts[4] // 64
        while True:
            payload = natural_payload(rng)
            held = rest + len(payload)
            if RING_WORDS - 2 * HELD_SPARE <= held <= RING_WORDS - HELD_SPARE:
                fourth.append(payload)
                break

    beats = []
    for index in range(16):
        if index < 8:
            payload = natural_payload(rng)
        elif index < 12:
            payload = third[index - 8]
        else:
            payload = fourth[index - 12]
        beats += enc.good_slice(payload, False, index)
    return beats, 0, 0x0200


CASES = [
    ('workload', case_workload, 101),
    ('dense', case_dense, 102),
    ('payload100', payload_case(100), 103),
    ('payload160', payload_case(160), 104),
    ('payload200', payload_case(200), 105),
    ('small', case_small, 106),
    ('content', case_content, 107),
    ('malformed', case_malformed, 108),
    ('malformed_last', last_case('past_end'), 109),
    ('malformed_last_short', last_case('short'), 110),
    ('malformed_last_empty', last_case('empty'), 111),
    ('malformed_last_spare', last_case('spare'), 112),
    ('word_end', case_word_end, 113),
    ('held', case_held, 114),
    ('fault_resume', case_fault_resume, 115),
]


# File writers

def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_case(directory, name, beats, weights, clip, frame_slices):
    result = decode_stream(beats, weights, clip, frame_slices)
    base = os.path.join(directory, name)
    write_lines(base + '.in.hex', ['%01x%016x' % (tlast, data) for tlast, data in beats])
    write_lines(base + '.out.hex', ['%01x%016x' % ((tuser << 1) | tlast, data)
                                    for data, tlast, tuser in result.beats])
    write_lines(base + '.wt.hex', ['%07x' % entry for entry in weights])
    config = [clip, frame_slices, len(beats), len(result.beats), len(result.slices), result.events]
    write_lines(base + '.cfg.hex', ['%08x' % value for value in config])
    return result


def summary(name, beats, result, clip):
    samples = []
    for data, _, _ in result.beats:
        samples += [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]
    clipped = sum(1 for sample in samples if sample == clip)
    zero = sum(1 for sample in samples if sample == 0)
    payloads = [len(slice_.payload) for slice_ in result.slices if slice_.marker_ok]
    faults = [decoded.fault for decoded in result.decodes if decoded.fault]
    kinds = []
    if result.events & EVENT_MARKER:
        kinds.append('marker')
    if result.events & EVENT_LENGTH:
        kinds.append('length')
    if result.events & EVENT_DECODE:
        kinds.append('decode')
    size = '%d-%d' % (min(payloads), max(payloads)) if payloads else '-'
    print('%-22s slices %3d  in %5d  out %6d  payload %-8s clip %5.1f%%  zero %5.1f%%  events 0x%03x %s'
          % (name, len(result.slices), len(beats), len(result.beats), size,
             100.0 * clipped / len(samples), 100.0 * zero / len(samples), result.events,
             ' '.join(sorted(set(faults)))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=DEFAULT_DIRECTORY)
    parser.add_argument('names', nargs='*')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, build, seed in CASES:
        if arguments.names and name not in arguments.names:
            continue
        rng = random.Random(seed)
        weights = make_weights(rng, extremes=(name == 'content'))
        beats, frame_slices, clip = build(rng)
        result = write_case(arguments.out, name, beats, weights, clip, frame_slices)
        summary(name, beats, result, clip)


if __name__ == '__main__':
    main()
