#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / 'model'))

from eqmodel.ls_solver import entry_count, float_solve, float_system, schedule, solve, word_values  # noqa: E402

MAX_CASES = 64
CASE_ENTRIES = 64
CASE_WORDS = 32
WINDOW = 64
ACCURACY_SNAPSHOTS = 300
ACCURACY_LIMIT = 1e-3
BIST_HOLD = 40
TAP_LIMIT = 1 << 22


# REGRESSORS

def clip6(values):
    return (np.clip(np.round(values.real), -32, 31) + 1j * np.clip(np.round(values.imag), -32, 31))


def regressors(taps, samples_x, samples_y):
    # element k = 0 is the newest sample, X elements first
    rows = np.zeros((WINDOW, 2 * taps), dtype=complex)
    for m in range(WINDOW):
        for k in range(taps):
            rows[m, k] = samples_x[m + taps - 1 - k]
            rows[m, taps + k] = samples_y[m + taps - 1 - k]
    return rows


def snapshot(taps, rows, references):
    n = 2 * taps
    matrix = rows.conj().T @ rows
    right = rows.conj().T @ references
    entries = []
    for a in range(n):
        for b in range(a, n):
            entries.append((int(round(matrix[a, b].real)), int(round(matrix[a, b].imag))))
    for p in range(2):
        for a in range(n):
            entries.append((int(round(right[a, p].real)), int(round(right[a, p].imag))))
    for part_i, part_q in entries:
        assert -(1 << 20) <= part_i < (1 << 20) and -(1 << 20) <= part_q < (1 << 20)
    return entries


def channel_case(rng, taps, amplitude, spread):
    # BPSK symbols at T/2 through a short channel, with the pilots as references
    length = WINDOW + taps + 4
    symbols = np.sign(rng.normal(size=(2, length)))
    filtered = []
    for p in range(2):
        mixed = symbols[p] + 0.4 * symbols[1 - p] * np.exp(1j * rng.uniform(0, 2 * np.pi))
        channel = np.array([1.0, spread * np.exp(1j * rng.uniform(0, 2 * np.pi)), 0.3 * spread])
        line = np.convolve(mixed, channel, 'same') + 0.1 * (rng.normal(size=length) + 1j * rng.normal(size=length))
        filtered.append(clip6(line / np.std(line) * amplitude))
    rows = regressors(taps, filtered[0], filtered[1])
    phase = np.exp(1j * rng.uniform(0, 2 * np.pi, 2))
    references = np.zeros((WINDOW, 2), dtype=complex)
    for p in range(2):
        value = 127 * symbols[p, taps - 1:taps - 1 + WINDOW] * phase[p]
        references[:, p] = np.clip(np.round(value.real), -128, 127) + 1j * np.clip(np.round(value.imag), -128, 127)
    return snapshot(taps, rows, references)


def random_case(rng, taps, amplitude, correlation):
    length = WINDOW + taps + 4
    lines = []
    for p in range(2):
        noise = rng.normal(size=length) + 1j * rng.normal(size=length)
        line = np.convolve(noise, [1.0, correlation, correlation * correlation], 'same')
        lines.append(clip6(line / np.std(line) * amplitude))
    rows = regressors(taps, lines[0], lines[1])
    references = 127.0 * np.sign(rng.normal(size=(WINDOW, 2))) + 0j
    return snapshot(taps, rows, references)


def dependent_case(rng, taps, amplitude):
    # Y nearly a copy of X: R is close to singular
    length = WINDOW + taps + 4
    noise = rng.normal(size=length) + 1j * rng.normal(size=length)
    line_x = clip6(noise * amplitude)
    line_y = clip6(line_x + rng.integers(-1, 2, length))
    rows = regressors(taps, line_x, line_y)
    references = 127.0 * np.sign(rng.normal(size=(WINDOW, 2))) + 0j
    return snapshot(taps, rows, references)


def full_scale_case(taps):
    length = WINDOW + taps + 4
    line = np.full(length, -32 - 32j)
    rows = regressors(taps, line, line)
    references = np.full((WINDOW, 2), -128 - 128j)
    return snapshot(taps, rows, references)


def garbage_case(rng, taps):
    return [(int(a), int(b)) for a, b in rng.integers(-(1 << 20), 1 << 20, (entry_count(taps), 2))]


# CASES

