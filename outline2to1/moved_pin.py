#!/usr/bin/env python3
# Abstract with one pin moved

import argparse
import os
import re
import subprocess
import sys

LEF_PINS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "lef_pins.py")


def fail(message):
    sys.exit(f"moved_pin: FAIL, {message}")


def move_pin(text, pin, step):
    """The abstract with every shape of one pin moved along its edge by step um."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        fail(f"the abstract has no pin {pin}")
    rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0)))
    if not rects:
        fail(f"pin {pin} has no RECT")

    # Move along a north or south edge in x, along a west or east edge in y
    left, bottom, right, top = (float(value) for value in rects[0].groups())
    along_x = top >= height - 0.001 or bottom <= 0.001
    if not along_x and not (left <= 0.001 or right >= width - 0.001):
        fail(f"pin {pin} lies on no edge")

    def moved(match):
        values = [float(value) for value in match.groups()]
        offsets = (step, 0, step, 0) if along_x else (0, step, 0, step)
        return "RECT " + " ".join(f"{value + offset:.3f}" for value, offset in zip(values, offsets)) + " ;"

    body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, block.group(0))
    print(f"moved_pin: moved {len(rects)} shape{'' if len(rects) == 1 else 's'} of pin {pin} by {step} um in {'x' if along_x else 'y'}")
    return text[:block.start()] + body + text[block.end():]


def compare(lef, reference):
    """Exit status and difference lines of the comparison with the reference."""
    result = subprocess.run([sys.executable, "-B", LEF_PINS, "compare", lef, "--reference", reference,
                             "--source", "the pin plan"],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode not in (0, 1) or not any(line.startswith("lef_pins: ") for line in lines):
        fail(f"the comparison of {lef} stopped with exit {result.returncode}: {result.stderr.strip()}")
    return result.returncode, {line for line in lines if line.startswith("lef_pins: differs, ")}


def main():
    parser = argparse.ArgumentParser(description="Check that the pin comparison reports a pin moved along its edge")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--reference", required=True, help="the pin plan")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--step", type=float, default=0.192, help="um")
    parser.add_argument("--out", required=True, help="folder of the moved copy")
    args = parser.parse_args()

    # Write the moved copy
    with open(args.lef) as reader:
        text = reader.read()
    copy = os.path.join(args.out, "moved.lef")
    with open(copy, "w") as writer:
        writer.write(move_pin(text, args.pin, args.step))

    # Compare the abstract and then the copy with the plan
    status, before = compare(args.lef, args.reference)
    if status != 0:
        fail(f"the abstract itself differs from the plan in {len(before)} lines, so a moved pin would not show")
    print("moved_pin: the abstract matches the plan")
    status, after = compare(copy, args.reference)
    print(f"moved_pin: the moved copy gives {len(after)} differences from the plan, exit {status}")
    for line in sorted(after):
        print(line)

    # Expect a failure on the moved pin's lines alone
    if status != 1:
        fail(f"the comparison passed {copy}")
    if not after or any(f" pin {args.pin} " not in line for line in after):
        fail(f"the comparison of {copy} differs on more than the moved pin")
    print(f"moved_pin: PASS, the comparison failed {copy} on pin {args.pin} alone")


if __name__ == "__main__":
    main()
