#!/usr/bin/env python3
# Banned cell count

import argparse
import collections
import os
import re
import sys

from derive_kit_update import catalogue_of, is_banned, lef_files, swap_for

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def instance_counts(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] += 1
    return counts


def cell_widths(platform):
    """The width of every cell of the three Vts, in sites, from the cell LEF files."""
    widths = {}
    site_width = None
    for path in lef_files(platform):
        cell = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    cell = "site"
                elif words[:1] == ["MACRO"]:
                    cell = words[1]
                elif words[:1] == ["SIZE"] and cell is not None:
                    if len(words) < 4 or words[2] != "BY":
                        sys.exit(f"count_banned: {path}: no width in '{line.strip()}'")
                    if cell == "site":
                        site_width = float(words[1])
                    else:
                        widths[cell] = float(words[1])
                    cell = None
    if not site_width:
        sys.exit("count_banned: no site width in the cell LEF files")

    # Take each width as a whole number of sites
    sites = {}
    for cell, width in widths.items():
        count = round(width / site_width)
        if abs(count * site_width - width) > 1e-6:
            sys.exit(f"count_banned: {cell} is {width} um wide, not a whole number of {site_width} um sites")
        sites[cell] = count
    return sites


def main():
    parser = argparse.ArgumentParser(description="Count the instances that the kit update bans.")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--none", action="store_true", help="fail on any banned instance, not only on those without a swap")
    arguments = parser.parse_args()
    if not arguments.platform or not os.path.isdir(arguments.platform):
        sys.exit(f"count_banned: no platform folder {arguments.platform}")
    if not os.path.isfile(arguments.netlist):
        sys.exit(f"count_banned: no netlist {arguments.netlist}")

    # Count the kit's cells in the netlist
    catalogue = catalogue_of(arguments.platform)
    counts = instance_counts(arguments.netlist)
    cells = sum(count for cell, count in counts.items() if cell in catalogue)
    if cells == 0:
        sys.exit(f"count_banned: {arguments.netlist} holds no cell of the kit")

    # Sort the banned instances by their swap and its width
    widths = cell_widths(arguments.platform)
    banned = 0
    without_swap = 0
    wider = 0
    extra_sites = 0
    for cell in sorted(counts):
        if cell not in catalogue or not is_banned(cell):
            continue
        swap = swap_for(cell, catalogue)
        banned += counts[cell]
        if swap is None:
            without_swap += counts[cell]
            print(f"count_banned: {counts[cell]:6d} {cell} -> no one-for-one swap")
            continue
        for name in (cell, swap):
            if name not in widths:
                sys.exit(f"count_banned: no width of {name} in the cell LEF files")
        extra = widths[swap] - widths[cell]
        if extra > 0:
            wider += counts[cell]
            extra_sites += extra * counts[cell]
            print(f"count_banned: {counts[cell]:6d} {cell} -> {swap}, wider by {extra} sites")
        else:
            print(f"count_banned: {counts[cell]:6d} {cell} -> {swap}, {'same width' if extra == 0 else 'narrower'}")

    print(f"count_banned: {cells} cells, {banned} banned, {without_swap} without a one-for-one swap")
    print(f"count_banned: {wider} banned instances need a wider twin, {extra_sites} sites more in all")
    if without_swap or (arguments.none and banned):
        print("count_banned: FAIL")
        sys.exit(1)
    print("count_banned: PASS")


if __name__ == "__main__":
    main()
