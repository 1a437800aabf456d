# Sculptor-BSE case generator

import argparse
import cmath
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True

from bse_model import (
    ADDRESS_BEAM_ENABLE_HI, ADDRESS_BEAM_ENABLE_LO, ADDRESS_CODEBOOK, ADDRESS_COMMIT, ADDRESS_CTRL,
    ADDRESS_DONOR_MAP, ADDRESS_DROPPED_RE, ADDRESS_ID, ADDRESS_INT_ENABLE, ADDRESS_INT_STATUS,
    ADDRESS_OCC_DELAY, ADDRESS_OVERLAP_COUNT, ADDRESS_OVERRUN_COUNT, ADDRESS_RESULT_ENERGY,
    ADDRESS_RESULT_INFO, ADDRESS_RESULT_PAIR, ADDRESS_SEQ_SCALE, ADDRESS_STATUS, ADDRESS_THRESHOLD, ALL_BITS,
    BEAMS, BLOCK_LENGTH, ENERGY_MAX, GENERATED_LINE, LANES, OPCODE_APB_READ, OPCODE_APB_WRITE, OPCODE_CYCLE,
    OPCODE_DRAIN, OPCODE_END, OPCODE_IDLE, SHORTEST_SAFE_BLOCK, STAGED_FIELDS, STEPS, TIMINGS, WINDOWS,
    AmbiguousCase, Model, Sequence, Settings, Timing, beam_contributions, block_energy, check_case, derotate,
    encode_command, join_streams,
)
from bse_model import CTRL_ENABLE, CTRL_STEER_HOLD

SEED = 20240611
CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

ALL_BEAMS = (1 << BEAMS) - 1
DELAY = 4
NOISE = 120

# Data sets
# Data seed 1 gives the committed cases. Any other data seed redraws the REs, scene, codebook, enables and
# timing of the power cases from a generator of its own, and leaves every other case as committed.
# Data seeds 2 and 3 keep coarse PRACH beams. From GRID_DATA_SEED on, the PRACH cases enable beams of the
# load's own codebook, so that odd phases take the 181/256 scaling as they do in the load.
# Data seeds 5 and 6 enable the worst PRACH beams of a grid codebook, those with two odd phases: data seed 5
# keeps data set 1's load, idle and ordered grid codebook, and data seed 6 draws a codebook order in which 16
# contiguous beams and one stride-4 set all have two odd phases, with a load of its own.
POWER_CASES = ("workload", "idle", "prach16", "prach16_strided")
DATA_SEED_STRIDE = 1000
# A worst-beam PRACH case whose drawn scene gives another strongest beam than planned, where neighbouring grid
# beams are both enabled, draws its scene again from a generator this far on, at most SCENE_ATTEMPTS times.
SCENE_ATTEMPT_STRIDE = 100000
SCENE_ATTEMPTS = 8
GRID_DATA_SEED = 4
WORST_DATA_SEEDS = (5, 6)
LOAD_DATA_SEED = {5: 1}

# Typical pause of one APB access, for the cycle estimate only
NOMINAL_TIMING = Timing("nominal", (70, 70), (80, 80), (100, 100))


def scale_for(modulus):
    return (1 << 24) // modulus


def grid_entry(horizontal, vertical):
    return (horizontal & 7) << 3 | (vertical & 7) << 6 | ((horizontal + vertical) & 7) << 9


def grid_codebook():
    return [grid_entry(beam & 7, beam >> 3) for beam in range(BEAMS)]


def coarse_codebook(beams):
    codebook = grid_codebook()
    for index, beam in enumerate(beams):
        codebook[beam] = grid_entry(2 * (index & 3), 2 * (index >> 2))
    return codebook


def shuffled_codebook(seed):
    entries = grid_codebook()
    random.Random(seed).shuffle(entries)
    return entries


def donor_table(multiplier, offset):
    return [(beam * multiplier + offset) % BEAMS for beam in range(BEAMS)]


def entry_direction(entry):
    return (entry >> 3) & 7, (entry >> 6) & 7


def direction(settings, beam):
    return entry_direction(settings.codebook[beam])


def orthogonal(first, second):
    # Half a turn between neighbouring streams in either axis nulls the four-stream sum
    horizontal, vertical = entry_direction(first)
    other_horizontal, other_vertical = entry_direction(second)
    return (horizontal - other_horizontal) & 7 == 4 or (vertical - other_vertical) & 7 == 4


def clip(value):
    return max(-2048, min(2047, int(round(value))))


class OccasionPlan:

    def __init__(self, builder, open_time, settings, scene=None, noise=NOISE):
        self.builder = builder
        self.open_time = open_time
        self.settings = settings
        self.window_length = max(settings.win_len, 1)
        self.sequence = Sequence(settings)
        self.count = 0
        self.scene = scene or (lambda window: [])
        self.noise = noise

    def source(self, beam, amplitude, phase=0.0):
        horizontal, vertical = direction(self.settings, beam)
        return (horizontal, vertical, amplitude, phase)

    def data(self, angle, sources, noise):
        generator = self.builder.random
        derotation = cmath.exp(-2j * math.pi * angle / 256)
        streams = []
        for stream in range(4):
            value = 0
            for horizontal, vertical, amplitude, phase in sources:
                turn = math.pi / 4 * (horizontal * (stream & 1) + vertical * (stream >> 1))
                value += amplitude * cmath.exp(1j * (phase - turn))
            value *= derotation
            value += complex(generator.gauss(0, noise), generator.gauss(0, noise)) if noise else 0
            streams.append((clip(value.real), clip(value.imag)))
        return join_streams(streams)

    def re(self, offset, sos=0, last=0, sources=None, noise=None, data=None):
        time = self.open_time + offset
        window = offset // self.window_length

        # Follow the sequence the block will remove
        if self.count == 0 or sos:
            self.sequence.restart()
        angle = self.sequence.angle()
        self.sequence.advance()
        self.count += 1

        # Make the four streams
        if data is None:
            if sources is None:
                sources = self.scene(window)
            data = self.data(angle, sources, self.noise if noise is None else noise)
        self.builder.cycle(time, valid=1, last=last, sos=sos, data=data)
        return time

    def burst(self, first_offset, count, spacing=STEPS, sos_every=0, last=True, **options):
        offset = first_offset
        for index in range(count):
            sos = int(bool(sos_every) and index % sos_every == 0)
            final = int(last and index == count - 1)
            self.re(offset, sos=sos, last=final, **options)
            offset += spacing
        return self.open_time + offset - spacing


