import numpy as np

WINDOW_SLOTS = 64
WINDOW_DEPTH = 128
CORR_DEPTH = 64
SNAPSHOT_BITS = 24
SUM_BITS = 21
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# sweep schedule, cycles after the cycle that accepts the record
READ_LOW = 1
READ_HIGH = 2
WRITE_LOW = 3
WRITE_HIGH = 4
FIRST_READ = 4
WRITE_DELAY = 3


def entry_count(taps):
    n = 2 * taps
    return n * (n + 1) // 2 + 2 * n


def sweep_cycles(taps):
    # the cycle of the last write, counted like the schedule above
    return FIRST_READ + WRITE_DELAY + entry_count(taps) - 1


def entry_order(taps):
    # rows a, columns b; column n is reference X, n + 1 reference Y
    n = 2 * taps
    rows = []
    columns = []
    for a in range(n):
        for b in range(a, n):
            rows.append(a)
            columns.append(b)
    for column in (n, n + 1):
        for a in range(n):
            rows.append(a)
            columns.append(column)
    return np.array(rows), np.array(columns)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_record(regr, ref, taps):
    # window slot: regressor, then the references, low to high
    return regr | (ref << (24 * taps))


def unpack_record(word, taps):
    # I and Q of elements 0 .. n-1, then reference X and Y
    n = 2 * taps
    part_i = np.zeros(n + 2, dtype=np.int64)
    part_q = np.zeros(n + 2, dtype=np.int64)
    for k in range(n):
        part_i[k] = signed(word >> (12 * k), 6)
        part_q[k] = signed(word >> (12 * k + 6), 6)
    for p in range(2):
        part_i[n + p] = signed(word >> (12 * n + 16 * p), 8)
        part_q[n + p] = signed(word >> (12 * n + 16 * p + 8), 8)
    return part_i, part_q


def products(word, taps):
    # conj(y_a) * v_b for every entry, in entry order
    rows, columns = entry_order(taps)
    part_i, part_q = unpack_record(word, taps)
    row_i = part_i[rows]
    row_q = part_q[rows]
    column_i = part_i[columns]
    column_q = part_q[columns]
    return row_i * column_i + row_q * column_q, row_i * column_q - row_q * column_i


def add_entry(entry, delta_i, delta_q):
    # 32-bit wrapping adds, as the write-back adder
    sum_i = ((entry & MASK32) + int(delta_i)) & MASK32
    sum_q = ((entry >> 32) + int(delta_q)) & MASK32
    return sum_i | (sum_q << 32)


def snapshot_word(entry):
    low = entry & ((1 << SNAPSHOT_BITS) - 1)
    high = (entry >> 32) & ((1 << SNAPSHOT_BITS) - 1)
    return low | (high << SNAPSHOT_BITS)


def entry_value(entry):
    return signed(entry, 32), signed(entry >> 32, 32)


