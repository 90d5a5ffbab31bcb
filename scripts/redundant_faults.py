#!/usr/bin/env python3
"""Netlists for the redundancy proofs of RE faults, each with its pin tied, for the capture and the reset pattern."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_patterns import CheckError, read_raw  # noqa: E402
from fault_list import FaultError, hold_state, instance_spans, is_output, plant, read_faults  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")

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


class Netlist:
    """Cells and the input pins on each net, to follow a fault's effect forward."""

    def __init__(self, path, top):
        _, _, self.cells = read_raw(path, top)
        self.sinks = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not is_output(cell, pin):
                    self.sinks.setdefault(net.strip(), []).append((name, pin))

    def one_net_cell(self, name):
        cell, pins = self.cells[name]
        return SCAN_FLOP.fullmatch(cell) and pins.get("D", "").strip() == pins.get("SCD", "?").strip()

    def scan_enable_only(self, name, pin, depth=0):
        """True where the effect of the pin reaches nothing but scan enables of cells whose data and scan
        data are one net, through buffers and inverters."""
        if name not in self.cells or depth > 50:
            return False
        cell, pins = self.cells[name]
        if is_output(cell, pin):
            net = pins.get(pin, "").strip()
        elif SCAN_FLOP.fullmatch(cell):
            return pin == "SCE" and bool(self.one_net_cell(name))
        elif PASSING.fullmatch(cell) and pin == "A":
            output = "X" if "X" in pins else "Y"
            net = pins.get(output, "").strip()
        else:
            return False
        sinks = self.sinks.get(net, [])
        return bool(sinks) and all(self.scan_enable_only(sink, sink_pin, depth + 1) for sink, sink_pin in sinks)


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
    parser.add_argument("--scan-enable", action="store_true",
                        help="only RE faults that reach nothing but scan enables of cells whose data and scan "
                             "data are one net; with --false-redundant, a detected scan-enable stuck-at 0 of "
                             "another cell")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        faults = read_faults(args.faults)
        text = PAD_ONLY.sub("", Path(args.netlist).read_text())
        redundant = [fault for fault in faults if fault["class"] == "RE"]
        listed = len(redundant)
        if args.scan_enable:
            netlist = Netlist(args.netlist, args.top)
            redundant = [fault for fault in redundant if netlist.scan_enable_only(fault["instance"], fault["pin"])]
        chosen = random.Random(args.seed).sample(redundant, min(args.count, len(redundant)))
        if args.false_redundant:
            detected = [fault for fault in faults if fault["class"] == "DS"]
            if args.scan_enable:
                detected = [fault for fault in faults if fault["class"] in ("DS", "DC")]
                detected = [fault for fault in detected if fault["pin"] == "SCE" and fault["value"] == 0 and
                            fault["instance"] in netlist.cells and
                            SCAN_FLOP.fullmatch(netlist.cells[fault["instance"]][0]) and
                            not netlist.one_net_cell(fault["instance"])]
            if not detected:
                raise FaultError("no detected fault to claim as redundant")
            chosen.append(dict(detected[0], claimed=detected[0]["class"]))
        if not chosen:
            raise FaultError(f"{args.faults} lists no RE fault{' of a scan enable' if args.scan_enable else ''}")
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
    except (FaultError, CheckError, OSError) as error:
        print(f"redundancy proofs: cannot run: {error}: FAIL")
        return 1
    (out / "chosen.txt").write_text("\n".join(lines) + "\n")
    kind = "that reach only scan enables of cells with data and scan data on one net" if args.scan_enable else ""
    print(f"RE faults listed: {listed}{f', {len(redundant)} of them {kind}' if args.scan_enable else ''}; chosen "
          f"{len(chosen) - args.false_redundant} with seed {args.seed}"
          f"{' (all of them)' if len(redundant) <= args.count else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
