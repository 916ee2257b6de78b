import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import regmap as rm
from asm import AssemblyError, assemble, disassemble
from builder import CaseBuilder
from isa import Instruction, encode
from lane import ModelError, lfo_offset, sat32
from rvb_model import Engine, run_case

ONE = (1 << 23) - 1
HALF = 1 << 22


def run(builder):
    engine = Engine(builder.case.lanes)
    result = run_case(builder.build(), engine)
    return engine, result


def samples(result, lane=0):
    return [(frame, slot, _signed(word & 0xFFFFFFFF)) for frame, slot, word in result.outputs[lane]]


def _signed(value):
    return value - (1 << 32) if value >> 31 else value


def single_lane(program, length, frames=2, lanes=4, **context):
    builder = CaseBuilder("unit", lanes=lanes, frames=frames)
    builder.program(0, 0, program)
    builder.context(0, 0, 0, length, **context)
    builder.start([0])
    builder.stop_at_end([0])
    return builder


# instruction format

def test_field_positions():
    assert encode(tap_bank=5, tap_offset=0x7FF) == 0x3FFD
    assert encode(node_bank=7, node_offset=1) == (7 << 14) | (1 << 17)
    assert encode(node_acc=3, out_en=1, out_chan=1) == (3 << 42) | (3 << 45)
    assert encode(loop_count=255, stride=15) == (0xFF << 52) | (0xF << 60)
    assert Instruction(1 << 41).acc_we == 1
    with pytest.raises(ValueError):
        encode(tap_offset=2048)


def test_assembler():
    word, = assemble("tap=2:100 lfo=1 a3=a1*c2+a3 node=x5 out=1 loop=10 end stride=7")
    op = Instruction(word)
    assert (op.tap_bank, op.tap_offset, op.lfo_sel) == (2, 100, 2)
    assert (op.mul_src, op.mul_acc, op.coef_sel, op.acc_dst, op.add_src, op.acc_we) == (1, 1, 2, 3, 0, 1)
    assert (op.node_bank, op.ext_stream, op.node_acc) == (6, 5, 3)
    assert (op.out_en, op.out_chan, op.loop_begin, op.loop_end, op.loop_count, op.stride) == (1, 1, 1, 1, 9, 7)
    assert assemble(disassemble(word)) == [word]
    with pytest.raises(AssemblyError):
        assemble("tap=1:0 node=1:5")
    with pytest.raises(AssemblyError):
        assemble("a0=tap*c0+a1")


# arithmetic

def test_sat32():
    assert sat32(5 << 23) == 5
    assert sat32(-1) == -1
    assert sat32((1 << 23) - 1) == 0
    assert sat32(1 << 54) == (1 << 31) - 1
    assert sat32(-(1 << 55)) == -(1 << 31)


def test_lfo_offset():
    # phase 0x4000 gives a triangle of 16384, and 16384 * 100 * 2 = 50 * 65536
    assert lfo_offset(0x4000, 100) == (50, 0)
    # phase 0xC000 gives ~0x4000 = 16383, and 16383 * 200 = 3276600 = 49 * 65536 + 65336
    assert lfo_offset(0xC000, 100) == (49, 65336)
    assert lfo_offset(0x7FFF, 2047) == (2046, 61442)
    assert lfo_offset(0x8000, 2047) == (2046, 61442)
    assert lfo_offset(0xFFFF, 2047) == (0, 0)


def test_product_accumulate_and_node_value():
    builder = single_lane("a0=in0*c0 out=0\na0=in1*c1+a0 out=1\na1=tap*c0 nacc=0 out=0", 3,
                          coef=(HALF, (-3) & 0xFFFFFF))
    builder.input(-1, 5000, 0, 0, 0, 1001)
    builder.input(-1, 5000, 0, 0, 1, -7)
    _, result = run(builder)
    # 1001 * 0.5 floors to 500, then adds -7 * -3 / 2^23 in product units
    expected_acc = 1001 * HALF + (-7) * (-3)
    assert samples(result)[:3] == [(0, 0, 500), (0, 1, expected_acc >> 23), (0, 2, expected_acc >> 23)]
    words = [word for _, _, word in result.outputs[0][:2]]
    assert words[0] >> 32 == 0 and words[1] >> 32 == 0x10


