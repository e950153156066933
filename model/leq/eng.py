"""Matrix engine: channel estimate from a pilot pair and its noise-loaded inverse."""

import math

from leq.fixed import round_shift, saturate, saturate_unsigned, to_signed, to_unsigned
from leq.pilots import pilot_signs

BINS = 64
WORD_BITS = 18
COEF_BITS = 16
HALF_BINS = (16, 48)

# PHASOR
CORDIC_STEPS = 16
CORDIC_ANGLE_BITS = 20
CORDIC_GAIN = round(65536 * math.prod(1 / math.sqrt(1 + 4.0 ** -i) for i in range(CORDIC_STEPS)))
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 2 ** CORDIC_ANGLE_BITS / (2 * math.pi))
                 for i in range(CORDIC_STEPS)]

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


def estimate_exponent(h, noise_load):
    """Normalizing exponent e of one bin, -1 to 8."""
    spread = 0
    for value in h:
        for part in value:
            spread |= part if part >= 0 else ~part
    return min(16 - spread.bit_length(), noise_exponent(noise_load))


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


def update_cycles(num_regs):
    """First pilot-RAM read to last coefficient write, inclusive."""
    slots = num_regs // 3
    gram_end = 2 * slots + max(2 * slots, slots + MUL_LATENCY)
    adjugate = gram_end + max(slots, RECIPROCAL_LATENCY)
    coefficients = adjugate + slots + max(slots, MUL_LATENCY - 1)
    group = coefficients + 8 * slots
    groups = -(-BINS // slots)
    last_slot = BINS - 1 - (groups - 1) * slots
    pass2_start = 5 * (BINS - 1) + 22
    last_issue = pass2_start + (groups - 1) * group + coefficients + 8 * last_slot + 7
    last_write = last_issue + MUL_LATENCY + 1
    return min(last_write + 1, 8191)


class Engine:
    def __init__(self):
        self.signs = pilot_signs()
        self.reset()

    def reset(self):
        self.estimate = [((0, 0),) * 4 for _ in range(BINS)]
        self.valid = False

    def update(self, pilot_a_x, pilot_a_y, pilot_b_x, pilot_b_y, phase_x, phase_y,
               noise_load, smooth_shift):
        rotation = (phasor(phase_x), phasor(phase_y))
        coefficients = []
        for index in range(BINS):
            sign_x = self.signs["x"][index]
            sign_y = self.signs["y"][index]

            # PASS 1
            fresh = (pilot_removal(pilot_a_x[index], pilot_b_x[index], sign_x, False),
                     pilot_removal(pilot_a_x[index], pilot_b_x[index], sign_y, True),
                     pilot_removal(pilot_a_y[index], pilot_b_y[index], sign_x, False),
                     pilot_removal(pilot_a_y[index], pilot_b_y[index], sign_y, True))
            rotated = tuple(narrow_pair(cmul(value, rotation[column & 1]), 16)
                            for column, value in enumerate(fresh))
            if self.valid:
                estimate = tuple(smooth(old, new, smooth_shift)
                                 for old, new in zip(self.estimate[index], rotated))
            else:
                estimate = rotated
            self.estimate[index] = estimate

        # PASS 2
        for index in range(BINS):
            h = self.estimate[index]
            exponent = estimate_exponent(h, noise_load)
            coefficients.append(invert(h, noise_load, exponent, index in HALF_BINS))
        self.valid = True
        return coefficients
