#!/usr/bin/env python3
# Kit update derivation

import argparse
import gzip
import os
import re
import sys

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
CORNERS = ["SS", "TT", "FF"]
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")
CELL_NAME = re.compile(r"^(?P<base>.*?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)(?:f|DC)?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")

# Capacitance scale by metal layer
CAPACITANCE_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}


def split_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    return match.group("base"), match.group("drive"), match.group("vt")


def is_banned(cell):
    parts = split_name(cell)
    if parts is None:
        return False
    base, drive, vt = parts
    if vt not in VTS:
        return False
    if drive == "xp33":
        return True
    return vt == "SL" and base.startswith(SEQUENTIAL_PREFIXES)


def swap_for(cell, catalogue):
    """The cell that replaces a banned one in place, or None."""
    base, drive, vt = split_name(cell)

    # Move a sequential SLVT cell to LVT
    if drive != "xp33":
        twin = f"{base}{drive}_ASAP7_75t_L"
        return twin if twin in catalogue else None

    # Take the weakest other drive of the same gate and Vt
    drives = []
    for other in catalogue:
        parts = split_name(other)
        if parts and parts[0] == base and parts[2] == vt and not is_banned(other):
            drives.append((drive_strength(parts[1]), other))
    return min(drives)[1] if drives else None


def drive_strength(drive):
    number = re.match(r"x(p?)(\d+)(?:p(\d+))?", drive)
    if number.group(1):
        return float("0." + number.group(2))
    return float(number.group(2) + "." + (number.group(3) or "0"))


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for name in sorted(os.listdir(folder)):
        for group in GROUPS:
            for vt in VTS.values():
                for corner in CORNERS:
                    if name.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_") and ".lib" in name:
                        found.append(os.path.join(folder, name))
    return found


def lef_files(platform):
    folder = os.path.join(platform, "lef")
    return [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]


def catalogue_of(platform):
    """Every cell of the three Vts, from the cell LEF files."""
    cells = set()
    for path in lef_files(platform):
        with open(path) as lef:
            for line in lef:
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    cells.add(match.group(1))
    return cells


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t", compresslevel=1)
    return open(path, mode)


def filter_liberty(source, target, banned_target):
    """Split a Liberty file into its allowed cells and a library of its banned ones, counting braces."""
    removed = []
    banned_lines = []
    depth = 0
    cell_depth = None
    in_banned = False
    cells_seen = False
    with open_text(source, "r") as reader, open_text(target, "w") as writer:
        for line in reader:
            if cell_depth is None:
                match = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cells_seen = True
                    cell_depth = depth
                    in_banned = is_banned(match.group(1))
                    if in_banned:
                        removed.append(match.group(1))
            closing = depth + line.count("{") - line.count("}") == 0 and "}" in line
            if cell_depth is not None and in_banned:
                banned_lines.append(line)
            elif cell_depth is not None:
                writer.write(line)
            elif not cells_seen:
                writer.write(line)
                banned_lines.append(re.sub(r"^(\s*library\s*\(\s*)([^)\s]+)", r"\1\2_banned", line))
            else:
                writer.write(line)
                if closing:
                    banned_lines.append(line)
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth == cell_depth and "}" in line:
                cell_depth = None
    if removed:
        with open_text(banned_target, "w") as writer:
            writer.writelines(banned_lines)
    return removed


def filter_lef(source, target):
    """Copy a cell LEF file without the MACRO blocks of banned cells."""
    removed = []
    skipping = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match and is_banned(match.group(1)):
                skipping = match.group(1)
                removed.append(skipping)
            if skipping is None:
                writer.write(line)
            elif re.match(rf"^END\s+{re.escape(skipping)}\s*$", line):
                skipping = None
    return removed


def scale_set_rc(source, target):
    """Scale layer capacitance in the RC settings of the placer and router."""
    scaled = set()
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            layer = re.search(r"-layer M(\d+)\b", line)
            capacitance = re.search(r"-capacitance\s+(\S+)", line)
            if capacitance and layer and int(layer.group(1)) in CAPACITANCE_SCALE:
                scale = CAPACITANCE_SCALE[int(layer.group(1))]
                line = line.replace(capacitance.group(0), f"-capacitance {float(capacitance.group(1)) * scale:.6E}")
                scaled.add(int(layer.group(1)))

            # The averaged wire values take the larger scale, since signal and
            # clock wires both run mostly on M2 to M4.
            elif capacitance and line.startswith("set_wire_rc"):
                line = line.replace(capacitance.group(0), f"-capacitance {float(capacitance.group(1)) * 1.10:.6E}")
            writer.write(line)
    return scaled


