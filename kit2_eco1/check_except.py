#!/usr/bin/env python3
"""Check that the frozen table lists every start cell that the ECO changed.

Reads the ECO's list of removed, resized and moved start cells and the
level's configuration, and fails on a changed cell that the table's except
list lacks, or on a listed start cell that did not change.
"""
import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="the ECO's list of changed start cells")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--new", required=True, help="the patch's JSON, whose registers are new sinks")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
    changed = set()
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] not in ("removed", "resized", "moved"):
                print(f"check_except: FAIL, cannot read the line {line.strip()}")
                return 1
            changed.add(words[1].replace("\\", ""))
    with open(args.new) as handle:
        registers = {name for name, cell in json.load(handle)["cells"].items() if cell["kind"] == "register"}
    missing = sorted(changed - listed)
    extra = sorted(listed - changed - registers)
    unlisted_registers = sorted(registers - listed)
    print(f"check_except: {len(changed)} changed start cells, {len(registers)} new registers, {len(listed)} listed")
    for name in missing:
        print(f"check_except: changed but not listed: {name}")
    for name in unlisted_registers:
        print(f"check_except: new register not listed: {name}")
    for name in extra:
        print(f"check_except: listed but neither changed nor new: {name}")
    if missing or extra or unlisted_registers:
        print("check_except: FAIL")
        return 1
    print("check_except: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
