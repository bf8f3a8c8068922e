#!/usr/bin/env python3
# Released DEF checksums

import argparse
import hashlib
import os
import re
import sys

# A row of the release record's table: the database, its DEF path, then the sum
ROW = re.compile(r"^\s*\*\s+-\s+(\w[^,`\n]*),\s+``([^`]+\.def)``\s*\n\s+-\s+``([0-9a-f]{64})``", re.M)


def fail(message):
    print(f"release_checksums: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Compare the released DEF files with the release record's SHA-256 sums.")
    parser.add_argument("--record", required=True, action="append",
                        help="release record in reStructuredText, once for each record")
    parser.add_argument("--root", default=".", help="folder that the record's paths start from")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="NAME=PATH: read this database's DEF from PATH")
    args = parser.parse_args()

    # Read the sums of each record
    rows = []
    for path in args.record:
        if not os.path.isfile(path):
            fail(f"no release record {path}")
        with open(path) as record:
            found = ROW.findall(record.read())
        if len(found) == 0:
            fail(f"{path} gives no DEF checksum")
        print(f"release_checksums: {len(found)} DEF sums in {path}")
        rows += found
    names = [name for name, _, _ in rows]
    if len(set(names)) != len(names):
        fail(f"the records give more than one sum for a database: {', '.join(names)}")
    overrides = dict(entry.split("=", 1) for entry in args.defs)

    # Hash each DEF and compare
    failed = 0
    for name, path, expected in rows:
        path = overrides.get(name, os.path.join(args.root, path))
        if not os.path.isfile(path):
            print(f"release_checksums: {name} has no DEF at {path}")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        found = digest.hexdigest()
        verdict = "same" if found == expected else "DIFFERENT"
        print(f"release_checksums: {name:8s} {path} {found} {verdict}")
        if found != expected:
            failed += 1
    if failed:
        fail(f"{failed} of {len(rows)} DEF files differ from the release records or are missing")
    print(f"release_checksums: PASS, {len(rows)} DEF files equal the release records")


if __name__ == "__main__":
    main()
