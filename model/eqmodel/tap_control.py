from dataclasses import dataclass, field

TAP_BITS = 23
SRAM_WORDS = 32
LS_BASE = 16
ERROR_BITS = 12
SAMPLE_BITS = 6
ONE = 1 << 21

INIT = 0
REVERT = 1
LOAD = 2
SWAP = 3
ORTH_Y = 4
ORTH_X = 5
REFRESH = 6

SAME = 0
CONJ = 1
NEG_CONJ = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def split_word(word):
    return signed(word, TAP_BITS), signed(word >> TAP_BITS, TAP_BITS)


def join_word(tap_i, tap_q):
    mask = (1 << TAP_BITS) - 1
    return (tap_i & mask) | ((tap_q & mask) << TAP_BITS)


def copy_word(word):
    # FIR copy: top 10 bits of each part
    return ((word >> 13) & 0x3FF) | (((word >> 36) & 0x3FF) << 10)


def negate(value):
    return saturate(-value, TAP_BITS)


def transform(word, kind):
    tap_i, tap_q = split_word(word)
    if kind == CONJ:
        return join_word(tap_i, negate(tap_q))
    if kind == NEG_CONJ:
        return join_word(negate(tap_i), tap_q)
    return word


def centre(taps):
    return (taps - 1) // 2


def start_word(taps, j):
    if j in (centre(taps), 3 * taps + centre(taps)):
        return join_word(ONE, 0)
    return 0


def error_operand(err, word, taps):
    # e of the output of word j
    p = 1 if word >= 2 * taps else 0
    return signed(err >> (24 * p), ERROR_BITS), signed(err >> (24 * p + 12), ERROR_BITS)


def sample_operand(regr, word, taps):
    # y_q[k] of word j: element index q*TAPS + k = j mod 2*TAPS
    element = word - 2 * taps if word >= 2 * taps else word
    return signed(regr >> (12 * element), SAMPLE_BITS), signed(regr >> (12 * element + 6), SAMPLE_BITS)


def product(error, sample):
    # e * conj(y)
    error_i, error_q = error
    sample_i, sample_q = sample
    return error_i * sample_i + error_q * sample_q, error_q * sample_i - error_i * sample_q


def blind_word(word, products, shift):
    # w - ((e conj(y)) >>> s), saturated
    tap_i, tap_q = split_word(word)
    new_i = saturate(tap_i - (products[0] >> shift), TAP_BITS)
    new_q = saturate(tap_q - (products[1] >> shift), TAP_BITS)
    return join_word(new_i, new_q)


def sequence_reads(kind, taps):
    if kind == INIT:
        return 0
    if kind in (ORTH_Y, ORTH_X):
        return 2 * taps
    return 4 * taps


def sequence_last(kind, taps):
    if kind == INIT:
        return 8 * taps - 1
    return sequence_reads(kind, taps) + 1


def sequence_pair(kind, index, taps):
    # source word, target word and transform of the index-th word of a copy sequence
    if kind in (REVERT, LOAD):
        return LS_BASE + index, index, SAME
    if kind == REFRESH:
        return index, index, SAME
    if kind == SWAP:
        pair = index >> 1
        if index & 1:
            return pair + 2 * taps, pair, SAME
        return pair, pair + 2 * taps, SAME
    if kind == ORTH_Y:
        if index < taps:
            return taps + index, 2 * taps + index, NEG_CONJ
        return index - taps, 2 * taps + index, CONJ
    if kind == ORTH_X:
        if index < taps:
            return 3 * taps + index, index, CONJ
        return taps + index, index, NEG_CONJ
    raise ValueError(kind)


@dataclass
class Inputs:
    rst_n: int = 1
    e_valid: int = 0
    err: int = 0
    e_regr: int = 0
    err_level: int = 0
    sol_valid: int = 0
    sol_word: int = 0
    sol_data: int = 0
    sol_last: int = 0
    swap_req: int = 0
    orth_req: int = 0
    init_req: int = 0
    run: int = 1
    bist_run: int = 0
    blind_en: int = 1
    hold_fir: int = 0
    step_shift: int = 10
    revert_level: int = (1 << 20) - 1
    holdoff: int = 0
    tap_req: int = 0
    tap_write: int = 0
    tap_word: int = 0
    tap_wdata: int = 0


