"""Bit-exact reference model of the Winchcombe-CSI search engine."""

import math
import sys
from dataclasses import dataclass, field

SAMPLE_BITS = 10
ENTRY_BITS = 16
PRODUCT_SHIFT = 5
MAX_EXPONENT = 63
UNIT = 16384
BEAT_PORTS = 8
HALF_PORTS = 16
SUBBAND_SETS = 9
SUBBAND_ENTRIES = 528
WIDEBAND_ENTRIES = 136
SQUARE_LIMIT = 1 << 14
TRUNCATE_SHIFT = 16
Q_REPORT_SHIFT = 10
S_REPORT_SHIFT = 8
P_REPORT_SHIFT = 10


# Integer helpers

def shr(value, shift):
    return value >> shift


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def low_bits(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = low_bits(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def complex_multiply(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def conjugate(x):
    return x[0], -x[1]


def real_of_power_of_j(x, n):
    return (x[0], -x[1], -x[0], x[1])[n]


# Beats and vectors

def unpack_beat(data):
    samples = []
    for port in range(BEAT_PORTS):
        word = data >> (20 * port)
        samples.append((to_signed(word, SAMPLE_BITS), to_signed(word >> SAMPLE_BITS, SAMPLE_BITS)))
    return samples


def pack_beat(samples):
    data = 0
    for port, (real, imag) in enumerate(samples):
        word = low_bits(real, SAMPLE_BITS) | low_bits(imag, SAMPLE_BITS) << SAMPLE_BITS
        data |= word << (20 * port)
    return data


def align_vector(beats):
    """Align four (exponent, samples) beats, in group order, to their largest exponent."""
    vector_exponent = max(exponent for exponent, _ in beats)
    vector = []
    for exponent, samples in beats:
        shift = vector_exponent - exponent
        vector.extend((round_shift(real, shift), round_shift(imag, shift)) for real, imag in samples)
    return vector_exponent, vector


# Entry order

def triangle_pairs(size=HALF_PORTS):
    return [(i, j) for i in range(size) for j in range(i, size)]


LOCAL_PAIRS = triangle_pairs()
ENTRY_PORTS = (LOCAL_PAIRS
               + [(HALF_PORTS + i, HALF_PORTS + j) for i, j in LOCAL_PAIRS]
               + [(i, HALF_PORTS + j) for i in range(HALF_PORTS) for j in range(HALF_PORTS)])
R11 = slice(0, 136)
R22 = slice(136, 272)
R12 = slice(272, 528)


def covariance_product(hi, hj):
    """conj(hi) * hj."""
    return complex_multiply(conjugate(hi), hj)


# Covariance sets and the pass rule

@dataclass
class CovarianceSet:
    written: bool = False
    exponent: int = 0
    flag: int = 0
    entries: list = field(default_factory=lambda: [(0, 0)] * SUBBAND_ENTRIES)


def pass_exponent(covariance, vector_exponent):
    product_exponent = 2 * vector_exponent + PRODUCT_SHIFT
    if not covariance.written:
        return product_exponent
    return min(MAX_EXPONENT, max(covariance.exponent + covariance.flag, product_exponent))


def pass_sums(covariance, vector_exponent, vector):
    """New exponent and the exact sums of one pass, before the 16-bit wrap."""
    new_exponent = pass_exponent(covariance, vector_exponent)
    product_shift = new_exponent - 2 * vector_exponent
    entry_shift = new_exponent - covariance.exponent
    sums = []
    for n, (i, j) in enumerate(ENTRY_PORTS):
        product = covariance_product(vector[i], vector[j])
        real = shr(product[0], product_shift)
        imag = shr(product[1], product_shift)
        if covariance.written:
            old = covariance.entries[n]
            real += shr(old[0], entry_shift)
            imag += shr(old[1], entry_shift)
        sums.append((real, imag))
    return new_exponent, sums


def outside_square(part):
    return part >= SQUARE_LIMIT or part < -SQUARE_LIMIT


def run_pass(covariance, vector_exponent, vector):
    new_exponent, sums = pass_sums(covariance, vector_exponent, vector)
    entries = [(to_signed(real, ENTRY_BITS), to_signed(imag, ENTRY_BITS)) for real, imag in sums]
    covariance.flag = int(any(outside_square(part) for entry in entries for part in entry))
    covariance.entries = entries
    covariance.exponent = new_exponent
    covariance.written = True


# Memory map

def set_base(set_index):
    return 1188 if set_index == SUBBAND_SETS else 132 * set_index


def set_words(entries):
    words = []
    for w in range(len(entries) // 2):
        halves = [low_bits(real, 16) | low_bits(imag, 16) << 16 for real, imag in entries[2 * w:2 * w + 2]]
        words.append(halves[0] | halves[1] << 32)
    return words


def word_location(set_index, word):
    """SRAM instance and address of word `word` of a set."""
    row_index = set_base(set_index) + (word >> 1)
    return 10 * (word & 1) + row_index % 10, row_index // 10


# Layouts and beams

LAYOUT_SHAPES = {0: (4, 4), 1: (8, 2), 2: (16, 1)}
COEFFICIENTS = [(round(UNIT * math.cos(2 * math.pi * k / 64)), round(UNIT * math.sin(2 * math.pi * k / 64)))
                for k in range(64)]


def rotate(x, phase):
    return complex_multiply(x, COEFFICIENTS[phase % 64])


class Layout:
    def __init__(self, code):
        self.code = code
        self.n1, self.n2 = LAYOUT_SHAPES.get(code, (4, 4))
        self.o1 = 4
        self.o2 = 4 if self.n2 > 1 else 1
        self.l_count = self.o1 * self.n1
        self.m_count = self.o2 * self.n2
        self.l_step = 64 // self.l_count
        self.m_step = 64 // self.m_count

    def position(self, port):
        return divmod(port, self.n2)

    def phase(self, beam, port):
        l, m = beam
        n1, n2 = self.position(port)
        return (l * n1 * self.l_step + m * n2 * self.m_step) % 64

    def phases(self, beam):
        return [self.phase(beam, port) for port in range(HALF_PORTS)]

    def beams(self):
        return [(l, m) for l in range(self.l_count) for m in range(self.m_count)]

    def classes(self):
        return [(d1, d2) for d1 in range(self.n1) for d2 in range(1 - self.n2, self.n2) if d1 > 0 or d2 > 0]

    def partner_offsets(self):
        o1, o2 = self.o1, self.o2
        if (self.n1, self.n2) == (8, 2):
            return [(0, 0), (o1, 0), (0, o2), (2 * o1, 0)]
        if (self.n1, self.n2) == (16, 1):
            return [(0, 0), (o1, 0), (2 * o1, 0), (3 * o1, 0)]
        return [(0, 0), (o1, 0), (0, o2), (o1, o2)]

    def partners(self, beam):
        l0, m0 = beam
        return [((l0 + k1) % self.l_count, (m0 + k2) % self.m_count) for k1, k2 in self.partner_offsets()]


# Wideband set, co-array and beam scan

def wideband_set(sets, written):
    largest = max(sets[s].exponent for s in written)
    growth = (2 * len(written) - 1).bit_length()
    entries = []
    for n in range(WIDEBAND_ENTRIES):
        real = imag = 0
        for s in written:
            shift = largest - sets[s].exponent
            for part in (sets[s].entries[n], sets[s].entries[WIDEBAND_ENTRIES + n]):
                real += shr(part[0], shift)
                imag += shr(part[1], shift)
        entries.append((shr(real, growth), shr(imag, growth)))
    return entries, min(MAX_EXPONENT, largest + growth), largest


def coarray_sums(wideband, layout):
    classes = layout.classes()
    sums = [(0, 0)] * len(classes)
    trace = 0
    for n, (i, j) in enumerate(LOCAL_PAIRS):
        if i == j:
            trace += wideband[n][0]
            continue
        (n1_i, n2_i), (n1_j, n2_j) = layout.position(i), layout.position(j)
        c = classes.index((n1_j - n1_i, n2_j - n2_i))
        sums[c] = (sums[c][0] + wideband[n][0], sums[c][1] + wideband[n][1])
    return trace, sums


def beam_metrics(trace, sums, layout):
    metrics = []
    for l, m in layout.beams():
        total = UNIT * trace
        for (d1, d2), value in zip(layout.classes(), sums):
            total += 2 * rotate(value, l * d1 * layout.l_step + m * d2 * layout.m_step)[0]
        metrics.append(total)
    return metrics


def argmax(values):
    """Index of the largest value, lowest index on ties."""
    best = 0
    for index, value in enumerate(values):
        if value > values[best]:
            best = index
    return best


# Per-subband forms

def quadratic_form(block, phases):
    """16384 v^H R v over a triangle block, a real number."""
    total = 0
    for entry, (i, j) in zip(block, LOCAL_PAIRS):
        if i == j:
            total += UNIT * entry[0]
        else:
            total += 2 * rotate(entry, phases[j] - phases[i])[0]
    return total


def cross_form(block, row_phases, column_phases):
    """16384 x^H R y over a full Hermitian block kept as its upper triangle."""
    real = imag = 0
    for entry, (i, j) in zip(block, LOCAL_PAIRS):
        term = rotate(entry, column_phases[j] - row_phases[i])
        real += term[0]
        imag += term[1]
        if i != j:
            term = rotate(conjugate(entry), column_phases[i] - row_phases[j])
            real += term[0]
            imag += term[1]
    return real, imag


def coupling_form(block, row_phases, column_phases):
    """16384 x^H R12 y."""
    real = imag = 0
    for entry, (i, j) in zip(block, ENTRY_PORTS[R12]):
        term = rotate(entry, column_phases[j - HALF_PORTS] - row_phases[i])
        real += term[0]
        imag += term[1]
    return real, imag


@dataclass
class SubbandForms:
    a11: list
    a22: list
    c: list
    x11: list
    x22: list
    y: list
    z: list


def subband_forms(entries, beam_phases):
    r11, r22, r12 = entries[R11], entries[R22], entries[R12]
    a11 = [quadratic_form(r11, phases) for phases in beam_phases]
    a22 = [quadratic_form(r22, phases) for phases in beam_phases]
    c = [coupling_form(r12, phases, phases) for phases in beam_phases]
    base = beam_phases[0]
    x11 = [(a11[0], 0)] + [cross_form(r11, base, phases) for phases in beam_phases[1:]]
    x22 = [(a22[0], 0)] + [cross_form(r22, base, phases) for phases in beam_phases[1:]]
    y = [c[0]] + [coupling_form(r12, base, phases) for phases in beam_phases[1:]]
    z = [c[0]] + [coupling_form(r12, phases, base) for phases in beam_phases[1:]]
    return SubbandForms(a11, a22, c, x11, x22, y, z)


# Rank 1 and rank 2

def rank1_powers(forms):
    return [forms.a11[0] + forms.a22[0] + 2 * real_of_power_of_j(forms.c[0], n) for n in range(4)]


def rank2_gram(forms, k, n):
    """g11, g22, g12 (real, imag) of layers [v0; phi v0] and [vk; -phi vk], phi = j^n."""
    g11 = rank1_powers(forms)[n]
    g22 = forms.a11[k] + forms.a22[k] - 2 * real_of_power_of_j(forms.c[k], n)
    x_real = forms.x11[k][0] - forms.x22[k][0]
    x_imag = forms.x11[k][1] - forms.x22[k][1]
    y, z = forms.y[k], forms.z[k]
    if n == 0:
        return g11, g22, x_real - y[0] + z[0], x_imag - y[1] - z[1]
    return g11, g22, x_real + y[1] - z[1], x_imag - y[0] - z[0]


def rank2_determinant(g11, g22, g12_real, g12_imag):
    g11, g22, g12_real, g12_imag = (shr(value, TRUNCATE_SHIFT) for value in (g11, g22, g12_real, g12_imag))
    return g11 * g22 - g12_real * g12_real - g12_imag * g12_imag


def rank2_metrics(forms):
    """Per partner k: (best determinant over co-phasing, its co-phasing n)."""
    metrics = []
    for k in range(4):
        determinants = [rank2_determinant(*rank2_gram(forms, k, n)) for n in range(2)]
        n = argmax(determinants)
        metrics.append((determinants[n], n))
    return metrics


def choose_partner(subband_metrics, subband_exponents, largest):
    """Sums S_k of aligned per-subband determinants; returns (i1,3, S list)."""
    totals = []
    for k in range(4):
        total = 0
        for metrics, exponent in zip(subband_metrics, subband_exponents):
            total += shr(metrics[k][0], min(MAX_EXPONENT, 2 * (largest - exponent)))
        totals.append(total)
    return argmax(totals), totals


# Engine

@dataclass
class SubbandResult:
    written: bool = False
    exponent: int = 0
    rank1_i2: int = 0
    rank2_i2: int = 0
    power: int = 0
    partner_metrics: list = field(default_factory=list)


@dataclass
class EngineResult:
    written_mask: int = 0
    wideband_exponent: int = 0
    largest_exponent: int = 0
    beam: tuple = (0, 0)
    partner: int = 0
    beam_metric: int = 0
    partner_metric: int = 0
    subbands: list = field(default_factory=list)


def run_engine(sets, layout_code, subband_count):
    layout = Layout(layout_code)
    written = [s for s in range(subband_count) if sets[s].written]
    result = EngineResult(subbands=[SubbandResult() for _ in range(subband_count)])
    if not written:
        return result

    wideband, result.wideband_exponent, result.largest_exponent = wideband_set(sets, written)
    trace, sums = coarray_sums(wideband, layout)
    metrics = beam_metrics(trace, sums, layout)
    chosen = argmax(metrics)
    result.beam = layout.beams()[chosen]
    result.beam_metric = metrics[chosen]
    result.written_mask = sum(1 << s for s in written)

    beam_phases = [layout.phases(beam) for beam in layout.partners(result.beam)]
    for s in written:
        forms = subband_forms(sets[s].entries, beam_phases)
        powers = rank1_powers(forms)
        subband = result.subbands[s]
        subband.written = True
        subband.exponent = sets[s].exponent
        subband.rank1_i2 = argmax(powers)
        subband.power = powers[subband.rank1_i2]
        subband.partner_metrics = rank2_metrics(forms)

    result.partner, totals = choose_partner(
        [result.subbands[s].partner_metrics for s in written],
        [sets[s].exponent for s in written], result.largest_exponent)
    result.partner_metric = totals[result.partner]
    for s in written:
        result.subbands[s].rank2_i2 = result.subbands[s].partner_metrics[result.partner][1]
    return result


# Report beats

def saturate(value, bits):
    """Clamp to the range of a signed field of this width."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def report_beats(occasion_number, layout_code, subband_count, result):
    """(first, last, data) for every beat of one report."""
    # The header carries the layout code as configured, so code 3 reads back as 3 while it acts as 0.
    l0, m0 = result.beam
    header = (low_bits(occasion_number, 16) << 48 | layout_code << 46 | subband_count << 42
              | result.written_mask << 33 | result.wideband_exponent << 27 | result.largest_exponent << 21
              | l0 << 15 | m0 << 11 | result.partner << 9)
    metrics = (low_bits(shr(result.beam_metric, Q_REPORT_SHIFT), 32) << 32
               | low_bits(saturate(shr(result.partner_metric, S_REPORT_SHIFT), 32), 32))
    words = [header, metrics]
    for s, subband in enumerate(result.subbands):
        word = s << 60
        if subband.written:
            word |= (1 << 59 | subband.rank1_i2 << 57 | subband.rank2_i2 << 56 | subband.exponent << 50
                     | low_bits(shr(subband.power, P_REPORT_SHIFT), 32))
        words.append(word)
    return [(int(index == 0), int(index == len(words) - 1), word) for index, word in enumerate(words)]


# Configuration

@dataclass(frozen=True)
class Config:
    layout: int = 0
    num_subbands: int = 9
    sb_shift: int = 0
    sb_offset: int = 0

    def word(self):
        return self.layout | self.num_subbands << 2 | self.sb_shift << 6 | self.sb_offset << 8

    def subband_count(self):
        return min(SUBBAND_SETS, max(1, self.num_subbands))

    def subband(self, prb):
        return (prb + self.sb_offset) >> (2 + self.sb_shift)


DEFAULT_CONFIG = Config()
CONFIG_LIMITS = (4, 16, 4, 32)


# Stream level

@dataclass
class Report:
    beats: list
    result: EngineResult
    truncated: int = None


@dataclass
class Beat:
    first: int
    last: int
    group: int
    ant: int
    prb: int
    exponent: int
    data: int


class Core:
    """Ingress, accumulation, engine and report, one command at a time."""

    def __init__(self):
        self.committed = DEFAULT_CONFIG
        self.snapshot_valid = False
        self.reports = []
        self.pending = None
        self.waited = None
        self.reset_state(DEFAULT_CONFIG)

    def reset_state(self, received):
        self.received = received
        self.active = received
        self.occasion_count = 0
        self.occasion_number = 0
        self.open = False
        self.assembly = []
        self.sets = [CovarianceSet() for _ in range(SUBBAND_SETS)]

    # commands

    def cfg(self, config):
        if self.open:
            raise ValueError("cfg inside an occasion")
        self.committed = config
        self.snapshot_valid = True
        self.received = config

    def reset_core(self):
        if self.pending is not None:
            if self.waited is None:
                raise ValueError("reset_core while a report may be in flight needs wait_report_beats first")
            self.pending.truncated = self.waited
            self.finish_report()
        # With no commit since a ring reset the ring never reloads the core, and the testbench would wait forever.
        if not self.snapshot_valid:
            raise ValueError("reset_core after a ring reset with no new commit leaves the core unloaded")
        self.reset_state(self.committed)

    def reset_ring(self):
        self.snapshot_valid = False

    def reset_both(self):
        # Both resets overlap: the snapshot is invalid, nothing is sent again, and the core runs
        # with the default configuration until the next commit.
        if self.pending is not None:
            raise ValueError("reset_both while a report may be in flight")
        self.committed = DEFAULT_CONFIG
        self.snapshot_valid = False
        self.reset_state(DEFAULT_CONFIG)

    def wait_report_beats(self, count):
        if self.pending is None or not 1 <= count <= len(self.pending.beats):
            raise ValueError("wait_report_beats %d with no such report beat pending" % count)
        self.waited = count
        if count == len(self.pending.beats):
            self.finish_report()

    def end(self):
        if self.open:
            raise ValueError("stimulus ends inside an occasion")
        self.finish_report()

    def beat(self, beat):
        # ce_ready stays low until the report in flight is taken, so the beat follows it
        self.finish_report()

        # A ce_first beat of a non-zero group is ignored whole, its ce_last included.
        if beat.first and beat.group != 0:
            return
        if beat.first:
            self.start_occasion()
        elif not self.open:
            return

        # ce_last ends the occasion even on a beat that the vector rules discard.
        self.assemble(beat)
        if beat.last:
            self.end_occasion()

    # occasion

    def start_occasion(self):
        self.active = self.received
        self.occasion_number = self.occasion_count
        self.occasion_count = low_bits(self.occasion_count + 1, 16)
        self.open = True
        self.assembly = []
        for covariance in self.sets:
            covariance.written = False
            covariance.flag = 0

    def assemble(self, beat):
        expected = len(self.assembly)
        same_vector = expected == 0 or (beat.prb, beat.ant) == (self.assembly[0].prb, self.assembly[0].ant)
        if beat.group == expected and same_vector:
            self.assembly.append(beat)
        elif beat.group == 0:
            self.assembly = [beat]
        else:
            self.assembly = []
        if len(self.assembly) == 4:
            self.accumulate(self.assembly)
            self.assembly = []

    def accumulate(self, beats):
        subband = self.active.subband(beats[0].prb)
        if subband >= self.active.subband_count():
            return
        vector_exponent, vector = align_vector([(beat.exponent, unpack_beat(beat.data)) for beat in beats])
        run_pass(self.sets[subband], vector_exponent, vector)

    def end_occasion(self):
        self.open = False
        self.assembly = []
        subband_count = self.active.subband_count()
        result = run_engine(self.sets, self.active.layout, subband_count)
        beats = report_beats(self.occasion_number, self.active.layout, subband_count, result)
        self.pending = Report(beats, result)
        self.waited = None

    def finish_report(self):
        if self.pending is not None:
            self.reports.append(self.pending)
            self.pending = None
            self.waited = None


# Stimulus and expected files

def parse_stimulus(text):
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            commands.append(parse_command(words))
        except (ValueError, IndexError) as error:
            raise ValueError("stimulus line %d: %s (%s)" % (number, line.strip(), error)) from None
    if not commands or commands[0][0] != "cfg":
        raise ValueError("stimulus must start with cfg")
    if commands[-1][0] != "end" or [name for name, _ in commands].count("end") != 1:
        raise ValueError("stimulus must finish with a single end")
    return commands


def parse_command(words):
    name, arguments = words[0], words[1:]
    if name == "cfg":
        values = [int(word) for word in arguments]
        if len(values) != 4 or not all(0 <= value < limit for value, limit in zip(values, CONFIG_LIMITS)):
            raise ValueError("bad cfg fields")
        return name, Config(*values)
    if name == "beat":
        if len(arguments) != 7 or len(arguments[6]) != 40:
            raise ValueError("bad beat")
        first, last, group, ant, prb, exponent = (int(word) for word in arguments[:6])
        limits = ((first, 2), (last, 2), (group, 4), (ant, 4), (prb, 512), (exponent, 16))
        if not all(0 <= value < limit for value, limit in limits):
            raise ValueError("beat field out of range")
        return name, Beat(first, last, group, ant, prb, exponent, int(arguments[6], 16))
    if name in ("idle", "wait_report_beats"):
        if len(arguments) != 1 or int(arguments[0]) < 0:
            raise ValueError("bad count")
        return name, int(arguments[0])
    if name in ("reset_core", "reset_ring", "end") and not arguments:
        return name, None
    if name == "reset_both":
        # overlap of the two resets and the phase of their start, in ps; only the testbench uses them
        if len(arguments) != 2 or not 1 <= int(arguments[0]) <= 4000 or not 0 <= int(arguments[1]) < 4000:
            raise ValueError("bad reset_both")
        return name, (int(arguments[0]), int(arguments[1]))
    raise ValueError("unknown command")


def run_commands(commands):
    core = Core()
    for name, argument in commands:
        if name == "cfg":
            core.cfg(argument)
        elif name == "beat":
            core.beat(argument)
        elif name == "wait_report_beats":
            core.wait_report_beats(argument)
        elif name == "reset_core":
            core.reset_core()
        elif name == "reset_ring":
            core.reset_ring()
        elif name == "reset_both":
            core.reset_both()
        elif name == "end":
            core.end()
    return core.reports


def describe_report(report):
    result = report.result
    header = report.beats[0][2]
    fields = [("count", header >> 48), ("layout", header >> 46 & 3), ("subbands", header >> 42 & 15),
              ("mask", result.written_mask), ("Ew", result.wideband_exponent), ("Emax", result.largest_exponent),
              ("l0", result.beam[0]), ("m0", result.beam[1]), ("i13", result.partner),
              ("Qmax", result.beam_metric), ("Smax", result.partner_metric)]
    return " ".join("%s %d" % pair for pair in fields)


def expected_text(reports, title):
    # A cut report lists every beat the model produced, then how many of them arrive.
    lines = [title]
    for number, report in enumerate(reports):
        lines.append("report %d" % number)
        lines.append("# " + describe_report(report))
        lines.extend("rpt %d %d %016x" % beat for beat in report.beats)
        if report.truncated is not None:
            lines.append("truncated %d" % report.truncated)
    lines.append("end")
    return "\n".join(lines) + "\n"


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: winchcombe_model.py STIMULUS")
    with open(arguments[0]) as stimulus:
        reports = run_commands(parse_stimulus(stimulus.read()))
    sys.stdout.write(expected_text(reports, "# expected reports of %s" % arguments[0]))


if __name__ == "__main__":
    main(sys.argv[1:])
