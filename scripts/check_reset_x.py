#!/usr/bin/env python3
"""Control outputs known after the least reset, in a four-state simulation of the RTL from an all-X start."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "unfolder_chip"


def kit_models(kit, srams):
    sram = Path(kit) / "sg13g2_sram/verilog"
    models = [sram / f"{macro}.v" for macro in srams] + [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [Path(kit) / "sg13g2_io/verilog/sg13g2_io.v", Path(kit) / "sg13g2_stdcell/verilog/sg13g2_udp.v",
               Path(kit) / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--design", default="design.json", help="design description: files, defines, top and SRAMs")
    parser.add_argument("--rtl", nargs="*", help="design files in place of the description's list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.load(open(ROOT / args.design))
        top, srams, defines = design["top"], design["macros"], design.get("defines") or []
    except (OSError, ValueError, KeyError) as error:
        print(f"reset X: cannot run: no design description {args.design}: {error!r}")
        return 1
    if isinstance(defines, dict):
        defines = [name if value in (None, "") else f"{name}={value}" for name, value in defines.items()]

    # The bench names the chip by the released top; another build's top takes its place.
    bench = (Path(__file__).parent / "reset_x_tb.sv").read_text()
    if bench.count(f"  {BENCH_TOP} dut (") != 1:
        print("reset X: cannot run: the bench has no one chip instance")
        return 1
    (work / "reset_x_tb.sv").write_text(bench.replace(f"  {BENCH_TOP} dut (", f"  {top} dut ("))

    rtl = args.rtl or [str(ROOT / name) for name in design["files"]]
    files = rtl + [str(path) for path in kit_models(args.kit, srams)] + [str(work / "reset_x_tb.sv")]
    missing = [name for name in files if not Path(name).exists()]
    if missing:
        print(f"reset X: cannot run: missing {missing[0]}")
        return 1
    (work / "files.f").write_text("".join(f"+define+{define}\n" for define in defines) + "\n".join(files) + "\n")
    log = work / "sim.log"
    status = subprocess.run([str(ROOT / "tools/simulate.sh"), str(work / "files.f"), "reset_x_tb", str(log),
                             str(args.timeout)]).returncode

    text = log.read_text() if log.exists() else ""
    result = re.search(r"^RESULT samples (\d+) errors (\d+)", text, re.M)
    released = re.search(r"^RESET released at ([\d.]+) ns", text, re.M)
    if not result or not released:
        print(f"reset X: cannot run: the simulation ended without a result (exit {status}, log {log})")
        return 1
    samples, errors = int(result.group(1)), int(result.group(2))
    print(f"{'Run of ' + top:<34}{'value':>12}")
    print(f"{'reset released at (ns)':<34}{released.group(1):>12}")
    print(f"{'clk cycles checked after it':<34}{samples:>12}")
    print(f"{'cycles with an unknown output':<34}{errors:>12}")
    print(f"{'simulator exit':<34}{status:>12}")
    for line in re.findall(r"^UNKNOWN .*$", text, re.M)[:5]:
        print(f"  {line}")
    failed = errors > 0 or status != 0 or samples == 0
    print(f"reset X: busy, link_clk, link_data and spi_miso known in {samples - errors} of {samples} clk cycles "
          f"after a 16-cycle reset from all X: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
