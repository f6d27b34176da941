import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pucch_model import (  # noqa: E402
    INVERSE, MAX21, Block, CellConfig, Descriptor, ProfileWord, Recipe, User, generate_samples, idft12,
    noise_estimate, process_entry, reindex, rotate, suppress,
)


def float_idft(y):
    return [sum(complex(*y[n]) * cmath.exp(2j * math.pi * n * k / 12) for n in range(12)) / 8 for k in range(12)]


def bypassed():
    config = CellConfig()
    config.bypass = 1
    return config


# IDFT
def test_idft_matches_floating_point():
    rng = random.Random(5)
    for _ in range(300):
        y = [(rng.randint(-40000, 40000), rng.randint(-40000, 40000)) for _ in range(12)]
        for exact, value in zip(float_idft(y), idft12(y)):
            assert abs(exact.real - value[0]) <= 1.5
            assert abs(exact.imag - value[1]) <= 1.5


def test_idft_saturates_to_18_bits():
    t = idft12([(120000, -120000)] * 12)
    assert t[0] == (131071, -131072)
    assert all(tap == (0, 0) for tap in t[1:])
    t = idft12([(65536, 65536)] * 12)
    assert t[0] == (98304, 98304)


def test_rotation_removes_base_sequence():
    rng = random.Random(2)
    for group in range(30):
        x = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(12)]
        phases = [cmath.exp(-1j * math.pi / 4 * p) for p in __import__("pucch_model").PHI[group]]
        for n, (value, phase) in enumerate(zip(rotate(x, group), phases)):
            exact = complex(*x[n]) * phase * math.sqrt(2)
            assert value == (round(exact.real), round(exact.imag))


# SHIFTS
def test_user_found_at_its_shift_for_every_n_cs():
    for n_cs in range(12):
        for shift in range(12):
            entries = generate_samples(1000 + 12 * n_cs + shift, (7 * n_cs + shift) % 30,
                                       [Recipe([User((shift + n_cs) % 12, 13)], noise_bits=5)], [])
            energies = [0] * 12
            increments = [0] * 12
            for samples in entries:
                entry_energies, entry_increments = process_entry(samples, (7 * n_cs + shift) % 30, n_cs, bypassed())
                energies = [a + b for a, b in zip(energies, entry_energies)]
                increments = [a + b for a, b in zip(increments, entry_increments)]
            assert max(range(12), key=lambda j: energies[j]) == shift
            assert max(range(12), key=lambda j: increments[j]) == shift


def test_reindexing_keeps_profile_taps_across_n_cs():
    taps = []
    for n_cs in (0, 5):
        entries = generate_samples(77, 3, [Recipe([User(n_cs, 13, leak=1)])], [])
        total = [0] * 12
        for samples in entries:
            total = [a + b for a, b in zip(total, process_entry(samples, 3, n_cs, bypassed())[1])]
        taps.append(total)
    assert taps[0][0] > 10 * max(taps[0][1:11])
    assert taps[0][11] > 4 * max(taps[0][1:11])
    for a, b in zip(*taps):
        assert abs(a - b) <= 0.02 * max(taps[0]) + 64


def test_reindex_is_cyclic_by_n_cs():
    t = [(k, -k) for k in range(12)]
    for n_cs in range(12):
        v = reindex(t, n_cs)
        assert all(v[j] == t[(12 - j - n_cs) % 12] for j in range(12))


# SUPPRESSION
def test_suppression_with_zero_coefficients_is_identity():
    entries = generate_samples(9, 4, [Recipe([User(3, 12), User(8, 11)], noise_bits=7)], [])
    config = CellConfig()
    for samples in entries[:8]:
        assert process_entry(samples, 4, 2, config) == process_entry(samples, 4, 2, bypassed())


