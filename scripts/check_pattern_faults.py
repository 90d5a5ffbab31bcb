#!/usr/bin/env python3
"""Faults that the fault list gives as detected, planted in the final netlist and run with their patterns."""

import argparse
import random
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stil as stil_reader  # noqa: E402
from check_patterns import (PROTOCOL_TIMING, CheckError, Design, compare_run, direct_bench,  # noqa: E402
                            direct_inputs, read_direct_results, serial_bench, simulate, write_direct_memories,
                            write_periods)
from fault_list import FaultError, plant, read_faults  # noqa: E402

FALSE_CLAIM_CLASSES = ("UU", "TI", "RE")
POSSIBLE = "PT"


def false_claim(faults):
    """A fault that no pattern can detect, listed here as detected by pattern 0."""
    for kind in FALSE_CLAIM_CLASSES:
        for fault in faults:
            if fault["class"] == kind:
                return dict(fault, **{"class": "DS", "pattern": 0, "claimed_from": kind})
    raise FaultError(f"the fault list has no {', '.join(FALSE_CLAIM_CLASSES)} fault to claim as detected")


def detection(design, outputs, pattern, capture, good, faulty):
    """Bits where the faulty response is the complement of the STIL's expected value, while the fault-free
    simulation agrees with the STIL; an x in the faulty response does not count."""
    _, good_wrong = compare_run(design, outputs, pattern, capture, *good)
    _, faulty_wrong = compare_run(design, outputs, pattern, capture, *faulty)
    good_bad = {where for where, _, _ in good_wrong}
    return [(where, want, seen) for where, want, seen in faulty_wrong
            if where not in good_bad and seen in "01"]


