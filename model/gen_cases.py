import cmath
import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import solent_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

STATUS = 0x1F
RING_ACCESS_CYCLES = 60
COVERS = [1, 1j, -1, -1j]


def level_register(level, field):
    return 2 + 4 * level + field


def cell_state(cell):
    return cell << 4 | 14


# CHANNEL

class User:
    def __init__(self, k0, amplitude, gains, groups=range(4)):
        self.k0 = k0
        self.amplitude = amplitude
        self.gains = gains
        self.groups = groups


def make_user(rng, k0, amplitude):
    return User(k0, amplitude, [cmath.exp(2j * math.pi * rng.random()) for _ in range(2)])


def amplitude_for(noise, snr_db):
    return noise * 10 ** (snr_db / 20)


class Occasion:
    def __init__(self, cell, level, blocks, start, repetitions, seed, users=None):
        self.cell = cell
        self.level = level
        self.blocks = blocks
        self.start = start
        self.periods = 4 * repetitions
        self.seed = seed
        self.users = users or {}
        self.flagged = True

    def active(self, period):
        return self.start <= period < self.start + self.periods

    def tone_users(self, period):
        repetition, group = divmod(period - self.start, 4)
        offset = model.repetition_offset(self.seed, repetition)
        tones = {}
        for slot, users in self.users.items():
            block, preamble = divmod(slot, 12)
            tone = 12 * block + model.group_tone(preamble, offset, group)
            tones[tone] = [user for user in users if group in user.groups]
        return tones


def background(cell, blocks, start, periods):
    filler = Occasion(cell, None, blocks, start, 0, 0)
    filler.periods = periods
    filler.flagged = False
    return filler


def quantise(value):
    return max(-2048, min(2047, math.floor(value + 0.5)))


class Channel:
    def __init__(self, seed, noise):
        self.rng = random.Random(seed)
        self.noise = noise

    def sample(self, cell, tone, symbol, antenna, users):
        value = 0j
        for user in users:
            value += user.amplitude * user.gains[antenna] * cmath.exp(-2j * math.pi * tone * user.k0 / 256)
        value *= COVERS[(cell + symbol) % 4]
        sigma = self.noise.get(cell, 0) / math.sqrt(2)
        if sigma:
            value += complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
        return quantise(value.real), quantise(value.imag)

    def beats(self, occasions, periods, symbols=range(6)):
        for period in periods:
            plan = {}
            for occasion in occasions:
                if occasion.active(period):
                    first = int(occasion.flagged and period == occasion.start)
                    tones = occasion.tone_users(period)
                    for block in occasion.blocks:
                        for tone in range(12 * block, 12 * block + 12):
                            plan.setdefault(occasion.cell, []).append((tone, first, tones.get(tone, [])))
            for symbol in symbols:
                for cell in sorted(plan):
                    for tone, first, users in sorted(plan[cell], key=lambda entry: entry[0]):
                        for antenna in range(2):
                            i, q = self.sample(cell, tone, symbol, antenna, users)
                            tuser = cell << 12 | antenna << 11 | tone << 5 | first << 3 | symbol
                            yield tuser, (q & 0xFFF) << 16 | i & 0xFFF


# CASE WRITER