def test_accumulator_saturates():
    builder = single_lane("a0=in0*c0+a0\na0=in0*c0+a0\na0=in0*c0+a0 out=0", 3, frames=1, coef=(ONE,))
    builder.input(-1, 5000, 0, 0, 0, (1 << 31) - 1)
    engine, result = run(builder)
    assert engine.lanes[0].acc[0] == (1 << 55) - 1
    assert samples(result) == [(0, 2, (1 << 31) - 1)]


# schedule

def test_context_alignment_and_idle_slots():
    builder = CaseBuilder("unit", lanes=4, frames=1)
    builder.program(0, 0, "out=0\n" * 8)
    builder.context(0, 0, 0, 7)
    builder.context(0, 1, 0, 5)
    builder.context(0, 2, 0, 4, enable=0)
    builder.context(0, 3, 0, 3)
    builder.start([0])
    builder.stop_at_end([0])
    builder.read(rm.lane_address(0, rm.SLOTS))
    _, result = run(builder)
    # 2P = 10 at four lanes
    assert [slot for _, slot, _ in result.outputs[0]] == list(range(7)) + list(range(10, 15)) + [20, 21, 22]
    assert [(word >> 32) & 15 for _, _, word in result.outputs[0]] == [0] * 7 + [1] * 5 + [3] * 3
    assert result.reads == [(rm.lane_address(0, rm.SLOTS), 15)]


def test_alignment_at_two_lanes():
    builder = CaseBuilder("unit", lanes=2, frames=1)
    builder.program(0, 0, "out=0\n" * 8)
    builder.context(0, 0, 0, 7)
    builder.context(0, 1, 0, 5)
    builder.context(0, 5, 0, 1)
    builder.start([0])
    builder.stop_at_end([0])
    _, result = run(builder)
    assert [slot for _, slot, _ in result.outputs[0]] == list(range(7)) + list(range(12, 17)) + [18]


def test_overrun_cuts_the_frame():
    builder = single_lane("tap=1:0 loop=250\n" + "tap=1:0\n" * 98 + "tap=1:0 end", 30000, frames=2)
    builder.program(0, 100, "out=0")
    builder.context(0, 1, 100, 1)
    builder.read(rm.lane_address(0, rm.FLAGS))
    builder.read(rm.lane_address(0, rm.SLOTS))
    _, result = run(builder)
    assert result.reads == [(rm.lane_address(0, rm.FLAGS), rm.OVERRUN), (rm.lane_address(0, rm.SLOTS), 24000)]
    assert result.outputs[0] == []


def test_loop_index_and_stride():
    program = """
    a0=in0*c0
    node=1:100 nacc=0 loop=4 stride=3
    node=2:7 nacc=0 end stride=5
    node=3:50 nacc=0
    """
    builder = single_lane(program, 10, frames=1, base=1000, coef=(ONE,))
    builder.pointer(0, 2040)
    builder.input(-1, 5000, 0, 0, 0, 77)
    engine, _ = run(builder)
    lane = engine.lanes[0]
    start = (2040 + 1000) % 2048
    assert [lane.memory(1)[(start + 100 + 3 * i) % 2048] for i in range(4)] == [76] * 4
    assert [lane.memory(2)[(start + 7 + 5 * i) % 2048] for i in range(4)] == [76] * 4
    # the index is 0 again after the loop
    assert lane.memory(3)[(start + 50) % 2048] == 76
    assert sum(1 for value in lane.memory(1) if value) == 4


