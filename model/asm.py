import re

from isa import (ADD_ACC, ADD_TAP, ADD_ZERO, BANK_EXTERNAL, BANK_NONE, MUL_ACC, MUL_INPUT, MUL_TAP,
                 MUL_ZERO, Instruction, encode)


class AssemblyError(ValueError):
    pass


EXPRESSION = re.compile(r"^a([0-3])=(?:(tap|in[01]|a[0-3])\*c([0-3])|(0|tap))(?:\+(a[0-3]|tap))?$")


def _bank(text, line):
    match = re.fullmatch(r"([0-5])(?::(\d+))?|x([0-7])(?::(\d+))?", text)
    if not match:
        raise AssemblyError(f"line {line}: bad bank reference {text!r}")
    if match.group(1) is not None:
        return int(match.group(1)), int(match.group(2) or 0), None
    return BANK_EXTERNAL, int(match.group(4) or 0), int(match.group(3))


def _expression(text, fields, line):
    match = EXPRESSION.match(text)
    if not match:
        raise AssemblyError(f"line {line}: bad accumulate {text!r}")
    destination, operand, coefficient, plain, addend = match.groups()
    fields["acc_dst"] = int(destination)
    fields["acc_we"] = 1

    if plain is not None:
        if addend is not None:
            raise AssemblyError(f"line {line}: {text!r} has no product")
        fields["mul_src"] = MUL_ZERO
        fields["add_src"] = ADD_TAP if plain == "tap" else ADD_ZERO
        return
    if operand == "tap":
        fields["mul_src"] = MUL_TAP
    elif operand.startswith("in"):
        fields["mul_src"] = MUL_INPUT
        fields["in_chan"] = int(operand[2])
    else:
        fields["mul_src"] = MUL_ACC
        fields["mul_acc"] = int(operand[1])
    fields["coef_sel"] = int(coefficient)

    if addend is None:
        fields["add_src"] = ADD_ZERO
    elif addend == "tap":
        fields["add_src"] = ADD_TAP
    elif int(addend[1]) == int(destination):
        fields["add_src"] = ADD_ACC
    else:
        raise AssemblyError(f"line {line}: the addend accumulator must be the destination")


def assemble_line(text, line=0):
    fields = dict(tap_bank=BANK_NONE, node_bank=BANK_NONE, mul_src=MUL_ZERO, add_src=ADD_ZERO)
    streams = set()
    node_source = None

    for token in text.split():
        key, _, value = token.partition("=")
        if key == "tap":
            bank, offset, stream = _bank(value, line)
            fields["tap_bank"] = bank
            fields["tap_offset"] = offset
            if stream is not None:
                streams.add(stream)
        elif key == "node":
            bank, offset, stream = _bank(value, line)
            fields["node_bank"] = bank
            fields["node_offset"] = offset
            if stream is not None:
                streams.add(stream)
        elif key == "lfo":
            fields["lfo_sel"] = 1 + int(value)
        elif key == "nop" and not value:
            pass
        elif key == "interp" and not value:
            fields["interp"] = 1
        elif re.fullmatch(r"a[0-3]", key):
            _expression(token, fields, line)
        elif key == "nacc":
            node_source = int(value)
        elif key == "out":
            fields["out_en"] = 1
            fields["out_chan"] = int(value)
        elif key == "loop":
            iterations = int(value)
            if not 1 <= iterations <= 256:
                raise AssemblyError(f"line {line}: loop of {iterations} iterations")
            fields["loop_begin"] = 1
            fields["loop_count"] = iterations - 1
        elif key == "end" and not value:
            fields["loop_end"] = 1
        elif key == "stride":
            fields["stride"] = int(value)
        else:
            raise AssemblyError(f"line {line}: unknown token {token!r}")

    if len(streams) > 1:
        raise AssemblyError(f"line {line}: tap and node name different external streams")
    if streams:
        fields["ext_stream"] = streams.pop()
    if node_source is None:
        node_source = fields.get("acc_dst", 0)
    fields["node_acc"] = node_source
    if fields["tap_bank"] == fields["node_bank"] and fields["tap_bank"] < BANK_EXTERNAL:
        raise AssemblyError(f"line {line}: tap and node in bank {fields['tap_bank']}")

    try:
        return encode(**fields)
    except ValueError as error:
        raise AssemblyError(f"line {line}: {error}") from None


def assemble(text):
    words = []
    for number, raw in enumerate(text.splitlines(), 1):
        body = raw.split("#", 1)[0].strip()
        if body:
            words.append(assemble_line(body, number))
    return words


def disassemble(word):
    op = Instruction(word)
    tokens = []

    def bank(number, offset):
        if number == BANK_EXTERNAL:
            return f"x{op.ext_stream}:{offset}" if offset else f"x{op.ext_stream}"
        return f"{number}:{offset}" if offset else f"{number}"

    if op.tap_bank != BANK_NONE:
        tokens.append("tap=" + bank(op.tap_bank, op.tap_offset))
    if op.lfo_sel in (1, 2):
        tokens.append(f"lfo={op.lfo_sel - 1}")
    if op.interp:
        tokens.append("interp")
    if op.acc_we:
        operand = {MUL_TAP: "tap", MUL_INPUT: f"in{op.in_chan}", MUL_ACC: f"a{op.mul_acc}"}.get(op.mul_src)
        addend = {ADD_ACC: f"a{op.acc_dst}", ADD_TAP: "tap"}.get(op.add_src)
        if operand is None:
            text = addend or "0"
        else:
            text = f"{operand}*c{op.coef_sel}" + (f"+{addend}" if addend else "")
        tokens.append(f"a{op.acc_dst}={text}")
    if op.node_bank != BANK_NONE:
        tokens.append("node=" + bank(op.node_bank, op.node_offset))
    if op.node_bank != BANK_NONE or op.out_en:
        tokens.append(f"nacc={op.node_acc}")
    if op.out_en:
        tokens.append(f"out={op.out_chan}")
    if op.loop_begin:
        tokens.append(f"loop={op.loop_count + 1}")
    if op.loop_end:
        tokens.append("end")
    if op.stride:
        tokens.append(f"stride={op.stride}")
    return " ".join(tokens) or "nop"
