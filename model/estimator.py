"""Bit-exact model of the shared estimator: estimate(symbols, power, phase, uw_word, uw_shift) -> dict."""

import math

FFT_BITS = 7
FFT_MAX = (1 << (FFT_BITS - 1)) - 1
FFT_MIN = -(1 << (FFT_BITS - 1))

# Symbol angle: input bits dropped and steps of the folded CORDIC, steps in units of 2 pi / 16384
ANGLE_DROP = 1
ANGLE_STEPS = 7
ANGLE_TABLE = [int(round(math.atan(2.0 ** -i) * 16384 / (2 * math.pi)))
               for i in range(1, ANGLE_STEPS + 1)]

# Quarter waves, cos(2 pi i / 256) for i = 0..64
UNIT_COS = [int(round(FFT_MAX * math.cos(2 * math.pi * i / 256))) for i in range(65)]

# Correlator symbol (I, Q) in each 45-degree sector of the derotated angle
SECTOR_SYMBOLS = [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)]

# FFT twiddles W64^m = cos - j sin scaled by 32, and 1/sqrt(2) as 11/16
TWIDDLE_COS = [int(round(32 * math.cos(2 * math.pi * m / 64))) for m in range(64)]
TWIDDLE_SIN = [int(round(32 * math.sin(2 * math.pi * m / 64))) for m in range(64)]
HALF_ROOT = 11

# Phase CORDIC, steps in units of 2 pi / 4096
PHASE_STEPS = 10
PHASE_TABLE = [int(round(math.atan(2.0 ** -i) * 4096 / (2 * math.pi)))
               for i in range(PHASE_STEPS)]


def saturate(value, low, high):
    return max(low, min(high, value))


def reverse_bits(value, width):
    result = 0
    for b in range(width):
        if (value >> b) & 1:
            result |= 1 << (width - 1 - b)
    return result


def quarter_lookup(table, index):
    """(cos, sin) of 2 pi index / 256 from a quarter-wave table."""
    quadrant = (index >> 6) & 3
    part = index & 63
    if quadrant == 0:
        return table[part], table[64 - part]
    if quadrant == 1:
        return -table[64 - part], table[part]
    if quadrant == 2:
        return -table[part], -table[64 - part]
    return table[64 - part], -table[part]


# Fourth power

def folded_angle(i, q):
    """CORDIC angle of the symbol folded into the first octant, units of 2 pi / 16384."""
    x = max(abs(i), abs(q)) >> ANGLE_DROP
    y = min(abs(i), abs(q)) >> ANGLE_DROP
    angle = 0
    for step in range(1, ANGLE_STEPS + 1):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += ANGLE_TABLE[step - 1]
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= ANGLE_TABLE[step - 1]
    return angle


def fourth_angle(i, q):
    """Angle of (i + j q)^4 in units of 2 pi / 4096."""
    angle = folded_angle(i, q)
    same_sign = (i < 0) == (q < 0)
    swapped = abs(q) > abs(i)
    if same_sign != swapped:
        return angle & 4095
    return -angle & 4095


def symbol_angle(i, q):
    """Angle of the symbol itself in units of 2 pi / 4096, from the folded angle."""
    quarter = folded_angle(i, q) >> 2
    if abs(q) > abs(i):
        quarter = 1024 - quarter
    if i < 0:
        quarter = 2048 - quarter
    if q < 0:
        quarter = -quarter
    return quarter & 4095


def fourth_power(i, q):
    """Unit-magnitude fourth power of one symbol, FFT_BITS-bit components."""
    return quarter_lookup(UNIT_COS, ((fourth_angle(i, q) + 8) >> 4) & 255)


# FFT

