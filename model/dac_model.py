import re
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "dac_pkg.sv"

CHANNELS = 4
LANES = 8
GROUPS = 8
GROUP_SAMPLES = 4
ROW_SAMPLES = 32
BLOCK_ROWS = 64
BLOCK_ENTRIES = 64
OUTPUT_ROWS = 62
BLOCK_SAMPLES = BLOCK_ROWS * ROW_SAMPLES
OUTPUT_SAMPLES = OUTPUT_ROWS * ROW_SAMPLES
TAIL_SAMPLES = (BLOCK_ROWS - OUTPUT_ROWS) * ROW_SAMPLES
BANKS = 8
SETS = 2
SUBLANES = 4
WORD_SAMPLES = 31
ENTRY_SAMPLES = LANES * CHANNELS * GROUP_SAMPLES
LANE_SAMPLES = CHANNELS * GROUP_SAMPLES

DEFAULT_SCALE = 8
CODE_MIN = -128
CODE_MAX = 127
IDLE_CODE = 0x80

# row r is read at this many edges plus r after the last entry is captured
SRAM_READ_DELAY = 2
# edges from the SRAM read of a row to its gearbox buffer write
GEARBOX_DELAY = 5
STAGING_PHASE = 3


class ModelError(Exception):
    pass


def read_delay_depth(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+DELAY_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"no DELAY_DEPTH localparam in {package}")
    depth = int(match.group(1))
    if not 4 <= depth <= 16:
        raise ModelError(f"DELAY_DEPTH {depth} outside 4 to 16")
    return depth


def scale_code(value, scale):
    if scale > 0:
        value = (value + (1 << (scale - 1))) >> scale
    return max(CODE_MIN, min(CODE_MAX, value))


# offset binary at the DAC port, two's complement everywhere before it
def dac_code(code):
    return code + 0x80


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class Entry:
    valid: bool = False
    start: bool = False
    samples: tuple = (0,) * ENTRY_SAMPLES


@dataclass(frozen=True)
class ChannelSetting:
    scale: int = DEFAULT_SCALE
    offsets: tuple = (0, 0, 0, 0)


DEFAULT_SETTING = (ChannelSetting(),) * CHANNELS


def block_entries(samples):
    # entry t carries group t mod 8 of the eight rows from 8 * (t div 8)
    entries = []
    for entry in range(BLOCK_ENTRIES):
        base, group = divmod(entry, GROUPS)
        values = []
        for lane in range(LANES):
            row = GROUPS * base + lane
            for channel in range(CHANNELS):
                for j in range(GROUP_SAMPLES):
                    values.append(samples[channel][ROW_SAMPLES * row + GROUP_SAMPLES * group + j])
        entries.append(tuple(values))
    return entries


@dataclass
class BlockRecord:
    number: int
    first_entry: int
    last_entry: int
    phase: int
    first_slot: int = None
    last_slot: int = None
    words: int = 0
    latency_slot: int = None
    samples: int = 0


@dataclass
class Result:
    phase0: int
    cycles: int
    delay_depth: int
    words: list
    tags: list
    blocks: list
    early_starts: int
    dropped_entries: int
    statistics: dict
    occupancy: dict
    buffered: int
    pending_rows: int

    @property
    def slots(self):
        return len(self.words[0])

    def slot_edge(self, slot):
        first = (STAGING_PHASE - self.phase0) % 4
        if first == 0:
            first = 4
        return first + 4 * slot

    def latency(self, block):
        if block.latency_slot is None:
            return None
        return self.slot_edge(block.latency_slot) + 1 - block.first_entry


