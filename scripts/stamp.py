#!/usr/bin/env python3
"""Write a stage's input hash to a stamp file, touching it only when the
hash changes, so make reruns a stage on content and not on dates."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        print("usage: stamp.py STAMP [OPTION...] -- FILE...", file=sys.stderr)
        return 2
    split = sys.argv.index("--")
    stamp, options, files = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]

    digest = hashlib.sha256()
    for option in options:
        digest.update(b"option\0" + option.encode() + b"\0")
    for path in sorted(set(files)):
        if not os.path.isfile(path):
            print(f"stamp.py: input {path} is missing", file=sys.stderr)
            return 1
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
