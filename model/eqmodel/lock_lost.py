STATUS_BIT = 7


def lost_update(lost, locked, read):
    # one clock edge; read is a STATUS read taken at that edge, and a cycle with locked low wins over its clear
    if not locked:
        return 1
    return 0 if read else lost


def read_value(status, lost):
    # STATUS as a read returns it, with the bit as held before the read's edge
    return (status & ((1 << STATUS_BIT) - 1)) | (lost << STATUS_BIT)


def lost_stream(locked, reads, lost=1):
    # the value that each cycle's STATUS read returns (None for a cycle without one), from reset on
    values = []
    for level, read in zip(locked, reads):
        values.append(lost if read else None)
        lost = lost_update(lost, level, read)
    return values
