import copy
import math
from dataclasses import dataclass, field

import numpy as np

# NUMBER FORMATS
MASK24 = (1 << 24) - 1
QAM_POINTS = (4, 16, 64, 256, 1024)
QAM_LEVELS = (2, 4, 8, 16, 32)
PE_SHIFT = (1, 3, 5, 7, 9)
LOCK_FULL = 255
LOCK_STEP_DOWN = 16

SINE_TABLE = tuple(round(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024)) for k in range(256))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sine10(phase10):
    quadrant = (phase10 >> 8) & 3
    index = phase10 & 255
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def sin_cos(phase24):
    phase10 = (phase24 >> 14) & 1023
    return sine10((phase10 + 256) & 1023), sine10(phase10)


COS_SIN_TABLE = tuple(sin_cos(p << 14) for p in range(1024))
OPERAND_RESET = COS_SIN_TABLE[0]


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    stream_en: int = 0b11
    loop_en: int = 0b1111
    lms_en: int = 1
    qam: tuple = (4, 4)
    kp: tuple = (8, 8, 8, 8)
    ki: tuple = (1, 1, 1, 1)
    mu: int = 8
    lock_thr: int = 128
    map: tuple = ((0, 0), (0, 0), (0, 0), (0, 0))
    w_init: tuple = (((1024, 0), (0, 0)), ((0, 0), (1024, 0)))

    def __post_init__(self):
        checks = [
            (0 <= self.stream_en <= 3, "stream_en"),
            (0 <= self.loop_en <= 15, "loop_en"),
            (self.lms_en in (0, 1), "lms_en"),
            (len(self.qam) == 2 and all(0 <= q <= 4 for q in self.qam), "qam"),
            (len(self.kp) == 4 and all(0 <= k <= 15 for k in self.kp), "kp"),
            (len(self.ki) == 4 and all(0 <= k <= 15 for k in self.ki), "ki"),
            (0 <= self.mu <= 31, "mu"),
            (0 <= self.lock_thr < (1 << 14), "lock_thr"),
            (len(self.map) == 4 and all(len(row) == 2 and all(-32768 <= m <= 32767 for m in row) for row in self.map), "map"),
            (all(-32768 <= part <= 32767 for row in self.w_init for entry in row for part in entry), "w_init"),
        ]
        for ok, name in checks:
            if not ok:
                raise ValueError(f"config field {name} out of range")

    def registers(self):
        stream = self.stream_en | (self.loop_en << 4) | (self.lms_en << 8) | (self.qam[0] << 16) | (self.qam[1] << 20)
        gain = 0
        for k in range(4):
            gain |= (self.kp[k] | (self.ki[k] << 4)) << (8 * k)
        regs = [(0x020, stream), (0x024, gain), (0x028, self.mu), (0x02C, self.lock_thr)]
        for k in range(4):
            for s in range(2):
                regs.append((0x040 + 4 * (2 * k + s), self.map[k][s] & 0xFFFF))
        for i in range(2):
            for j in range(2):
                re, im = self.w_init[i][j]
                regs.append((0x060 + 4 * (2 * i + j), (re & 0xFFFF) | ((im & 0xFFFF) << 16)))
        return regs

    @classmethod
    def from_registers(cls, regs):
        stream = regs.get(0x020, 0)
        gain = regs.get(0x024, 0)
        qam = tuple(min((stream >> shift) & 7, 4) for shift in (16, 20))
        return cls(
            stream_en=stream & 3,
            loop_en=(stream >> 4) & 15,
            lms_en=(stream >> 8) & 1,
            qam=qam,
            kp=tuple((gain >> (8 * k)) & 15 for k in range(4)),
            ki=tuple((gain >> (8 * k + 4)) & 15 for k in range(4)),
            mu=regs.get(0x028, 0) & 31,
            lock_thr=regs.get(0x02C, 0) & 0x3FFF,
            map=tuple(tuple(signed(regs.get(0x040 + 4 * (2 * k + s), 0), 16) for s in range(2)) for k in range(4)),
            w_init=tuple(tuple((signed(regs.get(0x060 + 4 * (2 * i + j), 0), 16),
                                signed(regs.get(0x060 + 4 * (2 * i + j), 0) >> 16, 16)) for j in range(2)) for i in range(2)),
        )


