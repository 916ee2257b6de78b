from collections import deque

import regmap as rm
from isa import ADD_ACC, ADD_TAP, BANK_EXTERNAL, MUL_ACC, MUL_INPUT, MUL_TAP, Instruction

ACC_MIN = -(1 << 55)
ACC_MAX = (1 << 55) - 1
SAMPLE_MIN = -(1 << 31)
SAMPLE_MAX = (1 << 31) - 1
COUNTER_MAX = 0xFFFF

# a node written by slot n is seen by taps from slot n + 11 on
NODE_VISIBLE_AFTER = 11

# an accumulator written by slot m is a multiplier operand from slot m + 3 on
OPERAND_VISIBLE_AFTER = 3


class ModelError(RuntimeError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(acc):
    value = acc >> 23
    return SAMPLE_MIN if value < SAMPLE_MIN else SAMPLE_MAX if value > SAMPLE_MAX else value


def lfo_offset(phase, depth):
    triangle = phase & 0x7FFF
    if phase & 0x8000:
        triangle ^= 0x7FFF
    offset = triangle * depth * 2
    return offset >> 16, offset & 0xFFFF


def align(slot, period):
    return -(-slot // period) * period


class Context:
    __slots__ = ("enable", "entry", "length", "base", "ext_base", "coef", "phase", "rate", "depth",
                 "pending_phase")

    def __init__(self):
        self.enable = 0
        self.entry = 0
        self.length = 0
        self.base = 0
        self.ext_base = 0
        self.coef = [0, 0, 0, 0]
        self.phase = [0, 0]
        self.rate = [0, 0]
        self.depth = [0, 0]
        self.pending_phase = [None, None]


class Run:
    __slots__ = ("context", "number", "start", "end", "pc", "ptr", "base", "ext_base", "lfo",
                 "in_loop", "loop_start", "loop_counter", "loop_index", "jumped")

    def __init__(self, number, context, start, ptr):
        self.number = number
        self.context = context
        self.start = start
        self.end = start + context.length
        self.pc = context.entry
        self.ptr = ptr
        self.base = context.base
        self.ext_base = context.ext_base
        self.lfo = ((0, 0), lfo_offset(context.phase[0], context.depth[0]),
                    lfo_offset(context.phase[1], context.depth[1]), (0, 0))
        self.in_loop = False
        self.loop_start = 0
        self.loop_counter = 0
        self.loop_index = 0
        self.jumped = False


class Lane:
    def __init__(self, number, lanes, cache):
        self.number = number
        self.lanes = lanes
        self.period = 2 * (lanes + 1)
        self.cache = cache
        self.trace = None
        self.reset()

    def reset(self):
        self.words = [0] * rm.PROGRAM_WORDS
        self.program = [Instruction(0)] * rm.PROGRAM_WORDS
        self.low_half = 0
        self.contexts = [Context() for _ in range(rm.CONTEXTS)]
        self.run_request = 0
        self.running = 0
        self.ptr = 0
        self.flags = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.dropped = 0
        self.inject = 0
        self.slots_last = 0

        # delay banks hold the data and a mask of flipped code word bits
        self.data = [[0] * rm.BANK_WORDS for _ in range(rm.BANKS)]
        self.errors = [[0] * rm.BANK_WORDS for _ in range(rm.BANKS)]
        self.waiting = deque()

        self.acc = [0, 0, 0, 0]
        self.acc_log = deque(maxlen=3)
        self.input_current = [[None, None] for _ in range(rm.CONTEXTS)]
        self.input_next = [[None, None] for _ in range(rm.CONTEXTS)]
        self.outputs = []

        self.frame = 0
        self.cursor = 0
        self.slots_in_frame = 0
        self.run = None
        self.last_context = -1
        self.next_start = 0
        self.schedule_done = False
        self.previous = None
        self.last_external_node = -(1 << 40)

    # register port

    def write(self, offset, data):
        if offset < rm.CONTEXT_BASE:
            if self.running:
                self.flags |= rm.UCODE_DROP
            elif offset & 1:
                word = (data << 32) | self.low_half
                self.words[offset >> 1] = word
                self.program[offset >> 1] = Instruction(word)
            else:
                self.low_half = data
        elif offset < rm.CONTEXT_BASE + 16 * rm.CONTEXTS:
            self._write_context(self.contexts[(offset >> 4) & 15], offset & 15, data)
        elif offset == rm.CONTROL:
            self.run_request = data & 1
        elif offset == rm.POINTER:
            if self.running:
                self.flags |= rm.PTR_DROP
            else:
                self.ptr = data & 0x7FF
        elif offset == rm.FLAGS:
            self.flags &= ~data & 0xFF
        elif offset == rm.CORRECTED:
            self.corrected = 0
        elif offset == rm.UNCORRECTABLE:
            self.uncorrectable = 0
        elif offset == rm.DROPPED:
            self.dropped = 0
        elif offset == rm.INJECT:
            self.inject = data & 0x7FFF

    def _write_context(self, context, field, data):
        if field == rm.CTX_ENABLE:
            context.enable = data & 1
        elif field == rm.CTX_ENTRY:
            context.entry = data & 0x1FF
        elif field == rm.CTX_LENGTH:
            context.length = data & 0x7FFF
        elif field == rm.CTX_BASE:
            context.base = data & 0x7FF
        elif field == rm.CTX_EXT_BASE:
            context.ext_base = data & 7
        elif rm.CTX_COEF <= field < rm.CTX_COEF + 4:
            context.coef[field - rm.CTX_COEF] = signed(data, 24)
        elif field in (9, 10, 11, 12, 13, 14):
            lfo, item = divmod(field - rm.CTX_LFO[0], 3)
            if item == rm.LFO_PHASE:
                context.pending_phase[lfo] = data & 0xFFFF
            elif item == rm.LFO_RATE:
                context.rate[lfo] = data & 0xFFFF
            else:
                context.depth[lfo] = data & 0x7FF

    def read(self, offset):
        if offset < rm.CONTEXT_BASE:
            if self.running:
                return 0
            word = self.words[offset >> 1]
            return (word >> 32) if offset & 1 else word & 0xFFFFFFFF
        if offset < rm.CONTEXT_BASE + 16 * rm.CONTEXTS:
            return self._read_context(self.contexts[(offset >> 4) & 15], offset & 15)
        if offset == rm.CONTROL:
            return self.run_request | (self.running << 1)
        return {
            rm.POINTER: self.ptr,
            rm.FLAGS: self.flags,
            rm.CORRECTED: self.corrected,
            rm.UNCORRECTABLE: self.uncorrectable,
            rm.DROPPED: self.dropped,
            rm.INJECT: self.inject,
            rm.SLOTS: self.slots_last,
        }.get(offset, 0)

    def _read_context(self, context, field):
        if field == rm.CTX_ENABLE:
            return context.enable
        if field == rm.CTX_ENTRY:
            return context.entry
        if field == rm.CTX_LENGTH:
            return context.length
        if field == rm.CTX_BASE:
            return context.base
        if field == rm.CTX_EXT_BASE:
            return context.ext_base
        if rm.CTX_COEF <= field < rm.CTX_COEF + 4:
            return context.coef[field - rm.CTX_COEF] & 0xFFFFFF
        if field in (9, 10, 11, 12, 13, 14):
            lfo, item = divmod(field - rm.CTX_LFO[0], 3)
            return (context.phase, context.rate, context.depth)[item][lfo]
        return 0

    # sample stream

    def input_word(self, context, channel, sample):
        if not self.run_request:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)
        elif self.input_next[context][channel] is not None:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)
        else:
            self.input_next[context][channel] = signed(sample, 32)

    # frame boundary

    def boundary(self, frame):
        if self.running:
            self.run_to(rm.FRAME_CYCLES)
            self._finish_schedule()
            self.ptr = (self.ptr - 1) & 0x7FF
            self.slots_last = self.slots_in_frame
            for context in self.contexts:
                for lfo in (0, 1):
                    context.phase[lfo] = (context.phase[lfo] + context.rate[lfo]) & 0xFFFF
        for context in self.contexts:
            for lfo in (0, 1):
                if context.pending_phase[lfo] is not None:
                    context.phase[lfo] = context.pending_phase[lfo]
                    context.pending_phase[lfo] = None
        self.input_current = self.input_next
        self.input_next = [[None, None] for _ in range(rm.CONTEXTS)]

        self.running = self.run_request
        self.frame = frame
        self.cursor = 0
        self.slots_in_frame = 0
        self.run = None
        self.last_context = -1
        self.next_start = 0
        self.schedule_done = False

    # schedule

    def run_to(self, cycle):
        if not self.running:
            self.cursor = cycle
            return
        slot = self.cursor
        while slot < cycle:
            run = self.run
            if run is not None:
                if slot < run.end:
                    self._execute(run, slot)
                    self.slots_in_frame += 1
                    slot += 1
                    continue
                self.next_start = align(run.end, self.period)
                self.last_context = run.number
                self.run = None
            if self.schedule_done:
                break
            if slot < self.next_start:
                slot = min(self.next_start, cycle)
                continue
            self._select()
        self.cursor = cycle

    def _select(self):
        # the next context is chosen at its aligned start, from its enable at that time
        for number in range(self.last_context + 1, rm.CONTEXTS):
            context = self.contexts[number]
            if not context.enable:
                continue
            if context.length == 0:
                self.last_context = number
                continue
            if self.next_start + context.length > rm.FRAME_CYCLES:
                self.flags |= rm.OVERRUN
            self.run = Run(number, context, self.next_start, self.ptr)
            self.run.end = min(self.run.end, rm.FRAME_CYCLES)
            return
        self.schedule_done = True

    def _finish_schedule(self):
        # an enabled context left without a start before the boundary is an overrun too
        if self.run is not None:
            self.next_start = align(self.run.end, self.period)
            self.last_context = self.run.number
            self.run = None
        if self.schedule_done:
            return
        for number in range(self.last_context + 1, rm.CONTEXTS):
            context = self.contexts[number]
            if context.enable and context.length:
                self.flags |= rm.OVERRUN
                return

    # slot

    def _read_bank(self, bank, address, slot_time):
        waiting = self.waiting
        while waiting and waiting[0][0] <= slot_time:
            _, wbank, waddress, value, mask = waiting.popleft()
            self.data[wbank][waddress] = value
            self.errors[wbank][waddress] = mask
        mask = self.errors[bank][address]
        if not mask:
            return self.data[bank][address]
        if mask & (mask - 1):
            self.uncorrectable = min(self.uncorrectable + 1, COUNTER_MAX)
            self.flags |= rm.SEC_DOUBLE
            return 0
        self.corrected = min(self.corrected + 1, COUNTER_MAX)
        self.flags |= rm.SEC_SINGLE
        return self.data[bank][address]

    def memory(self, bank):
        while self.waiting:
            _, wbank, waddress, value, mask = self.waiting.popleft()
            self.data[wbank][waddress] = value
            self.errors[wbank][waddress] = mask
        return self.data[bank]

    def _external(self, slot, run, op, older):
        value = self.cache.tap(self.number, slot, (run.ext_base + op.ext_stream) & 7, older, self.frame)
        if value is None:
            self.flags |= rm.EXT_PHASE
            return 0
        return value

    def _operand(self, index, slot_time):
        value = self.acc[index]
        for written, number, old in reversed(self.acc_log):
            if written <= slot_time - OPERAND_VISIBLE_AFTER:
                break
            if number == index:
                value = old
        return value

    def _execute(self, run, slot):
        op = self.program[run.pc]
        slot_time = self.frame * rm.FRAME_CYCLES + slot
        context = run.context

        # sequencer
        if op.loop_begin and not run.jumped:
            run.in_loop = True
            run.loop_start = run.pc
            run.loop_counter = op.loop_count
            run.loop_index = 0
        run.jumped = False
        index = run.loop_index if run.in_loop else 0
        if op.loop_end and run.in_loop:
            if run.loop_counter:
                run.loop_counter -= 1
                run.loop_index += 1
                run.jumped = True
                run.pc = run.loop_start
            else:
                run.in_loop = False
                run.loop_index = 0
                run.pc = (run.pc + 1) % rm.PROGRAM_WORDS
        else:
            run.pc = (run.pc + 1) % rm.PROGRAM_WORDS

        step = index * op.stride
        tap_bank = op.tap_bank
        node_bank = op.node_bank
        if tap_bank == node_bank and tap_bank < BANK_EXTERNAL:
            raise ModelError(f"lane {self.number} slot {slot}: tap and node in bank {tap_bank}")

        if self.trace is not None:
            self.trace.append((slot_time, tap_bank, node_bank))

        # tap
        previous = self.previous
        if op.interp:
            if previous is None or previous[0] != slot_time - 1 or slot == run.start:
                raise ModelError(f"lane {self.number} slot {slot}: second slot of a pair without a first")
            address = (previous[1] + 1) & 0x7FF
            fraction = previous[3]
            if tap_bank < BANK_EXTERNAL:
                second = self._read_bank(tap_bank, address, slot_time)
            elif tap_bank == BANK_EXTERNAL:
                second = self._external(slot, run, op, 1)
            else:
                second = 0
            first = previous[2]
            read = second
            tap = first + (((second - first) * fraction) >> 16)
        else:
            integer, fraction = run.lfo[op.lfo_sel]
            address = (run.ptr + run.base + op.tap_offset + step + integer) & 0x7FF
            if tap_bank < BANK_EXTERNAL:
                read = self._read_bank(tap_bank, address, slot_time)
            elif tap_bank == BANK_EXTERNAL:
                read = self._external(slot, run, op, 0)
            else:
                read = 0
            tap = read
        self.previous = (slot_time, address, read, fraction)

        # multiply
        mul_src = op.mul_src
        if mul_src == MUL_TAP:
            operand = tap
        elif mul_src == MUL_ACC:
            operand = sat32(self._operand(op.mul_acc, slot_time))
        elif mul_src == MUL_INPUT:
            operand = self.input_current[run.number][op.in_chan]
            if operand is None:
                operand = 0
                self.flags |= rm.IN_UNDERRUN
        else:
            operand = 0
        product = operand * context.coef[op.coef_sel]

        # accumulate
        if op.acc_we:
            add_src = op.add_src
            destination = op.acc_dst
            if add_src == ADD_ACC:
                total = self.acc[destination] + product
            elif add_src == ADD_TAP:
                total = (tap << 23) + product
            else:
                total = product
            if total < ACC_MIN:
                total = ACC_MIN
            elif total > ACC_MAX:
                total = ACC_MAX
            self.acc_log.append((slot_time, destination, self.acc[destination]))
            self.acc[destination] = total

        # node and output
        node = sat32(self.acc[op.node_acc])
        if node_bank < BANK_EXTERNAL:
            node_address = (run.ptr + run.base + op.node_offset + step) & 0x7FF
            mask = 0
            if self.inject & (1 << 14):
                first_bit = self.inject & 0x3F
                second_bit = (self.inject >> 6) & 0x3F
                if self.inject & (1 << 12):
                    mask ^= 1 << first_bit
                if self.inject & (1 << 13):
                    mask ^= 1 << second_bit
                mask &= (1 << rm.CODE_BITS) - 1
                self.inject &= ~(1 << 14)
            self.waiting.append((slot_time + NODE_VISIBLE_AFTER, node_bank, node_address, node, mask))
        elif node_bank == BANK_EXTERNAL:
            if slot_time - self.last_external_node < self.period:
                raise ModelError(f"lane {self.number} slot {slot}: external node writes closer than 2P slots")
            self.last_external_node = slot_time
            self.cache.node(self.number, (run.ext_base + op.ext_stream) & 7, node, self.frame)
        if op.out_en:
            word = ((self.number << 37) | (op.out_chan << 36) | (run.number << 32) | (node & 0xFFFFFFFF))
            self.outputs.append((self.frame, slot, word))


# most writes waiting at once, replayed from the bank reads and writes of every issued slot
def write_buffer_peak(trace, read_stage=5, write_stage=15):
    reads = {}
    arrivals = {}
    for slot_time, tap_bank, node_bank in trace:
        if tap_bank < BANK_EXTERNAL:
            reads.setdefault(slot_time + read_stage, set()).add(tap_bank)
        if node_bank < BANK_EXTERNAL:
            arrivals.setdefault(slot_time + write_stage, []).append(node_bank)
    if not arrivals:
        return 0
    waiting = {bank: 0 for bank in range(rm.BANKS)}
    peak = 0
    cycle = min(arrivals)
    last = max(arrivals)
    while cycle <= last or any(waiting.values()):
        busy = reads.get(cycle, set())
        used = set()
        for bank in range(rm.BANKS):
            if waiting[bank] and bank not in busy:
                waiting[bank] -= 1
                used.add(bank)
        for bank in arrivals.get(cycle, []):
            if bank in busy or bank in used or waiting[bank]:
                waiting[bank] += 1
        peak = max(peak, sum(waiting.values()))
        cycle += 1
    return peak
