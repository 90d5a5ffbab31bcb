#!/usr/bin/env python3
"""Clock-path slew: applies only where the constraints set a clock-path transition limit."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    found = []
    for path in args.sdc:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"clock-path slew: cannot run: {error}")
            return 1
        text = re.sub(r"\\\n", " ", text)
        for number, line in enumerate(text.split("\n"), start=1):
            command = line.split("#")[0].strip()
            if re.match(r"set_max_transition\b", command) and "-clock_path" in command.split():
                found.append(f"{path}:{number}: {command}")

    print(f"{'Constraints':<40}{'clock-path limits':>18}")
    for path in args.sdc:
        print(f"{path:<40}{sum(item.startswith(path + ':') for item in found):>18}")
    if found:
        for item in found:
            print(f"  {item}")
        print("clock-path slew: the constraints now limit clock-path transitions, which this target does not "
              "measure yet: FAIL")
        return 1
    print("clock-path slew: not applicable, because no constraint sets set_max_transition -clock_path; "
          "clock slew is left to the sign-off timing checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
