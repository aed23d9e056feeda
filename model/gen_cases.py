#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py  Test cases of the engine for the testbench
# ------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sic_model as model
from gen_tables import rh

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

FULL_SCALE = 32768.0
BINS = model.BINS


# ------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------

def signed_frequency(b):
    return b if b < BINS // 2 else b - BINS


def dbfs(samples):
    power = sum(i * i + q * q for i, q in samples) / len(samples)
    return 10.0 * math.log10(max(power, 1e-30) / FULL_SCALE ** 2)


def synthesize(spectrum):
    period = []
    for n in range(BINS):
        total = 0j
        for b, amplitude in spectrum.items():
            total += amplitude * cmath.exp(2j * math.pi * b * n / BINS)
        period.append(total)
    return period


def to_samples(values):
    return [(model.sat(rh(v.real), 16), model.sat(rh(v.imag), 16)) for v in values]


def multitone(rng, bins, level_dbfs):
    """Random-phase tones, redrawn until no component clips."""
    amplitude = FULL_SCALE * 10.0 ** (level_dbfs / 20.0) / math.sqrt(len(bins))
    while True:
        spectrum = {b: amplitude * cmath.exp(2j * math.pi * rng.random()) for b in bins}
        period = synthesize(spectrum)
        peak = max(max(abs(v.real), abs(v.imag)) for v in period)
        if peak < 32000.0:
            return spectrum, period


def noise(rng, count, level_dbfs):
    sigma = FULL_SCALE * 10.0 ** (level_dbfs / 20.0) / math.sqrt(2.0)
    return [complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for _ in range(count)]


# ------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------

def rf_responses(rng):
    responses = []
    for t in range(model.RF_TAPS):
        delay = 0.25 + 0.5 * t + rng.uniform(-0.1, 0.1)
        start_phase = 2.0 * math.pi * rng.random()
        ripple = [(rng.uniform(0.3, 1.0), 2.0 * math.pi * rng.random()) for _ in range(2)]
        ripple_sum = sum(weight for weight, _ in ripple)
        wobble = 2.0 * math.pi * rng.random()
        tap = []
        for b in range(BINS):
            f = signed_frequency(b)
            shape = sum(weight * math.cos(2.0 * math.pi * (k + 1) * f / BINS + phase)
                        for k, (weight, phase) in enumerate(ripple)) / ripple_sum
            magnitude = 0.3 + 0.2 * shape
            phase = start_phase - 2.0 * math.pi * f * delay / BINS \
                + 0.2 * math.sin(2.0 * math.pi * f / BINS + wobble)
            value = FULL_SCALE * magnitude * cmath.exp(1j * phase)
            tap.append((rh(value.real), rh(value.imag)))
        responses.append(tap)
    return responses


def digital_responses():
    responses = []
    for j in range(model.DIGITAL_TAPS):
        tap = []
        for b in range(BINS):
            value = 32767.0 * cmath.exp(-2j * math.pi * b * j / BINS)
            tap.append((rh(value.real), rh(value.imag)))
        responses.append(tap)
    return responses


def random_channel(rng):
    rf = [rng.uniform(0.3, 0.9) * cmath.exp(2j * math.pi * rng.random())
          for _ in range(model.RF_TAPS)]
    fir = [magnitude * cmath.exp(2j * math.pi * rng.random())
           for magnitude in (0.12, 0.06, 0.03, 0.015, 0.0, 0.0)]
    return rf, fir


def interference_gain(responses, rf, fir, b):
    gain = 0j
    for t in range(model.RF_TAPS):
        gain += rf[t] * complex(*responses[t][b]) / FULL_SCALE
    for j, coefficient in enumerate(fir):
        gain += coefficient * cmath.exp(-2j * math.pi * b * j / BINS)
    return gain


def channel_gain(responses, rf, fir, applied_codes, b):
    """Self-interference plus the response of the RF codes in force."""
    gain = interference_gain(responses, rf, fir, b)
    for t in range(model.RF_TAPS):
        v = complex(*model.rebuild(applied_codes[t])) / FULL_SCALE
        gain += v * complex(*responses[t][b]) / FULL_SCALE
    return gain


