"""Matrix engine: channel estimate from a pilot pair and its noise-loaded inverse."""

import math

from leq.fixed import round_shift, saturate, saturate_unsigned, to_signed, to_unsigned
from leq.pilots import pilot_signs

BINS = 64
WORD_BITS = 18
COEF_BITS = 16
HALF_BINS = (16, 48)
CARRIER_BINS = tuple(range(0, 17)) + tuple(range(48, 64))
ALIAS = 32                     # bin k and bin k ^ 32 meet at the symbol instants
ANGLE_BITS = 16
HALF_PAIR_SHIFT = 4            # windows a and b lie 32 of the period's 256 symbols apart

# PHASOR
CORDIC_STEPS = 16
CORDIC_ANGLE_BITS = 20
CORDIC_GAIN = round(65536 * math.prod(1 / math.sqrt(1 + 4.0 ** -i) for i in range(CORDIC_STEPS)))
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 2 ** CORDIC_ANGLE_BITS / (2 * math.pi))
                 for i in range(CORDIC_STEPS)]

# CORRELATION
CORRELATION_SHIFT = 16         # the rotation's shift
CORRELATION_GUARD = 2
REFERENCE_THRESHOLD = 1 << 10  # on the vectoring CORDIC's final x

# RECIPROCAL
SEED_BITS = 7
RECIPROCAL_SEEDS = []
for _index in range(1 << SEED_BITS):
    _middle = (1 << 17) + (_index << 10) + (1 << 9)
    RECIPROCAL_SEEDS.append(((1 << 28) + _middle) // (2 * _middle))


def phasor(phase):
    """exp(-j 2 pi phase / 65536) with 1.0 = 65536, as (re, im)."""
    angle = (-phase) & 0xFFFF
    quadrant = ((angle + (1 << 13)) >> 14) & 3
    z = to_signed(angle - (quadrant << 14), 16) << 4
    x = CORDIC_GAIN
    y = 0
    for i in range(CORDIC_STEPS):
        dx = round_shift(y, i)
        dy = round_shift(x, i)
        if z >= 0:
            x, y, z = x - dx, y + dy, z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + dx, y - dy, z + CORDIC_ANGLES[i]
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    return x, y


def angle(re, im):
    """(angle in 2^-16 turn, final x) of (re, im) from a 16-step vectoring CORDIC."""
    if re < 0:
        x, y, z = -re << CORRELATION_GUARD, -im << CORRELATION_GUARD, 1 << (CORDIC_ANGLE_BITS - 1)
    else:
        x, y, z = re << CORRELATION_GUARD, im << CORRELATION_GUARD, 0
    for i in range(CORDIC_STEPS):
        dx = round_shift(y, i)
        dy = round_shift(x, i)
        if y >= 0:
            x, y, z = x + dx, y - dy, z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - dx, y + dy, z - CORDIC_ANGLES[i]
    return to_unsigned(round_shift(z, CORDIC_ANGLE_BITS - ANGLE_BITS), ANGLE_BITS), x


def reciprocal(det):
    """(q, k) with 1/det close to q * 2^-(17 + k)."""
    det = max(det, 1)
    k = det.bit_length() - 1
    mantissa = saturate_unsigned(round_shift(det, k - 17), 18)
    seed = RECIPROCAL_SEEDS[(mantissa >> 10) & ((1 << SEED_BITS) - 1)]
    error = round_shift((1 << 27) - mantissa * seed, 9)
    q = (seed << 7) + round_shift(seed * error, 11)
    return min(q, (1 << 17) - 1), k


def noise_exponent(noise_load):
    return min(8, (25 - noise_load.bit_length()) >> 1)


def column_bound_exceeded(h, length, noise_load, exponent):
    """A column's power and the load may round to 2^17 or more in Gram units at this exponent."""
    load = (noise_load << (2 * exponent + 2)) >> 11      # n 2^(2e - 9), rounded down
    for column in ((h[0], h[2]), (h[1], h[3])):
        # each magnitude is below 2^length, or below 2^(length - 1) if that bit is clear
        total = 0
        for value in column:
            for part in value:
                magnitude = part if part >= 0 else ~part
                total += 4 if (magnitude >> (length - 1)) & 1 else 1
        if (total << 13) + load >= (1 << 17) - 1:
            return True
    return False


def estimate_exponent(h, noise_load):
    """Normalizing exponent e of one bin, -2 to 8."""
    spread = 0
    for value in h:
        for part in value:
            spread |= part if part >= 0 else ~part
    length = spread.bit_length()
    exponent = min(16 - length, noise_exponent(noise_load))

    # Only a bin whose largest part sets the exponent can reach the top of a Gram word.
    if exponent == 16 - length and column_bound_exceeded(h, length, noise_load, exponent):
        exponent -= 1
    return exponent


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def narrow_pair(value, shift, bits=WORD_BITS):
    return (saturate(round_shift(value[0], shift), bits),
            saturate(round_shift(value[1], shift), bits))


def pilot_removal(window_a, window_b, sign, difference):
    """(a + b) or (a - b) times the conjugate pilot sign, exact."""
    if difference:
        combined = (window_a[0] - window_b[0], window_a[1] - window_b[1])
    else:
        combined = (window_a[0] + window_b[0], window_a[1] + window_b[1])
    return cmul(combined, conj(sign))


def smooth(old, new, shift):
    return tuple(o + round_shift(n - o, shift) for o, n in zip(old, new))


def invert(h, noise_load, exponent, half):
    """Coefficients of one bin from h = (h11, h12, h21, h22)."""
    h11, h12, h21, h22 = h
    shift = 17 - 2 * exponent
    load = noise_load << 8

    # GRAM MATRIX
    g11 = narrow_pair((h11[0] ** 2 + h11[1] ** 2 + h21[0] ** 2 + h21[1] ** 2 + load, 0), shift)[0]
    g22 = narrow_pair((h12[0] ** 2 + h12[1] ** 2 + h22[0] ** 2 + h22[1] ** 2 + load, 0), shift)[0]
    p = cmul(h12, conj(h11))
    r = cmul(h22, conj(h21))
    g12 = narrow_pair((p[0] + r[0], p[1] + r[1]), shift)

    # DETERMINANT AND RECIPROCAL
    det = g11 * g22 - g12[0] ** 2 - g12[1] ** 2
    q, k = reciprocal(det)

    # SCALED ADJUGATE
    u11 = narrow_pair((g11 * q, 0), 17)[0]
    u22 = narrow_pair((g22 * q, 0), 17)[0]
    u12 = narrow_pair((g12[0] * q, g12[1] * q), 17)

    # COEFFICIENTS
    out_shift = max(0, k + shift - 24) + (1 if half else 0)

    def combine(first, second):
        return narrow_pair((first[0] + second[0], first[1] + second[1]), out_shift, COEF_BITS)

    minus_u12 = (-u12[0], -u12[1])
    minus_u21 = (-u12[0], u12[1])
    w11 = combine(cmul((u22, 0), conj(h11)), cmul(minus_u12, conj(h12)))
    w12 = combine(cmul((u22, 0), conj(h21)), cmul(minus_u12, conj(h22)))
    w21 = combine(cmul(minus_u21, conj(h11)), cmul((u11, 0), conj(h12)))
    w22 = combine(cmul(minus_u21, conj(h21)), cmul((u11, 0), conj(h22)))
    return w11 + w12 + w21 + w22


def pack_coefficients(values):
    word = 0
    for position, value in enumerate(values):
        word |= to_unsigned(value, COEF_BITS) << (COEF_BITS * position)
    return word


# ENGINE TIMING
MUL_LATENCY = 6                # issue to a readable product
RECIPROCAL_LATENCY = 11        # determinant issue to a readable reciprocal
START_TO_FIRST_READ = 2        # eng_start to the first pilot-RAM read
BIN_CYCLES = 5                 # passes 1a and 1b take one carrier bin every five cycles
ANGLE_START = BIN_CYCLES * (len(CARRIER_BINS) - 1) + 15
PHASOR_START = ANGLE_START + CORDIC_STEPS + 2
PASS1B_START = PHASOR_START + 35
PASS2_START = PASS1B_START + BIN_CYCLES * (len(CARRIER_BINS) - 1) + 25


def update_cycles(num_regs):
    """First pilot-RAM read to last coefficient write, inclusive."""
    slots = num_regs // 3
    gram_end = 2 * slots + max(2 * slots, slots + MUL_LATENCY)
    adjugate = gram_end + max(slots, RECIPROCAL_LATENCY)
    coefficients = adjugate + slots + max(slots, MUL_LATENCY - 1)
    group = coefficients + 8 * slots
    bins = len(CARRIER_BINS)
    groups = -(-bins // slots)
    last_slot = bins - 1 - (groups - 1) * slots
    last_issue = PASS2_START + (groups - 1) * group + coefficients + 8 * last_slot + 7
    last_copy = last_issue + MUL_LATENCY + 2
    return min(last_copy + 1, 8191)


class Handover:
    """What the demap loops restart from when the bank of an update becomes active."""

    def __init__(self, reference, frequency, frequency_valid):
        self.reference = reference
        self.frequency = frequency
        self.frequency_valid = frequency_valid


class Engine:
    def __init__(self):
        self.signs = pilot_signs()
        self.reset()

    def reset(self):
        self.estimate = [((0, 0),) * 4 for _ in range(BINS)]
        self.valid = False
        self.reference = 0
        self.frequency = 0
        self.frequency_known = False
        self.passed_before = False

    def removal(self, index, a_x, a_y, b_x, b_y):
        sign_x = self.signs["x"][index]
        sign_y = self.signs["y"][index]
        return (pilot_removal(a_x, b_x, sign_x, False),
                pilot_removal(a_x, b_x, sign_y, True),
                pilot_removal(a_y, b_y, sign_x, False),
                pilot_removal(a_y, b_y, sign_y, True))

    def correlate(self, pilot_a_x, pilot_a_y, pilot_b_x, pilot_b_y):
        """Sum over the carrier bins and the four entries of new times conjugate stored H."""
        total = [0, 0]
        for index in CARRIER_BINS:
            fresh = self.removal(index, pilot_a_x[index], pilot_a_y[index], pilot_b_x[index], pilot_b_y[index])
            for new, old in zip(fresh, self.estimate[index]):
                product = narrow_pair(cmul(new, conj(old)), CORRELATION_SHIFT)
                total[0] += product[0]
                total[1] += product[1]
        return total

    def update(self, pilot_a_x, pilot_a_y, pilot_b_x, pilot_b_y, chained, noise_load, smooth_shift):
        # PASS 1A: REFERENCE AND FREQUENCY
        first = not self.valid
        reference, magnitude = 0, 0
        if not first:
            reference, magnitude = angle(*self.correlate(pilot_a_x, pilot_a_y, pilot_b_x, pilot_b_y))

        # A weak correlation starts a new frame at this pair, as after a reset, so that a
        # lost input cannot leave a stored estimate too small to correlate with again.
        locked = magnitude >= REFERENCE_THRESHOLD
        if not locked:
            reference = 0
        loads = locked and chained
        if loads:
            self.frequency = to_signed(reference - self.reference, ANGLE_BITS)
        # A second failed check in a row (or the first update) finds an estimate without
        # signal, and the loops, which ran on empty symbols, restart from zero frequency.
        restart = not (locked or self.passed_before)
        handover = Handover(reference, self.frequency if loads else 0, loads or restart)
        self.passed_before = locked
        smoothed = locked and self.frequency_known
        self.frequency_known = self.frequency_known or loads
        self.reference = reference

        # WINDOW PHASORS
        half = round_shift(self.frequency, HALF_PAIR_SHIFT)
        rotation_a = phasor(to_unsigned(reference - half, ANGLE_BITS))
        rotation_b = phasor(to_unsigned(reference + half, ANGLE_BITS))

        # PASS 1B
        for index in CARRIER_BINS:
            a_x = narrow_pair(cmul(pilot_a_x[index], rotation_a), 16)
            a_y = narrow_pair(cmul(pilot_a_y[index], rotation_a), 16)
            b_x = narrow_pair(cmul(pilot_b_x[index], rotation_b), 16)
            b_y = narrow_pair(cmul(pilot_b_y[index], rotation_b), 16)
            fresh = self.removal(index, a_x, a_y, b_x, b_y)
            if smoothed:
                fresh = tuple(smooth(old, new, smooth_shift) for old, new in zip(self.estimate[index], fresh))
            self.estimate[index] = fresh
        self.valid = True

        # PASS 2
        coefficients = [None] * BINS
        for index in CARRIER_BINS:
            h = self.estimate[index]
            exponent = estimate_exponent(h, noise_load)
            coefficients[index] = invert(h, noise_load, exponent, index in HALF_BINS)
            if index ^ ALIAS not in CARRIER_BINS:
                coefficients[index ^ ALIAS] = coefficients[index]
        return coefficients, handover