@dataclass
class Commit:
    edge: int                 # activation edge E, new values from E+1
    config: Config
    restart: bool = False


@dataclass
class Stimulus:
    valid: list
    pilot: list
    ant0_i: list
    ant0_q: list
    ant1_i: list
    ant1_q: list

    def __len__(self):
        return len(self.valid)

    def line(self, n):
        return (self.valid[n], self.pilot[n], self.ant0_i[n], self.ant0_q[n], self.ant1_i[n], self.ant1_q[n])

    def packed(self, n):
        valid, pilot, a0i, a0q, a1i, a1q = self.line(n)
        word = (valid << 44) | (pilot << 40)
        for shift, value in ((30, a0i), (20, a0q), (10, a1i), (0, a1q)):
            word |= (value & 0x3FF) << shift
        return word

    def __add__(self, other):
        return Stimulus(*(list(a) + list(b) for a, b in zip(self.fields(), other.fields())))

    def fields(self):
        return (self.valid, self.pilot, self.ant0_i, self.ant0_q, self.ant1_i, self.ant1_q)

    @classmethod
    def idle(cls, count):
        return cls(*([0] * count for _ in range(6)))


# CYCLE MODEL
class Model:
    def __init__(self, config, lms_engines=1):
        if lms_engines not in (1, 2):
            raise ValueError("LMS_ENGINES must be 1 or 2")
        self.lms_engines = lms_engines
        self.config = config
        self.edge = -1
        self.samples = 0
        self.stamp = 0
        self.pending = None

        # common pipeline, stages 0..12 (None = stage valid low)
        self.common = [None] * 13

        # per-stream pipeline, stages 3..10 (index = stage)
        self.stream = [[None] * 11 for _ in range(2)]

        self.operand = [OPERAND_RESET] * 4
        self.phi = [0] * 4
        self.integ = [0] * 4
        self.loop_out = [0] * 4
        self.acc = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        self.lock_count = [0, 0]
        self.lock = [0, 0]
        self.slot = 0

        self.words = ([], [])
        self.phases = ([], [], [], [])
        self._restart(config, restart=True, streams=0, loops=0)

    # restart
    def _clear_loop(self, k):
        self.phi[k] = 0
        self.integ[k] = 0
        self.loop_out[k] = 0
        self.operand[k] = OPERAND_RESET

    def _clear_row(self, config, i):
        self.acc[i] = [(re << 8, im << 8) for re, im in config.w_init[i]]
        self.lock_count[i] = 0
        self.lock[i] = 0

    def _restart(self, config, restart, streams, loops):
        if restart:
            streams, loops = 3, 15
            self.slot = 0
        for i in range(2):
            if streams >> i & 1:
                self._clear_row(config, i)
        for k in range(4):
            if loops >> k & 1:
                self._clear_loop(k)
        return streams, loops

    def busy(self):
        return any(stage is not None for stage in self.common)

    def commit(self, config, restart=False):
        """Activate config at the edge just stepped (E); it applies from the next edge."""
        old = self.config
        streams = config.stream_en & ~old.stream_en & 3
        loops = config.loop_en & ~old.loop_en & 15
        self.pending = (config, restart, streams, loops)
        self.config = config
        self.stamp = self.samples
        return self.stamp

    def coefficients(self):
        return [[(re >> 8, im >> 8) for re, im in row] for row in self.acc]

    def step(self, valid, pilot=0, a0i=0, a0q=0, a1i=0, a1q=0):
        self.edge += 1
        edge = self.edge
        cfg = self.config
        common = self.common
        stream = self.stream
        enabled = (cfg.stream_en & 1, cfg.stream_en >> 1 & 1)
        loop_on = [cfg.loop_en >> k & 1 for k in range(4)]
        operand_old = self.operand
        operand_new = list(operand_old)
        acc_updates = []

        # EDGE 13 OPERAND REGISTERS
        if common[12] is not None:
            for k in range(4):
                if loop_on[k]:
                    operand_new[k] = COS_SIN_TABLE[self.phi[k] >> 14]

        # EDGE 12 PHASE ACCUMULATORS
        if common[11] is not None:
            for k in range(4):
                if loop_on[k]:
                    self.phi[k] = (self.phi[k] + self.loop_out[k]) & MASK24
                    self.phases[k].append((edge, self.phi[k]))

        # EDGE 11 LOOP FILTERS AND LMS ACCUMULATORS
        if common[10] is not None:
            oe = common[10][1]
            for k in range(4):
                if loop_on[k]:
                    integ = (self.integ[k] + (oe[k] << cfg.ki[k])) & MASK24
                    self.integ[k] = integ
                    self.loop_out[k] = ((oe[k] << cfg.kp[k]) + integ) & MASK24
        for i in range(2):
            entry = stream[i][10]
            if entry is not None and enabled[i] and cfg.lms_en:
                j, g_re, g_im = entry
                a_re, a_im = self.acc[i][j]
                a_re = sat(a_re + sat(g_re >> cfg.mu, 24), 24)
                a_im = sat(a_im + sat(g_im >> cfg.mu, 24), 24)
                acc_updates.append((i, j, (a_re, a_im)))

        # EDGE 10 OSCILLATOR ERRORS AND LMS GRADIENTS
        new10 = [None, None]
        if common[9] is not None:
            line, x, sums = common[9]
            oe = tuple(sat(rnd(v, 14), 16) for v in sums)
            common10 = (line, oe)
            select = self.slot
            self.slot = (select + 1) & 3
            for i in range(2):
                entry = stream[i][9]
                if entry is None or not enabled[i]:
                    continue
                if self.lms_engines == 1:
                    if select >> 1 != i:
                        continue
                j = select & 1
                eb_re, eb_im = entry
                x_re, x_im = x[j]
                new10[i] = (j, eb_re * x_re + eb_im * x_im, eb_im * x_re - eb_re * x_im)
        else:
            common10 = None

        # EDGE 9 MAP PRODUCTS AND ERROR BACK-ROTATION
        new9 = [None, None]
        for i in range(2):
            entry = stream[i][8]
            if entry is not None and enabled[i]:
                new9[i] = (sat(rnd(entry[1], 11), 14), sat(rnd(entry[2], 11), 14))
        if common[8] is not None:
            line, x = common[8]
            pe = [stream[s][8][0] if new9[s] is not None else 0 for s in range(2)]
            sums = tuple(m0 * pe[0] + m1 * pe[1] for m0, m1 in cfg.map)
            common9 = (line, x, sums)
        else:
            common9 = None

        # EDGE 8 PHASE ERROR, WORD, LOCK
        new8 = [None, None]
        for i in range(2):
            entry = stream[i][7]
            if entry is None or not enabled[i]:
                continue
            d_re, d_im, e_re, e_im, z_re, z_im, clip, c, s = entry
            shift = PE_SHIFT[cfg.qam[i]]
            pe = sat((z_im * d_re - z_re * d_im) >> shift, 16)
            new8[i] = (pe, e_re * c - e_im * s, e_re * s + e_im * c)

            count = self.lock_count[i]
            if abs(e_re) <= cfg.lock_thr and abs(e_im) <= cfg.lock_thr:
                count = min(count + 1, LOCK_FULL)
            else:
                count = max(count - LOCK_STEP_DOWN, 0)
            self.lock_count[i] = count
            if count == LOCK_FULL:
                self.lock[i] = 1
            elif count == 0:
                self.lock[i] = 0

            line, pilot_bit = common[7][0], common[7][2]
            word = (pilot_bit << 31) | (self.lock[i] << 30) | (clip << 28) | ((z_re & 0x3FFF) << 14) | (z_im & 0x3FFF)
            self.words[i].append((edge, line, word))

        # EDGE 7 SLICER
        new7 = [None, None]
        for i in range(2):
            entry = stream[i][6]
            if entry is None or not enabled[i]:
                continue
            z_re, z_im, clip, c, s = entry
            top = QAM_LEVELS[cfg.qam[i]] - 1
            d_re = min(max(2 * (z_re >> 9) + 1, -top), top)
            d_im = min(max(2 * (z_im >> 9) + 1, -top), top)
            new7[i] = (d_re, d_im, sat((d_re << 8) - z_re, 14), sat((d_im << 8) - z_im, 14), z_re, z_im, clip, c, s)

        # EDGE 6 SOFT SYMBOL
        new6 = [None, None]
        for i in range(2):
            entry = stream[i][5]
            if entry is None or not enabled[i]:
                continue
            sum_re, sum_im, clip, c, s = entry
            z_re = rnd(sum_re, 11)
            z_im = rnd(sum_im, 11)
            z_re_sat = sat(z_re, 14)
            z_im_sat = sat(z_im, 14)
            clip = clip | (z_re != z_re_sat) | (z_im != z_im_sat)
            new6[i] = (z_re_sat, z_im_sat, int(clip), c, s)

        # EDGE 5 TRANSMIT ROTATORS
        new5 = [None, None]
        for i in range(2):
            entry = stream[i][4]
            if entry is None or not enabled[i]:
                continue
            y_re, y_im, clip = entry
            c, s = operand_old[2 + i]
            new5[i] = (y_re * c + y_im * s, y_im * c - y_re * s, clip, c, s)

        # EDGE 4 EQUALIZER OUTPUT
        new4 = [None, None]
        for i in range(2):
            entry = stream[i][3]
            if entry is None or not enabled[i]:
                continue
            y_re = rnd(entry[0], 10)
            y_im = rnd(entry[1], 10)
            y_re_sat = sat(y_re, 14)
            y_im_sat = sat(y_im, 14)
            new4[i] = (y_re_sat, y_im_sat, int(y_re != y_re_sat or y_im != y_im_sat))

        # EDGE 3 EQUALIZER PRODUCTS
        new3 = [None, None]
        if common[2] is not None:
            x = common[2][1]
            (x0_re, x0_im), (x1_re, x1_im) = x
            for i in range(2):
                if not enabled[i]:
                    continue
                (w0_re, w0_im), (w1_re, w1_im) = [(re >> 8, im >> 8) for re, im in self.acc[i]]
                new3[i] = (w0_re * x0_re - w0_im * x0_im + w1_re * x1_re - w1_im * x1_im,
                           w0_re * x0_im + w0_im * x0_re + w1_re * x1_im + w1_im * x1_re)

        # EDGE 2 RECEIVE ROTATOR OUTPUT
        if common[1] is not None:
            line, pilot_bit, sums = common[1]
            common2 = (line, tuple((rnd(a, 10), rnd(b, 10)) for a, b in sums), pilot_bit)
        else:
            common2 = None

        # EDGE 1 RECEIVE ROTATOR PRODUCTS
        if common[0] is not None:
            line, pilot_bit, r = common[0]
            sums = []
            for a in range(2):
                c, s = operand_old[a]
                r_i, r_q = r[a]
                sums.append((r_i * c + r_q * s, r_q * c - r_i * s))
            common1 = (line, pilot_bit, tuple(sums))
        else:
            common1 = None

        # EDGE 0 INPUT REGISTER
        if valid:
            for value in (a0i, a0q, a1i, a1q):
                if not -512 <= value <= 511:
                    raise ValueError(f"antenna sample {value} outside 10 bits at line {edge}")
            common0 = (edge, pilot & 1, ((a0i, a0q), (a1i, a1q)))
            self.samples += 1
        else:
            common0 = None

        # SHIFT
        def carry(entry):
            return None if entry is None else (entry[0], entry[1], entry[2])

        self.common = [
            common0,
            common1,
            common2,
            None if common[2] is None else (common[2][0], common[2][1], common[2][2]),
            carry(common[3]),
            carry(common[4]),
            carry(common[5]),
            carry(common[6]),
            None if common[7] is None else (common[7][0], common[7][1]),
            common9,
            common10,
            None if common[10] is None else (common[10][0],),
            None if common[11] is None else (common[11][0],),
        ]
        for i in range(2):
            stream[i] = [None, None, None, new3[i], new4[i], new5[i], new6[i], new7[i], new8[i], new9[i], new10[i]]
        for i, j, value in acc_updates:
            self.acc[i][j] = value
        self.operand = operand_new

        # RESTART AT E+1
        # The restart wins over this edge's updates, so a word formed now on a
        # cleared row carries lock 0 and a cleared loop records phase 0.
        if self.pending is not None:
            config, restart, streams, loops = self.pending
            self.pending = None
            streams, loops = self._restart(config, restart, streams, loops)
            for i in range(2):
                if streams >> i & 1 and self.words[i] and self.words[i][-1][0] == edge:
                    at, line, word = self.words[i][-1]
                    self.words[i][-1] = (at, line, word & ~(1 << 30))
            for k in range(4):
                if loops >> k & 1 and self.phases[k] and self.phases[k][-1][0] == edge:
                    self.phases[k][-1] = (edge, 0)

    def registers(self):
        """Register state after the last edge, for the edge trace."""
        return {
            "edge": self.edge,
            "common": list(self.common),
            "stream": [list(s) for s in self.stream],
            "operand": list(self.operand),
            "phi": list(self.phi),
            "integ": list(self.integ),
            "loop_out": list(self.loop_out),
            "acc": [list(row) for row in self.acc],
            "lock_count": list(self.lock_count),
            "lock": list(self.lock),
            "slot": self.slot,
        }

    def snapshot(self):
        return copy.deepcopy(self)


