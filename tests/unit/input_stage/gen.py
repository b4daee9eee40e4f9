import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from eqmodel.input_stage import InputStage, pack_samples  # noqa: E402


def write_vectors(folder, taps, stimulus, expected, in_bits, out_bits):
    folder.mkdir(parents=True, exist_ok=True)
    in_digits = (in_bits + 3) // 4
    out_digits = (out_bits + 3) // 4
    (folder / "input.hex").write_text("".join(f"{word:0{in_digits}x}\n" for word in stimulus))
    (folder / "expected.hex").write_text("".join(f"{word:0{out_digits}x}\n" for word in expected))
    (folder / "length.hex").write_text(f"{len(stimulus):08x}\n")
    (folder / "taps.hex").write_text(f"{taps:08x}\n")


def cycles(rng):
    # reset
    for _ in range(3):
        yield dict(rst_n=0, valid=int(rng.integers(2)), pilot=1, delay_x=0, delay_y=0,
                   data=int(rng.integers(1 << 48)))

    # random samples, valid gaps, every delay setting
    for block in range(8):
        delay_x = block & 1
        delay_y = (block >> 1) & 1
        for _ in range(120):
            samples = rng.integers(-32, 32, size=(2, 2, 2))
            yield dict(rst_n=1, valid=int(rng.random() < 0.85), pilot=int(rng.random() < 0.1),
                       delay_x=delay_x, delay_y=delay_y, data=pack_samples(samples))

    # full scale
    for value in (-32, 31, -32, 31):
        for _ in range(6):
            samples = np.full((2, 2, 2), value)
            yield dict(rst_n=1, valid=1, pilot=0, delay_x=1, delay_y=0, data=pack_samples(samples))
    for _ in range(20):
        samples = rng.choice([-32, 31], size=(2, 2, 2))
        yield dict(rst_n=1, valid=1, pilot=1, delay_x=0, delay_y=1, data=pack_samples(samples))

    # ramp, so every window position is distinct
    for n in range(40):
        samples = np.zeros((2, 2, 2), dtype=np.int64)
        for p in range(2):
            for k in range(2):
                samples[p, k, 0] = (2 * n + k) % 64 - 32
                samples[p, k, 1] = -((2 * n + k + 16 * p) % 64 - 32) - 1
        yield dict(rst_n=1, valid=int(n % 5 != 3), pilot=int(n % 7 == 0),
                   delay_x=(n // 10) & 1, delay_y=(n // 20) & 1, data=pack_samples(samples))

    # reset in mid-traffic, then traffic in the first cycle after it
    for _ in range(2):
        yield dict(rst_n=0, valid=1, pilot=1, delay_x=0, delay_y=0, data=int(rng.integers(1 << 48)))
    for _ in range(60):
        samples = rng.integers(-32, 32, size=(2, 2, 2))
        yield dict(rst_n=1, valid=int(rng.random() < 0.9), pilot=int(rng.random() < 0.2),
                   delay_x=int(rng.integers(2)), delay_y=int(rng.integers(2)), data=pack_samples(samples))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--taps", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    stage = InputStage(args.taps)
    nr = 2 * args.taps * 12
    stimulus = []
    expected = []
    for cycle in cycles(rng):
        word = cycle["data"]
        word |= cycle["delay_y"] << 48
        word |= cycle["delay_x"] << 49
        word |= cycle["pilot"] << 50
        word |= cycle["valid"] << 51
        word |= cycle["rst_n"] << 52
        stimulus.append(word)

        stage.clock(cycle["rst_n"], cycle["valid"], cycle["pilot"], cycle["data"],
                    cycle["delay_x"], cycle["delay_y"])
        out = stage.outputs()
        expected.append(out["regr"] | (out["pilot"] << nr) | (out["valid"] << (nr + 1)))

    write_vectors(args.folder, args.taps, stimulus, expected, 53, nr + 2)


if __name__ == "__main__":
    main()
