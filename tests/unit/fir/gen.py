import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from eqmodel.fir import Fir, pack_tap_copy, tap_copy_word  # noqa: E402
from eqmodel.input_stage import pack_regressor  # noqa: E402


def write_vectors(folder, taps, stimulus, expected, in_bits, out_bits):
    folder.mkdir(parents=True, exist_ok=True)
    in_digits = (in_bits + 3) // 4
    out_digits = (out_bits + 3) // 4
    (folder / "input.hex").write_text("".join(f"{word:0{in_digits}x}\n" for word in stimulus))
    (folder / "expected.hex").write_text("".join(f"{word:0{out_digits}x}\n" for word in expected))
    (folder / "length.hex").write_text(f"{len(stimulus):08x}\n")
    (folder / "taps.hex").write_text(f"{taps:08x}\n")


def start_copy(taps):
    # start taps: 1.0 at the centre of XX and YY
    centre = taps // 2 - 1 if taps % 2 == 0 else (taps - 1) // 2
    copy = np.zeros((4 * taps, 2), dtype=np.int64)
    for f in (0, 3):
        word = tap_copy_word(1 << 21)
        copy[f * taps + centre, 0] = word & 0x3FF
    return copy


def cycles(rng, taps):
    shape_regr = (2, taps, 2)
    shape_copy = (4 * taps, 2)

    def cycle(regr, copy, valid=1, pilot=0, rst_n=1):
        return dict(rst_n=rst_n, valid=valid, pilot=pilot, regr=regr, copy=copy)

    # reset
    for _ in range(3):
        yield cycle(rng.integers(-32, 32, shape_regr), rng.integers(-512, 512, shape_copy), 1, 1, 0)

    # start taps pass the centre sample times 16
    copy = start_copy(taps)
    for _ in range(40):
        yield cycle(rng.integers(-32, 32, shape_regr), copy, int(rng.random() < 0.9), int(rng.random() < 0.1))

    # random taps of random scale changing every cycle, valid gaps
    for _ in range(600):
        scale = int(rng.choice([16, 64, 128, 512]))
        yield cycle(rng.integers(-32, 32, shape_regr), rng.integers(-scale, scale, shape_copy),
                    int(rng.random() < 0.85), int(rng.random() < 0.1))

    # small taps, so rounding ties and small sums are common
    for _ in range(300):
        yield cycle(rng.integers(-32, 32, shape_regr), rng.integers(-4, 5, shape_copy), 1, 0)

    # largest sums: real terms at +-32736, imaginary terms at 32768
    for real, imaginary in ((-512, 511), (511, -512), (-512, -512), (511, 511)):
        regr = np.full(shape_regr, -32)
        copy = np.zeros(shape_copy, dtype=np.int64)
        copy[:, 0] = real
        copy[:, 1] = imaginary
        for _ in range(3):
            yield cycle(regr, copy)

    # full-scale samples against full-scale taps of random sign, mostly saturating
    for _ in range(200):
        regr = rng.choice([-32, 31], size=shape_regr)
        copy = rng.choice([-512, 511], size=shape_copy)
        yield cycle(regr, copy, int(rng.random() < 0.9), int(rng.random() < 0.1))

    # near the saturation edge: sum of one product around +-8192
    for value in range(-10, 11):
        regr = np.zeros(shape_regr, dtype=np.int64)
        copy = np.zeros(shape_copy, dtype=np.int64)
        regr[0, 0, 0] = 31
        regr[0, 0, 1] = 31
        copy[0, 0] = 264 + value
        copy[2 * taps, 0] = -(265 + value)
        yield cycle(regr, copy)

    # reset in mid-traffic, then traffic in the first cycle after it
    for _ in range(2):
        yield cycle(rng.integers(-32, 32, shape_regr), rng.integers(-512, 512, shape_copy), 1, 1, 0)
    for _ in range(60):
        yield cycle(rng.integers(-32, 32, shape_regr), rng.integers(-512, 512, shape_copy),
                    int(rng.random() < 0.9), int(rng.random() < 0.2))

    # drain
    for _ in range(6):
        yield cycle(np.zeros(shape_regr, dtype=np.int64), np.zeros(shape_copy, dtype=np.int64), 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--taps", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    taps = args.taps
    fir = Fir(taps)
    nr = 2 * taps * 12
    nt = 4 * taps
    stimulus = []
    expected = []
    saturated = 0
    for cycle in cycles(rng, taps):
        regr = pack_regressor(np.asarray(cycle["regr"]))
        copy = pack_tap_copy(np.asarray(cycle["copy"]))
        word = copy
        word |= regr << (nt * 20)
        word |= cycle["pilot"] << (nt * 20 + nr)
        word |= cycle["valid"] << (nt * 20 + nr + 1)
        word |= cycle["rst_n"] << (nt * 20 + nr + 2)
        stimulus.append(word)

        fir.clock(cycle["rst_n"], cycle["valid"], cycle["pilot"], regr, copy)
        out = fir.outputs()
        expected.append(out["regr"] | (out["z"] << nr) | (out["pilot"] << (nr + 40))
                        | (out["valid"] << (nr + 41)))
        if out["valid"]:
            for shift in (0, 10, 20, 30):
                part = (out["z"] >> shift) & 0x3FF
                saturated += part in (0x1FF, 0x200)

    print(f"TAPS {taps}: {len(stimulus)} cycles, {saturated} saturated output parts")
    write_vectors(args.folder, taps, stimulus, expected, nt * 20 + nr + 3, nr + 42)


if __name__ == "__main__":
    main()