def test_suppression_matches_complex_arithmetic():
    rng = random.Random(11)
    for _ in range(200):
        config = CellConfig()
        config.coef_a_words = [rng.randrange(1 << 32) & 0x0FFF0FFF for _ in range(12)]
        config.coef_b_words = [rng.randrange(1 << 32) & 0x0FFF0FFF for _ in range(12)]
        v = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(12)]
        w = suppress(v, config.coef_a, config.coef_b)
        for j in range(12):
            a = complex(*config.coef_a[j]) / 2048
            b = complex(*config.coef_b[j]) / 2048
            exact = complex(*v[j]) - a * complex(*v[j - 1]) - b * complex(*v[(j + 1) % 12])
            assert abs(exact.real - w[j][0]) <= 0.5 and abs(exact.imag - w[j][1]) <= 0.5


def test_energies_and_profile_increments_scale():
    rng = random.Random(3)
    for _ in range(100):
        samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(12)]
        n_cs = rng.randrange(12)
        energies, increments = process_entry(samples, 6, n_cs, bypassed())
        t = float_idft(rotate(samples, 6))
        for j in range(12):
            power = abs(t[(-j - n_cs) % 12]) ** 2
            assert abs(energies[j] - power / (1 << 14)) <= 1 + 0.0001 * power / (1 << 14)
            assert abs(increments[j] - power / (1 << 22)) <= 1


# SATURATION AND NOISE
def test_merged_sum_saturates():
    samples = [(32767, -32768)] * 12
    energies, _ = process_entry(samples, 0, 0, bypassed())
    assert energies[0] == MAX21 or 64 * max(energies) > MAX21
    block = Block()
    records, _ = block.submit_load(0, Descriptor(mask0=1), [samples] * 64)
    assert max(records[0]["energy"]) == MAX21


def test_profile_word_saturates_and_reports():
    word = ProfileWord()
    word.update(1, [MAX21 - 5] + [0] * 11)
    word.update(2, [10] + [0] * 11)
    assert word.complete(1) == {False}
    assert word.complete(2) == {True}
    assert word.definite()[0] == MAX21


def test_noise_estimate():
    assert INVERSE[1:] == tuple(round(65536 / n) for n in range(1, 13))
    window = [1000 * (j + 1) for j in range(12)]
    assert noise_estimate(window, 0xFFF, 4321) == 4321
    for unused in range(1, 13):
        mask = 0xFFF >> unused
        total = sum(window[j] for j in range(12) if not (mask >> j) & 1)
        assert abs(noise_estimate(window, mask, 0) - total / (8 * unused)) <= 1


# REGISTERS
def test_commit_waits_for_slot_start():
    block = Block()
    block.write(0x104, 0x200)
    block.write(0x010, 1)
    entries = [[(0, 0)] * 12] * 64
    _, flight = block.submit_load(0, Descriptor(cell=0, slot=1, mask0=1), entries)
    assert block.active[0].threshold == 0x200
    block.completed(flight)
    block.write(0x104, 0x300)
    block.write(0x010, 1)
    assert block.write(0x104, 0x400) is True
    _, flight = block.submit_load(1, Descriptor(cell=0, slot=1, symbol=1, first_symbol=1, last_symbol=1, mask0=1), entries)
    assert block.active[0].threshold == 0x200
    block.completed(flight)
    block.submit_load(2, Descriptor(cell=0, slot=2, mask0=1, slot_start=1), entries)
    assert block.active[0].threshold == 0x300


def test_invalid_descriptor_closes_occasion():
    block = Block()
    entries = [[(100, 0)] * 12] * 128
    records, _ = block.submit_load(0, Descriptor(first_rb=31, symbol=0, last_symbol=1), entries)
    assert not records and block.open[31]
    records, flight = block.submit_load(1, Descriptor(first_rb=31, two_rb=1, symbol=1, last_symbol=1), entries)
    assert not records and flight.sets == {0: "yes"} and not block.open[31]
    records, flight = block.submit_load(2, Descriptor(first_rb=31, symbol=1, last_symbol=1), entries)
    assert not records and flight.sets.get(1) == "yes"