def channel_snapshot(rng, tx_bins, responses, rf, fir, applied_codes, tx_dbfs, noise_dbfs):
    tx_spectrum, tx_period = multitone(rng, tx_bins, tx_dbfs)
    rx_spectrum = {b: a * channel_gain(responses, rf, fir, applied_codes, b)
                   for b, a in tx_spectrum.items()}
    rx_period = synthesize(rx_spectrum)
    periods = model.SNAPSHOT // BINS
    rx = [value + extra for value, extra in
          zip(rx_period * periods, noise(rng, model.SNAPSHOT, noise_dbfs))]
    return to_samples(rx), to_samples(tx_period * periods)


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def base_config():
    return {
        "snapshots": 1,
        "floor": 0,
        "iterations": 8,
        "hold_iterations": 2,
        "shift_rf": 13,
        "shift_dig": 14,
        "cap_settle": 64,
        "solves": 1,
        "auto_apply": 1,
        "weights": [(0, 0)] * model.TAPS,
    }


def channel_case(name, seed, snapshots, tx_bins, config, start_weights=None):
    rng = random.Random(seed)
    responses = rf_responses(rng) + digital_responses()
    rf, fir = random_channel(rng)
    config = dict(base_config(), snapshots=snapshots, **config)
    if start_weights is not None:
        config["weights"] = start_weights(rf, fir)
    applied = model.solution_codes(config["weights"])
    data = []
    for _ in range(snapshots):
        rx, tx = channel_snapshot(rng, tx_bins, responses, rf, fir, applied,
                                     tx_dbfs=-6.0, noise_dbfs=-55.0)
        data.append((rx, tx))
    return {"name": name, "config": config, "responses": responses, "snapshots": data,
            "channel": (rf, fir, tx_bins, seed)}


def workload_case():
    return channel_case("workload", 1101, 2, range(BINS), {"floor": 100})


def subband_case():
    return channel_case("subband", 1102, 1, range(32), {"floor": 0})


def resolve_case():
    return channel_case("resolve", 1101, 1, range(BINS),
                        {"floor": 100, "iterations": 6, "hold_iterations": 3, "solves": 2})


def record_case():
    """Start near an earlier solution, as after a core reset and a reload."""
    rng = random.Random(1105)

    def start_weights(rf, fir):
        weights = []
        for value in rf + fir:
            error = rng.uniform(0.7, 0.9) * cmath.exp(1j * rng.uniform(-0.3, 0.3))
            weight = -value * error * 2 ** 23
            weights.append((rh(weight.real), rh(weight.imag)))
        return weights

    return channel_case("record", 1101, 1, range(BINS), {"floor": 100}, start_weights)


def tone_case(name, snapshots, sample):
    rng = random.Random(1103)
    responses = rf_responses(rng) + digital_responses()
    config = dict(base_config(), snapshots=snapshots, iterations=4, hold_iterations=1,
                  shift_rf=10, shift_dig=10)
    data = [([sample(n) for n in range(model.SNAPSHOT)],) * 2 for _ in range(snapshots)]
    return {"name": name, "config": config, "responses": responses, "snapshots": data,
            "channel": None}


def fullscale_case():
    def tone(n):
        value = 32767.0 * cmath.exp(2j * math.pi * 5 * n / BINS)
        return (rh(value.real), rh(value.imag))
    return tone_case("fullscale", 16, tone)


def saturate_case():
    return tone_case("saturate", 16, lambda n: (32767, 32767))


# ------------------------------------------------------------------
# Register-level run
# ------------------------------------------------------------------