@dataclass
class Result:
    words: tuple
    phases: tuple
    stamps: list
    coefficients: list
    phase: list
    lock: list
    samples: int
    trace: list = field(default_factory=list)

    def end_registers(self):
        regs = [(re & 0xFFFF) | ((im & 0xFFFF) << 16) for row in self.coefficients for re, im in row]
        regs += list(self.phase)
        regs += [self.stamps[-1] if self.stamps else 0, self.samples & 0xFFFFFFFF, self.lock[0] | (self.lock[1] << 1)]
        return regs


def simulate(stimulus, config, commits=(), lms_engines=1, trace_edges=None, model=None, start=0):
    """Run stimulus lines from `start`; commits are applied after stepping their edge."""
    if model is None:
        model = Model(config, lms_engines)
    pending = sorted(commits, key=lambda c: c.edge)
    stamps = []
    trace = []
    index = 0
    while index < len(pending) and pending[index].edge < start:
        index += 1
    for n in range(start, len(stimulus)):
        model.step(*stimulus.line(n))
        while index < len(pending) and pending[index].edge == n:
            stamps.append(model.commit(pending[index].config, pending[index].restart))
            index += 1
        if trace_edges is not None and n in trace_edges:
            trace.append(model.registers())

    # drain the pipeline
    for _ in range(16):
        model.step(0)
    return Result(
        words=tuple(list(w) for w in model.words),
        phases=tuple(list(p) for p in model.phases),
        stamps=stamps,
        coefficients=model.coefficients(),
        phase=list(model.phi),
        lock=list(model.lock),
        samples=model.samples,
        trace=trace,
    )