class CaseBuilder:

    def __init__(self, name, seed, data_seed=1, draw_seed=None):
        # The draw seed picks the data; a data set that keeps another's data draws with that one's seed
        self.name = name
        self.data_seed = data_seed
        self.draw_seed = draw_seed or data_seed
        self.random = random.Random(seed + DATA_SEED_STRIDE * (self.draw_seed - 1))
        self.commands = []
        self.events = {}
        self.now = 0
        self.staged = Settings()
        self.checks = []
        self.notes = []

    @property
    def drawn(self):
        return self.draw_seed != 1

    def note(self, text):
        self.notes.append(text)

    # Stimulus words

    def cycle(self, time, strobe=0, valid=0, last=0, sos=0, data=0):
        event = self.events.setdefault(time, [0, 0, 0, 0, 0])
        if valid and event[1]:
            raise ValueError("two REs at time %d" % time)
        event[0] |= strobe
        event[1] |= valid
        event[2] |= last
        event[3] |= sos
        event[4] |= data

    def strobe(self, time):
        self.cycle(time, strobe=1)

    def later(self, cycles):
        return max([self.now] + [time + 1 for time in self.events]) + cycles

    def flush(self):
        for time in sorted(self.events):
            if time < self.now:
                raise ValueError("event at %d placed before time %d" % (time, self.now))
            if time > self.now:
                self.commands.append((OPCODE_IDLE, time - self.now))
            self.commands.append((OPCODE_CYCLE,) + tuple(self.events[time]))
            self.now = time + 1
        self.events = {}

    def wait_until(self, time):
        self.flush()
        if time > self.now:
            self.commands.append((OPCODE_IDLE, time - self.now))
            self.now = time

    def write(self, address, data):
        self.flush()
        self.commands.append([OPCODE_APB_WRITE, address, data & ALL_BITS, None])
        address &= 0xFFC
        if address in STAGED_FIELDS:
            name, mask = STAGED_FIELDS[address]
            setattr(self.staged, name, data & mask)

    def read(self, address, mask=ALL_BITS):
        self.flush()
        self.commands.append([OPCODE_APB_READ, address, None, mask, None])

    def drain(self, readback=False):
        self.flush()
        self.commands.append([OPCODE_DRAIN, int(readback), None])

    def finish(self):
        self.flush()
        self.commands.append((OPCODE_END,))

    # Staged settings

    def stage(self, **fields):
        for address, (name, mask) in STAGED_FIELDS.items():
            if name in fields and getattr(self.staged, name) != fields[name] & mask:
                self.write(address, fields[name])

    def stage_enables(self, mask):
        if (self.staged.beam_enable ^ mask) & ALL_BITS:
            self.write(ADDRESS_BEAM_ENABLE_LO, mask & ALL_BITS)
        if (self.staged.beam_enable ^ mask) >> 32:
            self.write(ADDRESS_BEAM_ENABLE_HI, mask >> 32)
        self.staged.beam_enable = mask

    def stage_codebook(self, codebook, beams=range(BEAMS)):
        for beam in beams:
            if self.staged.codebook[beam] != codebook[beam]:
                self.write(ADDRESS_CODEBOOK + 4 * beam, codebook[beam])
                self.staged.codebook[beam] = codebook[beam]

    def stage_donors(self, donors, beams=range(BEAMS)):
        groups = sorted({beam // 4 for beam in beams})
        for group in groups:
            members = range(4 * group, 4 * group + 4)
            if any(self.staged.donor[beam] != donors[beam] for beam in members):
                value = 0
                for position, beam in enumerate(members):
                    value |= donors[beam] << (8 * position)
                    self.staged.donor[beam] = donors[beam]
                self.write(ADDRESS_DONOR_MAP + 4 * group, value)

    def stage_sequence(self, modulus, root, phase=0):
        self.stage(seq_n=modulus, seq_root=root, seq_phase0=phase, seq_step0=root, seq_scale=scale_for(modulus))

    def commit(self):
        self.write(ADDRESS_COMMIT, 1)
        return self.staged.copy()

    def start(self, interrupts=0xF):
        self.write(ADDRESS_CTRL, 1)
        self.write(ADDRESS_INT_ENABLE, interrupts)

    # Occasions

    def occasion(self, strobe_time, delay, settings, **options):
        self.strobe(strobe_time)
        return OccasionPlan(self, strobe_time + delay + 1, settings, **options)

    def expect(self, check):
        self.checks.append(check)


# Solving a case under every timing

def prepare(commands):
    prepared = []
    for command in commands:
        command = list(command)
        if command[0] == OPCODE_APB_WRITE:
            command[3] = 0
        elif command[0] == OPCODE_APB_READ:
            command[2] = 0
            command[4] = 0
        elif command[0] == OPCODE_DRAIN:
            command[2] = 0
        prepared.append(tuple(command))
    return prepared


def describe(first, second, index):
    parts = []
    for model in (first, second):
        if index >= len(model.occasions):
            parts.append("missing")
            continue
        occasion = model.occasions[index]
        parts.append("tag %d, bound %s, timeout %s, blocks %s, pairs %s" % (
            occasion.tag, occasion.bound_only, occasion.timeout,
            [(block[0], block[1]) for block in occasion.blocks], occasion.pairs))
    return " against ".join(parts)


def solve(builder):
    prepared = prepare(builder.commands)
    runs = []
    for timing in TIMINGS + [NOMINAL_TIMING]:
        try:
            runs.append(Model(timing).run(prepared))
        except AmbiguousCase as error:
            raise AmbiguousCase("%s (%s timing): %s" % (builder.name, timing.name, error))

    # Compare the occasion lists
    reference = runs[0]
    words = [occasion.expected_word() for occasion in reference.occasions]
    for model in runs[1:]:
        other = [occasion.expected_word() for occasion in model.occasions]
        if other != words:
            index = next((index for index, pair in enumerate(zip(words, other)) if pair[0] != pair[1]), min(len(words), len(other)))
            raise AmbiguousCase("%s: occasion %d depends on timing (%s): %s" % (
                builder.name, index, model.timing.name, describe(reference, model, index)))
        if model.drain_counts != reference.drain_counts:
            raise AmbiguousCase("%s: drain counts depend on timing" % builder.name)

    # Fill in reads, errors and drain counts
    final = []
    access = 0
    drain = 0
    for command in builder.commands:
        command = list(command)
        if command[0] in (OPCODE_APB_READ, OPCODE_APB_WRITE):
            results = [model.reads[access] for model in runs]
            access += 1
            errors = {result[2] for result in results}
            if len(errors) != 1:
                raise AmbiguousCase("%s: error of access %d depends on timing" % (builder.name, access))
            if command[0] == OPCODE_APB_READ:
                mask = command[3]
                for result in results:
                    mask &= result[1]
                values = {result[0] & mask for result in results}
                if len(values) != 1:
                    raise AmbiguousCase("%s: read of 0x%03x at access %d depends on timing" % (builder.name, command[1], access))
                command[2] = values.pop()
                command[3] = mask
                command[4] = errors.pop()
            else:
                command[3] = errors.pop()
        elif command[0] == OPCODE_DRAIN:
            count = reference.drain_counts[drain]
            command[1] = int(count > 0 and reference.occasions[count - 1].readback)
            command[2] = count
            drain += 1
        final.append(tuple(command))
    builder.commands = final

    for check in builder.checks:
        check(reference)
    return reference, runs[-1].time


def header_line(data_seed):
    if data_seed == 1:
        return GENERATED_LINE
    return GENERATED_LINE.replace("make_cases.py", "make_cases.py --data-seed %d" % data_seed)


def write_case(builder, folder):
    command_path = os.path.join(folder, builder.name + ".cmd.hex")
    expected_path = os.path.join(folder, builder.name + ".exp.hex")
    header = header_line(builder.data_seed)
    with open(command_path, "w") as handle:
        handle.write(header + "\n")
        for command in builder.commands:
            handle.write(encode_command(command) + "\n")
    reference = builder.reference
    with open(expected_path, "w") as handle:
        handle.write(header + "\n")
        for occasion in reference.occasions:
            handle.write("%064x\n" % occasion.expected_word())
        handle.write("%064x\n" % 0)
    failures = check_case(command_path, expected_path)
    if failures:
        raise AssertionError("%s: written files disagree with the model: %s" % (builder.name, failures[0]))


# Checks on the model's answer

def require(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_shape(builder, count, bound=(), timeouts=(), counts=None, strongest=None):
    def check(model):
        occasions = model.occasions
        require(len(occasions) == count, "%s: %d occasions, %d planned" % (builder.name, len(occasions), count))
        for occasion in occasions:
            require(occasion.bound_only == (occasion.index in bound),
                    "%s: occasion %d bound only is %s" % (builder.name, occasion.index, occasion.bound_only))
            require(occasion.timeout == (occasion.index in timeouts),
                    "%s: occasion %d timeout is %s" % (builder.name, occasion.index, occasion.timeout))
        for index, expected in (counts or {}).items():
            actual = len(occasions[index].pairs)
            require(actual == expected, "%s: occasion %d has %d pairs, %d planned" % (builder.name, index, actual, expected))
        for index, (beam, window) in (strongest or {}).items():
            pair = occasions[index].pairs[0]
            require((pair[1], pair[2]) == (beam, window),
                    "%s: occasion %d strongest is beam %d window %d, planned %d %d" % (builder.name, index, pair[1], pair[2], beam, window))
    builder.expect(check)


def full_setup(builder, modulus, root, window_length, threshold, enables=ALL_BEAMS, codebook=None, donors=None,
               delay=DELAY):
    builder.start()
    builder.stage_codebook(codebook or grid_codebook(), [beam for beam in range(BEAMS) if enables >> beam & 1])
    builder.stage_donors(donors or donor_table(5, 7), [beam for beam in range(BEAMS) if enables >> beam & 1])
    builder.stage_enables(enables)
    builder.stage_sequence(modulus, root)
    builder.stage(occ_delay=delay, win_len=window_length, threshold=threshold)
    return builder.commit()


def draw_codebook(builder):
    seed = builder.random.randrange(1 << 30)
    builder.note("codebook: the 64 grid entries shuffled with seed %d" % seed)
    return shuffled_codebook(seed)


def odd_phases(entry):
    # The four streams take the phases 0, horizontal, vertical and their sum, in eighths of a turn
    horizontal, vertical = entry_direction(entry)
    return sum(phase & 1 for phase in (horizontal, vertical, (horizontal + vertical) & 7))


def draw_worst_codebook(builder):
    # Place entries with two odd phases on 16 contiguous beams and on one stride-4 set, the rest at random
    first = builder.random.randrange(BEAMS - 15)
    offset = builder.random.randrange(4)
    block = list(range(first, first + 16))
    strided = [offset + 4 * index for index in range(16)]
    entries = grid_codebook()
    builder.random.shuffle(entries)
    odd = [entry for entry in entries if odd_phases(entry) == 2]
    even = [entry for entry in entries if odd_phases(entry) == 0]
    wanted = sorted(set(block) | set(strided))
    codebook = [None] * BEAMS
    for beam in wanted:
        codebook[beam] = odd.pop()
    rest = odd + even
    builder.random.shuffle(rest)
    for beam in range(BEAMS):
        if codebook[beam] is None:
            codebook[beam] = rest.pop()
    builder.note("codebook: the 64 grid entries drawn so that beams %d to %d and beams %d, %d, ..., %d all have "
                 "two odd phases" % (block[0], block[-1], strided[0], strided[1], strided[-1]))
    return codebook, block, strided


def draw_load_codebook(builder):
    if builder.data_seed in WORST_DATA_SEEDS and builder.drawn:
        return draw_worst_codebook(builder)[0]
    return draw_codebook(builder)


def drawn_load_codebook(data_seed):
    # Repeat the first draw of the drawn workload, which orders its codebook; a load that is not drawn keeps
    # the ordered grid
    builder = CaseBuilder("workload", SEED + 1, data_seed, LOAD_DATA_SEED.get(data_seed))
    return draw_load_codebook(builder) if builder.drawn else grid_codebook()


def worst_beams(data_seed):
    # The load's codebook and the enabled beams of the contiguous and strided worst-beam cases
    # Data seed 5 takes the 16 contiguous beams of the ordered grid with the most odd phases, the first such
    # run, and the stride from beam 1, which has two odd phases on every beam.
    if data_seed in LOAD_DATA_SEED:
        codebook = grid_codebook()
        counts = [sum(odd_phases(codebook[beam]) for beam in range(first, first + 16)) for first in range(BEAMS - 15)]
        first = counts.index(max(counts))
        return codebook, list(range(first, first + 16)), [1 + 4 * index for index in range(16)]
    return draw_worst_codebook(CaseBuilder("workload", SEED + 1, data_seed))


def draw_delay(builder, strobe_low, strobe_high):
    strobe_time = builder.random.randint(strobe_low, strobe_high)
    delay = builder.random.randint(2, 12)
    builder.note("timing: first strobe at cycle %d, OCC_DELAY %d" % (strobe_time, delay))
    return strobe_time, delay


def describe_source(kind, source):
    beam, amplitude, phase = source[:3]
    return "%s beam %d at %d, phase %.2f" % (kind, beam, amplitude, phase)


# Case: sustained load

def case_workload(data_seed=1):
    builder = CaseBuilder("workload", SEED + 1, data_seed, LOAD_DATA_SEED.get(data_seed))
    if data_seed in LOAD_DATA_SEED:
        builder.note("the load of data set %d, with its ordered grid codebook" % LOAD_DATA_SEED[data_seed])

    # Place a background, a strong and a weak source in each occasion
    # A source is (beam, amplitude, phase, first window). The strong and weak ones last two windows.
    targets = [(9, 3, 44, 9), (27, 6, 50, 12), (54, 0, 13, 9), (36, 7, 62, 12)]
    scenes = [[((strong + 1) % BEAMS, 120, 0.7, None), (strong, 700, 0.3, strong_window), (weak, 450, 1.1, weak_window)]
              for strong, strong_window, weak, weak_window in targets]
    gaps = [0] * (len(scenes) - 1)
    codebook = None
    strobe_time = 200 - DELAY - 1
    delay = DELAY

    # Draw another data set
    # The strong and weak windows stay among the committed ones, since each starts a block that lies wholly
    # inside the source's two windows. The background is placed opposite the strong direction in both axes,
    # so that at any phase the strong beam and its four nearest neighbours stay over the threshold.
    if builder.drawn:
        codebook = draw_load_codebook(builder)
        require(codebook == drawn_load_codebook(data_seed), "workload: the PRACH cases would take another codebook")
        strobe_time, delay = draw_delay(builder, 140, 290)
        gaps = [builder.random.randrange(STEPS) for _ in gaps]
        builder.note("timing: occasions 1 to 3 open %s cycles after the last RE before them" % ", ".join(map(str, gaps)))
        scenes = []
        for index in range(len(targets)):
            strong = builder.random.randrange(BEAMS)
            horizontal, vertical = entry_direction(codebook[strong])
            opposite = ((horizontal + 4) & 7, (vertical + 4) & 7)
            background = next(beam for beam in range(BEAMS) if entry_direction(codebook[beam]) == opposite)
            weak = builder.random.choice([beam for beam in range(BEAMS) if beam not in (strong, background)])
            scene = [(background, builder.random.randint(100, 140), builder.random.uniform(0, 2 * math.pi), None),
                     (strong, builder.random.randint(650, 750), builder.random.uniform(0, 2 * math.pi),
                      builder.random.choice((0, 3, 6, 7))),
                     (weak, builder.random.randint(400, 500), builder.random.uniform(0, 2 * math.pi),
                      builder.random.choice((9, 12)))]
            builder.note("occasion %d: %s; %s from window %d; %s from window %d" % (
                index, describe_source("background", scene[0]), describe_source("strong", scene[1]), scene[1][3],
                describe_source("weak", scene[2]), scene[2][3]))
            scenes.append(scene)
    settings = full_setup(builder, 571, 25, 8 * STEPS, 9000, codebook=codebook, delay=delay)

    # Run four SRS occasions with no gap between REs
    open_time = strobe_time + delay + 1
    time = open_time
    builder.strobe(strobe_time)
    for index, sources in enumerate(scenes):
        plan = OccasionPlan(builder, open_time, settings)

        def scene(window, plan=plan, sources=sources):
            return [plan.source(beam, amplitude, phase) for beam, amplitude, phase, first in sources
                    if first is None or first <= window <= first + 1]

        plan.scene = scene
        last_time = plan.burst(time - open_time, 120, sos_every=60)

        # Open the next occasion after this one's last RE and before the next RE
        if index + 1 < len(scenes):
            open_time = last_time + 1 + gaps[index]
            builder.strobe(open_time - delay - 1)
        time = last_time + STEPS

    builder.drain(readback=True)
    builder.read(ADDRESS_OVERRUN_COUNT)
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.read(ADDRESS_DROPPED_RE)
    builder.finish()

    expect_shape(builder, 4, counts={index: 4 for index in range(4)},
                 strongest={index: (sources[1][0], sources[1][3]) for index, sources in enumerate(scenes)})

    def check_beams(model):
        for occasion in model.occasions:
            beams = {beam for (beam, window), energy in occasion.energies.items() if energy > 0}
            require(len(beams) == BEAMS, "workload: only %d beams have energy" % len(beams))
    builder.expect(check_beams)
    return builder


# Case: idle power

def case_idle(data_seed=1):
    builder = CaseBuilder("idle", SEED + 2, data_seed, LOAD_DATA_SEED.get(data_seed))
    if data_seed in LOAD_DATA_SEED:
        builder.note("the idle case of data set %d" % LOAD_DATA_SEED[data_seed])
    codebook = None
    if builder.drawn:
        codebook = draw_codebook(builder)
        builder.note("no occasion, so no REs or timing to draw")
    full_setup(builder, 571, 25, 8 * STEPS, 40000, codebook=codebook)
    builder.read(ADDRESS_COMMIT)
    builder.wait_until(builder.later(3000))
    builder.read(ADDRESS_STATUS)
    builder.read(ADDRESS_DROPPED_RE)
    builder.finish()
    expect_shape(builder, 0)
    return builder


# Cases: PRACH power

def prach_case(name, seed, data_seed, stride, strong, weak, attempt=0):
    builder = CaseBuilder(name, seed + SCENE_ATTEMPT_STRIDE * attempt, data_seed)
    if attempt:
        builder.note("draw %d: the earlier scenes did not give the planned strongest beam" % (attempt + 1))
    beams = [stride * index for index in range(16)]
    codebook = coarse_codebook(beams)
    strobe_time = 100
    delay = DELAY
    sources = [(weak, 150, 0.5), (strong, 650, 2.0), (weak, 500, 0.9)]

    # Draw another data set
    # Strided sets take the offsets 1 to 3 in turn. The weak beam, which also carries the background, is
    # drawn among the beams that null the strong direction, so that the strong beam's three windows stay
    # over the threshold at any phase. A grid data set takes the codebook of its own load, and the strong
    # beam is drawn among those that have such a partner.
    if builder.drawn:
        if data_seed in WORST_DATA_SEEDS:
            codebook, block, strided = worst_beams(data_seed)
            beams = block if stride == 1 else strided
        else:
            first_beam = builder.random.randint(1, BEAMS - 16) if stride == 1 else 1 + (data_seed - 2) % (stride - 1)
            beams = [first_beam + beam for beam in beams]
        builder.note("enables: beams %s" % " ".join(map(str, beams)))
        if data_seed in WORST_DATA_SEEDS:
            odd = [beam for beam in beams if odd_phases(codebook[beam])]
            builder.note("codebook: the load's grid order, two odd phases on %d of the 16 beams (%s), %d odd phases "
                         "in all" % (len(odd), " ".join(map(str, odd)), sum(odd_phases(codebook[beam]) for beam in beams)))
        elif data_seed >= GRID_DATA_SEED:
            codebook = drawn_load_codebook(data_seed)
            odd = [beam for beam in beams if any(phase & 1 for phase in entry_direction(codebook[beam]))]
            builder.note("codebook: the load's grid order, odd phases on %d of the 16 beams (%s)" % (
                len(odd), " ".join(map(str, odd))))
        else:
            order = list(beams)
            builder.random.shuffle(order)
            builder.note("codebook: the 16 coarse entries in the beam order %s" % " ".join(map(str, order)))
            codebook = coarse_codebook(order)
        strobe_time, delay = draw_delay(builder, 60, 160)
        strong = builder.random.choice([beam for beam in beams
                                        if any(orthogonal(codebook[beam], codebook[other]) for other in beams)])
        weak = builder.random.choice([beam for beam in beams if orthogonal(codebook[beam], codebook[strong])])
        sources = [(weak, builder.random.randint(130, 170), builder.random.uniform(0, 2 * math.pi)),
                   (strong, builder.random.randint(650, 750), builder.random.uniform(0, 2 * math.pi)),
                   (weak, builder.random.randint(450, 550), builder.random.uniform(0, 2 * math.pi))]
        builder.note("scene: %s; %s in windows 4 to 6; %s in window 10" % (
            describe_source("background", sources[0]), describe_source("strong", sources[1]),
            describe_source("weak", sources[2])))
    enables = sum(1 << beam for beam in beams)

    # Fit four symbols into fifteen windows
    window_length = 75 * STEPS // 2
    settings = full_setup(builder, 139, 22, window_length, 25000, enables=enables, codebook=codebook,
                          delay=delay)
    plan = builder.occasion(strobe_time, delay, settings)
    background, strong_source, weak_source = [plan.source(*source) for source in sources]

    def scene(window):
        present = [background]
        if 4 <= window <= 6:
            present.append(strong_source)
        if window == 10:
            present.append(weak_source)
        return present

    plan.scene = scene

    # Send four PRACH symbols of 139 REs
    plan.burst(0, 4 * 139, sos_every=139)
    builder.drain(readback=True)
    builder.finish()
    expect_shape(builder, 1, counts={0: 4}, strongest={0: (strong, 4)})
    return builder


def case_prach16(data_seed=1, attempt=0):
    return prach_case("prach16", SEED + 3, data_seed, 1, 5, 12, attempt)


def case_prach16_strided(data_seed=1, attempt=0):
    return prach_case("prach16_strided", SEED + 4, data_seed, 4, 20, 44, attempt)


# Case: back-to-back occasions and refused opens

def case_occasions():
    builder = CaseBuilder("occasions", SEED + 5)
    settings = full_setup(builder, 283, 7, 28 * STEPS, 8000)

    # Chain occasions with gaps from 0 to 400 and new settings each time
    gaps = [0, 1, STEPS - 1, STEPS, 20, 50, 100, 200, 400]
    sequences = [(283, 7), (283, 19), (1151, 300), (1151, 301), (71, 3), (71, 5), (839, 100), (839, 101), (127, 45), (127, 46)]
    lengths = [30, 29, 33, 31, 35, 32, 31, 29, 34, 30]
    plan = builder.occasion(100, DELAY, settings)
    first_offset = 0
    for index in range(len(lengths)):
        enabled = [beam for beam in range(BEAMS) if plan.settings.beam_enable >> beam & 1]
        strong = builder.random.choice(enabled)

        def scene(window_index, plan=plan, strong=strong):
            sources = [plan.source((strong + 17) % BEAMS, 200, 0.4)]
            if window_index == 0:
                sources.append(plan.source(strong, 650, 1.3))
            return sources

        plan.scene = scene

        # Send all but the last RE, keeping the open block short of twelve
        count = lengths[index]
        last_time = plan.burst(first_offset, count - 1, last=False)
        if index + 1 == len(lengths):
            plan.re(last_time + STEPS - plan.open_time, last=1)
            break

        # Stage the next settings while this occasion is open
        modulus, root = sequences[index + 1]
        builder.stage_sequence(modulus, root)
        change = index % 3
        if change == 0:
            codebook = list(builder.staged.codebook)
            for beam in builder.random.sample(range(BEAMS), 6):
                codebook[beam] = grid_entry(builder.random.randrange(8), builder.random.randrange(8))
            builder.stage_codebook(codebook)
        elif change == 1:
            enables = ALL_BEAMS & ~(0xFF << (8 * builder.random.randrange(8)))
            builder.stage_enables(enables)
        else:
            builder.stage_enables(ALL_BEAMS)
            builder.stage(win_len=(24 + 4 * (index % 2)) * STEPS)
        next_settings = builder.commit()

        # Strobe so that the next open follows the last RE by the gap
        last_time += STEPS
        next_open = last_time + 1 + gaps[index]
        builder.strobe(next_open - DELAY - 1)
        plan.re(last_time - plan.open_time, last=1)
        plan = OccasionPlan(builder, next_open, next_settings)
        first_offset = max(0, last_time + STEPS - next_open)

    builder.drain(readback=True)
    chain = len(lengths)

    # Send an occasion whose only non-zero REs form its last block
    builder.stage_enables(ALL_BEAMS)
    builder.stage(win_len=1000)
    settings = builder.commit()
    plan = builder.occasion(builder.later(50), DELAY, settings)
    for index in range(48):
        if index < 36:
            plan.re(STEPS * index, data=0)
        else:
            plan.re(STEPS * index, last=int(index == 47), sources=[plan.source(33, 600, 0.2)])
    builder.drain(readback=True)

    # Run occasions of 12, 24 and 36 REs back to back with the same settings
    lengths = [12, 12, 36, 36, 24, 12, 24]
    builder.stage(win_len=6 * STEPS)
    settings = builder.commit()
    plan = builder.occasion(builder.later(50), DELAY, settings)
    first_offset = 0
    ends = []
    for index, count in enumerate(lengths):
        strong = (7 * index + 3) % BEAMS

        def scene(window_index, plan=plan, strong=strong):
            return [plan.source(strong, 500 + 40 * window_index, 0.1)]

        plan.scene = scene
        last_time = plan.burst(first_offset, count)
        ends.append(last_time)
        if index + 1 < len(lengths):

            # Delay the open only where the set may still be busy
            next_open = last_time + 1
            if len(ends) >= 2:
                next_open = max(next_open, ends[-2] + 205)
            builder.strobe(next_open - DELAY - 1)
            plan = OccasionPlan(builder, next_open, settings)
            first_offset = max(0, last_time + STEPS - next_open)
    builder.drain(readback=True)
    short_chain = len(lengths)

    # Refuse a strobe while an open is scheduled, and one at the open edge
    builder.stage(win_len=2000)
    settings = builder.commit()
    strobe_time = builder.later(50)
    plan = builder.occasion(strobe_time, DELAY, settings)
    plan.scene = lambda window: [plan.source(40, 600, 0.0)]
    builder.strobe(strobe_time + 2)
    builder.strobe(strobe_time + DELAY + 1)
    last_time = plan.burst(0, 12, last=False)

    # Refuse an open that meets the occasion still open, with COMMIT pending
    builder.stage(threshold=25000)
    quick_settings = builder.commit()
    time = last_time + STEPS
    builder.strobe(time)
    plan.re(time - plan.open_time)
    time += STEPS
    plan.re(time - plan.open_time)
    builder.read(ADDRESS_COMMIT)
    last_time = plan.burst(time + STEPS - plan.open_time, 22)

    # Refuse an open of a set still busy
    quick_open = last_time + 1
    builder.strobe(quick_open - DELAY - 1)
    quick = OccasionPlan(builder, quick_open, quick_settings)
    quick.re(last_time + STEPS - quick_open, last=1, sources=[quick.source(41, 600, 0.0)])
    builder.strobe(last_time + STEPS + 1)
    builder.drain()
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.read(ADDRESS_INT_STATUS)
    builder.read(ADDRESS_COMMIT)

    # Open normally once the set is free
    plan = builder.occasion(builder.later(10), DELAY, quick_settings)
    plan.scene = lambda window: [plan.source(42, 600, 0.0)]
    plan.burst(0, 24)
    builder.drain(readback=True)
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.read(ADDRESS_STATUS)
    builder.write(ADDRESS_OVERLAP_COUNT, 0)
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.write(ADDRESS_INT_STATUS, 0xF)
    builder.read(ADDRESS_INT_STATUS)

    # Send blocks that sit just under a step of the energy to step 0 of every lane
    # Beams 0 to 5 have phase 0 on every stream and the angle is held at 0, so each lane sums the same
    # blocks. Their four pairs tie, and an energy one unit high in any lane also changes their order.
    lane_beams = range(LANES)
    codebook = list(builder.staged.codebook)
    for beam in lane_beams:
        codebook[beam] = 0
    builder.stage_codebook(codebook, lane_beams)
    builder.stage_enables(sum(1 << beam for beam in lane_beams))
    builder.stage(seq_scale=0, win_len=1000)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    sums = low_square_sums(60000, 4)
    offset = 0
    for index, (in_phase, quadrature) in enumerate(sums):
        for position, data in enumerate(block_words(in_phase, quadrature)):
            plan.re(offset, last=int(index == len(sums) - 1 and position == BLOCK_LENGTH - 1), data=data)
            offset += STEPS
    builder.drain(readback=True)
    builder.finish()

    total = chain + 1 + short_chain + 4
    quick_index = chain + 1 + short_chain + 1
    expect_shape(builder, total, bound=(quick_index,), counts={chain: 4, total - 1: 4})

    def check_refusals(model):
        reasons = [entry[2] for entry in model.log if entry[1] == "refused"]
        require(reasons == ["strobe while an open is scheduled"] * 2 + ["open while an occasion is open", "set still busy"],
                "occasions: refusals %s" % reasons)
        require(model.occasions[quick_index].sure_overrun, "occasions: quick occasion overrun not certain")
        require(model.occasions[quick_index].settings.threshold == 25000, "occasions: quick occasion missed the COMMIT")
        quiet = model.occasions[chain]
        require(all(window == 0 for (beam, window) in quiet.energies), "occasions: quiet occasion spans windows")
        pairs = model.occasions[-1].pairs
        require([(beam, window) for energy, beam, window in pairs] == [(0, 0), (1, 0), (2, 0), (3, 0)]
                and len({energy for energy, beam, window in pairs}) == 1, "occasions: step 0 pairs %s" % pairs)
    builder.expect(check_refusals)
    return builder


# Case: settings rewrites and COMMIT at the strobe

def case_settings():
    builder = CaseBuilder("settings", SEED + 6)
    settings = full_setup(builder, 1627, 77, 8 * STEPS, 12000)

    # Open one occasion so that OCC_DELAY 4 is in force
    plan = builder.occasion(100, DELAY, settings)
    plan.scene = lambda window: [plan.source(3, 500, 0.0)]
    plan.burst(0, 24)
    builder.drain()

    # Take a staged OCC_DELAY of 300 because COMMIT is pending at the strobe
    builder.stage(occ_delay=300, win_len=64 * STEPS)
    builder.stage_sequence(1627, 78)
    settings = builder.commit()
    strobe_time = builder.later(20)
    builder.strobe(strobe_time)
    builder.cycle(strobe_time + DELAY + 1 + STEPS, valid=1, data=join_streams([(900, -900)] * 4))
    plan = OccasionPlan(builder, strobe_time + 301, settings)
    plan.scene = lambda window: [plan.source(10 + window, 600, 0.5)]
    plan.burst(STEPS, 42)
    builder.drain(readback=True)

    # Keep OCC_DELAY 300 in force because the staged 50 is not committed
    builder.stage(occ_delay=50)
    builder.stage_sequence(1627, 79)
    strobe_time = builder.later(20)
    builder.strobe(strobe_time)
    builder.cycle(strobe_time + 51 + STEPS, valid=1, data=join_streams([(900, -900)] * 4))
    plan = OccasionPlan(builder, strobe_time + 301, settings)
    plan.scene = lambda window: [plan.source(20 + window, 600, 0.5)]
    plan.burst(STEPS, 42)
    builder.drain(readback=True)

    # Write COMMIT after the strobe, so this occasion keeps its old settings
    strobe_time = builder.later(20)
    builder.strobe(strobe_time)
    builder.wait_until(strobe_time + 1)
    builder.write(ADDRESS_COMMIT, 1)
    plan = OccasionPlan(builder, strobe_time + 301, settings)
    plan.scene = lambda window: [plan.source(30, 600, 0.5)]
    plan.burst(STEPS, 24)
    builder.drain(readback=True)
    builder.read(ADDRESS_COMMIT)
    builder.read(ADDRESS_OCC_DELAY)

    # Take the pending COMMIT at the next strobe, with OCC_DELAY 50
    staged = builder.staged.copy()
    strobe_time = builder.later(20)
    builder.strobe(strobe_time)
    builder.cycle(strobe_time + 20, valid=1, data=join_streams([(900, -900)] * 4))
    plan = OccasionPlan(builder, strobe_time + 51, staged)
    plan.scene = lambda window: [plan.source(40 + window, 600, 0.5)]
    plan.burst(STEPS, 42)
    builder.drain(readback=True)
    builder.read(ADDRESS_COMMIT)
    builder.read(ADDRESS_DROPPED_RE)
    builder.write(ADDRESS_DROPPED_RE, 0)

    # Set up old settings with a window longer than any pause of the rewrite
    builder.stage(occ_delay=DELAY, win_len=16000)
    builder.stage_sequence(1627, 200)
    old = builder.commit()
    new_codebook = shuffled_codebook(SEED)
    new = old.copy()
    new.codebook = new_codebook
    new.seq_n = 139
    new.seq_root = 29
    new.seq_step0 = 29
    new.seq_phase0 = 5
    new.seq_scale = scale_for(139)

    # Open an occasion before the rewrite and keep it open during its start
    start = builder.later(20)
    before = builder.occasion(start, DELAY, old)
    before.scene = lambda window: [before.source(50, 600, 0.5)]
    before.burst(0, 12, last=False)
    builder.stage_sequence(139, 29, phase=5)
    time = start + DELAY + 1 + 12 * STEPS
    for index in range(8):
        builder.stage_codebook(new_codebook, range(4 * index, 4 * index + 4))
        before.re(time - before.open_time, last=int(index == 7))
        time += STEPS

    # Open an occasion in the middle of the rewrite
    during = builder.occasion(time + 10, DELAY, old)
    during.scene = lambda window: [during.source(60, 600, 0.5)]
    time += 10 + DELAY + 1 + STEPS
    for index in range(18):
        builder.stage_codebook(new_codebook, range(32 + 2 * index, min(34 + 2 * index, BEAMS)))
        during.re(time - during.open_time, last=int(index == 17))
        time += STEPS
    builder.commit()

    # Open an occasion after the rewrite with the new settings
    builder.wait_until(time + 200)
    after = builder.occasion(builder.later(20), DELAY, new)
    after.scene = lambda window: [after.source(60, 600, 0.5)]
    after.burst(0, 24)
    builder.drain(readback=True)
    builder.read(ADDRESS_COMMIT)
    builder.read(ADDRESS_SEQ_SCALE)

    # Enable beam 3 alone, so that its emissions leave lane 3 with no other step behind them
    builder.stage_enables(1 << 3)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(3, 700, 0.3)]
    plan.burst(0, 24)
    builder.drain(readback=True)

    # Close the last block of beam 3 by timeout
    builder.stage(win_len=2 * STEPS)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(3, 700, 0.3)]
    plan.burst(0, 24, last=False)
    builder.drain(readback=True)
    builder.finish()

    expect_shape(builder, 10, timeouts=(9,), counts={8: 1, 9: 2})

    def check_settings(model):
        occasions = model.occasions
        roots = [occasion.settings.seq_root for occasion in occasions[:5]]
        require(roots == [77, 78, 78, 78, 79], "settings: roots %s" % roots)
        require(occasions[4].settings.occ_delay == 50, "settings: occasion 4 delay")
        for index in (5, 6):
            require(occasions[index].settings.seq_n == 1627 and occasions[index].settings.codebook == grid_codebook(),
                    "settings: occasion %d mixes settings" % index)
        require(occasions[7].settings.seq_n == 139 and occasions[7].settings.codebook == new_codebook,
                "settings: occasion after the rewrite")
        for index in (8, 9):
            require(all(beam == 3 for energy, beam, window in occasions[index].pairs),
                    "settings: occasion %d has a pair beside beam 3" % index)
    builder.expect(check_settings)
    return builder


# Case: occasion ends

def case_ends():
    builder = CaseBuilder("ends", SEED + 7)
    settings = full_setup(builder, 1021, 13, 4 * STEPS, 6000)

    # Time out a 30-RE occasion that never sends re_last
    plan = builder.occasion(100, DELAY, settings)
    plan.scene = lambda window: [plan.source(12, 500 + 30 * window, 0.2)]
    plan.burst(0, 30, last=False)
    timeout_edge = plan.open_time + WINDOWS * 4 * STEPS - 1

    # Follow it with a normal occasion of another root
    builder.stage_sequence(1021, 14)
    settings = builder.commit()
    plan = builder.occasion(timeout_edge + 4, DELAY, settings)
    plan.scene = lambda window: [plan.source(44, 500 + 30 * window, 0.9)]
    plan.burst(0, 36)
    builder.drain(readback=True)

    # Enable only beam 0
    builder.stage_enables(1)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)

    def only_beam(window):
        return [plan.source(0, (760, 660, 560, 460)[min(window // 3, 3)], 0.0)]

    plan.scene = only_beam
    plan.burst(0, 48)
    builder.drain(readback=True)

    # Time out with no RE at all
    builder.stage_enables(ALL_BEAMS)
    builder.stage(win_len=8)
    settings = builder.commit()
    builder.occasion(builder.later(20), DELAY, settings)
    builder.drain(readback=True)

    # Send REs while no beam is enabled
    builder.stage_enables(0)
    builder.stage(win_len=4 * STEPS)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(5, 700, 0.0)]
    plan.burst(0, 24)
    builder.drain(readback=True)

    # Time out with exactly twelve REs since re_sos
    builder.stage_enables(ALL_BEAMS)
    builder.stage(win_len=2 * STEPS)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(21, 600, 0.4)]
    plan.burst(0, 5, last=False)
    plan.burst(6 * STEPS, 12, sos_every=12, last=False)
    builder.drain(readback=True)

    # Close a one-RE block by timeout while the full block before it drains
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(22, 600, 0.4)]
    plan.burst(0, 12, last=False)
    timeout_offset = WINDOWS * 2 * STEPS - 1
    plan.re(timeout_offset - 2)
    first_timeout = plan.open_time + timeout_offset

    # Send an RE two cycles before the timeout, then reopen at once
    start = first_timeout + 20
    plan = builder.occasion(start, DELAY, settings)
    plan.scene = lambda window: [plan.source(23, 900, 0.4)]
    last_time = plan.burst(timeout_offset - 2 - 6 * STEPS, 7, last=False)
    quick_open = plan.open_time + timeout_offset + 1
    builder.strobe(quick_open - DELAY - 1)
    plan = OccasionPlan(builder, quick_open, settings)
    plan.scene = lambda window: [plan.source(24, 600, 0.4)]
    plan.burst(last_time + STEPS - quick_open, 24)
    builder.drain(readback=True)

    # Leave large energies in one set
    builder.stage(win_len=8 * STEPS, threshold=3000)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    for index in range(48):
        streams = [(builder.random.randint(-2000, 2000), builder.random.randint(-2000, 2000)) for _ in range(4)]
        plan.re(STEPS * index, last=int(index == 47), data=join_streams(streams))

    # Use the other set once
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(30, 600, 0.0)]
    plan.burst(0, 24)

    # Send re_sos every two REs into the first set
    plan = builder.occasion(builder.later(200), DELAY, settings)
    plan.noise = 40
    plan.scene = lambda window: [plan.source(31, 150, 0.0)]
    plan.burst(0, 32, sos_every=2)
    builder.drain()
    builder.read(ADDRESS_INT_STATUS)
    builder.read(ADDRESS_RESULT_INFO)
    builder.write(ADDRESS_OVERRUN_COUNT, 0)
    builder.read(ADDRESS_OVERRUN_COUNT)
    builder.finish()

    expect_shape(builder, 12, bound=(6, 11), timeouts=(0, 3, 5, 6, 7), counts={0: 4, 1: 4, 2: 4, 3: 0, 4: 0})

    def check_ends(model):
        occasions = model.occasions
        require([block[1] for block in occasions[0].blocks] == [12, 12, 6], "ends: R7 blocks")
        require(all(beam == 0 for energy, beam, window in occasions[2].pairs), "ends: only beam 0")
        require([block[1] for block in occasions[5].blocks] == [5, 12], "ends: twelve since re_sos")
        require([block[1] for block in occasions[6].blocks] == [12, 1], "ends: one-RE block")
        require(occasions[8].open_edge == occasions[7].end_edge + 1, "ends: quick reopen")
        require(occasions[11].tag == occasions[9].tag and occasions[11].sure_overrun, "ends: R8 set")
        smallest = min(energy for energy, beam, window in occasions[9].pairs)
        largest = max(occasions[11].energies.values())
        require(smallest > 20 * largest, "ends: R8 energies too close")
    builder.expect(check_ends)
    return builder


