from .cma_error import LEVEL_BITS


def peak_update(peak, level, write):
    # one clock edge, with the level held before it; a write wins over a new peak
    if write:
        return 0
    return max(peak, level)


def read_value(peak):
    # bits above the level's width read as zero
    return peak & ((1 << LEVEL_BITS) - 1)


def peak_stream(levels, peak=0):
    # the peak after each level of a stream with no write
    peaks = []
    for level in levels:
        peak = peak_update(peak, level, 0)
        peaks.append(read_value(peak))
    return peaks