class CorrEngine:
    # Cycle model of sc_corr_engine with its two SRAMs. step() takes the
    # inputs of one cycle and returns the outputs seen in that cycle (None
    # before the first reset).

    def __init__(self, taps, window=None, corr=None):
        self.taps = taps
        self.entries = entry_count(taps)
        self.last_step = sweep_cycles(taps)
        self.window = list(window) if window is not None else [0] * WINDOW_DEPTH
        self.corr = list(corr) if corr is not None else [0] * CORR_DEPTH
        self.known = False
        self.largest = 0
        self.accepted = 0
        self.dropped = 0
        self.snapshots = 0
        self.reset()
        self.known = False

    def reset(self):
        self.known = True
        self.clear_hold = True
        self.clear_active = False
        self.clear_address = 0
        self.window_count = 0
        self.window_pointer = 0
        self.pilot_phase = 0
        self.history = []
        self.abort_sweep()

    def abort_sweep(self):
        self.sweep_active = False
        self.step_count = 0
        self.pending = {}

    @property
    def busy(self):
        return self.clear_hold or self.clear_active or self.sweep_active

    def outputs(self):
        if not self.known:
            return None
        out = {
            'busy': int(self.busy),
            'window_full': int(self.window_count == WINDOW_SLOTS),
            'sweep_done': 0,
            'snap_valid': 0,
            'snap_index': 0,
            'snap_data': 0,
            'snap_last': 0,
        }
        if self.sweep_active and self.step_count >= FIRST_READ + WRITE_DELAY:
            index = self.step_count - FIRST_READ - WRITE_DELAY
            last = int(index == self.entries - 1)
            out['sweep_done'] = last
            out['snap_valid'] = int(self.snapshot)
            out['snap_index'] = index
            out['snap_data'] = snapshot_word(self.pending[index])
            out['snap_last'] = last
        return out

    def memory_cycle(self):
        # SRAM accesses of this cycle, reads before writes
        if self.clear_active:
            self.corr[self.clear_address] = 0
        if not self.sweep_active:
            return
        step = self.step_count
        slot = 2 * self.window_pointer
        if step == READ_LOW:
            self.old_word = self.window[slot] if self.subtract else 0
        if step == READ_HIGH:
            if self.subtract:
                self.old_word |= self.window[slot + 1] << 64
            new_i, new_q = products(self.new_word, self.taps)
            old_i, old_q = products(self.old_word, self.taps)
            self.delta_i = new_i - old_i
            self.delta_q = new_q - old_q
        if step == WRITE_LOW:
            self.window[slot] = self.new_word & MASK64
        if step == WRITE_HIGH:
            self.window[slot + 1] = self.new_word >> 64
        index = step - FIRST_READ
        if 0 <= index < self.entries:
            entry = add_entry(self.corr[index], self.delta_i[index], self.delta_q[index])
            self.check_range(entry)
            self.pending[index] = entry
        index = step - FIRST_READ - WRITE_DELAY
        if 0 <= index < self.entries:
            self.corr[index] = self.pending[index]

    def check_range(self, entry):
        # a sum of at most 64 products must fit in 21 bits
        for part in entry_value(entry):
            self.largest = max(self.largest, abs(part))
            if not -(1 << (SUM_BITS - 1)) <= part < (1 << (SUM_BITS - 1)):
                raise ValueError('correlation sum %d outside %d bits' % (part, SUM_BITS))

    def step(self, rst_n=1, rec_valid=0, regr=0, ref=0, clear=0, force_ls=0, bist_run=0):
        out = self.outputs()
        if self.known and not bist_run:
            self.memory_cycle()

        if not rst_n:
            self.reset()
            return out
        if not self.known:
            return out

        clear_start = (clear or self.clear_hold) and not bist_run
        accept = rec_valid and not self.busy and not clear and not bist_run
        finishing = self.sweep_active and self.step_count == self.last_step
        if rec_valid and not accept:
            self.dropped += 1

        # window state
        if bist_run or clear_start:
            self.window_count = 0
            self.window_pointer = 0
            self.pilot_phase = 0
            self.history = []
        elif finishing:
            self.history = self.history[1 - WINDOW_SLOTS:] + [self.new_word]
            self.window_count = min(self.window_count + 1, WINDOW_SLOTS)
            self.window_pointer = (self.window_pointer + 1) % WINDOW_SLOTS
            self.pilot_phase = (self.pilot_phase + 1) % 4

        # clear
        if bist_run:
            self.clear_active = False
        elif clear_start:
            self.clear_active = True
            self.clear_address = 0
        elif self.clear_active:
            if self.clear_address == self.entries - 1:
                self.clear_active = False
            else:
                self.clear_address += 1
        self.clear_hold = bool(bist_run)

        # sweep
        if clear or bist_run:
            self.abort_sweep()
        elif accept:
            self.accepted += 1
            self.sweep_active = True
            self.step_count = 1
            self.pending = {}
            self.new_word = pack_record(regr, ref, self.taps)
            self.subtract = self.window_count == WINDOW_SLOTS
            self.snapshot = self.pilot_phase == 3 and (self.window_count >= WINDOW_SLOTS - 1 or bool(force_ls))
            if self.snapshot:
                self.snapshots += 1
        elif finishing:
            self.abort_sweep()
        elif self.sweep_active:
            self.step_count += 1
        return out

    def sums(self):
        # exact window sums from the SRAM, entry order
        return [entry_value(self.corr[e]) for e in range(self.entries)]


def window_sums(history, taps):
    # direct sums over the regressors in the window, entry order
    total_i = np.zeros(entry_count(taps), dtype=np.int64)
    total_q = np.zeros(entry_count(taps), dtype=np.int64)
    for word in history[-WINDOW_SLOTS:]:
        part_i, part_q = products(word, taps)
        total_i += part_i
        total_q += part_q
    return [(int(i), int(q)) for i, q in zip(total_i, total_q)]