class Serializer:
    def __init__(self, settings, phase0=0, delay_depth=None):
        self.settings = list(settings)
        self.phase0 = phase0 % 4
        self.delay_depth = read_delay_depth() if delay_depth is None else delay_depth
        self.history_length = self.delay_depth - 1

        # input port and corner-turn
        self.write_set = 0
        self.open_count = 0
        self.open_first = None
        self.early_starts = 0
        self.dropped_entries = 0
        self.memory = [[[None] * BLOCK_ENTRIES for bank in range(BANKS)] for set_index in range(SETS)]
        self.writes = {}
        self.reads = {}
        self.blocks = []

        # partition datapath
        self.tail = [[0] * TAIL_SAMPLES for channel in range(CHANNELS)]
        self.arrivals = {}
        self.buffer = [deque() for sublane in range(SUBLANES)]
        self.active_offsets = [[0] * SUBLANES for channel in range(CHANNELS)]
        idle = [0] * self.history_length
        self.history_codes = [[list(idle) for sublane in range(SUBLANES)] for channel in range(CHANNELS)]
        self.history_tags = [[[None] * self.history_length for sublane in range(SUBLANES)] for channel in range(CHANNELS)]
        self.words = [[] for channel in range(CHANNELS)]
        self.tags = [[] for channel in range(CHANNELS)]
        self.current_phase = None
        self.statistics = dict.fromkeys(
            ("tie_positive", "tie_negative", "clip_high", "clip_low", "sum_above_16_bits", "sum_below_16_bits"), 0)
        self.occupancy = {}

    def run(self, entries, cycles=None):
        if cycles is None:
            cycles = len(entries)
        idle = Entry()
        for edge in range(1, cycles + 1):
            cycle = edge - 1
            self.edge(edge, entries[cycle] if cycle < len(entries) else idle)
        return Result(
            phase0=self.phase0,
            cycles=cycles,
            delay_depth=self.delay_depth,
            words=self.words,
            tags=self.tags,
            blocks=self.blocks,
            early_starts=self.early_starts,
            dropped_entries=self.dropped_entries,
            statistics=self.statistics,
            occupancy=self.occupancy,
            buffered=len(self.buffer[0]),
            pending_rows=len(self.arrivals) + len(self.reads),
        )

    def edge(self, edge, entry):
        self.sram(edge)
        self.gearbox(edge)
        self.capture(edge, entry)

    # input port framing
    def capture(self, edge, entry):
        if not entry.valid:
            return
        cycle = edge - 1
        if entry.start:
            if self.open_count:
                self.early_starts += 1
            self.open_count = 0
            self.open_first = cycle
        elif self.open_count == 0:
            self.dropped_entries += 1
            return

        address = self.open_count
        group = address % GROUPS
        writes = self.writes.setdefault(edge + 1, [])
        for lane in range(LANES):
            bank = (lane + group) % BANKS
            data = entry.samples[LANE_SAMPLES * lane:LANE_SAMPLES * (lane + 1)]
            writes.append((self.write_set, bank, address, data))
        self.open_count += 1

        if self.open_count == BLOCK_ENTRIES:
            number = len(self.blocks)
            if number >= len(self.settings):
                raise ModelError(f"block {number} completes at cycle {cycle} but has no settings line")
            phase = (self.phase0 + self.open_first) % 4
            self.blocks.append(BlockRecord(number, self.open_first, cycle, phase))
            for row in range(BLOCK_ROWS):
                read_edge = edge + SRAM_READ_DELAY + row
                if read_edge in self.reads:
                    raise ModelError(f"two row reads at edge {read_edge}")
                self.reads[read_edge] = (self.write_set, number, row)
            self.write_set ^= 1
            self.open_count = 0

    # corner-turn banks
    def sram(self, edge):
        writes = self.writes.pop(edge, [])
        read = self.reads.pop(edge, None)
        if read is not None and any(write[0] == read[0] for write in writes):
            raise ModelError(f"set {read[0]} read and written at edge {edge}")
        for set_index, bank, address, data in writes:
            self.memory[set_index][bank][address] = data
        if read is None:
            return

        set_index, number, row = read
        base, lane = divmod(row, GROUPS)
        row_data = []
        for bank in range(BANKS):
            word = self.memory[set_index][bank][GROUPS * base + (bank - lane) % GROUPS]
            if word is None:
                raise ModelError(f"row {row} of block {number} reads an unwritten bank word")
            row_data.append(word)

        # read rotation back to time order
        samples = [[0] * ROW_SAMPLES for channel in range(CHANNELS)]
        for group in range(GROUPS):
            word = row_data[(lane + group) % BANKS]
            for channel in range(CHANNELS):
                for j in range(GROUP_SAMPLES):
                    samples[channel][GROUP_SAMPLES * group + j] = word[GROUP_SAMPLES * channel + j]

        codes = self.overlap_and_scale(number, row, samples)
        if codes is not None:
            self.arrivals[edge + GEARBOX_DELAY] = (number, row, codes)

    def overlap_and_scale(self, number, row, samples):
        if row >= OUTPUT_ROWS:
            base = ROW_SAMPLES * (row - OUTPUT_ROWS)
            for channel in range(CHANNELS):
                self.tail[channel][base:base + ROW_SAMPLES] = samples[channel]
            return None

        statistics = self.statistics
        codes = []
        for channel in range(CHANNELS):
            scale = self.settings[number][channel].scale
            channel_codes = []
            for index, value in enumerate(samples[channel]):
                if row * ROW_SAMPLES + index < TAIL_SAMPLES:
                    value += self.tail[channel][row * ROW_SAMPLES + index]
                if value > 0x7FFF:
                    statistics["sum_above_16_bits"] += 1
                if value < -0x8000:
                    statistics["sum_below_16_bits"] += 1
                if scale > 0 and value & ((1 << scale) - 1) == 1 << (scale - 1):
                    statistics["tie_positive" if value > 0 else "tie_negative"] += 1
                rounded = value if scale == 0 else (value + (1 << (scale - 1))) >> scale
                if rounded > CODE_MAX:
                    statistics["clip_high"] += 1
                if rounded < CODE_MIN:
                    statistics["clip_low"] += 1
                channel_codes.append(scale_code(value, scale))
            codes.append(channel_codes)
        return codes

    # gearbox with the take rule
    def gearbox(self, edge):
        arriving = self.arrivals.pop(edge, None)
        before = len(self.buffer[0])
        if (self.phase0 + edge) % 4 == STAGING_PHASE:
            self.stage(before)

        if arriving is not None:
            number, row, codes = arriving
            if row == 0:
                self.current_phase = self.blocks[number].phase
            for sublane in range(SUBLANES):
                for m in range(ROW_SAMPLES // SUBLANES):
                    index = SUBLANES * m + sublane
                    tag = (number, ROW_SAMPLES * row + index)
                    self.buffer[sublane].append((tag, tuple(codes[channel][index] for channel in range(CHANNELS))))

        if self.current_phase is not None:
            entering = 0 if arriving is None else ROW_SAMPLES // SUBLANES
            after = len(self.buffer[0])
            stored, needed = self.occupancy.get(self.current_phase, (0, 0))
            self.occupancy[self.current_phase] = (max(stored, after), max(needed, before + entering))

    def stage(self, before):
        slot = len(self.words[0])
        if before >= WORD_SAMPLES:
            undelayed = [[self.buffer[sublane].popleft() for k in range(WORD_SAMPLES)] for sublane in range(SUBLANES)]
        else:
            undelayed = [[(None, (0,) * CHANNELS)] * WORD_SAMPLES for sublane in range(SUBLANES)]

        first = undelayed[0][0][0]
        if first is not None:
            number, index = first
            if index % (SUBLANES * WORD_SAMPLES):
                raise ModelError(f"word at slot {slot} starts inside a word of block {number}")
            for sublane in range(SUBLANES):
                for k in range(WORD_SAMPLES):
                    if undelayed[sublane][k][0] != (number, index + SUBLANES * k + sublane):
                        raise ModelError(f"word at slot {slot} mixes samples")
            block = self.blocks[number]
            if index == 0:
                block.first_slot = slot
                for channel in range(CHANNELS):
                    offsets = self.settings[number][channel].offsets
                    self.active_offsets[channel] = [min(offset, self.delay_depth - 1) for offset in offsets]
            block.last_slot = slot
            block.words += 1

        # skew delay at word formation
        for channel in range(CHANNELS):
            word = []
            word_tags = []
            for sublane in range(SUBLANES):
                offset = self.active_offsets[channel][sublane]
                codes = [item[1][channel] for item in undelayed[sublane]]
                tags = [item[0] for item in undelayed[sublane]]
                history_codes = self.history_codes[channel][sublane]
                history_tags = self.history_tags[channel][sublane]
                delayed_codes = history_codes[len(history_codes) - offset:] + codes[:WORD_SAMPLES - offset]
                delayed_tags = history_tags[len(history_tags) - offset:] + tags[:WORD_SAMPLES - offset]
                self.history_codes[channel][sublane] = codes[WORD_SAMPLES - self.history_length:]
                self.history_tags[channel][sublane] = tags[WORD_SAMPLES - self.history_length:]
                word.append(delayed_codes)
                word_tags.append(delayed_tags)
                self.account(channel, slot, delayed_tags)
            self.words[channel].append([[dac_code(code) for code in codes] for codes in word])
            self.tags[channel].append(word_tags)

    def account(self, channel, slot, tags):
        for tag in tags:
            if tag is None:
                continue
            number, index = tag
            block = self.blocks[number]
            if channel == 0:
                block.samples += 1
            row, position = divmod(index, ROW_SAMPLES)
            if row < GROUPS and position < GROUP_SAMPLES:
                if block.latency_slot is None or slot > block.latency_slot:
                    block.latency_slot = slot


def simulate(entries, settings, phase0=0, delay_depth=None, cycles=None):
    return Serializer(settings, phase0, delay_depth).run(entries, cycles)


# case files
def entry_line(entry):
    data = 0
    for index, value in enumerate(entry.samples):
        data |= (value & 0xFFFF) << (16 * index)
    control = (2 if entry.valid else 0) | (1 if entry.start else 0)
    return f"{control:x}{data:0512x}"


def parse_entry(line):
    if len(line) != 513:
        raise ModelError(f"stimulus line of {len(line)} digits, 513 expected")
    control = int(line[0], 16)
    if control > 3:
        raise ModelError("stimulus line sets a reserved bit")
    data = int(line[1:], 16)
    samples = tuple(signed16(data >> (16 * index)) for index in range(ENTRY_SAMPLES))
    return Entry(bool(control & 2), bool(control & 1), samples)


def settings_line(setting):
    digits = ""
    for channel in reversed(range(CHANNELS)):
        value = setting[channel].scale
        for offset in reversed(setting[channel].offsets):
            value = (value << 4) | offset
        digits += f"{value:05x}"
    return digits


def parse_settings(line):
    if len(line) != 20:
        raise ModelError(f"settings line of {len(line)} digits, 20 expected")
    setting = []
    for channel in range(CHANNELS):
        value = int(line[5 * (3 - channel):5 * (4 - channel)], 16)
        offsets = tuple((value >> (4 * sublane)) & 0xF for sublane in range(SUBLANES))
        setting.append(ChannelSetting(value >> 16, offsets))
    return tuple(setting)


def word_line(word):
    data = 0
    for sublane in range(SUBLANES):
        for k in range(WORD_SAMPLES):
            data |= (word[sublane][k] & 0xFF) << (8 * (WORD_SAMPLES * sublane + k))
    return f"{data:0248x}"


def meta_lines(name, result):
    lines = [
        "generator model/gen_cases.py",
        f"case {name}",
        f"cycles {result.cycles}",
        f"phase0 {result.phase0}",
        f"slots {result.slots}",
        f"blocks {len(result.blocks)}",
        f"delay_depth {result.delay_depth}",
        f"early_starts {result.early_starts}",
        f"dropped_entries {result.dropped_entries}",
    ]
    for block in result.blocks:
        prefix = f"block{block.number}"
        lines += [
            f"{prefix}_first_entry {block.first_entry}",
            f"{prefix}_last_entry {block.last_entry}",
            f"{prefix}_phase {block.phase}",
            f"{prefix}_first_slot {block.first_slot}",
            f"{prefix}_last_slot {block.last_slot}",
            f"{prefix}_latency_slot {block.latency_slot}",
            f"{prefix}_latency_cycles {result.latency(block)}",
        ]
    return lines


def write_case(directory, name, entries, settings, result):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text("".join(entry_line(entry) + "\n" for entry in entries))
    (directory / "settings.hex").write_text("".join(settings_line(setting) + "\n" for setting in settings))
    for channel in range(CHANNELS):
        lines = "".join(word_line(word) + "\n" for word in result.words[channel])
        (directory / f"expected{channel}.hex").write_text(lines)
    (directory / "meta.txt").write_text("".join(line + "\n" for line in meta_lines(name, result)))


def read_lines(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def check_case(directory, delay_depth=None):
    directory = Path(directory)
    meta = {}
    for line in read_lines(directory / "meta.txt"):
        key, value = line.split(None, 1)
        meta[key] = value
    entries = [parse_entry(line) for line in read_lines(directory / "stimulus.hex")]
    settings = [parse_settings(line) for line in read_lines(directory / "settings.hex")]
    if int(meta["cycles"]) != len(entries):
        return [f"meta gives {meta['cycles']} cycles, stimulus has {len(entries)}"]
    result = simulate(entries, settings, int(meta["phase0"]), delay_depth)

    errors = []
    for channel in range(CHANNELS):
        expected = read_lines(directory / f"expected{channel}.hex")
        if len(expected) != result.slots:
            errors.append(f"expected{channel}.hex has {len(expected)} slots, model gives {result.slots}")
        for slot, (line, word) in enumerate(zip(expected, result.words[channel])):
            if line.lower() != word_line(word):
                errors.append(f"channel {channel} slot {slot} differs from the model")
    model_meta = dict(line.split(None, 1) for line in meta_lines(meta.get("case", directory.name), result))
    for key in sorted(set(meta) | set(model_meta)):
        if meta.get(key) != model_meta.get(key):
            errors.append(f"meta {key}: file {meta.get(key)}, model {model_meta.get(key)}")
    return errors


def main(arguments):
    if not arguments:
        print("usage: dac_model.py CASE_DIRECTORY...", file=sys.stderr)
        return 2
    failed = False
    for directory in arguments:
        try:
            errors = check_case(directory)
        except (OSError, ValueError, KeyError, ModelError) as error:
            errors = [f"cannot check: {error}"]
        for error in errors[:20]:
            print(f"{directory}: {error}")
        if len(errors) > 20:
            print(f"{directory}: {len(errors) - 20} more differences")
        print(f"{directory}: {'FAIL' if errors else 'PASS'}")
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
