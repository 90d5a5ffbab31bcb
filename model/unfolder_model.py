"""Bit-exact model of the unfolder's data path, from raw ADC codes to link octets.

We run the baseline, stitcher and trigger once per sample, cut the stored
windows, unfold each one with the solver's integer update and build the
header and hit words and the HDLC frames. Timing is not modelled: every
window is solved, unless the caller names the windows that the chip dropped.
A Build gives the slot count and buffer depth of the 32-window chip or of the
64-window derivative. MemoryTest holds the two registers of the memory test
and the test's length in cycles.
"""

import argparse
import math
import random
import sys
import time
from dataclasses import dataclass, field, fields, replace
from typing import NamedTuple

WINDOW = 64
TAPS = 16
PHASES = 2
SWEEPS = 4
SLOTS = 32
TABLE_WORDS = 256
EDGE_START = WINDOW - TAPS
FLAG = 0x7E
ESCAPE = 0x7D


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# Builds

@dataclass(frozen=True)
class Build:
    slots: int = SLOTS
    buffer_words: int = 256

    def __post_init__(self):
        if (self.slots, self.buffer_words) not in ((32, 256), (64, 512)):
            raise ValueError(f"no build with {self.slots} slots and {self.buffer_words} buffer words")

    @property
    def chip_id(self):
        return 0x5A65 if self.slots == 64 else 0x5A35

    def descriptor_word(self, slot):
        """Coefficient store word of a slot's descriptor, behind the coefficient words."""
        if not 0 <= slot < self.slots:
            raise ValueError(f"slot {slot} out of range")
        return self.slots + slot

    @property
    def coefficient_store_words(self):
        return 64 if 2 * self.slots <= 64 else 256

    @property
    def buffer_pointer_span(self):
        # read and write pointers carry one bit over the address
        return 2 * self.buffer_words

    @property
    def bist_words(self):
        """Words of macros 0 to 7 in the memory test's order."""
        return [self.slots * WINDOW // 4] * 4 + [TABLE_WORDS, TABLE_WORDS, self.coefficient_store_words,
                                                 self.buffer_words]

    def bist_macro_cycles(self, macro):
        # the waveform banks idle a cycle after every read, so March C- takes them 30 cycles a word
        per_word = 30 if macro < 4 else 20
        return BIST_MACRO_OVERHEAD + per_word * self.bist_words[macro]

    @property
    def bist_cycles(self):
        return BIST_OVERHEAD + sum(self.bist_macro_cycles(m) for m in range(BIST_MACROS))


# Memory test: claim, BIST_EN rise, idle, the two marches, idle, BIST_EN fall
# and release for each macro, and six cycles of start and end
BIST_MACROS = 8
BIST_MACRO_OVERHEAD = 6
BIST_OVERHEAD = 6

CHIP = Build(32, 256)
DERIVATIVE = Build(64, 512)
BUILDS = {"chip": CHIP, "w64": DERIVATIVE}


def header_slot(header0):
    """Slot from header 0: bit 5 in bit 23 (zero in the 32-window chip), bits 4:0 in 28:24."""
    return (header0 >> 23 & 1) << 5 | (header0 >> 24 & 0x1F)


# Memory test registers

BIST_RUNNING = 1 << 0
BIST_DONE = 1 << 1
BIST_REFUSED = 1 << 2


class MemoryTest:
    """BIST_CONTROL and BIST_STATUS as the host sees them.

    write_control() takes a write of BIST_CONTROL and says whether a test
    started. A start is accepted only while no test runs and the chip is
    idle. finish() ends a running test as the SRAMs' models pass every
    compare, so the fail bits are those of the injection alone.
    """

    def __init__(self, build=CHIP):
        self.build = build
        self.reset()

    def reset(self):
        self.inject = False
        self.inject_macro = 0
        self.running = False
        self.done = False
        self.refused = False
        self.fail = 0

    def write_control(self, value, idle=True):
        if not value & 1:
            return False
        if self.running or not idle:
            self.refused = True
            return False
        self.inject = bool(value >> 4 & 1)
        self.inject_macro = value >> 1 & 7
        self.running = True
        self.done = False
        self.refused = False
        self.fail = 0
        return True

    def finish(self):
        if not self.running:
            raise ValueError("no memory test running")
        self.running = False
        self.done = True
        if self.inject:
            self.fail = 1 << self.inject_macro

    @property
    def control(self):
        return int(self.inject) << 4 | self.inject_macro << 1

    @property
    def status(self):
        return (self.fail << 8 | int(self.refused) * BIST_REFUSED | int(self.done) * BIST_DONE
                | int(self.running) * BIST_RUNNING)

    @property
    def cycles(self):
        return self.build.bist_cycles


