import math
import sys

CELLS = 16
LEVELS = 3
TONES = 48
HYPOTHESES = 256
CANDIDATES = 8
SEPARATION = 48
LANES = 4


class ModelError(Exception):
    pass


# HOP GENERATOR

def load_seed(seed):
    return seed if seed else 0x1FF


def lfsr_step(state):
    bit = (state >> 8 ^ state >> 4) & 1
    return (state << 1 & 0x1FF) | bit


def hop_offset(state):
    low = state & 0xF
    return low if low < 12 else low - 12


def repetition_offset(seed, repetition):
    state = load_seed(seed)
    for _ in range(repetition):
        state = lfsr_step(state)
    return hop_offset(state)


def small_hop(index):
    return index ^ 1


def large_hop(index):
    return index + 6 if index < 6 else index - 6


def group_tone(preamble, offset, group):
    index = (preamble + offset) % 12
    if group >= 1:
        index = small_hop(index)
    if group >= 2:
        index = large_hop(index)
    if group == 3:
        index = small_hop(index)
    return index


def first_tone(index, group):
    if group == 1:
        return small_hop(index)
    if group == 2:
        return small_hop(large_hop(index))
    if group == 3:
        return small_hop(large_hop(small_hop(index)))
    return index


def upward(first_index, group):
    if group == 1:
        return first_index % 2 == 0
    if group == 2:
        return small_hop(first_index) < 6
    if group == 3:
        return large_hop(small_hop(first_index)) % 2 == 0
    return False


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def descramble(sample, cover):
    i, q = sample
    return [(i, q), (q, -i), (-i, -q), (-q, i)][cover]


# METRIC

TWIDDLE = [math.floor(2047 * math.sin(2 * math.pi * m / 256) + 0.5) for m in range(65)]


def sine(angle):
    quadrant = angle >> 6 & 3
    m = angle & 63
    if quadrant == 0:
        return TWIDDLE[m]
    if quadrant == 1:
        return TWIDDLE[64 - m]
    if quadrant == 2:
        return -TWIDDLE[m]
    return -TWIDDLE[64 - m]


def cosine(angle):
    return sine((angle + 64) % 256)


ROTATIONS = [(cosine(k), sine(k), cosine(6 * k % 256), sine(6 * k % 256)) for k in range(HYPOTHESES)]


def metric(hop):
    small_i, small_q, large_i, large_q = hop
    return [small_i * cos_small + small_q * sin_small + large_i * cos_large + large_q * sin_large
            for cos_small, sin_small, cos_large, sin_large in ROTATIONS]


# PEAK RULE

def distance(first, second):
    gap = abs(first - second)
    return min(gap, HYPOTHESES - gap)


def candidates(values):
    maxima = [k for k in range(HYPOTHESES)
              if values[k] > values[k - 1] and values[k] >= values[(k + 1) % HYPOTHESES]]
    return sorted(maxima, key=lambda k: (-values[k], k))[:CANDIDATES]


def pick_users(values):
    ranked = candidates(values)
    if not ranked:
        return []
    users = [ranked[0]]
    for k in ranked[1:]:
        if distance(k, users[0]) >= SEPARATION:
            users.append(k)
            break
    return users


# REPORT WORDS

def user_word(cell, level, slot, index, frozen, k, value):
    return (1 << 62 | cell << 58 | level << 56 | slot << 50 | index << 49 | frozen << 48
            | k << 40 | (value & 0x3FFFFFFF) << 10)


def end_word(cell, level, users):
    return 2 << 62 | cell << 58 | level << 56 | users << 49


def decode_report(word):
    kind = word >> 62
    fields = {"kind": kind, "cell": word >> 58 & 0xF, "level": word >> 56 & 3}
    if kind == 1:
        fields.update(slot=word >> 50 & 0x3F, user=word >> 49 & 1, frozen=word >> 48 & 1,
                      k=word >> 40 & 0xFF, metric=signed(word >> 10, 30))
    else:
        fields.update(users=word >> 49 & 0x7F)
    return fields


# OCCASION STATE

class OccasionSet:
    def __init__(self):
        self.running = False
        self.repetition = 0
        self.group = 0
        self.last_symbol = 0
        self.hop_state = 0
        self.blocks = 0
        self.repetitions = 1
        self.eta = 0
        self.shift = 0


