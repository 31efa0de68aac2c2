#!/usr/bin/env python3
"""Give a miter of two designs any common start.

Reads an ASCII AIGER miter with every latch starting at zero, and the map that Yosys wrote with it, and writes a
binary AIGER in which each latch of the gold side and its namesake on the gate side start from one shared free
value, and every other latch from a free value of its own. A new latch, zero in the first frame and one after,
selects between that value and the latch."""

import argparse
import re
import sys


class AigerError(Exception):
    pass


def read_ascii(path):
    lines = open(path).read().split("\n")
    header = lines[0].split()
    if len(header) != 6 or header[0] != "aag":
        raise AigerError(f"{path}: not an ASCII AIGER header: {lines[0]}")
    m, i, l, o, a = (int(x) for x in header[1:])
    row = 1
    inputs = [int(lines[row + k]) for k in range(i)]
    row += i
    latches = []
    for k in range(l):
        fields = [int(x) for x in lines[row + k].split()]
        if len(fields) == 3 and fields[2] != 0:
            raise AigerError(f"{path}: latch {fields[0]} does not start at zero")
        latches.append((fields[0], fields[1]))
    row += l
    outputs = [int(lines[row + k]) for k in range(o)]
    row += o
    ands = []
    for k in range(a):
        fields = [int(x) for x in lines[row + k].split()]
        if len(fields) != 3:
            raise AigerError(f"{path}: unread AND line: {lines[row + k]}")
        ands.append(tuple(fields))
    return m, inputs, latches, outputs, ands


def read_map(path, count):
    """Latch index to the (name, bit) keys that name it on the gold and on the gate side."""
    keys = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "latch":
            if len(fields) != 4:
                raise AigerError(f"{path}: unread latch line: {line.strip()}")
            index, bit, name = int(fields[1]), int(fields[2]), fields[3]
            match = re.match(r"^(gold|gate)\.(.+)$", name)
            if match:
                keys.setdefault(index, {"gold": set(), "gate": set()})[match.group(1)].add((match.group(2), bit))
    missing = [index for index in range(count) if index not in keys]
    if missing:
        raise AigerError(f"{path}: {len(missing)} latches have no gold or gate name, the first {missing[0]}")
    # Yosys merges a register of one side with an equal one of the other; that keeps the pairing only where
    # both sides name it alike
    for index, sides in keys.items():
        if sides["gold"] and sides["gate"] and sides["gold"] != sides["gate"]:
            raise AigerError(f"{path}: latch {index} stands for unlike registers of the two sides")
    return keys


def encode(number):
    out = bytearray()
    while number & ~0x7F:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("aag")
    parser.add_argument("map")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        m, inputs, latches, outputs, ands = read_ascii(args.aag)
        names = read_map(args.map, len(latches))
    except (AigerError, OSError, ValueError) as error:
        print(f"common_start: {error}")
        return 2

    # Pairs: a gold latch and the gate latch that shares one of its names and bits; a latch that both sides
    # name is a pair by itself
    keys = names
    by_key = {}
    for index in range(len(latches)):
        if keys[index]["gold"] and keys[index]["gate"]:
            continue
        side = "gold" if keys[index]["gold"] else "gate"
        for key in keys[index][side]:
            by_key.setdefault((side, key), set()).add(index)
    partner = {}
    merged = 0
    for index in range(len(latches)):
        if keys[index]["gold"] and keys[index]["gate"]:
            merged += 1
            continue
        if not keys[index]["gold"]:
            continue
        found = set()
        for key in keys[index]["gold"]:
            found |= by_key.get(("gate", key), set())
        if len(found) > 1:
            print(f"common_start: gold latch {index} shares names with {len(found)} gate latches")
            return 2
        if found:
            other = found.pop()
            if other in partner:
                print(f"common_start: gate latch {other} shares names with two gold latches")
                return 2
            partner[index] = other
            partner[other] = index
    groups = {}
    for index in range(len(latches)):
        groups[index] = min(index, partner.get(index, index))
    paired = len(partner) // 2

    # New numbering: old inputs, one input a group, old latches, the start latch, then the ANDs
    old_var = {}
    next_var = 1
    for literal in inputs:
        old_var[literal >> 1] = next_var
        next_var += 1
    group_input = {}
    for group in sorted(set(groups.values())):
        group_input[group] = next_var
        next_var += 1
    for literal, _ in latches:
        old_var[literal >> 1] = next_var
        next_var += 1
    start = next_var
    next_var += 1
    new_ands = []

    def and_gate(left, right):
        nonlocal next_var
        var = next_var
        next_var += 1
        new_ands.append((2 * var, max(left, right), min(left, right)))
        return 2 * var

    # Each latch as seen by the logic: the latch after the first frame, the free value in it
    seen = {}
    for index, (literal, _) in enumerate(latches):
        latch = 2 * old_var[literal >> 1]
        free = 2 * group_input[groups[index]]
        held = and_gate(2 * start, latch)
        chosen = and_gate(2 * start + 1, free)
        seen[literal >> 1] = and_gate(held ^ 1, chosen ^ 1) ^ 1
    for lhs, _, _ in ands:
        old_var[lhs >> 1] = next_var
        next_var += 1

    def mapped(literal):
        var, sign = literal >> 1, literal & 1
        if var == 0:
            return literal
        if var in seen:
            return seen[var] ^ sign
        if var not in old_var:
            raise AigerError(f"literal {literal} is never defined")
        return 2 * old_var[var] + sign

    try:
        latch_next = [mapped(nxt) for _, nxt in latches] + [1]
        out_lits = [mapped(literal) for literal in outputs]
        body = list(new_ands)
        for lhs, r0, r1 in ands:
            a, b = mapped(r0), mapped(r1)
            body.append((2 * old_var[lhs >> 1], max(a, b), min(a, b)))
    except AigerError as error:
        print(f"common_start: {error}")
        return 2
    for lhs, r0, r1 in body:
        if not lhs > r0 >= r1:
            print(f"common_start: AND {lhs} is not in order ({r0}, {r1})")
            return 2

    count_inputs = len(inputs) + len(group_input)
    count_latches = len(latches) + 1
    with open(args.out, "wb") as handle:
        handle.write(f"aig {next_var - 1} {count_inputs} {count_latches} {len(out_lits)} {len(body)}\n".encode())
        for literal in latch_next:
            handle.write(f"{literal}\n".encode())
        for literal in out_lits:
            handle.write(f"{literal}\n".encode())
        for lhs, r0, r1 in body:
            handle.write(encode(lhs - r0) + encode(r0 - r1))
    print(f"common_start: {len(latches)} latches, {paired} pairs start from a shared value, {merged} stand for "
          f"both sides, {len(group_input) - paired - merged} start from a value of their own; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
