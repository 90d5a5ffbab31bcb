#!/usr/bin/env python3
"""Reader of the scan pattern files, strict to the STIL subset of the test protocol."""

import re
import sys
from pathlib import Path

PERIOD_NS = 40.0
INPUT_NS = 0.0
STROBE_NS = 15.0
CLOCK_RISE_NS = 20.0
CLOCK_FALL_NS = 30.0
TABLE = "scan_wft"
GROUPS = ("all_inputs", "all_outputs", "pi", "po", "si", "so")
PROCEDURES = ("load_unload", "capture", "reset_capture")
MULTI_PULSE = {f"capture_{pulses}": pulses for pulses in range(2, 6)}
CAPTURES = ("capture", "reset_capture") + tuple(MULTI_PULSE)
INPUT_CHARACTERS = "01"
OUTPUT_CHARACTERS = "LHX"
CLOCK = "clk"


class StilError(Exception):
    pass


# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<word>[A-Za-z0-9_#.\[\]/]+)
  | (?P<symbol>[{};=:])
""", re.X | re.S)


class Tokens:
    def __init__(self, text, name):
        self.name = name
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            found = TOKEN.match(text, position)
            if not found:
                raise StilError(f"{name}:{line}: unreadable text '{text[position:position + 20]}'")
            kind = found.lastgroup
            value = found.group()
            if kind not in ("space", "comment"):
                self.items.append((kind, value, line))
            line += value.count("\n")
            position = found.end()
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            raise StilError(f"{self.name}:{token[2]}: expected {wanted}, found '{token[1] or 'end of file'}'")
        self.index += 1
        return token

    def word(self, value):
        return self.take("word", value)

    def symbol(self, value):
        return self.take("symbol", value)

    def string(self):
        return self.take("string")[1][1:-1]

    def at(self, kind, value=None):
        token = self.peek()
        return token[0] == kind and (value is None or token[1] == value)

    def fail(self, message):
        raise StilError(f"{self.name}:{self.peek()[2]}: {message}")


# Blocks

def read_header(tokens):
    tokens.word("Header")
    tokens.symbol("{")
    header = {}
    while not tokens.at("symbol", "}"):
        key = tokens.take("word")[1]
        if key not in ("Title", "Source") or key in header:
            tokens.fail(f"Header statement {key} is not one of Title and Source, once each")
        header[key] = tokens.string()
        tokens.symbol(";")
    tokens.symbol("}")
    if "Title" not in header:
        tokens.fail("Header without a Title")
    return header


def read_signals(tokens):
    tokens.word("Signals")
    tokens.symbol("{")
    signals = {}
    while not tokens.at("symbol", "}"):
        name = tokens.string()
        direction = tokens.take("word")[1]
        if direction not in ("In", "Out"):
            tokens.fail(f"signal {name} is {direction}, not In or Out")
        if name in signals:
            tokens.fail(f"signal {name} declared twice")
        signals[name] = direction
        tokens.symbol(";")
    tokens.symbol("}")
    return signals


def read_groups(tokens, signals):
    tokens.word("SignalGroups")
    tokens.symbol("{")
    groups = {}
    while not tokens.at("symbol", "}"):
        name = tokens.string()
        tokens.symbol("=")
        expression = tokens.take("expression")[1][1:-1]
        members = [part.strip() for part in expression.split("+")]
        for member in members:
            if not re.fullmatch(r'"[^"]+"', member):
                tokens.fail(f"group {name}: '{member}' is no quoted signal name")
            if member[1:-1] not in signals:
                tokens.fail(f"group {name}: {member} is no signal")
        if name in groups or name not in GROUPS:
            tokens.fail(f"group {name} is not one of {', '.join(GROUPS)}, once each")
        groups[name] = [member[1:-1] for member in members]
        tokens.symbol(";")
    tokens.symbol("}")
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        tokens.fail(f"SignalGroups lacks {', '.join(missing)}")
    inputs = [name for name, direction in signals.items() if direction == "In"]
    outputs = [name for name, direction in signals.items() if direction == "Out"]
    if sorted(groups["all_inputs"]) != sorted(inputs) or sorted(groups["all_outputs"]) != sorted(outputs):
        tokens.fail("all_inputs and all_outputs are not the In and Out signals")
    for name, direction in (("pi", "In"), ("si", "In"), ("po", "Out"), ("so", "Out")):
        wrong = [member for member in groups[name] if signals[member] != direction]
        if wrong or len(set(groups[name])) != len(groups[name]):
            tokens.fail(f"group {name} holds {wrong[0] if wrong else 'a signal twice'}")
    return groups


def read_chains(tokens, signals):
    tokens.word("ScanStructures")
    tokens.symbol("{")
    chains = []
    while not tokens.at("symbol", "}"):
        tokens.word("ScanChain")
        name = tokens.string()
        if name != f"chain{len(chains)}":
            tokens.fail(f"scan chain {name} where chain{len(chains)} was due")
        tokens.symbol("{")
        tokens.word("ScanLength")
        length = tokens.take("word")[1]
        if not length.isdigit() or int(length) == 0:
            tokens.fail(f"ScanLength {length}")
        tokens.symbol(";")
        tokens.word("ScanIn")
        scan_in = tokens.string()
        tokens.symbol(";")
        tokens.word("ScanOut")
        scan_out = tokens.string()
        tokens.symbol(";")
        tokens.word("ScanCells")
        cells = []
        while tokens.at("string"):
            cells.append(tokens.string())
        tokens.symbol(";")
        tokens.symbol("}")
        if signals.get(scan_in) != "In" or signals.get(scan_out) != "Out":
            tokens.fail(f"{name}: ScanIn {scan_in} or ScanOut {scan_out} is no input or output signal")
        if len(cells) != int(length):
            tokens.fail(f"{name}: ScanLength {length} but {len(cells)} ScanCells")
        chains.append({"name": name, "length": int(length), "scan_in": scan_in, "scan_out": scan_out,
                       "cells": cells})
    tokens.symbol("}")
    if not chains:
        tokens.fail("no scan chain")
    return chains


def nanoseconds(tokens):
    text = tokens.take("expression")[1][1:-1]
    found = re.fullmatch(r"(\d+(?:\.\d+)?)ns", text)
    if not found:
        tokens.fail(f"time '{text}' is not in ns")
    return float(found.group(1))


def read_waveforms(tokens):
    """Waveforms by group: {characters: [(time, events)]}."""
    tokens.word("Waveforms")
    tokens.symbol("{")
    waveforms = {}
    while not tokens.at("symbol", "}"):
        name = tokens.string()
        tokens.symbol("{")
        table = {}
        while not tokens.at("symbol", "}"):
            characters = tokens.take("word")[1]
            tokens.symbol("{")
            edges = []
            while not tokens.at("symbol", "}"):
                time = nanoseconds(tokens)
                events = tokens.take("word")[1]
                tokens.symbol(";")
                edges.append((time, events))
            tokens.symbol("}")
            table[characters] = edges
        tokens.symbol("}")
        waveforms[name] = table
    tokens.symbol("}")
    return waveforms


def read_timing(tokens):
    tokens.word("Timing")
    tokens.symbol("{")
    tokens.word("WaveformTable")
    if tokens.string() != TABLE:
        tokens.fail(f"the waveform table is not {TABLE}")
    tokens.symbol("{")
    tokens.word("Period")
    period = nanoseconds(tokens)
    tokens.symbol(";")
    waveforms = read_waveforms(tokens)
    tokens.symbol("}")
    tokens.symbol("}")

    # The one timing that both sides use
    wanted = {
        "all_inputs": {"01": [(INPUT_NS, "D/U")]},
        CLOCK: {"0": [(INPUT_NS, "D")], "P": [(INPUT_NS, "D"), (CLOCK_RISE_NS, "U"), (CLOCK_FALL_NS, "D")]},
        "all_outputs": {"X": [(INPUT_NS, "X")], "LH": [(INPUT_NS, "X"), (STROBE_NS, "L/H")]},
    }
    if period != PERIOD_NS or waveforms != wanted:
        tokens.fail(f"waveform table {TABLE} is not the test protocol's (period {PERIOD_NS:g} ns, inputs at "
                    f"{INPUT_NS:g} ns, strobe at {STROBE_NS:g} ns, clk up at {CLOCK_RISE_NS:g} and down at "
                    f"{CLOCK_FALL_NS:g} ns)")
    return period


def read_burst(tokens):
    tokens.word("PatternBurst")
    if tokens.string() != "scan_burst":
        tokens.fail("PatternBurst is not scan_burst")
    tokens.symbol("{")
    tokens.word("PatList")
    tokens.symbol("{")
    if tokens.string() != "scan_patterns":
        tokens.fail("PatList does not name scan_patterns")
    tokens.symbol(";")
    tokens.symbol("}")
    tokens.symbol("}")
    tokens.word("PatternExec")
    tokens.symbol("{")
    tokens.word("PatternBurst")
    if tokens.string() != "scan_burst":
        tokens.fail("PatternExec does not run scan_burst")
    tokens.symbol(";")
    tokens.symbol("}")


def read_vector(tokens):
    """V { "name" = VALUE; ... } as [(name, value)]; a scan call's value is several words."""
    tokens.word("V")
    tokens.symbol("{")
    assignments = []
    while not tokens.at("symbol", "}"):
        name = tokens.string()
        tokens.symbol("=")
        words = []
        while tokens.at("word"):
            words.append(tokens.take("word")[1])
        if not words:
            tokens.fail(f"no value for {name}")
        tokens.symbol(";")
        assignments.append((name, words))
    tokens.symbol("}")
    return assignments


