import argparse
import random
import sys
from pathlib import Path

from dac_model import (
    BLOCK_ENTRIES,
    BLOCK_SAMPLES,
    CHANNELS,
    DEFAULT_SCALE,
    DEFAULT_SETTING,
    ENTRY_SAMPLES,
    IDLE_CODE,
    OUTPUT_SAMPLES,
    REPOSITORY,
    ROW_SAMPLES,
    SUBLANES,
    WORD_SAMPLES,
    ChannelSetting,
    Entry,
    ModelError,
    block_entries,
    read_delay_depth,
    simulate,
    write_case,
)

OUTPUT = REPOSITORY / "tests" / "cases"
DRAIN_CYCLES = 120
SETTINGS_GAP = 200
C1_OFFSET = 5


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.entries = []
        self.kept = []

    def noise(self):
        return tuple(self.random.randrange(-0x8000, 0x8000) for index in range(ENTRY_SAMPLES))

    def random_block(self):
        return [[self.random.randrange(-0x8000, 0x8000) for n in range(BLOCK_SAMPLES)] for channel in range(CHANNELS)]

    def append(self, entry, kept=False):
        self.entries.append(entry)
        self.kept.append(kept)

    def idle(self, cycles, noise=False, start=False):
        for cycle in range(cycles):
            self.append(Entry(False, start, self.noise() if noise else Entry().samples))

    def stray(self, count):
        for index in range(count):
            self.append(Entry(True, False, self.noise()))

    def block(self, samples=None, count=BLOCK_ENTRIES, inserts=None, kept=True):
        if samples is None:
            samples = self.random_block()
        inserts = inserts or {}
        first = None
        for index, values in enumerate(block_entries(samples)[:count]):
            for entry in inserts.get(index, []):
                self.append(entry)
            if first is None:
                first = len(self.entries)
            self.append(Entry(True, index == 0, values), kept)
        return first

    def pause(self, cycles):
        return [Entry(False, False, self.noise()) for cycle in range(cycles)]


def check_drained(name, result):
    if result.buffered or result.pending_rows:
        raise ModelError(f"{name}: data left in the pipeline at the end")
    for block in result.blocks:
        if block.first_slot is None or block.last_slot - block.first_slot != block.words - 1:
            raise ModelError(f"{name}: block {block.number} words are not in consecutive slots")
        if block.words != OUTPUT_SAMPLES // (SUBLANES * WORD_SAMPLES):
            raise ModelError(f"{name}: block {block.number} left in {block.words} words")
    for channel in range(CHANNELS):
        if any(any(code != IDLE_CODE for code in sublane) for sublane in result.words[channel][-1]):
            raise ModelError(f"{name}: last slot of channel {channel} is not idle")


# sustained workload, four block-start phases
def workload(depth):
    stimulus = Stimulus(1)
    groups = (6, 2, 2, 2)
    for number, size in enumerate(groups):
        if number:
            stimulus.idle(1)
        for block in range(size):
            stimulus.block()
    stimulus.idle(DRAIN_CYCLES)
    blocks = sum(groups)
    return stimulus, [DEFAULT_SETTING] * blocks, 0


# random scale and offsets, ties, clipping and wide sums
def stress_value(generator, row, scale):
    if row < 2 or row >= 62:
        return generator.choice((1, -1)) * generator.randrange(30000, 0x8000)
    kind = generator.random()
    if kind < 0.35 or (kind < 0.7 and scale == 0):
        return generator.randrange(-0x8000, 0x8000)
    if kind < 0.7:
        half = 1 << (scale - 1)
        low = max(-130, -((0x8000 + half) >> scale))
        high = min(127, (0x7FFF - half) >> scale)
        return (generator.randrange(low, high + 1) << scale) + half
    if kind < 0.85:
        if scale == 0:
            edges = (127, 128, -128, -129)
        else:
            unit = 1 << scale
            half = unit >> 1
            edges = (127 * unit + half - 1, 127 * unit + half, -128 * unit - half, -128 * unit - half - 1)
        return max(-0x8000, min(0x7FFF, generator.choice(edges)))
    return generator.choice((-0x8000, 0x7FFF, generator.randrange(-0x8000, -32000), generator.randrange(32000, 0x8000)))


