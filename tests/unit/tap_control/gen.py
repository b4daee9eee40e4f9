#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from eqmodel import tap_control as tc  # noqa: E402

INPUT_DIGITS = 96
EXPECT_DIGITS = 108
MAX_REGRESSOR_BITS = 96

# bit fields of one input line, low to high
INPUT_FIELDS = [
    ("rst_n", 1), ("e_valid", 1), ("err", 48), ("e_regr", MAX_REGRESSOR_BITS), ("err_level", 20),
    ("sol_valid", 1), ("sol_word", 5), ("sol_data", 46), ("sol_last", 1),
    ("swap_req", 1), ("orth_req", 2), ("init_req", 1),
    ("run", 1), ("blind_en", 1), ("hold_fir", 1), ("step_shift", 4),
    ("revert_level", 20), ("holdoff", 16),
    ("tap_req", 1), ("tap_write", 1), ("tap_word", 5), ("tap_wdata", 46),
    ("bist_run", 1), ("bist_read", 1), ("bist_write", 1), ("bist_word", 5), ("bist_data", 46),
]

# bit fields of one expected line, low to high
EXPECT_FIELDS = [
    ("check", 1), ("taps_re", 1), ("taps_raddr", 5), ("taps_we", 1), ("taps_waddr", 5), ("taps_wdata", 46),
    ("tap_ack", 1), ("tap_rdata", 46), ("revert", 1), ("init_busy", 1), ("ls_loaded", 1), ("tap_copy", 320),
]

# events the run must reach
COVERAGE = [
    "blind_write", "blind_cancel_1", "blind_cancel_2", "blind_write_dropped", "blind_yield_read", "blind_yield_write",
    "blind_saturate", "register_read", "register_write", "register_wait_solver", "register_wait_blind",
    "sequence_stall", "drain_wait",
    "start_%d" % tc.REVERT, "start_%d" % tc.LOAD, "start_%d" % tc.SWAP, "start_%d" % tc.ORTH_Y,
    "start_%d" % tc.ORTH_X, "start_%d" % tc.REFRESH, "revert_wait_ls", "revert_holdoff", "init_req",
    "bist_edge_blind", "bist_edge_copy", "bist_edge_register_write", "bist_blind_write", "bist_register_write",
    "bist_register_read", "bist_edge_solver", "bist_solver_word", "bist_solver_last", "bist_request_kept",
    "bist_init_req", "bist_end_init", "bist_end_kept", "bist_revert_held", "register_wait_init",
    "bist_end_register_wait",
] + ["bist_abandon_%d" % kind for kind in (tc.INIT, tc.REVERT, tc.LOAD, tc.SWAP, tc.ORTH_Y, tc.ORTH_X, tc.REFRESH)]


def pack(values, fields):
    word = 0
    low = 0
    for name, bits in fields:
        word |= (int(values.get(name, 0)) & ((1 << bits) - 1)) << low
        low += bits
    return word