# Settings

@dataclass
class Settings:
    trigger_enable: bool = False
    set_select: int = 0
    chip_address: int = 0x03
    threshold: int = 100
    saturation_level: int = 4000
    gain_ratio: int = 0x100
    pretrigger: int = 8
    baseline_shift: int = 6
    baseline_holdoff: int = 16
    baseline_stuck: int = 1024
    veto: bool = False  # the pin after its synchronizer, not a register

    def registers(self):
        # Fields as the chip holds them: masked to the register width, threshold signed.
        return replace(
            self,
            trigger_enable=bool(self.trigger_enable),
            set_select=self.set_select & 0x7,
            chip_address=self.chip_address & 0xFF,
            threshold=signed(self.threshold, 16),
            saturation_level=self.saturation_level & 0xFFF,
            gain_ratio=self.gain_ratio & 0xFFF,
            pretrigger=self.pretrigger & 0xF,
            baseline_shift=self.baseline_shift & 0xF,
            baseline_holdoff=self.baseline_holdoff & 0xFF,
            baseline_stuck=self.baseline_stuck & 0xFFFF,
            veto=bool(self.veto),
        )


SETTING_NAMES = {f.name for f in fields(Settings)}


def _apply(settings, changes, n):
    for name, value in changes.get(n, ()):
        setattr(settings, name, value)


def _changes_by_sample(changes):
    table = {}
    for n, name, value in changes:
        if name not in SETTING_NAMES:
            raise ValueError(f"unknown setting {name!r}")
        table.setdefault(n, []).append((name, value))
    return table


# Kernel sets and tables

def photon_response(t, peak=0.8, peak_time=3.0, shape=2.0):
    if t <= 0:
        return 0.0
    u = t / peak_time
    return peak * u ** shape * math.exp(shape * (1.0 - u))


def default_kernel(peak=0.8, peak_time=3.0, shape=2.0, lead=1.0):
    """Responses of phase 0 and 1 (half a sample later), 16 real taps each."""
    return tuple(
        [photon_response(k + lead - 0.5 * p, peak, peak_time, shape) for k in range(TAPS)]
        for p in range(PHASES))


def quantize_tap(value):
    # host rounding, half up
    return saturate(math.floor(value * 32768 + 0.5), 16)


