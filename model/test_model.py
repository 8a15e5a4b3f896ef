import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as cases
import solent_model as model

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def detect(users, reps=0, shift=9, eta=1000, noise=0, seed=0x05A, channel_seed=1):
    case = cases.Case("test")
    case.configure(0, seed, {0: (0b0001, reps, eta, shift)})
    occasion = cases.Occasion(0, 0, [0], 0, 1 << reps, seed, users)
    case.stream(cases.Channel(channel_seed, {0: noise}).beats([occasion], range(4 << reps)))
    return case.detector


def reported(detector, slot):
    return [fields for fields in map(model.decode_report, detector.reports)
            if fields["kind"] == 1 and fields["slot"] == slot]


def tuser(cell, antenna, tone, symbol, first=0):
    return cell << 12 | antenna << 11 | tone << 5 | first << 3 | symbol


class PairRecorder(model.Detector):
    def __init__(self):
        super().__init__()
        self.pairs = []

    def pair(self, cell, tone, symbol, first, samples):
        self.pairs.append((cell, tone, symbol, first, samples))


# HOP GENERATOR

def test_lfsr_first_steps():
    states = [1]
    for _ in range(10):
        states.append(model.lfsr_step(states[-1]))
    assert states == [0x001, 0x002, 0x004, 0x008, 0x010, 0x021, 0x042, 0x084, 0x108, 0x011, 0x023]


def test_lfsr_matches_shift_register():
    register = [1] * 9
    state = 0x1FF
    for _ in range(600):
        bit = register[8] ^ register[4]
        register = [bit] + register[:8]
        state = model.lfsr_step(state)
        assert state == sum(value << position for position, value in enumerate(register))


def test_lfsr_period_511():
    state = model.load_seed(0)
    assert state == 0x1FF
    seen = set()
    while state not in seen:
        seen.add(state)
        state = model.lfsr_step(state)
    assert state == 0x1FF
    assert len(seen) == 511
    assert 0 not in seen


def test_offset_of_repetition():
    assert model.repetition_offset(0x0AB, 0) == 0x0B
    assert model.repetition_offset(0x00D, 0) == 1
    assert model.repetition_offset(0, 0) == 3
    assert model.repetition_offset(0x1FF, 1) == model.hop_offset(0x1FE)


def test_hop_maps_are_permutations():
    for offset in range(12):
        for group in range(4):
            tones = [model.group_tone(preamble, offset, group) for preamble in range(12)]
            assert sorted(tones) == list(range(12))
            for preamble, index in enumerate(tones):
                first = model.first_tone(index, group)
                assert first == (preamble + offset) % 12
                assert (first - offset) % 12 == preamble


def test_hop_direction():
    for offset in range(12):
        for preamble in range(12):
            first = model.group_tone(preamble, offset, 0)
            for group in range(1, 4):
                rise = model.group_tone(preamble, offset, group) > model.group_tone(preamble, offset, group - 1)
                assert model.upward(first, group) == rise
                step = abs(model.group_tone(preamble, offset, group) - model.group_tone(preamble, offset, group - 1))
                assert step == (6 if group == 2 else 1)


# ARITHMETIC

def test_round_shift_ties_to_even():
    assert model.round_shift(3, 1) == 2
    assert model.round_shift(5, 1) == 2
    assert model.round_shift(-3, 1) == -2
    assert model.round_shift(-5, 1) == -2
    assert model.round_shift(6, 2) == 2
    assert model.round_shift(10, 2) == 2
    assert model.round_shift(-10, 2) == -2
    assert model.round_shift(7, 2) == 2
    assert model.round_shift(-7, 2) == -2
    assert model.round_shift(12345, 0) == 12345


def test_round_shift_matches_exact_rounding():
    rng = random.Random(3)
    for _ in range(20000):
        shift = rng.randrange(32)
        value = rng.randrange(-1 << 31, 1 << 31)
        assert model.round_shift(value, shift) == round(Fraction(value, 1 << shift))


def test_descramble_undoes_cover():
    for cover in range(4):
        sample = complex(123, -45) * 1j ** cover
        i, q = model.descramble((round(sample.real), round(sample.imag)), cover)
        assert (i, q) == (123, -45)


# METRIC

