CACHE_BANKS = 4
STREAMS_PER_LANE = 8
BLOCK_SAMPLES = 16
MINIMUM_DELAY = 32
MINIMUM_LENGTH = 32

# stream table, global 0x000 + 8 s
STREAM_CONTROL = 0
STREAM_STATUS = 1
STREAM_BASE = 2
STREAM_LENGTH = 3
STREAM_DELAY = 4
STREAM_RINGS = 5

ENABLE = 1 << 0
FIELD_MASKS = {STREAM_CONTROL: 0x1, STREAM_BASE: 0xFFFFFFC0, STREAM_LENGTH: 0xFFF0, STREAM_DELAY: 0x3FFFF,
               STREAM_RINGS: 0x7FFF}
RECONFIGURE = (STREAM_CONTROL, STREAM_BASE, STREAM_LENGTH, STREAM_RINGS)

# line cache settings and counters
AXI_SETTINGS = 0x1C0
COUNTERS = range(0x1C1, 0x1C6)


class Stream:
    __slots__ = ("lane", "registers", "generation", "start", "samples")

    def __init__(self, lane):
        self.lane = lane
        self.registers = [0] * 8
        self.generation = 0
        self.start = None
        self.samples = {}

    @property
    def enabled(self):
        return bool(self.registers[STREAM_CONTROL] & ENABLE)

    @property
    def delay(self):
        return self.registers[STREAM_DELAY]

    @property
    def read_bank(self):
        return self.registers[STREAM_RINGS] & 3


# every ring half is taken as filled in time. Case frames stand in for the line engine's frame count,
# so a case that plays external samples must start on a frame whose count is a multiple of 16, where
# each of lanes 0 to 3 begins its first ring half within the first word and never loses it.
class LineCache:
    def __init__(self, lanes):
        self.lanes = lanes
        self.period = lanes + 1
        self.streams = [Stream(number // STREAMS_PER_LANE) for number in range(STREAMS_PER_LANE * lanes)]
        self.axi_settings = 0x3
        self.frame = -2

    # register port

    def write(self, offset, data):
        if offset == AXI_SETTINGS:
            self.axi_settings = data & 0x7F
            return
        number, field = divmod(offset, 8)
        if offset >= 0x100 or number >= len(self.streams):
            return
        stream = self.streams[number]
        if field == STREAM_STATUS:
            stream.registers[field] &= ~data
        elif field in FIELD_MASKS:
            stream.registers[field] = data & FIELD_MASKS[field]
        if field in RECONFIGURE:
            # the extent restarts at the next node frame
            stream.generation = (stream.generation + 1) & 3
            stream.start = self.frame + 1
            stream.samples = {}

    def read(self, offset):
        if offset == AXI_SETTINGS:
            return self.axi_settings
        number, field = divmod(offset, 8)
        if offset >= 0x100 or number >= len(self.streams):
            return 0
        stream = self.streams[number]
        if field == STREAM_CONTROL:
            return stream.registers[field] | (stream.generation << 8)
        return stream.registers[field]

    # time

    def boundary(self, frame):
        self.frame = frame

    # lane ports

    def served_bank(self, lane, slot):
        bank = (lane - slot // 2) % self.period
        return bank if bank < CACHE_BANKS else None

    def tap(self, lane, slot, local, older, frame):
        stream = self.streams[STREAMS_PER_LANE * lane + local]
        if self.served_bank(lane, slot) != stream.read_bank:
            return None
        if not stream.enabled:
            return 0
        sample = frame - stream.delay - older
        if sample < stream.start:
            return 0
        return stream.samples.get(sample, 0)

    def node(self, lane, local, value, frame):
        stream = self.streams[STREAMS_PER_LANE * lane + local]
        if stream.enabled:
            stream.samples[frame] = value

    # DRAM

    # expected 32-bit DRAM words of every completed block, by byte address
    def dram_words(self):
        words = {}
        for stream in self.streams:
            if not stream.enabled or not stream.samples:
                continue
            base = stream.registers[STREAM_BASE]
            blocks = stream.registers[STREAM_LENGTH] // 4
            first = (stream.start + stream.lane) // BLOCK_SAMPLES
            last = max(stream.samples)
            for frame in range(first * BLOCK_SAMPLES - stream.lane, last + 1):
                position = frame + stream.lane
                if position // BLOCK_SAMPLES * BLOCK_SAMPLES + BLOCK_SAMPLES - 1 - stream.lane > last:
                    break
                block = (position // BLOCK_SAMPLES - first) % blocks
                address = base + 64 * block + 4 * (position % BLOCK_SAMPLES)
                words[address] = stream.samples.get(frame, 0) & 0xFFFFFFFF
        return words
