#!/usr/bin/env python3
import argparse
import os
import sys
import time
from dataclasses import dataclass, field

import casefile
import regmap as rm
from lane import Lane, ModelError
from streams import LineCache

# output words are pushed in W0, 14 cycles after the slot's F0
OUTPUT_PUSH_DELAY = 14
POP_INTERVAL = 3
FRAME_END_MARGIN = 32


class Engine:
    def __init__(self, lanes=4):
        if not 2 <= lanes <= 5:
            raise ValueError("LANES must be 2 to 5")
        self.lane_count = lanes
        self.cache = LineCache(lanes)
        self.lanes = [Lane(number, lanes, self.cache) for number in range(lanes)]
        self.frame = -2
        self.cycle = 0
        self.frame_slip = 0

    # register port

    def write(self, address, data):
        block, offset = address >> 12, address & 0xFFF
        if block < self.lane_count:
            self.lanes[block].write(offset, data & 0xFFFFFFFF)
        elif block == rm.GLOBAL_BLOCK:
            if offset == rm.GLOBAL_STATUS:
                self.frame_slip &= ~data & 1
            elif offset < rm.GLOBAL_STATUS:
                self.cache.write(offset, data & 0xFFFFFFFF)

    def read(self, address):
        block, offset = address >> 12, address & 0xFFF
        if block < self.lane_count:
            return self.lanes[block].read(offset)
        if block != rm.GLOBAL_BLOCK:
            return 0
        if offset == rm.GLOBAL_STATUS:
            return self.frame_slip
        if offset == rm.GLOBAL_ID:
            return (rm.IDENTIFICATION << 16) | self.lane_count
        if offset == rm.FRAME_COUNTER:
            return ((self.frame & 0xFFFF) << 16) | self.cycle
        if offset < rm.GLOBAL_STATUS:
            return self.cache.read(offset)
        return 0

    # sample stream

    def input_word(self, word):
        lane = (word >> 37) & 7
        if lane < self.lane_count:
            self.lanes[lane].input_word((word >> 32) & 15, (word >> 36) & 1, word & 0xFFFFFFFF)

    # time

    def advance(self, cycle):
        if cycle < self.cycle:
            raise ModelError(f"time runs backwards: cycle {cycle} after {self.cycle}")
        for lane in self.lanes:
            lane.run_to(cycle)
        self.cycle = cycle

    def next_frame(self):
        self.advance(rm.FRAME_CYCLES)
        self.frame += 1
        self.cache.boundary(self.frame)
        for lane in self.lanes:
            lane.boundary(self.frame)
        self.cycle = 0


@dataclass
class Result:
    outputs: list
    reads: list
    expect: list = field(default_factory=list)
    dram: dict = field(default_factory=dict)
    fifo_peak: list = field(default_factory=list)
    late_outputs: int = 0


# replays the output stream with sout_ready held high, one fetch a cycle in round-robin order and at
# most one fetch every POP_INTERVAL cycles from a lane. Gives the highest FIFO fill of each lane and
# the words that leave their FIFO too close to the end of their frame.
def output_timing(outputs, lanes):
    pushes = {}
    for lane, words in enumerate(outputs):
        for frame, slot, _ in words:
            pushes.setdefault(frame * rm.FRAME_CYCLES + slot + OUTPUT_PUSH_DELAY, []).append((lane, frame))
    queues = [[] for _ in range(lanes)]
    peak = [0] * lanes
    ready = [0] * lanes
    late = 0
    turn = 0
    moment = min(pushes, default=0)
    last = max(pushes, default=-1)
    while moment <= last or any(queues):
        for lane, frame in pushes.get(moment, []):
            queues[lane].append(frame)
            peak[lane] = max(peak[lane], len(queues[lane]))
        for step in range(lanes):
            lane = (turn + step) % lanes
            if queues[lane] and ready[lane] <= moment:
                frame = queues[lane].pop(0)
                if moment >= (frame + 1) * rm.FRAME_CYCLES - FRAME_END_MARGIN:
                    late += 1
                ready[lane] = moment + POP_INTERVAL
                turn = lane + 1
                break
        moment += 1
    return peak, late