def test_twiddle_table():
    assert len(model.TWIDDLE) == 65
    assert model.TWIDDLE[0] == 0
    assert model.TWIDDLE[64] == 2047
    assert model.TWIDDLE[32] == 1447
    for m in range(65):
        exact = 2047 * math.sin(2 * math.pi * m / 256)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6


def test_quadrants():
    assert [model.sine(angle) for angle in (0, 64, 128, 192)] == [0, 2047, 0, -2047]
    assert [model.cosine(angle) for angle in (0, 64, 128, 192)] == [2047, 0, -2047, 0]
    for angle in range(256):
        assert abs(model.sine(angle) - 2047 * math.sin(2 * math.pi * angle / 256)) <= 0.5
        assert abs(model.cosine(angle) - 2047 * math.cos(2 * math.pi * angle / 256)) <= 0.5


def test_clean_peak_ratio():
    rng = random.Random(4)
    detector = detect({5: [cases.make_user(rng, 77, 300)]})
    frozen, power = detector.power_words[(0, 5)]
    (user,) = reported(detector, 5)
    assert not frozen
    assert user["k"] == 77
    assert user["metric"] / power == pytest.approx(0.75 * 2047, rel=2e-3)


# PEAK RULE

def shaped_metric(peaks):
    values = [0] * 256
    for centre, height in peaks:
        for k in range(256):
            values[k] = max(values[k], height - 100 * model.distance(k, centre))
    return values


def test_three_candidates():
    values = shaped_metric([(20, 5000), (60, 5100), (100, 6000)])
    assert model.candidates(values) == [100, 60, 20]
    assert model.pick_users(values) == [100, 20]


def test_eight_candidates_only():
    peaks = [(0, 9000)] + [(12 + 5 * index, 8000 - index) for index in range(7)] + [(128, 1000)]
    values = shaped_metric(peaks)
    assert len(model.candidates(values)) == 8
    assert model.pick_users(values) == [0]


def test_equal_maxima_order_by_k():
    values = shaped_metric([(200, 4000), (30, 4000), (140, 4000)])
    assert model.candidates(values) == [30, 140, 200]
    assert model.pick_users(values) == [30, 140]


def test_circular_neighbours():
    values = shaped_metric([(0, 3000), (128, 1000)])
    assert model.candidates(values)[0] == 0
    values = shaped_metric([(255, 3000), (128, 1000)])
    assert model.candidates(values)[0] == 255
    flat = [7] * 256
    assert model.candidates(flat) == []


def test_peak_case():
    case, occasion = cases.peak()
    found = cases.users_by_slot(case, 7, 1)
    assert [user["k"] for user in found[0]] == [100, 18]
    values = model.metric(case.detector.hop_words[(7, 0)])
    assert [k for k in model.candidates(values)[:4]] == [100, 59, 141, 18]


def test_ties_case():
    case = cases.ties()
    found = cases.users_by_slot(case, 10, 0)
    assert [user["k"] for user in found[24]] == [0, 128]
    assert [user["k"] for user in found[25]] == [20, 148]
    assert found[24][0]["metric"] == found[24][1]["metric"]
    assert found[25][0]["metric"] == found[25][1]["metric"]
    for slot in range(26, 26 + len(cases.NEAR_TIES)):
        values = model.metric(case.detector.hop_words[(10, slot)])
        second = found[slot][1]["k"]
        assert second % 3 == 1
        assert second - 2 in model.candidates(values)
        assert values[second - 2] < 0 <= values[second]


@pytest.mark.parametrize("slot, k0", [(1, 10), (2, 0), (3, 255)])
def test_wrapped_side_lobe_is_not_a_second_user(slot, k0):
    case, occasion = cases.peak()
    detector = case.detector
    eta = detector.jobs[0][3]
    power = detector.power_words[(7, slot)][1]
    values = model.metric(detector.hop_words[(7, slot)])
    assert [user["k"] for user in cases.users_by_slot(case, 7, 1)[slot]] == [k0]
    linear = [k for k in model.candidates(values)[1:] if abs(k - k0) >= model.SEPARATION]
    assert model.distance(linear[0], k0) < model.SEPARATION
    assert 2 * values[linear[0]] >= eta * power


# DETECTION