class Bench:
    def __init__(self, taps, seed):
        self.taps = taps
        self.words = 4 * taps
        self.rng = np.random.default_rng(seed)
        self.bist_rng = np.random.default_rng([seed, 1])
        memory = [self.random_word() for _ in range(tc.SRAM_WORDS)]
        self.memory_init = list(memory)
        self.model = tc.TapControl(taps, memory)
        self.lines_in = []
        self.lines_out = []
        self.known = False
        self.setting = dict(run=1, bist_run=0, blind_en=1, hold_fir=0, step_shift=5,
                            revert_level=(1 << 20) - 1, holdoff=0, err_level=100)
        self.valid_rate = 0.9
        self.error_scale = 2048
        self.last_out = None

    def random_word(self):
        return int(self.rng.integers(0, 1 << 46))

    def random_tap(self, scale=1 << 21):
        tap_i = int(self.rng.integers(-scale, scale))
        tap_q = int(self.rng.integers(-scale, scale))
        return tc.join_word(tap_i, tap_q)

    def tick(self, **pulse):
        values = dict(self.setting)
        values["rst_n"] = 1
        values["e_valid"] = int(self.rng.random() < self.valid_rate)
        error = self.rng.integers(-self.error_scale, self.error_scale, size=4)
        values["err"] = sum((int(v) & 0xFFF) << (12 * i) for i, v in enumerate(error))
        sample = self.rng.integers(-32, 32, size=4 * self.taps)
        values["e_regr"] = sum((int(v) & 0x3F) << (6 * i) for i, v in enumerate(sample))
        values.update(pulse)

        # don't-care inputs carry noise
        if not values.get("sol_valid"):
            values["sol_word"] = int(self.rng.integers(0, 32))
            values["sol_data"] = self.random_word()
            values["sol_last"] = int(self.rng.integers(0, 2))
        if not values.get("tap_req"):
            values["tap_write"] = int(self.rng.integers(0, 2))
            values["tap_word"] = int(self.rng.integers(0, 32))
            values["tap_wdata"] = self.random_word()

        # BIST's own macro access: one read or write a cycle, or none, and noise outside BIST. It draws from
        # its own generator, so that the stimulus before the BIST cases stays as it was.
        operation = int(self.bist_rng.integers(0, 10))
        values["bist_read"] = int(operation < 4)
        values["bist_write"] = int(4 <= operation < 9)
        values["bist_word"] = int(self.bist_rng.integers(0, 32))
        values["bist_data"] = int(self.bist_rng.integers(0, 1 << 46))
        bist = tc.BistAccess(values["bist_read"], values["bist_write"], values["bist_word"], values["bist_data"])
        inputs = tc.Inputs(**{name: values.get(name, 0) for name in tc.Inputs.__dataclass_fields__})
        out = self.model.cycle(inputs, bist)
        expect = dict(vars(out))
        expect["check"] = int(self.known)
        if not out.tap_ack:
            expect["tap_rdata"] = 0
        self.lines_in.append(pack(values, INPUT_FIELDS))
        self.lines_out.append(pack(expect, EXPECT_FIELDS))
        if not inputs.rst_n:
            self.known = True
        self.last_out = out
        return out

    def run(self, cycles, **pulse):
        for _ in range(cycles):
            self.tick(**pulse)

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.tick(rst_n=0)

    def wait_init(self):
        while self.model.active and self.model.kind == tc.INIT:
            self.tick()

    def wait_idle(self, limit=200):
        for _ in range(limit):
            if not self.model.active and not self.model.sequence_wanted(self.setting["run"]):
                return
            self.tick()
        raise RuntimeError("sequence did not finish")

    def wait_step(self, kind, step, limit=200):
        # stops before the cycle in which the sequence of this kind makes this step
        for _ in range(limit):
            if self.model.active and self.model.kind == kind and self.model.step == step:
                return
            self.tick()
        raise RuntimeError("sequence %d did not reach step %d" % (kind, step))

    def bist(self, cycles, end_init=True):
        # The partition gives init_req in the first cycle after BIST.
        self.setting["bist_run"] = 1
        self.run(cycles)
        self.setting["bist_run"] = 0
        if end_init:
            self.tick(init_req=1)

    def access(self, write, word, data=0, limit=200):
        self.tick(tap_req=1, tap_write=write, tap_word=word, tap_wdata=data)
        for _ in range(limit):
            if self.tick().tap_ack:
                return self.last_out.tap_rdata
        raise RuntimeError("no tap_ack")

    def solution(self, gaps, extra=None):
        # one solver stream, gaps[j] idle cycles before word j, extra inputs with word 1
        for j in range(self.words):
            self.run(gaps[j])
            pulse = dict(extra) if extra and j == 1 else {}
            self.tick(sol_valid=1, sol_word=j, sol_data=self.random_tap(1 << 22),
                      sol_last=int(j == self.words - 1), **pulse)

    def in_flight_word(self):
        return self.model.count


