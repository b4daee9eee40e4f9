#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / 'model'))

from eqmodel.corr_engine import (CorrEngine, CORR_DEPTH, SUM_BITS, WINDOW_DEPTH, entry_count,  # noqa: E402
                                 sweep_cycles, window_sums)


def pack_elements(elements):
    # elements: (I, Q) pairs of 6-bit values, regressor order
    word = 0
    for k, (part_i, part_q) in enumerate(elements):
        word |= ((part_i & 0x3F) | ((part_q & 0x3F) << 6)) << (12 * k)
    return word


def pack_references(ref_x, ref_y):
    word = 0
    for p, (part_i, part_q) in enumerate((ref_x, ref_y)):
        word |= ((part_i & 0xFF) | ((part_q & 0xFF) << 8)) << (16 * p)
    return word


class Sequence:

    def __init__(self, taps, seed):
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.window_initial = [int(w) for w in self.rng.integers(0, 1 << 64, WINDOW_DEPTH, dtype=np.uint64)]
        self.corr_initial = [int(w) for w in self.rng.integers(0, 1 << 64, CORR_DEPTH, dtype=np.uint64)]
        self.model = CorrEngine(taps, self.window_initial, self.corr_initial)
        self.entries = entry_count(taps)
        self.last_step = sweep_cycles(taps)
        self.stimulus = []
        self.expected = []
        self.force_ls = 0
        self.checked_sums = 0

    # CYCLES

    def cycle(self, rst_n=1, rec_valid=0, regr=0, ref=0, clear=0, bist_run=0):
        out = self.model.step(rst_n=rst_n, rec_valid=rec_valid, regr=regr, ref=ref, clear=clear,
                              force_ls=self.force_ls, bist_run=bist_run)
        word = regr | (ref << 96) | (rec_valid << 128) | (clear << 129) | (self.force_ls << 130)
        word |= (bist_run << 131) | (rst_n << 132) | (1 << 135)
        self.stimulus.append(word)
        expect = 1 << 63
        if out is not None:
            expect |= out['snap_data'] | (out['snap_index'] << 48) | (out['snap_valid'] << 54)
            expect |= (out['snap_last'] << 55) | (out['sweep_done'] << 56) | (out['busy'] << 57)
            expect |= (out['window_full'] << 58) | (1 << 62)
            if out['sweep_done']:
                self.check_sums()
        self.expected.append(expect)

    def check_sums(self):
        # sliding sums against direct sums over the window, unless a clear
        # came in the sweep's last cycle
        if self.model.window_count == 0:
            return
        if self.model.sums() != window_sums(self.model.history, self.taps):
            raise AssertionError('sliding sums differ from the window sums')
        self.checked_sums += 1

    def idle(self, count=1, **inputs):
        for _ in range(count):
            self.cycle(**inputs)

    def record(self, regr=None, ref=None, **inputs):
        if regr is None:
            regr, ref = self.random_record()
        self.cycle(rec_valid=1, regr=regr, ref=ref, **inputs)

    def random_record(self):
        elements = self.rng.integers(-32, 32, (2 * self.taps, 2))
        references = self.rng.integers(-128, 128, (2, 2))
        return (pack_elements([tuple(e) for e in elements.tolist()]),
                pack_references(*[tuple(r) for r in references.tolist()]))

    def wait_ready(self):
        while self.model.busy:
            self.idle()

    def pilots(self, count, spacing, values=None, early=0.0, late_doubles=0.0):
        # one record every spacing cycles, with extra records inside the gap
        for n in range(count):
            self.wait_ready()
            if values is None:
                self.record()
            else:
                self.record(*values(n))
            gap = spacing - 1
            if self.rng.random() < early:
                offset = int(self.rng.integers(1, gap))
                self.idle(offset - 1)
                self.record()
                gap -= offset
            elif self.rng.random() < late_doubles:
                self.record()
                gap -= 1
            self.idle(max(gap, 0))

    # SCENARIOS

    def run(self):
        entries = self.entries

        # reset, records during the clear that follows
        self.idle(4, rst_n=0)
        self.record()
        self.idle(3)
        self.record()
        self.wait_ready()

        # first free cycle, doubled record, last busy cycle, back to back
        self.record()
        self.record()
        while self.model.step_count != self.last_step:
            self.idle()
        self.record()
        self.record()
        self.wait_ready()

        # the window fills and wraps, with early and doubled strobes
        self.pilots(75, 64, early=0.15, late_doubles=0.1)

        # full-scale values reach the largest sums
        self.idle(5)
        self.cycle(clear=1)
        full_scale = pack_elements([(-32, -32)] * (2 * self.taps)), pack_references((-128, -128), (-128, -128))
        self.pilots(68, 64, values=lambda n: full_scale)
        alternate = pack_elements([(-32, -32), (31, -32)] * self.taps), pack_references((127, -128), (-128, 127))
        self.pilots(70, entries + 7, values=lambda n: alternate)

        # clears at every cycle of a snapshot sweep, and one during a clear
        self.force_ls = 1
        for offset in range(self.last_step + 2):
            self.cycle(clear=1)
            self.pilots(3, 64)
            self.wait_ready()
            if offset == 0:
                self.record(clear=1)
            else:
                self.record()
                self.idle(offset - 1)
                self.cycle(clear=1)
            self.idle(5)
        self.force_ls = 0
        self.cycle(clear=1)
        self.idle(7)
        self.record(clear=1)
        self.idle(2)
        self.cycle(clear=1)
        self.pilots(5, 64)

        # snapshots from the clear while force_ls is high
        self.force_ls = 1
        self.cycle(clear=1)
        self.pilots(12, 64)
        self.force_ls = 0

        # BIST from every stage of a sweep, the first with the window full,
        # then a clear at its end, a clear later, or none
        endings = [0, 3, None]
        for n, start in enumerate([1, 2, 3, 4, 5, 13, self.last_step]):
            self.pilots(70 if n == 0 else 5, 64)
            self.wait_ready()
            self.record()
            self.idle(start - 1)
            self.idle(60, bist_run=1)
            self.record(bist_run=1)
            self.idle(2, bist_run=1)
            clear_after = endings[n % 3]
            if clear_after is None:
                self.record()
            else:
                self.idle(clear_after)
                self.cycle(clear=1)
            self.pilots(8, 64, early=0.2)

        # reset in mid-sweep and a record in the first cycle after it
        self.pilots(3, 64)
        self.record()
        self.idle(20)
        self.idle(3, rst_n=0)
        self.record()
        self.pilots(6, 64)

        # back-to-back pilots at the shortest spacing, the ring wraps twice
        self.pilots(140, entries + 7, late_doubles=0.05)
        self.wait_ready()
        self.idle(10)


