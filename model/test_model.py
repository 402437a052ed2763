# =============================================================================
# test_model.py  Self-checks of the reference model and case files
# =============================================================================

import math
import random
import subprocess
import sys
import unittest
from pathlib import Path

import numpy as np

import capoeira_cr_model as model
import make_cases

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# Rounding of half an LSB in each of ten stages, grown by the later stages,
# gives about 13 LSB rms in an unscaled transform.
FFT_RMS_LIMIT = 12.0
FFT_PEAK_LIMIT = 48.0

ACCURACY_LENGTHS = (64, 100, 255, 333, 512, 700, 1023, 1024)
ACCURACY_OFFSETS = [round(-0.5 + 0.05 * step, 2) for step in range(21)]
ACCURACY_CENTRES = (37, 811)
FREQUENCY_LIMIT = 0.01
PHASE_LIMIT = 0.5


def wrapped(turns):
    return (turns + 0.5) % 1.0 - 0.5


def bins_of(frequency):
    return model.signed_frequency(frequency) / 2 ** model.FREQUENCY_BITS


# -----------------------------------------------------------------------------
# Arithmetic units
# -----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):

    def test_twiddles(self):
        self.assertEqual(model.twiddle(0), (16384, 0))
        self.assertEqual(model.twiddle(128), (11585, -11585))
        self.assertEqual(model.twiddle(256), (0, -16384))
        self.assertEqual(model.twiddle(384), (-11585, -11585))
        self.assertEqual(model.window_cosine(1024), -16384)
        self.assertEqual(model.window_cosine(1), 16384)
        self.assertEqual(model.window_cosine(512), 0)

    def test_product_extremes(self):
        self.assertEqual(model.product((-2048, -2048), (-128, -128)), (16384, 0))
        self.assertEqual(model.product((2047, -2048), (-128, 127)), (-16316, 68))

    def test_derotate_quadrants(self):
        quarter = 1 << 22
        self.assertEqual(model.derotate(10000, 0, 0), (10000, 0))
        self.assertEqual(model.derotate(10000, 0, quarter), (0, -10000))
        self.assertEqual(model.derotate(10000, 0, 2 * quarter), (-10000, 0))
        self.assertEqual(model.derotate(10000, 0, 3 * quarter), (0, 10000))

    def test_derotate_angles(self):
        rng = random.Random(11)
        for _ in range(2000):
            x = rng.randint(-32768, 32767)
            y = rng.randint(-32768, 32767)
            angle = rng.randrange(1 << 24)
            rotated = complex(x, y) * np.exp(-2j * math.pi * angle / 2 ** 24)
            out_x, out_y = model.derotate(x, y, angle)
            self.assertLess(abs(complex(out_x, out_y) - rotated), 4.0)

    def test_vector_angle(self):
        radius = 1 << 24
        self.assertEqual(model.vector_angle(0, 0), 0)
        self.assertEqual(model.vector_angle(radius, 0), 0)
        self.assertEqual(model.vector_angle(0, radius), 16384)
        self.assertEqual(model.vector_angle(-radius, 0), 32768)
        self.assertEqual(model.vector_angle(0, -radius), 49152)
        rng = random.Random(12)
        for _ in range(2000):
            turns = rng.random()
            radius = rng.choice((300, 40000, 60000000))
            x = round(radius * math.cos(2 * math.pi * turns))
            y = round(radius * math.sin(2 * math.pi * turns))
            error = wrapped(model.vector_angle(x, y) / 65536 - math.atan2(y, x) / (2 * math.pi))
            self.assertLess(abs(error) * 65536, 2.0 + 400 / radius * 65536 / (2 * math.pi))

    def test_load_offset(self):
        products = [(j + 1, 0) for j in range(5)]
        spectrum = model.load_spectrum(products, 5)
        self.assertEqual([spectrum[a][0] for a in (1022, 1023, 0, 1, 2, 3)], [1, 2, 3, 4, 5, 0])

    def test_butterfly_banks(self):
        for stage in range(model.STAGES):
            span = 512 >> stage
            for b in range(512):
                top = ((b >> (9 - stage)) << (10 - stage)) | (b & (span - 1))
                self.assertNotEqual(model.spectrum_bank(top)[0], model.spectrum_bank(top + span)[0])


# -----------------------------------------------------------------------------
# FFT against a floating-point DFT
# -----------------------------------------------------------------------------

