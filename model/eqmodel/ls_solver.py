import numpy as np

PART_BITS = 22              # every stored part
DATA_FRACTION = 4           # R, B, P / 8 and z / 8 in Q18.4
PRODUCT_SHIFT = 18          # U, y / 8 and w / 8 in Q4.18
TAP_BITS = 23
RECIPROCAL_INDEX_BITS = 5

# pipeline, cycles
LANE_WRITE = 3              # an op issued in cycle t writes at the end of t + 3
RECIPROCAL_STAGES = 5       # a pivot written at the end of t serves a scale op from t + 6
INTAKE_DELAY = 1            # snapshot port register
FIRST_ISSUE = 2             # counted from the cycle of snap_last
CHECK_DELAY = 3             # a pivot written at the end of t fails with discard in t + 3


def lanes_for(taps):
    return 2 if taps >= 4 else 1


def entry_count(taps):
    n = 2 * taps
    return n * (n + 1) // 2 + 2 * n


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, int(value)))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# SNAPSHOT

def entry_position(taps, index):
    # snapshot index -> (row, column); column n is P_X, n + 1 is P_Y
    n = 2 * taps
    triangle = n * (n + 1) // 2
    if index < triangle:
        row = 0
        while index >= n - row:
            index -= n - row
            row += 1
        return row, row + index
    if index < triangle + n:
        return index - triangle, n
    return index - triangle - n, n + 1


def intake(taps, index, part_i, part_q):
    # 24-bit snapshot parts -> bank parts (R in Q18.4, P / 8 in Q18.4)
    n = 2 * taps
    row, column = entry_position(taps, index)
    shift = DATA_FRACTION if column < n else 1
    value_i = saturate(part_i << shift, PART_BITS)
    value_q = saturate(part_q << shift, PART_BITS)
    if column == row:
        value_q = 0
    return value_i, value_q


# RECIPROCAL

def reciprocal_table():
    # 1/m at the middle of each interval of m, 10 bits, value / 2^9
    table = []
    for index in range(1 << RECIPROCAL_INDEX_BITS):
        middle = 0.5 + (index + 0.5) / (1 << (RECIPROCAL_INDEX_BITS + 1))
        table.append(int(round(512.0 / middle)))
    return table


RECIPROCAL_TABLE = reciprocal_table()


def leading_zeros(value, bits):
    count = 0
    for bit in range(bits - 1, -1, -1):
        if (value >> bit) & 1:
            break
        count += 1
    return count


def reciprocal(pivot):
    # pivot > 0 in Q18.4 -> (mantissa, shift) with U = (B * mantissa + 2^(shift-1)) >> shift
    zeros = leading_zeros(pivot, PART_BITS - 1)
    normal = (pivot << zeros) & ((1 << (PART_BITS - 1)) - 1)
    seed = RECIPROCAL_TABLE[(normal >> 15) & 0x1F]
    error0 = (1 << 22) - (normal >> 9) * seed
    first = (seed * error0) >> 15
    error1 = ((1 << 36) - normal * first) >> 12
    mantissa = ((first << 18) + (first >> 6) * error1 + (1 << 13)) >> 14
    return mantissa, 22 - zeros


def pivot_passes(pivot, level):
    return pivot > 0 and pivot >= (level << DATA_FRACTION)


# ARITHMETIC OF ONE OP

def scale(value, mantissa, shift):
    part_i, part_q = value
    out_i = (part_i * mantissa + (1 << (shift - 1))) >> shift
    out_q = (part_q * mantissa + (1 << (shift - 1))) >> shift
    return saturate(out_i, PART_BITS), saturate(out_q, PART_BITS)


def update(value, factor, column_factor, diagonal):
    # value - conj(factor) * column_factor, in Q18.4
    a, b = factor
    c, d = column_factor
    product_i = a * c + b * d
    product_q = a * d - b * c
    out_i = ((value[0] << PRODUCT_SHIFT) + (1 << (PRODUCT_SHIFT - 1)) - product_i) >> PRODUCT_SHIFT
    out_q = ((value[1] << PRODUCT_SHIFT) + (1 << (PRODUCT_SHIFT - 1)) - product_q) >> PRODUCT_SHIFT
    if diagonal:
        out_q = 0
    return saturate(out_i, PART_BITS), saturate(out_q, PART_BITS)