def run_case(case):
    config = case["config"]
    side = model.SampleSide()
    side.slot_sync()

    engine = model.Engine()
    engine.snapshots = config["snapshots"]
    engine.floor = config["floor"]
    engine.iterations = config["iterations"]
    engine.hold_iterations = config["hold_iterations"]
    engine.auto_apply = bool(config["auto_apply"])
    engine.shift_rf = config["shift_rf"]
    engine.shift_dig = config["shift_dig"]
    engine.cap_settle = config["cap_settle"]
    engine.load_responses(case["responses"])
    for tap, weight in enumerate(config["weights"]):
        engine.write_weight(tap, weight)

    engine.apply(side)
    side.slot_sync()
    result = {"record": list(side.codes)}

    engine.measure(case["snapshots"], side)
    if not engine.measured or engine.rec_code != result["record"]:
        raise RuntimeError("%s: measurement failed" % case["name"])
    result["cross"] = list(engine.cross_bank)
    result["power"] = list(engine.power_bank)
    result["error"] = engine.error

    initial_weights = list(engine.weights)
    engine.solve(side)
    result["target"] = list(engine.cross_bank)
    result["mask"] = engine.mask_registers()
    result["weights"] = list(engine.weights)
    result["codes"] = list(engine.sol_code)
    result["coefs"] = list(engine.sol_coef)
    result["history"] = engine.history
    result["initial_weights"] = initial_weights

    if config["solves"] == 2:
        engine.solve(side)
        result["weights2"] = list(engine.weights)
        result["codes2"] = list(engine.sol_code)
        result["coefs2"] = list(engine.sol_coef)

    result["engine"] = engine
    return result


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def hex_word(value, digits):
    return "%0*X" % (digits, value & ((1 << (4 * digits)) - 1))