def read_procedures(tokens):
    tokens.word("Procedures")
    tokens.symbol("{")
    procedures = {}
    while not tokens.at("symbol", "}"):
        name = tokens.string()
        if (name not in PROCEDURES and name not in MULTI_PULSE) or name in procedures:
            tokens.fail(f"procedure {name} is not one of {', '.join(PROCEDURES + tuple(MULTI_PULSE))}, once each")
        tokens.symbol("{")
        tokens.word("W")
        if tokens.string() != TABLE:
            tokens.fail(f"procedure {name} uses another waveform table")
        tokens.symbol(";")
        steps = []
        while not tokens.at("symbol", "}"):
            if tokens.at("word", "V"):
                steps.append(("V", read_vector(tokens)))
            elif tokens.at("word", "Shift"):
                if name != "load_unload":
                    tokens.fail(f"Shift in procedure {name}")
                tokens.word("Shift")
                tokens.symbol("{")
                steps.append(("Shift", read_vector(tokens)))
                tokens.symbol("}")
            else:
                tokens.fail(f"procedure {name}: '{tokens.peek()[1]}' is neither V nor Shift")
        tokens.symbol("}")
        procedures[name] = steps
    tokens.symbol("}")
    missing = [name for name in PROCEDURES if name not in procedures]
    if missing:
        tokens.fail(f"Procedures lacks {', '.join(missing)}")
    return procedures