class Cases:

    def __init__(self, taps, seed):
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.info = []
        self.snapshots = []
        self.words = []
        self.accepted = 0
        self.discarded = 0

    def add(self, entries, level, gaps=0, abort=0, overlap=0, delay=0, hold=0, intake=0):
        result = solve(self.taps, entries, level)
        if result['accept']:
            cycles = schedule(self.taps)
            self.accepted += 1
        else:
            cycles = schedule(self.taps, result['failed'])
            self.discarded += 1
        info = level | (cycles << 24) | (int(result['accept']) << 36) | (gaps << 37) | (abort << 38)
        info |= (overlap << 39) | (delay << 40) | (hold << 52) | (intake << 60) | (1 << 63)
        self.info.append(info)
        packed = [(i & 0xFFFFFF) | ((q & 0xFFFFFF) << 24) for i, q in entries]
        self.snapshots.append(packed + [0] * (CASE_ENTRIES - len(packed)))
        self.words.append(result['words'] + [0] * (CASE_WORDS - len(result['words'])))
        return result

    def build(self):
        rng = self.rng
        taps = self.taps
        for amplitude in (6, 10, 16):
            for spread in (0.0, 0.5, 0.9):
                self.add(channel_case(rng, taps, amplitude, spread), 0)
        for amplitude, correlation in ((8, 0.0), (12, 0.7), (20, 0.95)):
            self.add(random_case(rng, taps, amplitude, correlation), 0)
        for amplitude in (4, 12):
            self.add(dependent_case(rng, taps, amplitude), 0)
        self.add(full_scale_case(taps), 0)
        for _ in range(3):
            self.add(garbage_case(rng, taps), 0)

        # pivot discards: first pivot, the smallest one, the last one; pivots are
        # normalised by 2^a, PIVOT_LEVEL is in units of R
        entries = channel_case(rng, taps, 10, 0.5)
        result = solve(taps, entries, 0)
        levels = [pivot >> result['exponents'][0] for pivot in result['pivots']]
        self.add(entries, levels[0] + 1)
        self.add(entries, 0xFFFFFF)
        self.add(entries, min(levels) + 1)
        self.add(entries, min(levels))
        entries = dependent_case(rng, taps, 10)
        result = solve(taps, entries, 0)
        levels = [pivot >> result['exponents'][0] for pivot in result['pivots']]
        self.add(entries, levels[-1] + 1)

        # stream with gaps, aborts, a snapshot during a solve
        self.add(channel_case(rng, taps, 10, 0.5), 0, gaps=1)
        total = schedule(taps)
        for delay in (0, 5, total // 2, total - 3):
            self.add(channel_case(rng, taps, 10, 0.5), 0, abort=1, delay=delay)
        self.add(channel_case(rng, taps, 10, 0.5), 0, overlap=1, delay=20)
        self.add(channel_case(rng, taps, 12, 0.3), 0)

        # abort held high as through BIST: in the intake, where the stream stops with it, in the solve, in
        # the output burst, in the cycle before sol_last, and in the cycle of sol_last, which still counts
        entries = entry_count(taps)
        self.add(channel_case(rng, taps, 10, 0.5), 0, abort=1, delay=entries // 2, hold=BIST_HOLD, intake=1)
        for delay in (5, total // 2, total - 3, total - 2, total - 1):
            self.add(channel_case(rng, taps, 10, 0.5), 0, abort=1, delay=delay, hold=BIST_HOLD)
        self.add(channel_case(rng, taps, 10, 0.5), 0)
        assert len(self.info) <= MAX_CASES

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / 'settings.hex', 'w') as out:
            out.write(f'{self.taps:016x}\n{len(self.info):016x}\n')
        with open(folder / 'info.hex', 'w') as out:
            for value in self.info:
                out.write(f'{value:016x}\n')
        with open(folder / 'snapshot.hex', 'w') as out:
            for case in self.snapshots:
                for value in case:
                    out.write(f'{value:012x}\n')
        with open(folder / 'words.hex', 'w') as out:
            for case in self.words:
                for value in case:
                    out.write(f'{value:012x}\n')


# ACCURACY

def accuracy(taps, seed):
    """Worst relative error of the tap vector against float64 over random snapshots,
    leaving out those whose taps saturate. Returns (worst, counted, largest condition)."""
    rng = np.random.default_rng(seed)
    worst = 0.0
    counted = 0
    largest_condition = 0.0
    for number in range(ACCURACY_SNAPSHOTS):
        amplitude = (6, 8, 10, 12, 16, 24)[number % 6]
        spread = (0.0, 0.5, 0.8, 0.95)[(number // 6) % 4]
        if number % 2:
            entries = random_case(rng, taps, amplitude, spread)
        else:
            entries = channel_case(rng, taps, amplitude, spread)
        result = solve(taps, entries, 0)
        if not result['accept']:
            continue
        reference = float_solve(taps, entries)
        if max(np.max(np.abs(reference.real)), np.max(np.abs(reference.imag))) >= TAP_LIMIT:
            continue
        counted += 1
        largest_condition = max(largest_condition, np.linalg.cond(float_system(taps, entries)[0]))
        error = np.linalg.norm(word_values(result['words']) - reference) / np.linalg.norm(reference)
        worst = max(worst, error)
    return worst, counted, largest_condition


def main():
    parser = argparse.ArgumentParser(description='LS solver unit test vectors')
    parser.add_argument('folder', type=pathlib.Path)
    parser.add_argument('--taps', type=int, default=3, choices=(2, 3, 4))
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    cases = Cases(args.taps, args.seed)
    cases.build()
    cases.write(args.folder)
    worst, counted, condition = accuracy(args.taps, args.seed)
    print(f'taps {args.taps}: {len(cases.info)} cases, {cases.accepted} accepted, {cases.discarded} discarded, '
          f'solve {schedule(args.taps)} cycles')
    print(f'taps {args.taps}: worst relative error {worst:.1e} over {counted} random snapshots '
          f'with unsaturated taps, condition numbers up to {condition:.0f}')
    if counted < ACCURACY_SNAPSHOTS // 2 or worst > ACCURACY_LIMIT:
        print(f'ACCURACY FAIL, limit {ACCURACY_LIMIT:.0e} over at least {ACCURACY_SNAPSHOTS // 2} snapshots')
        sys.exit(1)


if __name__ == '__main__':
    main()