def test_k0_10_reports_10():
    rng = random.Random(5)
    detector = detect({3: [cases.make_user(rng, 10, 300)]})
    assert [user["k"] for user in reported(detector, 3)] == [10]


def test_sweep_one_report_each():
    case, occasions = cases.sweep()
    checked = 0
    for occasion in occasions:
        found = cases.users_by_slot(case, occasion.cell, 0)
        for slot, users in occasion.users.items():
            if len(users) == 1:
                assert [user["k"] for user in found.get(slot, [])] == [users[0].k0]
                checked += 1
    assert checked == 256


@pytest.mark.xfail(strict=True, reason="listed miss: two users 64 apart at 6 dB give one report midway, "
                                       "because their large-hop terms cancel")
def test_sweep_two_users_64_apart():
    case, occasions = cases.sweep()
    for occasion in occasions:
        found = cases.users_by_slot(case, occasion.cell, 0)
        for slot, users in occasion.users.items():
            if len(users) == 2:
                ks = [user["k"] for user in found.get(slot, [])]
                assert all(any(model.distance(k, user.k0) <= 2 for k in ks) for user in users)


@pytest.mark.xfail(strict=True, reason="listed miss: two equal users 64 apart cancel each other's large-hop "
                                       "term, so the metric peaks once, midway at k = 32")
def test_two_equal_users_64_apart():
    rng = random.Random(6)
    users = {4: [cases.make_user(rng, 0, 300), cases.make_user(rng, 64, 300)]}
    detector = detect(users, reps=2, shift=13, eta=0)
    ks = [user["k"] for user in reported(detector, 4)]
    assert any(model.distance(k, 0) <= 2 for k in ks)
    assert any(model.distance(k, 64) <= 2 for k in ks)


# ACCUMULATION

def test_hop_freeze_keeps_words():
    detector = model.Detector()
    occasion = model.OccasionSet()
    zero = (0, 0, 0, 0)
    detector.accumulate(0, 5, occasion, False, [(100, 0, None, None), (0, 0, None, None)])
    assert detector.hop_words[(0, 5)] == [0, 0, 0, 0]
    assert detector.power_words[(0, 5)] == [0, 10000]
    for repetition, group in ((0, 1), (0, 3), (1, 1)):
        occasion.repetition, occasion.group = repetition, group
        detector.accumulate(0, 5, occasion, False, [(100, 0, 100, 0), zero])
    assert detector.hop_words[(0, 5)] == [30000, 0, 0, 0]
    assert detector.power_words[(0, 5)] == [0, 40000]
    occasion.group = 3
    detector.accumulate(0, 5, occasion, False, [(100, 0, 100, 0), zero])
    assert detector.hop_words[(0, 5)] == [30000, 0, 0, 0]
    assert detector.power_words[(0, 5)] == [1, 40000]
    occasion.repetition, occasion.group = 2, 2
    detector.accumulate(0, 5, occasion, True, [(1, 0, 1, 0), zero])
    assert detector.power_words[(0, 5)] == [1, 40000]
    occasion.repetition, occasion.group = 0, 0
    detector.accumulate(0, 5, occasion, False, [(3, 4, None, None), zero])
    assert detector.power_words[(0, 5)] == [0, 25]


def test_power_freeze():
    detector = model.Detector()
    occasion = model.OccasionSet()
    big = (12288, 12288, 0, 0)
    detector.accumulate(0, 0, occasion, False, [big, big])
    energy = 4 * 12288 * 12288
    for group in (1, 2):
        occasion.group = group
        detector.accumulate(0, 0, occasion, False, [big, big])
    assert detector.power_words[(0, 0)] == [0, 3 * energy]
    occasion.group = 3
    detector.accumulate(0, 0, occasion, False, [big, big])
    assert 4 * energy >= 1 << 31
    assert detector.power_words[(0, 0)] == [1, 3 * energy]


def test_upward_hop_takes_conjugate():
    detector = model.Detector()
    occasion = model.OccasionSet()
    detector.accumulate(0, 0, occasion, False, [(0, 0, None, None)] * 2)
    occasion.group = 1
    detector.accumulate(0, 0, occasion, True, [(3, 4, 1, 2), (0, 0, 0, 0)])
    assert detector.hop_words[(0, 0)][:2] == [11, 2]
    occasion.group = 2
    detector.accumulate(0, 0, occasion, False, [(3, 4, 1, 2), (0, 0, 0, 0)])
    assert detector.hop_words[(0, 0)][2:] == [11, -2]