class Case:
    def __init__(self, name):
        self.name = name
        self.words = []
        self.detector = model.Detector()
        self.beats = 0
        self.cycles = 0

    def beat(self, tuser, tdata, idle=0):
        self.words.append(model.BEAT << 60 | idle << 48 | tuser << 32 | tdata)
        self.detector.beat(tuser, tdata)
        self.beats += 1
        self.cycles += idle + 1

    def stream(self, beats, gap=None, junk=None):
        for tuser, tdata in beats:
            if junk:
                tuser, tdata = junk(tuser, tdata)
            self.beat(tuser, tdata, gap() if gap else 0)

    def write(self, address, data):
        self.words.append(model.WRITE << 60 | address << 8 | data)
        self.detector.write(address, data)
        self.cycles += RING_ACCESS_CYCLES

    def read(self, address, expected=None):
        value = self.detector.read(address)
        if expected is not None and value != expected:
            raise model.ModelError(f"{self.name}: register 0x{address:02x} reads 0x{value:02x}, "
                                   f"the case expects 0x{expected:02x}")
        self.words.append(model.READ << 60 | address << 8 | value)
        self.cycles += RING_ACCESS_CYCLES

    def idle(self, cycles):
        self.words.append(model.IDLE << 60 | cycles)
        self.cycles += cycles

    def mark(self, marker):
        self.words.append(model.MARK << 60 | marker)

    def drain(self):
        self.words.append(model.DRAIN << 60 | len(self.detector.reports))

    def configure(self, cell, seed, levels):
        self.write(cell << 4 | 0, seed & 0xFF)
        self.write(cell << 4 | 1, seed >> 8)
        for level, (blocks, reps, eta, shift) in levels.items():
            self.write(cell << 4 | level_register(level, 0), reps << 4 | blocks)
            self.write(cell << 4 | level_register(level, 1), eta & 0xFF)
            self.write(cell << 4 | level_register(level, 2), eta >> 8)
            self.write(cell << 4 | level_register(level, 3), shift)

    def finish(self):
        self.drain()
        self.words.append(model.END << 60)
        return self

    def save(self):
        self.finish()
        if model.run(self.words) != self.detector.reports:
            raise model.ModelError(f"{self.name}: replay of the stimulus differs")
        CASES.mkdir(parents=True, exist_ok=True)
        with open(CASES / f"{self.name}.stim.hex", "w") as handle:
            handle.writelines(f"{word:016x}\n" for word in self.words)
        with open(CASES / f"{self.name}.expect.hex", "w") as handle:
            handle.write(f"{len(self.detector.reports):016x}\n")
            handle.writelines(f"{word:016x}\n" for word in self.detector.reports)
        preamble_cycles = math.ceil(model.HYPOTHESES / model.LANES)
        search = sum(bin(blocks).count("1") * 12 * preamble_cycles for _, _, blocks, _ in self.detector.jobs)
        print(f"{self.name:9} {len(self.words):6} commands {self.beats:6} beats "
              f"{len(self.detector.reports):5} reports {len(self.detector.jobs):3} jobs "
              f"{self.cycles:7} stimulus cycles {search:6} search cycles")


def users_by_slot(case, cell, level):
    found = {}
    for word in case.detector.reports:
        fields = model.decode_report(word)
        if fields["kind"] == 1 and fields["cell"] == cell and fields["level"] == level:
            found.setdefault(fields["slot"], []).append(fields)
    return found


# WORKLOAD

def workload():
    rng = random.Random(1)
    case = Case("workload")
    noise = 50
    seeds = [0, 0x1FF, 0x100] + [rng.randrange(1, 512) for _ in range(13)]
    # One repetition is enough here because the search time does not depend on REPS.
    for cell in range(16):
        case.configure(cell, seeds[cell], {2: (0xF, 0, 2400, 11)})

    def users():
        table = {}
        for slot in range(48):
            draw = rng.random()
            if draw < 0.65:
                table[slot] = [make_user(rng, rng.randrange(256), amplitude_for(noise, rng.uniform(-2, 16)))]
            elif draw < 0.75:
                first = rng.randrange(256)
                second = (first + rng.randrange(48, 209)) % 256
                table[slot] = [make_user(rng, k0, amplitude_for(noise, rng.uniform(4, 12))) for k0 in (first, second)]
        return table

    channel = Channel(11, {cell: noise for cell in range(16)})
    measured = [Occasion(cell, 2, range(4), 0, 1, seeds[cell], users()) for cell in range(16)]
    following = [Occasion(cell, 2, range(4), 4, 1, seeds[cell], users()) for cell in range(16)]
    case.stream(channel.beats(measured, range(4)))
    case.mark(1)
    case.stream(channel.beats(following, range(4, 8)))
    return case


# SWEEP

def sweep():
    rng = random.Random(2)
    case = Case("sweep")
    noise = 20
    cells = range(6)
    seeds = [rng.randrange(1, 512) for _ in cells]
    occasions = []
    for cell in cells:
        case.configure(cell, seeds[cell], {0: (0xF, 0, 1000, 9)})
        table = {}
        for slot in range(48):
            index = 48 * cell + slot
            if index < 256:
                table[slot] = [make_user(rng, index, amplitude_for(noise, 20))]
            else:
                first = rng.randrange(256)
                table[slot] = [make_user(rng, k0, amplitude_for(noise, 6)) for k0 in (first, (first + 64) % 256)]
        occasions.append(Occasion(cell, 0, range(4), 0, 1, seeds[cell], table))
    case.stream(Channel(12, {cell: noise for cell in cells}).beats(occasions, range(4)))
    return case, occasions


