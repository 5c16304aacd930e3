"""Unit tests of the Winchcombe-CSI reference model."""

import cmath
import math
import random
import sys
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import winchcombe_model as model  # noqa: E402


# Helpers

def beat_command(group, ant, prb, exponent, samples, first=0, last=0):
    return "beat", model.Beat(first, last, group, ant, prb, exponent, model.pack_beat(samples))


def vector_commands(prb, ant, beats, first=0, last=0):
    return [beat_command(group, ant, prb, exponent, samples, first if group == 0 else 0, last if group == 3 else 0)
            for group, (exponent, samples) in enumerate(beats)]


def occasion_commands(vectors):
    commands = []
    for index, (prb, ant, beats) in enumerate(vectors):
        commands += vector_commands(prb, ant, beats, int(index == 0), int(index == len(vectors) - 1))
    return commands


def run(config, *groups):
    commands = [("cfg", config)]
    for group in groups:
        commands += group
    return model.run_commands(commands + [("end", None)])


def single_path(layout, beam, co_phase, amplitude=400, rotation=1):
    """Clean path whose best precoder is beam `beam` with co-phasing j^co_phase."""
    values = [amplitude * rotation * cmath.exp(-2j * math.pi * layout.phase(beam, p) / 64)
              for p in range(model.HALF_PORTS)]
    values += [value * (1j ** -co_phase) for value in values]
    samples = [(round(value.real), round(value.imag)) for value in values]
    return [(0, samples[8 * group:8 * group + 8]) for group in range(4)]


def vector_values(beats):
    values = []
    for exponent, samples in beats:
        values += [complex(real, imag) * 2 ** exponent for real, imag in samples]
    return values


def beam_vector(layout, beam):
    return [cmath.exp(2j * math.pi * layout.phase(beam, p) / 64) for p in range(model.HALF_PORTS)]


def received_power(channels, layout, beam, co_phase):
    """Sum over channels of |sum_k h_k w_k|^2 with w = [v; j^n v]."""
    v = beam_vector(layout, beam)
    weights = v + [(1j ** co_phase) * value for value in v]
    return sum(abs(sum(h * w for h, w in zip(channel, weights))) ** 2 for channel in channels)


def best_precoder(channels, layout):
    powers = {(beam, n): received_power(channels, layout, beam, n) for beam in layout.beams() for n in range(4)}
    return max(powers, key=powers.get), powers


def full_matrix(entries):
    """32 x 32 Hermitian matrix of a subband set."""
    matrix = [[0j] * 32 for _ in range(32)]
    for (i, j), (real, imag) in zip(model.ENTRY_PORTS, entries):
        matrix[i][j] = complex(real, imag)
        matrix[j][i] = complex(real, -imag)
    return matrix


def form(matrix, x, y, row_offset=0, column_offset=0):
    return model.UNIT * sum(x[i].conjugate() * matrix[row_offset + i][column_offset + j] * y[j]
                            for i in range(16) for j in range(16))


def random_set(rng, passes=3):
    covariance = model.CovarianceSet()
    for _ in range(passes):
        vector = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(32)]
        model.run_pass(covariance, rng.randint(0, 3), vector)
    return covariance


def rounding_bound(entries):
    """Largest error of a form that uses the rounded coefficient table."""
    return 4 * sum(abs(real) + abs(imag) for real, imag in entries) + 1


# Number formats and the pass rule