def test_single_instruction_loop():
    builder = single_lane("out=0 loop=5 end\nout=1", 6, frames=1)
    _, result = run(builder)
    assert [(word >> 36) & 1 for _, _, word in result.outputs[0]] == [0] * 5 + [1]


# accumulator and write buffer visibility

def test_operand_visibility():
    program = """
    a0=in0*c0
    a1=a0*c0
    a2=a0*c0
    a3=a0*c0
    a0=in1*c0+a0 out=0
    """
    builder = single_lane(program, 5, frames=1, coef=(ONE,))
    builder.input(-1, 5000, 0, 0, 0, 1 << 20)
    builder.input(-1, 5000, 0, 0, 1, 5)
    engine, result = run(builder)
    acc = engine.lanes[0].acc
    first = (1 << 20) * ONE
    assert acc[1] == 0 and acc[2] == 0
    assert acc[3] == sat32(first) * ONE
    # as an addend the new value is seen in the next slot
    assert acc[0] == first + 5 * ONE
    assert samples(result) == [(0, 4, sat32(first + 5 * ONE))]


def test_node_visibility_through_write_buffer():
    program = "a0=in0*c0 node=0:100\n" + "tap=1:0\n" * 9 + "tap=0:100 a1=tap\ntap=0:100 a2=tap\n"
    builder = single_lane(program, 12, frames=1, coef=(ONE,))
    builder.input(-1, 5000, 0, 0, 0, 4000)
    engine, _ = run(builder)
    acc = engine.lanes[0].acc
    # slot 10 sees the value before slot 0's write, slot 11 sees 3999
    assert acc[1] == 0
    assert acc[2] == 3999 << 23


def test_delay_through_pointer():
    program = "a0=in0*c0 node=2:40\ntap=2:41 a1=tap nacc=1 out=0"
    builder = single_lane(program, 2, frames=3, coef=(ONE,))
    for frame in (-1, 0, 1):
        builder.input(frame, 3000, 0, 0, 0, 1000 * (frame + 2))
    builder.read(rm.lane_address(0, rm.POINTER))
    _, result = run(builder)
    # the tap at offset 41 reads the node of offset 40 one frame later
    assert [value for _, _, value in samples(result)] == [0, 999, 1999]
    assert result.reads == [(rm.lane_address(0, rm.POINTER), 2045)]


def test_interpolated_pair():
    program = """
    a0=in0*c0 node=3:20
    a1=in1*c0 node=3:21 nacc=1
    tap=3:21 lfo=0
    tap=3 interp a2=tap nacc=2 out=0
    """
    # phase 0x4000 and depth 1 give L = 0 and f = 0x8000
    builder = single_lane(program, 4, frames=2, coef=(ONE,), lfo=((0x4000, 0, 1),))
    builder.input(-1, 5000, 0, 0, 0, 1001)
    builder.input(-1, 5000, 0, 0, 1, -3000)
    builder.input(0, 5000, 0, 0, 0, 0)
    builder.input(0, 5000, 0, 0, 1, 0)
    _, result = run(builder)
    # frame 1 reads a = 1000 and b = -3000: 1000 + (-4000 * 0x8000 >> 16) = -1000
    assert samples(result)[1] == (1, 3, -1000)


def test_interpolation_rounds_down():
    program = """
    a0=in0*c0 node=3:20
    a1=in1*c0 node=3:21 nacc=1
    tap=3:21 lfo=1
    tap=3 interp a2=tap nacc=2 out=0
    """
    # phase 0x0001 and depth 3 give an offset of 6, so f = 6
    builder = single_lane(program, 4, frames=2, coef=(ONE,), lfo=((0, 0, 0), (1, 0, 3)))
    builder.input(-1, 5000, 0, 0, 0, 10)
    builder.input(-1, 5000, 0, 0, 1, -40000)
    _, result = run(builder)
    # (-40000 - 9) * 6 = -240054, and -240054 >> 16 = -4
    assert samples(result)[1] == (1, 3, 9 - 4)