# WORD FIELDS
def word_soft(word):
    return signed(word >> 14, 14), signed(word, 14)


def slicer_error_power(words, qam_code, first=0, last=None):
    """Mean |d - z|^2 over words[first:last], in symbol units squared."""
    top = QAM_LEVELS[qam_code] - 1
    total = 0.0
    count = 0
    for word in words[first:last]:
        for z in word_soft(word):
            d = min(max(2 * (z >> 9) + 1, -top), top)
            total += ((d << 8) - z) ** 2
        count += 1
    return total / max(count, 1) / 65536.0


def error_power_falls(words, qam_code, window=200, ratio=0.5, level=None):
    """DR-1 check: slicer error power at the end is below `ratio` of the start and below `level`."""
    if len(words) < 3 * window:
        return False
    start = slicer_error_power(words, qam_code, 0, window)
    end = slicer_error_power(words, qam_code, len(words) - window)
    if end >= ratio * start:
        return False
    return level is None or end < level


# STIMULUS GENERATOR
def los_channel(rng=None, imbalance=0.1):
    """2x2 line-of-sight channel at the optimum antenna spacing, with gain and phase spread."""
    h = np.array([[1.0, -1j], [-1j, 1.0]]) / math.sqrt(2)
    if rng is not None:
        h = h * (1 + imbalance * (rng.standard_normal((2, 2)) + 1j * rng.standard_normal((2, 2))) / 2)
    return h