def test_scaling_case_freezes_one_strong_preamble():
    case = cases.scaling()
    long_level = cases.users_by_slot(case, 2, 2)
    assert [user["frozen"] for slot in sorted(long_level) for user in long_level[slot]] == [1, 0, 0, 0]
    assert [user["frozen"] for user in cases.users_by_slot(case, 3, 0)[4]] == [1]


class FrozenPowerBitLost(model.Detector):
    def accumulate(self, cell, slot, occasion, up, ends):
        super().accumulate(cell, slot, occasion, up, ends)
        power = self.power_words[(cell, slot)]
        if power[0]:
            power[1] &= ~(1 << 22)


def test_scaling_case_needs_frozen_power_bit_22():
    case = cases.scaling()
    frozen, power = case.detector.power_words[(4, 5)]
    assert frozen == 1
    assert power >> 22 & 1
    assert [(user["k"], user["frozen"]) for user in cases.users_by_slot(case, 4, 0)[5]] == [(0, 1)]

    # The drain check would stop the replay at the first differing count.
    words = [word for word in case.words if word >> 60 != model.DRAIN]
    assert model.run(words) == case.detector.reports
    lost = model.run(words, FrozenPowerBitLost())
    found = [(fields["slot"], fields["k"]) for fields in map(model.decode_report, lost)
             if fields["kind"] == 1 and fields["cell"] == 4]
    assert found == [(5, 0), (5, 84)]


# INGRESS

def test_range_error_keeps_held_beat():
    detector = PairRecorder()
    detector.beat(tuser(2, 0, 7, 1), 0x0005_0003)
    detector.beat(tuser(2, 1, 50, 1), 0)
    detector.beat(tuser(2, 1, 7, 6), 0)
    detector.beat(tuser(2, 1, 7, 1), 0xF001_FFFF)
    assert detector.status == 1
    assert detector.pairs == [(2, 7, 1, 0, ((3, 5), (-1, 1)))]


def test_order_errors():
    detector = PairRecorder()
    detector.beat(tuser(2, 1, 7, 1), 0)
    assert detector.status == 2
    detector.write(0x1F, 0x02)
    detector.beat(tuser(2, 0, 7, 1), 0)
    detector.beat(tuser(2, 0, 8, 1), 0)
    detector.beat(tuser(2, 1, 8, 1), 0)
    assert detector.status == 2
    assert [pair[1] for pair in detector.pairs] == [8]
    detector.beat(tuser(2, 0, 9, 1), 0)
    detector.beat(tuser(2, 1, 9, 1, first=1), 0)
    detector.beat(tuser(2, 1, 9, 1), 0)
    assert detector.held is None
    assert len(detector.pairs) == 1


def test_ignored_bits():
    detector = PairRecorder()
    detector.beat(tuser(1, 0, 4, 2) | 0x10, 0x0ABC_F123)
    detector.beat(tuser(1, 1, 4, 2), 0xFFFF_0FFF)
    assert detector.status == 0
    assert detector.pairs == [(1, 4, 2, 0, ((0x123, -0x544), (-1, -1)))]


# REGISTERS AND OCCASIONS

def test_register_fields():
    detector = model.Detector()
    for register, expected in ((0, 0xFF), (1, 0x01), (2, 0x7F), (3, 0xFF), (4, 0x0F), (5, 0x1F),
                               (13, 0x1F), (14, 0x00)):
        detector.write(0x30 | register, 0xFF)
        assert detector.read(0x30 | register) == expected
    assert detector.eta[3][0] == 0xFFF
    assert detector.seed[3] == 0x1FF
    assert detector.read(0x4F) == model.LANES
    assert detector.read(0x5F) == 0


