import numpy as np

SAMPLE_BITS = 6
ELEMENT_BITS = 12


def field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_samples(word):
    # [polarization][sample, 0 earlier][part, 0 = I]
    samples = np.zeros((2, 2, 2), dtype=np.int64)
    for p in range(2):
        for k in range(2):
            for c in range(2):
                samples[p, k, c] = field(word, 24 * p + 12 * k + 6 * c, SAMPLE_BITS)
    return samples


def pack_samples(samples):
    word = 0
    for p in range(2):
        for k in range(2):
            for c in range(2):
                word |= (int(samples[p, k, c]) & 0x3F) << (24 * p + 12 * k + 6 * c)
    return word


def unpack_regressor(word, taps):
    # [input polarization][position, 0 newest][part]
    regressor = np.zeros((2, taps, 2), dtype=np.int64)
    for q in range(2):
        for k in range(taps):
            for c in range(2):
                regressor[q, k, c] = field(word, (q * taps + k) * ELEMENT_BITS + 6 * c, SAMPLE_BITS)
    return regressor


def pack_regressor(regressor):
    taps = regressor.shape[1]
    word = 0
    for q in range(2):
        for k in range(taps):
            for c in range(2):
                word |= (int(regressor[q, k, c]) & 0x3F) << ((q * taps + k) * ELEMENT_BITS + 6 * c)
    return word


def window(samples, history, delay, taps):
    # newest first: s(2n+1), s(2n), then the kept history
    newest = np.concatenate((samples[::-1], history))
    start = 1 if delay else 0
    return newest[start:start + taps], newest[:taps - 1]


class InputStage:
    def __init__(self, taps=3):
        if taps < 2 or taps > 4:
            raise ValueError("TAPS must be 2 to 4")
        self.taps = taps
        self.history = np.zeros((2, taps - 1, 2), dtype=np.int64)
        self.out_valid = 0
        self.out_pilot = 0
        self.out_regr = 0

    def clock(self, rst_n, in_valid, in_pilot, in_data, delay_x, delay_y):
        samples = unpack_samples(in_data)
        regressor = np.zeros((2, self.taps, 2), dtype=np.int64)
        history = self.history.copy()
        for q, delay in enumerate((delay_x, delay_y)):
            regressor[q], history[q] = window(samples[q], self.history[q], delay, self.taps)

        # regressor register has no reset and loads every cycle
        self.out_regr = pack_regressor(regressor)

        if not rst_n:
            self.out_valid = 0
            self.out_pilot = 0
            self.history[:] = 0
            return

        self.out_valid = int(bool(in_valid))
        self.out_pilot = int(bool(in_valid and in_pilot))
        if in_valid:
            self.history = history

    def outputs(self):
        return {"valid": self.out_valid, "pilot": self.out_pilot, "regr": self.out_regr}