def phase_sensitivity(h):
    """2x4 matrix of stream phase error per oscillator phase error (RX0, RX1, TX0, TX1)."""
    g = np.linalg.inv(h) * h.T
    return np.hstack([g.real, np.eye(2)])


def map_from_channel(h, streams=0b11):
    sens = phase_sensitivity(h)
    rows = [s for s in range(2) if streams >> s & 1]
    pinv = np.zeros((4, 2))
    pinv[:, rows] = np.linalg.pinv(sens[rows, :])
    return tuple(tuple(int(np.clip(round(v * 16384), -32768, 32767)) for v in row) for row in pinv)


def w_from_channel(h, scale, rng=None, perturb=0.0):
    """Coefficients for y = 256 * symbol from r = scale * H * symbol, 1024 = unity."""
    gain = 1024 * 256 / (scale * 2047 / 1024) * 2048 / 2047
    w = np.linalg.inv(h) * gain
    if rng is not None and perturb:
        w = w * (1 + perturb * (rng.standard_normal((2, 2)) + 1j * rng.standard_normal((2, 2))) / math.sqrt(2))
    return tuple(tuple((int(np.clip(round(w[i, j].real), -32768, 32767)), int(np.clip(round(w[i, j].imag), -32768, 32767)))
                       for j in range(2)) for i in range(2))