def read_macros(tokens):
    tokens.word("MacroDefs")
    tokens.symbol("{")
    if tokens.string() != "test_setup":
        tokens.fail("the one macro is not test_setup")
    tokens.symbol("{")
    tokens.word("W")
    if tokens.string() != TABLE:
        tokens.fail("test_setup uses another waveform table")
    tokens.symbol(";")
    vectors = []
    while tokens.at("word", "V"):
        vectors.append(read_vector(tokens))
    tokens.symbol("}")
    tokens.symbol("}")
    return vectors


def read_pattern(tokens):
    tokens.word("Pattern")
    if tokens.string() != "scan_patterns":
        tokens.fail("Pattern is not scan_patterns")
    tokens.symbol("{")
    tokens.word("W")
    if tokens.string() != TABLE:
        tokens.fail("the pattern uses another waveform table")
    tokens.symbol(";")
    tokens.word("Macro")
    if tokens.string() != "test_setup":
        tokens.fail("the pattern does not start with Macro test_setup")
    tokens.symbol(";")
    calls = []
    while not tokens.at("symbol", "}"):
        if tokens.at("word", "Ann"):
            tokens.word("Ann")
            tokens.take("annotation")
            continue
        label = None
        if tokens.at("string") and tokens.peek(1)[:2] == ("symbol", ":"):
            label = tokens.string()
            tokens.symbol(":")
        tokens.word("Call")
        procedure = tokens.string()
        if procedure not in PROCEDURES and procedure not in MULTI_PULSE:
            tokens.fail(f"call of {procedure}, which is no procedure of the protocol")
        line = tokens.peek()[2]
        parameters = {}
        tokens.symbol("{")
        while not tokens.at("symbol", "}"):
            name = tokens.string()
            tokens.symbol("=")
            words = []
            while tokens.at("word"):
                words.append(tokens.take("word")[1])
            tokens.symbol(";")
            if name in parameters:
                tokens.fail(f"{name} given twice in one call")
            parameters[name] = words
        tokens.symbol("}")
        calls.append({"label": label, "procedure": procedure, "parameters": parameters, "line": line})
    tokens.symbol("}")
    return calls