class FftTest(unittest.TestCase):

    def compare(self, words):
        bins, exponent = model.fft(words)
        result = np.array([complex(*bins[model.BIT_REVERSED[k]]) for k in range(model.BINS)])
        reference = np.fft.fft(np.array([complex(*word) for word in words])) / 2.0 ** exponent
        error = np.abs(result - reference)
        return math.sqrt(np.mean(error ** 2)), error.max(), exponent

    def test_random_inputs(self):
        rng = random.Random(21)
        for amplitude in (16384, 8191, 3000, 100, 5):
            for _ in range(3):
                words = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                         for _ in range(model.BINS)]
                rms, peak, exponent = self.compare(words)
                with self.subTest(amplitude=amplitude, exponent=exponent):
                    self.assertLess(rms, FFT_RMS_LIMIT)
                    self.assertLess(peak, FFT_PEAK_LIMIT)

    def test_tones(self):
        for frequency, amplitude in ((0.0, 16384), (100.25, 16000), (-333.7, 9000), (511.5, 200)):
            words = [(round(amplitude * math.cos(2 * math.pi * frequency * n / 1024)),
                      round(amplitude * math.sin(2 * math.pi * frequency * n / 1024))) for n in range(1024)]
            words = [(model.clamp(i, -32768, 32767), model.clamp(q, -32768, 32767)) for i, q in words]
            rms, peak, exponent = self.compare(words)
            with self.subTest(frequency=frequency, exponent=exponent):
                self.assertLess(rms, FFT_RMS_LIMIT)
                self.assertLess(peak, FFT_PEAK_LIMIT)

    def test_flat_spectrum(self):
        spectrum = [(0, 0)] * model.BINS
        spectrum[0] = (1234, -567)
        bins, exponent = model.fft(spectrum)
        self.assertEqual(exponent, 0)
        self.assertEqual(set(bins), {(1234, -567)})
        self.assertEqual(model.peak_search(bins), 0)
        self.assertEqual(model.refine(bins, 0, 1), 0)


# -----------------------------------------------------------------------------
# Estimator accuracy on noise-free tones
# -----------------------------------------------------------------------------

def accuracy_errors(length, centre, offset, phase, rng):
    symbols = make_cases.qpsk_symbols(rng, length)
    samples = make_cases.received_samples(rng, symbols, (centre + offset) / model.BINS, phase, 0.0)
    soft = [(a * make_cases.SOFT_AMPLITUDE, b * make_cases.SOFT_AMPLITUDE) for a, b in symbols]
    result = model.estimate(samples, soft)

    frequency_error = wrapped(bins_of(result.frequency) - (centre + offset) / model.BINS) * model.BINS
    phase_error = wrapped(result.phase / 2 ** model.PHASE_BITS - phase) * 360.0
    return frequency_error, phase_error


class AccuracyTest(unittest.TestCase):

    def test_tones(self):
        rng = random.Random(31)
        failures = []
        for length in ACCURACY_LENGTHS:
            for centre in ACCURACY_CENTRES:
                for offset in ACCURACY_OFFSETS:
                    phase = rng.random()
                    frequency_error, phase_error = accuracy_errors(length, centre, offset, phase, rng)
                    if abs(frequency_error) > FREQUENCY_LIMIT:
                        failures.append(f"L={length} bin {centre}{offset:+.2f}: "
                                        f"frequency off by {frequency_error:+.4f} bins")
                    if abs(phase_error) > PHASE_LIMIT:
                        failures.append(f"L={length} bin {centre}{offset:+.2f}: "
                                        f"phase off by {phase_error:+.3f} degrees")
        if failures:
            self.fail(f"{len(failures)} points outside the limits\n" + "\n".join(failures[:20]))


# -----------------------------------------------------------------------------
# Burst intake and soft symbol rules
# -----------------------------------------------------------------------------

def sample_words(count, first=True, last=True, start=0):
    words = [model.pack_sample(start + n, -start - n) for n in range(count)]
    if first:
        words[0] |= make_cases.FIRST
    if last:
        words[-1] |= make_cases.LAST
    return words


