#!/usr/bin/env python3
"""Group the worst setup paths of a layout by class.

Reads the table that path_classes.tcl writes, one row for the worst path to
each endpoint, and prints one row for each class: paths between the two
clocks, paths from or to ports, SRAM reads and writes, and register paths
between units. Each class gives its endpoints, the ends that miss, its worst
slack and total negative slack, and the split of its worst path into SRAM
access, logic and wire, with the clock arrivals at both ends.
"""
import argparse
import csv
import sys

FIELDS = ["slack", "start", "end", "start_clock", "end_clock", "launch_latency", "capture_latency",
          "data", "cell", "wire", "sram", "stages"]
SRAM_PIN = ".u_macro/"


def unit(pin):
    """The top-level unit of a pin, or 'port'."""
    if "/" not in pin:
        return "port"
    return pin.split(".", 1)[0] if "." in pin.split("/", 1)[0] else "top"


def path_class(row):
    start, end = row["start"], row["end"]
    if row["start_clock"] != row["end_clock"]:
        return "%s to %s" % (row["start_clock"], row["end_clock"])
    if unit(start) == "port":
        return "input port to %s" % unit(end)
    if unit(end) == "port":
        return "%s to output port" % unit(start)
    if float(row["sram"]) > 0.0:
        return "SRAM read into %s" % unit(end)
    if SRAM_PIN in end:
        return "%s into SRAM write" % unit(start)
    return "%s to %s" % (unit(start), unit(end))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the table of path_classes.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ps below which an end counts as missing")
    parser.add_argument("--rows", type=int, default=12, help="classes to print, worst first")
    args = parser.parse_args()

    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != FIELDS:
            print("path_classes: FAIL, %s has the columns %s" % (args.table, reader.fieldnames), file=sys.stderr)
            return 1
        rows = list(reader)
    if not rows:
        print("path_classes: FAIL, %s holds no path" % args.table, file=sys.stderr)
        return 1
    classes = {}
    for number, row in enumerate(rows, 2):
        try:
            for field in FIELDS:
                if field not in ("start", "end", "start_clock", "end_clock"):
                    row[field] = float(row[field])
        except ValueError:
            print("path_classes: FAIL, cannot read line %d of %s" % (number, args.table), file=sys.stderr)
            return 1
        classes.setdefault(path_class(row), []).append(row)

    print("path_classes: %d endpoints in %d classes from %s, ends below %.1f ps count as missing"
          % (len(rows), len(classes), args.table, args.limit))
    header = ("class", "ends", "missing", "worst (ps)", "TNS (ps)", "data (ps)", "SRAM", "logic", "wire",
              "stages", "launch (ps)", "capture (ps)")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    ranked = sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1]))
    for name, members in ranked[:args.rows]:
        worst = min(members, key=lambda row: row["slack"])
        missing = [row for row in members if row["slack"] < args.limit]
        total = sum(row["slack"] - args.limit for row in missing)
        data = worst["data"] if worst["data"] > 0 else 1.0
        print("| %s | %d | %d | %.1f | %.1f | %.1f | %.0f%% | %.0f%% | %.0f%% | %d | %.1f | %.1f |" % (
            name, len(members), len(missing), worst["slack"], total, worst["data"],
            100 * worst["sram"] / data, 100 * worst["cell"] / data, 100 * worst["wire"] / data,
            worst["stages"], worst["launch_latency"], worst["capture_latency"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