@dataclass
class BistAccess:
    # BIST's own access to the macro in a cycle with bist_run high
    read: int = 0
    write: int = 0
    word: int = 0
    data: int = 0


@dataclass
class Outputs:
    taps_re: int = 0
    taps_raddr: int = 0
    taps_we: int = 0
    taps_waddr: int = 0
    taps_wdata: int = 0
    tap_ack: int = 0
    tap_rdata: int = 0
    tap_copy: int = 0
    revert: int = 0
    init_busy: int = 0
    ls_loaded: int = 0


@dataclass
class Stage:
    valid: int = 0
    word: int = 0
    data: object = None


@dataclass
class Events:
    # counts for the bench's coverage report
    counts: dict = field(default_factory=dict)

    def add(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1


class TapControl:
    def __init__(self, taps=3, memory=None):
        if taps < 2 or taps > 4:
            raise ValueError("TAPS must be 2 to 4")
        self.taps = taps
        self.words = 4 * taps
        self.memory = list(memory) if memory is not None else [0] * SRAM_WORDS
        self.read_data = 0
        self.events = Events()
        self.tap_rdata = 0
        self.copies = [0] * self.words
        self.reset()

    def reset(self):
        # the read data register and the SRAM keep their contents
        self.solver = Stage()
        self.solver_last = 0
        self.request = Stage()
        self.request_write = 0
        self.read_pending = 0
        self.tap_ack = 0
        self.count = 0
        self.stages = [Stage(), Stage(), Stage()]
        self.active = 1
        self.kind = INIT
        self.step = 0
        self.hold = [0, 0]
        self.hold_read = None
        self.pending = {LOAD: 0, SWAP: 0, ORTH_Y: 0, ORTH_X: 0, REFRESH: 0}
        self.level_exceeded = 0
        self.holdoff_count = 0
        self.ls_ready = 0
        self.ls_loaded = 0
        self.revert = 0
        self.hold_fir_last = 0
        self.copy_bus = Stage()
        self.copies = [0] * self.words
        self.bist_last = 0

    def outputs(self):
        return Outputs(
            tap_ack=self.tap_ack,
            tap_rdata=self.tap_rdata,
            tap_copy=sum(value << (20 * j) for j, value in enumerate(self.copies)),
            revert=self.revert,
            init_busy=int(self.active and self.kind == INIT),
            ls_loaded=self.ls_loaded,
        )

    def revert_wanted(self, run, bist_run=0):
        return bool(run and not bist_run and self.level_exceeded and self.ls_ready and self.holdoff_count == 0)

    def sequence_wanted(self, run, bist_run=0):
        return self.revert_wanted(run, bist_run) or any(self.pending.values())

    def cycle(self, inputs, bist=None):
        # one clock cycle: the outputs seen during it, then the state after its edge
        out = self.outputs()
        if not inputs.rst_n:
            self.reset()
            return out
        if inputs.bist_run:
            self.bist_events(inputs)

        taps = self.taps
        words = self.words
        events = self.events
        read = None
        put = None

        # SOLVER WORD INTO THE LS AREA
        solver_write = bool(self.solver.valid)
        if solver_write:
            put = (LS_BASE + self.solver.word, self.solver.data, False)

        # SEQUENCE STEP
        step_read = None
        step_put = None
        refresh_load = None
        stall = False
        if self.active:
            if self.kind == INIT:
                j = self.step >> 1
                target = LS_BASE + j if self.step & 1 else j
                step_put = (target, start_word(taps, j), True)
            else:
                if self.step < sequence_reads(self.kind, taps):
                    source, _, _ = sequence_pair(self.kind, self.step, taps)
                    step_read = (source, self.step & 1)
                if self.step >= 2:
                    _, target, how = sequence_pair(self.kind, self.step - 2, taps)
                    data = transform(self.hold[self.step & 1], how)
                    step_put = (target, data, True)
            if self.kind == REFRESH and step_put is not None:
                refresh_load = step_put
                step_put = None
            # every step waits for a solver word, so no read meets a write of its word
            stall = solver_write
            if stall:
                events.add("sequence_stall")
                step_read = None
                step_put = None
                refresh_load = None
        if step_read is not None:
            read = step_read[0]
        if step_put is not None:
            put = step_put

        # REGISTER ACCESS
        stage1, stage2, stage3 = self.stages
        register_read = False
        register_write = False
        if self.request.valid and not self.active:
            if inputs.init_req:
                events.add("register_wait_init")
                if self.bist_last and not inputs.bist_run:
                    events.add("bist_end_register_wait")
            elif solver_write:
                events.add("register_wait_solver")
            elif self.request_write:
                register_write = True
                put = (self.request.word, self.request.data, True)
            elif stage3.valid and stage3.word == self.request.word:
                events.add("register_wait_blind")
            else:
                register_read = True
                read = self.request.word

        def cancelled(word):
            return register_write and self.request.word == word

        # BLIND UPDATE
        wanted = self.sequence_wanted(inputs.run, inputs.bist_run)
        blind_ready = bool(inputs.e_valid and inputs.run and not inputs.bist_run and inputs.blind_en
                           and not self.active and not wanted)
        blind_issue = blind_ready and not register_read and not cancelled(self.count)
        if blind_ready and register_read:
            events.add("blind_yield_read")
        if blind_ready and cancelled(self.count):
            events.add("blind_yield_write")
        if blind_issue:
            read = self.count
        if stage3.valid:
            if put is None:
                put = (stage3.word, stage3.data, True)
                events.add("blind_write")
            else:
                events.add("blind_write_dropped")

        # PORTS
        out.taps_re = int(read is not None)
        out.taps_raddr = read if read is not None else 0
        memory_write = put is not None
        out.taps_we = int(memory_write)
        out.taps_waddr = put[0] if memory_write else 0
        out.taps_wdata = put[1] if memory_write else 0

        copy_next = Stage()
        copy_source = put if put is not None and put[2] else refresh_load
        # a write in a BIST cycle is lost in the macro and reaches no copy
        if copy_source is not None and copy_source[0] < words and not inputs.hold_fir and not inputs.bist_run:
            copy_next = Stage(1, copy_source[0], copy_word(copy_source[1]))

        # BLIND PIPELINE
        for number, stage in ((1, stage1), (2, stage2)):
            if stage.valid and cancelled(stage.word):
                events.add("blind_cancel_%d" % number)
        next3 = Stage()
        if stage2.valid and not cancelled(stage2.word):
            word, products, shift = stage2.data
            next3 = Stage(1, stage2.word, blind_word(word, products, shift))
            tap_i, tap_q = split_word(word)
            if max(abs(2 * (tap_i - (products[0] >> shift)) + 1),
                   abs(2 * (tap_q - (products[1] >> shift)) + 1)) > 1 << TAP_BITS:
                events.add("blind_saturate")
        next2 = Stage()
        if stage1.valid and not cancelled(stage1.word):
            # the step comes from a register loaded alongside the product
            next2 = Stage(1, stage1.word, (self.read_data, product(*stage1.data), inputs.step_shift))
        next1 = Stage()
        if blind_issue:
            operands = (error_operand(inputs.err, self.count, taps), sample_operand(inputs.e_regr, self.count, taps))
            next1 = Stage(1, self.count, operands)
            self.count = (self.count + 1) % words

        # REGISTER ACKNOWLEDGE
        # a request while another is pending is ignored
        ack = int(register_write or self.read_pending)
        if self.read_pending:
            self.tap_rdata = self.read_data
        self.read_pending = int(register_read)
        if inputs.tap_req and not self.request.valid:
            self.request = Stage(1, inputs.tap_word, inputs.tap_wdata)
            self.request_write = inputs.tap_write
        elif register_read or register_write:
            events.add("register_read" if register_read else "register_write")
            self.request = Stage()
        self.tap_ack = ack

        # SEQUENCE HOLD REGISTERS
        if self.hold_read is not None:
            self.hold[self.hold_read] = self.read_data
        self.hold_read = step_read[1] if step_read is not None else None

        # SEQUENCE PROGRESS
        # The step of a BIST cycle still drives the ports, but the sequence is abandoned without finishing.
        finished = None
        drained = not (stage1.valid or stage2.valid or stage3.valid)
        start = None
        if self.active:
            if inputs.bist_run:
                self.active = 0
            elif not stall:
                if self.step == sequence_last(self.kind, taps):
                    finished = self.kind
                    self.active = 0
                else:
                    self.step += 1
        elif wanted and drained and not inputs.bist_run:
            if self.revert_wanted(inputs.run, inputs.bist_run):
                start = REVERT
            else:
                start = next(kind for kind in (LOAD, SWAP, ORTH_Y, ORTH_X, REFRESH) if self.pending[kind])
                self.pending[start] = 0
            self.active = 1
            self.kind = start
            self.step = 0
            events.add("start_%d" % start)
        self.revert = int(start == REVERT)
        if wanted and not self.active and not drained:
            events.add("drain_wait")

        # LS AREA AND HOLDOFF
        if finished == INIT:
            self.ls_ready = 1
        if self.solver.valid:
            self.ls_ready = self.solver_last
        if finished == LOAD:
            self.ls_loaded = 1
        if finished == REVERT:
            self.holdoff_count = inputs.holdoff
        elif self.holdoff_count:
            self.holdoff_count -= 1
        if self.solver.valid and self.solver_last:
            self.pending[LOAD] = 1
        if inputs.run and self.level_exceeded and not self.ls_ready:
            events.add("revert_wait_ls")
        if inputs.run and self.level_exceeded and self.ls_ready and self.holdoff_count:
            events.add("revert_holdoff")
        if inputs.run and inputs.bist_run and self.level_exceeded and self.ls_ready and not self.holdoff_count:
            events.add("bist_revert_held")
        self.level_exceeded = int(inputs.err_level > inputs.revert_level)

        # REQUESTS
        if inputs.swap_req:
            self.pending[SWAP] = 1
        if inputs.orth_req & 1:
            self.pending[ORTH_Y] = 1
        if inputs.orth_req & 2:
            self.pending[ORTH_X] = 1
        if self.hold_fir_last and not inputs.hold_fir:
            self.pending[REFRESH] = 1
        self.hold_fir_last = inputs.hold_fir
        self.solver = Stage(inputs.sol_valid, inputs.sol_word, inputs.sol_data)
        self.solver_last = inputs.sol_last

        # RESTART
        # In a BIST cycle init_req clears as usual but starts no start taps.
        if inputs.init_req:
            events.add("init_req")
            if self.bist_last and not inputs.bist_run:
                events.add("bist_end_init")
            self.active = int(not inputs.bist_run)
            self.kind = INIT
            self.step = 0
            self.hold_read = None
            next1, next2, next3 = Stage(), Stage(), Stage()
            self.count = 0
            for kind in self.pending:
                self.pending[kind] = 0
            self.ls_ready = 0
            self.ls_loaded = 0
            self.holdoff_count = 0
            self.revert = 0
        self.stages = [next1, next2, next3]

        # FIR COPIES
        if self.copy_bus.valid:
            self.copies[self.copy_bus.word] = self.copy_bus.data
        self.copy_bus = copy_next

        if self.bist_last and not inputs.bist_run and not inputs.init_req and any(self.pending.values()):
            events.add("bist_end_kept")
        self.bist_last = inputs.bist_run

        # SRAM
        # While bist_run is high the macro takes BIST's accesses and ignores tap control's.
        if inputs.bist_run:
            if bist is not None and bist.read:
                self.read_data = self.memory[bist.word]
            if bist is not None and bist.write:
                self.memory[bist.word] = bist.data
            return out
        if read is not None:
            self.read_data = self.memory[read]
        if memory_write:
            self.memory[put[0]] = put[1]
        return out

    def bist_events(self, inputs):
        # what a BIST cycle meets, for the bench's coverage report
        events = self.events
        first = not self.bist_last
        if self.active:
            events.add("bist_abandon_%d" % self.kind)
        if first and any(stage.valid for stage in self.stages):
            events.add("bist_edge_blind")
        if first and self.copy_bus.valid:
            events.add("bist_edge_copy")
        if first and self.request.valid and self.request_write:
            events.add("bist_edge_register_write")
        if self.stages[2].valid:
            events.add("bist_blind_write")
        if self.request.valid and not self.active and not self.solver.valid and not inputs.init_req:
            if self.request_write:
                events.add("bist_register_write")
            elif not (self.stages[2].valid and self.stages[2].word == self.request.word):
                events.add("bist_register_read")
        if self.solver.valid:
            events.add("bist_edge_solver" if first else "bist_solver_word")
            if self.solver_last:
                events.add("bist_solver_last")
        if any(self.pending.values()):
            events.add("bist_request_kept")
        if inputs.init_req:
            events.add("bist_init_req")