def run_case(case, engine=None):
    engine = engine or Engine(case.lanes)
    for address, data in case.setup:
        engine.write(address, data)

    # the bench aligns frames with sin_frame, and the start writes go early in frame -1
    events = {}
    for order, (frame, cycle, address, data) in enumerate(case.writes):
        events.setdefault(frame, []).append((cycle, 0, order, ("write", address, data)))
    for order, (frame, cycle, word) in enumerate(case.inputs):
        events.setdefault(frame, []).append((cycle, 1, order, ("input", word, None)))
    if min(events, default=0) < -1:
        raise ModelError("events before frame -1")

    engine.next_frame()
    for address, data in case.start:
        engine.write(address, data)
    for frame in range(-1, case.frames):
        if frame >= 0:
            engine.next_frame()
        for cycle, _, _, (kind, first, second) in sorted(events.get(frame, [])):
            engine.advance(cycle)
            if kind == "write":
                engine.write(first, second)
            else:
                engine.input_word(first)
    if max(events, default=0) >= case.frames:
        raise ModelError("events after the last frame")
    engine.next_frame()

    outputs = [lane.outputs for lane in engine.lanes]
    result = Result(outputs=outputs, reads=[(address, engine.read(address)) for address in case.reads],
                    dram=engine.cache.dram_words())
    for pushes in outputs:
        result.expect.extend(((frame & 0xFFFFFF) << 40) | word for frame, _, word in pushes)
    result.fifo_peak, result.late_outputs = output_timing(outputs, case.lanes)
    return result


def check_folder(folder, verbose=False):
    case = casefile.load(folder)
    started = time.perf_counter()
    result = run_case(case)
    elapsed = time.perf_counter() - started
    expect = casefile.load_expect(folder)
    reads = casefile.load_reads(folder)
    failures = []
    if case.flags & casefile.FLAG_DRAM and casefile.load_dram(folder) != result.dram:
        failures.append("DRAM contents differ from dram.hex")
    if result.expect != expect:
        for index, (model, stored) in enumerate(zip(result.expect, expect)):
            if model != stored:
                failures.append(f"output {index}: model {model:016x}, expect.hex {stored:016x}")
                break
        if len(result.expect) != len(expect):
            failures.append(f"model gives {len(result.expect)} words, expect.hex has {len(expect)}")
    for (address, model), (_, stored) in zip(result.reads, reads):
        if model != stored:
            failures.append(f"read {address:04x}: model {model:08x}, reads.hex {stored:08x}")
    if verbose:
        for word in result.expect:
            print(f"{word:016x}")
    return failures, elapsed, len(result.expect)


def main():
    parser = argparse.ArgumentParser(description="Run test cases through the reference model.")
    parser.add_argument("cases", nargs="*", help="case folders (every case under tests/cases by default)")
    parser.add_argument("--print", action="store_true", help="print the output words")
    arguments = parser.parse_args()

    folders = arguments.cases
    if not folders:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        folders = sorted(os.path.join(root, name) for name in os.listdir(root)
                         if os.path.exists(os.path.join(root, name, "meta.hex")))
    failed = 0
    for folder in folders:
        if not os.path.exists(os.path.join(folder, "meta.hex")):
            print(f"FAIL {folder}: not a case folder (no meta.hex)")
            failed += 1
            continue
        failures, elapsed, words = check_folder(folder, arguments.print)
        status = "FAIL" if failures else "PASS"
        print(f"{status} {os.path.normpath(folder)}: {words} words, {elapsed:.1f} s")
        for line in failures:
            print("  " + line)
        failed += bool(failures)
    print(f"{len(folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
