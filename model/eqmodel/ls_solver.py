import numpy as np

# FORMATS
PART_BITS = 18              # stored parts and multiplier operands
RAW_R_BITS = 18             # R as taken from the snapshot
RAW_P_BITS = 20             # P as taken from the snapshot
R_TOP = 17                  # normalised R parts lie in [-2^17, 2^17)
P_TOP = 16                  # normalised P parts lie in [-2^16, 2^16)
FACTOR_FRACTION = 14        # U in Q4.14
TAP_FRACTION = 11           # y and w in Q7.11, in units of w
TAP_BITS = 23
TAP_SHIFT = 18 - TAP_FRACTION
RECIPROCAL_INDEX_BITS = 5
RECIPROCAL_LOW_BITS = 11

# pipeline, cycles
LANE_WRITE = 4              # an op issued in cycle t writes at the end of t + 4
RECIPROCAL_STAGES = 2       # a pivot written at the end of t serves a scale op from t + 3
INTAKE_DELAY = 1            # snapshot port register
FIRST_ISSUE = 3             # counted from the cycle of snap_last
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


def shift_left(value, shift):
    # value * 2^shift, rounded down for a negative shift
    return value << shift if shift >= 0 else value >> -shift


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
    # 24-bit snapshot parts -> raw bank parts, R in 18 bits and P in 20, saturated
    n = 2 * taps
    row, column = entry_position(taps, index)
    bits = RAW_R_BITS if column < n else RAW_P_BITS
    value_i = saturate(part_i, bits)
    value_q = saturate(part_q, bits)
    if column == row:
        value_q = 0
    return value_i, value_q


# BLOCK EXPONENTS

def magnitude_bits(values):
    # bit length of the OR of the one's complement magnitudes
    merged = 0
    for value in values:
        merged |= value if value >= 0 else ~value
    return merged.bit_length()


def exponents(taps, bank):
    """Left shifts that normalise R as a whole and each P column on its own:
    (a, b_X, b_Y), from the raw bank."""
    n = 2 * taps
    r_parts = []
    p_parts = {n: [], n + 1: []}
    for (row, column), (value_i, value_q) in bank.items():
        if column < n:
            r_parts += [value_i, value_q]
        else:
            p_parts[column] += [value_i, value_q]
    a = R_TOP - magnitude_bits(r_parts)
    return a, P_TOP - magnitude_bits(p_parts[n]), P_TOP - magnitude_bits(p_parts[n + 1])


# RECIPROCAL

def reciprocal_tables():
    # 2^16 / x at the start of each of 32 intervals of x in [1, 2), lowered by half the largest
    # error of the chord, and the fall across the interval
    starts = []
    falls = []
    for index in range(1 << RECIPROCAL_INDEX_BITS):
        low = 1.0 + index / (1 << RECIPROCAL_INDEX_BITS)
        high = 1.0 + (index + 1) / (1 << RECIPROCAL_INDEX_BITS)
        chord_error = (high ** 0.5 - low ** 0.5) ** 2 / (low * high)
        starts.append(int(round((1 << 16) * (1.0 / low - chord_error / 2))))
        falls.append(int(round((1 << 16) * (1.0 / low - 1.0 / high))))
    return starts, falls


RECIPROCAL_START, RECIPROCAL_FALL = reciprocal_tables()


def reciprocal(pivot):
    # pivot > 0, 17 magnitude bits -> (mantissa, zeros) with 1/pivot = mantissa * 2^(zeros - 32)
    # to within 1.4e-4
    zeros = 17 - pivot.bit_length()
    normal = pivot << zeros
    index = (normal >> RECIPROCAL_LOW_BITS) & ((1 << RECIPROCAL_INDEX_BITS) - 1)
    low = normal & ((1 << RECIPROCAL_LOW_BITS) - 1)
    mantissa = RECIPROCAL_START[index] - ((RECIPROCAL_FALL[index] * low) >> RECIPROCAL_LOW_BITS)
    return mantissa, zeros


def pivot_passes(pivot, level, a):
    # pivot in units of R x 2^a against PIVOT_LEVEL in units of R
    return pivot > 0 and (pivot >> a) >= level


def scale_shifts(zeros, a, b_x, b_y):
    # right shifts of the scale ops: U in Q4.14, and y in Q7.11 for each right-hand side
    base = 32 - zeros
    return {'r': base - FACTOR_FRACTION, 'x': base - TAP_FRACTION - a + b_x, 'y': base - TAP_FRACTION - a + b_y}


# ARITHMETIC OF ONE OP

def scale(value, mantissa, shift):
    # (B * mantissa) >> shift, nearest, ties up; a shift below 1 rounds nothing
    out = []
    for part in value:
        product = part * mantissa
        if shift <= 0:
            out.append(saturate(product << -shift, PART_BITS))
        else:
            out.append(saturate((product + (1 << (shift - 1))) >> shift, PART_BITS))
    return tuple(out)


