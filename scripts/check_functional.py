#!/usr/bin/env python3
"""Checks of the functional test's STIL file: at the pads of the final netlist (with or without the layout's
delays), the tester timing rule, and faults that the grading lists as detected, planted in the netlist."""

import argparse
import bisect
import random
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_patterns import SRAM, CheckError  # noqa: E402
from fault_list import FaultError, plant  # noqa: E402
from functional_test import BENCH_INPUTS, BENCH_OUTPUTS, PERIOD_NS, RunError, run_bench  # noqa: E402

CLOCKS = ("clk", "adc_clk", "spi_sclk")
MARGIN_NS = 10.0
MISMATCHES_SHOWN = 12


class StilError(Exception):
    pass


# STIL

def read_stil(path):
    """Signals, groups, waveform times and the periods of a functional STIL file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise StilError(f"cannot read {path}: {error}")
    signals = re.search(r"\bSignals\s*\{(.*?)\}", text, re.S)
    groups = re.search(r"\bSignalGroups\s*\{(.*?)\n\}", text, re.S)
    table = re.search(r'WaveformTable\s+"functional_wft"\s*\{(.*?)\n  \}', text, re.S)
    pattern = re.search(r'Pattern\s+"functional"\s*\{(.*)\}\s*$', text, re.S)
    if not (signals and groups and table and pattern):
        raise StilError(f"{path}: no Signals, SignalGroups, functional_wft or Pattern block")
    order = re.findall(r'"([^"]+)"\s+(In|Out)\s*;', signals.group(1))
    found = dict(re.findall(r'"(\w+)"\s*=\s*\'([^\']*)\'', groups.group(1)))
    members = {name: re.findall(r'"([^"]+)"', found.get(name, "")) for name in ("data_inputs", "all_outputs")}
    inputs = [name for name, direction in order if direction == "In"]
    outputs = [name for name, direction in order if direction == "Out"]
    if members["data_inputs"] != [name for name in inputs if name not in CLOCKS] or \
       members["all_outputs"] != outputs or any(clock not in inputs for clock in CLOCKS):
        raise StilError(f"{path}: the groups are not the Signals' inputs and outputs in order")

    # Waveforms
    waves = table.group(1)
    period = re.search(r"Period\s+'(\d+(?:\.\d+)?)ns'", waves)
    times = {}
    for name in ("data_inputs", "adc_clk", "spi_sclk"):
        entry = re.search(rf'"{name}"\s*\{{\s*01\s*\{{\s*\'(\d+(?:\.\d+)?)ns\'\s*D/U;\s*\}}\s*\}}', waves)
        if not entry:
            raise StilError(f"{path}: no 01 waveform of {name}")
        times[name] = float(entry.group(1))
    clock = re.search(r'"clk"\s*\{\s*0\s*\{\s*\'0ns\'\s*D;\s*\}\s*P\s*\{\s*\'0ns\'\s*D;\s*\'(\d+(?:\.\d+)?)ns\'\s*U;'
                      r'\s*\'(\d+(?:\.\d+)?)ns\'\s*D;\s*\}\s*\}', waves)
    strobe = re.search(r'"all_outputs"\s*\{\s*X\s*\{\s*\'0ns\'\s*X;\s*\}\s*LH\s*\{\s*\'0ns\'\s*X;\s*'
                       r'\'(\d+(?:\.\d+)?)ns\'\s*L/H;\s*\}\s*\}', waves)
    if not (period and clock and strobe):
        raise StilError(f"{path}: the waveform table lacks the period, clk's pulse or the strobe")
    times.update(period=float(period.group(1)), clk_rise=float(clock.group(1)), clk_fall=float(clock.group(2)),
                 strobe=float(strobe.group(1)))

    # Vectors
    body = pattern.group(1)
    periods = []
    width = {"data_inputs": len(members["data_inputs"]), "all_outputs": len(outputs)}
    statement = re.compile(r'(V|W|Ann)\s*(\{\*.*?\*\}|\{[^}]*\}|"[^"]*"\s*;)', re.S)
    position = 0
    for found in statement.finditer(body):
        if body[position:found.start()].strip():
            raise StilError(f"{path}: unread text in the Pattern block: '{body[position:found.start()].strip()[:40]}'")
        position = found.end()
        if found.group(1) != "V":
            continue
        values = dict(re.findall(r'"(\w+)"\s*=\s*([01PLHX]+)\s*;', found.group(2)))
        if set(values) != {"clk", "adc_clk", "spi_sclk", "data_inputs", "all_outputs"} or \
           any(len(values[name]) != size for name, size in width.items()) or values["clk"] not in ("0", "P") or \
           values["adc_clk"] not in "01" or values["spi_sclk"] not in "01" or \
           set(values["data_inputs"]) - set("01") or set(values["all_outputs"]) - set("LHX"):
            raise StilError(f"{path}: vector {len(periods)} does not give every signal once in its form")
        row = dict(zip(members["data_inputs"], values["data_inputs"]))
        row.update(clk=values["clk"], adc_clk=values["adc_clk"], spi_sclk=values["spi_sclk"])
        periods.append((row, dict(zip(outputs, values["all_outputs"]))))
    if body[position:].strip():
        raise StilError(f"{path}: unread text at the Pattern block's end")
    if not periods:
        raise StilError(f"{path}: no vector")
    return {"signals": order, "inputs": inputs, "outputs": outputs, "times": times, "periods": periods}


def bench_records(stil, last=None):
    """Testbench records from the STIL's vectors, up to period last."""
    if set(stil["outputs"]) != set(BENCH_OUTPUTS) or \
       set(stil["inputs"]) - set(CLOCKS) != set(BENCH_INPUTS) - {"adc_clk", "spi_sclk"}:
        raise StilError("the STIL's signals are not the testbench's ports")
    times = stil["times"]
    if (times["period"], times["data_inputs"], times["adc_clk"], times["spi_sclk"], times["clk_rise"],
            times["clk_fall"]) != (PERIOD_NS, 0, 10, 10, 20, 30):
        raise StilError("the testbench applies one waveform table only: a 40 ns period, inputs at 0 ns, adc_clk and "
                        "spi_sclk at 10 ns, clk high from 20 to 30 ns")
    if not times["clk_fall"] < times["strobe"] < PERIOD_NS or times["strobe"] != int(times["strobe"]):
        raise StilError(f"the testbench strobes at whole ns between clk's fall and the period's end, not at "
                        f"{times['strobe']:g} ns")
    records = []
    for row, expected in stil["periods"][:None if last is None else last + 1]:
        drive = "".join(row.get(name, "0") for name in BENCH_INPUTS)
        care = "".join("0" if expected[name] == "X" else "1" for name in BENCH_OUTPUTS)
        value = "".join("1" if expected[name] == "H" else "0" for name in BENCH_OUTPUTS)
        records.append(("1" if row["clk"] == "P" else "0") + drive + care + value)
    return records


