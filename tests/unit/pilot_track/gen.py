#!/usr/bin/env python3
import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from eqmodel import pilots  # noqa: E402
from eqmodel.pilot_track import PilotTrack, INTERVAL, signed  # noqa: E402

TAPS = 3
NR = 2 * TAPS * 12
SYMBOL_PERIOD = 1.0 / 1.0625e9
TARGET = 254.0
INPUT_DIGITS = 40
EXPECTED_DIGITS = 32


class Channel:
    """Far-end pilots and data through a 2x2 mixing matrix, carrier offset, phase noise and noise."""

    def __init__(self, rng, offset_hz=0.0, linewidth_hz=0.0, snr_db=20.0, amplitude=1.0, rows=None):
        self.rng = rng
        self.state = [int(rng.integers(1, 128)), int(rng.integers(1, 128))]
        self.step_phase = 2.0 * math.pi * offset_hz * SYMBOL_PERIOD
        self.phase_sigma = math.sqrt(2.0 * math.pi * linewidth_hz * SYMBOL_PERIOD)
        self.noise = TARGET * amplitude * 10.0 ** (-snr_db / 20.0) / math.sqrt(2.0)
        self.amplitude = amplitude
        self.theta = rng.uniform(0.0, 2.0 * math.pi)
        self.rows = np.eye(2, dtype=complex) if rows is None else np.array(rows, dtype=complex)
        self.symbol = 0
        self.last_pilot = None

    def restart_far_end(self):
        self.state = [int(self.rng.integers(1, 128)), int(self.rng.integers(1, 128))]

    def next(self, pilot):
        self.theta += self.step_phase + self.rng.normal(0.0, self.phase_sigma) if self.phase_sigma else self.step_phase
        if pilot:
            bits = []
            for p, taps in enumerate((pilots.X_TAPS, pilots.Y_TAPS)):
                self.state[p], bit = pilots.step(self.state[p], taps)
                bits.append(bit)
            sent = np.array(pilots.symbols(bits), dtype=complex)
        else:
            sent = (self.rng.choice([-1.0, 1.0], 2) + 1j * self.rng.choice([-1.0, 1.0], 2)) / math.sqrt(2.0)
        out = TARGET * self.amplitude * (self.rows @ sent) * cmath.exp(1j * self.theta)
        out += self.noise * (self.rng.normal(size=2) + 1j * self.rng.normal(size=2))
        if pilot:
            self.last_pilot = (sent, self.theta)
        self.symbol += 1
        word = 0
        for p in range(2):
            for c, value in enumerate((out[p].real, out[p].imag)):
                part = int(min(max(round(value), -512), 511))
                word |= (part & 0x3FF) << (20 * p + 10 * c)
        return word


