import math

from .pilots import X_TAPS, Y_TAPS, STATE_MASK, next_bit, step

LATENCY = 43
INTERVAL = 64
LOCK_RUN = 20
LOCK_WAIT = 64
MISS_STEP = 4
MISS_LIMIT = 32
SUM_SHIFT = 3
PHASE_MASK = 0xFFFF
FREQ_STEPS = (32, 16, 8, 4, 2, 1, 0)
PHASE_STEPS = (64, 32, 16, 8, 4, 2, 1)
SEQUENCE_TAPS = (X_TAPS, Y_TAPS)

# half a turn of 127 sin(x) in 128 steps
HALF_SINE = [int(math.floor(127.0 * math.sin(math.pi * i / 128.0) + 0.5)) for i in range(128)]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sine(index):
    index &= 0xFF
    value = HALF_SINE[index & 0x7F]
    return -value if index & 0x80 else value


def cosine(index):
    return sine(index + 64)


def unit(index):
    return (cosine(index), sine(index))


def conj_product(a, b):
    # a * conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def symbol_halves(z):
    # zh = z >>> 2 per part, with -128 clamped to -127 so that it negates in 8 bits
    halves = []
    for p in range(2):
        parts = []
        for c in range(2):
            value = signed(z >> (20 * p + 10 * c), 10) >> 2
            parts.append(max(value, -127))
        halves.append(tuple(parts))
    return halves


def fits_byte(value):
    return -128 <= value <= 127


def normalize(vector):
    shift = 0
    while not (fits_byte(vector[0] >> shift) and fits_byte(vector[1] >> shift)):
        shift += 1
    return (vector[0] >> shift, vector[1] >> shift)


def angle_search(vector, steps):
    # successive approximation on the sign of Im(v conj(u(e)))
    estimate = 0
    for half in steps:
        cross = conj_product(vector, unit(estimate))[1]
        estimate += half if cross >= 0 else -half
    return estimate


def pack_reference(references):
    word = 0
    for p in range(2):
        for c in range(2):
            word |= (references[p][c] & 0xFF) << (16 * p + 8 * c)
    return word


class Tracker:
    """Per-pilot state of the acquisition, lock and phase tracking."""

    def __init__(self):
        self.generator = [STATE_MASK, STATE_MASK]
        self.sign = [0, 0]
        self.start()

    def start(self):
        self.locked = 0
        self.previous_valid = 0
        self.previous = [(0, 0), (0, 0)]
        self.history = [0, 0]
        self.history_count = 0
        self.run = [[0, 0], [0, 0]]
        self.wait = 0
        self.sum = [(0, 0), (0, 0)]
        self.phase = [0, 0]
        self.freq = [0, 0]
        self.misses = [0, 0]

    def free_run(self):
        for p in range(2):
            self.generator[p], bit = step(self.generator[p], SEQUENCE_TAPS[p])
            self.sign[p] ^= bit

    def track(self, halves, phase_gain, freq_gain):
        mismatch = 0
        for p in range(2):
            decision = int(conj_product(halves[p], self.previous[p])[0] < 0)
            self.generator[p], bit = step(self.generator[p], SEQUENCE_TAPS[p])
            self.sign[p] ^= bit
            if decision != bit:
                mismatch = 1
                self.misses[p] += MISS_STEP
            else:
                self.misses[p] = max(self.misses[p] - 1, 0)

            q = halves[p]
            if self.sign[p]:
                q = (-q[0], -q[1])
            predicted = (self.phase[p] + self.freq[p]) & PHASE_MASK
            error = conj_product(q, unit(predicted >> 8))[1]
            self.phase[p] = (predicted + (error >> phase_gain)) & PHASE_MASK
            self.freq[p] = saturate(self.freq[p] + (error >> freq_gain), 16)
        self.previous = list(halves)
        return mismatch

    def acquire(self, halves):
        # returns "lock", "swap", "orth_y", "orth_x" or None
        if not self.previous_valid:
            self.free_run()
            self.previous = list(halves)
            self.previous_valid = 1
            return None

        full = self.history_count == 7
        match = [None, None]
        for p in range(2):
            product = conj_product(halves[p], self.previous[p])
            decision = int(product[0] < 0)
            if decision:
                product = (-product[0], -product[1])
            self.sum[p] = tuple(self.sum[p][c] - (self.sum[p][c] >> SUM_SHIFT) + product[c] for c in range(2))

            history = self.history[p]
            for s, taps in enumerate((X_TAPS, Y_TAPS)):
                if full and history != 0 and decision == next_bit(history, taps):
                    self.run[p][s] = min(self.run[p][s] + 1, LOCK_RUN)
                else:
                    self.run[p][s] = 0
            self.history[p] = ((history << 1) | decision) & STATE_MASK
            if self.run[p][0] == LOCK_RUN:
                match[p] = 0
            elif self.run[p][1] == LOCK_RUN:
                match[p] = 1
        self.history_count = min(self.history_count + 1, 7)

        outcome = None
        if match[0] is not None and match[1] is not None:
            self.wait = 0
            outcome = {(0, 1): "lock", (1, 0): "swap", (0, 0): "orth_y", (1, 1): "orth_x"}[tuple(match)]
        elif match[0] is not None or match[1] is not None:
            self.wait += 1
            if self.wait == LOCK_WAIT:
                outcome = "orth_y" if match[0] is not None else "orth_x"
        else:
            self.wait = 0

        if outcome == "lock":
            for p in range(2):
                freq_index = angle_search(normalize(self.sum[p]), FREQ_STEPS)
                phase_index = angle_search(halves[p], PHASE_STEPS)
                self.generator[p] = self.history[p]
                self.sign[p] = 0
                self.phase[p] = (phase_index << 8) & PHASE_MASK
                self.freq[p] = freq_index << 8
                self.misses[p] = 0
            self.locked = 1
        else:
            self.free_run()
        self.previous = list(halves)
        return outcome

    def pilot(self, halves, enable, force, phase_gain, freq_gain):
        result = {"rec_valid": 0, "rec_ref": 0, "swap_req": 0, "orth_req": 0, "mismatch": 0, "window_clear": 0}
        if not enable:
            self.free_run()
        elif self.locked:
            result["mismatch"] = self.track(halves, phase_gain, freq_gain)
            if max(self.misses) >= MISS_LIMIT:
                self.start()
                result["window_clear"] = 1
        else:
            outcome = self.acquire(halves)
            if outcome in ("swap", "orth_y", "orth_x"):
                self.start()
                result["window_clear"] = 1
                result["swap_req"] = int(outcome == "swap")
                result["orth_req"] = {"swap": 0, "orth_y": 1, "orth_x": 2}[outcome]

        references = []
        for p in range(2):
            u = unit(self.phase[p] >> 8)
            references.append((-u[0], -u[1]) if self.sign[p] else u)
        result["rec_valid"] = int(bool(force or self.locked))
        result["rec_ref"] = pack_reference(references)
        return result