# PEAK

def peak():
    rng = random.Random(3)
    case = Case("peak")
    cell, noise, seed = 7, 4, 0x0A5
    case.configure(cell, seed, {1: (0x1, 2, 600, 13)})
    table = {
        0: [make_user(rng, 20, 250), make_user(rng, 60, 250), make_user(rng, 100, 500)],
        1: [make_user(rng, 10, 400)],
        2: [make_user(rng, 0, 400)],
        3: [make_user(rng, 255, 400)],
        4: [make_user(rng, 128, 400)],
        5: [make_user(rng, 245, 400)],
    }
    for slot in range(6, 12):
        table[slot] = [make_user(rng, rng.randrange(256), 300)]
    occasion = Occasion(cell, 1, [0], 0, 4, seed, table)
    case.stream(Channel(13, {cell: noise}).beats([occasion], range(16)))
    return case, occasion


# TIES

def split_sum(value):
    """Six samples of at most 2047 in magnitude that add up to value."""
    low, extra = divmod(value, 6)
    return [low + (index < extra) for index in range(6)]


def cover_back(part, cover):
    """The sample that descrambles to part under cover."""
    real, imaginary = part
    return [(real, imaginary), (-imaginary, real), (-real, -imaginary), (imaginary, -real)][cover]


def hop_word_beats(cell, block, seed, targets):
    """Beats of a one-repetition occasion whose preamble slots get the given hop words.

    Antenna 0 carries a unit group sum in group 1 and L in group 2, antenna 1 carries S in
    group 0 and a unit sum in group 1, so each pair product holds one of the two words and
    the others are zero. An upward hop takes the conjugate, which the sums undo here."""
    offset = model.repetition_offset(seed, 0)
    for group in range(4):
        sums = {}
        for preamble, (small, large) in targets.items():
            first_index = (preamble + offset) % 12
            tone = 12 * block + model.group_tone(preamble, offset, group)
            zero = 0j
            if group == 0:
                up = model.upward(first_index, 1)
                sums[tone] = (zero, small if up else small.conjugate())
            elif group == 1:
                sums[tone] = (1 + 0j, 1 + 0j)
            elif group == 2:
                up = model.upward(first_index, 2)
                sums[tone] = (large.conjugate() if up else large, zero)
            else:
                sums[tone] = (zero, zero)
        for symbol in range(6):
            cover = (cell + symbol) % 4
            for tone in range(12 * block, 12 * block + 12):
                for antenna in range(2):
                    total = sums.get(tone, (0j, 0j))[antenna]
                    part = (split_sum(int(total.real))[symbol], split_sum(int(total.imag))[symbol])
                    i, q = cover_back(part, cover)
                    tuser = cell << 12 | antenna << 11 | tone << 5 | int(group == 0) << 3 | symbol
                    yield tuser, (q & 0xFFF) << 16 | i & 0xFFF


# Hop words (SI, SQ, LI, LQ) whose metrics hold two local maxima two hypotheses apart at
# k = 3n - 1 and 3n + 1, the first below 0 and the second the best distant one at or above
# 0, so the peak stage meets them as a pair of items in one cycle.
NEAR_TIES = [(-5299, 6559, 1155, -848), (-321, -1191, -206, 2), (150, 2655, 149, 425),
             (8126, 3491, 970, 1137), (-567, -114, -90, 36)]


def ties():
    case = Case("ties")
    cell, block, seed = 10, 2, 0x16D
    case.configure(cell, seed, {0: (1 << block, 0, 0, 0)})
    large_angle = 2 * math.pi * 120 / 256
    words = [(0, 0, 9000, 0), (0, 0, round(9000 * math.cos(large_angle)), round(9000 * math.sin(large_angle)))]
    words += NEAR_TIES
    targets = {preamble: (complex(*word[:2]), complex(*word[2:])) for preamble, word in enumerate(words)}
    case.stream(hop_word_beats(cell, block, seed, targets))
    for preamble, word in enumerate(words):
        held = case.detector.hop_words[(cell, 12 * block + preamble)]
        if held != list(word):
            raise model.ModelError(f"ties: slot {12 * block + preamble} holds {held}, not {list(word)}")
    return case


# LEVELS

