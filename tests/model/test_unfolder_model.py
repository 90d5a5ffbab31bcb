# Tests of the reference model (unittest, also collected by pytest)

import math
import random
import unittest

from model.unfolder_model import (
    BUILDS, CHIP, DERIVATIVE, Build, Flags, MemoryTest, Settings, Tables, Window, buffer_spans, crc16_register,
    decode_line, default_kernel, escape, fcs16, frame_octets, front_end_trace, header_slot, line_octets,
    make_set, nibbles, octets_from_nibbles, run, solve, window_line, windows_that_fit)


def flat(length, hg=200, lg=300):
    return [(hg, lg)] * length


def bit_serial_fcs(data):
    # Independent of the model: MSB-first CRC on bit-reversed octets, reversed at the end.
    def reverse(value, width):
        return int(format(value, f"0{width}b")[::-1], 2)
    crc = 0xFFFF
    for octet in data:
        crc ^= reverse(octet, 8) << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return reverse(crc, 16) ^ 0xFFFF


def default_tables():
    return Tables.from_response([default_kernel()])


class FrameCheck(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(fcs16(b"123456789"), 0x906E)

    def test_good_frame_residue(self):
        self.assertEqual(crc16_register(b"123456789\x6E\x90"), 0xF0B8)
        window = Window(0, 0, 77, 0, Flags(), 0, [0] * 64, hits=[(3, 0, 40), (9, 1, 7)])
        self.assertEqual(crc16_register(frame_octets(window, 2, 0x03)), 0xF0B8)


class HandWorkedFrame(unittest.TestCase):
    # set 3 and slot 30 put 0x7E in header 0, the timestamp and the hit carry 0x7D
    window = Window(index=5, first_sample=0, timestamp=0x12347D56, kernel_set=3,
                    flags=Flags(continued=True), slot=30, samples=[0] * 64, hits=[(5, 1, 0x7E7D)])

    def test_words(self):
        self.assertEqual(self.window.words, [0x7E020001, 0x12347D56, 0x7E7D000B])

    def test_frame(self):
        body = bytes([0x03, 0x0A,
                      0x7E, 0x02, 0x00, 0x01,
                      0x12, 0x34, 0x7D, 0x56,
                      0x7E, 0x7D, 0x00, 0x0B])
        fcs = bit_serial_fcs(body)
        self.assertEqual(fcs, 0xECEC)
        self.assertEqual(frame_octets(self.window, 5, 0x03), body + bytes([0xEC, 0xEC]))

    def test_line(self):
        line = bytes([0x7E, 0x03, 0x0A,
                      0x7D, 0x5E, 0x02, 0x00, 0x01,
                      0x12, 0x34, 0x7D, 0x5D, 0x56,
                      0x7D, 0x5E, 0x7D, 0x5D, 0x00, 0x0B,
                      0xEC, 0xEC, 0x7E])
        frame = frame_octets(self.window, 5, 0x03)
        self.assertEqual(line_octets([frame]), line)
        self.assertEqual(nibbles(line)[:6], [0xE, 0x7, 0x3, 0x0, 0xA, 0x0])
        self.assertEqual(octets_from_nibbles(nibbles(line)), line)
        self.assertEqual(decode_line(line), [frame[:-2]])

    def test_escape(self):
        self.assertEqual(escape(bytes([0x7E, 0x7D, 0x5E, 0x20])), bytes([0x7D, 0x5E, 0x7D, 0x5D, 0x5E, 0x20]))


class Baseline(unittest.TestCase):
    def test_pedestal_200_threshold_30_settles(self):
        settings = Settings(trigger_enable=True, threshold=30)
        trace = front_end_trace(flat(2000), settings)
        self.assertEqual(trace[0].mean_hg, 0)
        self.assertTrue(trace[0].over)
        self.assertFalse(trace[63].settled)
        self.assertTrue(trace[64].settled)
        self.assertEqual((trace[64].mean_hg, trace[64].mean_lg), (200, 300))
        self.assertFalse(any(t.over for t in trace[1:]))
        self.assertTrue(all(t.update for t in trace[64:]))
        self.assertEqual(run(flat(2000), settings, default_tables()), [])

    def test_noisy_pedestal_settles(self):
        rng = random.Random(5)
        samples = [(200 + round(rng.gauss(0, 3)), 300 + round(rng.gauss(0, 3))) for _ in range(5000)]
        trace = front_end_trace(samples, Settings(trigger_enable=True, threshold=30))
        self.assertFalse(any(t.opened for t in trace))
        self.assertTrue(all(197 <= t.mean_hg <= 202 for t in trace[64:]))

    def test_step_followed_after_stuck(self):
        step = 1000
        samples = flat(step) + flat(4000, hg=400, lg=500)
        settings = Settings(trigger_enable=True, threshold=100)
        trace = front_end_trace(samples, settings)
        self.assertTrue(trace[step - 1].update)
        self.assertFalse(any(t.update for t in trace[step:step + 1023]))
        self.assertTrue(trace[step + 1023].update)
        self.assertEqual(trace[step + 1023].mean_hg, 200)
        self.assertGreater(trace[step + 1024].mean_hg, 200)

        # mean ends within one code below the new pedestal, and the trigger goes quiet
        self.assertIn(trace[-1].mean_hg, (399, 400))
        self.assertIn(trace[-1].mean_lg, (499, 500))
        self.assertFalse(any(t.over for t in trace[step + 2000:]))
        openings = [t.n for t in trace if t.opened]
        self.assertEqual(openings[0], step)
        self.assertLess(openings[-1], step + 1200)


class Stitcher(unittest.TestCase):
    def stitched(self, ratio, points, pedestal=(200, 300)):
        samples = flat(100, *pedestal) + points
        trace = front_end_trace(samples, Settings(gain_ratio=ratio))
        return [t.stitched for t in trace[100:]]

    def test_ratio_4(self):
        points = [(3999, 1000), (4000, 300 + 900), (4095, 4095), (4095, 297)]
        self.assertEqual(self.stitched(0x400, points), [3799, 3600, 15180, -12])

    def test_ratio_12_clips(self):
        points = [(4000, 300 + 900), (4095, 300 + 2730), (4095, 300 + 2731), (4095, 4095), (4095, 0)]
        self.assertEqual(self.stitched(0xC00, points), [10800, 32760, 32767, 32767, -3600])

    def test_ratio_12_clips_negative(self):
        self.assertEqual(self.stitched(0xC00, [(4095, 0)], pedestal=(200, 3500)), [-32768])

    def test_fraction_rounds_down(self):
        self.assertEqual(self.stitched(0x180, [(4000, 297)]), [-5])
        self.assertEqual(self.stitched(0x180, [(4000, 303)]), [4])

    def test_saturated_flag(self):
        samples = flat(300)
        samples[150] = (4000, 400)
        windows = run(samples, Settings(trigger_enable=True, gain_ratio=0x400), default_tables())
        self.assertEqual(len(windows), 1)
        self.assertTrue(windows[0].flags.saturated)
        self.assertEqual(windows[0].samples[8], 400)


class Trigger(unittest.TestCase):
    def test_continued_window(self):
        samples = flat(600)
        for n in (200, 230, 258, 333, 397):
            samples[n] = (700, 300)
        windows = run(samples, Settings(trigger_enable=True), default_tables())
        self.assertEqual([w.first_sample for w in windows], [192, 256, 325, 389])
        self.assertEqual([w.flags.continued for w in windows], [False, True, False, True])
        self.assertEqual(windows[1].samples[2], 500)
        self.assertEqual([w.slot for w in windows], [0, 1, 2, 3])

    def test_timestamp_and_sync(self):
        samples = flat(400)
        samples[300] = (700, 300)
        windows = run(samples, Settings(trigger_enable=True), default_tables(), sync_at={100})
        self.assertEqual(windows[0].timestamp, 292 - 100)
        self.assertEqual(run(samples, Settings(trigger_enable=True), default_tables())[0].timestamp, 292)

    def test_veto(self):
        samples = flat(400)
        for n in (100, 200, 300):
            samples[n] = (700, 300)
        changes = [(150, "veto", True), (250, "veto", False)]
        windows = run(samples, Settings(trigger_enable=True), default_tables(), changes)
        self.assertEqual([w.first_sample for w in windows], [92, 292])

    def test_changes_and_drops(self):
        samples = flat(600)
        for n in (100, 200, 300, 400):
            samples[n] = (700, 300)
        changes = [(150, "set_select", 2), (350, "threshold", 600)]
        tables = Tables.from_response({0: default_kernel(), 2: default_kernel(peak_time=4.0)})
        windows = run(samples, Settings(trigger_enable=True), tables, changes, dropped={1})
        self.assertEqual([w.first_sample for w in windows], [92, 292])
        self.assertEqual([w.kernel_set for w in windows], [0, 2])
        self.assertEqual([w.slot for w in windows], [0, 1])
        self.assertEqual([w.flags.dropped for w in windows], [False, True])


class Solver(unittest.TestCase):
    taps, reciprocals = default_tables().kernel_set(0)

    def window_of(self, photons):
        y = [0.0] * 64
        for j, p, amplitude in photons:
            for k in range(16):
                if j + k < 64:
                    y[j + k] += amplitude * self.taps[p][k] / 32768
        return [round(v) for v in y]

    def real_descent(self, window):
        # Same four sweeps in real arithmetic, for comparison
        h = [[t / 32768 for t in phase] for phase in self.taps]
        residual = [float(v) for v in window] + [0.0] * 16
        x = [[0.0, 0.0] for _ in range(64)]
        for _ in range(4):
            for j in range(64):
                for p in range(2):
                    live = range(min(16, 64 - j))
                    gradient = sum(h[p][k] * residual[j + k] for k in live)
                    energy = sum(h[p][k] ** 2 for k in live)
                    new = max(0.0, x[j][p] + gradient / energy)
                    for k in live:
                        residual[j + k] -= (new - x[j][p]) * h[p][k]
                    x[j][p] = new
        return x

    def test_two_photons(self):
        # Four sweeps spread a photon over neighbouring columns, so we check sums and centroids
        photons = [(10, 0, 300.0), (30, 1, 200.0)]
        window = self.window_of(photons)
        x = solve(window, self.taps, self.reciprocals)
        for j, p, amplitude in photons:
            near = [(i + q / 2, x[i][q] / 4) for i in range(j - 3, j + 4) for q in range(2)]
            total = sum(a for _, a in near)
            centroid = sum(t * a for t, a in near) / total
            self.assertLess(abs(total - amplitude), 0.08 * amplitude)
            self.assertLess(abs(centroid - (j + p / 2)), 0.35)
        stray = sum(x[i][q] for i in range(64) for q in range(2) if abs(i - 10) > 3 and abs(i - 30) > 3)
        self.assertLessEqual(stray, 4)

        reference = self.real_descent(window)
        error = max(abs(x[i][q] / 4 - reference[i][q]) for i in range(64) for q in range(2))
        self.assertLess(error, 1.5)

    def test_never_negative(self):
        rng = random.Random(11)
        for _ in range(20):
            window = [rng.randint(-2000, 3000) for _ in range(64)]
            x = solve(window, self.taps, self.reciprocals)
            self.assertTrue(all(0 <= v <= 0xFFFF for column in x for v in column))
        x = solve([-500] * 64, self.taps, self.reciprocals)
        self.assertTrue(all(v == 0 for column in x for v in column))

    def test_edge_columns_use_edge_reciprocals(self):
        # One tap of 0.5 on phase 0: the interior word 16384 gives the full step, the edge words give half steps
        taps = [[16384] + [0] * 15, [0] * 16]
        reciprocals = [[16384] + [8192] * 15, [0] * 16]
        x = solve([100] * 64, taps, reciprocals)
        self.assertEqual([x[j][0] for j in range(64)], [800] * 49 + [750] * 15)
        self.assertTrue(all(x[j][1] == 0 for j in range(64)))

    def test_reciprocal_words(self):
        taps, reciprocals = make_set(*default_kernel())
        for p in range(2):
            for e in range(16):
                energy = sum((t / 32768) ** 2 for t in taps[p][:16 - e])
                self.assertEqual(reciprocals[p][e], min(65535, math.floor(4096 / energy + 0.5)))
        self.assertEqual(reciprocals, self.reciprocals)


class EndToEnd(unittest.TestCase):
    def test_frames_decode(self):
        from model.unfolder_model import pulse_samples
        samples = pulse_samples(2000, [(300.3, 250), (302.0, 180), (900.5, 5000), (1400, 120)], noise=0.8)
        windows = run(samples, Settings(trigger_enable=True, threshold=40), default_tables())
        self.assertEqual(len(windows), 3)
        self.assertTrue(windows[1].flags.saturated)
        frames = decode_line(window_line(windows))
        self.assertEqual([f[1] for f in frames], [0, 2, 4])
        for window, frame in zip(windows, frames):
            self.assertEqual(len(frame), 2 + 4 * len(window.words))
            self.assertEqual(frame[2:6], window.header_words[0].to_bytes(4, "big"))


class Builds(unittest.TestCase):
    def pulses(self, count, spacing=70):
        samples = flat(200 + spacing * count + 100)
        for n in range(count):
            samples[200 + spacing * n] = (700, 300)
        return samples

    def test_only_two_builds(self):
        self.assertEqual(BUILDS, {"chip": Build(32, 256), "w64": Build(64, 512)})
        for slots, words in ((64, 256), (32, 512), (48, 384)):
            with self.assertRaises(ValueError):
                Build(slots, words)

    def test_chip_id(self):
        self.assertEqual(CHIP.chip_id, 0x5A35)
        self.assertEqual(DERIVATIVE.chip_id, 0x5A65)

    def test_descriptor_words(self):
        # behind the 32 coefficient words, inside the store, one per slot
        self.assertEqual([CHIP.descriptor_word(s) for s in (0, 31)], [32, 63])
        self.assertEqual([DERIVATIVE.descriptor_word(s) for s in (0, 31, 32, 63)], [64, 95, 96, 127])
        for build in (CHIP, DERIVATIVE):
            with self.subTest(slots=build.slots):
                words = [build.descriptor_word(s) for s in range(build.slots)]
                self.assertEqual(len(set(words)), build.slots)
                self.assertGreaterEqual(min(words), 32)
                self.assertLess(max(words), build.coefficient_store_words)
                with self.assertRaises(ValueError):
                    build.descriptor_word(build.slots)

    def test_slots_wrap_at_the_build(self):
        samples = self.pulses(70)
        for build in (CHIP, DERIVATIVE):
            with self.subTest(slots=build.slots):
                windows = run(samples, Settings(trigger_enable=True), default_tables(), build=build)
                self.assertEqual(len(windows), 70)
                self.assertEqual([w.slot for w in windows], [n % build.slots for n in range(70)])

    def test_header_slot_bits(self):
        # slot 45 = 0b101101: bits 4:0 in 28:24, bit 5 in 23, nothing else moves
        window = Window(index=45, first_sample=0, timestamp=9, kernel_set=5, flags=Flags(dropped=True),
                        slot=45, samples=[0] * 64, hits=[(2, 0, 1)])
        self.assertEqual(window.words[0], 5 << 29 | 13 << 24 | 1 << 23 | 4 << 16 | 1)
        self.assertEqual(header_slot(window.words[0]), 45)
        for slot in range(64):
            window.slot = slot
            self.assertEqual(header_slot(window.words[0]), slot)
            self.assertEqual(window.words[0] >> 29, 5)
            self.assertEqual(window.words[0] & 0x007F_FFFF, 4 << 16 | 1)
            if slot < 32:
                self.assertEqual(window.words[0] >> 23 & 1, 0)

    def test_chip_headers_unchanged(self):
        # in the 32-window chip bit 23 is zero and a receiver for release 3.2 sees the same words
        samples = self.pulses(40)
        windows = run(samples, Settings(trigger_enable=True), default_tables(), build=CHIP)
        for window in windows:
            header0 = window.words[0]
            self.assertEqual(header0 >> 23 & 1, 0)
            self.assertEqual(header0 >> 24 & 0x1F, window.index % 32)

    def test_derivative_frames_decode(self):
        samples = self.pulses(70)
        windows = run(samples, Settings(trigger_enable=True), default_tables(), build=DERIVATIVE)
        frames = decode_line(window_line(windows))
        self.assertEqual([header_slot(int.from_bytes(f[2:6], "big")) for f in frames],
                         [n % 64 for n in range(70)])

    def test_buffer_wraps_at_the_build(self):
        hits = [(j, 0, 1) for j in range(64)] + [(j, 1, 1) for j in range(64)]
        windows = [Window(n, 0, n, 0, Flags(), n, [0] * 64, hits=hits[:sizes])
                   for n, sizes in enumerate([120, 128, 128, 128, 128, 128, 128, 128, 128])]
        spans = buffer_spans(windows, DERIVATIVE)
        self.assertEqual([s.words for s in spans[:2]], [122, 130])
        self.assertEqual([s.address for s in spans[:5]], [0, 122, 252, 382, 0])
        self.assertEqual(spans[7].pointer, 902)
        self.assertEqual(spans[8].pointer, (902 + 130) % 1024)
        self.assertEqual(spans[8].address, 8)
        self.assertEqual(windows_that_fit(windows, DERIVATIVE), 4)
        self.assertEqual(windows_that_fit(windows, CHIP), 2)
        self.assertEqual([s.address for s in buffer_spans(windows, CHIP)[:4]], [0, 122, 252, 126])


class MemoryTestRegisters(unittest.TestCase):
    def test_cycles_of_the_specification(self):
        self.assertEqual(CHIP.bist_cycles, 78134)
        self.assertEqual(DERIVATIVE.bist_cycles, 148534)
        self.assertEqual(MemoryTest(DERIVATIVE).cycles, 148534)

    def test_cycles_by_macro(self):
        # a waveform bank of W words takes 6 + 30 W cycles, every other macro 6 + 20 W
        self.assertEqual(CHIP.bist_words, [512] * 4 + [256, 256, 64, 256])
        self.assertEqual(DERIVATIVE.bist_words, [1024] * 4 + [256, 256, 256, 512])
        self.assertEqual([CHIP.bist_macro_cycles(m) for m in range(8)], [15366] * 4 + [5126, 5126, 1286, 5126])
        self.assertEqual(DERIVATIVE.bist_macro_cycles(7), 10246)

    def test_pass_and_each_injected_fault(self):
        test = MemoryTest()
        self.assertEqual((test.status, test.control), (0, 0))
        self.assertTrue(test.write_control(0x0001))
        self.assertEqual(test.status, 0x0001)
        test.finish()
        self.assertEqual(test.status, 0x0002)
        for macro in range(8):
            with self.subTest(macro=macro):
                self.assertTrue(test.write_control(0x0011 | macro << 1))
                self.assertEqual(test.status, 0x0001)
                self.assertEqual(test.control, 0x0010 | macro << 1)
                test.finish()
                self.assertEqual(test.status, 0x0002 | 1 << (8 + macro))

    def test_next_start_clears(self):
        test = MemoryTest()
        test.write_control(0x0017)
        test.finish()
        test.write_control(0x0001, idle=False)
        self.assertEqual(test.status, 0x0002 | 1 << 11 | 0x0004)
        self.assertTrue(test.write_control(0x0005))
        self.assertEqual((test.status, test.control), (0x0001, 0x0004))

    def test_refused_while_running_or_busy(self):
        test = MemoryTest()
        self.assertFalse(test.write_control(0x0001, idle=False))
        self.assertEqual((test.status, test.control), (0x0004, 0))
        self.assertTrue(test.write_control(0x0001))
        self.assertFalse(test.write_control(0x001F))
        self.assertEqual((test.status, test.control), (0x0005, 0))
        test.finish()
        self.assertEqual(test.status, 0x0006)

    def test_bit_0_clear_does_nothing(self):
        test = MemoryTest()
        test.write_control(0x001B)
        test.finish()
        before = (test.status, test.control)
        self.assertFalse(test.write_control(0xFFFE))
        self.assertFalse(test.write_control(0xFFFE, idle=False))
        self.assertEqual((test.status, test.control), before)

    def test_reset(self):
        test = MemoryTest()
        test.write_control(0x0013)
        test.reset()
        self.assertEqual((test.status, test.control), (0, 0))
        with self.assertRaises(ValueError):
            test.finish()


if __name__ == "__main__":
    unittest.main()
