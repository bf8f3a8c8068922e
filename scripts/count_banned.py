#!/usr/bin/env python3
# Banned cell count

import argparse
import collections
import os
import re
import sys

from derive_kit_update import catalogue_of, is_banned, swap_for

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def instance_counts(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] += 1
    return counts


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

    # Sort the banned instances by their swap
    banned = 0
    without_swap = 0
    for cell in sorted(counts):
        if cell not in catalogue or not is_banned(cell):
            continue
        swap = swap_for(cell, catalogue)
        banned += counts[cell]
        if swap is None:
            without_swap += counts[cell]
        print(f"count_banned: {counts[cell]:6d} {cell} -> {swap or 'no one-for-one swap'}")

    print(f"count_banned: {cells} cells, {banned} banned, {without_swap} without a one-for-one swap")
    if without_swap or (arguments.none and banned):
        print("count_banned: FAIL")
        sys.exit(1)
    print("count_banned: PASS")


if __name__ == "__main__":
    main()
