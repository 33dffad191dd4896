#!/usr/bin/env python3
"""Sign-off outputs that the reports read, checked against the layout"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--needs", nargs="+", default=[], help="files of that folder that the reports read")
    args = parser.parse_args()

    # Read what the sign-off ran on
    report = Path(args.signoff) / "report.json"
    for path in [Path(args.layout), report] + [Path(args.signoff) / need for need in args.needs]:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL inputs: missing {path}")
            return 1
    inputs = json.loads(report.read_text()).get("inputs", {})
    recorded = {Path(name).resolve(): value for name, value in inputs.items()}
    layout = Path(args.layout).resolve()
    if layout not in recorded:
        print(f"FAIL inputs: {report} names no {args.layout} among its inputs")
        return 1

    # Compare the layout with the one that the sign-off read
    if recorded[layout] != digest(layout):
        print(f"FAIL inputs: the sign-off in {args.signoff} ran on another {args.layout}; run the level's sign-off again")
        return 1
    print(f"inputs: the sign-off in {args.signoff} ran on this {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
