#!/usr/bin/env python3
"""Point a copy of design.json at the patched copy of the sources.

Writes the level's design.json: every RTL, bench and include path that names
rtl/, tb/ or model/ is moved under the copy's folder, given from the
project's root, since sign-off runs the bench from there.
"""
import argparse
import json
import sys

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, prefix):
    if path in ("rtl", "tb", "model") or path.startswith(PATCHED):
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the patched copy of design.json")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/")
    count = 0
    for key in ("files", "inc"):
        design[key] = [moved(path, prefix) for path in design[key]]
        count += len(design[key])
    for key in ("files", "inc"):
        design["bench"][key] = [moved(path, prefix) for path in design["bench"][key]]
        count += len(design["bench"][key])
    design["model"] = moved(design["model"], prefix)
    unmoved = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(prefix + "/")]
    if unmoved:
        print(f"design_json: FAIL, not in the copy: {' '.join(unmoved)}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: wrote {args.out}, {count} paths under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
