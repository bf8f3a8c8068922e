#!/usr/bin/env python3
# Netlist cell counts

import argparse
import re
import sys

from count_banned import instance_counts

CELL_NAME = re.compile(r"^(?P<base>\w+?)x\w*_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist and hold the SLVT share to its limit.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of the cells, in percent")
    arguments = parser.parse_args()

    counts = instance_counts(arguments.netlist)
    cells = 0
    buffers = 0
    registers = 0
    slvt = 0
    macros = 0
    for cell, count in counts.items():
        if cell in MACROS:
            macros += count
            continue
        match = CELL_NAME.match(cell)
        if not match:
            continue
        cells += count

        # Count buffers, hold buffers included, and flops
        if match.group("base").startswith(("BUF", "HB")):
            buffers += count
        if match.group("base").startswith(("DFF", "SDF")):
            registers += count
        if match.group("vt") == "SL":
            slvt += count

    if cells == 0:
        sys.exit(f"cell_counts: {arguments.netlist} holds no cell of the kit")

    share = 100.0 * slvt / cells
    print(f"cell_counts: {cells} cells, {cells - buffers} without buffers, {buffers} buffers, "
          f"{registers} flops, {macros} macros")
    print(f"cell_counts: {slvt} SLVT cells, {share:.1f}% of all, limit {arguments.max_slvt:.0f}%")
    if share > arguments.max_slvt:
        print("cell_counts: FAIL")
        sys.exit(1)
    print("cell_counts: PASS")


if __name__ == "__main__":
    main()
