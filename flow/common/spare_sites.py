#!/usr/bin/env python3
"""Cluster sites for spare cells: the fewest centres, chosen greedily, that bring every logic cell within reach.

Reads a file of lines 'cell X Y' (logic cells' centres), 'site X Y' (candidate cluster centres) and 'seed X Y'
(centres that must be taken, such as the named places of a level's plan), in microns, and writes the chosen
centres, seeds first, one 'X Y' a line. Distance is Manhattan. Exits 1 if a cell is out of reach of every
candidate, or if no candidate is given.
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

    cells, sites, seeds = [], [], []
    with open(args.points) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in ("cell", "site", "seed"):
                sys.exit(f"spare_sites: line {number} unread: {line.strip()}")
            point = (float(fields[1]), float(fields[2]))
            {"cell": cells, "site": sites, "seed": seeds}[fields[0]].append(point)
    if not cells or not sites:
        sys.exit("spare_sites: no logic cells or no candidate sites")

    # Cells binned to 0.5 um: reach is judged on the bins' centres, which moves a cell by 0.25 um at most
    cell_array = np.unique(np.round(np.array(cells) * 2) / 2, axis=0)
    site_array = np.array(sites)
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
    print(f"spare_sites: {len(chosen)} clusters ({len(seeds)} seeded) bring {len(cell_array)} cell bins within "
          f"{args.reach} um")


if __name__ == "__main__":
    main()