class Detector:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.seed = [0] * CELLS
        self.level_control = [[0] * LEVELS for _ in range(CELLS)]
        self.eta = [[0] * LEVELS for _ in range(CELLS)]
        self.shift = [[0] * LEVELS for _ in range(CELLS)]
        self.status = 0
        self.held = None
        self.sets = [[OccasionSet() for _ in range(LEVELS)] for _ in range(CELLS)]
        self.group_sums = {}
        self.hop_words = {}
        self.power_words = {}
        self.reports = []
        self.jobs = []

    # REGISTERS

    def write(self, address, data):
        cell, register = address >> 4, address & 0xF
        if register == 15:
            if cell == 0 and data & 1:
                raise ModelError("BIST start is not modelled")
            if cell == 1:
                self.status &= ~data & 3
            return
        if register == 0:
            self.seed[cell] = self.seed[cell] & 0x100 | data
        elif register == 1:
            self.seed[cell] = (data & 1) << 8 | self.seed[cell] & 0xFF
        elif 2 <= register <= 13:
            level, field = divmod(register - 2, 4)
            if field == 0:
                self.level_control[cell][level] = data & 0x7F
            elif field == 1:
                self.eta[cell][level] = self.eta[cell][level] & 0xF00 | data
            elif field == 2:
                self.eta[cell][level] = (data & 0xF) << 8 | self.eta[cell][level] & 0xFF
            else:
                self.shift[cell][level] = data & 0x1F

    def read(self, address):
        cell, register = address >> 4, address & 0xF
        if register == 15:
            if cell == 1:
                return self.status
            if cell == 4:
                return self.lanes
            return 0
        if register == 0:
            return self.seed[cell] & 0xFF
        if register == 1:
            return self.seed[cell] >> 8
        if register == 14:
            return sum(self.sets[cell][level].running << level for level in range(LEVELS))
        level, field = divmod(register - 2, 4)
        if field == 0:
            return self.level_control[cell][level]
        if field == 1:
            return self.eta[cell][level] & 0xFF
        if field == 2:
            return self.eta[cell][level] >> 8
        return self.shift[cell][level]

    # INGRESS

    def beat(self, tuser, tdata):
        cell = tuser >> 12 & 0xF
        antenna = tuser >> 11 & 1
        tone = tuser >> 5 & 0x3F
        first = tuser >> 3 & 1
        symbol = tuser & 7
        if tone >= TONES or symbol >= 6:
            self.status |= 1
            return
        key = (cell, tone, symbol, first)
        sample = (signed(tdata, 12), signed(tdata >> 16, 12))
        if antenna == 0:
            if self.held is not None:
                self.status |= 2
            self.held = (key, sample)
            return
        held, self.held = self.held, None
        if held is None or held[0] != key:
            self.status |= 2
            return
        self.pair(cell, tone, symbol, first, (held[1], sample))

    # SCHEDULER

    def owner(self, cell, block, symbol, first):
        for level in range(LEVELS):
            occasion = self.sets[cell][level]
            if occasion.running and occasion.blocks >> block & 1:
                return level
        if first and symbol == 0:
            for level in range(LEVELS):
                if self.level_control[cell][level] >> block & 1:
                    return level
        return None

    def start(self, cell, level):
        occasion = self.sets[cell][level]
        control = self.level_control[cell][level]
        occasion.running = True
        occasion.repetition = 0
        occasion.group = 0
        occasion.hop_state = load_seed(self.seed[cell])
        occasion.blocks = control & 0xF
        occasion.repetitions = 1 << (control >> 4)
        occasion.eta = self.eta[cell][level]
        occasion.shift = self.shift[cell][level]

    def pair(self, cell, tone, symbol, first, samples):
        block = tone // 12
        level = self.owner(cell, block, symbol, first)
        if level is None:
            return
        occasion = self.sets[cell][level]
        starts = first and symbol == 0 and (not occasion.running or symbol != occasion.last_symbol)
        if starts:
            self.start(cell, level)
        elif occasion.running and symbol != occasion.last_symbol and symbol == 0 and occasion.last_symbol == 5:
            self.advance(occasion)
        occasion.last_symbol = symbol
        # The pair that starts an occasion goes on even when the new blocks leave its own block out.
        if occasion.running and (starts or occasion.blocks >> block & 1):
            self.combine(cell, level, occasion, tone, symbol, samples)

    def advance(self, occasion):
        if occasion.group < 3:
            occasion.group += 1
            return
        occasion.group = 0
        occasion.repetition += 1
        occasion.hop_state = lfsr_step(occasion.hop_state)
        # Only an occasion whose highest tone never came ends here, without a job.
        if occasion.repetition == occasion.repetitions:
            occasion.running = False

    # GROUP COMBINER

    def combine(self, cell, level, occasion, tone, symbol, samples):
        block, index = divmod(tone, 12)
        group = occasion.group
        first_index = first_tone(index, group)
        slot = 12 * block + (first_index - hop_offset(occasion.hop_state)) % 12
        cover = (cell + symbol) % 4
        ends = []
        for antenna in range(2):
            y_i, y_q = descramble(samples[antenna], cover)
            word = self.group_sums.setdefault((cell, antenna, slot), [None, None, None, None])
            if symbol == 0:
                word[0], word[1] = y_i, y_q
                continue
            if word[0] is None:
                raise ModelError(f"group sum of cell {cell} slot {slot} read before written")
            word[0] = signed(word[0] + y_i, 16)
            word[1] = signed(word[1] + y_q, 16)
            if symbol == 5:
                ends.append((word[0], word[1], word[2], word[3]))
                word[2], word[3] = word[0], word[1]
        if symbol == 5:
            self.accumulate(cell, slot, occasion, upward(first_index, group), ends)
            last_tone = 12 * occasion.blocks.bit_length() - 1
            if group == 3 and occasion.repetition == occasion.repetitions - 1 and tone == last_tone:
                self.search(cell, level, occasion.blocks, occasion.eta)
                occasion.running = False

    # PAIR PRODUCTS AND ACCUMULATION

    def accumulate(self, cell, slot, occasion, up, ends):
        group = occasion.group
        shift = occasion.shift
        term_i = term_q = energy = 0
        for g_i, g_q, h_i, h_q in ends:
            energy += round_shift(g_i * g_i + g_q * g_q, shift)
            if group == 0:
                continue
            if h_i is None:
                raise ModelError(f"previous group sum of cell {cell} slot {slot} never written")
            product_i = g_i * h_i + g_q * h_q
            product_q = g_q * h_i - g_i * h_q
            if up:
                product_q = -product_q
            term_i += round_shift(product_i, shift)
            term_q += round_shift(product_q, shift)
        key = (cell, slot)
        if occasion.repetition == 0 and group == 0:
            self.hop_words[key] = [0, 0, 0, 0]
            self.power_words[key] = [0, energy]
            return
        if key not in self.hop_words:
            raise ModelError(f"accumulator of cell {cell} slot {slot} never written")
        hop = self.hop_words[key]
        power = self.power_words[key]
        if power[0]:
            return
        candidate = list(hop)
        if group in (1, 3):
            candidate[0] += term_i
            candidate[1] += term_q
        elif group == 2:
            candidate[2] += term_i
            candidate[3] += term_q
        total = power[1] + energy
        if any(not -32768 <= value <= 32767 for value in candidate) or total >= 1 << 31:
            power[0] = 1
            return
        hop[:] = candidate
        power[1] = total

    # SEARCH

    def search(self, cell, level, blocks, eta):
        self.jobs.append((cell, level, blocks, eta))
        reported = 0
        for block in range(4):
            if not blocks >> block & 1:
                continue
            for preamble in range(12):
                slot = 12 * block + preamble
                if (cell, slot) not in self.hop_words:
                    raise ModelError(f"search of cell {cell} reads slot {slot} never written")
                frozen, power = self.power_words[(cell, slot)]
                values = metric(self.hop_words[(cell, slot)])
                for index, k in enumerate(pick_users(values)):
                    if 2 * values[k] >= eta * power:
                        self.reports.append(user_word(cell, level, slot, index, frozen, k, values[k]))
                        reported += 1
        self.reports.append(end_word(cell, level, reported))


