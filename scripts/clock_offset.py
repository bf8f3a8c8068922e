#!/usr/bin/env python3
# Clock offset budget tables

import argparse
import math
import os
import re
import sys

DATABASES = ["frozen", "eco"]
DATABASE_NAMES = {"frozen": "Frozen", "eco": "ECO", "kit2": "``malabor_gs_kit2``",
                  "kit2_eco1": "``malabor_gs_kit2_eco1``", "g900": "``malabor_gs_900``",
                  "o21": "``malabor_gs_900_2to1``"}
CORNERS = ["slow", "fast"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
DIRECTIONS = [("clk", "axi_clk"), ("axi_clk", "clk")]
CHECKS = ["setup", "hold"]

# Slack that each offset of axi_clk at its pin takes away
# A late axi_clk takes from the hold of clk to axi_clk and the setup of
# axi_clk to clk, and an early one from the other two.
TAKEN_BY = {
    "late": [("clk", "axi_clk", "hold"), ("axi_clk", "clk", "setup")],
    "early": [("clk", "axi_clk", "setup"), ("axi_clk", "clk", "hold")],
}

# The cross-check shifts by the budget rounded down to 0.1 ps, and the
# results hold three decimals.
CHECK_LOW = -0.0015
CHECK_HIGH = 0.1015

SLACK_LINE = re.compile(r"^slack (none|late|early) (clk|axi_clk) (clk|axi_clk) (setup|hold) (-?\d+\.\d+) (\d+)$")
SHIFT_LINE = re.compile(r"^shift (late|early) (-?\d+(?:\.\d+)?)$")
VIEWS_LINE = re.compile(r"^views (\S+)$")
LIBERTY_LINE = re.compile(r"^liberty (\S+)$")
CORNER_LINE = re.compile(r"^corner (slow|fast)$")
UNCERTAINTY_LINE = re.compile(r"^uncertainty (\d+(?:\.\d+)?) (\d+(?:\.\d+)?)$")
BETWEEN_LINE = re.compile(r"^between (setup|hold) (clk|axi_clk) (clk|axi_clk) (\d+(?:\.\d+)?) taken off$")
RUN_LINE = re.compile(r"^(commit|written|database|database_date|def_sha256|liberty|rules|start_def_sha256) (.+)$")


def fail(message):
    print(f"clock_offset: FAIL, {message}")
    sys.exit(1)


def read_results(path, corner):
    """Read one timer run's results, failing on any line it cannot parse."""
    if not os.path.isfile(path):
        fail(f"no results {path}")
    results = {"slack": {}, "endpoints": {}, "shift": {}, "between": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if match := SLACK_LINE.match(line):
                shift, start, end, check, slack, endpoints = match.groups()
                results["slack"][(shift, start, end, check)] = float(slack)
                results["endpoints"][(shift, start, end, check)] = int(endpoints)
            elif match := SHIFT_LINE.match(line):
                results["shift"][match.group(1)] = float(match.group(2))
            elif match := VIEWS_LINE.match(line):
                results["views"] = match.group(1)
            elif match := LIBERTY_LINE.match(line):
                results["liberty"] = match.group(1)
            elif match := CORNER_LINE.match(line):
                if match.group(1) != corner:
                    fail(f"{path} holds the {match.group(1)} corner, not {corner}")
                results["corner"] = corner
            elif match := UNCERTAINTY_LINE.match(line):
                results["uncertainty"] = (float(match.group(1)), float(match.group(2)))
            elif (match := BETWEEN_LINE.match(line)) and match.group(2) != match.group(3):
                results["between"][match.group(1, 2, 3)] = float(match.group(4))
            else:
                fail(f"cannot parse line {number} of {path}: '{line}'")
    for key in ("views", "liberty", "corner", "uncertainty"):
        if key not in results:
            fail(f"{path} has no {key} line")
    shifts = ["none"] + sorted(results["shift"])
    for shift in shifts:
        for start, end in DIRECTIONS:
            for check in CHECKS:
                if (shift, start, end, check) not in results["slack"]:
                    fail(f"{path} has no {check} slack from {start} to {end} with shift {shift}")
    return results


def read_run(views):
    """Read the record of the run that made a database's views."""
    path = os.path.join(views, "run.txt")
    if not os.path.isfile(path):
        fail(f"no run record {path}")
    run = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = RUN_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"cannot parse line {number} of {path}: '{line.rstrip()}'")
            run[match.group(1)] = match.group(2)
    for key in ("commit", "database", "written"):
        if key not in run:
            fail(f"{path} has no {key} line")
    return run


def allowed(slacks, side):
    """The offset of one side that a corner's slacks allow, and its limit."""
    return min((slacks[("none",) + key], key) for key in TAKEN_BY[side])


def round_down(value):
    return math.floor(value * 10 + 1e-9) / 10


def budget(arguments):
    folder = arguments.results
    rows = []
    budgets = {}
    for database in arguments.databases:
        runs = {corner: read_results(os.path.join(folder, database, f"{corner}.txt"), corner) for corner in CORNERS}
        views = {runs[corner]["views"] for corner in CORNERS}
        if len(views) != 1:
            fail(f"the {database} corners were timed on different views: {sorted(views)}")
        run = read_run(views.pop())

        # Check that the cells were timed with the views' own Liberty folder
        # The record names it from the checkout that made the views, so only
        # its last two folders are compared.
        for corner in CORNERS:
            timed = runs[corner]["liberty"].rstrip("/").split("/")[-2:]
            made = run.get("liberty", "").rstrip("/").split("/")[-2:]
            if timed != made:
                fail(f"the {database} views were made with {run.get('liberty')}, "
                     f"but {corner} was timed with {runs[corner]['liberty']}")
        # Check that both corners took off the same uncertainty between the clocks
        between = {corner: runs[corner]["between"] for corner in CORNERS}
        if between["slow"] != between["fast"]:
            fail(f"the {database} corners took off different uncertainty between the clocks: {between}")
        limits = {"late": [], "early": []}
        for corner in CORNERS:
            results = runs[corner]
            slacks = results["slack"]
            row = {"database": database, "corner": corner, "run": run, "uncertainty": results["uncertainty"]}
            for start, end in DIRECTIONS:
                for check in CHECKS:
                    row[(start, end, check)] = slacks[("none", start, end, check)]
                    row[(start, end, "endpoints")] = results["endpoints"][("none", start, end, "setup")]
            for side in ("late", "early"):
                value, key = allowed(slacks, side)
                row[side] = value
                limits[side].append((value, corner, key))
            rows.append(row)
        budgets[database] = {side: min(limits[side]) for side in limits}
        budgets[database]["run"] = run
        budgets[database]["between"] = between["slow"]

    # Write the plain table
    lines = [f"{'database':8} {'corner':6} {'clk>axi setup':>13} {'clk>axi hold':>12} {'axi>clk setup':>13} "
             f"{'axi>clk hold':>12} {'late':>8} {'early':>8} {'endpoints':>9} uncertainty"]
    for row in rows:
        lines.append(f"{row['database']:8} {CORNER_NAMES[row['corner']]:6} "
                     f"{row[('clk', 'axi_clk', 'setup')]:13.3f} {row[('clk', 'axi_clk', 'hold')]:12.3f} "
                     f"{row[('axi_clk', 'clk', 'setup')]:13.3f} {row[('axi_clk', 'clk', 'hold')]:12.3f} "
                     f"{row['late']:8.3f} {row['early']:8.3f} "
                     f"{row[('clk', 'axi_clk', 'endpoints')]:4d}/{row[('axi_clk', 'clk', 'endpoints')]:<4d} "
                     f"{row['uncertainty'][0]:g}/{row['uncertainty'][1]:g}")
    lines.append("")
    for database in arguments.databases:
        run = budgets[database]["run"]
        for side in ("late", "early"):
            value, corner, (start, end, check) = budgets[database][side]
            lines.append(f"budget {database} {side} {round_down(value):.1f} limited by {start} to {end} {check} "
                         f"at {CORNER_NAMES[corner]} ({value:.3f}), {run['database']} at commit {run['commit']}")
        between = budgets[database]["between"]
        if between:
            taken = ", ".join(f"{check} {start} to {end} {value:g}" for (check, start, end), value in between.items())
            lines.append(f"taken off {database}: the views' uncertainty between the clocks ({taken} ps), "
                         f"so the budget counts from the clocks' own")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.summary, "budget.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")

    # Write the shifts of the cross-check
    for database in arguments.databases:
        shifts = " ".join(f"{side} {round_down(budgets[database][side][0]):.1f}" for side in ("late", "early"))
        with open(os.path.join(folder, database, "shifts.txt"), "w") as handle:
            handle.write(shifts + "\n")
        print(f"clock_offset: {database} cross-check shifts {shifts}")

    # Write the table of the integration notes
    table = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Database", "Corner", "``clk`` to ``axi_clk`` setup", "``clk`` to ``axi_clk`` hold",
              "``axi_clk`` to ``clk`` setup", "``axi_clk`` to ``clk`` hold", "``axi_clk`` late by at most",
              "``axi_clk`` early by at most"]
    for row in [header] + [[DATABASE_NAMES[row["database"]], CORNER_NAMES[row["corner"]]]
                           + [f"{row[(start, end, check)]:+.1f}" for start, end in DIRECTIONS for check in CHECKS]
                           + [f"{round_down(row['late']):.1f}", f"{round_down(row['early']):.1f}"] for row in rows]:
        table.append(f"   * - {row[0]}")
        table.extend(f"     - {cell}" for cell in row[1:])
    with open(os.path.join(arguments.summary, "table.rst"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print(f"clock_offset: wrote {os.path.join(arguments.summary, 'budget.txt')} and "
          f"{os.path.join(arguments.summary, 'table.rst')}")


def check(arguments):
    folder = arguments.results
    failures = 0
    short = 0
    lines = []
    for database in arguments.databases:
        path = os.path.join(folder, database, "shifts.txt")
        if not os.path.isfile(path):
            fail(f"no shifts {path}")
        with open(path) as handle:
            words = handle.read().split()
        if len(words) != 4 or words[0] != "late" or words[2] != "early":
            fail(f"cannot parse {path}: '{' '.join(words)}'")
        shifts = {words[0]: float(words[1]), words[2]: float(words[3])}
        runs = {corner: read_results(os.path.join(folder, database, f"{corner}_shifted.txt"), corner)
                for corner in CORNERS}
        for side, value in shifts.items():
            worst = None
            for corner in CORNERS:
                if runs[corner]["shift"].get(side) != value:
                    fail(f"{database} {corner} was shifted {side} by {runs[corner]['shift'].get(side)}, not {value}")
                for start, end in DIRECTIONS:
                    for check_name in CHECKS:
                        slack = runs[corner]["slack"][(side, start, end, check_name)]
                        if worst is None or slack < worst[0]:
                            worst = (slack, corner, start, end, check_name)
            slack, corner, start, end, check_name = worst
            status = "PASS" if CHECK_LOW <= slack <= CHECK_HIGH else "FAIL"
            if status == "FAIL":
                failures += 1
            lines.append(f"check {database} axi_clk {side} by {value:.1f} ps: worst slack {slack:.3f} ps, "
                         f"{start} to {end} {check_name} at {CORNER_NAMES[corner]}, {status}")

        # Hold the budget to the level's bounds
        for side, least in arguments.least.items():
            status = "PASS" if shifts[side] >= least else "FAIL"
            if status == "FAIL":
                short += 1
            lines.append(f"bound {database} axi_clk {side} by {shifts[side]:.1f} ps, at least {least:.1f} ps, {status}")
    # Keep the record only when every cross-check and bound passed
    text = "\n".join(lines) + "\n"
    print(text, end="")
    record = os.path.join(arguments.summary, "check.txt")
    if failures or short:
        if os.path.exists(record):
            os.remove(record)
        fail(f"{failures} cross-checks read a worst slack outside {CHECK_LOW} to {CHECK_HIGH} ps, "
             f"and {short} budgets are below their bounds")
    with open(record, "w") as handle:
        handle.write(text)
    print(f"clock_offset: wrote {record}")
    print("clock_offset: PASS")


def least_bounds(parser, entries):
    """{side: ps} of the --least options."""
    bounds = {}
    for entry in entries:
        side, _, value = entry.partition("=")
        if side not in TAKEN_BY or side in bounds:
            parser.error(f"--least takes late=PS or early=PS once each, not '{entry}'")
        try:
            bounds[side] = float(value)
        except ValueError:
            parser.error(f"--least takes a number of ps, not '{entry}'")
    return bounds


def main():
    parser = argparse.ArgumentParser(description="Clock offset budget tables")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("budget", "check"):
        command = commands.add_parser(name)
        command.add_argument("--results", required=True, help="folder of the timer's results")
        command.add_argument("--databases", nargs="+", choices=sorted(DATABASE_NAMES), default=DATABASES,
                             help="databases to take, each in a folder of the results")
        command.add_argument("--summary", help="folder of the budget, table and check, by default the results")
        if name == "check":
            command.add_argument("--least", action="append", default=[], metavar="SIDE=PS",
                                 help="least budget of one side, late or early, that the check passes")
    arguments = parser.parse_args()
    arguments.summary = arguments.summary or arguments.results
    arguments.least = least_bounds(parser, getattr(arguments, "least", []))
    {"budget": budget, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
