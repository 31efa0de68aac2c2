#!/usr/bin/env python3
"""Summary of the one macro of a LEF abstract, and its comparison with a committed summary."""

import argparse
import hashlib
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU", "OUTPUT TRISTATE"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
HEADER_ITEMS = ("class", "foreign", "origin", "size", "symmetry")
SUMMARY_ITEMS = {"macro", *HEADER_ITEMS, "pin", "obs"}

# Items whose differences fail, any other difference is a note
FAILING_ITEMS = {"macro", "class", "origin", "size"}
FAILING_PIN_ITEMS = {"direction", "use", "port"}


class LefError(Exception):
    pass


def number(text, where):
    try:
        if Decimal(text).is_finite():
            return Decimal(text)
    except InvalidOperation:
        pass
    raise LefError(f"{where}: '{text}' is not a number")


# Values are kept as written, only trailing zeros dropped, so 67.080 and 67.08 read the same
def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def statement(tokens, where, length=None):
    """The tokens of a statement closed by ';', which may be joined to its last word."""
    if tokens[-1].endswith(";") and tokens[-1] != ";":
        tokens = tokens[:-1] + [tokens[-1][:-1], ";"]
    if tokens[-1] != ";" or ";" in tokens[:-1] or len(tokens) < 3:
        raise LefError(f"{where}: not a statement ending in ';'")
    if length and len(tokens) != length:
        raise LefError(f"{where}: {tokens[0]} takes {length - 2} values")
    return tokens[1:-1]


def rectangle(values, where):
    x1, y1, x2, y2 = (number(value, where) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def parse(path):
    name = os.path.basename(path)
    macro = None
    context = []
    with open(path, encoding="utf-8") as handle:
        text = handle.read().splitlines()
    for line_number, line in enumerate(text, 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        where = f"{name}:{line_number}"
        keyword = tokens[0]

        # Outside the macro only its start matters
        if not context:
            if keyword == "MACRO":
                if len(tokens) != 2:
                    raise LefError(f"{where}: MACRO takes one name")
                macro = {"name": tokens[1], "header": {}, "pins": {}, "obs": {}}
                context = ["macro"]
            continue

        state = context[-1]
        if state == "macro":
            item = keyword.lower() if keyword.isupper() else None
            if keyword == "PIN" and len(tokens) == 2:
                if tokens[1] in macro["pins"]:
                    raise LefError(f"{where}: PIN {tokens[1]} given twice")
                pin = {"name": tokens[1], "direction": "none", "use": "none", "ports": [], "antenna": []}
                macro["pins"][tokens[1]] = pin
                context.append("pin")
            elif keyword == "OBS" and len(tokens) == 1:
                layer = None
                context.append("obs")
            elif keyword == "END" and tokens[1:] == [macro["name"]]:
                context = ["done"]
            elif item in HEADER_ITEMS:
                if item in macro["header"]:
                    raise LefError(f"{where}: {keyword} given twice")
                values = statement(tokens, where, {"origin": 4, "size": 5}.get(item))
                if item == "size" and values[1] != "BY":
                    raise LefError(f"{where}: SIZE is written 'SIZE x BY y ;'")
                if item in ("origin", "size"):
                    values = [value if value == "BY" else show(number(value, where)) for value in values]
                macro["header"][item] = " ".join(values)
            else:
                raise LefError(f"{where}: not understood in MACRO {macro['name']}")
        elif state == "pin":
            if keyword in ("DIRECTION", "USE"):
                value = " ".join(statement(tokens, where))
                if pin[keyword.lower()] != "none":
                    raise LefError(f"{where}: {keyword} of {pin['name']} given twice")
                if value not in (DIRECTIONS if keyword == "DIRECTION" else USES):
                    raise LefError(f"{where}: {keyword} {value} not understood")
                pin[keyword.lower()] = value
            elif keyword.startswith("ANTENNA"):
                values = statement(tokens, where)
                values = [show(number(value, where)) if value[0] in "-.0123456789" else value for value in values]
                pin["antenna"].append(" ".join([keyword] + values))
            elif keyword == "PORT" and len(tokens) == 1:
                port = []
                layer = None
                pin["ports"].append(port)
                context.append("port")
            elif keyword == "END" and tokens[1:] == [pin["name"]]:
                context.pop()
            else:
                raise LefError(f"{where}: not understood in PIN {pin['name']}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = statement(tokens, where, 3)[0]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: RECT before any LAYER")
                shape = rectangle(statement(tokens, where, 6), where)
                if state == "port":
                    port.append((layer, shape))
                else:
                    macro["obs"].setdefault(layer, []).append(shape)
            elif keyword == "END" and len(tokens) == 1:
                if state == "port" and not port:
                    raise LefError(f"{where}: PORT of {pin['name']} without a rectangle")
                context.pop()
            else:
                raise LefError(f"{where}: not understood in {state.upper()}")
        else:
            # After the macro's END, another MACRO is the only statement checked
            if keyword == "MACRO":
                raise LefError(f"{where}: a second MACRO {' '.join(tokens[1:])} after {macro['name']}")

    if macro is None:
        raise LefError(f"{name}: no MACRO")
    if context != ["done"]:
        raise LefError(f"{name}: MACRO {macro['name']} is not closed by END {macro['name']}")
    return macro


def summary(macro):
    lines = [f"macro {macro['name']}"]
    for item in HEADER_ITEMS:
        # LEF takes a missing ORIGIN as 0 0
        lines.append(f"{item} {macro['header'].get(item, '0 0' if item == 'origin' else 'none')}")
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines.append(f"pin {name} direction {pin['direction']}")
        lines.append(f"pin {name} use {pin['use']}")
        for index, port in enumerate(sorted(sorted(port) for port in pin["ports"]), 1):
            for layer, shape in port:
                lines.append(f"pin {name} port {index} layer {layer} rect {' '.join(map(show, shape))}")
        lines.extend(f"pin {name} antenna {line}" for line in sorted(pin["antenna"]))

    # Overlapping obstructions count twice in the area
    for layer in sorted(macro["obs"]):
        shapes = macro["obs"][layer]
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in shapes)
        box = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes),
               max(s[3] for s in shapes))
        lines.append(f"obs {layer} rects {len(shapes)} area {show(area)} bbox {' '.join(map(show, box))}")
    return lines


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_summary(path):
    with open(path, encoding="utf-8") as handle:
        lines = [line.strip() for line in handle]
    source = next((line.lstrip("# ") for line in lines if line.startswith("#")), "no source line")
    lines = [line for line in lines if line and not line.startswith("#")]
    for words in map(str.split, lines):
        if words[0] not in SUMMARY_ITEMS or len(words) < 2 or (words[0] == "pin" and len(words) < 4):
            raise LefError(f"{path}: summary line not understood: {' '.join(words)}")
    if not any(line.startswith("macro ") for line in lines):
        raise LefError(f"{path}: no macro line")
    return source, lines