def back_row(start, factors, solved):
    # start - sum factor * solved, in Q4.18
    acc_i = (start[0] << PRODUCT_SHIFT) + (1 << (PRODUCT_SHIFT - 1))
    acc_q = (start[1] << PRODUCT_SHIFT) + (1 << (PRODUCT_SHIFT - 1))
    for (a, b), (c, d) in zip(factors, solved):
        acc_i -= a * c - b * d
        acc_q -= a * d + b * c
    return saturate(acc_i >> PRODUCT_SHIFT, PART_BITS), saturate(acc_q >> PRODUCT_SHIFT, PART_BITS)


def tap_word(value):
    part_i = saturate(value[0] * 8, TAP_BITS)
    part_q = saturate(value[1] * 8, TAP_BITS)
    mask = (1 << TAP_BITS) - 1
    return (part_i & mask) | ((part_q & mask) << TAP_BITS)


# SOLVER

def solve(taps, snapshot, level):
    """snapshot: list of (I, Q) 24-bit parts in entry order. Returns a dict with
    'accept', 'words' (4 * taps tap words), 'pivots' (Q18.4 values checked) and
    'failed' (index of the first failing pivot or None)."""
    n = 2 * taps
    bank = {}
    for index, (part_i, part_q) in enumerate(snapshot):
        bank[entry_position(taps, index)] = intake(taps, index, part_i, part_q)

    pivots = []
    factor = {}
    for k in range(n):
        pivot = bank[(k, k)][0]
        pivots.append(pivot)
        if not pivot_passes(pivot, level):
            return {'accept': False, 'words': [], 'pivots': pivots, 'failed': k}
        mantissa, shift = reciprocal(pivot)
        row = {}
        for column in range(k + 1, n + 2):
            row[column] = bank[(k, column)]
            bank[(k, column)] = scale(row[column], mantissa, shift)
            if column < n:
                factor[column] = bank[(k, column)]
        for j in range(k + 1, n):
            for column in range(j, n + 2):
                bank[(j, column)] = update(bank[(j, column)], factor[j], row[column], column == j)

    solved = {n: {}, n + 1: {}}
    for column in (n, n + 1):
        for i in range(n - 1, -1, -1):
            others = list(range(n - 1, i, -1))
            solved[column][i] = back_row(bank[(i, column)], [bank[(i, k)] for k in others],
                                         [solved[column][k] for k in others])
    words = [tap_word(solved[n][k]) for k in range(n)] + [tap_word(solved[n + 1][k]) for k in range(n)]
    return {'accept': True, 'words': words, 'pivots': pivots, 'failed': None}


def float_solve(taps, snapshot):
    # float64 reference: w with R w = P for both references, as tap values w * 2^18
    n = 2 * taps
    matrix = np.zeros((n, n), dtype=complex)
    right = np.zeros((n, 2), dtype=complex)
    for index, (part_i, part_q) in enumerate(snapshot):
        row, column = entry_position(taps, index)
        value = complex(part_i, part_q)
        if column < n:
            matrix[row, column] = value
            matrix[column, row] = value.conjugate()
        else:
            right[row, column - n] = value
    matrix[np.diag_indices(n)] = matrix[np.diag_indices(n)].real
    weights = np.linalg.solve(matrix, right)
    return np.concatenate([weights[:, 0], weights[:, 1]]) * (1 << 18)


def word_values(words):
    out = []
    for word in words:
        out.append(complex(signed(word, TAP_BITS), signed(word >> TAP_BITS, TAP_BITS)))
    return np.array(out)


# SCHEDULE