def levels():
    rng = random.Random(4)
    case = Case("levels")
    noise = 20
    seeds = {5: 0x13B, 9: 0x07E}
    case.configure(5, seeds[5], {0: (0b0001, 0, 2400, 9), 1: (0b0010, 2, 1600, 10), 2: (0b1100, 3, 1400, 11)})
    case.configure(9, seeds[9], {0: (0b0011, 2, 1600, 10)})

    def users(blocks, count):
        slots = rng.sample([12 * block + n for block in blocks for n in range(12)], count)
        return {slot: [make_user(rng, rng.randrange(256), amplitude_for(noise, rng.uniform(6, 18)))] for slot in slots}

    # cell 5: level 2 from period 0, level 1 from 3, level 0 at 4, 8 and 20
    # cell 9: level 0 from period 2, rewritten in its third repetition, again from 18
    occasions = [
        Occasion(5, 2, [2, 3], 0, 8, seeds[5], users([2, 3], 10)),
        background(5, [1], 0, 3),
        Occasion(5, 1, [1], 3, 4, seeds[5], users([1], 6)),
        background(5, [1], 19, 13),
        background(5, [0], 0, 4),
        Occasion(5, 0, [0], 4, 1, seeds[5], users([0], 5)),
        Occasion(5, 0, [0], 8, 1, seeds[5], users([0], 5)),
        background(5, [0], 12, 8),
        Occasion(5, 0, [0], 20, 1, seeds[5], users([0], 5)),
        background(5, [0], 24, 8),
        background(9, [0, 1], 0, 2),
        Occasion(9, 0, [0, 1], 2, 4, seeds[9], users([0, 1], 8)),
        Occasion(9, 0, [0, 1], 18, 2, seeds[9], users([0], 5)),
        background(9, [0, 1], 26, 6),
    ]
    channel = Channel(14, {5: noise, 9: noise})
    for period in range(32):
        if period == 11:
            case.stream(channel.beats(occasions, [period], range(3)))
            case.write(9 << 4 | level_register(0, 0), 1 << 4 | 0b0001)
            case.write(9 << 4 | level_register(0, 1), 2000 & 0xFF)
            case.write(9 << 4 | level_register(0, 2), 2000 >> 8)
            case.read(9 << 4 | level_register(0, 0), 0x11)
            case.stream(channel.beats(occasions, [period], range(3, 6)))
            continue
        case.stream(channel.beats(occasions, [period]))
        if period == 9:
            case.drain()
            case.idle(64)
            case.read(cell_state(5), 0b111)
            case.read(cell_state(9), 0b001)
    case.drain()
    case.idle(64)
    case.read(cell_state(5), 0b000)
    case.read(cell_state(9), 0b000)
    return case


# SCALING

def scaling():
    rng = random.Random(5)
    case = Case("scaling")
    noise = 15
    seed = 0x1C3
    case.configure(2, seed, {0: (0b0001, 1, 2200, 8), 1: (0b0010, 1, 2200, 14), 2: (0b0100, 3, 1800, 12)})
    weak = {slot: [make_user(rng, rng.randrange(256), 150)] for slot in (0, 3, 5, 7, 8, 11)}
    strong = {slot: [make_user(rng, rng.randrange(256), 1000)] for slot in (12, 14, 17, 18, 20, 23)}
    long_users = {24: [make_user(rng, 77, 1000)], 27: [make_user(rng, 140, 300)],
                  30: [make_user(rng, 200, 300)], 33: [make_user(rng, 33, 150)]}
    occasions = [
        Occasion(2, 0, [0], 0, 2, seed, weak),
        Occasion(2, 1, [1], 0, 2, seed, strong),
        Occasion(2, 2, [2], 0, 8, seed, long_users),
    ]

    # Cell 3 drives one power word past 2^31 while its hop words stay small. A strong user sends in
    # groups 0 and 2 only, and a weak user has opposite gains on the two antennas, so its products
    # with the strong user cancel in the antenna sum.
    cross = cmath.exp(1j * math.pi / 4)
    power_users = {4: [User(0, 1990 * math.sqrt(2), [cross, cross], groups=(0, 2)),
                       User(37, 1.5, [1, -1])]}
    case.configure(3, 0x055, {0: (0b0001, 1, 0, 0)})
    occasions.append(Occasion(3, 0, [0], 0, 2, 0x055, power_users))

    # Cell 4 freezes slot 5 on its small-hop field at group 3 with P = 6,053,322, which has bit 22
    # set, by the same cancelling pair of users. ETA = 12 reports the peak at k = 0 and rejects the
    # side lobe at k = 84, which would pass if P lost that bit.
    bit_users = {5: [User(0, 577 * math.sqrt(2), [cross, cross], groups=(0, 2)), User(0, 67, [1, -1])]}
    case.configure(4, 0x0C9, {0: (0b0001, 0, 12, 4)})
    occasions.append(Occasion(4, 0, [0], 0, 1, 0x0C9, bit_users))

    case.stream(Channel(15, {2: noise}).beats(occasions, range(32)))
    return case


