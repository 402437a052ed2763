# =============================================================================
# capoeira_cr_model.py  Bit-exact reference model of the estimator
# =============================================================================

import math
from dataclasses import dataclass, field

BINS = 1024
MAX_LENGTH = 1024
STAGES = 10
FREQUENCY_BITS = 20
PHASE_BITS = 16
NCO_BITS = 24
NCO_MASK = (1 << NCO_BITS) - 1
MAX_ITERATIONS = 15


def round_half_up(value):
    return math.floor(value + 0.5)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(address, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (address & 1)
        address >>= 1
    return result


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

COSINE_TABLE = [round_half_up(16384 * math.cos(2 * math.pi * k / BINS)) for k in range(256)]
SINE_TABLE   = [round_half_up(16384 * math.sin(2 * math.pi * k / BINS)) for k in range(256)]

ROTATION_ANGLES  = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24) for i in range(16)]
VECTORING_ANGLES = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(18)]

INVERSE_GAIN = 19898


def twiddle(k):
    if k < 256:
        return COSINE_TABLE[k], -SINE_TABLE[k]
    return -SINE_TABLE[k - 256], -COSINE_TABLE[k - 256]


TWIDDLES = [twiddle(k) for k in range(512)]
BIT_REVERSED = [bit_reverse(a) for a in range(BINS)]


# -----------------------------------------------------------------------------
# Product and spectrum load
# -----------------------------------------------------------------------------

def product(sample, symbol):
    si, sq = sample
    di, dq = symbol
    pi = (si * di + sq * dq + 16) >> 5
    pq = (sq * di - si * dq + 16) >> 5
    assert fits(pi, 16) and fits(pq, 16)
    return pi, pq


def load_offset(length):
    return (length - 1) >> 1


def load_spectrum(products, length):
    offset = load_offset(length)
    spectrum = [(0, 0)] * BINS
    for j in range(length):
        spectrum[(j - offset) % BINS] = products[j]
    return spectrum


def spectrum_bank(address):
    parity = bin(address).count("1") & 1
    return 2 * (address >> 9) + parity, (address >> 1) & 0xFF


# -----------------------------------------------------------------------------
# FFT with block floating point
# -----------------------------------------------------------------------------

def signal_range(words):
    largest = 0
    for i, q in words:
        largest = max(largest, abs(i), abs(q))
    if largest >= 16384:
        return 2
    if largest >= 8192:
        return 1
    return 0