class Layout:
    """Bank words: row j holds R[j][j..n-1], padded to whole words, then P_X and P_Y."""

    def __init__(self, taps):
        self.taps = taps
        self.n = 2 * taps
        self.lanes = lanes_for(taps)
        self.row_base = []
        self.row_words = []
        base = 0
        for j in range(self.n):
            self.row_base.append(base)
            words = -(-(self.n - j) // self.lanes) + 2 // self.lanes
            self.row_words.append(words)
            base += words
        self.words = base

    def slot(self, row, column):
        # (word, lane) of an entry; columns n and n + 1 are P_X and P_Y
        lanes = self.lanes
        if column < self.n:
            offset = column - row
            return self.row_base[row] + offset // lanes, offset % lanes
        data_words = -(-(self.n - row) // lanes)
        offset = column - self.n
        return self.row_base[row] + data_words + offset // lanes, offset % lanes

    def row_columns(self, row, first):
        # the words of a row from the word that holds column first, with their columns per lane
        lanes = self.lanes
        out = []
        data_words = -(-(self.n - row) // lanes)
        start = (first - row) // lanes if first < self.n else data_words
        for word in range(start, data_words):
            columns = []
            for lane in range(lanes):
                column = row + word * lanes + lane
                columns.append(column if first <= column < self.n else None)
            out.append(columns)
        for word in range(2 // lanes):
            out.append([self.n + word * lanes + lane for lane in range(lanes)])
        return out


def op_groups(taps):
    """The issue order of the sequencer. Each group is one cycle's issue, one op per lane
    (None for an idle lane). An op is a dict of kind, row, column(s) and flags."""
    layout = Layout(taps)
    n = layout.n
    lanes = layout.lanes
    groups = []
    for k in range(n):
        for columns in layout.row_columns(k, k + 1):
            groups.append([None if c is None else {'kind': 'scale', 'row': k, 'column': c} for c in columns])
        for j in range(k + 1, n):
            for columns in layout.row_columns(j, j):
                groups.append([None if c is None else
                               {'kind': 'update', 'row': j, 'column': c, 'pivot': j == k + 1 and c == j}
                               for c in columns])
    for i in range(n - 1, -1, -1):
        others = list(range(n - 1, i, -1))
        sides = [[n, n + 1]] if lanes == 2 else [[n], [n + 1]]
        for side in sides:
            groups.append([{'kind': 'start', 'row': i, 'column': c, 'final': not others} for c in side])
            for position, k in enumerate(others):
                final = position == len(others) - 1
                groups.append([{'kind': 'term', 'row': i, 'column': c, 'other': k, 'final': final}
                               for c in side])
    return groups


def schedule(taps, fail_at=None):
    """Cycles counted from the cycle of snap_last. Returns the cycle of sol_last, or of
    discard when pivot fail_at is the first to fail."""
    layout = Layout(taps)
    n = layout.n
    entries = entry_count(taps)
    # entry 0 arrives entries - 1 cycles before snap_last; its reciprocal is ready for an
    # issue in cycle (0 - (entries - 1)) + INTAKE_DELAY + RECIPROCAL_STAGES + 1
    intake_pivot = -(entries - 1) + INTAKE_DELAY
    reciprocal_ready = intake_pivot + RECIPROCAL_STAGES + 1
    if fail_at == 0:
        return max(intake_pivot + CHECK_DELAY, FIRST_ISSUE + 1)
    word_ready = {}
    factor_ready = {}
    solved_ready = {}
    t = FIRST_ISSUE
    last_write = 0
    for group in op_groups(taps):
        while True:
            ready = True
            for op in group:
                if op is None:
                    continue
                kind = op['kind']
                if kind == 'scale':
                    sources = [word_ready.get(layout.slot(op['row'], op['column'])[0], 0), reciprocal_ready]
                elif kind == 'update':
                    sources = [word_ready.get(layout.slot(op['row'], op['column'])[0], 0),
                               factor_ready.get(op['row'], 0)]
                elif kind == 'start':
                    sources = [word_ready.get(layout.slot(op['row'], op['column'])[0], 0)]
                else:
                    sources = [word_ready.get(layout.slot(op['row'], op['other'])[0], 0),
                               solved_ready.get((op['column'], op['other']), 0)]
                if any(s > t for s in sources):
                    ready = False
            if ready:
                break
            t += 1
        for op in group:
            if op is None:
                continue
            kind = op['kind']
            done = t + LANE_WRITE
            if kind in ('scale', 'update'):
                word_ready[layout.slot(op['row'], op['column'])[0]] = done + 1
            if kind == 'scale' and op['column'] < n:
                factor_ready[op['column']] = done + 1
            if kind == 'update' and op['pivot']:
                if fail_at == op['row']:
                    return done + CHECK_DELAY
                reciprocal_ready = done + RECIPROCAL_STAGES + 1
            if kind in ('start', 'term') and op['final']:
                solved_ready[(op['column'], op['row'])] = done + 1
            last_write = max(last_write, done)
        t += 1
    # the words leave in the 2n cycles after the last write
    return last_write + 2 * n + 1