def test_owner_rule():
    detector = model.Detector()
    detector.write(0x02, 0b0011)
    detector.write(0x06, 0b0110)
    assert detector.owner(0, 1, 0, 1) == 0
    assert detector.owner(0, 2, 0, 1) == 1
    assert detector.owner(0, 2, 0, 0) is None
    assert detector.owner(0, 3, 0, 1) is None
    detector.sets[0][1].running = True
    detector.sets[0][1].blocks = 0b0110
    assert detector.owner(0, 1, 3, 0) == 1


def test_occasion_ends_with_its_job():
    rng = random.Random(7)
    case = cases.Case("test")
    case.configure(0, 0x33, {0: (0b0001, 0, 2000, 9)})
    occasion = cases.Occasion(0, 0, [0], 0, 1, 0x33, {2: [cases.make_user(rng, 40, 300)]})
    channel = cases.Channel(1, {0: 0})
    case.stream(channel.beats([occasion], range(3)))
    assert case.detector.read(0x0E) == 1
    case.stream(channel.beats([occasion], [3]))
    assert len(case.detector.jobs) == 1
    assert case.detector.read(0x0E) == 0


def test_configuration_copied_at_occasion_start():
    case = cases.levels()
    jobs = [job for job in case.detector.jobs if job[0] == 9]
    assert jobs == [(9, 0, 0b0011, 1600), (9, 0, 0b0001, 2000)]
    levels = [job[1] for job in case.detector.jobs if job[0] == 5]
    assert levels == [0, 0, 1, 0, 2]


def test_restart_pair_is_combined():
    rng = random.Random(11)
    users = {slot: [cases.make_user(rng, rng.randrange(256), 300)] for slot in range(12)}
    earlier_users = {slot: [cases.make_user(rng, rng.randrange(256), 300)] for slot in range(12)}
    moved = {0: (0b0010, 0, 2000, 9), 2: (0b0001, 0, 2000, 9)}
    occasion = cases.Occasion(0, 2, [0], 0, 1, 0x33, users)

    clean = cases.Case("clean")
    clean.configure(0, 0x33, moved)
    clean.stream(cases.Channel(1, {0: 0}).beats([occasion], range(4)))

    # Level 0 is left running on block 0, then block 0 moves to level 2.
    restart = cases.Case("restart")
    restart.configure(0, 0x33, {0: (0b0001, 0, 2000, 9)})
    earlier = cases.Occasion(0, 0, [0], 0, 1, 0x33, earlier_users)
    restart.stream(cases.Channel(2, {0: 0}).beats([earlier], range(2)))
    restart.configure(0, 0x33, moved)
    restart.stream(cases.Channel(1, {0: 0}).beats([occasion], range(4)))

    assert len(clean.detector.reports) > 0
    assert restart.detector.reports == clean.detector.reports


def test_dropped_beats_leave_results():
    case = cases.errors()
    assert case.detector.status == 0
    assert len(case.detector.reports) == 7


class EtaBitLost(model.Detector):
    def __init__(self, bit):
        super().__init__()
        self.bit = bit

    def start(self, cell, level):
        super().start(cell, level)
        self.sets[cell][level].eta &= ~(1 << self.bit)


def last_jobs(reports):
    jobs = {}
    words = []
    for word in reports:
        words.append(word)
        fields = model.decode_report(word)
        if fields["kind"] == 2:
            jobs[(fields["cell"], fields["level"])] = words
            words = []
    return jobs


def test_random_case_needs_eta_bit_2_of_every_level():
    case = cases.random_case()
    assert all(eta >> 2 & 1 for _, _, _, eta in case.detector.jobs[-48:])

    # The drain check would stop the replay at the first differing count.
    words = [word for word in case.words if word >> 60 != model.DRAIN]
    kept = last_jobs(model.run(words))
    lost = last_jobs(model.run(words, EtaBitLost(2)))
    assert len(kept) == 48
    assert [key for key in kept if lost[key] == kept[key]] == []


# CASE FILES

@pytest.mark.parametrize("name", sorted(cases.BUILDERS))
def test_case_files(name):
    stimulus = model.read_hex(CASE_FOLDER / f"{name}.stim.hex")
    expected = model.read_hex(CASE_FOLDER / f"{name}.expect.hex")
    case = cases.BUILDERS[name]().finish()
    assert stimulus == case.words
    assert expected == [len(case.detector.reports)] + case.detector.reports
    assert model.run(stimulus) == expected[1:]
