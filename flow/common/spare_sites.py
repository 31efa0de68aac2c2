#!/usr/bin/env python3
"""Cluster sites for spare cells: the fewest centres, chosen greedily, that bring every logic cell within reach.

Reads a file of lines 'cell X Y' (logic cells' centres), 'pin X Y' (pins where later cells will stand), 'site X Y'
(candidate cluster centres) and 'seed X Y' (centres that must be taken, such as the named places of a level's
plan), in microns, and writes the chosen centres, seeds first, one 'X Y' a line. Distance is Manhattan. A cell or
pin out of reach of every candidate (one that global placement left where no cluster fits, which detailed
placement will move) is counted and passed by; the final layout's reach is judged by signoff/spares_decaps.py.
Exits 1 if no cell or no candidate is given.
"""
import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points")
    parser.add_argument("--reach", type=float, required=True, help="reach in um, Manhattan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, pins, sites, seeds = [], [], [], []
    with open(args.points) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in ("cell", "pin", "site", "seed"):
                sys.exit(f"spare_sites: line {number} unread: {line.strip()}")
            point = (float(fields[1]), float(fields[2]))
            {"cell": cells, "pin": pins, "site": sites, "seed": seeds}[fields[0]].append(point)
    if not cells or not sites:
        sys.exit("spare_sites: no logic cells or no candidate sites")

    site_array = np.array(sites)

    # Cells and pins that no candidate reaches are passed by
    def reachable_of(points):
        array = np.array(points)
        reachable = np.zeros(len(array), dtype=bool)
        for start in range(0, len(site_array), 512):
            block = site_array[start:start + 512]
            distance = np.abs(block[:, None, 0] - array[None, :, 0]) + np.abs(block[:, None, 1] - array[None, :, 1])
            reachable |= (distance <= args.reach).any(axis=0)
        return array[reachable], int((~reachable).sum())


    # Cells and pins binned to 0.5 um: reach is judged on the bins' centres, which moves a cell by 0.25 um at most
    def binned(points):
        return np.unique(np.round(np.array(points) * 2) / 2, axis=0)

    cell_array, passed_cells = reachable_of(binned(cells))
    passed_pins = 0
    if pins:
        pin_array, passed_pins = reachable_of(binned(pins))
        cell_array = np.unique(np.concatenate([cell_array, pin_array]), axis=0)
    uncovered = np.ones(len(cell_array), dtype=bool)
    chosen = []

    def cover(centre):
        distance = np.abs(cell_array[:, 0] - centre[0]) + np.abs(cell_array[:, 1] - centre[1])
        return distance <= args.reach

    for seed in seeds:
        chosen.append(seed)
        uncovered &= ~cover(seed)

    # Greedy set cover, in blocks of candidates to bound memory
    while uncovered.any():
        left = cell_array[uncovered]
        best_count, best_site = 0, None
        for start in range(0, len(site_array), 512):
            block = site_array[start:start + 512]
            distance = (np.abs(block[:, None, 0] - left[None, :, 0]) + np.abs(block[:, None, 1] - left[None, :, 1]))
            counts = (distance <= args.reach).sum(axis=1)
            index = int(counts.argmax())
            if counts[index] > best_count:
                best_count, best_site = int(counts[index]), tuple(block[index])
        if best_site is None:
            stranded = left[0]
            sys.exit(f"spare_sites: {len(left)} cells out of reach, first at ({stranded[0]:.2f}, {stranded[1]:.2f})")
        chosen.append(best_site)
        uncovered &= ~cover(best_site)

    with open(args.out, "w") as handle:
        for x, y in chosen:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_sites: {len(chosen)} clusters ({len(seeds)} seeded) bring {len(cell_array)} cell and pin bins "
          f"within {args.reach} um; out of reach of every candidate, {passed_cells} cells and {passed_pins} of "
          f"{len(pins)} pins")


if __name__ == "__main__":
    main()