def scale(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fft(spectrum):
    data = list(spectrum)
    shift = signal_range(data)
    exponent = 0

    for stage in range(STAGES):
        exponent += shift
        span = 512 >> stage
        for b in range(512):
            low = b & (span - 1)
            top = ((b >> (9 - stage)) << (10 - stage)) | low
            bottom = top + span
            wi, wq = TWIDDLES[low << stage]

            ai = scale(data[top][0], shift)
            aq = scale(data[top][1], shift)
            bi = scale(data[bottom][0], shift)
            bq = scale(data[bottom][1], shift)

            di = ai - bi
            dq = aq - bq
            data[top] = (ai + bi, aq + bq)
            data[bottom] = ((di * wi - dq * wq + 8192) >> 14, (di * wq + dq * wi + 8192) >> 14)
        shift = signal_range(data)

    for i, q in data:
        assert fits(i, 16) and fits(q, 16)
    return data, exponent


# -----------------------------------------------------------------------------
# Peak search and refinement
# -----------------------------------------------------------------------------

def power(word):
    return word[0] * word[0] + word[1] * word[1]


def peak_search(bins):
    best_power = 0
    best_address = 0
    for b in range(512):
        top_power = power(bins[2 * b])
        bottom_power = power(bins[2 * b + 1])
        if top_power >= bottom_power:
            candidate, candidate_power = 2 * b, top_power
        else:
            candidate, candidate_power = 2 * b + 1, bottom_power
        if candidate_power > best_power:
            best_power, best_address = candidate_power, candidate
    return BIT_REVERSED[best_address]


def window_cosine(length):
    half = length >> 1
    if half == 512:
        return -16384
    return TWIDDLES[half][0]


def refine(bins, peak, length):
    below = bins[BIT_REVERSED[(peak - 1) % BINS]]
    centre = bins[BIT_REVERSED[peak]]
    above = bins[BIT_REVERSED[(peak + 1) % BINS]]
    cosine = window_cosine(length)

    scaled_i = (cosine * centre[0] + 4096) >> 13
    scaled_q = (cosine * centre[1] + 4096) >> 13
    numerator_i = below[0] - above[0]
    numerator_q = below[1] - above[1]
    denominator_i = scaled_i - below[0] - above[0]
    denominator_q = scaled_q - below[1] - above[1]
    assert fits(scaled_i, 18) and fits(scaled_q, 18)
    assert fits(denominator_i, 19) and fits(denominator_q, 19)

    projection = numerator_i * denominator_i + numerator_q * denominator_q
    magnitude = denominator_i * denominator_i + denominator_q * denominator_q
    if magnitude == 0:
        delta = 0
    elif 2 * abs(projection) >= magnitude:
        delta = 512
    else:
        delta = abs(projection) * 1024 // magnitude
    if projection < 0:
        delta = -delta

    return (peak * 1024 + delta) % (1 << FREQUENCY_BITS)


# -----------------------------------------------------------------------------
# Rotation and NCO
# -----------------------------------------------------------------------------

def derotate(x, y, angle):
    psi = -angle & NCO_MASK
    quadrant = psi >> 22
    residue = psi & 0x3FFFFF
    if residue >= 1 << 21:
        quadrant = (quadrant + 1) & 3
        residue -= 1 << 22

    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x

    X = x << 2
    Y = y << 2
    z = residue
    for i, step in enumerate(ROTATION_ANGLES):
        if z >= 0:
            X, Y, z = X - (Y >> i), Y + (X >> i), z - step
        else:
            X, Y, z = X + (Y >> i), Y - (X >> i), z + step
        assert fits(X, 20) and fits(Y, 20)

    return (X * INVERSE_GAIN + 65536) >> 17, (Y * INVERSE_GAIN + 65536) >> 17


def frequency_step(frequency):
    return (frequency << 4) & NCO_MASK


def nco_angle(n, frequency, offset):
    return (n * frequency_step(frequency) + offset) & NCO_MASK


# -----------------------------------------------------------------------------
# Phase estimate
# -----------------------------------------------------------------------------

def vector_angle(sum_x, sum_y):
    if sum_x == 0 and sum_y == 0:
        return 0

    if sum_x < 0:
        X, Y, z = -sum_x, -sum_y, 1 << 19
    else:
        X, Y, z = sum_x, sum_y, 0
    for i, step in enumerate(VECTORING_ANGLES):
        if Y >= 0:
            X, Y, z = X + (Y >> i), Y - (X >> i), z + step
        else:
            X, Y, z = X - (Y >> i), Y + (X >> i), z - step
        assert fits(X, 30) and fits(Y, 30)

    return (((z % (1 << 20)) + 8) >> 4) % (1 << PHASE_BITS)


def estimate_phase(products, frequency):
    sum_x = 0
    sum_y = 0
    for n, (pi, pq) in enumerate(products):
        x, y = derotate(pi, pq, nco_angle(n, frequency, 0))
        sum_x += x
        sum_y += y
    assert fits(sum_x, 28) and fits(sum_y, 28)
    return vector_angle(sum_x, sum_y)


# -----------------------------------------------------------------------------
# Corrected output
# -----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def correct(samples, frequency, phase):
    outputs = []
    for n, (si, sq) in enumerate(samples):
        vx, vy = derotate(si << 4, sq << 4, nco_angle(n, frequency, phase << 8))
        outputs.append((clamp((vx + 8) >> 4, -2048, 2047), clamp((vy + 8) >> 4, -2048, 2047)))
    return outputs


# -----------------------------------------------------------------------------
# One iteration
# -----------------------------------------------------------------------------

@dataclass
class Estimate:
    frequency: int
    phase: int
    peak: int
    exponent: int


def estimate(samples, symbols):
    length = len(samples)
    products = [product(samples[j], symbols[j]) for j in range(length)]
    bins, exponent = fft(load_spectrum(products, length))
    peak = peak_search(bins)
    frequency = refine(bins, peak, length)
    phase = estimate_phase(products, frequency)
    return Estimate(frequency, phase, peak, exponent)


def fit_symbols(symbols, length):
    kept = list(symbols[:length])
    return kept + [(0, 0)] * (length - len(kept))


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

def unpack_sample(word):
    return (sign_extend(word, 12), sign_extend(word >> 12, 12),
            (word >> 24) & 1, (word >> 25) & 1)


def pack_sample(i, q, first=0, last=0):
    return (i & 0xFFF) | (q & 0xFFF) << 12 | first << 24 | last << 25


def unpack_symbol(word):
    return sign_extend(word, 8), sign_extend(word >> 8, 8)


def pack_symbol(i, q):
    return (i & 0xFF) | (q & 0xFF) << 8


def pack_output(i, q):
    return (i & 0xFFF) | (q & 0xFFF) << 12


def signed_frequency(frequency):
    return sign_extend(frequency, FREQUENCY_BITS)


# -----------------------------------------------------------------------------
# Burst intake
# -----------------------------------------------------------------------------

@dataclass
class SampleError:
    index: int
    kind: str


def split_bursts(sample_words):
    bursts = []
    closing = []
    errors = []
    current = None

    for index, word in enumerate(sample_words):
        i, q, first, last = unpack_sample(word)
        if first:
            if current is not None:
                errors.append(SampleError(index, "restart"))
            current = []
        elif current is None:
            errors.append(SampleError(index, "stray"))
            continue

        current.append((i, q))
        if last or len(current) == MAX_LENGTH:
            if not last:
                errors.append(SampleError(index, "overlong"))
            bursts.append(current)
            closing.append(index)
            current = None

    return bursts, closing, errors, current


# -----------------------------------------------------------------------------
# Burst and iteration results
# -----------------------------------------------------------------------------

@dataclass
class Iteration:
    number: int
    frequency: int
    phase: int
    peak: int
    exponent: int
    final: bool
    symbols_received: int
    soft_error: bool
    outputs: list = field(default_factory=list)


@dataclass
class Burst:
    number: int
    length: int
    iteration_count: int
    closing_index: int
    samples: list
    iterations: list = field(default_factory=list)
    sample_errors: list = field(default_factory=list)


def run_burst(samples, iteration_count, soft_sets, number=1, closing_index=0):
    assert 0 <= iteration_count <= MAX_ITERATIONS
    assert len(soft_sets) == iteration_count
    length = len(samples)
    burst = Burst(number, length, iteration_count, closing_index, samples)

    burst.iterations.append(Iteration(0, 0, 0, 0, 0, iteration_count == 0, 0, False, list(samples)))

    for iteration in range(1, iteration_count + 1):
        received = soft_sets[iteration - 1]
        symbols = fit_symbols(received, length)
        result = estimate(samples, symbols)
        burst.iterations.append(Iteration(
            iteration, result.frequency, result.phase, result.peak, result.exponent,
            iteration == iteration_count, len(received), len(received) != length,
            correct(samples, result.frequency, result.phase)))

    return burst


def run_stream(sample_words, iteration_counts, soft_word_sets):
    """Return one Burst for each burst that closes in the sample stream.

    iteration_counts holds C for each closing burst, and soft_word_sets holds,
    for each burst, C lists of soft words ([7:0] I, [15:8] Q), the last word of
    each list being the one sent with dec_in_last. A burst lists the sample
    errors raised after the previous burst closed, up to its own closing sample.
    Errors after the last closing sample belong to no burst and are not returned.
    """
    bursts, closing, errors, _ = split_bursts(sample_words)
    assert len(iteration_counts) == len(bursts) == len(soft_word_sets)

    results = []
    for index, samples in enumerate(bursts):
        soft_sets = [[unpack_symbol(word) for word in words] for words in soft_word_sets[index]]
        number = (index + 1) % 256
        burst = run_burst(samples, iteration_counts[index], soft_sets, number, closing[index])
        opened = closing[index - 1] if index else -1
        burst.sample_errors = [error for error in errors if opened < error.index <= closing[index]]
        results.append(burst)
    return results
