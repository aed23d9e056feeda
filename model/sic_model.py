# ------------------------------------------------------------------
# sic_model.py  Bit-exact model of the canceller engine
# ------------------------------------------------------------------

import gen_tables

TAPS = 14
RF_TAPS = 8
DIGITAL_TAPS = 6
BINS = 128
SEGMENT = 128
SNAPSHOT = 512
RESPONSE_BANKS = 7

WEIGHT_BITS = 24
COEF_BITS = 10
RESET_CODE = (127, 0)

# The design specification (section 4.3) scales c(b) and p(b) by 2^-6.
# At that scale no 16-bit input can saturate 64 segments (the largest
# sum is 2147418112), so the shift is 5 here, which keeps every input
# within full scale clear of saturation and lets 0x7FFF7FFF saturate.
SPECTRUM_SHIFT = 5

TWIDDLE = gen_tables.twiddle_values()
ATAN = gen_tables.cordic_atan_values()
THRESHOLD = gen_tables.attenuation_threshold_values()
MAGNITUDE = gen_tables.attenuation_magnitude_values()


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def saturates(value, bits):
    return sat(value, bits) != value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ------------------------------------------------------------------
# Word formats
# ------------------------------------------------------------------

def pack_sample(sample):
    return (unsigned(sample[0], 16) << 16) | unsigned(sample[1], 16)


def unpack_sample(word):
    return (signed(word >> 16, 16), signed(word, 16))


def pack_response_word(low, high):
    return (pack_sample(high) << 32) | pack_sample(low)


def unpack_response_word(word):
    return unpack_sample(word & 0xFFFFFFFF), unpack_sample(word >> 32)


def pack_cross_word(value):
    return (unsigned(value[0], 32) << 32) | unsigned(value[1], 32)


def unpack_cross_word(word):
    return (signed(word >> 32, 32), signed(word, 32))


def pack_power_word(value):
    return unsigned(value, 32)


def unpack_power_word(word):
    return signed(word, 32)


def pack_code(code):
    return (code[0] << 8) | code[1]


def pack_tap_code_port(codes):
    port = 0
    for tap, code in enumerate(codes):
        port |= pack_code(code) << (15 * tap)
    return port


def pack_coef_register(coef):
    return (unsigned(coef[0], 16) << 16) | unsigned(coef[1], 16)


def pack_weight_register(value):
    return unsigned(value, 32)


# ------------------------------------------------------------------
# Canceller
# ------------------------------------------------------------------

def cancel_sample(rx, delay_line, coefs):
    total = (0, 0)
    for coef, tx in zip(coefs, delay_line):
        product = cmul(coef, tx)
        total = (total[0] + product[0], total[1] + product[1])
    fir = csat(crnd(total, 9), 16)
    return csat((rx[0] - fir[0], rx[1] - fir[1]), 16)


def cancel_stream(rx_samples, rx_valid, tx_samples, tx_valid, coefs, delay_line=None):
    line = list(delay_line) if delay_line else [(0, 0)] * DIGITAL_TAPS
    output = []
    for rx, rx_ok, tx, tx_ok in zip(rx_samples, rx_valid, tx_samples, tx_valid):
        if tx_ok:
            line = [tx] + line[:-1]
        output.append((cancel_sample(rx, line, coefs), rx_ok))
    return output


# ------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------

def capture_window(rx_samples, rx_valid, tx_samples, tx_valid, start, newest_tx=(0, 0)):
    rx_snapshot = []
    tx_snapshot = []
    newest = newest_tx
    for cycle in range(start, len(rx_samples)):
        if tx_valid[cycle]:
            newest = tx_samples[cycle]
        if rx_valid[cycle]:
            rx_snapshot.append(rx_samples[cycle])
            tx_snapshot.append(newest)
            if len(rx_snapshot) == SNAPSHOT:
                return rx_snapshot, tx_snapshot
    raise ValueError("stream ends before 512 valid samples")


# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

TWIDDLE_ROWS = [[TWIDDLE[(b * n) % SEGMENT] for n in range(SEGMENT)] for b in range(BINS)]


def dft_segment(samples):
    spectrum = []
    for row in TWIDDLE_ROWS:
        total_i = 0
        total_q = 0
        for (xi, xq), (wi, wq) in zip(samples, row):
            total_i += xi * wi - xq * wq
            total_q += xi * wq + xq * wi
        spectrum.append((sat(rnd(total_i, 22), 16), sat(rnd(total_q, 22), 16)))
    return spectrum


def bin_contributions(rx_spectrum, tx_spectrum):
    cross = []
    power = []
    for y, x in zip(rx_spectrum, tx_spectrum):
        cross.append(crnd(cmul(y, conj(x)), SPECTRUM_SHIFT))
        power.append(rnd(x[0] * x[0] + x[1] * x[1], SPECTRUM_SHIFT))
    return cross, power


