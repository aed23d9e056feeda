#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py  Self-test of the reference model
# ------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sic_model as model

ZERO = (0, 0)


def tap_set(**taps):
    """Responses with every tap zero except those given as constants."""
    responses = [[ZERO] * model.BINS for _ in range(model.TAPS)]
    for name, value in taps.items():
        responses[int(name[1:])] = [value] * model.BINS
    return responses


# ------------------------------------------------------------------
# Tables and CORDIC
# ------------------------------------------------------------------

def test_tables():
    assert model.TWIDDLE[0] == (32767, 0)
    assert model.TWIDDLE[32] == (0, -32767)
    assert model.TWIDDLE[64] == (-32767, 0)
    assert model.ATAN[0] == 8192
    assert len(model.THRESHOLD) == 127
    assert len(model.MAGNITUDE) == 128


def test_quantize_known_vectors():
    assert model.quantize((32767, 0)) == (0, 0)
    assert model.quantize((0, -32768)) == (0, 192)
    assert model.quantize((-32768, 0)) == (0, 128)
    assert model.quantize((0, 32767)) == (0, 64)
    assert model.quantize(ZERO) == (127, 0)
    assert model.quantize((16384, 0)) == (24, 0)


def test_rebuild_accuracy():
    worst = 0.0
    for a in range(128):
        magnitude = 32768.0 * 10.0 ** (-a / 80.0)
        for p in range(256):
            angle = 2.0 * math.pi * p / 256.0
            v = model.rebuild((a, p))
            error = math.hypot(v[0] - magnitude * math.cos(angle),
                               v[1] - magnitude * math.sin(angle))
            worst = max(worst, error)
    assert worst <= 12.0, worst


def test_quantize_inverts_rebuild():
    failures = [(a, p) for a in range(128) for p in range(256)
                if model.quantize(model.rebuild((a, p))) != (a, p)]
    assert not failures, failures[:8]


# ------------------------------------------------------------------
# Sample path
# ------------------------------------------------------------------

def test_canceller_saturates():
    line = [(32767, -32768)] + [ZERO] * 5
    coefs = [(511, 0)] + [ZERO] * 5
    assert model.cancel_sample((-32768, 32767), line, coefs) == (-32768, 32767)
    assert model.cancel_sample((100, -100), line, coefs) == (100 - 32703, -100 + 32704)


def test_tap_code_port():
    codes = [model.RESET_CODE] * 7 + [(0x55, 0xAA)]
    port = model.pack_tap_code_port(codes)
    assert port >> 105 == 0x55AA
    assert port & ((1 << 105) - 1) == sum(0x7F00 << (15 * t) for t in range(7))


def test_capture_window():
    count = 600
    rx = [(n, -n) for n in range(count)]
    tx = [(1000 + n, 0) for n in range(count)]
    rx_valid = [n % 3 != 1 for n in range(count * 2)]
    tx_valid = [n % 2 == 0 for n in range(count * 2)]
    rx_snapshot, tx_snapshot = model.capture_window(rx * 2, rx_valid, tx * 2, tx_valid, 1,
                                                    newest_tx=(7, 7))
    assert rx_snapshot[:3] == [(2, -2), (3, -3), (5, -5)]
    assert tx_snapshot[:3] == [(1002, 0), (1002, 0), (1004, 0)]
    assert len(rx_snapshot) == model.SNAPSHOT


# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

def test_dft_of_bin_aligned_tone():
    tone = []
    for n in range(model.SEGMENT):
        angle = 2.0 * math.pi * 9 * n / model.SEGMENT
        tone.append((round(16384 * math.cos(angle)), round(16384 * math.sin(angle))))
    spectrum = model.dft_segment(tone)
    assert abs(spectrum[9][0] - 16384) <= 1 and abs(spectrum[9][1]) <= 1, spectrum[9]
    assert all(value == ZERO for b, value in enumerate(spectrum) if b != 9)


def test_spectrum_saturation():
    corner = [(32767, 32767)] * model.SNAPSHOT
    _, power, saturated = model.accumulate_spectrum([(corner, corner)] * 16)
    assert saturated and power[0] == 2 ** 31 - 1

    tone = []
    for n in range(model.SNAPSHOT):
        angle = 2.0 * math.pi * 5 * n / model.SEGMENT
        tone.append((round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))
    _, power, saturated = model.accumulate_spectrum([(tone, tone)] * 16)
    assert not saturated and power[5] < 2 ** 31 - 1


# ------------------------------------------------------------------
# Normalization
# ------------------------------------------------------------------

def test_divider_edges():
    mask = model.bin_mask([0, 1, 2 ** 31 - 1], floor=0)
    assert mask == [True, False, False]
    assert model.divide((5, -5), 0, True) == ZERO
    assert model.divide((1000, -1000), 1000, False) == (32767, -32768)
    assert model.divide((-1, 1), 65536, False) == (0, 0)
    assert model.divide((-3, 3), 65536, False) == (-1, 1)
    assert model.bin_mask([2 ** 31 - 1], floor=2 ** 32 - 1) == [True]


def test_normalization_subtracts_record():
    responses = tap_set(h0=(32767, 0))
    record = [(0, 0)] + [model.RESET_CODE] * 7
    target, mask = model.normalize([(2 ** 19, 0)] * model.BINS, [2 ** 20] * model.BINS, 0,
                                   record, responses)
    assert not any(mask)
    assert target[0] == (16384 - 32766, -3), target[0]


# ------------------------------------------------------------------
# Iteration and sign
# ------------------------------------------------------------------