class NumberFormatTest(unittest.TestCase):
    def test_round_shift(self):
        cases = [(5, 1, 3), (-5, 1, -2), (6, 2, 2), (-6, 2, -1), (-512, 9, -1), (511, 9, 1), (-512, 10, 0),
                 (511, 12, 0), (-3, 0, -3)]
        for value, shift, expected in cases:
            self.assertEqual(model.round_shift(value, shift), expected, (value, shift))

    def test_beat_packing(self):
        rng = random.Random(1)
        samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(8)]
        data = model.pack_beat(samples)
        self.assertLess(data, 1 << 160)
        self.assertEqual(model.unpack_beat(data), samples)
        self.assertEqual(model.unpack_beat(0x3ff), [(-1, 0)] + [(0, 0)] * 7)
        self.assertEqual(model.unpack_beat(0x3ff << 150), [(0, 0)] * 7 + [(0, -1)])

    def test_mixed_beat_exponents_align_to_largest(self):
        beats = [(3, [(-512, 511)] * 8), (0, [(300, -300)] * 8), (12, [(5, -7)] * 8), (9, [(-512, 256)] * 8)]
        exponent, vector = model.align_vector(beats)
        self.assertEqual(exponent, 12)
        self.assertEqual(vector[0], (-1, 1))
        self.assertEqual(vector[8], (0, 0))
        self.assertEqual(vector[16], (5, -7))
        self.assertEqual(vector[24], (-64, 32))

    def test_rising_exponent_rescales_set(self):
        small = [(16, -16)] * 32
        large = [(-512, -512)] * 32
        covariance = model.CovarianceSet()
        model.run_pass(covariance, 0, small)
        self.assertEqual((covariance.exponent, covariance.flag), (5, 0))
        self.assertEqual(covariance.entries[0], (16, 0))

        model.run_pass(covariance, 2, large)
        self.assertEqual(covariance.exponent, 9)
        self.assertEqual(covariance.entries[0], ((2 * 16 * 16 + 2 * 512 * 512 * 16) >> 9, 0))
        self.assertEqual(covariance.flag, 1)

        model.run_pass(covariance, 0, small)
        self.assertEqual(covariance.exponent, 10)
        model.run_pass(covariance, 0, small)
        self.assertEqual(covariance.exponent, 10)

    def test_first_pass_ignores_stale_contents(self):
        covariance = model.CovarianceSet(written=False, exponent=40, flag=1, entries=[(9999, -9999)] * 528)
        model.run_pass(covariance, 1, [(2, 0)] * 32)
        self.assertEqual(covariance.exponent, 7)
        self.assertEqual(covariance.entries[0], (0, 0))

    def test_square_detector(self):
        for value, outside in [(16383, False), (16384, True), (-16384, False), (-16385, True), (32767, True)]:
            self.assertEqual(model.outside_square(value), outside, value)

    def test_sums_never_wrap(self):
        rng = random.Random(7)
        extremes = [-512, -511, 511, 510, 0]
        for trial in range(12):
            covariance = model.CovarianceSet()
            for _ in range(40):
                vector = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(32)]
                if trial % 3 == 0:
                    vector = [(-512, -512)] * 32
                exponent = rng.randint(0, 15) if trial % 2 else rng.randint(0, 1)
                _, sums = model.pass_sums(covariance, exponent, vector)
                for real, imag in sums:
                    self.assertTrue(-2 ** 15 <= real < 2 ** 15 and -2 ** 15 <= imag < 2 ** 15)
                model.run_pass(covariance, exponent, vector)
                self.assertLess(covariance.exponent, model.MAX_EXPONENT)

    def test_coefficients_have_no_halves(self):
        for k, (cosine, sine) in enumerate(model.COEFFICIENTS):
            exact = model.UNIT * cmath.exp(2j * math.pi * k / 64)
            self.assertLess(abs(cosine - exact.real), 0.49)
            self.assertLess(abs(sine - exact.imag), 0.49)


class MemoryMapTest(unittest.TestCase):
    def test_entry_order(self):
        self.assertEqual(len(model.ENTRY_PORTS), 528)
        self.assertEqual(model.ENTRY_PORTS[15:17], [(0, 15), (1, 1)])
        self.assertEqual(model.ENTRY_PORTS[136], (16, 16))
        self.assertEqual(model.ENTRY_PORTS[272 + 16 * 3 + 5], (3, 21))

    def test_set_bases(self):
        expected = [(0, 0), (2, 13), (4, 26), (6, 39), (8, 52), (0, 66), (2, 79), (4, 92), (6, 105), (8, 118)]
        self.assertEqual([model.word_location(s, 0) for s in range(10)], expected)
        self.assertEqual(model.word_location(8, 263), (17, 118))
        self.assertEqual(model.word_location(9, 67), (11, 122))

    def test_word_packing(self):
        words = model.set_words([(1, -1), (-2, 3)])
        self.assertEqual(words, [0x0003fffe_ffff0001])


# Engine conventions

