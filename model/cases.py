import math
from dataclasses import dataclass, field

from str_carrier import EQ_TAPS, Settings
from stimulus import FS, MODULATION_CODE, ring_radii


@dataclass
class Case:
    name: str
    modulation: str
    symbol_rate: float
    ppm: float = 0.0
    pairs: int = 24000
    seed: int = 1
    esn0_db: float = 20.0
    amplitude: float = 0.4
    echoes: tuple = ()
    kp_shift: int = 7
    ki_shift: int = 15
    kc_shift: int = 12
    lms_shift: int = 8
    holdoff: int = 256
    adapt_en: int = 1
    centroid_en: int = 1
    loop_en: int = 1
    locks: bool = True
    taps: list = field(default_factory=lambda: [(1.0, 0.0) if i == EQ_TAPS // 2 else (0.0, 0.0)
                                                for i in range(EQ_TAPS)])

    def m_nom(self):
        return round(2 ** 33 * self.symbol_rate / FS)

    def settings(self):
        m_nom = self.m_nom()
        radii = [round(self.amplitude * radius * 2 ** 14) for radius in ring_radii(self.modulation)]
        radii += [0] * (3 - len(radii))
        real = [self.amplitude * radius for radius in ring_radii(self.modulation)]
        thresholds = [round(((inner + outer) / 2) ** 2 * 2 ** 12) for inner, outer in zip(real, real[1:])]
        thresholds += [0] * (2 - len(thresholds))
        if self.modulation not in ('16apsk', '32apsk'):
            radii[1:] = [0, 0]
            thresholds = [0, 0]
        if self.modulation == '16apsk':
            thresholds[1] = 0
        return Settings(m_nom=m_nom,
                        recip=2 ** 48 // m_nom,
                        mod=MODULATION_CODE[self.modulation],
                        adapt_en=self.adapt_en,
                        centroid_en=self.centroid_en,
                        loop_en=self.loop_en,
                        kp_shift=self.kp_shift,
                        ki_shift=self.ki_shift,
                        kc_shift=self.kc_shift,
                        lms_shift=self.lms_shift,
                        r1=radii[0], r2=radii[1], r3=radii[2],
                        th12=thresholds[0], th23=thresholds[1],
                        holdoff=self.holdoff,
                        tap_init=[(round(re * 2 ** 14), round(im * 2 ** 14)) for re, im in self.taps])


def polar(magnitude, degrees):
    return magnitude * math.cos(math.radians(degrees)), magnitude * math.sin(math.radians(degrees))


MULTIPATH = ((1, polar(0.15, 40)), (2, polar(0.08, -110)), (-1, polar(0.05, 150)))

# Small distinct values on every tap, so that a tap loaded into the wrong
# place changes the symbols
FIXED_TAPS = [(0.004, -0.002), (-0.006, 0.003), (0.010, 0.005), (-0.020, 0.004),
              (0.980, 0.010), (0.015, -0.006), (-0.008, 0.002), (0.003, 0.001)]

CASES = {case.name: case for case in [
    Case('qpsk_1212', 'qpsk', 1.212e9, seed=11, esn0_db=16.0),
    Case('8psk_1212_p200', '8psk', 1.212e9, ppm=200.0, seed=12, esn0_db=20.0),
    Case('16apsk_1212_m200', '16apsk', 1.212e9, ppm=-200.0, seed=13, esn0_db=22.0),
    Case('32apsk_1212_mp', '32apsk', 1.212e9, seed=14, esn0_db=25.0, amplitude=0.35,
         echoes=tuple((delay, complex(*gain)) for delay, gain in MULTIPATH)),
    Case('qpsk_100', 'qpsk', 100e6, seed=15, esn0_db=16.0, kp_shift=8, ki_shift=16),
    Case('64apsk_1212_fixed', '64apsk', 1.212e9, seed=16, esn0_db=28.0, adapt_en=0, centroid_en=0,
         taps=FIXED_TAPS),
    Case('8psk_600_retune', '8psk', 600e6, pairs=8000, seed=17, esn0_db=20.0, ki_shift=14),

    # SETTINGS AT THE ENDS OF THEIR RANGES
    # Short cases that need not lock. They exist so that the symbols depend on settings that the
    # cases above never use: the loop open, gain shifts above 16, an integrator driven against both
    # limits with a large centroid term, an LMS step that drives the tap accumulators against both
    # limits, and a centroid term whose low bits reach an integrator that stays in range.
    Case('qpsk_1212_open', 'qpsk', 1.212e9, pairs=3000, seed=31, esn0_db=16.0, amplitude=0.5, loop_en=0,
         lms_shift=0, holdoff=0, locks=False),
    Case('32apsk_1212_narrow', '32apsk', 1.212e9, pairs=3000, seed=32, esn0_db=25.0, kp_shift=18,
         ki_shift=24, kc_shift=20, locks=False),
    Case('qpsk_1212_rails', 'qpsk', 1.212e9, pairs=3000, seed=33, esn0_db=16.0, kp_shift=20, ki_shift=0,
         kc_shift=6, locks=False),
    Case('qpsk_1212_centroid', 'qpsk', 1.212e9, pairs=3000, seed=34, esn0_db=16.0, kc_shift=8, locks=False),
]}

# LOCK RUNS
# The case files above that must lock, plus the rates and offsets that bound the range.
LOCK_RUNS = {name: case for name, case in CASES.items() if case.locks}
LOCK_RUNS.update({case.name: case for case in [
    Case('qpsk_1200_p200', 'qpsk', 1.2e9, ppm=200.0, seed=21, esn0_db=16.0),
    Case('qpsk_1200_m200', 'qpsk', 1.2e9, ppm=-200.0, seed=22, esn0_db=16.0),
    Case('8psk_100_p200', '8psk', 100e6, ppm=200.0, pairs=96000, seed=23, esn0_db=20.0, kp_shift=8,
         ki_shift=16),
    Case('8psk_100_m200', '8psk', 100e6, ppm=-200.0, pairs=96000, seed=24, esn0_db=20.0, kp_shift=8,
         ki_shift=16),
    Case('16apsk_1200_mp_p200', '16apsk', 1.2e9, ppm=200.0, seed=25, esn0_db=22.0, amplitude=0.35,
         echoes=tuple((delay, complex(*gain)) for delay, gain in MULTIPATH)),
]})
