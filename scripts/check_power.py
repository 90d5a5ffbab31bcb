#!/usr/bin/env python3
"""Holds a measured total power to a cut below a reference figure."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", required=True, help="total.txt of the power step")
    parser.add_argument("--reference", type=float, required=True, help="reference figure in mW")
    parser.add_argument("--cut", type=float, required=True, help="least cut below the reference, in percent")
    parser.add_argument("--label", default="power")
    args = parser.parse_args()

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
    bound = args.reference * (1 - args.cut / 100)
    cut = 100 * (1 - total / args.reference)
    verdict = "pass" if total <= bound else "FAIL"
    print(f"{args.label}: {total:.3f} mW, {cut:.1f}% below {args.reference:.3f} mW "
          f"(at most {bound:.3f} mW, {args.cut:.0f}% below): {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