# Bank words of the carry-chain occasions, one per block of twelve REs
# The words climb to 0x1000000, and the last block carries from bit 0 out of bit 23. A stuck term that two
# blocks pass can add an error and take it away again, so the low bits of each word were chosen to leave
# every propagate term of the bank adder's prefix, and nearly every generate term, visible in the final word
# (check_carry_occasions checks it). Twelve REs add at most about 0x46000, so the climb takes 66 blocks per
# set.
CARRY_WORDS = [0x03E2D6, 0x0817FF, 0x0BCE85, 0x0F9E49, 0x137988, 0x179727, 0x1B3D2F, 0x1F168E, 0x22FA22, 0x26EE8E,
    0x2ABBCF, 0x2E5EFB, 0x327D6C, 0x3644D2, 0x3A2EFE, 0x3E0792, 0x421BA3, 0x45458E, 0x496F36, 0x4D708B, 0x515E20,
    0x5524DF, 0x5950C1, 0x5D6DFD, 0x61420B, 0x657EE4, 0x6875C2, 0x6C7F48, 0x70412C, 0x74285E, 0x7803FF, 0x7C07F7,
    0x7FD3DA, 0x83E420, 0x873341, 0x8B22E9, 0x8F03B1, 0x9325D1, 0x976232, 0x9B7C71, 0x9F9C50, 0xA3CF5B, 0xA7FCA9,
    0xAA8EEA, 0xAE41F6, 0xB1FFB7, 0xB632E3, 0xBA2F7A, 0xBE5638, 0xC249CB, 0xC5C115, 0xC9E640, 0xCDC216, 0xD1CEA9,
    0xD557FE, 0xD8FBF5, 0xDD0A37, 0xE0C892, 0xE4FAC6, 0xE87FFF, 0xECBA4E, 0xF0000F, 0xF3E057, 0xF8001E, 0xFC1F09,
    0x1000000]
