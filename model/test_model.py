import random
import sys
import tempfile
import unittest
from fractions import Fraction
from math import floor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from dac_model import (
    BLOCK_SAMPLES,
    CHANNELS,
    DEFAULT_SETTING,
    IDLE_CODE,
    OUTPUT_SAMPLES,
    REPOSITORY,
    SUBLANES,
    TAIL_SAMPLES,
    WORD_SAMPLES,
    ChannelSetting,
    Entry,
    ModelError,
    block_entries,
    check_case,
    dac_code,
    main,
    read_delay_depth,
    scale_code,
    simulate,
    word_line,
    write_case,
)

DEPTH = read_delay_depth()


def random_block(generator):
    return [[generator.randrange(-0x8000, 0x8000) for n in range(BLOCK_SAMPLES)] for channel in range(CHANNELS)]


def build(blocks, gaps=None, lead=0, drain=120):
    entries = [Entry() for cycle in range(lead)]
    firsts = []
    for number, samples in enumerate(blocks):
        if number and gaps:
            entries += [Entry() for cycle in range(gaps[number - 1])]
        firsts.append(len(entries))
        entries += [Entry(True, index == 0, values) for index, values in enumerate(block_entries(samples))]
    entries += [Entry() for cycle in range(drain)]
    return entries, firsts


def reference_codes(blocks, settings):
    tail = [[0] * TAIL_SAMPLES for channel in range(CHANNELS)]
    codes = []
    for samples, setting in zip(blocks, settings):
        block_codes = []
        for channel in range(CHANNELS):
            scale = setting[channel].scale
            values = []
            for n in range(OUTPUT_SAMPLES):
                total = samples[channel][n] + (tail[channel][n] if n < TAIL_SAMPLES else 0)
                if scale:
                    total = floor(Fraction(total, 1 << scale) + Fraction(1, 2))
                values.append(max(-128, min(127, total)) + 128)
            block_codes.append(values)
            tail[channel] = samples[channel][OUTPUT_SAMPLES:]
        codes.append(block_codes)
    return codes


def sublane_stream(result, channel, sublane):
    return [code for word in result.words[channel] for code in word[sublane]]


class Scaling(unittest.TestCase):
    def test_round_half_up_and_clip(self):
        cases = [
            ((3, 1), 2), ((-3, 1), -1), ((6, 2), 2), ((-6, 2), -1), ((16384, 15), 1), ((-16384, 15), 0),
            ((127, 0), 127), ((128, 0), 127), ((-128, 0), -128), ((-129, 0), -128),
            ((32767, 8), 127), ((-32768, 8), -128), ((32639, 8), 127), ((-32897, 8), -128), ((65534, 9), 127),
        ]
        for (value, scale), code in cases:
            self.assertEqual(scale_code(value, scale), code, (value, scale))

    def test_interface_examples_in_offset_binary(self):
        cases = [
            ((383, 8), 0x81), ((384, 8), 0x82), ((-384, 8), 0x7F), ((-385, 8), 0x7E),
            ((65534, 8), 0xFF), ((200, 0), 0xFF), ((-65536, 15), 0x7E),
        ]
        for (value, scale), code in cases:
            self.assertEqual(dac_code(scale_code(value, scale)), code, (value, scale))
        self.assertEqual([dac_code(code) for code in (-128, -1, 0, 1, 127)], [0x00, 0x7F, 0x80, 0x81, 0xFF])

    def test_delay_depth_from_package(self):
        self.assertTrue(4 <= DEPTH <= 16)
        with tempfile.TemporaryDirectory() as directory:
            package = Path(directory) / "dac_pkg.sv"
            package.write_text("package dac_pkg;\nendpackage\n")
            with self.assertRaises(ModelError):
                read_delay_depth(package)


class Timing(unittest.TestCase):
    def test_latency_and_throughput_by_phase(self):
        generator = random.Random(20)
        for phase, latency in zip(range(4), (80, 83, 82, 81)):
            entries, firsts = build([random_block(generator) for block in range(3)])
            result = simulate(entries, [DEFAULT_SETTING] * 3, phase, DEPTH)
            self.assertEqual([result.latency(block) for block in result.blocks], [latency] * 3)
            self.assertEqual([block.phase for block in result.blocks], [phase] * 3)
            firsts = [block.first_slot for block in result.blocks]
            self.assertEqual([4 * (after - before) for before, after in zip(firsts, firsts[1:])], [64, 64])
            self.assertEqual([block.samples for block in result.blocks], [1984] * 3)
            self.assertEqual([block.last_slot - block.first_slot for block in result.blocks], [15] * 3)
            self.assertLessEqual(result.occupancy[phase][1], 77)

    def test_short_gaps_keep_latency(self):
        generator = random.Random(21)
        entries, firsts = build([random_block(generator) for block in range(4)], gaps=[1, 2, 3])
        result = simulate(entries, [DEFAULT_SETTING] * 4, 0, DEPTH)
        wanted = {0: 80, 1: 83, 2: 82, 3: 81}
        self.assertEqual([result.latency(block) for block in result.blocks],
                         [wanted[block.phase] for block in result.blocks])
        self.assertEqual(sorted(block.phase for block in result.blocks), [0, 1, 2, 3])


