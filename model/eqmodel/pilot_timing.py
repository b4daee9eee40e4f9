INTERVAL = 64
LATE_LIMIT = 32
MOVE_RUN = 3
COUNT_MASK = 0xFFFF


class PilotTiming:
    """Cycle model of grp_pilot_timing: outputs() gives the registers after each clock()."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.have_grid = 0
        self.position = 0
        self.candidate = 0
        self.run = 0
        self.out_pilot = 0
        self.counts = {"early": 0, "late": 0, "missing": 0, "move": 0}

    def count(self, name):
        self.counts[name] = (self.counts[name] + 1) & COUNT_MASK

    def clock(self, rst_n, enable, in_valid, in_pilot):
        if not rst_n:
            self.reset()
            return
        strobe = int(bool(in_valid and in_pilot))
        out = 0

        if not enable:
            # strobes pass as they come and the grid is forgotten
            out = strobe
            self.have_grid = 0
            self.run = 0
        elif in_valid and not self.have_grid:
            if strobe:
                out = 1
                self.have_grid = 1
                self.position = 1
        elif in_valid:
            position = self.position
            next_position = (position + 1) % INTERVAL
            if position == 0:
                out = 1
                if strobe:
                    self.run = 0
                else:
                    self.count("missing")
            elif strobe:
                if self.run and position == self.candidate:
                    self.run += 1
                else:
                    self.candidate = position
                    self.run = 1
                if self.run == MOVE_RUN:
                    out = 1
                    next_position = 1
                    self.run = 0
                    self.count("move")
                elif position <= LATE_LIMIT:
                    self.count("late")
                else:
                    self.count("early")
            elif self.run and position == self.candidate:
                self.run = 0
            self.position = next_position

        self.out_pilot = out

    def outputs(self):
        out = {"out_pilot": self.out_pilot}
        out.update({f"{name}_count": value for name, value in self.counts.items()})
        return out