def mismatches(work, stil):
    listed = []
    path = work / "mismatches.txt"
    if not path.exists():
        raise CheckError(f"no {path}")
    for line in path.read_text().split("\n"):
        if line.strip():
            period, index, seen = line.split()
            name = BENCH_OUTPUTS[len(BENCH_OUTPUTS) - 1 - int(index)]
            listed.append((int(period), name, stil["periods"][int(period)][1][name], seen))
    return listed


# Pads

def flip(source, target):
    """A copy of the STIL with the first expected H of the last vector that has one turned to L."""
    text = Path(source).read_text()
    lines = text.split("\n")
    for number in reversed(range(len(lines))):
        found = re.search(r'("all_outputs" = )([LHX]+)', lines[number])
        if found and "H" in found.group(2):
            strobes = found.group(2)
            index = strobes.index("H")
            lines[number] = lines[number][:found.start(2)] + strobes[:index] + "L" + strobes[index + 1:] + \
                lines[number][found.end(2):]
            Path(target).write_text("\n".join(lines))
            return number + 1, index
    raise StilError(f"{source}: no expected H")


def check_pads(args, stil, work):
    records = bench_records(stil)
    sdf = tuple(args.sdf) if args.sdf else None
    strobes, compared, mismatched, seconds = run_bench(work, Path(args.netlist).read_text(), args.top, records,
                                                       args.models, int(stil["times"]["strobe"]), args.timeout, sdf)
    listed = mismatches(work, stil)
    if len(listed) != mismatched:
        raise CheckError(f"{mismatched} mismatches counted but {len(listed)} listed")
    unknown = sum(value not in "01" for row in strobes for value in row.values())
    print(f"Pads: {len(records)} periods, {compared} strobes compared, {mismatched} mismatched, {unknown} strobes "
          f"unknown in the simulation ({seconds:.0f} s)")
    for period, name, want, seen in listed[:MISMATCHES_SHOWN]:
        print(f"  period {period} {name}: expected {want}, simulated {seen}")

    # Where the outputs moved, nearest the strobe
    log = (work / "sim.log").read_text()
    for found in re.finditer(r"^CHANGES output (\d+) first ([\d.]+) ns, latest before the strobe ([\d.]+) ns, "
                             r"earliest after it ([\d.]+) ns", log, re.M):
        name = BENCH_OUTPUTS[len(BENCH_OUTPUTS) - 1 - int(found.group(1))]
        first, latest, after = (float(found.group(index)) for index in (2, 3, 4))
        if first >= PERIOD_NS:
            print(f"  {name:<14} never changes after the first period")
            continue
        print(f"  {name:<14} changes from {first:6.3f} to {latest:6.3f} ns into a period"
              f"{'' if after >= PERIOD_NS else f' and at {after:6.3f} ns'} (strobe {stil['times']['strobe']:g} ns)")

    bad = mismatched > 0 or compared == 0
    if sdf:
        report = work / "sim_violations.txt"
        if not report.exists():
            raise CheckError(f"the timed simulation wrote no {report.name}")
        violations = {}
        for line in report.read_text().split("\n")[1:]:
            fields = line.split("\t")
            if len(fields) >= 4:
                # the report gives ps; the first period settles the netlist out of its unknown start
                key = (fields[2], fields[3], float(fields[0]) < 1000 * PERIOD_NS)
                violations.setdefault(key, []).append(float(fields[0]))
        for (cell, check, settling), moments in sorted(violations.items()):
            macro = SRAM.fullmatch(cell) is not None
            bad |= not macro and not settling
            note = " (SRAM model: its notifier drives nothing, listed and not counted)" if macro else \
                " (first period, from the unknown start, not counted)" if settling else ""
            print(f"  timing violations: {len(moments)} {check} on {cell}, first at {min(moments) / 1000:.1f} ns{note}")
        if not violations:
            print("  timing violations: none")
    return bad, f"{compared - mismatched} of {compared} strobes as expected"


