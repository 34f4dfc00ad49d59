#!/usr/bin/env python3
# Mannar-RVD cycle count

import argparse
import random
from dataclasses import dataclass, field

import rvd_encoder as enc
from rvd_model import BEATS, BLOCKS, decode_payload, split_slices

LANES = 4
RING_WORDS = 128
DESCRIPTORS = 4
BLOCK_SLOTS = 4
SLICE_BUFFERS = 2
TRANSFORM_CYCLES = 16

# Delays in cycles, each counted from the cycle in which the source decides
WORD_TO_WINDOW = 6        # dispatch write to the word usable in the lane's window
FREED_TO_DISPATCH = 3     # lane frees an entry to the dispatch seeing it
CODE_TO_COMPLETE = 5      # last code of a block to the block complete in the buffer
COMPLETE_TO_TRANSFORM = 2
START_TO_SLOT_FREE = 18   # cb_start station, 16 reads, slot release
START_TO_WRITTEN = 51     # two cycles to the first read, 33 to the first write, 16 beats
READY_TO_BEAT = 8         # slices_ready station, pull station, read, pixel station, FIFO
DRAIN_TO_TRANSFORM = 3    # last beat to mos_limit seen by the transform


class Delayed:
    """A value that another unit sees a fixed number of cycles late."""

    def __init__(self, delay, initial):
        self.delay = delay
        self.history = [(-10 ** 9, initial)]
        self.index = 0

    def set(self, cycle, value):
        self.history.append((cycle, value))

    def at(self, cycle):
        time = cycle - self.delay
        while self.index + 1 < len(self.history) and self.history[self.index + 1][0] <= time:
            self.index += 1
        return self.history[self.index][1]


@dataclass
class LaneSlice:
    words: int
    ends: list
    block_ends: set
    available: list = field(default_factory=list)


@dataclass
class Lane:
    slices: list = field(default_factory=list)
    current: int = 0
    code: int = 0
    base: int = 0
    words_written: int = 0
    retired: int = 0
    freed: Delayed = field(default_factory=lambda: Delayed(FREED_TO_DISPATCH, (0, 0)))
    slots_used: int = 0
    slot_releases: list = field(default_factory=list)
    block_open: bool = False
    complete: Delayed = field(default_factory=lambda: Delayed(COMPLETE_TO_TRANSFORM, 0))
    completed: int = 0
    started: int = 0
    limit: Delayed = field(default_factory=lambda: Delayed(DRAIN_TO_TRANSFORM, SLICE_BUFFERS * BLOCKS))
    written: list = field(default_factory=list)


def code_schedule(payload):
    """End bit of every code and the codes that close a block."""
    trace = []
    decode_payload(payload, trace)
    ends = [end for _, end in trace]
    block_ends = set()
    for index in range(len(trace)):
        if index + 1 == len(trace) or trace[index + 1][0] != trace[index][0]:
            block_ends.add(index)
    return ends, block_ends


def step_lane(lane, cycle):
    """Decode one code if its words are in the window and a block slot is free."""
    while lane.slot_releases and lane.slot_releases[0] <= cycle:
        lane.slot_releases.pop(0)
        lane.slots_used -= 1
    if lane.current >= len(lane.slices):
        return
    lane_slice = lane.slices[lane.current]
    end = lane_slice.ends[lane.code]
    word = (end - 1) >> 6
    if word >= len(lane_slice.available) or lane_slice.available[word] > cycle:
        return
    if not lane.block_open:
        if lane.slots_used >= BLOCK_SLOTS:
            return
        lane.slots_used += 1
        lane.block_open = True

    # Close the block and free the words behind the pointer
    if lane.code in lane_slice.block_ends:
        lane.block_open = False
        lane.completed += 1
        lane.complete.set(cycle + CODE_TO_COMPLETE, lane.completed)
    lane.code += 1
    if lane.code == len(lane_slice.ends):
        lane.base += lane_slice.words
        lane.current += 1
        lane.code = 0
        lane.retired += 1
        freed = lane.base
    else:
        freed = lane.base + (end >> 6)
    lane.freed.set(cycle, (freed, lane.retired))


