X_TAPS = (1, 7)
Y_TAPS = (4, 7)
STATE_MASK = 0x7F


def next_bit(state, taps):
    # state bit i holds d[k-1-i]
    return ((state >> (taps[0] - 1)) ^ (state >> (taps[1] - 1))) & 1


def step(state, taps):
    bit = next_bit(state, taps)
    return ((state << 1) | bit) & STATE_MASK, bit


def sequence(taps, state, count):
    if state & STATE_MASK == 0:
        raise ValueError("pilot generator state must be non-zero")
    bits = []
    for _ in range(count):
        state, bit = step(state, taps)
        bits.append(bit)
    return bits


def symbols(bits):
    # bit 0 is +1, bit 1 is -1, BPSK on I
    return [1 - 2 * bit for bit in bits]
