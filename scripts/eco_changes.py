#!/usr/bin/env python3
# ECO change count

import argparse
import fnmatch
import hashlib
import os
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


class DefError(Exception):
    pass


def statements(reader):
    """Yield the statements of a section, each joined from its lines up to the closing semicolon."""
    text = []
    for line in reader:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise DefError(f"unfinished statement before {stripped}: {' '.join(text)[:80]}")
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise DefError("file ends inside a section")


def read_def(path):
    """Read the outline, rows, pins, components and a digest of each net's wiring."""
    design = {"diearea": None, "rows": set(), "pins": {}, "components": {}, "nets": {}}
    declared = {}
    try:
        reader = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with reader:
        for line in reader:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                design["diearea"] = " ".join(stripped.split())
            elif stripped.startswith("ROW "):
                design["rows"].add(" ".join(stripped.split()))
            elif re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped):
                section, count = stripped.split()[:2]
                declared[section] = int(count)
                for statement in statements(reader):
                    if not statement.startswith("- "):
                        raise DefError(f"unparsed {section} line in {path}: {statement[:80]}")
                    if section == "COMPONENTS":
                        read_component(design, statement, path)
                    elif section == "PINS":
                        name = statement.split()[1]
                        design["pins"][name] = " ".join(statement.split())
                    else:
                        name = statement.split()[1]
                        design["nets"][name] = hashlib.sha1(statement.encode()).hexdigest()

    # Check that every section was read in full
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if section not in declared:
            raise DefError(f"{path} has no {section} section")
        if declared[section] != len(design[key]):
            raise DefError(f"{path} declares {declared[section]} {section.lower()} and holds {len(design[key])}")
    if design["diearea"] is None:
        raise DefError(f"{path} has no DIEAREA")
    if not design["rows"]:
        raise DefError(f"{path} has no rows")
    return design


def read_component(design, statement, path):
    match = COMPONENT.match(statement)
    placement = PLACEMENT.search(statement)
    if not match or not placement:
        raise DefError(f"unparsed component in {path}: {statement[:80]}")
    name, master = match.group(1), match.group(2)
    status, x, y, orientation = placement.groups()
    if status == "UNPLACED":
        raise DefError(f"{name} is unplaced in {path}")
    design["components"][name] = (master, status, int(x), int(y), orientation)


def read_twins(path):
    twins = {}
    try:
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise DefError(f"unparsed line in {path}: {line.strip()}")
                twins[fields[0]] = fields[1]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    if not twins:
        raise DefError(f"{path} lists no banned cell")
    return twins


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO changed beyond the one-for-one swaps of banned cells.")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO database")
    parser.add_argument("--twins", required=True, help="banned cells and their one-for-one twins")
    parser.add_argument("--limit", type=float, default=5.0, help="share of the frozen instances, in percent, that fails")
    parser.add_argument("--fillers", default="FILLER*", help="pattern of the filler masters, which are left out")
    parser.add_argument("--macros", default="fakeram*", help="pattern of the macro masters")
    parser.add_argument("--moved", help="file that gets the name of every frozen cell that moved")
    parser.add_argument("--except-file", help="sign-off configuration that lists the moved cells under [frozen] except")
    arguments = parser.parse_args()

    try:
        twins = read_twins(arguments.twins)
        print(f"eco_changes: reading {arguments.frozen}")
        frozen = read_def(arguments.frozen)
        print(f"eco_changes: reading {arguments.eco}")
        eco = read_def(arguments.eco)
    except DefError as error:
        print(f"eco_changes: {error}")
        print("eco_changes: FAIL")
        sys.exit(1)

    # Leave the fillers out
    def cells(design):
        return {name: value for name, value in design["components"].items()
                if not fnmatch.fnmatch(value[0], arguments.fillers)}

    before = cells(frozen)
    after = cells(eco)
    faults = []

    # Compare the outline, rows and pins
    if frozen["diearea"] != eco["diearea"]:
        faults.append(f"the die changed from {frozen['diearea']} to {eco['diearea']}")
    if frozen["rows"] != eco["rows"]:
        faults.append(f"{len(frozen['rows'] ^ eco['rows'])} rows differ, so the core changed")
    changed_pins = sorted(name for name in set(frozen["pins"]) | set(eco["pins"])
                          if frozen["pins"].get(name) != eco["pins"].get(name))
    if changed_pins:
        faults.append(f"{len(changed_pins)} pins were added, removed or changed, such as {changed_pins[0]}")

    # Compare the cells
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    swapped = 0
    resized = []
    moved = []
    moved_swapped = 0
    moved_fixed = []
    banned_left = 0
    for name in sorted(set(before) & set(after)):
        old_master, old_status, *old_place = before[name]
        new_master, _, *new_place = after[name]
        if new_master != old_master:
            if twins.get(old_master) == new_master:
                swapped += 1
            else:
                resized.append(name)
        if new_place != old_place:
            moved.append(name)
            if twins.get(old_master) == new_master:
                moved_swapped += 1
            if old_status == "FIXED" or fnmatch.fnmatch(old_master, arguments.macros):
                moved_fixed.append(name)
    for name, (master, *_) in after.items():
        if master in twins:
            banned_left += 1
    if moved_fixed:
        faults.append(f"{len(moved_fixed)} fixed cells or macros moved, such as {moved_fixed[0]}")
    if banned_left:
        faults.append(f"{banned_left} banned instances remain")

    # Compare the wiring
    rerouted = sum(1 for name, digest in eco["nets"].items() if frozen["nets"].get(name) != digest)

    # Report each count and the share
    instances = len(before)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / instances
    for label, value in (("frozen instances, fillers aside", instances),
                         ("banned instances swapped one for one", swapped),
                         ("cells added", len(added)),
                         ("cells removed", len(removed)),
                         ("cells resized, swaps aside", len(resized)),
                         ("frozen cells moved", len(moved)),
                         ("  of them swapped cells", moved_swapped),
                         ("  of them other cells", len(moved) - moved_swapped),
                         ("changed beyond the swaps", changed),
                         ("nets with new wiring", rerouted),
                         ("banned instances left", banned_left)):
        print(f"eco_changes: {label:40s} {value:8d}")
    print(f"eco_changes: {'share of the frozen instances (%)':40s} {share:8.3f}")
    if arguments.moved:
        with open(arguments.moved, "w") as listing:
            for name in moved:
                listing.write(f"{name} {before[name][0]} {after[name][0]}\n")

    if share >= arguments.limit:
        faults.append(f"{share:.3f}% of the frozen instances changed beyond the swaps, against a limit of under {arguments.limit}%")
    for fault in faults:
        print(f"eco_changes: {fault}")

    # List the moved cells for sign-off, only for an ECO that passes
    if arguments.except_file and os.path.exists(arguments.except_file):
        os.remove(arguments.except_file)
    if arguments.except_file and not faults:
        with open(arguments.except_file, "w") as listing:
            listing.write("# Frozen cells that the ECO moved, from scripts/eco_changes.py\n")
            listing.write("[frozen]\nexcept = [\n")
            for name in moved:
                listing.write('    "' + name.replace("\\", "\\\\").replace('"', '\\"') + '",\n')
            listing.write("]\n")
    print(f"eco_changes: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
