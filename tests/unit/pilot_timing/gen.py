#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from eqmodel.pilot_timing import PilotTiming, INTERVAL  # noqa: E402

NAMES = ("early_count", "late_count", "missing_count", "move_count")


class Bench:
    def __init__(self, rng):
        self.rng = rng
        self.model = PilotTiming()
        self.inputs = []
        self.expected = []
        self.checked = False
        self.enable = 1
        self.markers = 0

    def cycle(self, rst_n=1, valid=1, pilot=0):
        self.inputs.append(rst_n | (self.enable << 1) | (valid << 2) | (pilot << 3))
        self.model.clock(rst_n, self.enable, valid, pilot)
        out = self.model.outputs()
        if not rst_n:
            self.checked = True
        word = int(self.checked) | (out["out_pilot"] << 1)
        for index, name in enumerate(NAMES):
            word |= out[name] << (4 + 16 * index)
        self.expected.append(word)
        self.markers += out["out_pilot"]

    def reset(self, cycles=2):
        for _ in range(cycles):
            self.cycle(rst_n=0, valid=int(self.rng.integers(0, 2)), pilot=int(self.rng.integers(0, 2)))

    def symbols(self, count, strobes=(), gap=0.0, stray=0.0):
        # strobes: symbol indexes, counted from 0, that carry a strobe
        strobes = set(strobes)
        for index in range(count):
            while gap and self.rng.random() < gap:
                # a strobe on an invalid cycle must be ignored
                self.cycle(valid=0, pilot=int(self.rng.random() < stray))
            self.cycle(pilot=int(index in strobes))

    def grid(self, intervals, offset=0, skip=(), extra=(), gap=0.0):
        strobes = [k * INTERVAL + offset for k in range(intervals) if k not in skip]
        self.symbols(intervals * INTERVAL, list(strobes) + list(extra), gap=gap, stray=0.3)

    def counts(self):
        return tuple(self.model.outputs()[name] for name in NAMES)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "count.hex"), "w") as handle:
            handle.write(f"{len(self.inputs):08x}\n")
        with open(os.path.join(folder, "inputs.hex"), "w") as handle:
            for word in self.inputs:
                handle.write(f"{word:01x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in self.expected:
                handle.write(f"{word:017x}\n")


def require(condition, text):
    if not condition:
        raise SystemExit(f"case check failed: {text}")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: gen.py FOLDER")
    rng = np.random.default_rng(64)
    bench = Bench(rng)
    bench.reset()

    # no grid before the first strobe, then a regular grid with gaps in valid
    bench.symbols(100)
    require(bench.markers == 0, "no marker before the first strobe")
    bench.grid(6, gap=0.1)
    require(bench.markers == 6 and bench.counts() == (0, 0, 0, 0), "regular grid")

    # early and doubled strobes: the grid point keeps its own strobe
    bench.grid(4, extra=(40, 64 + 63, 128 + 33))
    require(bench.counts() == (3, 0, 0, 0), "early strobes")

    # late strobe: grid point filled, strobe counted late
    bench.grid(4, skip=(1,), extra=(64 + 1, 128 + 32))
    require(bench.counts() == (3, 2, 1, 0), "late strobes")

    # missing strobes
    bench.grid(5, skip=(1, 2, 4))
    require(bench.counts() == (3, 2, 4, 0), "missing strobes")

    # two strobes at a new position, then back on the grid: no move
    bench.grid(4, offset=20, skip=(2, 3), extra=(128, 192))
    require(bench.counts()[3] == 0, "interrupted run")

    # the grid moves on the third strobe at the new position
    markers = bench.markers
    bench.grid(6, offset=10)
    counts = bench.counts()
    require(counts[3] == 1, "grid move")
    bench.grid(3, offset=10)
    require(bench.counts()[:3] == counts[:3], "no counts after the move")

    # a second strobe in the same interval at the candidate position of another run
    bench.grid(3, offset=0, extra=(50, 64 + 51, 128 + 50))

    # enable low: strobes pass as they come, counters hold
    held = bench.counts()
    bench.enable = 0
    bench.symbols(200, strobes=(3, 9, 80, 81, 199))
    require(bench.counts() == held, "counters hold while disabled")
    bench.enable = 1
    bench.grid(3, offset=7)

    # reset in mid-traffic, then a strobe in the first cycle after it
    bench.symbols(30)
    bench.reset(3)
    require(bench.counts() == (0, 0, 0, 0), "reset clears the counters")
    bench.grid(4, skip=(2,), extra=(70,))
    require(bench.markers > markers, "markers after reset")

    bench.reset(2)
    print(f"{len(bench.inputs)} cycles, {bench.markers} markers, counts {bench.counts()}")
    bench.write(sys.argv[1])


if __name__ == "__main__":
    main()
