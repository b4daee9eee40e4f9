import numpy as np

from .fir import fits, saturate, signed, unpack_z

MEAN_BITS = 18
DRIVE_BITS = 19
FULL_BITS = 26
ERROR_BITS = 12
LEVEL_BITS = 14
LATENCY = 4
LEVEL_LATENCY = 6


def square_stage(z, modulus):
    # per polarization: zh = z >>> 2, sq = (zhI^2 - zhQ^2, 2 zhI zhQ), dv = |zh|^2 - R
    zh = np.asarray(z, dtype=np.int64) >> 2
    sq = np.zeros((2, 2), dtype=np.int64)
    dv = np.zeros(2, dtype=np.int64)
    for p in range(2):
        zi, zq = int(zh[p, 0]), int(zh[p, 1])
        sq[p, 0] = zi * zi - zq * zq
        sq[p, 1] = 2 * zi * zq
        dv[p] = zi * zi + zq * zq - modulus
    return zh, sq, dv


def mean_sum(mean, sq, shift):
    # three-input add: m + (sq >>> k) - (m >>> k)
    total = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        for c in range(2):
            value = int(mean[p, c]) + (int(sq[p, c]) >> shift) - (int(mean[p, c]) >> shift)
            assert fits(value, MEAN_BITS)
            total[p, c] = value
    return total


def drive_terms(dv, mean):
    # a = 2 dv - mI and b = 2 dv + mI, so that e needs two products a part
    drive = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        drive[p, 0] = 2 * int(dv[p]) - int(mean[p, 0])
        drive[p, 1] = 2 * int(dv[p]) + int(mean[p, 0])
        assert fits(int(drive[p, 0]), DRIVE_BITS) and fits(int(drive[p, 1]), DRIVE_BITS)
    return drive


def error_full(zh, mean, drive):
    # e_full = 2 dv zh - m conj(zh)
    full = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        zi, zq = int(zh[p, 0]), int(zh[p, 1])
        mq = int(mean[p, 1])
        full[p, 0] = int(drive[p, 0]) * zi - mq * zq
        full[p, 1] = int(drive[p, 1]) * zq - mq * zi
        assert fits(int(full[p, 0]), FULL_BITS) and fits(int(full[p, 1]), FULL_BITS)
    return full


def error_direct(zh, mean, dv):
    full = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        zi, zq = int(zh[p, 0]), int(zh[p, 1])
        mi, mq = int(mean[p, 0]), int(mean[p, 1])
        full[p, 0] = 2 * int(dv[p]) * zi - (mi * zi + mq * zq)
        full[p, 1] = 2 * int(dv[p]) * zq - (mq * zi - mi * zq)
    return full


def error_saturate(full):
    error = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        for c in range(2):
            error[p, c] = saturate(int(full[p, c]) >> 8, ERROR_BITS)
    return error


def pack_error(error):
    word = 0
    for p in range(2):
        for c in range(2):
            word |= (int(error[p, c]) & 0xFFF) << (24 * p + 12 * c)
    return word


def unpack_error(word):
    error = np.zeros((2, 2), dtype=np.int64)
    for p in range(2):
        for c in range(2):
            error[p, c] = signed(word >> (24 * p + 12 * c), ERROR_BITS)
    return error


def error_total(error):
    return int(np.sum(np.abs(error)))


def level_update(level, total):
    value = level + (total >> 4) - (level >> 4)
    assert 0 <= value < (1 << LEVEL_BITS)
    return value


def error_stream(z_list, modulus, mean_shift):
    # symbol by symbol, no clear: returns e, m after each update, and the estimate
    mean = np.zeros((2, 2), dtype=np.int64)
    level = 0
    errors, means, levels = [], [], []
    for z in z_list:
        zh, sq, dv = square_stage(z, modulus)
        mean = mean_sum(mean, sq, mean_shift)
        error = error_saturate(error_full(zh, mean, drive_terms(dv, mean)))
        level = level_update(level, error_total(error))
        errors.append(error)
        means.append(mean.copy())
        levels.append(level)
    return errors, means, levels


class CmaError:
    def __init__(self, taps=3):
        if taps < 2 or taps > 4:
            raise ValueError("TAPS must be 2 to 4")
        self.taps = taps
        zero = np.zeros((2, 2), dtype=np.int64)
        self.square = {"valid": 0, "zh": zero, "sq": zero, "dv": np.zeros(2, dtype=np.int64), "regr": 0}
        self.mean = zero.copy()
        self.drive = {"valid": 0, "zh": zero, "drive": zero, "regr": 0}
        self.full = {"valid": 0, "full": zero, "regr": 0}
        self.error = {"valid": 0, "err": 0, "regr": 0}
        self.total = {"valid": 0, "total": 0}
        self.level = 0

    def clock(self, rst_n, z_valid, z, z_regr, modulus, mean_shift, clear):
        # estimate
        level = self.level
        if clear:
            level = 0
        elif self.total["valid"]:
            level = level_update(self.level, self.total["total"])

        # error magnitude sum
        total = {"valid": self.error["valid"], "total": error_total(unpack_error(self.error["err"]))}

        # shift and saturate
        error = {"valid": self.full["valid"], "err": pack_error(error_saturate(self.full["full"])),
                 "regr": self.full["regr"]}

        # products
        full = {"valid": self.drive["valid"], "regr": self.drive["regr"],
                "full": error_full(self.drive["zh"], self.mean, self.drive["drive"])}

        # running mean, one update per valid symbol
        mean = self.mean
        if clear:
            mean = np.zeros((2, 2), dtype=np.int64)
        elif self.square["valid"]:
            mean = mean_sum(self.mean, self.square["sq"], mean_shift)
        if self.square["valid"]:
            drive = drive_terms(self.square["dv"], mean)
        else:
            drive = np.zeros((2, 2), dtype=np.int64)
        drive = {"valid": self.square["valid"], "zh": self.square["zh"], "drive": drive,
                 "regr": self.square["regr"]}

        # squares and modulus difference
        zh, sq, dv = square_stage(unpack_z(z), modulus)
        square = {"valid": int(bool(z_valid)), "zh": zh, "sq": sq, "dv": dv, "regr": z_regr}

        self.square, self.drive, self.full, self.error, self.total = square, drive, full, error, total
        self.mean = mean
        self.level = level
        if not rst_n:
            for stage in (self.square, self.drive, self.full, self.error, self.total):
                stage["valid"] = 0
            self.mean = np.zeros((2, 2), dtype=np.int64)
            self.level = 0

    def outputs(self):
        return {"valid": self.error["valid"], "err": self.error["err"], "regr": self.error["regr"],
                "level": self.level}
