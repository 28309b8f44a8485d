#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def named(design, key):
    table = json.loads(Path(design).read_text())
    if key == "files":
        return table["files"]
    if key == "bench":
        return table["bench"]["files"]
    raise SystemExit(f"unknown key {key}")


def main():
    parser = argparse.ArgumentParser(description="Lists the sources that a design JSON names, or checks that every RTL file is named.")
    parser.add_argument("design", nargs="+")
    parser.add_argument("--key", default="files", choices=["files", "bench"])
    parser.add_argument("--check", action="store_true", help="fail if an RTL file is missing from the designs or a named file is absent")
    args = parser.parse_args()

    if not args.check:
        print(" ".join(named(args.design[0], args.key)))
        return 0

    failures = []
    top = set(named(args.design[0], "files"))
    for path in sorted(Path("rtl").glob("*.v")):
        if str(path) not in top:
            failures.append(f"{path} is not in {args.design[0]}")
    for design in args.design:
        for key in ("files", "bench"):
            for name in named(design, key):
                if not Path(name).is_file():
                    failures.append(f"{design} names {name}, which does not exist")
    for design in args.design[1:]:
        table = json.loads(Path(design).read_text())
        own, rest = table["files"], table["bench"]["files"]
        rtl = [name for name in rest if name.startswith("rtl/")]
        if sorted(own + rtl) != sorted(top):
            failures.append(f"{design}: its files and the RTL of its bench are not the top's files")
    for line in failures:
        print(line)
    print(f"design files: {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