def read_chain_mismatches(path):
    """{run: {(period, output): value}} from the serial bench's list of mismatches."""
    seen = {}
    if not path.exists():
        raise CheckError(f"no {path}")
    for line in path.read_text().split("\n"):
        if line.strip():
            run, period, output, value = line.split()
            seen.setdefault(int(run), {})[(int(period), int(output))] = value
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True, help="the generator's fault list")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sample", type=int, default=200, help="DS faults of single captures")
    parser.add_argument("--seed", type=int, default=5101)
    parser.add_argument("--multi-sample", type=int, default=100, help="DS faults of multi-pulse patterns")
    parser.add_argument("--multi-seed", type=int, default=5103)
    parser.add_argument("--chain-sample", type=int, default=20, help="DC faults run through the chain test")
    parser.add_argument("--false-claim", action="store_true",
                        help="add a redundant, unused or tied fault as detected by pattern 0 and by the chain test")
    parser.add_argument("--possible-claim", type=int, default=0, metavar="COUNT",
                        help="add up to COUNT PT faults as DS by their multi-pulse pattern")
    parser.add_argument("--label", default="planted faults")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    label = args.label
    try:
        faults = read_faults(args.faults)
        stil = stil_reader.read(args.stil)
        design = Design(args.netlist, args.chains, args.top, stil)
        _, patterns, _ = stil_reader.expand(stil, shifts=False)
        if len(design.macros) == 0 and any(pattern["pulses"] > 1 for pattern in patterns):
            raise CheckError("multi-pulse patterns but no SRAM macro in the netlist")

        # The samples, drawn from the detected faults in the list's order: those of single captures, as in
        # release 5.1, and those of multi-pulse patterns
        multi_patterns = {pattern["number"] for pattern in patterns if pattern["pulses"] > 1}
        detected = [fault for fault in faults if fault["class"] == "DS" and fault["pattern"] not in multi_patterns]
        multi_detected = [fault for fault in faults if fault["class"] == "DS" and fault["pattern"] in multi_patterns]
        if not detected:
            raise CheckError(f"{args.faults} lists no DS fault of a single capture")
        if multi_patterns and not multi_detected:
            raise CheckError(f"{args.faults} lists no DS fault of the {len(multi_patterns)} multi-pulse patterns")
        count = min(args.sample, len(detected))
        sample = random.Random(args.seed).sample(detected, count)
        multi_count = min(args.multi_sample, len(multi_detected))
        sample += random.Random(args.multi_seed).sample(multi_detected, multi_count)
        claim = false_claim(faults) if args.false_claim else None
        if claim:
            sample.append(claim)
        possible = [fault for fault in faults if fault["class"] == POSSIBLE]
        if args.possible_claim:
            if not possible:
                raise CheckError(f"{args.faults} lists no PT fault to claim as detected")
            claimed = random.Random(args.multi_seed + 1).sample(possible, min(args.possible_claim, len(possible)))
            sample += [dict(fault, **{"class": "DS", "claimed_from": POSSIBLE}) for fault in claimed]
        wrong = [fault for fault in possible if fault["pattern"] not in multi_patterns]
        if wrong:
            raise CheckError(f"fault list line {wrong[0]['line']}: PT fault of pattern {wrong[0]['pattern']}, "
                             f"which is no multi-pulse pattern")
        chain_faults = [fault for fault in faults if fault["class"] == "DC"]
        chain_sample = random.Random(args.seed + 1).sample(chain_faults, min(args.chain_sample, len(chain_faults)))
        chain_count = len(chain_sample)
        if claim:
            chain_sample.append(dict(claim, **{"class": "DC", "pattern": "chain"}))
        numbers = {pattern["number"]: index for index, pattern in enumerate(patterns)}
        beyond = [fault for fault in sample if fault["pattern"] not in numbers]
        if beyond:
            raise CheckError(f"fault list line {beyond[0]['line']} names pattern {beyond[0]['pattern']}, which the "
                             f"STIL lacks")

        # One netlist for all: each fault under an enable of its own
        text = Path(args.netlist).read_text()
        planted = plant(text, args.top, sample + chain_sample, "enable")
    except (CheckError, FaultError, stil_reader.StilError) as error:
        print(f"{label}: cannot run: {error}: FAIL")
        return 1

    outputs = [name for name, direction in stil["signals"].items() if direction == "Out"]
    inputs = [name for name, direction in stil["signals"].items() if direction == "In"]
    captures, held, stimulus, shifting = direct_inputs(stil, patterns)
    used = sorted({numbers[fault["pattern"]] for fault in sample})
    runs = [(index, 0) for index in used] + [(numbers[fault["pattern"]], number + 1)
                                              for number, fault in enumerate(sample)]
    count_all = len(sample) + len(chain_sample)
    chain_work = work / "chain"
    try:
        write_direct_memories(work, design, patterns, held, stimulus, runs, shifting)
        bench = direct_bench(design, inputs, outputs, len(patterns), len(runs), work, faults=count_all)
        chain_periods, _, _ = stil_reader.expand(stil, last_pattern=-1)
        write_periods(chain_work, chain_periods, inputs, outputs)
        chain_runs = [0] + [len(sample) + number + 1 for number in range(len(chain_sample))]
        chain_bench = serial_bench(design, inputs, outputs, len(chain_periods), chain_work, PROTOCOL_TIMING,
                                   chain_runs, count_all)
        with ThreadPoolExecutor(max_workers=2) as pool:
            direct_job = pool.submit(simulate, work, planted, bench, "pattern_direct_tb", args.models, args.timeout)
            chain_job = pool.submit(simulate, chain_work, planted, chain_bench, "pattern_serial_tb", args.models,
                                    args.timeout)
            status, log, seconds = direct_job.result()
            chain_status, chain_log, chain_seconds = chain_job.result()
        text = log.read_text() if log.exists() else ""
        if status != 0 or "DONE" not in text:
            raise CheckError(f"the simulation ended without its dumps (exit {status}, log {log})")
        strobes, unloads = read_direct_results(work, len(runs), design, outputs)
        chain_text = chain_log.read_text() if chain_log.exists() else ""
        if chain_status != 0 or "RESULT" not in chain_text:
            raise CheckError(f"the chain test simulation ended without a result (exit {chain_status}, "
                             f"log {chain_log})")
        chain_seen = read_chain_mismatches(chain_work / "mismatches.txt")
    except (CheckError, stil_reader.StilError) as error:
        print(f"{label}: cannot run: {error}: FAIL")
        return 1

    good = {runs[index][0]: (strobes[index], unloads[index]) for index in range(len(used))}
    good_mismatches = 0
    for index in used:
        _, wrong = compare_run(design, outputs, patterns[index], captures[patterns[index]["number"]], *good[index])
        good_mismatches += len(wrong)
    missed = []
    outcome = {}
    rows = []
    for number, fault in enumerate(sample):
        run = len(used) + number
        index = numbers[fault["pattern"]]
        pattern = patterns[index]
        hits = detection(design, outputs, pattern, captures[pattern["number"]], good[index],
                         (strobes[run], unloads[run]))
        kind = fault.get("claimed_from", "DS")
        key = f"{kind} claimed DS" if kind != "DS" else "DS, multi-pulse" if pattern["pulses"] > 1 else "DS"
        outcome[key] = outcome.get(key, [0, 0])
        outcome[key][0 if hits else 1] += 1
        name = f"{fault['instance']} {fault['pin']} stuck-at {fault['value']}, pattern {fault['pattern']}"
        if hits:
            rows.append(f"  detected {name}: {hits[0][0]} expected {hits[0][1]}, faulty {hits[0][2]}")
        else:
            missed.append(f"  not detected {name} (fault list line {fault['line']}"
                          f"{', listed as ' + kind + ' and claimed here' if kind != 'DS' else ''})")

    chain_good = chain_seen.get(0, {})
    for number, fault in enumerate(chain_sample):
        hits = [key for key, seen in chain_seen.get(number + 1, {}).items()
                if key not in chain_good and seen in "01"]
        kind = fault.get("claimed_from")
        key = f"{kind} claimed DC" if kind else "DC"
        outcome[key] = outcome.get(key, [0, 0])
        outcome[key][0 if hits else 1] += 1
        name = f"{fault['instance']} {fault['pin']} stuck-at {fault['value']}, chain test"
        if hits:
            rows.append(f"  detected {name}: {len(hits)} unload bits differ")
        else:
            missed.append(f"  not detected {name} (fault list line {fault['line']}"
                          f"{', listed as ' + kind + ' and claimed here' if kind else ''})")

    print(f"Netlist {args.netlist}, STIL {args.stil}, fault list {args.faults}")
    every_multi = " (all of them)" if multi_count == len(multi_detected) else ""
    print(f"DS faults listed: {len(detected)} of single captures, sampled {count} with seed {args.seed}"
          f"{' (all of them)' if count == len(detected) else ''}; {len(multi_detected)} of multi-pulse patterns, "
          f"sampled {multi_count} with seed {args.multi_seed}{every_multi}; each run with its pattern loaded into "
          f"the cells, the SRAMs from unknown contents in multi-pulse patterns")
    print(f"PT faults listed: {len(possible)}"
          f"{f'; {args.possible_claim} asked to be claimed as DS by their pattern' if args.possible_claim else ''}")
    print(f"DC faults listed: {len(chain_faults)}; sampled {chain_count} with seed {args.seed + 1}"
          f"{' (all of them)' if chain_count == len(chain_faults) else ''}, each run through the chain test "
          f"at the pads ({len(chain_good)} fault-free mismatches, {chain_seconds:.0f} s)")
    if claim:
        claimed = claim
        print(f"Claimed as DS by pattern 0 and as DC: {claimed['instance']} {claimed['pin']} stuck-at "
              f"{claimed['value']}, listed as {claimed['claimed_from']} (line {claimed['line']})")
    print(f"Patterns run fault-free: {len(used)}, {good_mismatches} expected bits unlike the STIL; "
          f"simulation {seconds:.0f} s")
    for kind, (hit, miss) in outcome.items():
        print(f"  {kind}: {hit} detected, {miss} not detected")
    for line in rows[:5]:
        print(line)
    for line in missed[:20]:
        print(line)
    (work / "outcome.txt").write_text("\n".join(rows + missed) + "\n")
    failed = bool(missed) or good_mismatches > 0 or bool(chain_good) or count == 0
    total = len(sample) + len(chain_sample)
    print(f"{label}: {total - len(missed)} of {total} faults detected by their pattern or the chain test, "
          f"{good_mismatches + len(chain_good)} fault-free mismatches: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