# Tester timing

def check_timing(stil):
    """Every input change against every edge of the clocks that sample it."""
    times = stil["times"]
    period_ns = times["period"]
    edges = {name: [] for name in CLOCKS}
    previous = {name: "0" for name in ("adc_clk", "spi_sclk")}
    for number, (row, _) in enumerate(stil["periods"]):
        start = number * period_ns
        if row["clk"] == "P":
            edges["clk"] += [start + times["clk_rise"], start + times["clk_fall"]]
        for name in ("adc_clk", "spi_sclk"):
            if row[name] != previous[name]:
                edges[name].append(start + times[name])
            previous[name] = row[name]
    samplers = {}
    for name in stil["inputs"]:
        if name in CLOCKS:
            continue
        if re.fullmatch(r"adc_(hg|lg)\[\d+\]", name):
            samplers[name] = ("adc_clk",)
        elif name in ("rst_n", "ts_sync"):
            samplers[name] = ("adc_clk", "clk")
        elif name == "spi_mosi":
            samplers[name] = ("spi_sclk",)
        elif name == "spi_cs_n":
            samplers[name] = ("spi_sclk", "clk")
        else:
            samplers[name] = ("clk",)
    closest = {}
    failures = []
    changes = 0
    last = {}
    for number, (row, _) in enumerate(stil["periods"]):
        moment = number * period_ns + times["data_inputs"]
        for name, clocks in samplers.items():
            if number and row[name] == last[name]:
                continue
            last[name] = row[name]
            if number == 0:
                continue
            changes += 1
            for clock in clocks:
                series = edges[clock]
                index = bisect.bisect_left(series, moment)
                near = min((abs(series[place] - moment) for place in (index - 1, index) if 0 <= place < len(series)),
                           default=float("inf"))
                if near < closest.get((name, clock), (float("inf"),))[0]:
                    closest[(name, clock)] = (near, number)
                if near < MARGIN_NS:
                    failures.append(f"period {number}: {name} changes {near:g} ns from an edge of {clock}")
    print(f"Tester timing: {len(stil['periods'])} periods, {changes} input changes, edges: "
          f"{', '.join(f'{clock} {len(series)}' for clock, series in edges.items())}")
    by_clock = {}
    for (name, clock), (near, number) in closest.items():
        if near < by_clock.get(clock, (float("inf"),))[0]:
            by_clock[clock] = (near, name, number)
    for clock, (near, name, number) in sorted(by_clock.items()):
        print(f"  closest to an edge of {clock}: {name} at {near:g} ns (period {number})")
    for line in failures[:MISMATCHES_SHOWN]:
        print(f"  {line}")
    if len(failures) > MISMATCHES_SHOWN:
        print(f"  ... {len(failures) - MISMATCHES_SHOWN} more")
    return bool(failures) or changes == 0, f"{changes} input changes, {len(failures)} nearer than {MARGIN_NS:g} ns"


