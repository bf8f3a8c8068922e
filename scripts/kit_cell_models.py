#!/usr/bin/env python3
# Kit cell models for every Vt

import argparse
import glob
import os
import re
import sys

from count_banned import instance_counts
from derive_kit_update import catalogue_of

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions under other suffixes, so each model is
# written once for each suffix. A platform folder of the updated kit keeps
# the installed models, so a model is written only for a cell that the
# kit's cell abstracts list, and a banned cell then has none.
SUFFIXES = ("R", "L", "SL")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under every Vt suffix.")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--netlist", required=True, help="netlist whose cells must all have a model")
    parser.add_argument("--macros", nargs="*", default=[], help="model files of the macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.platform or not os.path.isdir(arguments.platform):
        sys.exit(f"kit_cell_models: FAIL, no platform folder {arguments.platform}")

    # Collect the modules and primitives of the kit's RVT models
    paths = sorted(glob.glob(os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not paths:
        sys.exit(f"kit_cell_models: FAIL, no cell model in {arguments.platform}/verilog/stdcell")
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            (primitives if kind == "primitive" else modules).setdefault(name, match.group(0).strip())
    print(f"kit_cell_models: read {len(modules)} cells and {len(primitives)} primitives from {len(paths)} files")

    # Read the kit's cell list
    catalogue = catalogue_of(arguments.platform)
    if not catalogue:
        sys.exit(f"kit_cell_models: FAIL, no cell in the cell LEF files of {arguments.platform}")

    # Write each primitive once and each cell of the kit under every suffix
    written = set()
    left_out = set()
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            base = name[:-len("R")]
            for suffix in SUFFIXES:
                if base + suffix not in catalogue:
                    left_out.add(base + suffix)
                    continue
                out.write("`celldefine\n")
                out.write(text.replace(name, base + suffix, 1) + "\n")
                out.write("`endcelldefine\n\n")
                written.add(base + suffix)

    if left_out:
        print(f"kit_cell_models: left out {len(left_out)} models of cells that the kit does not list")

    # Every cell of the netlist needs a model
    for path in arguments.macros:
        with open(path) as file:
            written |= set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    used = set(instance_counts(arguments.netlist))
    missing = sorted(used - written)
    if not used:
        sys.exit(f"kit_cell_models: FAIL, {arguments.netlist} holds no cell")
    if missing:
        print(f"kit_cell_models: FAIL, no model for {', '.join(missing)}")
        return 1
    print(f"kit_cell_models: wrote {len(written)} models to {arguments.out}, covering the {len(used)} cells of the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