def reciprocal_word(taps):
    # 4096 / sum(h^2) with h = tap / 2^15 is 2^42 / sum(tap^2), rounded half up exactly.
    energy = sum(t * t for t in taps)
    if energy == 0:
        return 0xFFFF  # all taps masked or zero: take the largest word
    return min(0xFFFF, ((1 << 43) + energy) // (2 * energy))


def reciprocals_for(phase_taps):
    """Interior column, then edge columns j = 49 to 63, for one phase."""
    words = [reciprocal_word(phase_taps)]
    for j in range(EDGE_START + 1, WINDOW):
        words.append(reciprocal_word(phase_taps[:WINDOW - j]))
    return words


def make_set(response_phase0, response_phase1):
    taps = [[quantize_tap(v) for v in response] for response in (response_phase0, response_phase1)]
    return taps, [reciprocals_for(t) for t in taps]


@dataclass
class Tables:
    # words never loaded read as zero, though the chip's SRAMs are undefined after reset
    kernel: list = field(default_factory=lambda: [0] * TABLE_WORDS)
    reciprocal: list = field(default_factory=lambda: [0] * TABLE_WORDS)

    @classmethod
    def from_response(cls, sets):
        """sets maps a set number (or list position) to (response_phase0, response_phase1)."""
        tables = cls()
        items = sets.items() if isinstance(sets, dict) else enumerate(sets)
        for number, (phase0, phase1) in items:
            tables.store(number, *make_set(phase0, phase1))
        return tables

    def store(self, number, taps, reciprocals):
        for p in range(PHASES):
            for k in range(TAPS):
                self.kernel[32 * number + 16 * p + k] = taps[p][k] & 0xFFFF
                self.reciprocal[32 * number + 16 * p + k] = reciprocals[p][k] & 0xFFFF

    def kernel_set(self, number):
        """(taps[p][k] signed, reciprocals[p][e]) of one set."""
        base = 32 * number
        taps = [[signed(self.kernel[base + 16 * p + k], 16) for k in range(TAPS)] for p in range(PHASES)]
        reciprocals = [[self.reciprocal[base + 16 * p + e] for e in range(TAPS)] for p in range(PHASES)]
        return taps, reciprocals


# Front end

@dataclass
class SampleTrace:
    # means and counters as used for this sample, before its mean update
    n: int
    timestamp: int
    hg: int
    lg: int
    mean_hg: int
    mean_lg: int
    dh: int
    dl: int
    stitched: int
    saturated: bool
    over: bool
    quiet: int
    above: int
    update: bool
    settled: bool
    opened: bool = False


class FrontEnd:
    """Baseline, stitcher and counters; step() takes one sample."""

    def __init__(self):
        self.acc_hg = 0
        self.acc_lg = 0
        self.quiet = 0
        self.above = 0
        self.n = 0
        self.timestamp = 0

    def step(self, hg, lg, settings, sync=False):
        s = settings
        hg &= 0xFFF
        lg &= 0xFFF

        # timestamp
        if sync:
            self.timestamp = 0
        elif self.n > 0:
            self.timestamp = (self.timestamp + 1) & 0xFFFFFFFF

        # stitch with the means from before this sample; sample 0 sees means of zero
        mean_hg = self.acc_hg >> 12
        mean_lg = self.acc_lg >> 12
        dh = hg - mean_hg
        dl = lg - mean_lg
        saturated = hg >= s.saturation_level
        stitched = saturate((dl * s.gain_ratio) >> 8, 16) if saturated else dh

        # counters count this sample before the update test, and also run during the seed
        over = stitched > s.threshold
        if over:
            self.quiet = 0
            self.above = min(0xFFFF, self.above + 1)
        else:
            self.quiet = min(0xFF, self.quiet + 1)
            self.above = 0

        # mean update
        seed = self.n < WINDOW
        update = seed or self.quiet >= s.baseline_holdoff or self.above >= s.baseline_stuck
        if self.n == 0:
            self.acc_hg = hg << 12
            self.acc_lg = lg << 12
        elif update:
            k = min(s.baseline_shift, 12)
            self.acc_hg += ((hg << 12) - self.acc_hg) >> k
            self.acc_lg += ((lg << 12) - self.acc_lg) >> k

        trace = SampleTrace(self.n, self.timestamp, hg, lg, mean_hg, mean_lg, dh, dl, stitched,
                            saturated, over, self.quiet, self.above, update, not seed)
        self.n += 1
        return trace


def front_end_trace(samples, settings, changes=(), sync_at=()):
    """Per-sample trace of the front end, with the window openings of the trigger."""
    trace, _ = _front_end_and_trigger(samples, settings, changes, sync_at)
    return trace


# Trigger

class Opening(NamedTuple):
    trigger_sample: int
    first_sample: int
    kernel_set: int
    continued: bool


def _front_end_and_trigger(samples, settings, changes, sync_at):
    settings = replace(settings)
    changes = _changes_by_sample(changes)
    sync_at = set(sync_at)
    front_end = FrontEnd()
    trace = []
    openings = []
    last_end = None
    for n, (hg, lg) in enumerate(samples):
        _apply(settings, changes, n)
        s = settings.registers()
        sample = front_end.step(hg, lg, s, n in sync_at)
        armed = s.trigger_enable and sample.settled and not s.veto
        if armed and sample.over and (last_end is None or n > last_end):
            first = n - s.pretrigger  # PRETRIGGER as it stands at the opening sample
            # continued when the window starts directly behind the last one, even if n - P lands there by itself
            continued = last_end is not None and first <= last_end + 1
            if last_end is not None:
                first = max(first, last_end + 1)
            last_end = first + WINDOW - 1
            sample.opened = True
            openings.append(Opening(n, first, s.set_select, continued))
        trace.append(sample)
    return trace, openings


# Solver

def solve(window_samples, taps, reciprocals):
    """x[j][p] after four sweeps of the integer update."""
    residual = [signed(v, 16) << 2 for v in window_samples] + [0] * TAPS
    x = [[0, 0] for _ in range(WINDOW)]
    for _ in range(SWEEPS):
        for j in range(WINDOW):
            reach = min(TAPS, WINDOW - j)
            edge = max(0, j - EDGE_START)
            for p in range(PHASES):
                h = taps[p]

                # dot product over live positions, guards are zero
                g = 0
                for k in range(reach):
                    g += h[k] * residual[j + k]
                gs = saturate(g >> 10, 24)
                step = (gs * reciprocals[p][edge] + (1 << 16)) >> 17

                # clamp
                new = min(0xFFFF, max(0, x[j][p] + step))
                delta = new - x[j][p]
                x[j][p] = new

                # residual
                if delta:
                    for k in range(reach):
                        residual[j + k] = saturate(residual[j + k] - ((delta * h[k] + (1 << 14)) >> 15), 18)
    return x


def coefficient_words(x):
    """Words 0 to 31 of the coefficient SRAM."""
    words = []
    for w in range(WINDOW // 2):
        words.append(x[2 * w][0] | x[2 * w][1] << 16 | x[2 * w + 1][0] << 32 | x[2 * w + 1][1] << 48)
    return words


# Windows and words

class Flags(NamedTuple):
    saturated: bool = False
    continued: bool = False
    dropped: bool = False

    @property
    def bits(self):
        return int(self.dropped) << 2 | int(self.continued) << 1 | int(self.saturated)


@dataclass
class Window:
    index: int
    first_sample: int
    timestamp: int
    kernel_set: int
    flags: Flags
    slot: int
    samples: list
    coefficients: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    opened: int = 0
    trigger_sample: int = 0

    @property
    def descriptor(self):
        return self.timestamp | self.kernel_set << 32 | self.flags.bits << 35

    @property
    def header_words(self):
        header0 = (self.kernel_set << 29 | (self.slot & 0x1F) << 24 | (self.slot >> 5 & 1) << 23
                   | self.flags.bits << 16 | len(self.hits))
        return [header0, self.timestamp]

    @property
    def hit_words(self):
        return [x << 16 | j << 1 | p for j, p, x in self.hits]

    @property
    def words(self):
        return self.header_words + self.hit_words


def hits_of(x):
    return [(j, p, x[j][p]) for j in range(WINDOW) for p in range(PHASES) if x[j][p]]


def run(samples, settings, tables, changes=(), sync_at=(), dropped=(), build=CHIP):
    """Stored windows in order, each solved.

    dropped names windows, counted from 0 over every opened window, that the
    chip dropped for want of a slot. They take no slot and flag the next
    stored window. Slots count modulo the build's.
    """
    trace, openings = _front_end_and_trigger(samples, settings, changes, sync_at)
    dropped = set(dropped)
    windows = []
    drop_pending = False
    for number, opening in enumerate(openings):
        first = opening.first_sample
        if first + WINDOW > len(trace):
            break  # not complete at the end of the samples
        if number in dropped:
            drop_pending = True
            continue
        # the window holds each sample as stitched on arrival, and the saturation level of that sample
        span = trace[first:first + WINDOW]
        flags = Flags(any(t.saturated for t in span), opening.continued, drop_pending)
        drop_pending = False
        index = len(windows)
        window = Window(index, first, span[0].timestamp, opening.kernel_set, flags, index % build.slots,
                        [t.stitched for t in span], opened=number, trigger_sample=opening.trigger_sample)
        taps, reciprocals = tables.kernel_set(opening.kernel_set)
        window.coefficients = solve(window.samples, taps, reciprocals)
        window.hits = hits_of(window.coefficients)
        windows.append(window)
    return windows


# Output buffer

class BufferSpan(NamedTuple):
    pointer: int  # write pointer at the window's first word, with the extra bit
    address: int  # its word address
    words: int


def buffer_spans(windows, build=CHIP):
    """Where each window's words lie in the circular buffer, with every window written in turn."""
    spans = []
    pointer = 0
    for window in windows:
        words = len(window.words)
        spans.append(BufferSpan(pointer, pointer % build.buffer_words, words))
        pointer = (pointer + words) % build.buffer_pointer_span
    return spans


def windows_that_fit(windows, build=CHIP):
    """Leading windows that the buffer takes whole while nothing is read."""
    total = 0
    for count, window in enumerate(windows):
        total += len(window.words)
        if total > build.buffer_words:
            return count
    return len(windows)


# Link

def crc16_register(data, crc=0xFFFF):
    """Reflected CRC-16 register, polynomial x^16 + x^12 + x^5 + 1."""
    for octet in data:
        crc ^= octet
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def fcs16(data):
    return crc16_register(data) ^ 0xFFFF


GOOD_RESIDUE = 0xF0B8


def frame_octets(window, ns, chip_address):
    """Address, control, information and FCS, before escaping."""
    body = bytearray([chip_address & 0xFF, (ns & 7) << 1])
    for word in window.words:
        body += word.to_bytes(4, "big")
    fcs = fcs16(body)
    body += bytes([fcs & 0xFF, fcs >> 8])
    return bytes(body)


def escape(octets):
    out = bytearray()
    for octet in octets:
        if octet in (FLAG, ESCAPE):
            out += bytes([ESCAPE, octet ^ 0x20])
        else:
            out.append(octet)
    return bytes(out)


def line_octets(frames):
    # Idle fill is left out: each frame has its own opening and closing flag, and a receiver must skip any run of flags.
    out = bytearray()
    for frame in frames:
        out.append(FLAG)
        out += escape(frame)
        out.append(FLAG)
    return bytes(out)


def window_line(windows, chip_address=0x03):
    """Line octets of stored windows, N(S) = index mod 8."""
    return line_octets(frame_octets(w, w.index, chip_address) for w in windows)


def nibbles(octets):
    out = []
    for octet in octets:
        out += [octet & 0xF, octet >> 4]
    return out


def octets_from_nibbles(values):
    if len(values) % 2:
        raise ValueError("odd number of nibbles")
    return bytes(values[i] | values[i + 1] << 4 for i in range(0, len(values), 2))


def decode_line(octets):
    """Frames between flags, unescaped and FCS-checked; FCS stripped."""
    frames = []
    current = None
    pending_escape = False
    for octet in octets:
        if octet == FLAG:
            if current:
                if pending_escape:
                    raise ValueError("escape before flag")
                if len(current) < 4 or crc16_register(current) != GOOD_RESIDUE:
                    raise ValueError(f"bad frame {bytes(current).hex()}")
                frames.append(bytes(current[:-2]))
            current = bytearray()
            pending_escape = False
        elif current is None:
            raise ValueError("octet before the first flag")
        elif pending_escape:
            current.append(octet ^ 0x20)
            pending_escape = False
        elif octet == ESCAPE:
            pending_escape = True
        else:
            current.append(octet)
    if current:
        raise ValueError("line ends inside a frame")
    return frames


# Stimulus

def pulse_samples(length, photons, pedestal_hg=200, pedestal_lg=200, gain_ratio=0x400,
                  noise=0.0, seed=1, lead=1.0, **shape):
    """(hg, lg) codes for photons given as (time in samples, amplitude x).

    A photon at time j + p / 2 matches column (j, p) of default_kernel(lead=lead).
    """
    rng = random.Random(seed)
    ratio = gain_ratio / 256
    out = []
    for i in range(length):
        signal = sum(a * photon_response(i - t + lead, **shape) for t, a in photons if i - t + lead > 0)
        hg = pedestal_hg + signal
        lg = pedestal_lg + signal / ratio
        if noise:
            hg += rng.gauss(0, noise)
            lg += rng.gauss(0, noise)
        out.append((min(4095, max(0, round(hg))), min(4095, max(0, round(lg)))))
    return out


# Command line

def selftest(build=CHIP):
    print(f"build              = {build.slots} slots, {build.buffer_words} buffer words, ID 0x{build.chip_id:04X}")
    print(f"memory test        = {build.bist_cycles} cycles, words {build.bist_words}")
    print(f"fcs16('123456789') = 0x{fcs16(b'123456789'):04X}")
    print(f"residue            = 0x{crc16_register(b'123456789' + (0x906E).to_bytes(2, 'little')):04X}")

    phase0, phase1 = default_kernel()
    tables = Tables.from_response([(phase0, phase1)])
    taps, reciprocals = tables.kernel_set(0)
    print(f"taps phase 0       = {taps[0]}")
    print(f"reciprocals p0     = {reciprocals[0]}")

    rng = random.Random(7)
    photons = []
    t = 200.0
    while t < 20000:
        photons.append((t, rng.uniform(150, 400)))
        t += rng.expovariate(1 / 150)
    samples = pulse_samples(20200, photons, noise=1.0, seed=3)
    start = time.perf_counter()
    windows = run(samples, Settings(trigger_enable=True, threshold=40), tables, build=build)
    elapsed = time.perf_counter() - start
    found = sum(x for w in windows for _, _, x in w.hits) / 4
    injected = sum(a for t, a in photons)
    print(f"photons injected   = {len(photons)}, amplitude {injected:.0f}")
    print(f"windows stored     = {len(windows)}, hits {sum(len(w.hits) for w in windows)}, "
          f"amplitude {found:.0f}")
    print(f"continued windows  = {sum(w.flags.continued for w in windows)}")
    print(f"slots used         = {len({w.slot for w in windows})}, buffer windows that fit "
          f"{windows_that_fit(windows, build)}")
    line = window_line(windows)
    print(f"line octets        = {len(line)}, frames decoded {len(decode_line(line))}")
    print(f"model time         = {elapsed:.1f} s")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the unfolder's data path")
    parser.add_argument("--selftest", action="store_true", help="print a few figures of a synthetic run")
    parser.add_argument("--build", choices=sorted(BUILDS), default="chip",
                        help="32-window chip or 64-window derivative")
    args = parser.parse_args(argv)
    if args.selftest:
        selftest(BUILDS[args.build])
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
