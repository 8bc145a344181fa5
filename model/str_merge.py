from collections import deque

CARRIERS = 4
MERGE_SYMBOLS = 512
BEAT_SYMBOLS = 4
CREDIT_MAX = 127


def beat_word(symbols):
    word = 0
    for position, symbol in enumerate(symbols):
        word |= (symbol & 0xFFFFFFFF) << (32 * position)
    return word


def beat_symbols(word):
    return [word >> (32 * position) & 0xFFFFFFFF for position in range(BEAT_SYMBOLS)]


def expected_beats(symbols):
    """Full beats that the link carries for one carrier's symbols, in order."""
    full = len(symbols) // BEAT_SYMBOLS * BEAT_SYMBOLS
    return [beat_word(symbols[n:n + BEAT_SYMBOLS]) for n in range(0, full, BEAT_SYMBOLS)]


class StrMerge:
    """One carrier's merge buffer, counted in symbols."""

    def __init__(self):
        self.beats = deque()
        self.partial = []
        self.overflow = False

    def held(self):
        return BEAT_SYMBOLS * len(self.beats) + len(self.partial)

    def push(self, symbol):
        if self.held() >= MERGE_SYMBOLS:
            self.overflow = True
            return False
        self.partial.append(symbol)
        if len(self.partial) == BEAT_SYMBOLS:
            self.beats.append(beat_word(self.partial))
            self.partial = []
        return True

    def disable(self):
        self.beats.clear()
        self.partial = []


class StrLink:
    """Credit counters and the credit-weighted round robin, one beat per cycle."""

    def __init__(self, weights=(1, 1, 1, 1)):
        self.weights = [max(1, weight) for weight in weights]
        self.credits = [0] * CARRIERS
        self.holder = CARRIERS - 1
        self.served = self.weights[self.holder]
        self.beats_sent = [0] * CARRIERS

    def cycle(self, merges, credit_pulses=(), ready=True):
        """Send at most one beat, then count the credit pulses of the cycle."""
        eligible = [len(merges[c].beats) > 0 and self.credits[c] > 0 for c in range(CARRIERS)]
        grant = None
        if eligible[self.holder] and self.served < self.weights[self.holder]:
            grant = self.holder
            self.served += 1
        else:
            for offset in range(1, CARRIERS + 1):
                candidate = (self.holder + offset) % CARRIERS
                if eligible[candidate]:
                    grant = candidate
                    self.holder = candidate
                    self.served = 1
                    break
            else:
                self.served = self.weights[self.holder]
        beat = None
        if grant is not None:
            beat = merges[grant].beats.popleft()
            self.credits[grant] -= 1
            self.beats_sent[grant] += 1
        if ready:
            for c in credit_pulses:
                self.credits[c] = min(CREDIT_MAX, self.credits[c] + 1)
        return None if beat is None else (grant, beat)

    def reset(self):
        self.credits = [0] * CARRIERS
        self.holder = CARRIERS - 1
        self.served = self.weights[self.holder]
