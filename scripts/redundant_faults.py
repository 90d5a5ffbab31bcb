#!/usr/bin/env python3
"""Netlists for the redundancy proofs of RE faults, each with its pin tied, for the capture and the reset pattern."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fault_list import FaultError, hold_state, instance_spans, plant, read_faults  # noqa: E402

PAD_ONLY = re.compile(r"^\s*(bondpad\w*|sg13g2_Corner|sg13g2_Filler\w*)\s+\S+\s*\(.*?\)\s*;[ \t]*\n", re.M | re.S)

# Pad cells pass their signals through, so that held inputs reach the core
PADS = """module sg13g2_IOPadIn (output p2c, input pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=5102)
    parser.add_argument("--false-redundant", action="store_true",
                        help="add a fault that the list gives as detected, claimed here as redundant")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        faults = read_faults(args.faults)
        text = PAD_ONLY.sub("", Path(args.netlist).read_text())
        redundant = [fault for fault in faults if fault["class"] == "RE"]
        chosen = random.Random(args.seed).sample(redundant, min(args.count, len(redundant)))
        if args.false_redundant:
            detected = [fault for fault in faults if fault["class"] == "DS"]
            if not detected:
                raise FaultError("no DS fault to claim as redundant")
            chosen.append(dict(detected[0], claimed="DS"))
        if not chosen:
            raise FaultError(f"{args.faults} lists no RE fault")
        out.mkdir(parents=True, exist_ok=True)
        (out / "lib").mkdir(exist_ok=True)
        (out / "lib/pads.v").write_text(PADS)
        (out / "good").mkdir(exist_ok=True)
        (out / "good/netlist.v").write_text(text)
        (out / "good/hold.v").write_text(hold_state(text, args.top))
        lines = []
        index = instance_spans(text, args.top)
        for number, fault in enumerate(chosen):
            folder = out / f"fault_{number}"
            folder.mkdir(exist_ok=True)
            faulty = plant(text, args.top, [fault], "tie", index)
            (folder / "netlist.v").write_text(faulty)
            (folder / "hold.v").write_text(hold_state(faulty, args.top))
            claimed = f" (listed as {fault['claimed']}, claimed redundant here)" if "claimed" in fault else ""
            lines.append(f"fault_{number} {fault['instance']} {fault['pin']} {fault['value']} "
                         f"line {fault['line']}{claimed}")
    except (FaultError, OSError) as error:
        print(f"redundancy proofs: cannot run: {error}: FAIL")
        return 1
    (out / "chosen.txt").write_text("\n".join(lines) + "\n")
    print(f"RE faults listed: {len(redundant)}; chosen {len(chosen) - args.false_redundant} with seed {args.seed}"
          f"{' (all of them)' if len(redundant) <= args.count else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