def read(path):
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise StilError(f"cannot read {path}: {error}")
    tokens = Tokens(text, path.name)
    tokens.word("STIL")
    if tokens.take("word")[1] != "1.0":
        tokens.fail("not STIL 1.0")
    tokens.symbol(";")
    stil = {"header": read_header(tokens)}
    stil["signals"] = read_signals(tokens)
    stil["groups"] = read_groups(tokens, stil["signals"])
    stil["chains"] = read_chains(tokens, stil["signals"])
    stil["period"] = read_timing(tokens)
    read_burst(tokens)
    stil["procedures"] = read_procedures(tokens)
    stil["setup"] = read_macros(tokens)
    stil["calls"] = read_pattern(tokens)
    if tokens.peek()[0] != "end":
        tokens.fail(f"text after the pattern: '{tokens.peek()[1]}'")
    check_scan_groups(stil, tokens)
    return stil


def check_scan_groups(stil, tokens):
    chains = stil["chains"]
    if stil["groups"]["si"] != [chain["scan_in"] for chain in chains] or \
       stil["groups"]["so"] != [chain["scan_out"] for chain in chains]:
        tokens.fail("groups si and so are not the chains' ScanIn and ScanOut in chain order")
    if stil["signals"].get(CLOCK) != "In":
        tokens.fail(f"no input {CLOCK}")


# Periods

class Period:
    """One tester period: every input's value (clk as 0 or P), the expected outputs (L, H or X), and where
    it comes from: the section (setup, chain test, load of pattern N, capture of pattern N, end) and the
    shift index within a load."""
    __slots__ = ("inputs", "outputs", "kind", "pattern", "shift")

    def __init__(self, inputs, outputs, kind, pattern, shift):
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind
        self.pattern = pattern
        self.shift = shift


