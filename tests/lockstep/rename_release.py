#!/usr/bin/env python3
"""Copy a release's RTL with every module and package name prefixed, so that it loads beside the current RTL."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, help="LANES in the copied package")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    texts = {Path(name): Path(name).read_text() for name in args.files}
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)}, key=len, reverse=True)
    if not names:
        print("rename: no module found", file=sys.stderr)
        return 1
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lanes_set = args.lanes is None
    for path, text in texts.items():
        text = pattern.sub(lambda match: args.prefix + match.group(1), text)
        if args.lanes is not None:
            text, count = re.subn(r"parameter int LANES = \d+;", f"parameter int LANES = {args.lanes};", text)
            lanes_set = lanes_set or count == 1
        (out / path.name).write_text(text)

    if not lanes_set:
        print("rename: no LANES parameter found", file=sys.stderr)
        return 1
    print(f"rename: {len(names)} modules and packages of {len(texts)} files prefixed with {args.prefix} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