def simulate(beats, limit_cycles=10 ** 7):
    """Cycle of the last output beat of every slice."""
    slices = split_slices(beats)
    lanes = [Lane() for _ in range(LANES)]
    work = []
    for number, slice_ in enumerate(slices):
        ends, block_ends = code_schedule(slice_.payload)
        lane_slice = LaneSlice(len(slice_.payload), ends, block_ends)
        lanes[number % LANES].slices.append(lane_slice)
        work.append((number % LANES, lane_slice))

    # Input words in stream order
    stream = []
    for number, slice_ in enumerate(slices):
        stream.append((number, True))
        stream += [(number, False)] * len(slice_.payload)

    position = 0
    transform_free = 0
    round_robin = 0
    slice_ends = []
    output_free = 0
    cycle = 0
    while len(slice_ends) < len(slices):
        if cycle > limit_cycles:
            raise RuntimeError('no progress at cycle %d' % cycle)

        # Dispatch one header or one payload word
        if position < len(stream):
            number, is_header = stream[position]
            lane_index, lane_slice = work[number]
            lane = lanes[lane_index]
            freed, retired = lane.freed.at(cycle)
            if is_header:
                if number // LANES - retired < DESCRIPTORS:
                    position += 1
            elif lane.words_written - freed < RING_WORDS:
                lane.words_written += 1
                lane_slice.available.append(cycle + WORD_TO_WINDOW)
                position += 1

        for lane in lanes:
            step_lane(lane, cycle)

        # Start one block every 16 cycles, round-robin
        if cycle >= transform_free:
            for offset in range(LANES):
                index = (round_robin + offset) % LANES
                lane = lanes[index]
                if lane.complete.at(cycle) > lane.started and lane.started < lane.limit.at(cycle):
                    lane.started += 1
                    lane.slot_releases.append(cycle + START_TO_SLOT_FREE)
                    lane.written.append(cycle + START_TO_WRITTEN)
                    transform_free = cycle + TRANSFORM_CYCLES
                    round_robin = (index + 1) % LANES
                    break

        # Send slices in stream order, one beat a cycle
        number = len(slice_ends)
        lane = lanes[number % LANES]
        last_block = BLOCKS * (number // LANES + 1) - 1
        if last_block < len(lane.written) and lane.written[last_block] + READY_TO_BEAT <= cycle:
            end = max(cycle, output_free) + BEATS - 1
            slice_ends.append(end)
            output_free = end + 1
            lane.limit.set(end, (number // LANES + 1 + SLICE_BUFFERS) * BLOCKS)
        cycle += 1
    return slice_ends


def cycles_per_block(slice_ends, warmup):
    span = slice_ends[-1] - slice_ends[warmup - 1]
    return span / (BLOCKS * (len(slice_ends) - warmup))


def dense_stream(words, count, seed, distinct=16):
    """Dense slices of exactly the given payload, drawn from a set of distinct slices."""
    rng = random.Random(seed)
    payloads = []
    for _ in range(min(count, distinct)):
        payload, _ = enc.encode_payload(enc.tuned_dense_slice(rng, words), dense=True)
        payloads.append(payload)
    beats = []
    for index in range(count):
        payload = payloads[index % len(payloads)] if index < len(payloads) else rng.choice(payloads)
        beats += enc.good_slice(payload, index == 0, index)
    return beats


def read_hex_case(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            beats.append((value >> 64, value & ((1 << 64) - 1)))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slices', type=int, default=64)
    parser.add_argument('--warmup', type=int, default=24)
    parser.add_argument('--seeds', type=int, default=3)
    parser.add_argument('--distinct', type=int, default=16, help='distinct slices in each stream')
    parser.add_argument('--case', help='an input file NAME.in.hex to count instead of dense streams')
    parser.add_argument('payloads', nargs='*', type=int,
                        default=[100, 128, 150, 160, 165, 170, 175, 200])
    arguments = parser.parse_args()

    # Count one case file
    if arguments.case:
        ends = simulate(read_hex_case(arguments.case))
        print('slice  last_beat  gap')
        for index, end in enumerate(ends):
            print('%5d  %9d  %3d' % (index, end, end - ends[index - 1] if index else 0))
        for warmup in (4, 8, 12, 16):
            if warmup < len(ends):
                print('cycles_per_block from slice %d: %.3f' % (warmup, cycles_per_block(ends, warmup)))
        return

    # Sweep dense streams by payload size
    print('words  bits_per_pixel  cycles_per_block  worst_seed  lost_cycles_after_warmup')
    for words in arguments.payloads:
        figures = []
        lost = []
        for seed in range(arguments.seeds):
            ends = simulate(dense_stream(words, arguments.slices, 1000 * words + seed, arguments.distinct))
            figures.append(cycles_per_block(ends, arguments.warmup))
            lost.append(ends[-1] - ends[arguments.warmup - 1] - BEATS * (len(ends) - arguments.warmup))
        print('%5d  %14.2f  %16.3f  %10.3f  %s' % (words, 64.0 * words / (BLOCKS * 64), sum(figures) / len(figures),
                                                   max(figures), ' '.join(str(value) for value in lost)), flush=True)


if __name__ == '__main__':
    main()