def test_lfo_moves_at_each_boundary():
    program = "a0=in0*c0 node=4:0\ntap=4:10 lfo=0 a1=tap nacc=1 out=0"
    # depth 1024 and rate 0x0800 step the triangle by 2048, so L grows by 64 a frame
    builder = single_lane(program, 2, frames=3, coef=(ONE,), lfo=((0, 0x0800, 1024),))
    builder.read(rm.context_address(0, 0, rm.CTX_LFO[0]))
    engine, _ = run(builder)
    assert [lfo_offset(0x0800 * frame, 1024)[0] for frame in range(3)] == [0, 64, 128]
    assert engine.read(rm.context_address(0, 0, rm.CTX_LFO[0])) == 0x1800


def test_phase_write_wins_at_next_boundary():
    builder = single_lane("tap=4:0 lfo=0", 1, frames=3, lfo=((0x100, 0x10, 5),))
    address = rm.context_address(0, 0, rm.CTX_LFO[0])
    builder.write_at(1, 500, address, 0x2222)
    engine = Engine(4)
    case = builder.build()
    run_case(case, engine)
    # frames 0 and 1 run at 0x100 and 0x110; the write replaces the advance at the start of frame 2
    # and the boundary after frame 2 advances it once more
    assert engine.read(address) == 0x2232


# SEC-DED

def _inject(first, second, flip_first, flip_second):
    return first | (second << 6) | (flip_first << 12) | (flip_second << 13) | (1 << 14)


@pytest.mark.parametrize("inject, value, corrected, double", [
    (_inject(3, 0, 1, 0), 500, 1, 0),
    (_inject(38, 0, 1, 0), 500, 1, 0),
    (_inject(3, 35, 1, 1), 0, 0, 1),
    (_inject(7, 7, 1, 1), 500, 0, 0),
])
def test_error_injection(inject, value, corrected, double):
    program = "a0=in0*c0 node=0:9\na1=in0*c0 node=1:9 nacc=1\n" + "tap=2:0\n" * 10 + "tap=0:9 a2=tap\ntap=0:9 a3=tap\n"
    builder = single_lane(program, 14, frames=1, coef=(ONE,))
    builder.setup(rm.lane_address(0, rm.INJECT), inject)
    builder.input(-1, 5000, 0, 0, 0, 501)
    builder.read_status([0])
    builder.read(rm.lane_address(0, rm.INJECT))
    engine, result = run(builder)
    reads = dict(result.reads)
    assert engine.lanes[0].acc[2] == engine.lanes[0].acc[3] == value << 23
    assert reads[rm.lane_address(0, rm.CORRECTED)] == 2 * corrected
    assert reads[rm.lane_address(0, rm.UNCORRECTABLE)] == 2 * double
    assert reads[rm.lane_address(0, rm.FLAGS)] == (rm.SEC_SINGLE if corrected else 0) | (
        rm.SEC_DOUBLE if double else 0)
    assert reads[rm.lane_address(0, rm.INJECT)] == inject & ~(1 << 14)
    # only the first local node write is hit
    assert engine.lanes[0].errors[1][9] == 0


# input registers

def test_input_registers():
    builder = single_lane("a0=in0*c0 out=0\na1=in1*c0 nacc=1 out=1", 2, frames=3, coef=(ONE,))
    builder.input(-1, 4000, 0, 0, 0, 11)
    builder.input(-1, 4100, 0, 0, 0, 12)
    builder.input(0, 4000, 0, 0, 1, 21)
    builder.input(0, 4000, 0, 0, 0, 13)
    builder.input(0, 4000, 1, 0, 0, 99)
    builder.read_status([0, 1])
    _, result = run(builder)
    values = [value for _, _, value in samples(result)]
    # frame 0: channel 1 underruns; frame 1: both present; frame 2: both underrun
    assert values == [10, 0, 12, 20, 0, 0]
    reads = dict(result.reads)
    assert reads[rm.lane_address(0, rm.FLAGS)] == rm.IN_UNDERRUN
    assert reads[rm.lane_address(0, rm.DROPPED)] == 1
    assert reads[rm.lane_address(1, rm.DROPPED)] == 1


