#!/usr/bin/env python3
"""Worst setup and hold slack of the flow's final timing beside those of a sign-off run."""

import argparse
import json
import re
import sys

NAME = "final timing"


class CannotRun(Exception):
    pass


def read_flow(path):
    """The summary table: the hashes of what was read, and each scene's slacks in ns."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no flow summary: {error}")
    inputs = {}
    scenes = {}
    header = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if len(words) == 5 and words[1] == "layout" and words[3] == "sha256":
                inputs["layout"] = words[4]
            elif len(words) == 6 and words[1] == "sdc" and words[4] == "sha256":
                inputs[f"sdc {words[2]}"] = words[5]
            else:
                raise CannotRun(f"{path}:{number}: unread line: {line}")
            continue
        if words[0] == "mode" and not header:
            header = True
            continue
        if not header or len(words) != 9 or words[7] != "/":
            raise CannotRun(f"{path}:{number}: unread line: {line}")
        try:
            setup, hold = float(words[2]), float(words[4])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unread slack: {line}")
        if (words[0], words[1]) in scenes:
            raise CannotRun(f"{path}:{number}: scene {words[0]} {words[1]} given twice")
        scenes[words[0], words[1]] = {"setup": setup, "hold": hold, "ends": (words[6], words[8])}
    if not scenes:
        raise CannotRun(f"{path}: no scene")
    if "layout" not in inputs:
        raise CannotRun(f"{path}: no layout line")
    return inputs, scenes


def read_signoff(path, corners):
    """Sign-off's slack figures by scene, and the hashes of the files that it read."""
    try:
        report = json.load(open(path))
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"no sign-off figures in {path}: {error}")
    slacks = {}
    for key, value in figures.items():
        found = re.fullmatch(r"(setup|hold)_slack_(.+)_ns", key)
        if not found:
            continue
        scene = found.group(2)
        corner = next((name for name in corners if scene.endswith("_" + name)), None)
        if corner is None:
            raise CannotRun(f"{path}: figure {key} names a corner that the flow does not time")
        if not isinstance(value, (int, float)):
            raise CannotRun(f"{path}: figure {key} is not a number")
        slacks.setdefault((scene[: -len(corner) - 1], corner), {})[found.group(1)] = float(value)
    if not slacks:
        raise CannotRun(f"{path}: no setup_slack_MODE_CORNER_ns figures")
    return report.get("inputs"), slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="summary.txt of the final timing stage")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--tolerance-ps", type=float, default=25.0)
    args = parser.parse_args()

    try:
        inputs, flow = read_flow(args.flow)
        read, signoff = read_signoff(args.signoff, {corner for _, corner in flow})
        if not isinstance(read, dict):
            raise CannotRun(f"{args.signoff} does not list the files that it read")
        hashes = set(read.values())
        for label, digest in sorted(inputs.items()):
            if digest not in hashes:
                raise CannotRun(f"sign-off read another {label} than the flow (sha256 {digest[:12]})")
    except CannotRun as error:
        print(f"{NAME}: cannot run: {error}")
        return 1

    faults = []
    rows = []
    for scene in sorted(set(flow) | set(signoff)):
        for check in ("setup", "hold"):
            ours = flow.get(scene, {}).get(check)
            theirs = signoff.get(scene, {}).get(check)
            if ours is None or theirs is None:
                side = "the flow" if ours is None else "sign-off"
                rows.append((*scene, check, ours, theirs, None, f"missing in {side}"))
                faults.append(f"{' '.join(scene)} {check} missing in {side}")
                continue
            difference = (ours - theirs) * 1000
            verdict = "ok" if abs(difference) <= args.tolerance_ps else "OFF"
            if verdict == "OFF":
                faults.append(f"{' '.join(scene)} {check} {difference:+.1f} ps")
            rows.append((*scene, check, ours, theirs, difference, verdict))

    print(f"{'mode':<6} {'corner':<16} {'check':<5} {'flow ns':>9} {'sign-off ns':>11} {'diff ps':>8}")
    for mode, corner, check, ours, theirs, difference, verdict in rows:
        shown = [f"{value:.4f}" if value is not None else "-" for value in (ours, theirs)]
        step = f"{difference:+.1f}" if difference is not None else "-"
        print(f"{mode:<6} {corner:<16} {check:<5} {shown[0]:>9} {shown[1]:>11} {step:>8}  {verdict}")

    if faults:
        print(f"{NAME}: {len(faults)} of {len(rows)} slacks missing or off sign-off's by more than "
              f"{args.tolerance_ps:g} ps ({'; '.join(faults)}): FAIL")
        return 1
    print(f"{NAME}: {len(rows)} slacks within {args.tolerance_ps:g} ps of sign-off's: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