def main():
    parser = argparse.ArgumentParser(description='vectors for the correlation engine unit test')
    parser.add_argument('folder', type=pathlib.Path)
    parser.add_argument('--taps', type=int, default=3, choices=[2, 3, 4])
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    sequence = Sequence(args.taps, args.seed)
    sequence.run()
    model = sequence.model

    # the full-scale pilots must reach the largest possible sum
    if model.largest != 1 << (SUM_BITS - 2):
        raise AssertionError('largest sum %d, expected %d' % (model.largest, 1 << (SUM_BITS - 2)))

    args.folder.mkdir(parents=True, exist_ok=True)
    write(args.folder / 'settings.hex', [args.taps, len(sequence.stimulus)], 8)
    write(args.folder / 'stimulus.hex', sequence.stimulus, 34)
    write(args.folder / 'expected.hex', sequence.expected, 16)
    write(args.folder / 'window_initial.hex', sequence.window_initial, 16)
    write(args.folder / 'corr_initial.hex', sequence.corr_initial, 16)
    write(args.folder / 'window_final.hex', model.window, 16)
    write(args.folder / 'corr_final.hex', model.corr, 16)
    print('cycles %d, accepted %d, dropped %d, snapshots %d, largest sum %d (2^%.2f), direct sums checked %d'
          % (len(sequence.stimulus), model.accepted, model.dropped, model.snapshots, model.largest,
             np.log2(max(model.largest, 1)), sequence.checked_sums))


def write(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%0*x\n' % (digits, word))


if __name__ == '__main__':
    main()