def test_canceller_sign():
    responses = tap_set(h8=(32767, 0))
    target = [(16384, 0)] * model.BINS
    weights, _ = model.solve_iterations([ZERO] * model.TAPS, target, [False] * model.BINS,
                                        responses, 4, 1, 14, 14)
    assert abs(weights[8][0] + 2 ** 22) <= 2 ** 10 and abs(weights[8][1]) <= 2 ** 10, weights[8]
    coefs = model.solution_coefs(weights)
    assert coefs[0] == (256, 0), coefs

    rng = random.Random(5)
    tx = [(2 * rng.randint(-8000, 8000), 2 * rng.randint(-8000, 8000)) for _ in range(64)]
    rx = [(i // 2, q // 2) for i, q in tx]
    valid = [True] * len(tx)
    output = model.cancel_stream(rx, valid, tx, valid, coefs)
    assert all(sample == ZERO for sample, _ in output)


def test_engine_sign_through_measurement():
    period = []
    for n in range(model.SEGMENT):
        total = complex(0, 0)
        for b in range(model.BINS):
            total += 90.0 * complex(math.cos(2.0 * math.pi * (b * n / 128.0 + b * b / 256.0)),
                                    math.sin(2.0 * math.pi * (b * n / 128.0 + b * b / 256.0)))
        period.append((2 * round(total.real / 2), 2 * round(total.imag / 2)))
    tx = period * 4
    rx = [(i // 2, q // 2) for i, q in tx]

    side = model.SampleSide()
    side.slot_sync()
    engine = model.Engine()
    engine.iterations = 4
    engine.hold_iterations = 1
    engine.shift_rf = 14
    engine.shift_dig = 14
    engine.auto_apply = True
    engine.load_responses(tap_set(h8=(32767, 0)))
    engine.apply(side)
    side.slot_sync()
    engine.measure([(rx, tx)], side)
    assert engine.measured and engine.error == 0
    engine.solve(side)
    coef = engine.sol_coef[0]
    assert coef[0] == 256 and abs(coef[1]) <= 1, engine.sol_coef
    assert side.slot_sync() and side.coefs == engine.sol_coef

    valid = [True] * len(tx)
    output = model.cancel_stream(rx, valid, tx, valid, side.coefs, delay_line=tx[-1:-7:-1])
    rx_power = sum(i * i + q * q for i, q in rx)
    out_power = sum(i * i + q * q for (i, q), _ in output)
    assert out_power * 10 ** 4 < rx_power, (out_power, rx_power)


def test_masked_bins_do_not_move_weights():
    rng = random.Random(3)
    responses = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
                  for _ in range(model.BINS)] for _ in range(model.TAPS)]
    target = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(model.BINS)]
    mask = [b >= 32 for b in range(model.BINS)]
    altered = [(32767, -32768) if masked else t for t, masked in zip(target, mask)]
    first, _ = model.solve_iterations([ZERO] * model.TAPS, target, mask, responses, 3, 1, 16, 16)
    second, _ = model.solve_iterations([ZERO] * model.TAPS, altered, mask, responses, 3, 1, 16, 16)
    assert first == second


def test_held_iterations_keep_rf_weights():
    rng = random.Random(4)
    responses = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
                  for _ in range(model.BINS)] for _ in range(model.TAPS)]
    target = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(model.BINS)]
    _, history = model.solve_iterations([ZERO] * model.TAPS, target, [False] * model.BINS,
                                        responses, 2, 3, 16, 16)
    for weights in history[2:]:
        assert weights[:8] == history[1][:8]
    assert history[4][8:] != history[1][8:]


def test_coefficient_rule():
    weights = [ZERO] * 8 + [(-2 ** 22, 2 ** 22), (-2 ** 23, 2 ** 23 - 1), (8193, 8192),
                            ZERO, ZERO, ZERO]
    coefs = model.solution_coefs(weights)
    assert coefs[:3] == [(256, -256), (511, -512), (-1, 0)], coefs


# ------------------------------------------------------------------
# Engine commands and case files
# ------------------------------------------------------------------

def test_second_solve_skips_normalization():
    rng = random.Random(6)
    engine = model.Engine()
    engine.load_responses([[(rng.randint(-9000, 9000), rng.randint(-9000, 9000))
                            for _ in range(model.BINS)] for _ in range(model.TAPS)])
    engine.cross_bank = [model.pack_cross_word((rng.randint(-2 ** 20, 2 ** 20), 0))
                         for _ in range(model.BINS)]
    engine.power_bank = [model.pack_power_word(2 ** 21)] * model.BINS
    engine.rec_code = [model.RESET_CODE] * 8
    engine.measured = True
    engine.iterations = 2
    engine.hold_iterations = 1
    side = model.SampleSide()
    engine.solve(side)
    target = list(engine.cross_bank)
    first = list(engine.weights)
    engine.solve(side)
    assert engine.normalized and engine.cross_bank == target
    expected, _ = model.solve_iterations(first, engine.target(), engine.mask,
                                         engine.responses(), 2, 1, 12, 12)
    assert engine.weights == expected


def test_cases_match_model():
    import filecmp
    import tempfile
    import gen_cases

    with tempfile.TemporaryDirectory() as scratch:
        for make_case in gen_cases.CASES:
            case = make_case()
            gen_cases.write_case(case, gen_cases.run_case(case), scratch)
            fresh = os.path.join(scratch, case["name"])
            committed = os.path.join(gen_cases.CASES_DIR, case["name"])
            names = sorted(os.listdir(fresh))
            assert sorted(os.listdir(committed)) == names, case["name"]
            _, mismatch, errors = filecmp.cmpfiles(fresh, committed, names, shallow=False)
            assert not mismatch and not errors, (case["name"], mismatch, errors)


# ------------------------------------------------------------------
# Runner without pytest
# ------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