# ERRORS

def errors():
    rng = random.Random(6)
    case = Case("errors")
    reference = Case("errors reference")
    cell, noise, seed = 4, 20, 0x0F0
    for target in (case, reference):
        target.configure(cell, seed, {1: (0b0100, 0, 2400, 9)})
    table = {slot: [make_user(rng, rng.randrange(256), amplitude_for(noise, rng.uniform(12, 20)))]
             for slot in (24, 26, 29, 31, 33, 35)}
    occasion = Occasion(cell, 1, [2], 0, 1, seed, table)
    clean = list(Channel(16, {cell: noise}).beats([occasion], range(4)))
    reference.stream(clean)

    half = len(clean) // 2
    for position, (tuser, tdata) in enumerate(clean):
        antenna = tuser >> 11 & 1
        draw = rng.random()
        if position < half:
            if draw < 0.02:
                case.beat(tuser & ~(0x3F << 5) | 50 << 5, rng.getrandbits(32))
            elif draw < 0.04:
                case.beat(tuser & ~7 | rng.choice((6, 7)), rng.getrandbits(32))
        elif antenna == 0 and draw < 0.02:
            case.beat(tuser & ~(0x3F << 5) | rng.randrange(48) << 5, rng.getrandbits(32))
        elif antenna == 0 and draw < 0.04:
            case.beat(rng.randrange(16) << 12 | 1 << 11 | rng.randrange(48) << 5 | rng.randrange(6), rng.getrandbits(32))
        elif antenna == 1 and draw < 0.06:
            case.beat(tuser | 0x3F << 5, rng.getrandbits(32))
        case.beat(tuser, tdata)
        if position == half - 1:
            case.idle(32)
            case.read(STATUS, 0x01)
    if case.detector.reports != reference.detector.reports:
        raise model.ModelError("errors: dropped beats change the reports")
    case.drain()
    case.idle(32)
    case.read(STATUS, 0x03)
    case.write(STATUS, 0x03)
    case.read(STATUS, 0x00)
    return case


# RANDOM

def block_candidates(detector, cell, block):
    """2 M and P of every user that the search of the block can report."""
    found = []
    for slot in range(12 * block, 12 * block + 12):
        power = detector.power_words[(cell, slot)][1]
        values = model.metric(detector.hop_words[(cell, slot)])
        found += [(2 * values[k], power) for k in model.pick_users(values) if values[k] > 0 and power > 0]
    return found


def reports_at(eta, found):
    return [twice_metric >= eta * power for twice_metric, power in found]


def sharp_eta(found, bit=2):
    """An ETA with the bit set, just above one user's 2 M / P, so that clearing the bit reports that user.

    Among these the one where inverting the most ETA bits changes a report is taken."""
    best = None
    for twice_metric, power in found:
        above = twice_metric // power + 1
        for eta in range(above, min(above + 4, 4096)):
            if not eta >> bit & 1:
                continue
            base = reports_at(eta, found)
            changed = sum(reports_at(eta ^ 1 << index, found) != base for index in range(12))
            if best is None or changed > best[0]:
                best = (changed, eta)
    if best is None:
        raise model.ModelError(f"no ETA with bit {bit} set lies within {1 << bit} above a user's 2 M / P")
    return best[1]


