import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import palatka_model as model


@pytest.fixture(scope="module")
def code():
    return model.Code()


def test_payload_length():
    assert model.PAYLOAD_BITS == 1452
    assert model.PAYLOAD_WORDS == 23


def test_every_class_fills_its_width(code):
    for middle_class in range(4):
        assert model.middle_completions(0, middle_class) >= 1 << model.MIDDLE_WIDTH
        assert model.decode_walk(code.middle[4 * middle_class])["width"] == model.MIDDLE_WIDTH
    assert model.top_completions(0, 0) >= 1 << model.TOP_WIDTH
    assert model.decode_walk(code.top[0])["width"] == model.TOP_WIDTH


def test_bottom_table(code):
    valid = [model.decode_bottom(word) for word in code.bottom if word]
    assert len(valid) == 64
    assert sorted((e["type"], e["rank"]) for e in valid) == [(t, r) for t in range(4) for r in range(16)]
    assert model.decode_bottom(code.bottom[model.block_address((1, 1, 1, 1))]) == {
        "rank": 0, "width": 4, "type": 0, "valid": 1}
    assert code.bottom[model.block_address((7, 7, 7, 7))] == 0


def test_rank_round_trip(code):
    rng = random.Random(11)
    for _ in range(400):
        middle_class = rng.randrange(4)
        rank = rng.getrandbits(model.MIDDLE_WIDTH)
        types = model.unrank(code.middle, 0x3F, middle_class, rank)
        assert sum(1 for t in types if t == 3) == middle_class
        assert model.middle_walk(code, types) == (True, rank, model.MIDDLE_WIDTH, middle_class)

        rank = rng.getrandbits(model.TOP_WIDTH)
        middle_types = model.unrank(code.top, 0x1F, 0, rank)
        assert model.top_walk(code, middle_types) == (True, rank, model.TOP_WIDTH)


def test_rank_is_lexicographic(code):
    rng = random.Random(12)
    for _ in range(400):
        middle_class = rng.randrange(4)
        first, second = (model.unrank(code.middle, 0x3F, middle_class, rng.getrandbits(model.MIDDLE_WIDTH))
                         for _ in range(2))
        first_rank = model.middle_walk(code, first)[1]
        second_rank = model.middle_walk(code, second)[1]
        assert (first < second) == (first_rank < second_rank)


def test_frame_round_trip(code):
    rng = random.Random(13)
    for _ in range(200):
        payload = rng.getrandbits(model.PAYLOAD_BITS)
        words, bad, reasons = model.dematch(code, model.match(code, payload))
        assert not bad, reasons
        assert words == model.payload_words(payload, model.PAYLOAD_BITS)


def test_amplitude_distribution(code):
    exact = [float(p) for p in model.amplitude_distribution(code)]
    assert abs(sum(exact) - 1) < 1e-12
    rng = random.Random(15)
    counts = [0, 0, 0, 0]
    for _ in range(100):
        for amplitude in model.frame_amplitudes(model.match(code, rng.getrandbits(model.PAYLOAD_BITS))):
            counts[model.AMPLITUDES.index(amplitude)] += 1
    for p, count in zip(exact, counts):
        assert abs(count / sum(counts) - p) < 0.01


def test_bad_frames(code):
    beats = model.match(code, random.Random(14).getrandbits(model.PAYLOAD_BITS))
    addresses = model.addresses_from_frame(beats)
    addresses[100] = model.block_address((7, 7, 7, 7))
    words, bad, reasons = model.dematch(code, model.frame_from_addresses(addresses))
    assert bad
    assert len(words) == 23
    assert "block 100 not in the code" in reasons

    types = [3, 3, 3, 3] + [0] * 252
    words, bad, reasons = model.dematch(code, model.frame_from_types(code, types, [0] * 256))
    assert bad
    assert "sequence 0 has more than three type-3 blocks" in reasons


def test_payload_length_register(code):
    short = model.Code(code.bottom, code.middle, code.top, payload_bits=1451)
    words, bad, reasons = model.dematch(short, model.match(code, 0))
    assert bad
    assert len(words) == 23
    assert reasons == ["payload length 1452"]


def test_demap_by_hand():
    # Y polarization of symbol 0 (dimension 2) at y = 20 with g = 40 and
    # priors 0, 1000, 3000, 6000. The metrics of x = 7, 5, 3, 1 are 400,
    # -1000, -1400, -800 and of x = -1 .. -7 are 800, 3400, 7000, 11600.
    # L0 = 800 + 1400 = 2200, L1 = -1000 + 1400 = 400, L2 = -1400 + 800 = -600.
    # Shifted by 7 they are 17 (saturates to 15), 3 and -5 (floor of -4.69).
    prior_y = 0 | (1000 << 16) | (3000 << 32) | (6000 << 48)
    config = model.demap_config(7 | (33 << 8) | (40 << 16), 0x1234_5678_9ABC_DEF0, prior_y)
    llr_data = model.demap(20 << 16, config)
    assert [model.signed(llr_data >> (5 * i), 5) for i in (6, 7, 8)] == [15, 3, -5]


def test_demap_reset_extremes():
    config = model.demap_config(model.DEMAP_CFG_RESET, 0, 0)
    assert model.demap(0, config) == 0
    high = model.demap(beat_of(127), config)
    low = model.demap(beat_of(-128), config)
    assert [model.signed(high >> (5 * i), 5) for i in range(3)] == [15, -16, 15]
    assert [model.signed(low >> (5 * i), 5) for i in range(3)] == [-16, -16, 15]


def beat_of(sample):
    return gen_cases.beat_from_samples([sample] * 16)


def test_deinterleaver_rule():
    llrs = [sum((100 * n + k) << (60 * k) for k in range(4)) for n in range(20)]
    out = model.deinterleave(llrs, [1, 2, 3, 5])
    assert [valid for valid, _ in out] == [False] * 5 + [True] * 15
    for n in range(5, 20):
        word = out[n][1]
        fields = [(word >> (60 * k)) & ((1 << 60) - 1) for k in range(4)]
        assert fields == [100 * (n - d) + k for k, d in enumerate([1, 2, 3, 5])]
    assert model.delays(model.DELAY_RESET) == [1, 33, 65, 97]


def test_cases_are_current(tmp_path):
    gen_cases.generate(str(tmp_path))
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(n for n in os.listdir(cases) if n.endswith(".hex"))
    match, mismatch, errors = filecmp.cmpfiles(cases, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []


def test_error_counters_hold_at_all_ones():
    counters = model.EventCounters()
    for name in model.SATURATING_COUNTERS:
        assert counters.count(name, 0xFFFE) == 0xFFFE
        assert counters.count(name) == 0xFFFF
        assert counters.count(name, 5) == 0xFFFF
    counters.reset()
    assert all(value == 0 for value in counters.values.values())


def test_progress_counters_wrap():
    counters = model.EventCounters()
    for name in model.WRAPPING_COUNTERS:
        assert counters.count(name, 0xFFFF) == 0xFFFF
        assert counters.count(name) == 0
        assert counters.count(name, 3) == 3
