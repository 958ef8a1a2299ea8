# =============================================================================
# arith.py  Bit-exact arithmetic of the precoder engine
# =============================================================================

import math

POWER_FLOOR = 256


def rhe_shift(value, shift):
    """Round value / 2**shift half to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


# Tables

def _rhe_real(value):
    nearest = math.floor(value + 0.5)
    if nearest - value == 0.5 and nearest & 1:
        nearest -= 1
    return nearest


AMP_TABLE = [_rhe_real(2048 * 2.0 ** (-exponent / 4)) for exponent in range(29)]
SINE_TABLE = [_rhe_real(2047 * math.sin(math.pi * index / 512)) for index in range(257)]


# Coefficient amplitude and phase

def amp_exponent(ref_code, diff_code):
    return (15 - ref_code) + 2 * (7 - diff_code)


def amplitude(ref_code, diff_code, nonzero):
    if not nonzero:
        return 0
    return AMP_TABLE[amp_exponent(ref_code, diff_code)]


def dft_angle(unit, basis_index, n3):
    phase_index = (unit * basis_index) % n3
    return (phase_index * 2048 + n3) // (2 * n3)


def sine(theta):
    quadrant = (theta >> 8) & 3
    offset = theta & 255
    if quadrant == 0:
        return SINE_TABLE[offset]
    if quadrant == 1:
        return SINE_TABLE[256 - offset]
    if quadrant == 2:
        return -SINE_TABLE[offset]
    return -SINE_TABLE[256 - offset]


def cosine(theta):
    return sine((theta + 256) & 1023)


# Frequency-basis expansion

def combine(terms):
    """terms: list of (amplitude, theta). Returns (yI, yQ)."""
    sum_i = sum(amp * cosine(theta) for amp, theta in terms)
    sum_q = sum(amp * sine(theta) for amp, theta in terms)
    return rhe_shift(sum_i, 10), rhe_shift(sum_q, 10)


# Normalization

def normalize(comb):
    """comb: list of (yI, yQ) per lane. Returns (coefs, floor_flag)."""
    power = sum(y_i * y_i + y_q * y_q for y_i, y_q in comb)
    assert power < (1 << 32)
    if power < POWER_FLOOR:
        return [(0, 0) for _ in comb], True
    half_shift = 0
    while power << (2 * (half_shift + 1)) < (1 << 32):
        half_shift += 1
    power_norm = power << (2 * half_shift)
    root = math.isqrt((1 << 62) // power_norm)
    recip = (root + 1) >> 1
    shift = 20 - half_shift
    coefs = [(rhe_shift(y_i * recip, shift), rhe_shift(y_q * recip, shift)) for y_i, y_q in comb]
    return coefs, False


# Weights

def weight(beams, coefs):
    """beams, coefs: lists of (I, Q) per lane. Returns (wI, wQ)."""
    sum_i = 0
    sum_q = 0
    for (b_i, b_q), (c_i, c_q) in zip(beams, coefs):
        sum_i += b_i * c_i - b_q * c_q
        sum_q += b_i * c_q + b_q * c_i
    return sat(rhe_shift(sum_i, 4), 16), sat(rhe_shift(sum_q, 4), 16)