def build(taps, seed):
    bench = Bench(taps, seed)
    words = bench.words

    # RESET AND START TAPS
    # The read is asked for in the first cycle after reset and waits for the start taps.
    bench.reset()
    bench.access(0, 0)
    bench.wait_init()
    bench.access(0, 3 * taps + tc.centre(taps))

    # BLIND UPDATE
    bench.run(120)

    # REGISTER ACCESS DURING THE BLIND UPDATE
    # Targets: the words in the first two stages at the write, and the word
    # read in the cycle of the write.
    for index in range(9):
        word = (bench.in_flight_word() + index % 3 - 1) % words
        bench.access(1, word, bench.random_tap())
        bench.access(0, word)
        bench.run(int(bench.rng.integers(0, 5)))
    for _ in range(4):
        bench.access(0, (bench.in_flight_word() - 2) % words)
    bench.access(1, tc.LS_BASE + 2, bench.random_tap())
    bench.access(0, tc.LS_BASE + 2)
    bench.access(1, 15, bench.random_tap())
    bench.access(0, 15)
    bench.access(0, 31)

    # SATURATION
    bench.access(1, 1, tc.join_word((1 << 22) - 40, -(1 << 22) + 40))
    bench.setting["step_shift"] = 0
    bench.run(40)
    bench.setting["step_shift"] = 5

    # LS LOAD WITH GAPS AND BACK TO BACK
    bench.solution([int(g) for g in bench.rng.integers(0, 4, size=words)])
    bench.wait_idle()
    bench.run(30)
    bench.solution([0] * words)
    bench.wait_idle()
    bench.run(30)

    # REGISTER WRITE WAITS FOR SOLVER WORDS
    bench.solution([0] * words, dict(tap_req=1, tap_write=1, tap_word=4, tap_wdata=bench.random_tap()))
    bench.wait_idle()
    bench.access(0, 4)

    # REVERT DURING AN LS LOAD, THEN HOLDOFF
    bench.setting["revert_level"] = 1000
    bench.setting["holdoff"] = 40
    gaps = [2] * words
    for j in range(words):
        if j == 2:
            bench.setting["err_level"] = 5000
        bench.run(gaps[j])
        bench.tick(sol_valid=1, sol_word=j, sol_data=bench.random_tap(1 << 22), sol_last=int(j == words - 1))
    bench.run(150)
    bench.setting["err_level"] = 100
    bench.run(10)
    bench.wait_idle()
    bench.setting["holdoff"] = 0
    bench.setting["err_level"] = 2000
    bench.run(60)
    bench.setting["err_level"] = 100
    bench.wait_idle()
    bench.run(20)

    # REVERT HELD WHILE RUN IS LOW
    bench.setting["run"] = 0
    bench.setting["err_level"] = 5000
    bench.run(20)
    bench.setting["err_level"] = 100
    bench.setting["run"] = 1
    bench.run(20)
    bench.setting["revert_level"] = (1 << 20) - 1

    # SWAP AND ORTHOGONAL RESTART
    bench.tick(swap_req=1)
    bench.wait_idle()
    bench.run(20)
    bench.tick(orth_req=1)
    bench.wait_idle()
    bench.run(20)
    bench.tick(orth_req=2)
    bench.wait_idle()
    bench.run(20)

    # SWAP MEETS SOLVER WORDS
    bench.tick(swap_req=1)
    bench.run(5)
    bench.solution([0] * words)
    bench.wait_idle()
    bench.run(20)

    # ORTHOGONAL RESTART FROM EXTREME TAPS
    # Negating -1.0 saturates. The blind update is off so that the extremes stay.
    bench.setting["blind_en"] = 0
    lowest = -(1 << 22)
    bench.access(1, taps, tc.join_word(lowest, lowest))
    bench.access(1, 0, tc.join_word(lowest, lowest))
    bench.tick(orth_req=1)
    bench.wait_idle()
    bench.access(0, 2 * taps)
    bench.access(0, 3 * taps)
    bench.access(1, 2 * taps + 1, tc.join_word(lowest, lowest))
    bench.access(1, 3 * taps + 1, tc.join_word(lowest, lowest))
    bench.tick(orth_req=2)
    bench.wait_idle()
    bench.access(0, 1)
    bench.access(0, taps + 1)
    bench.setting["blind_en"] = 1

    # HOLD FIR, THEN REFRESH
    bench.setting["hold_fir"] = 1
    bench.run(60)
    bench.access(1, 2, bench.random_tap())
    bench.tick(swap_req=1)
    bench.wait_idle()
    bench.run(30)
    bench.setting["hold_fir"] = 0
    bench.wait_idle()
    bench.run(30)

    # BLIND OFF AND ON
    bench.setting["blind_en"] = 0
    bench.run(30)
    bench.setting["blind_en"] = 1
    bench.valid_rate = 1.0
    bench.run(40)
    bench.valid_rate = 0.9

    # INIT DURING THE BLIND UPDATE AND DURING A SEQUENCE
    bench.tick(init_req=1)
    bench.run(5)
    bench.tick(tap_req=1, tap_write=0, tap_word=5)
    bench.wait_init()
    bench.run(40)
    bench.tick(swap_req=1)
    bench.run(6)
    bench.tick(init_req=1, tap_req=1, tap_write=1, tap_word=7, tap_wdata=bench.random_tap())
    bench.wait_init()
    bench.run(10)
    bench.access(0, 7)

    # RESET IN MID-TRAFFIC
    bench.solution([0] * words)
    bench.run(6)
    bench.tick(tap_req=1, tap_write=1, tap_word=9, tap_wdata=bench.random_tap())
    bench.reset(2)
    bench.access(1, 9, bench.random_tap())
    bench.wait_init()
    bench.access(0, 9)
    bench.run(80)
    bench.solution([1] * words)
    bench.wait_idle()
    bench.run(40)

    build_bist(bench)
    return bench