def w8_rotate(re, im, power):
    """Multiply by W8^power = exp(-j pi power / 4)."""
    if power == 0:
        return re, im
    if power == 2:
        return saturate(im, FFT_MIN, FFT_MAX), saturate(-re, FFT_MIN, FFT_MAX)
    if power == 1:
        sum_re, sum_im = re + im, im - re
    else:
        sum_re, sum_im = im - re, -re - im
    out_re = (sum_re * HALF_ROOT) >> 4
    out_im = (sum_im * HALF_ROOT) >> 4
    return saturate(out_re, FFT_MIN, FFT_MAX), saturate(out_im, FFT_MIN, FFT_MAX)


def twiddle_rotate(re, im, m):
    c = TWIDDLE_COS[m]
    s = TWIDDLE_SIN[m]
    out_re = (re * c + im * s) >> 5
    out_im = (im * c - re * s) >> 5
    return saturate(out_re, FFT_MIN, FFT_MAX), saturate(out_im, FFT_MIN, FFT_MAX)


def fft64(values):
    """Scaled radix-2^3 decimation-in-frequency FFT as the pipeline computes it.

    values: 64 (re, im) pairs in time order. Returns 64 pairs in bin order,
    each about 1/64 of the exact DFT.
    """
    v = [tuple(x) for x in values]
    for stage in range(1, 7):
        span = 64 >> stage
        for p in range(64):
            if p & span:
                continue
            a_re, a_im = v[p]
            b_re, b_im = v[p + span]
            v[p] = ((a_re + b_re) >> 1, (a_im + b_im) >> 1)
            v[p + span] = ((a_re - b_re) >> 1, (a_im - b_im) >> 1)
        for q in range(64):
            re, im = v[q]
            if stage == 1 and q & 32:
                v[q] = w8_rotate(re, im, (q >> 3) & 3)
            elif stage == 2 and q & 16 and q & 8:
                v[q] = w8_rotate(re, im, 2)
            elif stage == 3:
                v[q] = twiddle_rotate(re, im, (q & 7) * reverse_bits((q >> 3) & 7, 3))
            elif stage == 4 and q & 4:
                v[q] = w8_rotate(re, im, q & 3)
            elif stage == 5 and q & 2 and q & 1:
                v[q] = w8_rotate(re, im, 2)
    bins = [None] * 64
    for q in range(64):
        bins[reverse_bits(q, 6)] = v[q]
    return bins


def fft_magnitude(re, im):
    """max(hi, 7/8 hi + lo/2), within 3% of |re + j im|."""
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return max(high, high - (high >> 3) + (low >> 1))


def interpolate(magnitudes):
    """Peak bin and interpolation, returns (offset, peak, side, step)."""
    peak = 0
    for k in range(64):
        if magnitudes[k] > magnitudes[peak]:
            peak = k
    left = magnitudes[(peak - 1) % 64]
    right = magnitudes[(peak + 1) % 64]
    if right >= left:
        side, near = 1, right
    else:
        side, near = -1, left
    total = magnitudes[peak] + near
    step = sum(1 for t in (1, 3, 5, 7) if 16 * near > t * total)
    offset = ((8 * peak + side * step + 256) % 512) - 256
    return offset, peak, side, step


# Derotation and unique word

def derotate(i, q, accumulator, uw_shift):
    """Correlator symbol: the sector of the derotated angle, or zero below 2^uw_shift."""
    if max(abs(i), abs(q)) < (1 << uw_shift):
        return 0, 0
    angle = (symbol_angle(i, q) - 2 * accumulator) & 4095
    return SECTOR_SYMBOLS[((angle + 256) >> 9) & 7]


def derotated_power(i, q, accumulator):
    """Unit fourth power of the symbol after derotation by the accumulated phase."""
    return quarter_lookup(UNIT_COS, ((fourth_angle(i, q) - 8 * accumulator + 8) >> 4) & 255)


def uw_signs(uw_word):
    """(I sign, Q sign) of the 32 UW symbols as +1/-1."""
    signs = []
    for m in range(32):
        signs.append((1 - 2 * ((uw_word >> (2 * m)) & 1),
                      1 - 2 * ((uw_word >> (2 * m + 1)) & 1)))
    return signs