def input_scale(h, qam_codes, full=480):
    top = [QAM_LEVELS[q] - 1 for q in qam_codes]
    peak = max(sum(abs(h[a, s]) * top[s] * math.sqrt(2) for s in range(2)) for a in range(2))
    return full / peak


def mean_x_power(h, qam_codes, scale):
    energy = [2 * (QAM_LEVELS[q] ** 2 - 1) / 3 for q in qam_codes]
    x_gain = 2047 / 1024 * scale
    return max(sum(abs(h[a, s]) ** 2 * energy[s] for s in range(2)) for a in range(2)) * x_gain ** 2


def mu_for(h, qam_codes, scale, step_log2=6):
    """mu that gives a step on z of about 2^-step_log2 of the error per update."""
    return int(np.clip(round(math.log2(mean_x_power(h, qam_codes, scale))) - 18 + step_log2, 0, 31))


def qam_symbols(rng, qam_code, count):
    levels = QAM_LEVELS[qam_code]
    return (2 * rng.integers(0, levels, count) - (levels - 1)) + 1j * (2 * rng.integers(0, levels, count) - (levels - 1))


@dataclass
class PhaseNoise:
    step_rad: float = 3e-5           # Wiener step per sample
    offset_rad: tuple = (0.0, 0.0, 0.0, 0.0)   # frequency offset per sample
    start_rad: tuple = (0.0, 0.0, 0.0, 0.0)


def make_stimulus(rng, h, qam_codes, count, scale, snr_db=40.0, noise=PhaseNoise(), pilot_every=128,
                  valid=None, stream_on=(1, 1)):
    """Random QAM through the channel with four oscillator phase processes; returns (Stimulus, symbols, phases)."""
    symbols = np.array([qam_symbols(rng, q, count) if on else np.zeros(count, complex)
                        for q, on in zip(qam_codes, stream_on)])
    n = np.arange(count)
    theta = np.array([noise.start_rad[k] + noise.offset_rad[k] * n
                      + np.cumsum(noise.step_rad * rng.standard_normal(count)) for k in range(4)])
    tx = symbols * np.exp(1j * theta[2:4])
    rx = (h @ tx) * np.exp(1j * theta[0:2]) * scale
    signal_power = np.mean(np.abs(rx) ** 2) / 2
    sigma = math.sqrt(signal_power / 10 ** (snr_db / 10))
    rx = rx + sigma * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape))
    samples = np.round(np.concatenate([rx.real, rx.imag])).astype(int)
    if samples.max() > 511 or samples.min() < -512:
        raise ValueError("stimulus clips at the 10-bit input")
    if valid is None:
        valid = np.ones(count, int)
    valid = np.asarray(valid, int)
    pilot = ((n % pilot_every) == 0).astype(int) * valid
    columns = [[int(v) for v in valid * samples[row]] for row in (0, 2, 1, 3)]
    stim = Stimulus([int(v) for v in valid], [int(p) for p in pilot], *columns)
    return stim, symbols, theta