def update(value, factor, column_factor, diagonal):
    # value - conj(factor) * column_factor
    a, b = factor
    c, d = column_factor
    product_i = a * c + b * d
    product_q = a * d - b * c
    half = 1 << (FACTOR_FRACTION - 1)
    out_i = ((value[0] << FACTOR_FRACTION) + half - product_i) >> FACTOR_FRACTION
    out_q = ((value[1] << FACTOR_FRACTION) + half - product_q) >> FACTOR_FRACTION
    if diagonal:
        out_q = 0
    return saturate(out_i, PART_BITS), saturate(out_q, PART_BITS)


def back_row(start, factors, solved):
    # start - sum factor * solved
    half = 1 << (FACTOR_FRACTION - 1)
    acc_i = (start[0] << FACTOR_FRACTION) + half
    acc_q = (start[1] << FACTOR_FRACTION) + half
    for (a, b), (c, d) in zip(factors, solved):
        acc_i -= a * c - b * d
        acc_q -= a * d + b * c
    return saturate(acc_i >> FACTOR_FRACTION, PART_BITS), saturate(acc_q >> FACTOR_FRACTION, PART_BITS)


def tap_word(value):
    part_i = saturate(value[0] << TAP_SHIFT, TAP_BITS)
    part_q = saturate(value[1] << TAP_SHIFT, TAP_BITS)
    mask = (1 << TAP_BITS) - 1
    return (part_i & mask) | ((part_q & mask) << TAP_BITS)


# SOLVER

def solve(taps, snapshot, level):
    """snapshot: list of (I, Q) 24-bit parts in entry order. Returns a dict with
    'accept', 'words' (4 * taps tap words), 'pivots' (normalised values checked),
    'failed' (index of the first failing pivot or None) and 'exponents' (a, b_X, b_Y)."""
    n = 2 * taps
    bank = {}
    for index, (part_i, part_q) in enumerate(snapshot):
        bank[entry_position(taps, index)] = intake(taps, index, part_i, part_q)
    a, b_x, b_y = exponents(taps, bank)
    shifts = {column: (a if column < n else b_x if column == n else b_y) for column in range(n + 2)}
    for (row, column), (value_i, value_q) in bank.items():
        bank[(row, column)] = (shift_left(value_i, shifts[column]), shift_left(value_q, shifts[column]))

    pivots = []
    factor = {}
    for k in range(n):
        pivot = bank[(k, k)][0]
        pivots.append(pivot)
        if not pivot_passes(pivot, level, a):
            return {'accept': False, 'words': [], 'pivots': pivots, 'failed': k, 'exponents': (a, b_x, b_y)}
        mantissa, zeros = reciprocal(pivot)
        shift = scale_shifts(zeros, a, b_x, b_y)
        row = {}
        for column in range(k + 1, n + 2):
            row[column] = bank[(k, column)]
            kind = 'r' if column < n else 'x' if column == n else 'y'
            bank[(k, column)] = scale(row[column], mantissa, shift[kind])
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
    return {'accept': True, 'words': words, 'pivots': pivots, 'failed': None, 'exponents': (a, b_x, b_y)}


def float_solve(taps, snapshot):
    # float64 reference: w with R w = P for both references, as tap values w * 2^18
    n = 2 * taps
    matrix, right = float_system(taps, snapshot)
    weights = np.linalg.solve(matrix, right)
    return np.concatenate([weights[:, 0], weights[:, 1]]) * (1 << 18)


def float_system(taps, snapshot):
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
    return matrix, right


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
    (None for an idle lane). An op is a dict of kind, row, column(s) and flags. The scale
    of the last row gives w[n - 1] itself, so the back substitution starts one row up."""
    layout = Layout(taps)
    n = layout.n
    lanes = layout.lanes
    groups = []
    for k in range(n):
        for columns in layout.row_columns(k, k + 1):
            groups.append([None if c is None else {'kind': 'scale', 'row': k, 'column': c, 'final': k == n - 1}
                           for c in columns])
        for j in range(k + 1, n):
            for columns in layout.row_columns(j, j):
                groups.append([None if c is None else
                               {'kind': 'update', 'row': j, 'column': c, 'pivot': j == k + 1 and c == j}
                               for c in columns])
    for i in range(n - 2, -1, -1):
        others = list(range(n - 1, i, -1))
        sides = [[n, n + 1]] if lanes == 2 else [[n], [n + 1]]
        for side in sides:
            groups.append([{'kind': 'start', 'row': i, 'column': c, 'final': False} for c in side])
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
            if kind in ('scale', 'start', 'term') and op['final'] and op['column'] >= n:
                solved_ready[(op['column'], op['row'])] = done + 1
            last_write = max(last_write, done)
        t += 1
    # the words leave in the 2n cycles after the last write
    return last_write + 2 * n + 1
