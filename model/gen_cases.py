#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys
import time

import casefile
import regmap as rm
import streams
from builder import CaseBuilder
from lane import write_buffer_peak
from rvb_model import Engine, run_case

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# a register access takes at most ACCESS_CYCLES core cycles, and may begin LANDING_SLACK cycles late
ACCESS_CYCLES = 150
LANDING_SLACK = 1000
INPUT_MARGIN = 64
# The line engine takes the node frame count from the tap count when slot 0 reaches the gather
# stage, in frame cycle 16, or 17 where the four-lane derivative's lanes register the frame counter.
# A reconfiguring stream write that lands by then starts its samples in the frame before, which the
# model does not follow, so stream writes land after the later mark.
NODE_MARK_CYCLE = 17
FIRST_INPUT_CYCLE = 4000
FIFO_LIMIT = 6
WRITE_BUFFER_ENTRIES = 12
PAD_ENTRY = 508


def coef(value):
    scaled = round(value * (1 << 23))
    return max(-(1 << 23), min((1 << 23) - 1, scaled)) & 0xFFFFFF


def pad_program(builder, lane):
    # four single-instruction loops of 256 idle slots cover any pad up to 1024 slots
    builder.program(lane, PAD_ENTRY, "nop loop=256 end\n" * 4)


def stagger(builder, lane, slots, context=0):
    if slots:
        builder.context(lane, context, PAD_ENTRY, slots)


# allpass chains

# two interleaved chains, left on banks 0 and 1, right on 2 and 3, two stages a pass
def allpass_program(stages, delay_left, delay_right, stride, regions):
    r0, r1, r2, r3 = regions
    last = stages // 2 - 1
    return f"""
    a0=in0*c2
    a2=in1*c2
    tap=0:{r0 + delay_left} a0=tap*c0+a0 node=1:{(r1 - stride) % 2048} nacc=1 loop={stages // 2} stride={stride}
    tap=2:{r2 + delay_right} a2=tap*c0+a2 node=3:{(r3 - stride) % 2048} nacc=3 stride={stride}
    nop
    tap=0:{r0 + delay_left} a1=a0*c1+tap out=0 stride={stride}
    tap=2:{r2 + delay_right} a3=a2*c1+tap out=1 stride={stride}
    tap=1:{r1 + delay_left} a1=tap*c0+a1 node=0:{r0} nacc=0 stride={stride}
    tap=3:{r3 + delay_right} a3=tap*c0+a3 node=2:{r2} nacc=2 stride={stride}
    nop
    tap=1:{r1 + delay_left} a0=a1*c1+tap out=0 stride={stride}
    tap=3:{r3 + delay_right} a2=a3*c1+tap out=1 end stride={stride}
    node=1:{r1 + last * stride} nacc=1
    node=3:{r3 + last * stride} nacc=3
    """


ALLPASS = dict(stages=12, delay_left=1, delay_right=2, stride=3, regions=(40, 40, 300, 300))
ALLPASS_GAINS = (0.5, 0.62, -0.7, 0.45, 0.3)


def allpass_length(stages):
    return 2 + 5 * stages + 2


def case_allpass(lanes=4):
    builder = CaseBuilder("allpass", lanes, 3)
    rng = random.Random(3)
    length = allpass_length(ALLPASS["stages"])
    for lane in range(lanes):
        gain = ALLPASS_GAINS[lane]
        builder.program(lane, 0, allpass_program(**ALLPASS))
        pad_program(builder, lane)
        stagger(builder, lane, 70 * lane)
        builder.context(lane, 1, 0, length, base=100 * lane, coef=(coef(gain), coef(-gain), coef(0.9)))
        for frame in (-1, 0, 1):
            for channel in (0, 1):
                builder.input(frame, 6000 + 10 * lane, lane, 1, channel, rng.randint(-(1 << 29), 1 << 29))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# workload