class Bench:
    def __init__(self, rng):
        self.rng = rng
        self.model = PilotTrack(TAPS)
        self.inputs = []
        self.expected = []
        self.checked = False
        self.controls = {"enable": 1, "force": 0, "restart": 0, "phase_gain": 0, "freq_gain": 3}
        self.events = []
        self.reference_errors = []

    def cycle(self, rst_n=1, valid=0, pilot=0, z=0, channel=None):
        regr = int(self.rng.integers(0, 1 << 62)) | (int(self.rng.integers(0, 1 << 10)) << 62)
        c = self.controls
        word = (rst_n | (valid << 1) | (pilot << 2) | (c["enable"] << 3) | (c["force"] << 4)
                | (c["restart"] << 5) | (c["phase_gain"] << 6) | (c["freq_gain"] << 10)
                | (z << 14) | (regr << 54))
        self.inputs.append(word)
        self.model.clock(rst_n, valid, pilot, z, regr, c["enable"], c["force"], c["restart"],
                         c["phase_gain"], c["freq_gain"])
        self.controls["restart"] = 0
        out = self.model.outputs()
        if not rst_n:
            self.checked = True
        check = int(self.checked)
        expected = (check | (out["rec_valid"] << 1) | (out["locked"] << 2) | (out["swap_req"] << 3)
                    | (out["orth_req"] << 4) | (out["window_clear"] << 6) | (out["grid_fault"] << 7)
                    | (out["mismatch"] << 8))
        if out["rec_valid"]:
            expected |= (out["rec_ref"] << 9) | (out["rec_regr"] << 41)
        self.expected.append(expected)
        for name in ("swap_req", "orth_req", "grid_fault", "mismatch", "rec_valid"):
            if out[name]:
                self.events.append((name, out[name]))
        if out["rec_valid"] and out["locked"] and channel is not None and channel.last_pilot is not None:
            self.measure(out["rec_ref"], channel)
        return out

    def measure(self, word, channel):
        sent, theta = channel.last_pilot
        for p in range(2):
            ref = complex(signed(word >> (16 * p), 8), signed(word >> (16 * p + 8), 8))
            truth = channel.rows[p, p] * sent[p] * cmath.exp(1j * theta)
            if abs(truth) < 0.5:
                continue
            error = cmath.phase(ref * truth.conjugate())
            error = (error + math.pi / 2.0) % math.pi - math.pi / 2.0
            self.reference_errors.append(error)

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.cycle(rst_n=0)

    def run(self, channel, count_pilots, gap=0.0, react=None, marker=None, actions=None):
        # one marker every 64 valid symbols unless marker() says otherwise
        for index in range(count_pilots * INTERVAL):
            if actions is not None and index in actions:
                actions[index]()
            while gap and self.rng.random() < gap:
                self.cycle(valid=0, channel=channel)
            position = index % INTERVAL
            pilot = 1 if position == 0 else 0
            if marker is not None:
                pilot = marker(index)
            z = channel.next(position == 0)
            out = self.cycle(valid=1, pilot=pilot, z=z, channel=channel)
            if react is not None:
                react(out, channel)

    def count(self, name):
        return sum(1 for event in self.events if event[0] == name)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "count.hex"), "w") as handle:
            handle.write(f"{len(self.inputs):08x}\n")
        with open(os.path.join(folder, "inputs.hex"), "w") as handle:
            for word in self.inputs:
                handle.write(f"{word:0{INPUT_DIGITS}x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in self.expected:
                handle.write(f"{word:0{EXPECTED_DIGITS}x}\n")


def require(condition, text):
    if not condition:
        raise SystemExit(f"case check failed: {text}")


def tap_control(kind):
    # emulates the row change that tap control makes 30 cycles after a request
    state = {"countdown": None}

    def react(out, channel):
        if out["swap_req"] or out["orth_req"]:
            state["countdown"] = 30
            state["kind"] = ("swap", "orth_y", "orth_x")[0 if out["swap_req"] else out["orth_req"]]
        if state["countdown"] is not None:
            state["countdown"] -= 1
            if state["countdown"] == 0:
                rows = channel.rows
                if state["kind"] == "swap":
                    channel.rows = rows[::-1].copy()
                elif state["kind"] == "orth_y":
                    channel.rows = np.array([rows[0], [-rows[0, 1].conjugate(), rows[0, 0].conjugate()]])
                else:
                    channel.rows = np.array([[rows[1, 1].conjugate(), -rows[1, 0].conjugate()], rows[1]])
                state["countdown"] = None
    return react


def rotation(angle_degrees, phase_degrees=0.0):
    a = math.radians(angle_degrees)
    b = cmath.exp(1j * math.radians(phase_degrees))
    return [[math.cos(a), math.sin(a) * b], [-math.sin(a) * b.conjugate(), math.cos(a)]]


def case_lock(bench, rng):
    # offset, phase noise, gaps in valid, and a reset in mid-traffic
    bench.reset()
    channel = Channel(rng, offset_hz=1.5e6, linewidth_hz=100e3, snr_db=20.0, rows=rotation(20.0, 40.0))
    bench.run(channel, 80, gap=0.05)
    require(bench.model.tracker.locked, "lock with offset")
    bench.run(channel, 1, actions={17: lambda: bench.reset(2)})
    require(not bench.model.tracker.locked, "reset drops lock")
    channel.restart_far_end()
    bench.run(channel, 40)
    require(bench.model.tracker.locked, "lock after reset")


def case_edge(bench, rng):
    # offset and linewidth at the stated limits, low amplitude
    bench.reset()
    start = len(bench.reference_errors)
    channel = Channel(rng, offset_hz=-2.0e6, linewidth_hz=200e3, snr_db=20.0, amplitude=0.8)
    bench.run(channel, 160)
    require(bench.model.tracker.locked, "lock at the offset limit")
    errors = np.array(bench.reference_errors[start + 40:])
    rms = math.degrees(math.sqrt(np.mean(errors ** 2)))
    print(f"edge case reference error {rms:.1f} degrees rms over {len(errors)} references")
    require(rms < 15.0, "reference error at the limit")


def case_swap(bench, rng):
    bench.reset()
    before = bench.count("swap_req")
    channel = Channel(rng, offset_hz=0.5e6, linewidth_hz=50e3, rows=[[0.2, 0.95], [0.95, -0.2]])
    bench.run(channel, 70, react=tap_control("swap"))
    require(bench.count("swap_req") == before + 1, "one swap request")
    require(bench.model.tracker.locked, "lock after swap")


def case_orthogonal(bench, rng):
    bench.reset()
    before = bench.count("orth_req")
    channel = Channel(rng, offset_hz=-0.8e6, rows=[[0.9, 0.3], [0.85j, 0.3j]])
    bench.run(channel, 70, react=tap_control("orth"))
    require(bench.count("orth_req") == before + 1, "orthogonal request for Y")
    require(bench.model.tracker.locked, "lock after Y re-init")

    bench.reset()
    channel = Channel(rng, offset_hz=0.3e6, rows=[[0.3, -0.9], [0.2, 0.95]])
    bench.run(channel, 70, react=tap_control("orth"))
    require(("orth_req", 2) in bench.events, "orthogonal request for X")
    require(bench.model.tracker.locked, "lock after X re-init")


def case_one_sided(bench, rng):
    # Y output carries no pilot: X matches alone until the wait runs out
    bench.reset()
    before = bench.count("orth_req")
    channel = Channel(rng, rows=[[1.0, 0.0], [0.0, 0.0]], snr_db=25.0)
    channel.noise = 40.0
    bench.run(channel, 130, react=tap_control("orth"))
    require(bench.count("orth_req") == before + 1, "orthogonal request after the wait")
    require(bench.model.tracker.locked, "lock after the wait")


def case_faults(bench, rng):
    bench.reset()
    channel = Channel(rng, offset_hz=1.0e6, linewidth_hz=50e3)
    bench.run(channel, 40)
    require(bench.model.tracker.locked, "lock before faults")
    faults = bench.count("grid_fault")

    # early marker: 40 symbols into an interval
    bench.run(channel, 2, marker=lambda index: int(index % INTERVAL == 0 or index == 40))
    require(bench.count("grid_fault") == faults + 2, "early marker and the interval after it")
    bench.run(channel, 40)
    require(bench.model.tracker.locked, "lock after early marker")

    # missing marker
    bench.run(channel, 3, marker=lambda index: int(index % INTERVAL == 0 and index != INTERVAL))
    bench.run(channel, 40)
    require(bench.count("grid_fault") == faults + 3, "missing marker")
    require(bench.model.tracker.locked, "lock after missing marker")

    # far end jumps to another state: mismatches until lock is lost
    misses = bench.count("mismatch")
    channel.restart_far_end()
    bench.run(channel, 60)
    require(bench.count("mismatch") > misses, "mismatches after far-end jump")
    require(bench.model.tracker.locked, "lock again after far-end jump")


def case_controls(bench, rng):
    bench.reset()
    channel = Channel(rng, offset_hz=0.7e6, linewidth_hz=50e3)

    # force with enable low: references from the free-running generators
    bench.controls.update(enable=0, force=1)
    records = bench.count("rec_valid")
    bench.run(channel, 10)
    require(bench.count("rec_valid") == records + 10, "forced records")

    # enable, lock with other gains, restart while locked
    bench.controls.update(enable=1, force=0, phase_gain=1, freq_gain=4)
    bench.run(channel, 40)
    require(bench.model.tracker.locked, "lock with other gains")
    bench.run(channel, 1, actions={10: lambda: bench.controls.update(restart=1)})
    require(not bench.model.tracker.locked, "restart drops lock")
    bench.controls.update(force=1)
    bench.run(channel, 40)
    require(bench.model.tracker.locked, "lock after restart")

    # enable falls while a pilot is in flight
    bench.run(channel, 1, actions={20: lambda: bench.controls.update(enable=0)})
    require(not bench.model.tracker.locked, "enable low drops lock")
    bench.run(channel, 5)
    bench.controls.update(enable=1, force=0, phase_gain=0, freq_gain=3)
    bench.run(channel, 5)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: gen.py FOLDER")
    rng = np.random.default_rng(20260)
    bench = Bench(rng)
    for case in (case_lock, case_edge, case_swap, case_orthogonal, case_one_sided, case_faults, case_controls):
        case(bench, rng)
    bench.reset(2)
    print(f"{len(bench.inputs)} cycles, {bench.count('rec_valid')} records, "
          f"{bench.count('grid_fault')} grid faults, {bench.count('mismatch')} mismatches")
    bench.write(sys.argv[1])


if __name__ == "__main__":
    main()
