import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from eqmodel.cma_error import CmaError, error_direct, error_full  # noqa: E402
from eqmodel.fir import pack_z  # noqa: E402


def write_vectors(folder, taps, stimulus, expected, in_bits, out_bits):
    folder.mkdir(parents=True, exist_ok=True)
    in_digits = (in_bits + 3) // 4
    out_digits = (out_bits + 3) // 4
    (folder / "input.hex").write_text("".join(f"{word:0{in_digits}x}\n" for word in stimulus))
    (folder / "expected.hex").write_text("".join(f"{word:0{out_digits}x}\n" for word in expected))
    (folder / "length.hex").write_text(f"{len(stimulus):08x}\n")
    (folder / "taps.hex").write_text(f"{taps:08x}\n")


def constellation(rng, points, amplitude, noise, phase):
    # z as 10-bit I and Q per polarization
    symbol = rng.choice(points, size=2) * np.exp(1j * phase)
    value = amplitude * symbol + noise * (rng.standard_normal(2) + 1j * rng.standard_normal(2))
    z = np.zeros((2, 2), dtype=np.int64)
    z[:, 0] = np.clip(np.round(value.real), -512, 511)
    z[:, 1] = np.clip(np.round(value.imag), -512, 511)
    return z


def cycles(rng, taps):
    nr = 2 * taps * 12

    def cycle(z, modulus, shift, valid=1, clear=0, rst_n=1):
        return dict(rst_n=rst_n, valid=valid, clear=clear, shift=shift, modulus=modulus,
                    z=pack_z(np.asarray(z)), regr=int.from_bytes(rng.bytes(nr // 8), "little"))

    def random_z():
        return rng.integers(-512, 512, size=(2, 2))

    # reset
    for _ in range(3):
        yield cycle(random_z(), 2016, 6, 1, 0, 0)

    # BPSK at |z| = 254 under a turning carrier phase, R = 2016
    bpsk = np.array([1, -1])
    for n in range(700):
        yield cycle(constellation(rng, bpsk, 254, 6, 0.002 * n), 2016, 6, int(rng.random() < 0.95))

    # QPSK at |z| = 254, R = 4032
    qpsk = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) / np.sqrt(2)
    for n in range(300):
        yield cycle(constellation(rng, qpsk, 254, 6, 0.3), 4032, 6, int(rng.random() < 0.95))

    # random z, every mean shift, random modulus, clear pulses
    for block in range(16):
        modulus = int(rng.choice([0, 2016, 4032, 65535, int(rng.integers(1 << 16))]))
        for _ in range(40):
            yield cycle(random_z(), modulus, block, int(rng.random() < 0.85), int(rng.random() < 0.02))

    # largest squares, the mean runs to its largest values, the error saturates
    for z_value, modulus, shift in (((-512, -512), 0, 2), ((-512, 511), 65535, 3),
                                    ((511, 0), 2016, 1), ((0, -512), 65535, 0), ((-512, -512), 65535, 4)):
        z = np.array([z_value, z_value[::-1]])
        for _ in range(60):
            yield cycle(z, modulus, shift)

    # error at the saturation edges: with k = 0 the mean is zh^2, so e = (zh^2 - 2R) zh
    for z_value, centre in (((508, 0), 6000), ((0, 508), 6000), ((-512, 0), 6144), ((0, -512), 6144)):
        z = np.array([z_value, z_value])
        for modulus in range(centre - 6, centre + 7):
            yield cycle(z, modulus, 0)

    # clear with a valid symbol in every stage, and back to back
    for n in range(40):
        yield cycle(random_z(), 2016, 5, 1, int(n in (5, 6, 7, 20, 23, 27)))

    # modulus and shift changing every cycle
    for _ in range(100):
        yield cycle(random_z(), int(rng.integers(1 << 16)), int(rng.integers(16)), int(rng.random() < 0.8))

    # reset in mid-traffic, then traffic in the first cycle after it
    for _ in range(2):
        yield cycle(random_z(), 2016, 6, 1, 0, 0)
    for n in range(100):
        yield cycle(constellation(rng, bpsk, 254, 20, 1.0), 2016, 6, int(rng.random() < 0.9))

    # drain
    for _ in range(10):
        yield cycle(random_z(), 2016, 6, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--taps", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    taps = args.taps
    unit = CmaError(taps)
    nr = 2 * taps * 12
    stimulus = []
    expected = []
    saturated = 0
    largest_mean = 0
    largest_level = 0
    for cycle in cycles(rng, taps):
        word = cycle["regr"]
        word |= cycle["z"] << nr
        word |= cycle["modulus"] << (nr + 40)
        word |= cycle["shift"] << (nr + 56)
        word |= cycle["clear"] << (nr + 60)
        word |= cycle["valid"] << (nr + 61)
        word |= cycle["rst_n"] << (nr + 62)
        stimulus.append(word)

        unit.clock(cycle["rst_n"], cycle["valid"], cycle["z"], cycle["regr"], cycle["modulus"],
                   cycle["shift"], cycle["clear"])

        # the two-product form must equal 2 dv zh - m conj(zh)
        drive = unit.drive
        if drive["valid"]:
            square = drive["drive"]
            difference = (square[:, 0] + square[:, 1]) // 4
            assert np.array_equal(error_full(drive["zh"], unit.mean, square),
                                  error_direct(drive["zh"], unit.mean, difference))

        out = unit.outputs()
        expected.append(out["regr"] | (out["err"] << nr) | (out["level"] << (nr + 48))
                        | (out["valid"] << (nr + 68)))
        largest_mean = max(largest_mean, int(np.max(np.abs(unit.mean))))
        largest_level = max(largest_level, out["level"])
        if out["valid"]:
            for shift in (0, 12, 24, 36):
                saturated += ((out["err"] >> shift) & 0xFFF) in (0x7FF, 0x800)

    print(f"TAPS {taps}: {len(stimulus)} cycles, {saturated} saturated error parts, "
          f"largest |m| {largest_mean}, largest level {largest_level}")
    write_vectors(args.folder, taps, stimulus, expected, nr + 63, nr + 69)


if __name__ == "__main__":
    main()
