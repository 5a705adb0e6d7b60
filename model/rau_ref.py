#!/usr/bin/env python3
"""Transaction-level reference of the remote atomic unit's serial semantics.

Lane-ops from the LSU apply to their words one at a time in the order taken (beat order, then slot
order), and each lane gets the word's value just before its own lane-op. Request flits at a home
executor apply in arrival order, slots in slot order, and the response carries each slot's old value.
"""

import argparse
import random
import sys

MASK = 0xFFFFFFFF

# OPCODES
ADD, MIN, MAX, AND, OR, XOR, XCHG, CAS = range(8)
NAMES = {ADD: "ADD", MIN: "MIN", MAX: "MAX", AND: "AND", OR: "OR", XOR: "XOR", XCHG: "XCHG", CAS: "CAS"}
COMBINABLE = (ADD, MIN, MAX, AND, OR, XOR)

# REQUEST FLIT FIELDS
HDR_DEST = 0
HDR_SRC = 4
HDR_BATCH = 8
HDR_FLIT = 16
HDR_SLOT_VALID = 17
HDR_CAS_PAIR = 21
REQ_HEADER_BITS = 48
REQ_SLOT_BITS = 52
RSP_HEADER_BITS = 64


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def atomic_result(opcode, old, operand, operand2=0):
    """New value of a word after one lane-op. Reserved opcodes leave it unchanged."""
    old &= MASK
    operand &= MASK
    if opcode == ADD:
        return (old + operand) & MASK
    if opcode == MIN:
        return old if signed(old) < signed(operand) else operand
    if opcode == MAX:
        return old if signed(old) > signed(operand) else operand
    if opcode == AND:
        return old & operand
    if opcode == OR:
        return old | operand
    if opcode == XOR:
        return old ^ operand
    if opcode == XCHG:
        return operand
    if opcode == CAS:
        return operand2 & MASK if old == operand else old
    return old


def initial_word(sm, addr):
    """Starting contents of every scratchpad, the same hash as the testbench's."""
    x = ((sm * 0x9E3779B1) & MASK) ^ ((addr * 0x85EBCA6B) & MASK) ^ 0x5BD1E995
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK
    x ^= x >> 12
    return x


class Memory:
    """Word memories of the 16 SMs of a cluster, filled with initial_word until written."""

    def __init__(self):
        self.words = {}

    def read(self, sm, addr):
        return self.words.get((sm, addr), initial_word(sm, addr))

    def write(self, sm, addr, value):
        self.words[(sm, addr)] = value & MASK


class LaneOp:
    def __init__(self, lane, opcode, dest, addr, operand, operand2=0):
        self.lane = lane
        self.opcode = opcode
        self.dest = dest
        self.addr = addr
        self.operand = operand & MASK
        self.operand2 = operand2 & MASK


def arrival_order(beats):
    """Lane-ops of a list of beats (each a list of four slots, None where invalid) in the order taken."""
    order = []
    for beat in beats:
        for slot, op in enumerate(beat):
            if op is None:
                continue
            if op.lane % 4 != slot:
                raise ValueError("lane %d in slot %d" % (op.lane, slot))
            order.append(op)
    return order


