FIELDS = (
    ("tap_bank", 0, 3),
    ("tap_offset", 3, 11),
    ("node_bank", 14, 3),
    ("node_offset", 17, 11),
    ("lfo_sel", 28, 2),
    ("interp", 30, 1),
    ("mul_src", 31, 2),
    ("mul_acc", 33, 2),
    ("coef_sel", 35, 2),
    ("acc_dst", 37, 2),
    ("add_src", 39, 2),
    ("acc_we", 41, 1),
    ("node_acc", 42, 2),
    ("in_chan", 44, 1),
    ("out_en", 45, 1),
    ("out_chan", 46, 1),
    ("ext_stream", 47, 3),
    ("loop_begin", 50, 1),
    ("loop_end", 51, 1),
    ("loop_count", 52, 8),
    ("stride", 60, 4),
)

FIELD_NAMES = tuple(name for name, _, _ in FIELDS)

BANK_EXTERNAL = 6
BANK_NONE = 7

MUL_TAP = 0
MUL_ACC = 1
MUL_INPUT = 2
MUL_ZERO = 3

ADD_ACC = 0
ADD_TAP = 1
ADD_ZERO = 2


class Instruction:
    __slots__ = FIELD_NAMES + ("word",)

    def __init__(self, word=0):
        self.word = word & (2**64 - 1)
        for name, low, width in FIELDS:
            setattr(self, name, (self.word >> low) & ((1 << width) - 1))

    def __repr__(self):
        return f"Instruction(0x{self.word:016x})"


def encode(**fields):
    word = 0
    table = {name: (low, width) for name, low, width in FIELDS}
    for name, value in fields.items():
        if name not in table:
            raise KeyError(f"unknown instruction field {name}")
        low, width = table[name]
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word
