#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS layouts of the same top cell."""

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout",
                           "asap7.lyt")


class CompareError(Exception):
    pass


def layer_names(path):
    """GDS layer and datatype to name, from the LEF/DEF layer map of a KLayout technology file."""
    if not os.path.isfile(path):
        raise CompareError(f"layer map not found: {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"{path}: {error}")
    names = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"{path} holds no layer map entry")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"GDS not found: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} could not be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), "
                           "not one")
    return layout, tops[0]


def shapes_of(layout, top, key, store):
    """Polygons as a deep region and texts as a flat multiset of string and place, empty if the layer is absent."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), Counter()
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = Counter()
    # Walk the hierarchy for texts only where a cell holds one: a via layer has millions of polygons and no text
    if any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell()):
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        texts.update((text.string, text.x, text.y) for text in db.Texts(shapes).each())
    return region, texts


def numbers(key):
    return f"{key[0]}/{key[1]}"


def compare(args, report):
    names = layer_names(args.layer_map)

    def name_of(key):
        return names.get(key, numbers(key))

    known = set(names.values()) | {numbers(key) for key in names}
    expected = set()
    for item in args.expect_only or []:
        for name in filter(None, item.split(",")):
            if name not in known and not re.fullmatch(r"\d+/\d+", name):
                raise CompareError(f"--expect-only names {name}, which is neither in the layer map nor LAYER/DATATYPE")
            expected.add(name)

    first, first_top = read_gds(args.first)
    second, second_top = read_gds(args.second)
    if first_top.name != second_top.name:
        raise CompareError(f"top cells differ: {first_top.name} in {args.first}, {second_top.name} in {args.second}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CompareError(f"database units differ: {first.dbu} um against {second.dbu} um")

    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    report.append(f"Mask layers of {args.second} (B) against {args.first} (A)")
    report.append(f"Top cell {first_top.name} in both, database unit {first.dbu} um, {len(keys)} layers, "
                  f"names from {args.layer_map}")
    report.append("Polygons are merged and XORed hierarchically; texts are compared flat by string and place.")
    if args.expect_only:
        report.append(f"Expected to differ: {' '.join(sorted(expected, key=sort_key))}")
    report.append("")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    extents = []
    differing = []
    for key in keys:
        first_region, first_texts = shapes_of(first, first_top, key, store)
        second_region, second_texts = shapes_of(second, second_top, key, store)
        difference = first_region ^ second_region
        texts_off = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        area = difference.area() * first.dbu ** 2
        differs = not difference.is_empty() or texts_off > 0
        rows.append((key, name_of(key), first_region.count() + sum(first_texts.values()),
                     second_region.count() + sum(second_texts.values()), area, texts_off, differs))
        if differs:
            differing.append(key)
            box = difference.bbox()
            if not difference.is_empty():
                extents.append(f"{numbers(key):<9} {name_of(key):<10} {difference.count():>9} polygons from "
                               f"({box.left * first.dbu:.3f}, {box.bottom * first.dbu:.3f}) to "
                               f"({box.right * first.dbu:.3f}, {box.top * first.dbu:.3f})")

    report.append(f"{'layer':<9} {'name':<10} {'shapes A':>11} {'shapes B':>11} {'XOR um2':>12} {'texts off':>9}  "
                  "result")
    for key, name, first_count, second_count, area, texts_off, differs in rows:
        report.append(f"{numbers(key):<9} {name:<10} {first_count:>11} {second_count:>11} "
                      f"{area:>12.6f} {texts_off:>9}  {'differs' if differs else 'same'}")
    report.append("")
    if extents:
        report.append("XOR extent of each differing layer (um)")
        report.extend(extents)
        report.append("")

    listing = ", ".join(name_of(key) for key in differing)
    summary = f"{len(differing)} of {len(keys)} layers differ" + (f" ({listing})" if differing else "")
    if not args.expect_only:
        return 0, f"MASK LAYERS COMPARED: {summary}"
    outside = [name_of(key) for key in differing if name_of(key) not in expected and numbers(key) not in expected]
    if outside:
        return 1, f"MASK LAYERS FAIL: {summary}, and {', '.join(outside)} not among the expected"
    return 0, f"MASK LAYERS PASS: {summary}" + (", each expected" if differing else "")


def sort_key(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)(.*)", name)
    return (match.group(1), int(match.group(2)), match.group(3)) if match else (name, 0, "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the reference GDS (A), such as the last release's")
    parser.add_argument("second", help="the GDS compared with it (B)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-only", nargs="+", metavar="LAYER",
                        help="layer names (or LAYER/DATATYPE) that may differ; any other differing layer fails")
    parser.add_argument("--layer-map", default=DEFAULT_MAP, help="KLayout technology file with the layer names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    report = []
    try:
        status, verdict = compare(args, report)
    except CompareError as error:
        status, verdict = 2, f"MASK LAYERS ERROR: {error}"
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    report.append(f"{time.time() - start:.1f} s, peak memory {peak:.0f} MB, {args.threads} threads")
    report.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"{verdict} (report {args.report})")
    return status


if __name__ == "__main__":
    sys.exit(main())