# register port while running

def test_writes_dropped_while_running():
    builder = single_lane("out=0\nout=0", 2, frames=2)
    builder.pointer(0, 300)
    builder.write_at(0, 1000, rm.lane_address(0, rm.MICROCODE + 1), 0xFFFFFFFF)
    builder.write_at(0, 1100, rm.lane_address(0, rm.POINTER), 7)
    builder.write_at(0, 1200, rm.lane_address(0, rm.MICROCODE), 0)
    engine, _ = run(builder)
    assert engine.read(rm.lane_address(0, rm.FLAGS)) == rm.UCODE_DROP | rm.PTR_DROP
    assert engine.read(rm.lane_address(0, rm.POINTER)) == 298
    assert engine.lanes[0].words[0] == assemble("out=0")[0]
    assert engine.read(rm.lane_address(0, rm.MICROCODE)) == assemble("out=0")[0] & 0xFFFFFFFF


def test_global_registers():
    engine = Engine(3)
    assert engine.read(rm.global_address(rm.GLOBAL_ID)) == 0xBEC50003
    assert engine.read(rm.lane_address(3, rm.CONTROL)) == 0


def test_bank_rule_violation_is_reported():
    word = encode(tap_bank=2, node_bank=2, mul_src=3)
    builder = single_lane([word], 1, frames=1)
    with pytest.raises(ModelError):
        run(builder)


# generated cases

def _clamp(value):
    return max(-(1 << 55), min((1 << 55) - 1, value))


def _coefficient(value):
    return value - (1 << 24) if value >> 23 else value