WORKLOAD = dict(contexts=4, length=6000, diffusion=194, taps=252, stride=2, tank=22)
WORKLOAD_GAINS = (0.62, 0.55, 0.7, 0.5, 0.6)


# one reverb send: pre-delay lines, a wet sum of taps along the diffuser lines, a tank closed
# through external comb lines, and last the diffusers that write the lines for later frames
def workload_program(lane, period):
    stages = 2 * WORKLOAD["diffusion"]
    diffuser = [line.strip() for line in
                allpass_program(stages, 1, 1, WORKLOAD["stride"], (2, 2, 2, 2)).strip().splitlines()]
    diffuser = [line.replace(" out=0", "").replace(" out=1", "") for line in diffuser[2:]]

    lines = ["a0=in0*c2 node=4:0", "a2=in1*c2 node=5:0 nacc=2", "a1=in0*c2", "a3=in1*c2"]
    wet = []
    for own, other, predelay, accumulator in ((0, 2, 4, 1), (2, 0, 5, 3)):
        wet += [
            f"tap={own}:5 lfo=0",
            f"tap={own} interp a{accumulator}=tap*c3+a{accumulator}",
            f"tap={own + 1}:9 lfo=1",
            f"tap={own + 1} interp a{accumulator}=tap*c3+a{accumulator}",
            f"tap={other}:13 a{accumulator}=tap*c3+a{accumulator}",
            f"tap={predelay}:1 a{accumulator}=tap*c3+a{accumulator}",
            f"tap={other + 1}:17 lfo=1",
            f"tap={other + 1} interp a{accumulator}=tap*c3+a{accumulator}",
        ]
    wet = [f"{line} stride=1" for line in wet]
    wet[0] += f" loop={WORKLOAD['taps']}"
    wet[-1] += " end"
    lines += wet
    position = 4 + 16 * WORKLOAD["taps"]
    tail, banks = external_tank(lane, period, position)
    lines += tail
    lines += diffuser
    return "\n".join(lines), banks


def idle_runs(lines):
    packed = []
    for line in lines:
        if line == "nop" and packed and packed[-1].startswith("nop"):
            count = int(packed[-1].split("=")[1].split()[0]) if "loop=" in packed[-1] else 1
            packed[-1] = f"nop loop={count + 1} end"
        else:
            packed.append(line)
    return packed