def random_case():
    rng = random.Random(7)
    case = Case("random")
    cells = sorted(rng.sample(range(16), 3))
    channel = Channel(17, {cell: rng.uniform(15, 40) for cell in cells})

    def junk(tuser, tdata):
        return tuser | rng.getrandbits(1) << 4, tdata | rng.getrandbits(4) << 12 | rng.getrandbits(4) << 28

    def gap():
        return rng.randrange(4)

    spare = next(cell for cell in range(16) if cell not in cells)
    for register, value, expected in ((1, 0xFF, 0x01), (2, 0xFF, 0x7F), (4, 0xFF, 0x0F), (5, 0xFF, 0x1F),
                                      (14, 0xFF, 0x00), (2, 0x00, 0x00)):
        case.write(spare << 4 | register, value)
        case.read(spare << 4 | register, expected)
    case.read(0x5F, 0x00)

    start = 0
    for span in (12, 8):
        occasions = []
        for cell in cells:
            seed = rng.choice((0, rng.randrange(1, 512)))
            blocks = rng.sample(range(4), 3)
            count = rng.randrange(1, 4)
            levels = {}
            for level in range(3):
                owned = 1 << blocks[level] if level < count else 0
                reps = rng.choice([reps for reps in range(3) if 4 << reps <= span])
                eta = rng.randrange(400) if rng.random() < 0.4 else rng.randrange(1200, 2800)
                levels[level] = (owned, reps, eta, rng.randrange(7, 12))
            case.configure(cell, seed, levels)
            for level in range(count):
                length = 4 << levels[level][1]
                period = start + rng.randrange(3)
                while period + length <= start + span:
                    table = {}
                    for preamble in rng.sample(range(12), rng.randrange(2, 9)):
                        count_users = 2 if rng.random() < 0.3 else 1
                        table[12 * blocks[level] + preamble] = [make_user(rng, rng.randrange(256), rng.uniform(40, 600))
                                                                for _ in range(count_users)]
                    occasions.append(Occasion(cell, level, [blocks[level]], period, length // 4, seed, table))
                    period += length
                    idle = min(rng.randrange(3), start + span - period)
                    if idle and rng.random() < 0.5:
                        occasions.append(background(cell, [blocks[level]], period, idle))
                    period += idle
            occasions.append(background(cell, blocks[:count], start + span, 1))
        case.stream(channel.beats(occasions, range(start, start + span)), gap=gap, junk=junk)
        case.stream(channel.beats(occasions, [start + span], range(1)), gap=gap, junk=junk)
        case.drain()
        case.idle(64)
        for cell in cells:
            case.read(cell_state(cell), 0)
        start += span + 1

    # every cell and level once, symbols 0 and 1 sent twice in group 2
    occasions = []
    seeds = {}
    shifts = {}
    for cell in range(16):
        seeds[cell] = rng.randrange(512)
        shifts[cell] = [rng.randrange(9, 12) for _ in range(3)]
        channel.noise.setdefault(cell, 20)
        for level in range(3):
            block = (level + cell) % 4
            table = {12 * block + preamble: [make_user(rng, rng.randrange(256), rng.uniform(100, 300))]
                     for preamble in rng.sample(range(12), 3)}
            occasions.append(Occasion(cell, level, [block], start, 1, seeds[cell], table))
    periods = []
    for period in range(start, start + 4):
        symbols = (0, 1, 0, 1, 2, 3, 4, 5) if period == start + 2 else range(6)
        periods.append(list(channel.beats(occasions, [period], symbols)))

    # ETA from a trial run of the same beats
    trial = Case("random trial")
    trial.detector = copy.deepcopy(case.detector)
    for cell in range(16):
        trial.configure(cell, seeds[cell], {level: (1 << (level + cell) % 4, 0, 0, shifts[cell][level])
                                            for level in range(3)})
    for beats in periods:
        trial.stream(beats)
    for cell in range(16):
        levels = {}
        for level in range(3):
            block = (level + cell) % 4
            eta = sharp_eta(block_candidates(trial.detector, cell, block))
            levels[level] = (1 << block, 0, eta, shifts[cell][level])
        case.configure(cell, seeds[cell], levels)

    for beats in periods:
        case.stream(beats, gap=gap, junk=junk)
    case.drain()
    case.idle(64)
    for cell in range(16):
        case.read(cell_state(cell), 0)
    return case


BUILDERS = {
    "workload": workload,
    "sweep": lambda: sweep()[0],
    "peak": lambda: peak()[0],
    "ties": ties,
    "levels": levels,
    "scaling": scaling,
    "errors": errors,
    "random": random_case,
}


def main():
    for builder in BUILDERS.values():
        builder().save()


if __name__ == "__main__":
    main()