def write_hex(folder, case_name, file_name, values, digits):
    lines = ["// generated by model/gen_cases.py, case %s" % case_name]
    lines += [hex_word(value, digits) for value in values]
    with open(os.path.join(folder, file_name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def weight_words(weights):
    words = []
    for weight in weights:
        words += [model.pack_weight_register(weight[0]), model.pack_weight_register(weight[1])]
    return words


def write_case(case, result, cases_dir=CASES_DIR):
    name = case["name"]
    config = case["config"]
    folder = os.path.join(cases_dir, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))

    config_words = [
        config["snapshots"],
        config["floor"],
        config["iterations"],
        config["hold_iterations"],
        config["shift_rf"],
        config["shift_dig"],
        config["cap_settle"],
        config["solves"],
    ]
    config_words += weight_words(config["weights"])
    config_words += [config["auto_apply"], 0, 0, 0]
    write_hex(folder, name, "config.hex", config_words, 8)

    rx_words = [model.pack_sample(s) for rx, _ in case["snapshots"] for s in rx]
    tx_words = [model.pack_sample(s) for _, tx in case["snapshots"] for s in tx]
    write_hex(folder, name, "snap_rx.hex", rx_words, 8)
    write_hex(folder, name, "snap_tx.hex", tx_words, 8)

    engine = result["engine"]
    write_hex(folder, name, "resp.hex", [w for bank in engine.response_banks for w in bank], 16)

    write_hex(folder, name, "exp_record.hex", [model.pack_code(c) for c in result["record"]], 8)
    write_hex(folder, name, "exp_cross.hex", result["cross"], 16)
    write_hex(folder, name, "exp_power.hex", result["power"], 16)
    write_hex(folder, name, "exp_error.hex", [result["error"]], 8)
    write_hex(folder, name, "exp_target.hex", result["target"], 16)
    write_hex(folder, name, "exp_mask.hex", result["mask"], 8)
    write_hex(folder, name, "exp_weights.hex", weight_words(result["weights"]), 8)
    write_hex(folder, name, "exp_codes.hex", [model.pack_code(c) for c in result["codes"]], 8)
    write_hex(folder, name, "exp_coefs.hex",
              [model.pack_coef_register(c) for c in result["coefs"]], 8)
    if config["solves"] == 2:
        write_hex(folder, name, "exp2_weights.hex", weight_words(result["weights2"]), 8)
        write_hex(folder, name, "exp2_codes.hex",
                  [model.pack_code(c) for c in result["codes2"]], 8)
        write_hex(folder, name, "exp2_coefs.hex",
                  [model.pack_coef_register(c) for c in result["coefs2"]], 8)
    history = [w for weights in result["history"] for w in weight_words(weights)]
    write_hex(folder, name, "exp_iterations.hex", history, 8)


# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

def residual_db(errors, mask):
    kept = [e for e, masked in zip(errors, mask) if not masked]
    if not kept:
        return float("-inf")
    power = sum(i * i + q * q for i, q in kept) / len(kept)
    return 10.0 * math.log10(max(power, 1e-30) / FULL_SCALE ** 2)


def cancelled_dbfs(case, codes, coefs):
    """Output of the canceller on a fresh snapshot with the new codes in force."""
    rf, fir, tx_bins, seed = case["channel"]
    rng = random.Random(seed + 7)
    rx, tx = channel_snapshot(rng, tx_bins, case["responses"], rf, fir, codes,
                                 tx_dbfs=-6.0, noise_dbfs=-55.0)
    valid = [True] * len(rx)
    output = model.cancel_stream(rx, valid, tx, valid, coefs, delay_line=tx[-1:-7:-1])
    return dbfs(rx), dbfs([sample for sample, _ in output])


def target_error_db(case, target):
    """T(b) against the self-interference channel of the case."""
    rf, fir, tx_bins, _ = case["channel"]
    power = 0.0
    for b in tx_bins:
        channel = interference_gain(case["responses"], rf, fir, b)
        power += abs(complex(*target[b]) / FULL_SCALE - channel) ** 2
    return 10.0 * math.log10(power / len(tx_bins))


def masked_bins_inert(result):
    engine = result["engine"]
    target = engine.target()
    altered = [(12345, -12345) if masked else t for t, masked in zip(target, engine.mask)]
    weights, _ = model.solve_iterations(result["initial_weights"], altered, engine.mask,
                                        engine.responses(), engine.iterations,
                                        engine.hold_iterations, engine.shift_rf,
                                        engine.shift_dig)
    return weights == result["weights"]


def summarize(case, result):
    engine = result["engine"]
    target = engine.target()
    responses = engine.responses()
    rx_level = dbfs([s for rx, _ in case["snapshots"] for s in rx])
    tx_level = dbfs([s for _, tx in case["snapshots"] for s in tx])
    before = residual_db(model.residual_errors(result["initial_weights"], target,
                                               engine.mask, responses), engine.mask)
    after = residual_db(model.residual_errors(result["weights"], target,
                                              engine.mask, responses), engine.mask)
    masked = sum(engine.mask)
    saturated = "set" if result["error"] & model.ERROR_SPEC_SAT else "clear"

    print("%s" % case["name"])
    print("  TX %6.1f dBFS  RX %6.1f dBFS  snapshots %d  SPEC_SAT %s  masked bins %d"
          % (tx_level, rx_level, case["config"]["snapshots"], saturated, masked))
    print("  residual e(b) %6.1f dB before, %6.1f dB after the first solve" % (before, after))
    if case["config"]["solves"] == 2:
        again = residual_db(model.residual_errors(result["weights2"], target,
                                                  engine.mask, responses), engine.mask)
        print("  residual e(b) %6.1f dB after the second solve" % again)
    if after >= before:
        raise RuntimeError("%s: the solve does not reduce the residual" % case["name"])
    if masked:
        if not masked_bins_inert(result):
            raise RuntimeError("%s: masked bins move the weights" % case["name"])
        print("  weights unchanged when T(b) of the masked bins is altered")
    if case["channel"] is not None:
        print("  T(b) differs from the self-interference channel by %6.1f dB"
              % target_error_db(case, target))
        reset = [model.RESET_CODE] * model.RF_TAPS
        if result["record"] != reset:
            recorded = model.applied_response(result["record"], responses)
            assumed = model.applied_response(reset, responses)
            wrong = [(t[0] + model.rnd(r[0], 15) - model.rnd(a[0], 15),
                      t[1] + model.rnd(r[1], 15) - model.rnd(a[1], 15))
                     for t, r, a in zip(target, recorded, assumed)]
            print("  (by %6.1f dB had the reset codes been subtracted in place of the record)"
                  % target_error_db(case, wrong))
        rx_before, _ = cancelled_dbfs(case, result["record"], [(0, 0)] * 6)
        codes = result.get("codes2", result["codes"])
        coefs = result.get("coefs2", result["coefs"])
        _, out_after = cancelled_dbfs(case, codes, coefs)
        print("  RX %6.1f dBFS with the recorded codes, canceller output %6.1f dBFS"
              " with the solved codes and coefficients" % (rx_before, out_after))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

CASES = [workload_case, subband_case, fullscale_case, saturate_case, record_case, resolve_case]


def main():
    selected = sys.argv[1:]
    for make_case in CASES:
        case = make_case()
        if selected and case["name"] not in selected:
            continue
        result = run_case(case)
        write_case(case, result)
        summarize(case, result)


if __name__ == "__main__":
    main()
