#!/usr/bin/env python3
"""Give the speed grade's copy of design.json the grade's clocks and constraints.

Reads a design.json whose paths already point at the grade's copy of the
sources, sets each clock's period and target, and names the grade's
constraint files and layout settings. The bench takes the first clock's
period from sign-off, so the workload's rate and latency are measured at
the grade's period.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json with the copy's paths")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=NS",
                        help="a clock port and its period in ns, once for each clock")
    parser.add_argument("--sdc", action="append", required=True, help="a constraint file, in order")
    parser.add_argument("--config", required=True, help="the layout settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    periods = {}
    for item in args.clock:
        port, _, value = item.partition("=")
        try:
            periods[port] = float(value)
        except ValueError:
            print(f"grade_design_json: FAIL, cannot read the clock '{item}'", file=sys.stderr)
            return 1
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(periods):
        print(f"grade_design_json: FAIL, the design's clocks are {ports}, the given ones {sorted(periods)}",
              file=sys.stderr)
        return 1
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    design["flow"]["sdc"] = args.sdc
    design["flow"]["config"] = args.config
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    described = ", ".join(f"{port} {periods[port]} ns" for port in ports)
    print(f"grade_design_json: wrote {args.out}, {described}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