def score_of(re, im):
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return high + (low >> 1)


def correlate(quantised, uw_word):
    """Best UW position, its score and the correlation there."""
    signs = uw_signs(uw_word)
    best = None
    for p in range(32):
        c_re = 0
        c_im = 0
        for m in range(32):
            q_i, q_q = quantised[p + m]
            u_i, u_q = signs[m]
            c_re += q_i * u_i + q_q * u_q
            c_im += q_q * u_i - q_i * u_q
        score = score_of(c_re, c_im)
        if best is None or score > best[1]:
            best = (p, score, c_re, c_im)
    return best


# Phase

def cordic_angle(x, y):
    """Angle of x + j y in units of 2 pi / 4096 (0..4095)."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 2048
    for step in range(PHASE_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += PHASE_TABLE[step]
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= PHASE_TABLE[step]
    return angle & 4095


def wrapped(angle):
    """Angle difference in units of 2 pi / 4096, as a signed value -2048..2047."""
    return ((angle + 2048) & 4095) - 2048


def carrier_phase(early, late, c_re, c_im, offset):
    """Offset correction and carrier phase at the window centre, from the two half sums."""
    early_angle = cordic_angle(early[0] << 1, early[1] << 1)
    late_angle = cordic_angle(late[0] << 1, late[1] << 1)
    drift = wrapped(late_angle - early_angle)
    correction = (drift + 128) >> 8
    power_angle = (early_angle + (drift >> 1)) & 4095
    fine = ((((power_angle - 2048) & 4095) + 32) >> 6) & 63
    uw_angle = ((cordic_angle(c_re << 6, c_im << 6) + 8) >> 4) & 255
    quadrant = ((uw_angle - fine + 32) & 255) >> 6
    centre = (offset * 63 + 8) >> 4
    cphase = (fine + 64 * quadrant + centre) & 255
    return dict(correction=correction, cphase=cphase, fine=fine, quadrant=quadrant,
                power_angle=power_angle, uw_angle=uw_angle, drift=drift)


# Whole burst

def as_pair(symbol):
    if isinstance(symbol, complex):
        return int(symbol.real), int(symbol.imag)
    return int(symbol[0]), int(symbol[1])


def estimate(symbols, power, phase, uw_word, uw_shift):
    """Record fields of one burst from its 64 window symbols, as the estimator computes them."""
    pairs = [as_pair(s) for s in symbols]
    if len(pairs) != 64:
        raise ValueError("the estimator takes exactly 64 symbols")
    for i, q in pairs:
        if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
            raise ValueError("symbol components are 12-bit signed")

    # stages 1 and 2: fourth power, FFT, peak interpolation
    bins = fft64([fourth_power(i, q) for i, q in pairs])
    magnitudes = [fft_magnitude(re, im) for re, im in bins]
    coarse, peak, side, step = interpolate(magnitudes)

    # stage 3: derotation, averaged fourth power in two halves, UW search
    halves = [[0, 0], [0, 0]]
    quantised = []
    for k, (i, q) in enumerate(pairs):
        accumulator = (coarse * k) & 2047
        re, im = derotated_power(i, q, accumulator)
        halves[k >> 5][0] += re
        halves[k >> 5][1] += im
        quantised.append(derotate(i, q, accumulator, uw_shift))
    position, score, c_re, c_im = correlate(quantised, uw_word)

    # phase and offset correction
    phase_fields = carrier_phase(halves[0], halves[1], c_re, c_im, coarse)
    offset = ((coarse + phase_fields["correction"] + 256) & 511) - 256

    result = dict(offset=offset, cphase=phase_fields["cphase"], uwpos=position, score=score,
                  tphase=phase & 3, power=power & 0xFFF,
                  coarse=coarse, peak=peak, side=side, step=step,
                  halves=(tuple(halves[0]), tuple(halves[1])), correlation=(c_re, c_im))
    result.update(phase_fields)
    return result