def scale_extraction_rules(source, target):
    """Scale the coupling and fringe columns of every capacitance table on M1 to M7."""
    scale = None
    scaled = set()
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            header = re.match(r"^Metal\s+(\d+)\s+(\w+)", line)
            if header:
                resistance = header.group(2) == "RESOVER"
                metal = int(header.group(1))
                scale = None if resistance else CAPACITANCE_SCALE.get(metal)
            fields = line.split()
            if scale and len(fields) == 4 and re.match(r"^[0-9.]", line):
                fields[1] = f"{float(fields[1]) * scale:g}"
                fields[2] = f"{float(fields[2]) * scale:g}"
                line = " ".join(fields) + "\n"
                scaled.add(metal)
            writer.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Derive the updated ASAP7 kit from the installed one.")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.platform or not os.path.isdir(arguments.platform):
        sys.exit(f"derive_kit_update: no platform folder {arguments.platform}")

    # Check the rules against the catalogue
    catalogue = catalogue_of(arguments.platform)
    banned = sorted(cell for cell in catalogue if is_banned(cell))
    print(f"derive_kit_update: {len(banned)} of {len(catalogue)} cells are banned")
    if not banned:
        sys.exit("derive_kit_update: no banned cell found, so the cell names were not understood")

    # Write the banned cells and their swaps
    os.makedirs(os.path.join(arguments.out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(arguments.out, "lef"), exist_ok=True)
    with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as listing:
        for cell in banned:
            listing.write(f"{cell} {swap_for(cell, catalogue) or '-'}\n")

    # Filter the Liberty files
    files = liberty_files(arguments.platform)
    for group in GROUPS:
        for vt in VTS.values():
            for corner in CORNERS:
                if not any(f"_{group}_{vt}_{corner}_" in path for path in files):
                    sys.exit(f"derive_kit_update: no Liberty file for {group} {vt} {corner}")
    removed_by_corner = {corner: set() for corner in CORNERS}
    os.makedirs(os.path.join(arguments.out, "banned"), exist_ok=True)
    for path in files:
        target = os.path.join(arguments.out, "lib", os.path.basename(path))
        removed = filter_liberty(path, target, os.path.join(arguments.out, "banned", os.path.basename(path)))
        corner = re.search(r"_(SS|TT|FF)_", os.path.basename(path)).group(1)
        removed_by_corner[corner].update(removed)
        print(f"derive_kit_update: {os.path.basename(path)} without {len(removed)} cells")

    # Filter the cell LEF files
    removed_from_lef = set()
    for path in lef_files(arguments.platform):
        target = os.path.join(arguments.out, "lef", os.path.basename(path))
        removed = filter_lef(path, target)
        removed_from_lef.update(removed)
        print(f"derive_kit_update: {os.path.basename(path)} without {len(removed)} cells")

    # Check that every banned cell left every view
    for corner, removed in removed_by_corner.items():
        if removed != set(banned):
            sys.exit(f"derive_kit_update: the {corner} Liberty files still hold {len(set(banned) - removed)} banned cells, "
                     f"such as {sorted(set(banned) - removed)[:3]}")
    if removed_from_lef != set(banned):
        sys.exit(f"derive_kit_update: the cell LEF files still hold {len(set(banned) - removed_from_lef)} banned cells")

    # Scale the wire capacitance, and check that every signal layer was scaled
    layers = set(CAPACITANCE_SCALE)
    scaled = scale_set_rc(os.path.join(arguments.platform, "setRC.tcl"), os.path.join(arguments.out, "setRC.tcl"))
    if scaled != layers:
        sys.exit(f"derive_kit_update: setRC.tcl has no capacitance for M{sorted(layers - scaled)}")
    scaled = scale_extraction_rules(os.path.join(arguments.platform, "rcx_patterns.rules"),
                                    os.path.join(arguments.out, "rcx_patterns.rules"))
    if scaled != layers:
        sys.exit(f"derive_kit_update: the extraction rules have no capacitance table for M{sorted(layers - scaled)}")
    print(f"derive_kit_update: capacitance scaled by 1.10 on M1 to M4 and 1.06 on M5 to M7")
    print(f"derive_kit_update: wrote {arguments.out}")


if __name__ == "__main__":
    main()