def fails(line):
    words = line.split()
    return words[0] in FAILING_ITEMS or (words[0] == "pin" and words[2] in FAILING_PIN_ITEMS)


def compare(reference, lef):
    source, old = read_summary(reference)
    new = summary(parse(lef))
    out = [f"reference {reference} ({source})", f"LEF {lef} sha256 {sha256(lef)}"]
    old_pins = {line.split()[1] for line in old if line.startswith("pin ")}
    new_pins = {line.split()[1] for line in new if line.startswith("pin ")}
    failures = [f"FAIL  pin {name} missing from the LEF" for name in sorted(old_pins - new_pins)]
    failures += [f"FAIL  pin {name} not in the reference" for name in sorted(new_pins - old_pins)]

    # Lines of pins on one side only are covered above
    notes = []
    differences = [(line, "reference") for line in (Counter(old) - Counter(new)).elements()]
    differences += [(line, "LEF") for line in (Counter(new) - Counter(old)).elements()]
    for line, side in sorted(differences):
        words = line.split()
        if words[0] == "pin" and words[1] not in old_pins & new_pins:
            continue
        if fails(line):
            failures.append(f"FAIL  only in the {side}: {line}")
        else:
            notes.append(f"note: only in the {side}: {line}")

    out += failures + notes
    verdict = f"{os.path.basename(lef)} against {os.path.basename(reference)}: {len(failures)} failing " \
              f"differences, {len(notes)} notes, {len(new_pins)} pins"
    out.append(f"FAIL  {verdict}" if failures else f"pass  {verdict}")
    return out, 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract", help="write the summary of a LEF's macro")
    extract.add_argument("lef")
    extract.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare a LEF with a committed summary")
    check.add_argument("--reference", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--report")
    args = parser.parse_args()

    try:
        if args.command == "extract":
            lines = summary(parse(args.lef))
            source = os.path.basename(args.lef)
            with open(args.out, "w") as handle:
                handle.write(f"# generated by signoff/lef_compare.py from {source} sha256 {sha256(args.lef)}\n")
                handle.write("\n".join(lines) + "\n")
            return 0
        lines, status = compare(args.reference, args.lef)
    except (OSError, UnicodeDecodeError, LefError) as error:
        lines, status = [f"error: {error}"], 2
    print("\n".join(lines), file=sys.stderr if status == 2 else sys.stdout)
    if args.command == "compare" and args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
