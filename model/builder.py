import regmap as rm
import streams
from asm import assemble
from casefile import FLAG_EXTERNAL, FLAG_READS, FLAG_WRITES, LANES_SHIFT, Case


def input_word(lane, context, channel, sample):
    return (lane << 37) | (channel << 36) | (context << 32) | (sample & 0xFFFFFFFF)


class CaseBuilder:
    def __init__(self, name, lanes=4, frames=3):
        self.case = Case(name=name, lanes=lanes, frames=frames)
        self.rings = {}

    def setup(self, address, data):
        self.case.setup.append((address, data & 0xFFFFFFFF))

    def program(self, lane, entry, text):
        words = assemble(text) if isinstance(text, str) else list(text)
        for index, word in enumerate(words):
            low, high = rm.microcode_addresses(lane, entry + index)
            self.setup(low, word & 0xFFFFFFFF)
            self.setup(high, word >> 32)
        return len(words)

    def context(self, lane, number, entry, length, base=0, ext_base=0, coef=(), lfo=(), enable=1):
        fields = [(rm.CTX_ENTRY, entry), (rm.CTX_LENGTH, length), (rm.CTX_BASE, base),
                  (rm.CTX_EXT_BASE, ext_base)]
        fields += [(rm.CTX_COEF + index, value) for index, value in enumerate(coef)]
        for index, (phase, rate, depth) in enumerate(lfo):
            first = rm.CTX_LFO[index]
            fields += [(first + rm.LFO_PHASE, phase), (first + rm.LFO_RATE, rate), (first + rm.LFO_DEPTH, depth)]
        # contexts reset to zero, so only the fields that differ are written
        for field, value in fields:
            if value:
                self.setup(rm.context_address(lane, number, field), value)
        self.setup(rm.context_address(lane, number, rm.CTX_ENABLE), enable)

    def pointer(self, lane, value):
        self.setup(rm.lane_address(lane, rm.POINTER), value)

    def start(self, lanes=None):
        for lane in range(self.case.lanes) if lanes is None else lanes:
            self.case.start.append((rm.lane_address(lane, rm.CONTROL), 1))

    def write_at(self, frame, cycle, address, data):
        self.case.writes.append((frame, cycle, address, data & 0xFFFFFFFF))
        self.case.flags |= FLAG_WRITES

    def stop_at_end(self, lanes=None, cycle=100):
        # the stop acts at the end of the last frame, so the reads see a quiet lane
        for lane in range(self.case.lanes) if lanes is None else lanes:
            self.write_at(self.case.frames - 1, cycle, rm.lane_address(lane, rm.CONTROL), 0)

    def input(self, frame, cycle, lane, context, channel, sample):
        self.case.inputs.append((frame, cycle, input_word(lane, context, channel, sample)))

    def read(self, address):
        self.case.reads.append(address)
        self.case.flags |= FLAG_READS

    def read_status(self, lanes=None):
        for lane in range(self.case.lanes) if lanes is None else lanes:
            for offset in (rm.CONTROL, rm.POINTER, rm.FLAGS, rm.CORRECTED, rm.UNCORRECTABLE, rm.DROPPED,
                           rm.SLOTS):
                self.read(rm.lane_address(lane, offset))

    def stream(self, lane, local, read_bank, delay, length=streams.MINIMUM_LENGTH, enable_frame=-1):
        number = streams.STREAMS_PER_LANE * lane + local
        first = rm.global_address(rm.STREAM_TABLE + 8 * number)
        read_ring = self._ring(read_bank)
        write_bank = min(range(streams.CACHE_BANKS), key=lambda bank: len(self.rings.get(bank, [])))
        write_ring = self._ring(write_bank)
        rings = read_bank | (read_ring << 2) | (write_bank << 8) | (write_ring << 10)
        self.setup(first + streams.STREAM_BASE, number * length * 16)
        self.setup(first + streams.STREAM_LENGTH, length)
        self.setup(first + streams.STREAM_DELAY, delay)
        self.setup(first + streams.STREAM_RINGS, rings)
        # an enable landing after the node frame count of its frame starts the stream in the next frame
        self.write_at(enable_frame, 200, first + streams.STREAM_CONTROL, streams.ENABLE)
        self.case.flags |= FLAG_EXTERNAL

    def _ring(self, bank):
        taken = self.rings.setdefault(bank, [])
        taken.append(len(taken))
        if len(taken) > 32:
            raise ValueError(f"cache bank {bank} has no free ring")
        return taken[-1]

    def build(self):
        self.case.flags = (self.case.flags & 0x0FFF) | (self.case.lanes << LANES_SHIFT)
        self.case.inputs.sort(key=lambda item: (item[0], item[1]))
        self.case.writes.sort(key=lambda item: (item[0], item[1]))
        return self.case