def accumulate_spectrum(snapshots):
    cross = None
    power = None
    saturated = False
    for rx_snapshot, tx_snapshot in snapshots:
        for segment in range(SNAPSHOT // SEGMENT):
            window = slice(segment * SEGMENT, (segment + 1) * SEGMENT)
            rx_spectrum = dft_segment(rx_snapshot[window])
            tx_spectrum = dft_segment(tx_snapshot[window])
            cross_part, power_part = bin_contributions(rx_spectrum, tx_spectrum)
            if cross is None:
                cross = cross_part
                power = power_part
                continue
            for b in range(BINS):
                new_cross = (cross[b][0] + cross_part[b][0], cross[b][1] + cross_part[b][1])
                new_power = power[b] + power_part[b]
                saturated |= saturates(new_cross[0], 32) or saturates(new_cross[1], 32)
                saturated |= saturates(new_power, 32)
                cross[b] = csat(new_cross, 32)
                power[b] = sat(new_power, 32)
    return cross, power, saturated


# ------------------------------------------------------------------
# CORDIC quantize and rebuild
# ------------------------------------------------------------------

def quantize(weight):
    if weight == (0, 0):
        return (127, 0)

    x = 4 * weight[0]
    y = 4 * weight[1]
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768

    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]

    phase = (((z % 65536) + 128) // 256) % 256
    attenuation = sum(1 for threshold in THRESHOLD if x < threshold)
    return (attenuation, phase)


def rebuild(code):
    attenuation, phase = code
    x = MAGNITUDE[attenuation]
    y = 0
    z = 256 * phase
    if 64 <= phase < 192:
        x = -x
        z -= 32768
    if z >= 32768:
        z -= 65536

    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

    return (sat(rnd(x, 2), 16), sat(rnd(y, 2), 16))


# ------------------------------------------------------------------
# Normalization
# ------------------------------------------------------------------

def bin_mask(power, floor):
    return [unsigned(p, 32) <= floor for p in power]


def divide(cross, power, masked):
    if masked:
        return (0, 0)
    return (sat(trunc_div(cross[0] << 15, power), 16),
            sat(trunc_div(cross[1] << 15, power), 16))


def applied_response(record_codes, responses):
    weights = [rebuild(code) for code in record_codes]
    result = []
    for b in range(BINS):
        total_i = 0
        total_q = 0
        for t in range(RF_TAPS):
            product = cmul(weights[t], responses[t][b])
            total_i += product[0]
            total_q += product[1]
        result.append((total_i, total_q))
    return result


def normalize(cross, power, floor, record_codes, responses):
    mask = bin_mask(power, floor)
    response = applied_response(record_codes, responses)
    target = []
    for b in range(BINS):
        q = divide(cross[b], power[b], mask[b])
        r = crnd(response[b], 15)
        target.append(csat((q[0] - r[0], q[1] - r[1]), 16))
    return target, mask


# ------------------------------------------------------------------
# Iteration
# ------------------------------------------------------------------

def forward_weights(weights):
    unquantized = [csat(crnd(w, 8), 16) for w in weights]
    codes = [quantize(u) for u in unquantized[:RF_TAPS]]
    forward = [rebuild(code) for code in codes] + unquantized[RF_TAPS:]
    return forward, codes


def bin_errors(forward, target, mask, responses):
    errors = []
    for b in range(BINS):
        if mask[b]:
            errors.append((0, 0))
            continue
        total_i = 0
        total_q = 0
        for k in range(TAPS):
            product = cmul(forward[k], responses[k][b])
            total_i += product[0]
            total_q += product[1]
        s = crnd((total_i, total_q), 15)
        errors.append(csat((target[b][0] + s[0], target[b][1] + s[1]), 16))
    return errors


def gradients(errors, responses):
    result = []
    for k in range(TAPS):
        total_i = 0
        total_q = 0
        for b in range(BINS):
            product = cmul(conj(responses[k][b]), errors[b])
            total_i += product[0]
            total_q += product[1]
        result.append((total_i, total_q))
    return result


def update_weights(weights, gradient, shift_rf, shift_dig, hold_rf):
    updated = []
    for k in range(TAPS):
        if k < RF_TAPS and hold_rf:
            updated.append(weights[k])
            continue
        shift = shift_rf if k < RF_TAPS else shift_dig
        step = crnd(gradient[k], shift)
        updated.append(csat((weights[k][0] - step[0], weights[k][1] - step[1]), WEIGHT_BITS))
    return updated


def iterate(weights, target, mask, responses, shift_rf, shift_dig, hold_rf):
    forward, _ = forward_weights(weights)
    errors = bin_errors(forward, target, mask, responses)
    gradient = gradients(errors, responses)
    return update_weights(weights, gradient, shift_rf, shift_dig, hold_rf), errors


def solve_iterations(weights, target, mask, responses, iterations, hold_iterations,
                     shift_rf, shift_dig):
    history = []
    for index in range(iterations + hold_iterations):
        weights, _ = iterate(weights, target, mask, responses, shift_rf, shift_dig,
                             hold_rf=index >= iterations)
        history.append(list(weights))
    return weights, history


def residual_errors(weights, target, mask, responses):
    forward, _ = forward_weights(weights)
    return bin_errors(forward, target, mask, responses)


# ------------------------------------------------------------------
# Codes and coefficients
# ------------------------------------------------------------------

def solution_codes(weights):
    _, codes = forward_weights(weights)
    return codes


def solution_coefs(weights):
    return [csat(crnd((-w[0], -w[1]), 14), COEF_BITS) for w in weights[RF_TAPS:]]


# ------------------------------------------------------------------
# Sample side
# ------------------------------------------------------------------

class SampleSide:
    def __init__(self):
        self.reset()

    def reset(self):
        self.codes = [RESET_CODE] * RF_TAPS
        self.coefs = [(0, 0)] * DIGITAL_TAPS
        self.pending = (list(self.codes), list(self.coefs))
        self.strobes = 0

    def send_update(self, codes, coefs):
        self.pending = (list(codes), list(coefs))

    def slot_sync(self):
        if self.pending is None:
            return False
        self.codes, self.coefs = self.pending
        self.pending = None
        self.strobes += 1
        return True

    def record(self):
        return list(self.codes), list(self.coefs)


# ------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------

ERROR_MEAS_FAIL = 2
ERROR_SPEC_SAT = 4


class Engine:
    def __init__(self):
        self.snapshots = 1
        self.cap_settle = 0x40
        self.iterations = 8
        self.hold_iterations = 2
        self.auto_apply = False
        self.shift_rf = 12
        self.shift_dig = 12
        self.floor = 0
        self.weights = [(0, 0)] * TAPS
        self.response_banks = [[0] * BINS for _ in range(RESPONSE_BANKS)]
        self.cross_bank = [0] * BINS
        self.power_bank = [0] * BINS
        self.mask = [False] * BINS
        self.sol_code = [RESET_CODE] * RF_TAPS
        self.sol_coef = [(0, 0)] * DIGITAL_TAPS
        self.rec_code = [(0, 0)] * RF_TAPS
        self.rec_coef = [(0, 0)] * DIGITAL_TAPS
        self.error = 0
        self.measured = False
        self.normalized = False
        self.iter_done = 0
        self.history = []

    # registers
    def load_responses(self, responses):
        for m in range(RESPONSE_BANKS):
            for b in range(BINS):
                self.response_banks[m][b] = pack_response_word(responses[2 * m][b],
                                                               responses[2 * m + 1][b])

    def responses(self):
        taps = [[None] * BINS for _ in range(TAPS)]
        for m in range(RESPONSE_BANKS):
            for b in range(BINS):
                low, high = unpack_response_word(self.response_banks[m][b])
                taps[2 * m][b] = low
                taps[2 * m + 1][b] = high
        return taps

    def write_weight(self, tap, value):
        self.weights[tap] = value

    def mask_registers(self):
        words = [0] * 4
        for b in range(BINS):
            if self.mask[b]:
                words[b // 32] |= 1 << (b % 32)
        return words

    # commands
    def apply(self, sample_side):
        self.sol_code = solution_codes(self.weights)
        self.sol_coef = solution_coefs(self.weights)
        sample_side.send_update(self.sol_code, self.sol_coef)

    def measure(self, snapshots, sample_side):
        self.measured = False
        self.normalized = False
        records = []
        captured = []
        for rx_snapshot, tx_snapshot in snapshots[:self.snapshots]:
            while sample_side.pending is not None:
                sample_side.slot_sync()
            records.append(sample_side.record())
            captured.append((rx_snapshot, tx_snapshot))

        cross, power, saturated = accumulate_spectrum(captured)
        self.cross_bank = [pack_cross_word(c) for c in cross]
        self.power_bank = [pack_power_word(p) for p in power]
        if saturated:
            self.error |= ERROR_SPEC_SAT

        if any(record[0] != records[0][0] for record in records):
            self.error |= ERROR_MEAS_FAIL
            return
        self.rec_code, self.rec_coef = records[0]
        self.measured = True

    def normalize(self):
        cross = [unpack_cross_word(word) for word in self.cross_bank]
        power = [unpack_power_word(word) for word in self.power_bank]
        target, self.mask = normalize(cross, power, self.floor, self.rec_code, self.responses())
        self.cross_bank = [pack_cross_word(t) for t in target]
        self.normalized = True

    def target(self):
        return [unpack_cross_word(word) for word in self.cross_bank]

    def solve(self, sample_side):
        if not self.measured:
            raise RuntimeError("SOLVE without a valid measurement")
        if not self.normalized:
            self.normalize()

        self.weights, self.history = solve_iterations(
            self.weights, self.target(), self.mask, self.responses(),
            self.iterations, self.hold_iterations, self.shift_rf, self.shift_dig)
        # held iterations counted in ITER_DONE
        self.iter_done = self.iterations + self.hold_iterations
        self.sol_code = solution_codes(self.weights)
        self.sol_coef = solution_coefs(self.weights)
        if self.auto_apply:
            sample_side.send_update(self.sol_code, self.sol_coef)