class EngineTest(unittest.TestCase):
    def test_wideband_growth(self):
        sets = [model.CovarianceSet(True, 10 + s % 2, 0, [(-3, 5)] * 528) for s in range(9)]
        growth = []
        for count in range(1, 10):
            wideband, wideband_exponent, largest = model.wideband_set(sets, list(range(count)))
            growth.append(wideband_exponent - largest)
        self.assertEqual(growth, [1, 2, 3, 3, 4, 4, 4, 4, 5])
        wideband, _, _ = model.wideband_set(sets, [0, 1, 2])
        self.assertEqual(wideband[0], ((-4 - 6 - 4) >> 3, (4 + 10 + 4) >> 3))

    def test_ties_take_lowest_index(self):
        self.assertEqual(model.argmax([3, 5, 5, -1]), 1)
        self.assertEqual(model.argmax([-2, -2]), 0)

    def test_class_counts(self):
        self.assertEqual([len(model.Layout(code).classes()) for code in range(4)], [24, 22, 15, 24])
        self.assertEqual([len(model.Layout(code).beams()) for code in range(3)], [256, 256, 64])

    def test_beam_scan_matches_float(self):
        rng = random.Random(11)
        for code in range(3):
            layout = model.Layout(code)
            wideband = random_set(rng).entries[:136]
            trace, sums = model.coarray_sums(wideband, layout)
            metrics = model.beam_metrics(trace, sums, layout)
            matrix = full_matrix(wideband + [(0, 0)] * 392)
            for index in rng.sample(range(len(metrics)), 20):
                v = beam_vector(layout, layout.beams()[index])
                self.assertLess(abs(metrics[index] - form(matrix, v, v).real), rounding_bound(wideband))

    def test_forms_match_float(self):
        rng = random.Random(12)
        for code in range(3):
            layout = model.Layout(code)
            entries = random_set(rng).entries
            beams = layout.partners((rng.randrange(layout.l_count), rng.randrange(layout.m_count)))
            forms = model.subband_forms(entries, [layout.phases(beam) for beam in beams])
            matrix = full_matrix(entries)
            v = [beam_vector(layout, beam) for beam in beams]
            bound = rounding_bound(entries)
            for k in range(4):
                expected = {
                    "a11": form(matrix, v[k], v[k]).real, "a22": form(matrix, v[k], v[k], 16, 16).real,
                    "c": form(matrix, v[k], v[k], 0, 16), "x11": form(matrix, v[0], v[k]),
                    "x22": form(matrix, v[0], v[k], 16, 16), "y": form(matrix, v[0], v[k], 0, 16),
                    "z": form(matrix, v[k], v[0], 0, 16)}
                for name, value in expected.items():
                    actual = getattr(forms, name)[k]
                    actual = complex(*actual) if isinstance(actual, tuple) else actual
                    self.assertLess(abs(actual - value), bound, (code, k, name))

    def test_rank2_gram_matches_float(self):
        rng = random.Random(13)
        layout = model.Layout(0)
        entries = random_set(rng).entries
        beams = layout.partners((5, 9))
        forms = model.subband_forms(entries, [layout.phases(beam) for beam in beams])
        matrix = full_matrix(entries)
        for k in range(4):
            for n in range(2):
                phi = 1j ** n
                v0, vk = beam_vector(layout, beams[0]), beam_vector(layout, beams[k])
                w1 = v0 + [phi * value for value in v0]
                w2 = vk + [-phi * value for value in vk]
                gram = [[model.UNIT * sum(a[i].conjugate() * matrix[i][j] * b[j] for i in range(32) for j in range(32))
                         for b in (w1, w2)] for a in (w1, w2)]
                g11, g22, g12_real, g12_imag = model.rank2_gram(forms, k, n)
                bound = 4 * rounding_bound(entries)
                self.assertLess(abs(g11 - gram[0][0].real), bound)
                self.assertLess(abs(g22 - gram[1][1].real), bound)
                self.assertLess(abs(complex(g12_real, g12_imag) - gram[0][1]), bound, (k, n))

    def test_review_rank2_case(self):
        # partner 1: layer powers 2.0 and 2.0 with cross term 2.0; partner 2: 2.0 and 1.8, no cross term
        scale = 1 << 30
        forms = model.SubbandForms(
            a11=[2 * scale, scale, 9 * scale // 10, 0], a22=[0, scale, 9 * scale // 10, 0], c=[(0, 0)] * 4,
            x11=[(2 * scale, 0), (2 * scale, 0), (0, 0), (0, 0)], x22=[(0, 0)] * 4,
            y=[(0, 0)] * 4, z=[(0, 0)] * 4)
        self.assertEqual(model.rank2_gram(forms, 1, 0), (2 * scale, 2 * scale, 2 * scale, 0))
        metrics = model.rank2_metrics(forms)
        self.assertEqual([metric for metric, _ in metrics], [0, 0, (1 << 15) * (9 * scale // 5 >> 16), 0])
        partner, _ = model.choose_partner([metrics], [20], 20)
        self.assertEqual(partner, 2)

    def test_partner_sum_aligns_exponents(self):
        metrics = [[(0, 0), (1 << 20, 0), (0, 0), (0, 0)], [(0, 0), (0, 0), (1 << 20, 0), (0, 0)]]
        partner, totals = model.choose_partner(metrics, [10, 11], 11)
        self.assertEqual((partner, totals[1], totals[2]), (2, 1 << 18, 1 << 20))


class ConventionTest(unittest.TestCase):
    """Chosen beam and rank-1 co-phasing against received power computed directly."""

    BEAMS = {0: [(0, 0), (1, 3), (13, 14), (6, 9)], 1: [(5, 1), (29, 6), (0, 7), (16, 3)],
             2: [(8, 0), (1, 0), (37, 0), (63, 0)]}

    def convention_errors(self):
        errors = []
        for code, beams in self.BEAMS.items():
            layout = model.Layout(code)
            for n, beam in enumerate(beams):
                vectors = [(3, 0, single_path(layout, beam, n)), (3, 1, single_path(layout, beam, n, 300, 1j))]
                report = run(model.Config(code, 1, 0, 0), occasion_commands(vectors))[0]
                channels = [vector_values(beats) for _, _, beats in vectors]
                best, powers = best_precoder(channels, layout)
                chosen = (report.result.beam, report.result.subbands[0].rank1_i2)
                if best != (beam, n) or powers[chosen] < powers[best] * (1 - 1e-9):
                    errors.append((code, beam, n, chosen))
        return errors

    def test_single_path_in_each_layout(self):
        self.assertEqual(self.convention_errors(), [])

    def test_review_case_picks_beam_8(self):
        layout = model.Layout(2)
        values = [cmath.exp(-2j * math.pi * 8 * k / 64) for k in range(16)] * 2
        samples = [(round(511 * value.real), round(511 * value.imag)) for value in values]
        beats = [(0, samples[8 * group:8 * group + 8]) for group in range(4)]
        report = run(model.Config(2, 1, 0, 0), occasion_commands([(0, 0, beats)]))[0]
        self.assertEqual(report.result.beam, (8, 0))
        self.assertEqual(report.result.subbands[0].rank1_i2, 0)
        best, _ = best_precoder([vector_values(beats)], layout)
        self.assertEqual(best, ((8, 0), 0))

    def test_flipped_conjugate_is_caught(self):
        def flipped(hi, hj):
            return model.complex_multiply(hi, model.conjugate(hj))
        with mock.patch.object(model, "covariance_product", flipped):
            self.assertNotEqual(self.convention_errors(), [])

    def test_multipath_choice_is_near_best(self):
        rng = random.Random(14)
        for code in range(3):
            layout = model.Layout(code)
            paths = gen_cases.random_paths(rng, layout, 3)
            vectors = [gen_cases.random_vector(rng, layout, paths, 2, ant) for ant in range(2)]
            report = run(model.Config(code, 1, 0, 0), occasion_commands([(v.prb, v.ant, v.beats) for v in vectors]))[0]
            channels = [vector_values(v.beats) for v in vectors]
            beam_powers = [sum(received_power(channels, layout, beam, n) for n in range(4))
                           for beam in layout.beams()]
            chosen = layout.beams().index(report.result.beam)
            self.assertGreater(beam_powers[chosen], 0.999 * max(beam_powers), code)
            co_phase = [received_power(channels, layout, report.result.beam, n) for n in range(4)]
            self.assertGreater(co_phase[report.result.subbands[0].rank1_i2], 0.999 * max(co_phase), code)


# Ingress rules

class IngressTest(unittest.TestCase):
    CONFIG = model.Config(0, 3, 0, 0)

    def setUp(self):
        rng = random.Random(21)
        self.vectors = [(prb, prb % 2, [(rng.randint(0, 2), [(rng.randint(-512, 511), rng.randint(-512, 511))
                                                             for _ in range(8)]) for _ in range(4)])
                        for prb in (0, 5, 9, 1)]
        self.clean = run(self.CONFIG, occasion_commands(self.vectors))

    def with_junk(self, junk, position=2):
        commands = occasion_commands(self.vectors)
        return run(self.CONFIG, commands[:4 * position] + junk + commands[4 * position:])

    def assertUnchanged(self, junk, position=2):
        reports = self.with_junk(junk, position)
        self.assertEqual([report.beats for report in reports], [report.beats for report in self.clean])

    def test_clean_occasion(self):
        self.assertEqual(len(self.clean), 1)
        self.assertEqual(self.clean[0].result.written_mask, 0b111)

    def test_dropped_vectors(self):
        prb, ant, beats = self.vectors[0]
        full = vector_commands(prb, ant, beats)
        self.assertUnchanged([full[0], full[2], full[3]])
        self.assertUnchanged(full[:2] + [full[1]])
        self.assertUnchanged(full[:2] + vector_commands(prb + 1, ant, beats)[2:])
        self.assertUnchanged(full[:3] + vector_commands(prb, ant + 1, beats)[3:])
        self.assertUnchanged(vector_commands(12, 0, beats))
        self.assertUnchanged(full[:3], position=4)

    def test_group_zero_restarts_vector(self):
        prb, ant, beats = self.vectors[1]
        self.assertUnchanged(vector_commands(prb, ant, beats)[:2], position=1)

    def test_first_on_other_group_is_ignored(self):
        prb, ant, beats = self.vectors[1]
        stray = beat_command(2, ant, prb, 0, [(100, 100)] * 8, first=1, last=1)
        commands = occasion_commands(self.vectors)
        reports = run(self.CONFIG, [stray], commands[:6] + [stray] + commands[6:])
        self.assertEqual([report.beats for report in reports], [report.beats for report in self.clean])

    def test_beats_before_first_are_discarded(self):
        prb, ant, beats = self.vectors[0]
        reports = run(self.CONFIG, vector_commands(prb, ant, beats, last=1), occasion_commands(self.vectors))
        self.assertEqual([report.beats for report in reports], [report.beats for report in self.clean])

    def test_abandoned_occasion_advances_count(self):
        reports = run(self.CONFIG, occasion_commands(self.vectors)[:-3], occasion_commands(self.vectors))
        self.assertEqual(len(reports), 1)
        self.assertEqual(reports[0].beats[0][2] >> 48, 1)
        self.assertEqual(reports[0].beats[1:], self.clean[0].beats[1:])

    def test_last_on_incomplete_vector(self):
        commands = occasion_commands(self.vectors)[:-3]
        commands[-1] = ("beat", model.Beat(0, 1, 0, 0, 1, 0, 0))
        reports = run(self.CONFIG, commands)
        self.assertEqual(reports[0].result.written_mask, 0b111)
        self.assertNotEqual(reports[0].beats, self.clean[0].beats)

    def test_empty_report(self):
        prb, ant, beats = self.vectors[0]
        report = run(model.Config(1, 0, 0, 0), occasion_commands([(40, ant, beats)]))[0]
        self.assertEqual([beat[2] for beat in report.beats], [1 << 46 | 1 << 42, 0, 0])
        self.assertEqual([beat[:2] for beat in report.beats], [(1, 0), (0, 0), (0, 1)])

    def test_resets(self):
        occasion = occasion_commands(self.vectors)
        reports = run(self.CONFIG, occasion, occasion, [("wait_report_beats", 2), ("reset_core", None)], occasion)
        self.assertEqual([report.beats[0][2] >> 48 for report in reports], [0, 1, 0])
        self.assertEqual([report.truncated for report in reports], [None, 2, None])
        self.assertEqual(reports[2].beats, self.clean[0].beats)

        mid_ring = occasion[:6] + [("reset_ring", None)] + occasion[6:]
        self.assertEqual(run(self.CONFIG, mid_ring)[0].beats, self.clean[0].beats)
        with self.assertRaises(ValueError):
            run(self.CONFIG, occasion, [("reset_core", None)])
        with self.assertRaises(ValueError):
            run(self.CONFIG, [("reset_ring", None), ("reset_core", None)])


class CasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        for name, builder in gen_cases.CASE_BUILDERS.items():
            folder = gen_cases.CASES / name
            stimulus, check = builder()
            text = stimulus.text()
            reports = model.run_commands(model.parse_stimulus(text))
            check(reports)
            self.assertEqual((folder / "stimulus.txt").read_text(), text, name)
            self.assertEqual((folder / "expected.txt").read_text(), model.expected_text(reports, gen_cases.TITLE), name)

    def test_parser_rejects_bad_lines(self):
        good = "cfg 0 9 0 0\nbeat 1 1 0 0 0 0 %s\nend\n" % ("0" * 40)
        self.assertEqual(len(model.parse_stimulus(good)), 3)
        for bad in ["cfg 0 9 0 0\nbeat 1 1 0 0 0 0 %s\nend\n" % ("0" * 39),
                    "cfg 0 9 0 0\nbeat 1 1 0 0 0 16 %s\nend\n" % ("0" * 40),
                    "cfg 0 16 0 0\nend\n", "cfg 0 9 0 0\nidle\nend\n", "cfg 0 9 0 0\n", "idle 1\nend\n",
                    "cfg 0 9 0 0\nstall 3\nend\n"]:
            with self.assertRaises(ValueError, msg=bad):
                model.parse_stimulus(bad)


if __name__ == "__main__":
    unittest.main()