class Datapath(unittest.TestCase):
    def test_codes_match_direct_computation(self):
        generator = random.Random(22)
        blocks = [random_block(generator) for block in range(5)]
        settings = [tuple(ChannelSetting(generator.randrange(16)) for channel in range(CHANNELS)) for block in blocks]
        entries, firsts = build(blocks, gaps=[0, 0, 37, 2])
        result = simulate(entries, settings, 1, DEPTH)
        reference = reference_codes(blocks, settings)
        for channel in range(CHANNELS):
            seen = set()
            for word, tags in zip(result.words[channel], result.tags[channel]):
                for sublane in range(SUBLANES):
                    for code, tag in zip(word[sublane], tags[sublane]):
                        if tag is None:
                            self.assertEqual(code, IDLE_CODE)
                            continue
                        number, index = tag
                        self.assertEqual(index % SUBLANES, sublane)
                        self.assertEqual(code, reference[number][channel][index])
                        self.assertNotIn(tag, seen)
                        seen.add(tag)
            self.assertEqual(len(seen), len(blocks) * OUTPUT_SAMPLES)

    def test_offsets_delay_each_sublane(self):
        generator = random.Random(23)
        blocks = [random_block(generator) for block in range(3)]
        entries, firsts = build(blocks)
        offsets = [tuple(generator.randrange(DEPTH) for sublane in range(SUBLANES)) for channel in range(CHANNELS)]
        offsets[0] = (0, DEPTH - 1, 1, DEPTH // 2)
        setting = tuple(ChannelSetting(8, offsets[channel]) for channel in range(CHANNELS))
        plain = simulate(entries, [DEFAULT_SETTING] * 3, 2, DEPTH)
        delayed = simulate(entries, [setting] * 3, 2, DEPTH)
        for channel in range(CHANNELS):
            for sublane in range(SUBLANES):
                offset = offsets[channel][sublane]
                stream = sublane_stream(plain, channel, sublane)
                self.assertEqual(sublane_stream(delayed, channel, sublane),
                                 [IDLE_CODE] * offset + stream[:len(stream) - offset])

    def test_skew_across_gap(self):
        generator = random.Random(24)
        offset = min(5, DEPTH - 1)
        setting = (ChannelSetting(8, (0, offset, 0, 0)),) * CHANNELS
        entries, firsts = build([random_block(generator) for block in range(2)], gaps=[64])
        plain = simulate(entries, [DEFAULT_SETTING] * 2, 0, DEPTH)
        result = simulate(entries, [setting] * 2, 0, DEPTH)
        for block in result.blocks:
            self.assertGreater(result.blocks[1].first_slot, result.blocks[0].last_slot + 1)
            for channel in range(CHANNELS):
                last = plain.words[channel][block.last_slot]
                idle = result.words[channel][block.last_slot + 1]
                self.assertEqual(idle[1], last[1][WORD_SAMPLES - offset:] + [IDLE_CODE] * (WORD_SAMPLES - offset))
                self.assertEqual(idle[0], [IDLE_CODE] * WORD_SAMPLES)
                self.assertEqual(result.words[channel][block.last_slot + 2], [[IDLE_CODE] * WORD_SAMPLES] * SUBLANES)

    def test_offset_changes_on_first_word_of_block(self):
        generator = random.Random(25)
        first = tuple(ChannelSetting(8, (DEPTH - 1, 0, 2, 2)) for channel in range(CHANNELS))
        second = tuple(ChannelSetting(8, (1, 3, 2, 0)) for channel in range(CHANNELS))
        entries, firsts = build([random_block(generator) for block in range(2)])
        result = simulate(entries, [first, second], 0, DEPTH)
        slot = result.blocks[1].first_slot
        for sublane in range(SUBLANES):
            old = first[0].offsets[sublane]
            new = second[0].offsets[sublane]
            tags = result.tags[0][slot][sublane]
            last_word = [(0, OUTPUT_SAMPLES - SUBLANES * (WORD_SAMPLES - k) + sublane) for k in range(WORD_SAMPLES)]
            self.assertEqual(tags[:new], last_word[WORD_SAMPLES - new:])
            self.assertEqual(tags[new], (1, sublane))
            before = result.tags[0][slot - 1][sublane]
            self.assertEqual(before[-1], last_word[WORD_SAMPLES - 1 - old])

    def test_idle_word_is_mid_scale(self):
        result = simulate([Entry()] * 40, [], 3, DEPTH)
        self.assertEqual(result.slots, 10)
        for channel in range(CHANNELS):
            for word in result.words[channel]:
                self.assertEqual(sum(len(codes) for codes in word), 124)
                self.assertEqual(word, [[0x80] * WORD_SAMPLES] * SUBLANES)
                self.assertEqual(word_line(word), "80" * 124)


class Framing(unittest.TestCase):
    def test_bad_framing_leaves_good_blocks_intact(self):
        generator = random.Random(26)
        good = [random_block(generator) for block in range(3)]
        partial = block_entries(random_block(generator))
        noise = tuple(generator.randrange(-0x8000, 0x8000) for index in range(128))
        entries = [Entry(False, True, noise), Entry(True, False, noise)]
        kept = [False, False]

        def add(entry, keep):
            entries.append(entry)
            kept.append(keep)

        for index, values in enumerate(block_entries(good[0])):
            if index == 30:
                add(Entry(False, True, noise), False)
            add(Entry(True, index == 0, values), True)
        add(Entry(True, False, noise), False)
        for index, values in enumerate(partial[:63]):
            add(Entry(True, index == 0, values), False)
        for samples in good[1:]:
            for index, values in enumerate(block_entries(samples)):
                add(Entry(True, index == 0, values), True)
            for index, values in enumerate(partial[:5]):
                add(Entry(True, index == 0, values), False)
        for cycle in range(150):
            add(Entry(), False)

        result = simulate(entries, [DEFAULT_SETTING] * 3, 0, DEPTH)
        self.assertEqual((result.early_starts, result.dropped_entries), (2, 2))
        self.assertEqual(len(result.blocks), 3)
        clean = [entry if keep else Entry() for entry, keep in zip(entries, kept)]
        self.assertEqual(simulate(clean, [DEFAULT_SETTING] * 3, 0, DEPTH).words, result.words)
        reference = reference_codes(good, [DEFAULT_SETTING] * 3)
        stream = [code for word in result.words[3] for code in word[2]]
        self.assertEqual([code for code in stream if code != IDLE_CODE], [code for number in range(3)
                         for code in reference[number][3][2::SUBLANES] if code != IDLE_CODE])

    def test_missing_settings_line_is_an_error(self):
        entries, firsts = build([random_block(random.Random(27))] * 2)
        with self.assertRaises(ModelError):
            simulate(entries, [DEFAULT_SETTING], 0, DEPTH)


class CaseFiles(unittest.TestCase):
    def small_case(self, directory):
        generator = random.Random(28)
        settings = [tuple(ChannelSetting(6, (0, 1, 2, 3)) for channel in range(CHANNELS))]
        entries, firsts = build([random_block(generator)], lead=3)
        result = simulate(entries, settings, 2, DEPTH)
        write_case(directory, "small", entries, settings, result)
        return result

    def test_check_passes_then_fails_on_wrong_expectation(self):
        with tempfile.TemporaryDirectory() as directory:
            result = self.small_case(directory)
            self.assertEqual(check_case(directory), [])
            slot = result.blocks[0].first_slot + 3
            path = Path(directory) / "expected2.hex"
            lines = path.read_text().splitlines()
            digit = lines[slot][100]
            lines[slot] = lines[slot][:100] + ("0" if digit != "0" else "1") + lines[slot][101:]
            path.write_text("\n".join(lines) + "\n")
            self.assertEqual(check_case(directory), [f"channel 2 slot {slot} differs from the model"])
            self.assertEqual(main([directory]), 1)

    def test_check_fails_on_missing_file(self):
        with tempfile.TemporaryDirectory() as directory:
            self.small_case(directory)
            (Path(directory) / "settings.hex").unlink()
            self.assertEqual(main([directory]), 1)
            self.assertEqual(main([str(Path(directory) / "absent")]), 1)

    def test_generator_is_repeatable(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for directory in (first, second):
                gen_cases.main(["--output", directory, "--quiet"])
            names = sorted(path.relative_to(first) for path in Path(first).rglob("*") if path.is_file())
            self.assertEqual(len(names), 4 * 7)
            for name in names:
                self.assertEqual((Path(first) / name).read_bytes(), (Path(second) / name).read_bytes(), name)
            for name in gen_cases.CASES:
                for channel in range(CHANNELS):
                    lines = (Path(first) / name / f"expected{channel}.hex").read_text().split()
                    self.assertEqual(lines[0], "80" * 124, (name, channel))
                    self.assertEqual(lines[-1], "80" * 124, (name, channel))

    def test_committed_cases_match_model(self):
        cases = REPOSITORY / "tests" / "cases"
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                self.assertEqual(check_case(cases / name), [])


if __name__ == "__main__":
    unittest.main()