def natural_beats(ops):
    """Beats of an instruction with lane l in slot l mod 4 of beat l / 4."""
    beats = [[None] * 4 for _ in range(max(op.lane for op in ops) // 4 + 1)]
    for op in ops:
        beats[op.lane // 4][op.lane % 4] = op
    return beats


def run_instruction(memory, beats):
    """Apply one instruction's beats and return {lane: old value}."""
    returns = {}
    for op in arrival_order(beats):
        old = memory.read(op.dest, op.addr)
        memory.write(op.dest, op.addr, atomic_result(op.opcode, old, op.operand, op.operand2))
        returns[op.lane] = old
    return returns


def merged_returns(ops, old):
    """Returns of lane-ops that merged into one window entry, from the allocator's operand and each
    contributor's exclusive prefix. This must equal the serial execution of the same lane-ops."""
    opcode = ops[0].opcode
    if opcode not in COMBINABLE or any(op.opcode != opcode for op in ops):
        raise ValueError("only equal combinable opcodes merge")
    returns = [old]
    prefix = ops[0].operand
    for op in ops[1:]:
        returns.append(atomic_result(opcode, old, prefix))
        prefix = atomic_result(opcode, prefix, op.operand)
    return returns, atomic_result(opcode, old, prefix)


# FLITS
def request_flit(dest, source, batch, index, slots, cas_pair=0):
    """slots: four (opcode, addr, operand) tuples or None. cas_pair bit j marks slots 2j and 2j+1."""
    flit = dest << HDR_DEST | source << HDR_SRC | batch << HDR_BATCH | index << HDR_FLIT
    flit |= cas_pair << HDR_CAS_PAIR
    for i, slot in enumerate(slots):
        if slot is None:
            continue
        opcode, addr, operand = slot
        flit |= 1 << (HDR_SLOT_VALID + i)
        flit |= (opcode | addr << 4 | (operand & MASK) << 20) << (REQ_HEADER_BITS + REQ_SLOT_BITS * i)
    return flit


def flit_slot(flit, i):
    slot = flit >> (REQ_HEADER_BITS + REQ_SLOT_BITS * i) & ((1 << REQ_SLOT_BITS) - 1)
    return slot & 0xF, slot >> 4 & 0xFFFF, slot >> 20 & MASK


def execute_flit(memory, home, flit):
    """Apply a request flit at SM home and return its 192-bit response flit."""
    valid = flit >> HDR_SLOT_VALID & 0xF
    cas_pair = flit >> HDR_CAS_PAIR & 0x3
    response = (flit >> HDR_SRC & 0xF) << HDR_DEST | home << HDR_SRC
    response |= (flit >> HDR_BATCH & 0xFF) << HDR_BATCH | (flit >> HDR_FLIT & 1) << HDR_FLIT
    response |= valid << HDR_SLOT_VALID | cas_pair << HDR_CAS_PAIR
    for i in range(4):
        if not valid >> i & 1 or (i % 2 == 1 and cas_pair >> (i // 2) & 1):
            continue
        opcode, addr, operand = flit_slot(flit, i)
        operand2 = flit_slot(flit, i + 1)[2] if i % 2 == 0 and cas_pair >> (i // 2) & 1 else 0
        old = memory.read(home, addr)
        memory.write(home, addr, atomic_result(opcode, old, operand, operand2))
        response |= old << (RSP_HEADER_BITS + 32 * i)
    return response


def response_slots(response):
    return [response >> (RSP_HEADER_BITS + 32 * i) & MASK for i in range(4)]


# SELF-TEST
def check(name, got, expected, failures):
    if got != expected:
        failures.append("%s: got %s, expected %s" % (name, got, expected))


def self_test():
    failures = []

    # Opcodes on one word, values worked by hand
    cases = [
        (ADD, 10, [(5, 0), (7, 0), (-2, 0)], [10, 15, 22], 20),
        (MIN, 5, [(-3, 0), (4, 0), (-10, 0)], [5, MASK - 2, MASK - 2], MASK - 9),
        (MAX, MASK, [(-3, 0), (2, 0), (1, 0)], [MASK, MASK, 2], 2),
        (AND, 0xF0F0, [(0xFF00, 0), (0x0F00, 0)], [0xF0F0, 0xF000], 0),
        (OR, 0x1, [(0x2, 0), (0x4, 0)], [0x1, 0x3], 0x7),
        (XOR, 0xFF, [(0x0F, 0), (0xFF, 0)], [0xFF, 0xF0], 0x0F),
        (XCHG, 1, [(2, 0), (3, 0)], [1, 2], 3),
        (CAS, 7, [(7, 9), (7, 1), (9, 4)], [7, 9, 9], 4),
        (12, 4, [(99, 0), (5, 0)], [4, 4], 4),
    ]
    for opcode, start, operands, olds, final in cases:
        memory = Memory()
        memory.write(3, 100, start)
        lanes = [LaneOp(4 * n, opcode, 3, 100, a, b) for n, (a, b) in enumerate(operands)]
        returns = run_instruction(memory, [[op, None, None, None] for op in lanes])
        name = NAMES.get(opcode, "reserved %d" % opcode)
        check(name + " returns", [returns[op.lane] for op in lanes], olds, failures)
        check(name + " final word", memory.read(3, 100), final, failures)

    # Arrival order is beat order, then slot order
    memory = Memory()
    memory.write(1, 7, 0)
    beats = [[None, None, None, LaneOp(3, XCHG, 1, 7, 30)], [LaneOp(4, XCHG, 1, 7, 40), None, None, None]]
    returns = run_instruction(memory, beats)
    check("arrival order", (returns[3], returns[4], memory.read(1, 7)), (0, 30, 40), failures)

    # A CAS pair and an ADD on one word within one flit, executed in slot order
    memory = Memory()
    memory.write(2, 5, 11)
    flit = request_flit(2, 9, 17, 1, [(CAS, 5, 11), (CAS, 5, 50), (ADD, 5, 3), None], cas_pair=1)
    response = execute_flit(memory, 2, flit)
    check("flit old values", response_slots(response), [11, 0, 50, 0], failures)
    check("flit final word", memory.read(2, 5), 53, failures)
    check("response header", response & ((1 << RSP_HEADER_BITS) - 1),
          9 | 2 << 4 | 17 << 8 | 1 << 16 | 0b0111 << 17 | 1 << 21, failures)

    # Merged lane-ops return the same as serial execution, for every combinable opcode
    generator = random.Random(1)
    for opcode in COMBINABLE:
        for _ in range(200):
            old = generator.getrandbits(32)
            ops = [LaneOp(n, opcode, 0, 0, generator.getrandbits(32)) for n in range(generator.randint(1, 32))]
            returns, final = merged_returns(ops, old)
            memory = Memory()
            memory.write(0, 0, old)
            serial = run_instruction(memory, natural_beats(ops))
            check("merge of %s" % NAMES[opcode], (returns, final), ([serial[op.lane] for op in ops], memory.read(0, 0)),
                  failures)

    for failure in failures:
        print("FAIL", failure)
    print("self-test %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="check the model against worked cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
