FRAME_CYCLES = 24000
CONTEXTS = 16
PROGRAM_WORDS = 512
BANKS = 6
BANK_WORDS = 2048
CODE_BITS = 39
IDENTIFICATION = 0xBEC5
GLOBAL_BLOCK = 0xF

# lane block, reg_addr[11:0]
MICROCODE = 0x000
CONTEXT_BASE = 0x400
CONTROL = 0x600
POINTER = 0x601
FLAGS = 0x602
CORRECTED = 0x603
UNCORRECTABLE = 0x604
DROPPED = 0x605
INJECT = 0x606
SLOTS = 0x607

# context fields, CONTEXT_BASE + 16 c + field
CTX_ENABLE = 0
CTX_ENTRY = 1
CTX_LENGTH = 2
CTX_BASE = 3
CTX_EXT_BASE = 4
CTX_COEF = 5
CTX_LFO = (9, 12)
LFO_PHASE = 0
LFO_RATE = 1
LFO_DEPTH = 2

# sticky flag bits
OVERRUN = 1 << 0
UCODE_DROP = 1 << 1
PTR_DROP = 1 << 2
IN_UNDERRUN = 1 << 3
OUT_OVERFLOW = 1 << 4
EXT_PHASE = 1 << 5
SEC_SINGLE = 1 << 6
SEC_DOUBLE = 1 << 7

# global block, reg_addr[11:0]
STREAM_TABLE = 0x000
GLOBAL_STATUS = 0x200
GLOBAL_ID = 0x201
FRAME_COUNTER = 0x202


def lane_address(lane, offset):
    return (lane << 12) | offset


def global_address(offset):
    return (GLOBAL_BLOCK << 12) | offset


def context_address(lane, context, field):
    return lane_address(lane, CONTEXT_BASE + 16 * context + field)


def microcode_addresses(lane, index):
    low = lane_address(lane, MICROCODE + 2 * index)
    return low, low + 1