def expand(stil, last_pattern=None, shifts=True, first_pattern=None):
    """Every period of the pattern in order, and the patterns with their loads and unloads:
    [{"number", "procedure", "pulses", "load", "unload", "capture_period", "label"}], load and unload being
    the call's si and so strings (unload None where the next call gives no so). The chain test comes back
    as the same kind of record with number None and no capture. With last_pattern, the periods stop
    after the unload of that pattern; without shifts, shift periods are checked but not kept. With
    first_pattern, the periods after test_setup start at the load of that pattern, whose unload of the
    pattern before is not expected. A multi-pulse capture gives one period a pulse, its shift field
    counting the pulses from 0."""
    signals = stil["signals"]
    groups = stil["groups"]
    chains = stil["chains"]
    longest = max(chain["length"] for chain in chains)
    inputs = [name for name in signals if signals[name] == "In"]
    outputs = [name for name in signals if signals[name] == "Out"]
    state = {name: None for name in signals}
    periods = []
    patterns = []
    keeping = [True]

    def assign(name, characters, where):
        members = groups.get(name) or ([name] if name in signals else None)
        if members is None:
            raise StilError(f"{where}: {name} is neither a signal nor a group")
        if len(characters) != len(members):
            raise StilError(f"{where}: {name} has {len(members)} signals but the value has {len(characters)}")
        for member, character in zip(members, characters):
            if signals[member] == "In":
                allowed = "0P" if member == CLOCK else INPUT_CHARACTERS
            else:
                allowed = OUTPUT_CHARACTERS
            if character not in allowed:
                raise StilError(f"{where}: {character} is no value of {member} (one of {allowed})")
            state[member] = character

    def emit(kind, pattern, shift, where):
        unset = [name for name in inputs if state[name] is None]
        if unset:
            raise StilError(f"{where}: input {unset[0]} has no value yet")
        if keeping[0]:
            periods.append(Period({name: state[name] for name in inputs},
                                  {name: state[name] or "X" for name in outputs}, kind, pattern, shift))

    def vector(assignments, parameters, where, shift=None):
        for name, words in assignments:
            if len(words) != 1:
                raise StilError(f"{where}: {name} has several words")
            value = words[0]
            if "#" in value:
                if set(value) != {"#"} or len(value) != len(groups.get(name, [])):
                    raise StilError(f"{where}: {name} = {value} is not one # for each signal of a group")
                if name in ("si", "so"):
                    if shift is None:
                        raise StilError(f"{where}: scan data for {name} outside a Shift")
                    strings = parameters.get(name)
                    if strings is None:
                        if name == "si":
                            raise StilError(f"{where}: no si in the call")
                        value = "X" * len(groups[name])
                    else:
                        value = "".join(string[shift] for string in strings)
                else:
                    given = parameters.get(name)
                    if given is None or len(given) != 1:
                        raise StilError(f"{where}: no single value for {name} in the call")
                    value = given[0]
            assign(name, value, where)

    # Test setup
    for number, assignments in enumerate(stil["setup"]):
        vector(assignments, {}, f"test_setup vector {number}")
        emit("setup", None, None, f"test_setup vector {number}")

    calls = stil["calls"]
    if not calls or calls[0]["procedure"] != "load_unload" or calls[-1]["procedure"] != "load_unload":
        raise StilError("the pattern does not start and end with load_unload")
    loaded = None
    chain_test = None
    multi_seen = None
    for order, call in enumerate(calls):
        where = f"line {call['line']} ({call['label'] or call['procedure']})"
        parameters = call["parameters"]
        if call["procedure"] not in stil["procedures"]:
            raise StilError(f"{where}: call of {call['procedure']}, which the Procedures block lacks")
        procedure = stil["procedures"][call["procedure"]]
        if call["procedure"] == "load_unload":
            if set(parameters) - {"si", "so"} or "si" not in parameters:
                raise StilError(f"{where}: load_unload takes si and optionally so")
            for name in ("si", "so"):
                if name in parameters:
                    strings = parameters[name]
                    if len(strings) != len(chains) or any(len(string) != longest for string in strings):
                        raise StilError(f"{where}: {name} needs {len(chains)} strings of {longest} characters")
                    check_scan_strings(chains, name, strings, where)

            # The unload of what came before: the chain test's load or the last capture
            if loaded is not None:
                if loaded["procedure"] is None and loaded is not chain_test:
                    raise StilError(f"{where}: a second load without a capture between")
                loaded["unload"] = parameters.get("so")
            elif "so" in parameters:
                raise StilError(f"{where}: the first load expects an unload")
            number = len(patterns) if order else None
            first_kept = False
            if first_pattern is not None:
                was_keeping = keeping[0]
                keeping[0] = number is not None and number >= first_pattern
                first_kept = keeping[0] and not was_keeping
            shown = {name: value for name, value in parameters.items() if not (first_kept and name == "so")}
            for step, assignments in procedure:
                if step == "V":
                    vector(assignments, shown, where)
                    emit("load", number, None, where)
                elif keeping[0] and (shifts or (last_pattern is not None and
                                                (number is None or number <= last_pattern + 1))):
                    for shift in range(longest):
                        vector(assignments, shown, where, shift)
                        emit("load", number, shift, where)
                else:
                    vector([(name, words) for name, words in assignments if name not in ("si", "so")],
                           shown, where)
            if last_pattern is not None and number is not None and number > last_pattern:
                break
            loaded = {"number": number, "load": parameters["si"], "unload": None, "procedure": None,
                      "label": call["label"]}
            if order == 0:
                chain_test = loaded
        else:
            if loaded is None or loaded["procedure"] is not None or loaded is chain_test:
                raise StilError(f"{where}: {call['procedure']} without a load of its own before it")
            if set(parameters) != {"pi", "po"}:
                raise StilError(f"{where}: {call['procedure']} takes exactly pi and po")
            for name in ("pi", "po"):
                if len(parameters[name]) != 1 or len(parameters[name][0]) != len(groups[name]):
                    raise StilError(f"{where}: {name} needs one string of {len(groups[name])} characters")
            pulses = MULTI_PULSE.get(call["procedure"])
            if pulses is None:
                if multi_seen is not None:
                    raise StilError(f"{where}: {call['procedure']} after the multi-pulse pattern {multi_seen}")
                if len(procedure) != 1 or procedure[0][0] != "V":
                    raise StilError(f"{where}: {call['procedure']} must be one vector")
            elif len(procedure) != pulses or any(step != "V" for step, _ in procedure):
                raise StilError(f"{where}: {call['procedure']} must be {pulses} vectors")
            loaded["number"] = len(patterns)
            loaded["procedure"] = call["procedure"]
            loaded["pulses"] = pulses or (1 if call["procedure"] == "capture" else 0)
            loaded["capture_period"] = len(periods) if keeping[0] else None
            for pulse, (_, assignments) in enumerate(procedure):
                vector(assignments, parameters, where)
                emit(call["procedure"], loaded["number"], pulse if pulses else None, where)
            if pulses and multi_seen is None:
                multi_seen = loaded["number"]
            patterns.append(loaded)
    if chain_test is None or chain_test["unload"] is None:
        raise StilError("no chain test with its unload")
    return periods, patterns, chain_test