def build_bist(bench):
    taps = bench.taps
    words = bench.words
    rng = bench.rng

    # BIST DURING THE START TAPS
    # From the first cycle after reset, at the first step, and between the two unit taps.
    bench.reset()
    bench.bist(20)
    bench.wait_init()
    bench.run(10)
    for step in (0, 2 * tc.centre(taps) + 3, 8 * taps - 1):
        bench.tick(init_req=1)
        bench.wait_step(tc.INIT, step)
        bench.bist(int(rng.integers(8, 24)))
        bench.wait_init()
        bench.run(10)

    # BLIND READ-MODIFY-WRITES IN FLIGHT
    # Errors in every cycle, so that every stage holds a word and a blind write lands just before BIST.
    bench.valid_rate = 1.0
    for _ in range(3):
        bench.run(int(rng.integers(20, 40)))
        bench.bist(int(rng.integers(10, 30)))
        bench.wait_init()
    bench.valid_rate = 0.9
    bench.run(30)

    # REGISTER WRITES AT THE BIST EDGE
    # One served in the cycle before BIST, whose copy still changes, and one taken then but served in BIST.
    bench.setting["blind_en"] = 0
    bench.tick(tap_req=1, tap_write=1, tap_word=1, tap_wdata=bench.random_tap())
    bench.tick()
    bench.bist(12)
    bench.wait_init()
    bench.run(5)
    bench.tick(tap_req=1, tap_write=1, tap_word=3 * taps + tc.centre(taps), tap_wdata=bench.random_tap())
    bench.bist(12)
    bench.wait_init()
    bench.setting["blind_en"] = 1
    bench.run(20)

    # REGISTER ACCESS INSIDE BIST
    # Acknowledged, the write lost, the read returns BIST's data.
    bench.setting["bist_run"] = 1
    bench.run(5)
    bench.access(1, 2, bench.random_tap())
    bench.access(0, 2)
    bench.access(1, tc.LS_BASE + 1, bench.random_tap())
    bench.access(0, 20)
    bench.run(5)
    bench.setting["bist_run"] = 0
    bench.tick(init_req=1)
    bench.wait_init()
    bench.access(0, 2)
    bench.run(20)

    # REGISTER ACCESS PENDING AT THE END OF BIST
    # Taken in the last BIST cycle, it waits in the cycle of the partition's init_req and runs
    # after the start taps.
    for write in (1, 0):
        bench.setting["bist_run"] = 1
        bench.run(6)
        bench.tick(tap_req=1, tap_write=write, tap_word=3 * taps + tc.centre(taps), tap_wdata=bench.random_tap())
        bench.setting["bist_run"] = 0
        bench.tick(init_req=1)
        bench.wait_init()
        bench.run(10)

    # REGISTER ACCESS PENDING AT THE END OF BIST
    # Taken in the last BIST cycle, so that it is pending in the cycle of init_req with the engine idle. A write
    # and a read, each served after the start taps.
    for write in (1, 0):
        bench.setting["bist_run"] = 1
        bench.run(6)
        bench.tick(tap_req=1, tap_write=write, tap_word=taps, tap_wdata=bench.random_tap())
        bench.setting["bist_run"] = 0
        bench.tick(init_req=1)
        bench.wait_init()
        bench.run(10)

    # EACH SEQUENCE CUT BY BIST
    # Blind update off, so that the sequences start at once. Each is cut at its first step, at a random
    # step and at its last.
    bench.setting["blind_en"] = 0
    kinds = (tc.REVERT, tc.LOAD, tc.SWAP, tc.ORTH_Y, tc.ORTH_X, tc.REFRESH)
    for kind in kinds:
        last = tc.sequence_last(kind, taps)
        for step in (0, int(rng.integers(1, last)), last):
            start_sequence(bench, kind)
            bench.wait_step(kind, step)
            bench.bist(int(rng.integers(6, 20)))
            stop_sequence(bench, kind)
            bench.wait_init()
            bench.run(8)
    bench.setting["blind_en"] = 1
    bench.run(20)

    # SOLVER WORDS AROUND THE BIST EDGE
    # A solution whose stream crosses into BIST, one whose last word comes in BIST, and one that ends just
    # before BIST, so that its load is due when BIST begins.
    for first_bist_word in (words // 2, words - 1, words):
        for j in range(words):
            if j == first_bist_word:
                bench.setting["bist_run"] = 1
            bench.tick(sol_valid=1, sol_word=j, sol_data=bench.random_tap(1 << 22), sol_last=int(j == words - 1))
        bench.setting["bist_run"] = 1
        bench.run(8)
        bench.setting["bist_run"] = 0
        bench.tick(init_req=1)
        bench.wait_init()
        bench.run(20)

    # INIT_REQ INSIDE BIST
    # It clears the requests and starts nothing; at the end of BIST once with the partition's init_req and
    # once without, which leaves the blind update to run on BIST's words.
    for end_init in (True, False):
        bench.setting["bist_run"] = 1
        bench.run(4)
        bench.tick(init_req=1, swap_req=1)
        bench.run(6)
        bench.bist(3, end_init)
        bench.run(30)
    bench.tick(init_req=1)
    bench.wait_init()

    # REQUESTS KEPT THROUGH BIST
    # Swap and orthogonal requests and a solution's load taken in BIST run after it, when no init_req comes.
    bench.setting["blind_en"] = 0
    bench.setting["bist_run"] = 1
    bench.run(3)
    bench.tick(swap_req=1)
    bench.run(3)
    bench.tick(orth_req=3)
    bench.solution([0] * words)
    bench.run(4)
    bench.setting["bist_run"] = 0
    bench.wait_idle()
    bench.setting["blind_en"] = 1
    bench.run(20)
    bench.tick(init_req=1)
    bench.wait_init()
    bench.run(40)


def start_sequence(bench, kind):
    taps = bench.taps
    if kind == tc.REVERT:
        bench.setting["revert_level"] = 1000
        bench.setting["err_level"] = 5000
        bench.setting["holdoff"] = 0
    elif kind == tc.LOAD:
        bench.solution([0] * bench.words)
    elif kind == tc.SWAP:
        bench.tick(swap_req=1)
    elif kind == tc.ORTH_Y:
        bench.tick(orth_req=1)
    elif kind == tc.ORTH_X:
        bench.tick(orth_req=2)
    elif kind == tc.REFRESH:
        bench.setting["hold_fir"] = 1
        bench.access(1, 2 * taps, bench.random_tap())
        bench.setting["hold_fir"] = 0


def stop_sequence(bench, kind):
    if kind == tc.REVERT:
        bench.setting["revert_level"] = (1 << 20) - 1
        bench.setting["err_level"] = 100


def write(bench, folder):
    os.makedirs(folder, exist_ok=True)

    def lines(name, values, digits):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    lines("inputs.hex", bench.lines_in, INPUT_DIGITS)
    lines("expect.hex", bench.lines_out, EXPECT_DIGITS)
    lines("memory_init.hex", bench.memory_init, 12)
    lines("memory_final.hex", bench.model.memory, 12)
    lines("setup.hex", [len(bench.lines_in), bench.taps], 8)


def main():
    parser = argparse.ArgumentParser(description="Vectors for the tap control unit test.")
    parser.add_argument("folder")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    bench = build(args.taps, args.seed)
    missing = [name for name in COVERAGE if not bench.model.events.counts.get(name)]
    for name in sorted(bench.model.events.counts):
        print("%-24s %d" % (name, bench.model.events.counts[name]))
    if missing:
        print("not reached: " + ", ".join(missing))
        return 1
    write(bench, args.folder)
    print("%d cycles written to %s" % (len(bench.lines_in), args.folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