# Faults

def read_graded(path):
    """[{"class", "instance", "pin", "value", "period", "line"}] of a grading list."""
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    faults = []
    for number, line in enumerate(lines, start=1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 7 or not re.fullmatch(r"[A-Z][A-Z0-9]{1,3}", fields[0]) or fields[3] not in ("0", "1") or \
           not (fields[4].isdigit() or fields[4] == "-") or not fields[6].isdigit():
            raise CheckError(f"{path}:{number}: unread line '{text}'")
        if fields[0] == "DF" and not fields[4].isdigit():
            raise CheckError(f"{path}:{number}: DF fault without a period")
        faults.append({"class": fields[0], "instance": fields[1], "pin": fields[2], "value": int(fields[3]),
                       "period": int(fields[4]) if fields[4].isdigit() else None, "line": number})
    if not faults:
        raise CheckError(f"{path}: no fault")
    return faults


def run_fault(args, stil, netlist, fault, number, work, last=None):
    """One fault tied in the netlist (or none), run to a few periods past its period; gives the definite
    mismatches."""
    folder = work / (f"fault_{number}" if fault else "fault_free")
    if fault:
        last = min(fault["period"] + args.beyond, len(stil["periods"]) - 1)
    records = bench_records(stil, last)
    text = plant(netlist, args.top, [fault], "tie") if fault else netlist
    _, compared, mismatched, seconds = run_bench(folder, text, args.top, records, args.models,
                                                 int(stil["times"]["strobe"]), args.timeout)
    listed = mismatches(folder, stil)
    definite = [entry for entry in listed if entry[3] in "01"]
    if not args.keep:
        (folder / "netlist.v").unlink(missing_ok=True)
        (folder / "periods.mem").unlink(missing_ok=True)
        (folder / "strobes.txt").unlink(missing_ok=True)
    return definite, len(listed), last, seconds


def check_faults(args, stil, work):
    faults = read_graded(args.graded)
    detected = [fault for fault in faults if fault["class"] == "DF"]
    if not detected:
        raise CheckError(f"{args.graded} lists no DF fault")
    sample = random.Random(args.seed).sample(detected, min(args.sample, len(detected)))
    if args.false_claim:
        undetectable = next((fault for fault in faults if fault["class"] == "NE"), None)
        if undetectable is None:
            raise CheckError(f"{args.graded} lists no NE fault to claim as detected")
        sample.append(dict(undetectable, **{"class": "DF", "period": len(stil["periods"]) - 1, "claimed": "NE"}))
    if not sample:
        raise CheckError("no fault to run")
    beyond = [fault for fault in sample if fault["period"] >= len(stil["periods"])]
    if beyond:
        raise CheckError(f"{args.graded}:{beyond[0]['line']}: period {beyond[0]['period']} is past the STIL's end")
    netlist = Path(args.netlist).read_text()
    started = time.time()
    longest = min(max(fault["period"] for fault in sample) + args.beyond, len(stil["periods"]) - 1)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        good_job = pool.submit(run_fault, args, stil, netlist, None, 0, work, longest)
        jobs = [pool.submit(run_fault, args, stil, netlist, fault, number, work) for number, fault in
                enumerate(sample)]
        results = [job.result() for job in jobs]
        _, good_listed, _, _ = good_job.result()
    elapsed = time.time() - started
    missed = []
    timing = {"at": 0, "before": 0, "after": 0}
    for fault, (definite, listed, last, seconds) in zip(sample, results):
        name = f"{fault['instance']} {fault['pin']} stuck-at {fault['value']}, period {fault['period']}"
        if fault.get("claimed"):
            name += f" (listed as {fault['claimed']}, claimed here)"
        if not definite:
            missed.append(f"  not detected by period {last}: {name} ({listed} unknown strobes)")
        else:
            first = definite[0][0]
            timing["at" if first == fault["period"] else "before" if first < fault["period"] else "after"] += 1
    print(f"Faults: {len(detected)} DF listed in {args.graded}; {len(sample)} run with seed {args.seed}, each to "
          f"{args.beyond} periods past its period, {args.jobs} side by side, {elapsed:.0f} s")
    print(f"  detected {len(sample) - len(missed)} (first mismatch at the listed period {timing['at']}, before it "
          f"{timing['before']}, after it {timing['after']}); not detected {len(missed)}")
    print(f"  without a fault, to period {longest}: {good_listed} strobes unlike the STIL")
    for line in missed[:MISMATCHES_SHOWN]:
        print(line)
    return bool(missed) or good_listed > 0, \
        f"{len(sample) - len(missed)} of {len(sample)} faults give a definite mismatch"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("pads", "timing", "faults"))
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--models", nargs="+")
    parser.add_argument("--work")
    parser.add_argument("--sdf", nargs=2, metavar=("FILE", "CORNER"), help="pads with the layout's delays")
    parser.add_argument("--flip", action="store_true", help="turn over one expected bit first")
    parser.add_argument("--graded", help="grading list with DF faults and their periods")
    parser.add_argument("--sample", type=int, default=120)
    parser.add_argument("--seed", type=int, default=5201)
    parser.add_argument("--beyond", type=int, default=4, help="periods run past a fault's period")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--false-claim", action="store_true", help="add an NE fault as detected")
    parser.add_argument("--keep", action="store_true", help="keep each fault's netlist and strobes")
    parser.add_argument("--label", default="functional test")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    label = args.label
    try:
        if args.mode != "timing" and not (args.netlist and args.models and args.work):
            raise CheckError(f"{args.mode} needs --netlist, --models and --work")
        if args.mode == "faults" and not args.graded:
            raise CheckError("faults needs --graded")
        stil_file = args.stil
        work = Path(args.work).resolve() if args.work else None
        if args.flip:
            work.mkdir(parents=True, exist_ok=True)
            stil_file = str(work / "flipped.stil")
            line, index = flip(args.stil, stil_file)
            print(f"Expected bit {index} of all_outputs turned over in line {line} of {stil_file}")
        stil = read_stil(stil_file)
        print(f"STIL {args.stil}: {len(stil['periods'])} periods, strobe {stil['times']['strobe']:g} ns")
        if args.mode == "pads":
            bad, verdict = check_pads(args, stil, work)
        elif args.mode == "timing":
            bad, verdict = check_timing(stil)
        else:
            bad, verdict = check_faults(args, stil, work)
    except (CheckError, StilError, RunError, FaultError) as error:
        print(f"{label}: cannot run: {error}: FAIL")
        return 1
    print(f"{label}: {verdict}: {'FAIL' if bad else 'pass'}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
