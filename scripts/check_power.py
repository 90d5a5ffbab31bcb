#!/usr/bin/env python3
"""Holds a measured total power to an upper bound."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", required=True, help="total.txt of the power step")
    parser.add_argument("--max", type=float, required=True, help="largest total allowed, in mW")
    parser.add_argument("--label", default="power")
    args = parser.parse_args()

    if not args.max > 0:
        print(f"{args.label}: cannot run: bound of {args.max} mW: FAIL")
        return 1
    try:
        text = open(args.total).read()
    except OSError as error:
        print(f"{args.label}: cannot run: {error}: FAIL")
        return 1
    match = re.fullmatch(r"total (\d+\.\d+) mW, internal \d+\.\d+, switching \d+\.\d+, leakage \d+\.\d+\n", text)
    if not match:
        print(f"{args.label}: cannot read {args.total}: FAIL")
        return 1

    total = float(match.group(1))
    margin = 100 * (total / args.max - 1)
    verdict = "pass" if total <= args.max else "FAIL"
    side = "above" if margin > 0 else "below"
    print(f"{args.label}: {total:.3f} mW, {abs(margin):.1f}% {side} the bound of {args.max:.3f} mW: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
