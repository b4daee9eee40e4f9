import numpy as np

from .input_stage import unpack_regressor

COPY_BITS = 10
Z_BITS = 10
PRODUCT_BITS = 17
SUM_BITS = 20
LATENCY = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return int(min(max(value, low), high))


def tap_copy_word(full):
    # FIR copy of a 46-bit tap word, floor to 10 bits a part
    copy_i = (full >> 13) & 0x3FF
    copy_q = (full >> 36) & 0x3FF
    return copy_i | (copy_q << 10)


def unpack_tap_copy(word, taps):
    # [word j = f*TAPS + k][part], f: 0 XX, 1 XY, 2 YX, 3 YY
    copy = np.zeros((4 * taps, 2), dtype=np.int64)
    for j in range(4 * taps):
        for c in range(2):
            copy[j, c] = signed(word >> (20 * j + 10 * c), COPY_BITS)
    return copy


def pack_tap_copy(copy):
    word = 0
    for j in range(copy.shape[0]):
        for c in range(2):
            word |= (int(copy[j, c]) & 0x3FF) << (20 * j + 10 * c)
    return word


def unpack_z(word):
    # [polarization][part]
    z = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        for c in range(2):
            z[p, c] = signed(word >> (20 * p + 10 * c), Z_BITS)
    return z


def pack_z(z):
    word = 0
    for p in range(2):
        for c in range(2):
            word |= (int(z[p, c]) & 0x3FF) << (20 * p + 10 * c)
    return word


def accumulate(regressor, copy):
    # plain complex products, exact integer sums
    taps = regressor.shape[1]
    acc = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        for q in range(2):
            w = copy[(2 * p + q) * taps:(2 * p + q + 1) * taps]
            y = regressor[q]
            product_re = w[:, 0] * y[:, 0] - w[:, 1] * y[:, 1]
            product_im = w[:, 0] * y[:, 1] + w[:, 1] * y[:, 0]
            assert all(fits(int(v), PRODUCT_BITS) for v in np.concatenate((product_re, product_im)))
            acc[p, 0] += np.sum(product_re)
            acc[p, 1] += np.sum(product_im)
    assert all(fits(int(v), SUM_BITS) for v in acc.flat)
    return acc


def round_saturate(acc):
    z = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        for c in range(2):
            z[p, c] = saturate((int(acc[p, c]) + 8) >> 4, Z_BITS)
    return z


def fir(regressor, copy):
    return round_saturate(accumulate(regressor, copy))


class Fir:
    def __init__(self, taps=3):
        if taps < 2 or taps > 4:
            raise ValueError("TAPS must be 2 to 4")
        self.taps = taps
        self.stages = [{"valid": 0, "pilot": 0, "z": 0, "regr": 0} for _ in range(LATENCY)]

    def clock(self, rst_n, in_valid, in_pilot, in_regr, tap_copy):
        z = fir(unpack_regressor(in_regr, self.taps), unpack_tap_copy(tap_copy, self.taps))
        entry = {"valid": int(bool(in_valid)), "pilot": int(bool(in_pilot)), "z": pack_z(z), "regr": in_regr}
        self.stages = [entry] + self.stages[:-1]
        if not rst_n:
            for stage in self.stages:
                stage["valid"] = 0
                stage["pilot"] = 0

    def outputs(self):
        return dict(self.stages[-1])
