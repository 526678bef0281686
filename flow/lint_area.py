#!/usr/bin/env python3
"""Lint the whole image with one area's waivers and fail on warnings in that area's files."""

import argparse
import re
import subprocess
import sys

LOCATION = re.compile(r"^%(Warning|Error)(-[A-Z0-9_]+)?: ([^:\s]+):(\d+):(\d+): (.*)$")


def owner(path, areas):
    for name, prefixes in areas.items():
        if any(path.startswith(prefix.rstrip("/") + "/") or path == prefix for prefix in prefixes):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--area", required=True, help="name of the area judged by this run")
    parser.add_argument("--owns", nargs="+", required=True, help="folders or files of the area")
    parser.add_argument("--others", nargs="*", default=[], help="folders of the other areas, judged by their own runs")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- verilator ...")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no Verilator command after --")

    # A warning outside every listed area has no owner and fails every run
    areas = {args.area: args.owns, "other areas": args.others}
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"lint {args.area}: cannot run {command[0]}: {error}")
        return 1
    output = result.stdout + result.stderr

    own, elsewhere, unowned, errors = [], 0, [], []
    for line in output.splitlines():
        if not line.startswith("%"):
            continue
        match = LOCATION.match(line)
        if line.startswith("%Error"):
            errors.append(line)
        elif not match:
            # "%Warning-X: ..." without a file, or a format we do not know
            unowned.append(line)
        else:
            area = owner(match.group(3), areas)
            if area == args.area:
                own.append(line)
            elif area is None:
                unowned.append(line)
            else:
                elsewhere += 1

    for line in own + unowned + errors:
        print(line)
    print(f"lint {args.area}: {len(own)} warnings in its own files, {len(unowned)} without an owner, "
          f"{len(errors)} errors, {elsewhere} in other areas (checked by their own runs)")
    if result.returncode != 0 and not errors:
        print(f"lint {args.area}: Verilator exited with status {result.returncode}")
        return 1
    return 1 if own or unowned or errors else 0


if __name__ == "__main__":
    sys.exit(main())