def settings_case(depth):
    stimulus = Stimulus(2)
    generator = stimulus.random
    blocks = 8
    scales = list(range(16)) * 2
    generator.shuffle(scales)
    settings = []
    stimulus.idle(SETTINGS_GAP)
    for block in range(blocks):
        if block:
            stimulus.idle(SETTINGS_GAP + generator.randrange(16))
        scale = scales[CHANNELS * block:CHANNELS * (block + 1)]
        offsets = [tuple(generator.randrange(depth) for sublane in range(SUBLANES)) for channel in range(CHANNELS)]
        settings.append(tuple(ChannelSetting(scale[channel], offsets[channel]) for channel in range(CHANNELS)))
        samples = [[stress_value(generator, n // ROW_SAMPLES, scale[channel]) for n in range(BLOCK_SAMPLES)]
                   for channel in range(CHANNELS)]
        stimulus.block(samples)
    stimulus.idle(DRAIN_CYCLES)
    return stimulus, settings, 2


# gaps inside and between blocks, skew delay across a gap
def gaps(depth):
    stimulus = Stimulus(3)
    offset = min(C1_OFFSET, depth - 1)
    top = depth - 1
    setting = (
        ChannelSetting(DEFAULT_SCALE, (0, offset, 0, 0)),
        ChannelSetting(DEFAULT_SCALE, (0, offset, 0, 0)),
        ChannelSetting(DEFAULT_SCALE, (0, offset, min(2, top), top)),
        ChannelSetting(DEFAULT_SCALE, (0, offset, top, 1)),
    )
    stimulus.block(inserts={1: stimulus.pause(1), 8: stimulus.pause(2), 31: stimulus.pause(3), 63: stimulus.pause(5)})
    stimulus.idle(5, noise=True)
    stimulus.block()
    stimulus.idle(2, noise=True)
    stimulus.block(inserts={40: stimulus.pause(1)})
    stimulus.idle(7, noise=True)
    stimulus.block()
    stimulus.idle(13, noise=True)
    stimulus.block()
    stimulus.idle(64)
    stimulus.block()
    stimulus.idle(DRAIN_CYCLES)
    return stimulus, [setting] * 6, 1


# framing errors around good blocks
def framing(depth):
    stimulus = Stimulus(4)
    stimulus.idle(2, noise=True, start=True)
    stimulus.stray(3)
    stimulus.block(inserts={11: [Entry(False, True, stimulus.noise())]})
    stimulus.stray(2)
    stimulus.idle(3, noise=True)
    stimulus.block(count=20, kept=False)
    stimulus.block()
    stimulus.block(count=63, kept=False)
    stimulus.block()
    stimulus.idle(3, noise=True)
    stimulus.idle(1, noise=True, start=True)
    stimulus.idle(2, noise=True)
    stimulus.block()
    stimulus.idle(DRAIN_CYCLES)
    return stimulus, [DEFAULT_SETTING] * 4, 3


CASES = {
    "workload": workload,
    "settings": settings_case,
    "gaps": gaps,
    "framing": framing,
}


def verify_case(name, stimulus, settings, phase0, result, depth):
    check_drained(name, result)
    if len(result.blocks) != len(settings):
        raise ModelError(f"{name}: {len(result.blocks)} blocks completed, {len(settings)} settings lines")

    if name == "workload":
        if {block.phase for block in result.blocks} != {0, 1, 2, 3}:
            raise ModelError("workload: not every block-start phase occurs")

    if name == "settings":
        missing = [key for key, count in result.statistics.items() if count == 0]
        if missing:
            raise ModelError(f"settings: no {', '.join(missing)}")

    if name == "gaps":
        # the last samples of a block with offset o on sub-lane 1 leave in the first idle word
        offset = min(C1_OFFSET, depth - 1)
        for block in result.blocks[-2:]:
            for channel in range(CHANNELS):
                tags = result.tags[channel][block.last_slot + 1][1]
                wanted = [(block.number, OUTPUT_SAMPLES - SUBLANES * (offset - k) + 1) for k in range(offset)]
                if tags[:offset] != wanted or any(tags[offset:]):
                    raise ModelError(f"gaps: block {block.number} tail on sub-lane 1 not in the next idle word")

    if name == "framing":
        if (result.early_starts, result.dropped_entries) != (2, 5):
            raise ModelError(f"framing: {result.early_starts} early starts, {result.dropped_entries} dropped entries")
        clean = [entry if kept else Entry() for entry, kept in zip(stimulus.entries, stimulus.kept)]
        reference = simulate(clean, settings, phase0, depth, len(clean))
        if reference.words != result.words:
            raise ModelError("framing: good blocks differ from the run without framing errors")


def phase_figures(depth):
    figures = {}
    for phase in range(4):
        stimulus = Stimulus(10 + phase)
        for block in range(6):
            stimulus.block()
        stimulus.idle(DRAIN_CYCLES)
        result = simulate(stimulus.entries, [DEFAULT_SETTING] * 6, phase, depth)
        latencies = {result.latency(block) for block in result.blocks}
        stored, needed = result.occupancy[phase]
        figures[phase] = (latencies, stored, needed)
    return figures


def report(results, depth):
    print(f"delay depth {depth}")
    print(f"{'case':10} {'cycles':>7} {'blocks':>7} {'slots':>6}")
    for name, result in results.items():
        print(f"{name:10} {result.cycles:7} {len(result.blocks):7} {result.slots:6}")

    workload = results["workload"]
    blocks = workload.blocks
    spacing = {4 * (after.first_slot - before.first_slot) for before, after in zip(blocks, blocks[1:])
               if after.first_entry - before.first_entry == BLOCK_ENTRIES}
    samples = {block.samples for block in blocks}
    latency = max(workload.latency(block) for block in blocks)
    print(f"workload cycles_per_block {' '.join(map(str, sorted(spacing)))}")
    print(f"workload samples_per_block {' '.join(map(str, sorted(samples)))}")
    print(f"workload latency_cycles {latency}")
    for phase in range(4):
        values = sorted({workload.latency(block) for block in blocks if block.phase == phase})
        stored, needed = workload.occupancy.get(phase, (None, None))
        print(f"workload phase {phase}: latency {values}, buffer after edge {stored}, before edge plus row {needed}")

    print("back-to-back runs of six blocks:")
    for phase, (latencies, stored, needed) in phase_figures(depth).items():
        print(f"phase {phase}: latency {sorted(latencies)}, buffer after edge {stored}, before edge plus row {needed}")


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args(arguments)

    depth = read_delay_depth()
    results = {}
    for name, build in CASES.items():
        stimulus, settings, phase0 = build(depth)
        result = simulate(stimulus.entries, settings, phase0, depth)
        verify_case(name, stimulus, settings, phase0, result, depth)
        write_case(options.output / name, name, stimulus.entries, settings, result)
        results[name] = result
    if not options.quiet:
        report(results, depth)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