def served_bank(lane, period, offset):
    bank = (lane - offset // 2) % (period // 2)
    return bank if bank < streams.CACHE_BANKS else None


# comb tap on stream 0, interpolated pair on stream 1, and the node writes closing both combs
def external_tank(lane, period, position):
    offsets = range(position, position + WORKLOAD["tank"])
    for single in offsets:
        for pair in [offset for offset in offsets if offset % 2 == 0 and offset + 1 in offsets]:
            if single in (pair, pair + 1):
                continue
            first, second = served_bank(lane, period, single), served_bank(lane, period, pair)
            if first is None or second is None:
                continue
            rest = [offset for offset in offsets if offset not in (single, pair, pair + 1)]
            for node0, node1 in ((a, b) for a in rest for b in rest if a != b):
                # each node takes its accumulator after the tap has been added, and the external node
                # writes of a lane keep 2P slots apart for the completed-word register
                if node0 > single and node1 > pair + 1 and abs(node1 - node0) >= period:
                    slots = {single: "tap=x0 a1=tap*c0+a1", pair: "tap=x1 lfo=1",
                             pair + 1: "tap=x1 interp a3=tap*c0+a3",
                             node0: "node=x0 nacc=1 out=0", node1: "node=x1 nacc=3 out=1"}
                    return idle_runs([slots.get(offset, "nop") for offset in offsets]), {0: first, 1: second}
    raise ValueError(f"no crossbar phase for lane {lane}")


def case_workload(lanes=4, frames=3):
    builder = CaseBuilder("workload", lanes, frames)
    rng = random.Random(19)
    contexts, length = WORKLOAD["contexts"], WORKLOAD["length"]
    for lane in range(lanes):
        program, banks = workload_program(lane, 2 * (lanes + 1))
        builder.program(lane, 0, program)
        for number in range(contexts):
            for stream in (0, 1):
                builder.stream(lane, 2 * number + stream, banks[stream], streams.MINIMUM_DELAY + 3 * number + stream)
        gain = WORKLOAD_GAINS[lane]
        for number in range(contexts):
            lfo = ((0, 0x0100 + 0x80 * number + lane, 60 + 10 * number), (0, 0x0500 - 0x40 * number, 20 + 7 * lane))
            builder.context(lane, number, 0, length, base=512 * number, ext_base=2 * number,
                            coef=(coef(gain), coef(-gain), coef(0.7), coef(0.0006)), lfo=lfo)
            for frame in range(-1, frames - 1):
                for channel in (0, 1):
                    cycle = 4000 + 97 * (4 * lane + number) + channel
                    builder.input(frame, cycle, lane, number, channel, rng.randint(-(1 << 29), 1 << 29))
    # taps before the written extent need no ring half, so no underrun is counted
    builder.read(rm.global_address(streams.COUNTERS[0]))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# crossbar phases

def phase_offsets(lane, period, bank, count, start=0):
    found = []
    offset = start + start % 2
    while len(found) < count:
        if served_bank(lane, period, offset) == bank:
            found.append(offset)
        offset += 2
    return found


# pair on stream 0, single tap on stream 1, and a tap of stream 1 in a slot of another bank
def reader_program(lane, period, banks, missing):
    pair = phase_offsets(lane, period, banks[0], 1, 2)[0]
    single = phase_offsets(lane, period, banks[1], 1, pair + 2)[0] + 1
    slots = {pair: "tap=x0 lfo=0", pair + 1: "tap=x0 interp a1=tap nacc=1 out=0",
             single: "tap=x1 a2=tap nacc=2 out=1"}
    if missing:
        wrong = next(offset for offset in range(single + 1, single + 2 * period)
                     if served_bank(lane, period, offset) not in (banks[1], None))
        slots[wrong] = "tap=x1 a3=tap nacc=3 out=1"
    length = max(slots) + 1
    return idle_runs([slots.get(offset, "nop") for offset in range(length)]), length


def case_ctx_toggle(lanes=4):
    delay = streams.MINIMUM_DELAY
    frames = delay + 6
    builder = CaseBuilder("ctx_toggle", lanes, frames)
    builder.case.flags |= casefile.FLAG_ALIGNED | casefile.FLAG_DRAM
    rng = random.Random(23)
    period = 2 * (lanes + 1)
    writer = f"a0=in0*c0+a0\na1=in1*c1\nnode=x0 nacc=0\nnop loop={period - 1} end\nnode=x1 nacc=1"
    for lane in range(lanes):
        reachable = min(streams.CACHE_BANKS, lanes + 1)
        banks = ((lane + 1) % reachable, (lane + 2) % reachable)
        builder.program(lane, 0, writer)
        builder.context(lane, 0, 0, 3 + period, coef=(coef(0.25), coef(0.9)))
        entry = 10
        for number in (1, 2, 3):
            program, length = reader_program(lane, period, banks, number == 3)
            program.append("nop loop=256 end")
            builder.program(lane, entry, "\n".join(program))
            builder.context(lane, number, entry, length + 2 * period * (number - 1),
                            lfo=((0x1000 * (lane + number), 0x0300, 9 + number),))
            entry += len(program) + 1

        # a lane's first ring half must begin within its first word, which holds for lanes 0 to 3
        # from frame 0 and for lane 4 from frame 12
        enable = -1 if lane < 4 else 11
        builder.stream(lane, 0, banks[0], delay, enable_frame=enable)
        builder.stream(lane, 1, banks[1], delay + 1, enable_frame=enable)
        for frame in range(-1, frames - 1):
            builder.input(frame, 5000 + 10 * lane, lane, 0, 0, rng.randint(-(1 << 28), 1 << 28))
            builder.input(frame, 5000 + 10 * lane, lane, 0, 1, rng.randint(-(1 << 30), 1 << 30))
        toggles = [(delay, 1 + lane % 2, 0), (delay + 1, 1 + lane % 2, 1),
                   (delay + 2, 1, 0), (delay + 2, 2, 0), (delay + 3, 1, 1)]
        # context 3 stays enabled, so each write lands after the last start of its frame
        for frame, number, enable in toggles:
            builder.write_at(frame, 2000, rm.context_address(lane, number, rm.CTX_ENABLE), enable)
        for local in (0, 1):
            number = streams.STREAMS_PER_LANE * lane + local
            builder.read(rm.global_address(rm.STREAM_TABLE + 8 * number + streams.STREAM_STATUS))
    for counter in streams.COUNTERS:
        builder.read(rm.global_address(counter))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# write buffer

def case_wb_depth(lanes=4, frames=3):
    builder = CaseBuilder("wb_depth", lanes, frames)
    rng = random.Random(5)
    stride, iterations = 15, 4
    written, copied = 200, 600
    lines = []
    for slot in range(13):
        operation = "a0=in0*c0+a0" if slot % 2 else "a0=tap*c1+a0"
        lines.append(f"tap=1:{(copied + slot - stride) % 2048} {operation} node=0:{written + slot} nacc=0")
    for slot in range(13, 27):
        # alternate between the write of slot n - 11 (new value) and of slot n - 10 (old value)
        source = slot - 11 if slot % 2 else slot - 10
        if source > 12:
            source = slot - 24
        operation = "a1=tap" if slot == 13 else "a1=tap*c2+a1"
        output = f" out={slot % 2}" if slot % 3 == 0 or slot == 26 else ""
        lines.append(f"tap=0:{written + source} {operation} node=1:{copied + slot - 13} nacc=1{output}")
    lines[0] += f" loop={iterations}"
    lines[-1] += " end"
    program = "\n".join(f"{line} stride={stride}" for line in lines)
    window = 27 * iterations + 2
    for lane in range(lanes):
        builder.program(lane, 0, program)
        pad_program(builder, lane)
        stagger(builder, lane, 10 * -(-window * lane // 10))
        builder.context(lane, 1, 0, 27 * iterations, base=50 * lane, coef=(coef(0.25), coef(-0.5), coef(0.5)))
        for frame in range(-1, frames - 1):
            builder.input(frame, 5000, lane, 1, 0, rng.randint(-(1 << 22), 1 << 22))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


def case_bank_collision(lanes=4):
    builder = CaseBuilder("bank_collision", lanes, 3)
    rng = random.Random(7)
    stride, period, node = 12, 12, 100
    lines = []
    for position in range(period):
        tap_bank, node_bank = position % 6, (position + 4) % 6
        # the write of the slot ten earlier, in this pass or the one before
        source = position - 10 if position >= 10 else position + 2 - stride
        operation = "a0=in0*c1+a0" if position % 3 == 0 else "a0=tap*c0+a0"
        line = f"tap={tap_bank}:{(node + source) % 2048} {operation} node={node_bank}:{node + position} nacc=0"
        if position % 4 == 3:
            line += " out=0"
        lines.append(line)
    lines[0] += " loop=3"
    lines[-1] += " end"
    program = "\n".join(f"{line} stride={stride}" for line in lines)

    # contexts of 30 slots start on multiples of 30, so a context's last ten slots collide with the
    # next context's first ten in the same banks
    toggles = {0: [(0, 1, 0), (1, 1, 1)], 1: [(0, 1, 0), (0, 2, 0), (1, 2, 1)], 2: [(0, 2, 0)]}
    for lane in range(lanes):
        builder.program(lane, 0, program)
        pad_program(builder, lane)
        stagger(builder, lane, 100 * lane)
        for number in (1, 2, 3):
            builder.context(lane, number, 0, 30, base=(37 * number + 300 * lane) % 2048,
                            coef=(coef(-0.5), coef(0.75)))
        for frame in (-1, 0, 1):
            for number in (1, 2, 3):
                builder.input(frame, 7000 + 10 * number, lane, number, 0, rng.randint(-(1 << 24), 1 << 24))
        # context 3 stays enabled, so each write lands after the last start of its frame
        for frame, number, enable in toggles.get(lane, []):
            builder.write_at(frame, 2000, rm.context_address(lane, number, rm.CTX_ENABLE), enable)
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# overrun

# input into bank 0, a strided multi-tap sum over banks 0 to 2, and a trailing idle loop
def fir_program(taps=24, iterations=250):
    lines = ["a0=in0*c0 node=0:0 out=0", "a1=0"]
    for index in range(taps):
        bank = index % 3
        lines.append(f"tap={bank}:{1 + 3 * index} a1=tap*c1+a1 node={(bank + 1) % 3}:{1000 + index} nacc=0 stride=7")
    lines[2] += f" loop={iterations}"
    lines[-1] += " end"
    lines += ["nop", "nop", "a2=a1*c2+a2 out=1", "nop loop=256 end"]
    return "\n".join(lines)


def case_overrun(lanes=4):
    builder = CaseBuilder("overrun", lanes, 3)
    rng = random.Random(11)
    # cut in a run, pushed past the end by alignment, ending on the boundary, ending just before it
    schedules = {
        0: [6250, 6250, 6250, 6250, 10],
        1: [6001, 6001, 6001, 6001],
        2: [6250, 6250, 6250, 5250],
        3: [6250, 6250, 6250, 5245],
    }
    for lane in range(lanes):
        builder.program(lane, 0, fir_program())
        for number, length in enumerate(schedules.get(lane, [6000])):
            builder.context(lane, number, 0, length, base=(400 * number) % 2048,
                            coef=(coef(0.8), coef(0.01), coef(0.5)))
            for frame in (-1, 0, 1):
                builder.input(frame, 9000 + 10 * number, lane, number, 0, rng.randint(-(1 << 22), 1 << 22))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# inputs

def case_input_drop(lanes=4):
    # lane 0 misses a word and gets a late and two duplicate words, lane 1 stops after frame 0 and
    # starts again for frame 2, and lane 2 never starts
    builder = CaseBuilder("input_drop", lanes, 4)
    rng = random.Random(13)
    program = "a0=in0*c0 out=0\na1=in1*c0 nacc=1 out=1"
    for lane in range(lanes):
        builder.program(lane, 0, program)
        for number in (0, 5):
            builder.context(lane, number, 0, 2, coef=(coef(0.999),))
    for frame in range(-1, builder.case.frames - 1):
        for lane in range(lanes):
            for number in (0, 5):
                for channel in (0, 1):
                    if (frame, lane, number, channel) in ((1, 0, 5, 1), (1, 0, 0, 1)):
                        continue
                    cycle = 5000 + 100 * lane + 10 * number + channel
                    builder.input(frame, cycle, lane, number, channel, rng.randint(-(1 << 31), (1 << 31) - 1))
    builder.input(0, 12000, 0, 5, 0, 0x7777)
    builder.input(1, 23000, 0, 0, 1, -5)
    builder.input(1, 23100, 0, 0, 1, 6)
    # a word for a lane number of LANES or more is dropped without a count
    builder.input(0, 13000, 7, 0, 0, 0x1234)
    builder.start([lane for lane in range(lanes) if lane != 2])
    builder.write_at(0, 100, rm.lane_address(1, rm.CONTROL), 0)
    builder.write_at(1, 100, rm.lane_address(1, rm.CONTROL), 1)
    builder.stop_at_end()
    builder.read_status()
    return builder


# LFO

def case_lfo_boundary(lanes=4):
    builder = CaseBuilder("lfo_boundary", lanes, 4)
    rng = random.Random(17)
    # slot 10 sees the node that slot 23999 of the frame before wrote, slot 0 still the older one
    program = """
    tap=2:1 a3=tap nacc=3 out=0
    a0=0
    a0=in0*c0+a0 node=0:0 loop=200 end stride=1
    tap=0:2 lfo=0
    tap=0 interp a1=tap nacc=1 out=0 node=1:0
    tap=0:5 lfo=1
    tap=0 interp a2=tap*c1 nacc=2 out=1 node=2:0
    tap=1:1 a3=tap nacc=3 out=0
    """
    early = "tap=2:1 a3=tap nacc=3 out=1"
    tail = """
    nop loop=8 end
    tap=0:3 lfo=1
    tap=0 interp a3=tap node=2:0 nacc=3
    """
    for lane in range(lanes):
        builder.program(lane, 0, program)
        builder.program(lane, 20, early)
        builder.program(lane, 30, tail)
        builder.program(lane, 40, "nop loop=256 end\n" * 16)
        # depths keep the modulated taps inside the 200 words that the ramp loop writes each frame
        rate, depth = (0x1234, 0x6000, 0x7F00, 0xC3A1, 0x0101)[lane], (3, 40, 150, 190, 90)[lane]
        builder.context(lane, 0, 20, 1)
        builder.context(lane, 1, 0, 207, base=10 * lane, coef=(coef(0.01), coef(-0.6)),
                        lfo=((0x3000 * lane, rate, depth), (0xF000, 0x0F00 + lane, 5 + lane)))
        # idle contexts carry the schedule to slot 23990, so the pair of context 8 is in slots 23998 and 23999
        for number, length in enumerate([4000] * 5 + [3770], 2):
            builder.context(lane, number, 40, length)
        builder.context(lane, 8, 30, 10, base=10 * lane, lfo=((0, 0, 0), (0x7F80 + lane, 0x0100, 150)))
        for frame in range(-1, 3):
            builder.input(frame, 8000, lane, 1, 0, rng.randint(-(1 << 28), 1 << 28))
        builder.write_at(1, 5000, rm.context_address(lane, 1, rm.CTX_LFO[0] + rm.LFO_PHASE), 0x8000 + lane)
        builder.write_at(2, 5000, rm.context_address(lane, 1, rm.CTX_LFO[1] + rm.LFO_PHASE), 0x0001)
        builder.read(rm.context_address(lane, 1, rm.CTX_LFO[0] + rm.LFO_PHASE))
        builder.read(rm.context_address(lane, 1, rm.CTX_LFO[1] + rm.LFO_PHASE))
        builder.read(rm.context_address(lane, 8, rm.CTX_LFO[1] + rm.LFO_PHASE))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# SEC-DED

def _inject(first, second=0, flip_second=0):
    return first | (second << 6) | (1 << 12) | (flip_second << 13) | (1 << 14)


def case_secded(lanes=4):
    builder = CaseBuilder("secded", lanes, 3)
    program = "a0=in0*c0 node=3:10\na1=in0*c1 node=4:10 nacc=1\n" + "tap=5:0\n" * 9 + """
    tap=3:10 a2=tap nacc=2 out=0
    tap=4:10 a3=tap nacc=3 out=1
    tap=3:11 a2=tap nacc=2 out=0
    tap=4:11 a3=tap nacc=3 out=1
    """
    single = (0, 31, 32, 38, 17)
    double = ((0, 1), (5, 36), (32, 38), (31, 12), (2, 20))
    for lane in range(lanes):
        builder.program(lane, 0, program)
        builder.context(lane, 0, 0, 15, base=7 * lane, coef=(coef(0.5), coef(-0.25)))
        builder.setup(rm.lane_address(lane, rm.INJECT), _inject(single[lane]))
        first, second = double[lane]
        builder.write_at(0, 1000, rm.lane_address(lane, rm.INJECT), _inject(first, second, 1))
        for frame in (-1, 0, 1):
            builder.input(frame, 5000, lane, 0, 0, 1000 * (lane + 1) + 17 * frame)
        builder.read(rm.lane_address(lane, rm.INJECT))
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# register port while running

def case_running_writes(lanes=4):
    builder = CaseBuilder("running_writes", lanes, 3)
    program = "a0=in0*c0 out=0 node=0:0\ntap=0:1 a1=tap*c1 nacc=1 out=1"
    for lane in range(lanes):
        builder.program(lane, 0, program)
        builder.pointer(lane, 100 * lane)
        builder.context(lane, 0, 0, 2, base=1, coef=(coef(-0.5), coef(0.125)), enable=0)
        builder.context(lane, 1, 0, 2, coef=(coef(0.5), coef(0.25)))
        for frame in (-1, 0, 1):
            for number in (0, 1):
                builder.input(frame, 6000 + number, lane, number, 0, 4096 * (lane + 1) + 3 * number + frame)
        low, high = rm.microcode_addresses(lane, 1)
        builder.write_at(0, 3000, low, 0)
        builder.write_at(0, 3000, high, 0)
        builder.write_at(0, 3000, rm.lane_address(lane, rm.POINTER), 5)
        builder.write_at(0, 3000, rm.context_address(lane, 1, rm.CTX_COEF + 1), coef(-0.75))
        builder.write_at(1, 3000, rm.context_address(lane, 0, rm.CTX_ENABLE), 1)
        builder.read(low)
        builder.read(high)
    builder.start()
    builder.stop_at_end()
    builder.read_status()
    return builder


# checks

def latest_landing(case):
    # the bench issues the writes of a frame one after another, the start writes first
    busy = {-1: len(case.start) * ACCESS_CYCLES}
    moved = []
    for frame, cycle, address, data in case.writes:
        begin = max(cycle, busy.get(frame, 0))
        busy[frame] = begin + ACCESS_CYCLES
        moved.append((frame, begin + ACCESS_CYCLES + LANDING_SLACK, address, data))
    late = copy.deepcopy(case)
    late.writes = moved
    return late


def check_case(case, result):
    problems = []
    for frame, cycle, _ in case.inputs:
        if not INPUT_MARGIN <= cycle < rm.FRAME_CYCLES - INPUT_MARGIN:
            problems.append(f"input word at frame {frame} cycle {cycle} is too near a boundary")
        if frame == -1 and cycle < FIRST_INPUT_CYCLE:
            problems.append(f"input word at cycle {cycle} of frame -1 may come before the start writes")
        if frame >= case.frames - 1:
            problems.append(f"input word in frame {frame} is never read")
    late = latest_landing(case)
    for frame, cycle, _, _ in late.writes:
        if cycle >= rm.FRAME_CYCLES - INPUT_MARGIN:
            problems.append(f"a register write of frame {frame} may land in the next frame")
    stream_table = range(rm.global_address(rm.STREAM_TABLE), rm.global_address(streams.AXI_SETTINGS))
    for frame, cycle, address, _ in case.writes:
        if address in stream_table and cycle <= NODE_MARK_CYCLE:
            problems.append(f"a stream write in frame {frame} cycle {cycle} may land before the node mark")
    if result.late_outputs:
        problems.append(f"{result.late_outputs} output words leave their FIFO too close to the frame end")
    if max(result.fifo_peak, default=0) > FIFO_LIMIT:
        problems.append(f"output FIFO fill reaches {max(result.fifo_peak)}")
    if case.writes:
        late = run_case(late)
        if late.expect != result.expect or late.reads != result.reads or late.dram != result.dram:
            problems.append("the outcome depends on when a register write lands")
    return problems


def write_buffer_peaks(case):
    engine = Engine(case.lanes)
    for lane in engine.lanes:
        lane.trace = []
    run_case(case, engine)
    return [write_buffer_peak(lane.trace) for lane in engine.lanes]


CASE_BUILDERS = {
    "workload": case_workload,
    "ctx_toggle": case_ctx_toggle,
    "allpass": case_allpass,
    "wb_depth": case_wb_depth,
    "bank_collision": case_bank_collision,
    "overrun": case_overrun,
    "input_drop": case_input_drop,
    "lfo_boundary": case_lfo_boundary,
    "secded": case_secded,
    "running_writes": case_running_writes,
}
MULTI_LANE = ("workload", "ctx_toggle")
# A four-lane frame costs the simulator more than twice a two-lane one, so the sign-off cases of the
# derivative keep one running frame after the first
DERIVATIVE_FRAMES = {"workload": 2, "wb_depth": 2}


def generate(name, factory, lanes, folder, report):
    started = time.perf_counter()
    base = name.rsplit("_l", 1)[0]
    if lanes == 4 and base in DERIVATIVE_FRAMES:
        case = factory(lanes, DERIVATIVE_FRAMES[base]).build()
    else:
        case = factory(lanes).build()
    case.name = name
    result = run_case(case)
    problems = check_case(case, result)
    if problems:
        raise SystemExit(f"{name}: " + "; ".join(problems))
    casefile.save(folder, case, result.expect, result.reads, result.dram)

    # read the files back and run them again, so the files alone give the same answer
    reloaded = casefile.load(folder)
    again = run_case(reloaded)
    if (again.expect != casefile.load_expect(folder) or again.reads != casefile.load_reads(folder)
            or (case.flags & casefile.FLAG_DRAM and again.dram != casefile.load_dram(folder))):
        raise SystemExit(f"{name}: the written files do not reproduce the result")
    elapsed = time.perf_counter() - started
    peaks = write_buffer_peaks(case)
    if max(peaks) > WRITE_BUFFER_ENTRIES:
        raise SystemExit(f"{name}: write buffer needs {max(peaks)} entries")
    report.append((name, lanes, case.frames, len(case.setup), len(case.writes), len(case.inputs),
                   len(result.expect), max(result.fifo_peak, default=0), max(peaks), elapsed))


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases under tests/cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to generate (all by default)")
    parser.add_argument("--out", default=CASES, help="folder for the case folders")
    arguments = parser.parse_args()

    # releases 1.0 and 1.1 have two lanes and release 2.0 four; three and five lanes check the
    # model's phase rules
    jobs = [(name, factory, 2, name) for name, factory in CASE_BUILDERS.items()]
    jobs += [(f"{name}_l{lanes}", factory, lanes, f"{name}_l{lanes}")
             for name, factory in CASE_BUILDERS.items() for lanes in (3, 4, 5)
             if lanes == 4 or name in MULTI_LANE]
    if arguments.names:
        unknown = set(arguments.names) - {job[0] for job in jobs}
        if unknown:
            parser.error("unknown case " + ", ".join(sorted(unknown)))
        jobs = [job for job in jobs if job[0] in arguments.names]

    report = []
    for name, factory, lanes, folder in jobs:
        generate(name, factory, lanes, os.path.join(arguments.out, folder), report)

    print(f"{'case':<20} {'lanes':>5} {'frames':>6} {'setup':>6} {'writes':>6} {'inputs':>6} {'outputs':>7} "
          f"{'fifo':>4} {'wbuf':>4} {'seconds':>7}")
    for name, lanes, frames, setup, writes, inputs, outputs, fifo, wbuf, seconds in report:
        print(f"{name:<20} {lanes:>5} {frames:>6} {setup:>6} {writes:>6} {inputs:>6} {outputs:>7} "
              f"{fifo:>4} {wbuf:>4} {seconds:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