class PilotTrack:
    """Cycle model of sc_pilot_track: outputs() gives the registers after each clock()."""

    def __init__(self, taps=3):
        if taps < 2 or taps > 4:
            raise ValueError("TAPS must be 2 to 4")
        self.taps = taps
        self.reset()

    def reset(self):
        self.seen = None
        self.tracker = Tracker()
        self.have_marker = 0
        self.count = 0
        self.enable_last = 0
        self.pending = None
        self.cycle = 0
        self.out = self.idle_outputs()
        self.out["rec_regr"] = 0
        self.out["rec_ref"] = 0

    def idle_outputs(self):
        return {"rec_valid": 0, "locked": 0, "swap_req": 0, "orth_req": 0,
                "window_clear": 0, "grid_fault": 0, "mismatch": 0}

    def grid_check(self, valid, pilot):
        # anything but 64 valid symbols from marker to marker is a fault
        fault = 0
        if valid and pilot:
            if self.have_marker and self.count != INTERVAL - 1:
                fault = 1
            self.have_marker = 1
            self.count = 0
        elif valid and self.have_marker:
            if self.count == INTERVAL - 1:
                fault = 1
                self.have_marker = 0
                self.count = 0
            else:
                self.count += 1
        return fault

    def clock(self, rst_n, z_valid, z_pilot, z, z_regr, enable, force, restart, phase_gain, freq_gain):
        # every input passes one register before it acts
        if not rst_n:
            self.reset()
            return
        seen = self.seen
        self.seen = (z_valid, z_pilot, z, z_regr, enable, force, restart, phase_gain, freq_gain)
        if seen is not None:
            self.registered(*seen)

    def registered(self, z_valid, z_pilot, z, z_regr, enable, force, restart, phase_gain, freq_gain):
        out = self.idle_outputs()
        out["rec_regr"] = self.out["rec_regr"]
        out["rec_ref"] = self.out["rec_ref"]
        out["locked"] = self.out["locked"]

        fault = self.grid_check(z_valid, z_pilot)
        enable_fall = self.enable_last and not enable
        self.enable_last = int(bool(enable))
        abort = fault or restart or enable_fall

        pending = self.pending
        if pending is not None and self.cycle == pending["cycle"] + LATENCY - 2 and not abort:
            result = self.tracker.pilot(pending["halves"], pending["enable"], pending["force"],
                                        pending["phase_gain"], pending["freq_gain"])
            for name in ("rec_valid", "rec_ref", "swap_req", "orth_req", "mismatch", "window_clear"):
                out[name] = result[name]
            out["rec_regr"] = pending["regr"]
            out["locked"] = self.tracker.locked
            self.pending = None

        if abort:
            self.pending = None
            self.tracker.start()
            out["locked"] = 0
            out["window_clear"] = 1
            out["grid_fault"] = int(bool(fault))

        if z_valid and z_pilot:
            if self.pending is not None:
                raise AssertionError("pilot in flight at a regular marker")
            self.pending = {"cycle": self.cycle, "halves": symbol_halves(z), "regr": z_regr,
                            "enable": int(bool(enable)), "force": int(bool(force)),
                            "phase_gain": phase_gain, "freq_gain": freq_gain}

        self.out = out
        self.cycle += 1

    def outputs(self):
        return dict(self.out)
