from dataclasses import dataclass, field

EQ_TAPS = 8
PIPE_DEPTH = 24

# SLICER CONSTANTS
T22 = 27146
T30 = 37837
T11 = 13036
T34 = 43790
C45 = 23170
C15 = 31651
S15 = 8481
C22 = 30274
S22 = 12540


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Settings:
    m_nom: int
    recip: int
    mod: int = 0
    adapt_en: int = 1
    centroid_en: int = 1
    loop_en: int = 1
    kp_shift: int = 0
    ki_shift: int = 0
    kc_shift: int = 0
    lms_shift: int = 0
    r1: int = 0
    r2: int = 0
    r3: int = 0
    th12: int = 0
    th23: int = 0
    holdoff: int = 0
    tap_init: list = field(default_factory=lambda: [(16384 if i == EQ_TAPS // 2 else 0, 0)
                                                    for i in range(EQ_TAPS)])

    # REGISTER IMAGE
    def writes(self):
        ctrl = self.adapt_en | self.centroid_en << 1 | self.loop_en << 2 | self.mod << 4
        gains = self.kp_shift | self.ki_shift << 8 | self.kc_shift << 16 | self.lms_shift << 24
        regs = [(0x00, ctrl),
                (0x01, self.m_nom),
                (0x02, self.recip),
                (0x03, gains),
                (0x04, self.r1 | self.r2 << 16),
                (0x05, self.r3),
                (0x06, self.th12 | self.th23 << 16),
                (0x07, self.holdoff)]
        for i, (tap_i, tap_q) in enumerate(self.tap_init):
            regs.append((0x10 + i, (tap_i & 0xFFFF) | (tap_q & 0xFFFF) << 16))
        return regs

    @classmethod
    def from_writes(cls, writes):
        regs = {0x00: 0x7, 0x01: 0, 0x02: 0x10000, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0, 0x07: 0}
        for i in range(EQ_TAPS):
            regs[0x10 + i] = 0x4000 if i == EQ_TAPS // 2 else 0
        for offset, data in writes:
            regs[offset] = data
        ctrl = regs[0x00]
        gains = regs[0x03]
        return cls(m_nom=regs[0x01],
                   recip=regs[0x02] & 0xFFFFF,
                   adapt_en=ctrl & 1,
                   centroid_en=ctrl >> 1 & 1,
                   loop_en=ctrl >> 2 & 1,
                   mod=ctrl >> 4 & 7,
                   kp_shift=gains & 31,
                   ki_shift=gains >> 8 & 31,
                   kc_shift=gains >> 16 & 31,
                   lms_shift=gains >> 24 & 31,
                   r1=regs[0x04] & 0xFFFF,
                   r2=regs[0x04] >> 16 & 0xFFFF,
                   r3=regs[0x05] & 0xFFFF,
                   th12=regs[0x06] & 0xFFFF,
                   th23=regs[0x06] >> 16 & 0xFFFF,
                   holdoff=regs[0x07] & 0xFFFF,
                   tap_init=[(signed(regs[0x10 + i], 16), signed(regs[0x10 + i] >> 16, 16))
                             for i in range(EQ_TAPS)])


# NCO

def mu_from_residue(rho, recip):
    return min(65535, ((rho >> 16) * recip) >> 16)


class StrNco:
    def __init__(self, settings):
        self.m_nom = settings.m_nom
        self.recip = settings.recip
        self.acc = 0

    def step(self, v):
        m = (self.m_nom - v) % (1 << 32)
        a0 = self.acc
        s0 = a0 + m
        a1 = s0 % (1 << 32)
        s1 = a1 + m
        self.acc = s1 % (1 << 32)
        strobes = []
        for wrap, before in ((s0 >> 32, a0), (s1 >> 32, a1)):
            rho = ((1 << 32) - before) % (1 << 32)
            strobes.append((bool(wrap), rho, mu_from_residue(rho, self.recip)))
        return m, strobes


# FARROW

def farrow_component(xm1, x0, x1, x2, u):
    s2 = xm1 - x0 - x1 + x2
    s1 = -xm1 - x0 + 3 * x1 - x2
    a = (s2 * u) >> 12
    c = ((a + s1) * u) >> 12
    return sat(x0 + ((c + 1) >> 1), 12)


def str_farrow(window, mu):
    u = mu >> 4
    return tuple(farrow_component(window[0][part], window[1][part], window[2][part], window[3][part], u)
                 for part in (0, 1))


# ALIGN

class StrAlign:
    def __init__(self):
        self.pend = None

    def step(self, samples):
        queue = ([self.pend] if self.pend is not None else []) + list(samples)
        if len(queue) >= 2:
            self.pend = queue[2] if len(queue) > 2 else None
            return queue[0], queue[1]
        self.pend = queue[0] if queue else None
        return None


# EQUALIZER

def round_output(value):
    return sat((value + (1 << 10)) >> 11, 16)


class StrEqualizer:
    def __init__(self, taps=EQ_TAPS):
        self.taps = taps
        self.line = [(0, 0)] * (taps + 1)

    def step(self, pair, tap_values):
        mid, on = pair
        line = [on, mid] + self.line[:self.taps - 1]
        self.line = line
        outputs = []
        for base in (0, 1):
            acc_r = 0
            acc_i = 0
            for i in range(self.taps):
                tr, ti = tap_values[i]
                dr, di = line[i + base]
                acc_r += tr * dr - ti * di
                acc_i += tr * di + ti * dr
            outputs.append((round_output(acc_r), round_output(acc_i)))
        return outputs[0], outputs[1], line[:self.taps]


# SLICER

def lt(a, b, tangent):
    return (a << 16) < b * tangent


def scaled(radius, constant):
    return (radius * constant) >> 15


def point_set(name, radius, ar, ai):
    diagonal = (scaled(radius, C45), scaled(radius, C45))
    if name == 'A':
        return diagonal
    if name == 'B':
        if lt(ai, ar, T22):
            return radius, 0
        if lt(ar, ai, T22):
            return 0, radius
        return diagonal
    if name == 'C':
        if lt(ai, ar, T30):
            return scaled(radius, C15), scaled(radius, S15)
        if lt(ar, ai, T30):
            return scaled(radius, S15), scaled(radius, C15)
        return diagonal
    if lt(ai, ar, T11):
        return radius, 0
    if lt(ai, ar, T34):
        return scaled(radius, C22), scaled(radius, S22)
    if lt(ar, ai, T11):
        return 0, radius
    if lt(ar, ai, T34):
        return scaled(radius, S22), scaled(radius, C22)
    return diagonal


def str_slicer(y, settings):
    yr, yi = y
    ar = abs(yr)
    ai = abs(yi)
    power = min(65535, (yr * yr + yi * yi) >> 16)
    mod = settings.mod
    if mod == 0:
        name, radius = 'A', settings.r1
    elif mod == 1:
        name, radius = 'B', settings.r1
    elif mod == 2:
        name, radius = ('A', settings.r1) if power < settings.th12 else ('C', settings.r2)
    elif mod == 3:
        if power < settings.th12:
            name, radius = 'A', settings.r1
        elif power < settings.th23:
            name, radius = 'C', settings.r2
        else:
            name, radius = 'D', settings.r3
    else:
        return 0, 0
    dr, di = point_set(name, radius, ar, ai)
    return (-dr if yr < 0 else dr), (-di if yi < 0 else di)


# LMS UPDATER

class StrLms:
    def __init__(self, settings, taps=EQ_TAPS):
        self.taps = taps
        self.shift = 3 + settings.lms_shift
        self.acc = [((tap_i << 8), (tap_q << 8)) for tap_i, tap_q in settings.tap_init]
        self.error = (0, 0)
        self.snapshot = [(0, 0)] * taps
        self.flags = [False, False]
        self.phase = 0
        self.multiply = None

    def tap_values(self):
        return [(ar >> 8, ai >> 8) for ar, ai in self.acc]

    def step(self, load):
        # accumulate stage, from the multiply register of the last step
        if self.multiply is not None:
            parity, products = self.multiply
            for i in range(parity, self.taps, 2):
                pr, pi = products[i]
                ar, ai = self.acc[i]
                self.acc[i] = (sat(ar + (pr >> self.shift), 24), sat(ai + (pi >> self.shift), 24))

        # multiply stage, reads the error register as it stood
        phase = self.phase
        if self.flags[phase]:
            er, ei = self.error
            products = {}
            for i in range(phase, self.taps, 2):
                sr, si = self.snapshot[i]
                products[i] = (er * sr + ei * si, ei * sr - er * si)
            self.multiply = (phase, products)
            self.flags[phase] = False
        else:
            self.multiply = None

        if load is not None:
            self.error, self.snapshot = load
            self.flags = [True, True]
        self.phase ^= 1


# GARDNER DETECTOR

class StrTed:
    def __init__(self):
        self.previous = (0, 0)

    def step(self, y_on, y_mid):
        yr, yi = y_on
        mr, mi = y_mid
        pr, pi = self.previous
        self.previous = y_on
        return sat((mr * (pr - yr) + mi * (pi - yi)) >> 10, 24)


# TAP CENTROID

class StrCentroid:
    def __init__(self, taps=EQ_TAPS):
        self.taps = taps
        self.index = 0
        self.entry = (0, 0)
        self.partial = 0
        self.value = 0
        self.delayed = 0

    def step(self, acc):
        self.delayed = self.value
        q, power = self.entry
        term = (2 * q - (self.taps - 1)) * power
        if q == self.taps - 1:
            self.value = self.partial + term
        self.partial = term if q == 0 else self.partial + term
        ar, ai = acc[self.index]
        tr = ar >> 12
        ti = ai >> 12
        self.entry = (self.index, tr * tr + ti * ti)
        self.index = (self.index + 1) % self.taps


# LOOP FILTER

class StrLoopFilter:
    def __init__(self, settings):
        self.settings = settings
        self.integrator = 0
        self.v = 0

    def step(self, e_ret, centroid):
        s = self.settings
        if not s.loop_en:
            return None
        eps = sat(e_ret - ((centroid >> s.kc_shift) if s.centroid_en else 0), 24)
        integrator = sat(self.integrator + ((eps << 16) >> s.ki_shift), 32)
        self.v = sat(((eps << 16) >> s.kp_shift) + integrator, 32)
        self.integrator = integrator
        return eps


# CARRIER

@dataclass
class Symbol:
    index: int
    step: int
    y_on: tuple
    y_mid: tuple
    decision: tuple
    strobe_time: float


class StrCarrier:
    """One carrier datapath, advanced one step per accepted sample pair."""

    def __init__(self, settings, mu_rule=None, trace=None):
        self.settings = settings
        self.nco = StrNco(settings)
        self.align = StrAlign()
        self.equalizer = StrEqualizer()
        self.lms = StrLms(settings)
        self.ted = StrTed()
        self.centroid = StrCentroid()
        self.loop_filter = StrLoopFilter(settings)
        self.mu_rule = mu_rule
        self.trace = trace
        self.pending = {}
        self.symbols = []
        self.strobes = []
        self.step_index = 0

    def schedule(self, step, key, value):
        self.pending.setdefault(step, {})[key] = value

    def run(self, samples, steps=None):
        """Run over a list of complex integer samples (I, Q), two per step."""
        count = len(samples) // 2 if steps is None else steps
        for _ in range(count):
            self.step(samples)
        return self.symbols

    def step(self, samples):
        j = self.step_index
        now = self.pending.pop(j, {})
        record = {}

        def sample(n):
            return samples[n] if 0 <= n < len(samples) else (0, 0)

        # NCO, mu, Farrow and align are a feed-forward pipeline, so they are
        # evaluated at the NCO step and their results are placed at the step
        # at which the stage table writes them.
        v_now = self.loop_filter.v
        m, strobes = self.nco.step(v_now)
        record['A'] = self.nco.acc
        record['M'] = m
        record['w'] = (int(strobes[0][0]), int(strobes[1][0]))
        new_samples = []
        mus = []
        for copy, (wrap, rho, mu) in enumerate(strobes):
            if self.mu_rule is not None:
                mu = self.mu_rule(rho, m, self.settings.recip)
            mus.append(mu)
            if wrap:
                first = 2 * j + copy
                value = str_farrow([sample(first - 1), sample(first), sample(first + 1),
                                    sample(first + 2)], mu)
                new_samples.append((value, first + mu / 65536.0))
                self.strobes.append((j, copy, first, rho, m, mu))
        self.schedule(j + 2, 'mu', tuple(mus))
        self.schedule(j + 6, 'farrow', tuple(value for value, _ in new_samples))
        pair = self.align.step(new_samples)
        if pair is not None:
            self.schedule(j + 7, 'pair', (pair[0][0], pair[1][0], j, pair[1][1]))
            self.schedule(j + 8, 'equalize', (pair[0][0], pair[1][0], j, pair[1][1]))

        # equalizer first stage reads the taps as they stand at this step
        if 'equalize' in now:
            mid, on, nco_step, strobe_time = now['equalize']
            y_on, y_mid, snapshot = self.equalizer.step((mid, on), self.lms.tap_values())
            k = len(self.symbols)
            decision = str_slicer(y_on, self.settings)
            e_ted = self.ted.step(y_on, y_mid)
            self.symbols.append(Symbol(k, nco_step, y_on, y_mid, decision, strobe_time))
            self.schedule(j + 2, 'y', (k, y_on, y_mid))
            self.schedule(j + 4, 'd', decision)
            self.schedule(j + 4, 'e_ted', e_ted)
            self.schedule(j + 5, 'e_ret', e_ted)
            self.schedule(j + 6, 'loop', e_ted)
            s = self.settings
            if s.adapt_en and s.mod < 4 and k >= s.holdoff:
                error = (sat(decision[0] - y_on[0], 16), sat(decision[1] - y_on[1], 16))
                self.schedule(j + 5, 'ER', (error, snapshot))

        # loop filter reads e_ret as it stands and C as it stood one step earlier
        if 'loop' in now:
            record['eps'] = self.loop_filter.step(now['loop'], self.centroid.delayed)

        # centroid reads the accumulators before this step's update
        self.centroid.step(self.lms.acc)

        record['phi'] = self.lms.phase
        self.lms.step(now.get('ER'))

        if self.trace is not None:
            self.trace(j, record, now, self)
        self.step_index += 1