class IntakeTest(unittest.TestCase):

    def test_stray_sample(self):
        words = sample_words(2, first=False) + sample_words(4)
        bursts, closing, errors, open_burst = model.split_bursts(words)
        self.assertEqual([len(burst) for burst in bursts], [4])
        self.assertEqual([(error.index, error.kind) for error in errors], [(0, "stray"), (1, "stray")])
        self.assertEqual(closing, [5])
        self.assertIsNone(open_burst)

    def test_restart(self):
        words = sample_words(3, last=False) + sample_words(5, start=100)
        bursts, closing, errors, _ = model.split_bursts(words)
        self.assertEqual(bursts, [[(100 + n, -100 - n) for n in range(5)]])
        self.assertEqual([(error.index, error.kind) for error in errors], [(3, "restart")])

    def test_single_sample(self):
        bursts, _, errors, _ = model.split_bursts(sample_words(1))
        self.assertEqual(bursts, [[(0, 0)]])
        self.assertEqual(errors, [])

    def test_overlong(self):
        bursts, closing, errors, _ = model.split_bursts(sample_words(1030))
        self.assertEqual([len(burst) for burst in bursts], [1024])
        self.assertEqual(closing, [1023])
        self.assertEqual([error.kind for error in errors], ["overlong"] + ["stray"] * 6)

    def test_full_length_with_last(self):
        bursts, _, errors, _ = model.split_bursts(sample_words(1024))
        self.assertEqual([len(burst) for burst in bursts], [1024])
        self.assertEqual(errors, [])

    def test_soft_count(self):
        rng = random.Random(41)
        record = make_cases.clean_record(rng, 64, 0.1, 0.2, 1)
        complete = record.soft_word_sets[0]
        short = complete[:40] + [0] * 24
        stream = record.sample_words * 3
        bursts = model.run_stream(stream, [1, 1, 1], [[complete[:40]], [complete + complete[:6]], [short]])
        short_result, long_result, zero_result = (burst.iterations[1] for burst in bursts)
        self.assertEqual((short_result.symbols_received, short_result.soft_error), (40, True))
        self.assertEqual((long_result.symbols_received, long_result.soft_error), (70, True))
        self.assertEqual((zero_result.symbols_received, zero_result.soft_error), (64, False))
        self.assertEqual((short_result.frequency, short_result.phase, short_result.outputs),
                         (zero_result.frequency, zero_result.phase, zero_result.outputs))
        self.assertEqual([burst.number for burst in bursts], [1, 2, 3])

    def test_error_attribution(self):
        words = sample_words(1, first=False) + sample_words(1030) + sample_words(3, last=False) + sample_words(2)
        bursts = model.run_stream(words, [0, 0], [[], []])
        self.assertEqual([burst.length for burst in bursts], [1024, 2])
        self.assertEqual([error.kind for error in bursts[0].sample_errors], ["stray", "overlong"])
        self.assertEqual([error.kind for error in bursts[1].sample_errors], ["stray"] * 6 + ["restart"])

    def test_iteration_zero(self):
        rng = random.Random(42)
        record = make_cases.clean_record(rng, 17, 0.1, 0.2, 0)
        burst = model.run_stream(record.sample_words, [0], [[]])[0]
        self.assertEqual(len(burst.iterations), 1)
        self.assertTrue(burst.iterations[0].final)
        samples = [model.unpack_sample(word)[:2] for word in record.sample_words]
        self.assertEqual(burst.iterations[0].outputs, samples)

    def test_zero_soft(self):
        rng = random.Random(43)
        record = make_cases.clean_record(rng, 64, 0.1, 0.2, 1)
        burst = model.run_stream(record.sample_words, [1], [[[0] * 64]])[0]
        iteration = burst.iterations[1]
        self.assertEqual((iteration.frequency, iteration.phase, iteration.peak, iteration.exponent), (0, 0, 0, 0))


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_case(path):
    lines = path.read_text().splitlines()
    if not lines[0].startswith("//") or "model/make_cases.py" not in lines[0]:
        raise ValueError(f"{path}: first line is not the generated-file comment")
    for line in lines[1:]:
        if len(line) != 8 or any(character not in "0123456789abcdefABCDEF" for character in line):
            raise ValueError(f"{path}: bad word line {line!r}")
    words = [int(line, 16) for line in lines[1:]]
    if len(words) > make_cases.MAX_WORDS:
        raise ValueError(f"{path}: {len(words)} words")

    records = []
    position = 0

    def take(count=1):
        nonlocal position
        chunk = words[position:position + count]
        if len(chunk) != count:
            raise ValueError(f"{path}: ends inside a record")
        position += count
        return chunk

    while words[position] == make_cases.RECORD_MAGIC:
        position += 1
        length, iteration_count, sample_count = take(3)
        samples = take(sample_count)
        soft_sets = []
        for _ in range(iteration_count):
            soft_sets.append(take(take()[0]))
        iterations = []
        for _ in range(iteration_count + 1):
            iterations.append((tuple(take(4)), take(length)))
        records.append((length, iteration_count, samples, soft_sets, iterations))

    if words[position:] != [make_cases.END_MARKER]:
        raise ValueError(f"{path}: no end marker after the last record")
    return records


class CaseFileTest(unittest.TestCase):

    def test_every_case_present(self):
        names = {path.stem for path in make_cases.CASE_DIRECTORY.glob("*.mem")}
        self.assertEqual(names, set(make_cases.CASES))

    def test_round_trip(self):
        for name in make_cases.CASES:
            with self.subTest(case=name):
                records = read_case(make_cases.CASE_DIRECTORY / f"{name}.mem")
                stream = [word for record in records for word in record[2]]
                bursts = model.run_stream(stream, [record[1] for record in records],
                                          [record[3] for record in records])
                self.assertEqual(len(bursts), len(records))
                for record, burst in zip(records, bursts):
                    length, iteration_count, _, _, iterations = record
                    self.assertEqual((burst.length, burst.iteration_count), (length, iteration_count))
                    for expected, result in zip(iterations, burst.iterations):
                        estimates = (result.frequency, result.phase, result.peak, result.exponent)
                        self.assertEqual(expected[0], estimates)
                        self.assertEqual(expected[1], [model.pack_output(i, q) for i, q in result.outputs])

    def test_files_match_generator(self):
        script = Path(make_cases.__file__)
        result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