# STIMULUS COMMANDS

BEAT, WRITE, READ, IDLE, MARK, DRAIN, END = 1, 2, 3, 4, 5, 6, 15


def run(words, detector=None):
    detector = detector or Detector()
    for word in words:
        kind = word >> 60
        if kind == BEAT:
            detector.beat(word >> 32 & 0xFFFF, word & 0xFFFFFFFF)
        elif kind == WRITE:
            detector.write(word >> 8 & 0xFF, word & 0xFF)
        elif kind == READ:
            value = detector.read(word >> 8 & 0xFF)
            if value != word & 0xFF:
                raise ModelError(f"read of 0x{word >> 8 & 0xFF:02x} gives 0x{value:02x}, "
                                 f"stimulus expects 0x{word & 0xFF:02x}")
        elif kind == DRAIN:
            if len(detector.reports) != word & 0xFFFFFFFF:
                raise ModelError(f"drain expects {word & 0xFFFFFFFF} words, model has {len(detector.reports)}")
        elif kind == END:
            break
    return detector.reports


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: solent_model.py CASE.stim.hex")
    reports = run(read_hex(arguments[0]))
    print(f"{len(reports):016x}")
    for word in reports:
        print(f"{word:016x}")


if __name__ == "__main__":
    main(sys.argv[1:])