CARRY_BEAMS = range(4)
CARRY_TOP = 24


def carry_setup(builder):
    # Give the carry beams phase 0 on every stream
    codebook = list(builder.staged.codebook)
    for beam in CARRY_BEAMS:
        codebook[beam] = 0
    builder.stage_codebook(codebook, CARRY_BEAMS)
    builder.stage_enables(sum(1 << beam for beam in CARRY_BEAMS))

    # Hold the angle at 0 and keep every block in window 0
    builder.stage(seq_scale=0, win_len=STEPS * BLOCK_LENGTH * len(CARRY_WORDS))
    return builder.commit()


def derotated_sample(value):
    sample = -(-128 * value // 127)
    require(-2048 <= sample < 2048 and derotate(sample, 0, 0)[0] == value, "no sample derotates to %d" % value)
    return sample


def spread(total, count):
    base, extra = divmod(total, count)
    return [base + 1] * extra + [base] * (count - extra)


def exact_block(energy):
    # Find block sums whose energy is exactly the target
    # One step of the in-phase sum moves the squared magnitude by far more than the 65536 of one
    # unit of energy, so the quadrature sum is fitted to each in-phase sum in turn.
    target = energy << 16
    limit = 4 * BLOCK_LENGTH * 2029
    in_phase = min(math.isqrt(target // 2), limit)
    while True:
        rest = target - in_phase * in_phase
        quadrature = math.isqrt(rest - 1) + 1 if rest > 0 else 0
        if in_phase * in_phase + quadrature * quadrature < target + (1 << 16):
            break
        in_phase -= 1
    require(in_phase >= 0 and quadrature <= limit, "energy 0x%x is beyond one block" % energy)
    require(block_energy(in_phase, quadrature) == energy, "block energy 0x%x missed" % energy)
    return block_words(in_phase, quadrature)


def block_words(in_phase, quadrature):
    # Spread the sums over the samples of the block
    in_phase_parts = [derotated_sample(value) for value in spread(in_phase, 4 * BLOCK_LENGTH)]
    quadrature_parts = [derotated_sample(value) for value in spread(quadrature, 4 * BLOCK_LENGTH)]
    words = []
    for index in range(BLOCK_LENGTH):
        parts = slice(4 * index, 4 * index + 4)
        words.append(join_streams(list(zip(in_phase_parts[parts], quadrature_parts[parts]))))

    # Check the block with the model
    real = 0
    imaginary = 0
    for data in words:
        contribution = beam_contributions(data, 0, [0] * BEAMS, 1)[0]
        real += contribution[0]
        imaginary += contribution[1]
    require((real, imaginary) == (in_phase, quadrature), "block sums %d, %d missed" % (in_phase, quadrature))
    return words


def low_square_sums(energy, count):
    # Find block sums near this energy whose I * I + Q * Q lies less than 256 under a multiple of 65536
    # The squarer adds the square of the low ten bits of I at bit 0, so its bit 8 reaches the energy only
    # through a carry out of bit 15. With that bit clear in these sums, a stuck bit 8 adds one unit of energy.
    # The sign of I alternates, so that both forms of the low half are used.
    target = (energy + 1) << 16
    magnitude = math.isqrt(target // 2)
    sign = 1
    sums = []
    while len(sums) < count:
        magnitude -= 1
        in_phase = sign * magnitude
        quadrature = math.isqrt(target - 1 - magnitude * magnitude)
        low_square = (in_phase & 0x3FF) ** 2
        if not low_square & 0x100 and (magnitude * magnitude + quadrature * quadrature) & 0xFFFF >= 0xFF00:
            sums.append((in_phase, quadrature))
            sign = -sign
    return sums


def carry_energies():
    return [CARRY_WORDS[0]] + [word - previous for previous, word in zip(CARRY_WORDS, CARRY_WORDS[1:])]


def carry_occasion(builder, settings):
    plan = builder.occasion(builder.later(20), DELAY, settings)
    offset = 0
    for index, energy in enumerate(carry_energies()):
        final = index == len(CARRY_WORDS) - 1
        for position, data in enumerate(exact_block(energy)):
            plan.re(offset, sos=int(position == 0), last=int(final and position == BLOCK_LENGTH - 1), data=data)
            offset += STEPS


def bank_sum(word, energy, stuck=None):
    # Follow the bank adder's parallel prefix, with one group term held at 0
    # A stuck term is (kind, span, bit), kind "g" for a generate and "p" for a propagate term, and span 0 for
    # the bit's own terms.
    low = word & 0xFFFFFF
    generated = [(low >> bit) & (energy >> bit) & 1 for bit in range(24)]
    propagated = [((low | energy) >> bit) & 1 for bit in range(24)]

    def hold(span, bit):
        if stuck == ("g", span, bit):
            generated[bit] = 0
        if stuck == ("p", span, bit):
            propagated[bit] = 0

    for bit in range(24):
        hold(0, bit)
    span = 1
    while span < 24:
        for bit in range(23, span - 1, -1):
            generated[bit] |= propagated[bit] & generated[bit - span]
            propagated[bit] &= propagated[bit - span]
            hold(span, bit)
        span *= 2

    # Add the carries and saturate
    total = low ^ energy
    for bit in range(23):
        total ^= generated[bit] << (bit + 1)
    return min((word & ~0xFFFFFF) + (generated[23] << 24) + total, ENERGY_MAX)


def check_carry_occasions(model):
    occasions = model.occasions[-2:]
    final = CARRY_WORDS[-1]
    require({occasion.tag for occasion in occasions} == {0, 1}, "carry: both occasions in one set")
    for occasion in occasions:
        require([block[1] for block in occasion.blocks] == [BLOCK_LENGTH] * len(CARRY_WORDS), "carry: blocks")
        require(occasion.pairs == [(final, beam, 0) for beam in CARRY_BEAMS], "carry: pairs %s" % occasion.pairs)

    # Check that the last block carries from bit 0 into the top bit
    previous = CARRY_WORDS[-2]
    carries = previous ^ (final - previous) ^ final
    run = (1 << (CARRY_TOP + 1)) - 2
    require(previous & 1 and carries & run == run, "carry: last block carries 0x%06x" % carries)

    # Check that each propagate term changes the final word
    # A propagate term of span s at bit b is read only where b >= 2s.
    energies = carry_energies()
    word = energies[0]
    for energy in energies[1:]:
        word = bank_sum(word, energy)
    require(word == final, "carry: adder model gives 0x%x" % word)
    hidden = []
    for span in (1, 2, 4, 8):
        for bit in range(2 * span, CARRY_TOP):
            word = energies[0]
            for energy in energies[1:]:
                word = bank_sum(word, energy, ("p", span, bit))
            if word == final:
                hidden.append((span, bit))
    require(not hidden, "carry: stuck propagate terms %s leave the final word" % hidden)

    # Check that each generate term that these energies can set changes the final word
    # The energies stay below 2^19, so a term whose bits all lie at 19 or above never generates. The terms of
    # spans 4 and 8 at bit 23 are read only by a carry out of bit 23 that starts at bit 8 or above, and the
    # one carry out of bit 23 here starts at bit 0.
    require(max(energies) < 1 << 19, "carry: energy 0x%x reaches bit 19" % max(energies))
    hidden = []
    for span in (0, 1, 2, 4, 8, 16):
        for bit in range(span, 24):
            lowest = bit if span == 0 else max(0, bit - 2 * span + 1)
            if lowest >= 19 or (span in (4, 8) and bit == 23):
                continue
            word = energies[0]
            for energy in energies[1:]:
                word = bank_sum(word, energy, ("g", span, bit))
            if word == final:
                hidden.append((span, bit))
    require(not hidden, "carry: stuck generate terms %s leave the final word" % hidden)


# Case: timing windows and dropped REs

def case_windows():
    builder = CaseBuilder("windows", SEED + 8)

    # Make a block of twelve REs longer than two windows
    window_length = 6 * STEPS + 2
    settings = full_setup(builder, 113, 9, window_length, 5000)

    # Start a block in window 0 that runs into window 2
    plan = builder.occasion(100, DELAY, settings)

    def boundary(window):
        if window == 1:
            return [plan.source(35, 900, 0.3)]
        return [plan.source(36, 300, 0.3)]

    plan.scene = boundary
    plan.burst(5 * STEPS, 48)
    builder.drain(readback=True)

    # Start a block in window 14 that the timeout closes in window 15
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(37, 700, 0.3)]
    plan.burst(14 * window_length, 11, last=False)
    builder.drain(readback=True)

    # Stamp windows one cycle long
    builder.stage(win_len=0)
    builder.stage_enables(0xF)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    plan.scene = lambda window: [plan.source(2, 900, 0.0)]
    plan.re(0)
    plan.re(STEPS, sos=1)
    builder.drain(readback=True)

    # Tie two beams and two windows
    codebook = list(builder.staged.codebook)
    codebook[9] = codebook[1]
    builder.stage_codebook(codebook)
    builder.stage_enables(ALL_BEAMS)
    window_length = 12 * STEPS
    builder.stage(win_len=window_length)
    settings = builder.commit()
    plan = builder.occasion(builder.later(20), DELAY, settings)
    block = []
    for index in range(12):
        block.append(plan.data(angle_of(settings, index), [plan.source(1, 700, 0.6)], NOISE))
    for index in range(12):
        plan.re(window_length + STEPS * index, sos=int(index == 0), data=block[index])
    for index in range(12):
        plan.re(3 * window_length + STEPS * index, sos=int(index == 0), last=int(index == 11), data=block[index])
    builder.drain(readback=True)

    # Drop an RE before the open and one after re_last
    strobe_time = builder.later(20)
    plan = builder.occasion(strobe_time, DELAY, settings)
    plan.scene = lambda window: [plan.source(50, 600, 0.0)]
    builder.cycle(strobe_time + 2, valid=1, data=join_streams([(100, 100)] * 4))
    last_time = plan.burst(STEPS, 12)
    builder.cycle(last_time + STEPS, valid=1, data=join_streams([(100, 100)] * 4))
    builder.drain()

    # Drop REs and ignore a strobe while ENABLE is clear
    builder.write(ADDRESS_CTRL, 0)
    time = builder.later(10)
    builder.strobe(time)
    for index in range(3):
        builder.cycle(time + DELAY + 1 + STEPS * index, valid=1, data=join_streams([(200, -200)] * 4))
    builder.flush()
    builder.read(ADDRESS_STATUS)
    builder.write(ADDRESS_CTRL, 1)
    builder.read(ADDRESS_DROPPED_RE)
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.write(ADDRESS_DROPPED_RE, 0)
    builder.read(ADDRESS_DROPPED_RE)

    # Send the carry-chain blocks once into each set
    settings = carry_setup(builder)
    for _ in range(2):
        carry_occasion(builder, settings)
        builder.drain(readback=True)
    builder.finish()

    expect_shape(builder, 7, bound=(2,), timeouts=(1, 2), counts={3: 4, 5: 4, 6: 4})

    def check_windows(model):
        occasions = model.occasions
        require(not any(window == 1 for beam, window in occasions[0].energies), "windows: window 1 has a block")
        require(occasions[0].pairs[0][1:] == (35, 0), "windows: spanning block not in window 0")
        require([block[0] for block in occasions[1].blocks] == [14], "windows: timeout block window")
        require([block[0] for block in occasions[2].blocks] == [0, STEPS], "windows: one-cycle windows")
        pairs = [(beam, window) for energy, beam, window in occasions[3].pairs]
        require(pairs == [(1, 1), (1, 3), (9, 1), (9, 3)], "windows: tie order %s" % pairs)
        require(len({energy for energy, beam, window in occasions[3].pairs}) == 1, "windows: ties differ")
        require(model.dropped == 0, "windows: dropped count not cleared")
    builder.expect(check_windows)
    builder.expect(check_carry_occasions)
    return builder


def angle_of(settings, index):
    sequence = Sequence(settings)
    sequence.restart()
    for _ in range(index):
        sequence.advance()
    return sequence.angle()


# Case: registers, interrupt causes and twenty occasions at random phase

def case_apb():
    builder = CaseBuilder("apb", SEED + 9)

    # Read registers at their reset values
    for address in (ADDRESS_ID, ADDRESS_CTRL, ADDRESS_COMMIT, ADDRESS_STATUS, ADDRESS_INT_STATUS, ADDRESS_INT_ENABLE,
                    ADDRESS_THRESHOLD, ADDRESS_BEAM_ENABLE_HI, ADDRESS_DROPPED_RE, ADDRESS_RESULT_INFO,
                    ADDRESS_RESULT_ENERGY + 24, ADDRESS_CODEBOOK + 4 * 63, ADDRESS_DONOR_MAP + 4 * 15):
        builder.read(address)

    # Configure all beams and read the tables back
    settings = full_setup(builder, 839, 31, 2 * STEPS, 4000)
    for beam in range(BEAMS):
        builder.read(ADDRESS_CODEBOOK + 4 * beam)
    for group in range(16):
        builder.read(ADDRESS_DONOR_MAP + 4 * group)

    # Run twenty occasions at random distances
    for index in range(20):
        builder.wait_until(builder.later(builder.random.randint(10, 60)))
        strobe_time = builder.now
        plan = builder.occasion(strobe_time, DELAY, settings)
        strong = builder.random.randrange(BEAMS)

        def scene(window, plan=plan, strong=strong):
            return [plan.source(strong, 500, 0.4), plan.source((strong + 21) % BEAMS, 250, 1.4)]

        plan.scene = scene

        # Add a tail that no overrun can drop
        count = BLOCK_LENGTH + builder.random.choice([0] + [SHORTEST_SAFE_BLOCK + extra for extra in range(5)])
        if index == 6:
            builder.strobe(strobe_time + 3)
        if index == 9:
            plan.burst(0, 4, sos_every=1)
        elif index in (3, 14):
            plan.burst(0, count, last=False)
        else:
            plan.burst(0, count)
        builder.drain(readback=index % 5 == 4)
        builder.read(ADDRESS_INT_STATUS)
        if index == 9:
            builder.write(ADDRESS_OVERRUN_COUNT, 0)
            builder.read(ADDRESS_OVERRUN_COUNT)
        builder.write(ADDRESS_INT_STATUS, 0xF)
        if index % 5 == 0:
            builder.read(ADDRESS_INT_STATUS)
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.read(ADDRESS_STATUS)

    # Clear each interrupt cause on its own
    builder.write(ADDRESS_INT_ENABLE, 0)
    strobe_time = builder.later(20)
    plan = builder.occasion(strobe_time, DELAY, settings)
    builder.strobe(strobe_time + 2)
    plan.scene = lambda window: [plan.source(11, 1200, 0.0)]
    plan.burst(0, 5, last=False)
    builder.drain()
    builder.read(ADDRESS_INT_STATUS)
    for cause in (1, 4, 8):
        builder.write(ADDRESS_INT_STATUS, cause)
        builder.read(ADDRESS_INT_STATUS)

    # Write ones to every read-write register and read it back
    for address in [ADDRESS_CTRL, ADDRESS_INT_ENABLE] + sorted(STAGED_FIELDS) + [ADDRESS_BEAM_ENABLE_LO, ADDRESS_BEAM_ENABLE_HI]:
        builder.write(address, ALL_BITS)
        builder.read(address)
    builder.write(ADDRESS_CODEBOOK + 4 * 37, ALL_BITS)
    builder.read(ADDRESS_CODEBOOK + 4 * 37)
    builder.write(ADDRESS_DONOR_MAP + 4 * 9, ALL_BITS)
    builder.read(ADDRESS_DONOR_MAP + 4 * 9)

    # Ignore the low address bits
    builder.read(ADDRESS_CTRL + 2)
    builder.write(ADDRESS_THRESHOLD + 3, 0x12345678)
    builder.read(ADDRESS_THRESHOLD + 1)

    # Set COMMIT and ignore a write of zero
    builder.write(ADDRESS_COMMIT, 0)
    builder.read(ADDRESS_COMMIT)
    builder.write(ADDRESS_COMMIT, 1)
    builder.read(ADDRESS_COMMIT)

    # Ignore writes to read-only registers
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_RESULT_INFO, ADDRESS_RESULT_PAIR, ADDRESS_RESULT_ENERGY + 24):
        builder.write(address, ALL_BITS)
        builder.read(address)

    # Answer unmapped addresses with an error
    for address in (0x04C, 0x058, 0x080, 0x0FC, 0x240, 0xFFC):
        builder.write(address, ALL_BITS)
        builder.read(address)
    builder.read(ADDRESS_CTRL)
    builder.finish()

    expect_shape(builder, 21, bound=(9,), timeouts=(3, 14, 20))

    def check_apb(model):
        reasons = [entry[2] for entry in model.log if entry[1] == "refused"]
        require(reasons == ["strobe while an open is scheduled"] * 2, "apb: refusals %s" % reasons)
        require(model.occasions[9].sure_overrun, "apb: occasion 9 overrun not certain")
    builder.expect(check_apb)
    return builder


# Case: traffic for the reset runs

def case_resets_traffic():
    builder = CaseBuilder("resets_traffic", SEED + 10)
    beams = list(range(16))
    settings = full_setup(builder, 131, 17, 8 * STEPS, 8000, enables=0xFFFF, codebook=coarse_codebook(beams))

    # Run three occasions with no gap between REs
    time = 100
    plan = builder.occasion(time - DELAY - 1, DELAY, settings)
    for index in range(3):
        strong = (5 * index + 2) % 16

        def scene(window, plan=plan, strong=strong):
            return [plan.source(strong, 600, 0.2)]

        plan.scene = scene
        last_time = plan.burst(time - plan.open_time, 48)
        if index < 2:
            builder.strobe(last_time - DELAY)
            plan = OccasionPlan(builder, last_time + 1, settings)
            time = last_time + STEPS
    builder.drain(readback=True)
    builder.finish()
    expect_shape(builder, 3)
    return builder


# Case: steering hold and the ID revision

def case_steer_hold():
    builder = CaseBuilder("steer_hold", SEED + 11)
    hold = CTRL_ENABLE | CTRL_STEER_HOLD

    # Read the revision and CTRL from reset
    builder.read(ADDRESS_ID)
    builder.read(ADDRESS_CTRL)
    settings = full_setup(builder, 571, 25, 8 * STEPS, 9000)
    builder.read(ADDRESS_CTRL)

    def single(beam, count=24, threshold=None):
        if threshold is not None:
            builder.stage(threshold=threshold)
            builder.commit()
        plan = builder.occasion(builder.later(50), DELAY, builder.staged.copy())
        plan.scene = lambda window: [plan.source(beam, 600, 0.3), plan.source((beam + 29) % BEAMS, 200, 1.1)]
        plan.burst(0, count)
        builder.drain(readback=True)

    # Steer one occasion
    single(12)

    # Hold an occasion with pairs, whose results still arrive
    builder.write(ADDRESS_CTRL, hold)
    builder.read(ADDRESS_CTRL)
    builder.write(ADDRESS_INT_STATUS, 0xF)
    single(45)
    builder.read(ADDRESS_INT_STATUS)

    # Hold an occasion with COUNT = 0
    single(45, threshold=ENERGY_MAX)

    # Hold two occasions back to back, with both results pending at once
    # The second one's four REs close its block 44 cycles after the first one's last block, so no lane
    # can overrun.
    builder.stage(threshold=9000)
    settings = builder.commit()
    plan = builder.occasion(builder.later(50), DELAY, settings)
    plan.scene = lambda window: [plan.source(20, 600, 0.3)]
    last_time = plan.burst(0, 24)
    second_open = last_time + 1
    builder.strobe(second_open - DELAY - 1)
    second = OccasionPlan(builder, second_open, settings)
    second.scene = lambda window: [second.source(52, 1900, 0.3)]
    second.burst(last_time + STEPS - second_open, SHORTEST_SAFE_BLOCK)
    builder.drain(readback=True)

    # Release the hold, which replays nothing
    builder.write(ADDRESS_CTRL, CTRL_ENABLE)
    builder.wait_until(builder.later(1000))
    builder.read(ADDRESS_CTRL)
    builder.read(ADDRESS_STATUS)

    # Pass a released occasion with COUNT = 0, then steer the next one with pairs
    single(33, threshold=ENERGY_MAX)
    single(7, threshold=9000)

    # Ignore a strobe while STEER_HOLD is set alone
    builder.write(ADDRESS_CTRL, CTRL_STEER_HOLD)
    builder.read(ADDRESS_CTRL)
    builder.strobe(builder.later(10))
    builder.wait_until(builder.later(100))
    builder.read(ADDRESS_STATUS)
    builder.read(ADDRESS_OVERLAP_COUNT)
    builder.write(ADDRESS_CTRL, 0)
    builder.read(ADDRESS_CTRL)
    builder.read(ADDRESS_ID)
    builder.finish()

    expect_shape(builder, 7, counts={0: 4, 1: 4, 2: 0, 3: 4, 4: 4, 5: 0, 6: 4})

    def check_steer_hold(model):
        occasions = model.occasions
        strongest = [occasion.pairs[0][1] if occasion.pairs else None for occasion in occasions]
        require(strongest == [12, 45, None, 20, 52, None, 7], "steer_hold: strongest beams %s" % strongest)
        held = [occasion.index for occasion in occasions if occasion.held]
        require(held == [1, 2, 3, 4], "steer_hold: held occasions %s" % held)
        require(occasions[4].open_edge == occasions[3].end_edge + 1, "steer_hold: the pair is not back to back")
    builder.expect(check_steer_hold)
    return builder


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "prach16": case_prach16,
    "prach16_strided": case_prach16_strided,
    "occasions": case_occasions,
    "settings": case_settings,
    "ends": case_ends,
    "windows": case_windows,
    "apb": case_apb,
    "resets_traffic": case_resets_traffic,
    "steer_hold": case_steer_hold,
}


def generate(folder, data_seed=1, names=None):
    os.makedirs(folder, exist_ok=True)
    names = names or list(CASES)
    summary = []
    if data_seed == 1:
        print("data seed 1: the committed data of every case", flush=True)
    else:
        print("data seed %d: draws the REs, the scene, the codebook, the beam enables and the timing of %s; "
              "the workload shapes, enabled beam counts, window lengths, thresholds, sequences and RE spacing stay; "
              "other cases are written as committed" % (data_seed, ", ".join(POWER_CASES)), flush=True)
    for name in names:
        attempt = 0
        while True:
            if name in POWER_CASES and attempt:
                builder = CASES[name](data_seed, attempt)
            else:
                builder = CASES[name](data_seed) if name in POWER_CASES else CASES[name]()
            for note in builder.notes:
                print("case %s: data seed %d: %s" % (name, data_seed, note), flush=True)
            print("case %s: solving %d words under %d timings" % (builder.name, len(builder.commands), len(TIMINGS) + 1), flush=True)
            try:
                builder.reference, cycles = solve(builder)
                break
            except AssertionError as error:
                attempt += 1
                if data_seed not in WORST_DATA_SEEDS or name not in ("prach16", "prach16_strided") or \
                        attempt >= SCENE_ATTEMPTS or "strongest" not in str(error):
                    raise
                print("case %s: data seed %d: %s; drawing the scene again" % (name, data_seed, error), flush=True)
        write_case(builder, folder)
        occasions = builder.reference.occasions
        bound = sum(occasion.bound_only for occasion in occasions)
        print("case %s: %d occasions (%d exact, %d bound only), about %d clk cycles" % (
            builder.name, len(occasions), len(occasions) - bound, bound, cycles), flush=True)
        summary.append((builder.name, len(occasions), cycles))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", default=CASE_FOLDER)
    parser.add_argument("--data-seed", type=int, default=1,
                        help="1 writes the committed cases, any other seed draws new data for the power cases")
    parser.add_argument("--cases", nargs="+", choices=list(CASES), metavar="NAME",
                        help="write only these cases (default all): %s" % " ".join(CASES))
    arguments = parser.parse_args()
    if arguments.data_seed < 1:
        parser.error("--data-seed must be 1 or more")

    if not arguments.check:
        generate(arguments.output, arguments.data_seed, arguments.cases)
        print("cases written to %s" % arguments.output)
        return 0

    # Compare fresh cases with the ones in the output folder
    names = arguments.cases or list(CASES)
    wanted = {name + suffix for name in names for suffix in (".cmd.hex", ".exp.hex")}
    with tempfile.TemporaryDirectory() as folder:
        generate(folder, arguments.data_seed, names)
        fresh = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
        committed = []
        if os.path.isdir(arguments.output):
            committed = sorted(name for name in os.listdir(arguments.output)
                               if name.endswith(".hex") and (arguments.cases is None or name in wanted))
        failures = []
        if fresh != committed:
            failures.append("file lists differ: %s" % sorted(set(fresh) ^ set(committed)))
        for name in fresh:
            if name in committed and not filecmp.cmp(os.path.join(folder, name), os.path.join(arguments.output, name), shallow=False):
                failures.append("%s differs" % name)
    for failure in failures:
        print("check: %s" % failure)
    print("check %s: %d files compared" % ("FAIL" if failures else "PASS", len(fresh)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