def check_scan_strings(chains, name, strings, where):
    longest = max(chain["length"] for chain in chains)
    for chain, string in zip(chains, strings):
        padding = longest - chain["length"]
        if name == "si" and set(string[:padding]) - {"0"}:
            raise StilError(f"{where}: si of {chain['name']} does not start with {padding} padding 0s")
        if name == "so" and set(string[chain["length"]:]) - {"X"}:
            raise StilError(f"{where}: so of {chain['name']} expects a value beyond its {chain['length']} cells")


def protocol_constants(stil):
    """The protocol's fixed settings, checked on the expanded setup and procedures."""
    problems = []
    procedures = stil["procedures"]
    load = procedures["load_unload"]
    if [step for step, _ in load] != ["V", "Shift"]:
        problems.append("load_unload is not one vector and one Shift")
    else:
        first = dict((name, words[0]) for name, words in load[0][1])
        if first.get("scan_en") != "1" or first.get("rst_n") != "1" or first.get(CLOCK) != "0":
            problems.append("load_unload does not set scan_en 1, rst_n 1 and clk 0")
        shift = dict((name, words[0]) for name, words in load[1][1])
        if set(shift) != {"si", "so", CLOCK} or shift[CLOCK] != "P":
            problems.append("the Shift vector is not si, so and clk P")
    capture = dict((name, words[0]) for name, words in procedures["capture"][0][1])
    if capture.get("scan_en") != "0" or capture.get(CLOCK) != "P":
        problems.append("capture does not set scan_en 0 and clk P")
    reset = dict((name, words[0]) for name, words in procedures["reset_capture"][0][1])
    if reset.get("scan_en") != "0" or reset.get("rst_n") != "0" or reset.get(CLOCK) != "0":
        problems.append("reset_capture does not set scan_en 0, rst_n 0 and clk 0")

    # Multi-pulse captures: the capture's vector, then pulses that strobe nothing
    groups = stil["groups"]
    first = {"scan_en": ["0"], "pi": ["#" * len(groups["pi"])], "po": ["#" * len(groups["po"])], CLOCK: ["P"]}
    later = {"all_outputs": ["X" * len(groups["all_outputs"])], CLOCK: ["P"]}
    for name, pulses in MULTI_PULSE.items():
        steps = procedures.get(name)
        if steps is None:
            continue
        wanted = [first] + [later] * (pulses - 1)
        given = [dict(assignments) if step == "V" and len(dict(assignments)) == len(assignments) else None
                 for step, assignments in steps]
        if given != wanted:
            problems.append(f"{name} is not the capture's vector followed by {pulses - 1} pulses with all_outputs X")
    return problems


def main():
    if len(sys.argv) != 2:
        print("usage: stil.py FILE.stil")
        return 2
    try:
        stil = read(sys.argv[1])
        periods, patterns, _ = expand(stil, shifts=False)
    except StilError as error:
        print(f"STIL: {error}: FAIL")
        return 1
    problems = protocol_constants(stil)
    for problem in problems:
        print(f"  {problem}")
    resets = sum(pattern["procedure"] == "reset_capture" for pattern in patterns)
    multi = sum(pattern["procedure"] in MULTI_PULSE for pattern in patterns)
    print(f"{sys.argv[1]}: {len(stil['signals'])} signals, chains {[chain['length'] for chain in stil['chains']]}, "
          f"{len(patterns)} patterns ({resets} reset, {multi} multi-pulse), {len(periods)} periods")
    print(f"STIL: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
