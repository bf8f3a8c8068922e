#!/usr/bin/env python3
# Bad copies of the 2:1 placement

import argparse
import re
import sys

# Line of the floorplan check that each bad copy must fail, as a pattern
CASES = {
    "wide": "outline .* is 2:1",
    "rotated": "pins of macro .* across a 0[.]00 um channel",
    "grant": "grant pins are centred on the south centre column",
    "short_row": "every row is at least",
    "low_west_pin": "completion, AXI4-Lite and scan pins lie no lower",
    "empty_channels": "channel of macro .* holds rows",
}


def fail(message):
    sys.exit("bad_floorplan: FAIL, %s" % message)


def edit_once(pattern, replace, text, what):
    # Apply one edit, which must match exactly once
    result, count = re.subn(pattern, replace, text, count=1, flags=re.M)
    if count != 1:
        fail("no %s in the DEF" % what)
    return result


def pins_section(text):
    match = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if match is None:
        fail("no PINS section in the DEF")
    return match


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF that breaks one rule of the 2:1 floorplan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True, help="file that receives a pattern of the check's line that must fail")
    args = parser.parse_args()

    with open(args.def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Widen the die to a ratio of 2.06
    if args.case == "wide":
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if die is None:
            fail("no DIEAREA in the DEF")
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        width = round((y1 - y0) * 2.06)
        text = text[:die.start()] + "DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x0 + width, y1) + text[die.end():]
        print("bad_floorplan: die widened from %.3f to %.3f um" % ((x1 - x0) / units, width / units))

    # Mirror the first flow-state bank whose pins face west, so that they
    # face its neighbour's back
    if args.case == "rotated":
        text = edit_once(r"^(\s*- \S+ fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1FN ;", text,
                         "flow-state bank in orientation N")
        print("bad_floorplan: one flow-state bank mirrored from N to FN")

    # Move every grant pin 10 um east
    if args.case == "grant":
        section = pins_section(text)
        moved = 0
        entries = section.group(0).split(";")
        for index, entry in enumerate(entries):
            if re.search(r"-\s+gnt_\S+", entry):
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                if place is None:
                    fail("grant pin without a place: %s" % entry.strip()[:60])
                shifted = "+ %s ( %d %s )" % (place.group(1), int(place.group(2)) + 10 * units, place.group(3))
                entries[index] = entry[:place.start()] + shifted + entry[place.end():]
                moved += 1
        if moved == 0:
            fail("no grant pins in the DEF")
        text = text[:section.start()] + ";".join(entries) + text[section.end():]
        print("bad_floorplan: %d grant pins moved 10 um east" % moved)

    # Add a row of about 10 um at the start of the first row
    if args.case == "short_row":
        row = re.search(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO \d+ BY 1 STEP (\d+) 0 ;\n", text, re.M)
        if row is None:
            fail("no ROW in the DEF")
        site, x, y, orient, step = row.groups()
        count = 10 * units // int(step)
        short = "ROW ROW_SHORT %s %s %s %s DO %d BY 1 STEP %s 0 ;\n" % (site, x, y, orient, count, step)
        text = text[:row.end()] + short + text[row.end():]
        print("bad_floorplan: row of %.3f um added at %.3f %.3f um" % (
            count * int(step) / units, int(x) / units, int(y) / units))

    # Move the first west pin down to 30 um, below the north band
    if args.case == "low_west_pin":
        section = pins_section(text)
        entries = section.group(0).split(";")
        for index, entry in enumerate(entries):
            name = re.search(r"-\s+((?:cpl|axi|scan)_\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if name and place:
                lowered = "+ %s ( %s %d )" % (place.group(1), place.group(2), 30 * units)
                entries[index] = entry[:place.start()] + lowered + entry[place.end():]
                print("bad_floorplan: pin %s moved from %.3f to 30 um" % (name.group(1), int(place.group(3)) / units))
                break
        else:
            fail("no completion, AXI4-Lite or scan pin in the DEF")
        text = text[:section.start()] + ";".join(entries) + text[section.end():]

    # Remove every row shorter than 15 um, which leaves the macro channels
    # empty as in the strip's flow-state and sender channels
    if args.case == "empty_channels":
        removed = 0

        def keep_long(match):
            nonlocal removed
            if int(match.group(1)) * int(match.group(2)) < 15 * units:
                removed += 1
                return ""
            return match.group(0)

        text = re.sub(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0 ;\n", keep_long, text, flags=re.M)
        if removed == 0:
            fail("no row shorter than 15 um in the DEF")
        print("bad_floorplan: %d rows shorter than 15 um removed" % removed)

    # Write the copy and the line it must fail
    with open(args.out, "w") as file:
        file.write(text)
    with open(args.expect, "w") as file:
        file.write("^check_floorplan: FAIL %s\n" % CASES[args.case])
    print("bad_floorplan: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