def test_allpass_chain_matches_recurrence():
    import gen_cases

    builder = gen_cases.case_allpass(4)
    case = builder.build()
    result = run_case(case)
    stages = gen_cases.ALLPASS["stages"]
    delays = (gen_cases.ALLPASS["delay_left"], gen_cases.ALLPASS["delay_right"])
    for lane in range(4):
        gain = _coefficient(gen_cases.coef(gen_cases.ALLPASS_GAINS[lane]))
        negative = _coefficient(gen_cases.coef(-gen_cases.ALLPASS_GAINS[lane]))
        input_gain = _coefficient(gen_cases.coef(0.9))
        inputs = {}
        for frame, _, word in case.inputs:
            if (word >> 37) & 7 == lane:
                inputs[(frame, (word >> 36) & 1)] = _signed(word & 0xFFFFFFFF)

        # v[chain][stage][frame] is the node value of that stage
        history = [[{} for _ in range(stages)] for _ in range(2)]
        expected = []
        for frame in range(case.frames):
            outputs = [[], []]
            for chain in (0, 1):
                acc = inputs.get((frame - 1, chain), 0) * input_gain
                for stage in range(stages):
                    old = history[chain][stage].get(frame - delays[chain], 0)
                    node = sat32(_clamp(acc + gain * old))
                    acc = _clamp((old << 23) + negative * node)
                    history[chain][stage][frame] = node
                    outputs[chain].append(sat32(acc))
            for pair in range(stages // 2):
                for stage in (2 * pair, 2 * pair + 1):
                    expected += [(frame, outputs[0][stage]), (frame, outputs[1][stage])]
        assert [(frame, value) for frame, _, value in samples(result, lane)] == expected


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
CASE_FOLDERS = sorted(name for name in os.listdir(CASES) if os.path.exists(os.path.join(CASES, name, "meta.hex"))) \
    if os.path.isdir(CASES) else []


@pytest.mark.parametrize("name", CASE_FOLDERS)
def test_stored_case_matches_model(name):
    from rvb_model import check_folder

    failures, _, _ = check_folder(os.path.join(CASES, name))
    assert failures == []


# external streams

def test_crossbar_phase_and_miss():
    from streams import LineCache

    cache = LineCache(4)
    # lane 1 at P = 5: slots 0 and 1 reach bank 1, 2 and 3 bank 0, 4 and 5 no bank, 6 and 7 bank 3
    assert [cache.served_bank(1, slot) for slot in range(10)] == [1, 1, 0, 0, None, None, 3, 3, 2, 2]
    assert [cache.served_bank(0, 2 * step) for step in range(5)] == [0, None, 3, 2, 1]


def test_external_line_reads_its_own_samples():
    builder = CaseBuilder("unit", lanes=4, frames=40)
    # slot 2 of lane 1 reaches bank 0, slot 4 no bank, slot 6 bank 3
    builder.program(1, 0, """
    a0=in0*c0 node=x0
    nop
    tap=x0 lfo=0
    tap=x0 interp a1=tap nacc=1 out=0
    tap=x0 a2=tap nacc=2 out=1
    nop
    tap=x0 a3=tap nacc=3 out=1
    """)
    builder.context(1, 0, 0, 7, coef=(ONE,), lfo=((0x4000, 0, 1),))
    builder.stream(1, 0, 0, 32)
    builder.start([1])
    builder.stop_at_end([1])
    for frame in range(-1, 39):
        builder.input(frame, 5000, 1, 0, 0, 1000 * (frame + 2))
    builder.read(rm.lane_address(1, rm.FLAGS))
    engine, result = run(builder)
    values = [value for _, _, value in samples(result, 1)]
    # frame f writes sample f (1000 f + 999); a tap of frame f reads sample f - 32, zero before 0
    written = [1000 * (frame + 1) - 1 for frame in range(40)]
    pairs = values[0::3]
    for frame in range(40):
        newer = written[frame - 32] if frame >= 32 else 0
        older = written[frame - 33] if frame >= 33 else 0
        assert pairs[frame] == newer + (((older - newer) * 0x8000) >> 16)
    assert values[1::3] == [0] * 40
    assert values[2::3] == [0] * 40
    assert result.reads == [(rm.lane_address(1, rm.FLAGS), rm.EXT_PHASE)]

    # lane 1 puts frame f at ring position f + 1, so block 0 holds a zero and frames 0 to 14
    dram = engine.cache.dram_words()
    base = 8 * 32 * 16
    assert dram[base] == 0
    assert [dram[base + 4 * (frame + 1)] for frame in range(15)] == written[:15]
    assert [dram[base + 64 + 4 * position] for position in range(16)] == written[15:31]
    assert len(dram) == 32


def test_reconfigure_restarts_the_extent():
    from streams import STREAM_CONTROL, STREAM_DELAY

    engine = Engine(4)
    address = rm.global_address(rm.STREAM_TABLE + 8 * 9)
    engine.write(address + STREAM_DELAY, 40)
    engine.write(address + STREAM_CONTROL, 1)
    assert engine.read(address + STREAM_CONTROL) == 0x101
    assert engine.read(address + STREAM_DELAY) == 40
    assert engine.read(rm.global_address(0x1C0)) == 0x3


def test_external_node_writes_keep_apart():
    builder = single_lane("node=x0\nnop\nnode=x1", 3, frames=1)
    with pytest.raises(ModelError):
        run(builder)


def test_stream_write_before_the_node_mark_is_refused():
    from gen_cases import NODE_MARK_CYCLE, check_case
    from streams import ENABLE, STREAM_CONTROL

    address = rm.global_address(rm.STREAM_TABLE + STREAM_CONTROL)
    for cycle, refused in ((NODE_MARK_CYCLE, True), (NODE_MARK_CYCLE + 1, False)):
        builder = single_lane("nop", 1, frames=2)
        builder.write_at(0, cycle, address, ENABLE)
        case = builder.build()
        problems = check_case(case, run_case(case))
        assert any("node mark" in problem for problem in problems) == refused
