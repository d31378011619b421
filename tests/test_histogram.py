import collections
import math
import os
import random
import sys
import tempfile
import types
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import histogram  # noqa: E402
import latency  # noqa: E402

END = math.inf


def host_with(operations, bounds=histogram.DEFAULT_BOUNDS):
    host = histogram.Host(bounds)
    for operation in operations:
        host.add(*operation)
    return host


def capture(pw, time_ns, bins, snap=None, read_at=None):
    """A capture at time_ns and the reads that follow it."""
    read_at = time_ns if read_at is None else read_at
    operations = [(time_ns, "capture", pw)]
    if snap is not None:
        operations.append((read_at, "entry", pw, 6, snap))
    operations += [(read_at, "bin", pw, k, count) for k, count in enumerate(bins)]
    return operations


def counts(**bins):
    values = [0] * histogram.BINS
    for name, count in bins.items():
        values[int(name[1:])] = count
    return values


class Bins(unittest.TestCase):
    def test_rule_counts_bounds_below(self):
        self.assertEqual(histogram.bin_of(5, histogram.DEFAULT_BOUNDS), 0)
        self.assertEqual(histogram.bin_of(6, histogram.DEFAULT_BOUNDS), 1)
        self.assertEqual(histogram.bin_of(50, histogram.DEFAULT_BOUNDS), 9)
        self.assertEqual(histogram.bin_of(32767, [32766] * 15), 15)

    def test_latency_window(self):
        self.assertEqual(histogram.latency_range(20.4), [20, 21])
        self.assertEqual(histogram.latency_range(20.0), [19, 20, 21])
        self.assertEqual(histogram.latency_range(0.3), [0, 1])
        self.assertEqual(histogram.latency_range(40_000.0), [32767])


class Feasibility(unittest.TestCase):
    def brute_force(self, frames, demands):
        def place(index, taken):
            if index == len(frames):
                return all(taken.get(node, 0) == count for node, count in demands.items())
            for node in frames[index]:
                if taken.get(node, 0) < demands.get(node, len(frames)):
                    taken[node] = taken.get(node, 0) + 1
                    if place(index + 1, taken):
                        return True
                    taken[node] -= 1
            return False
        return place(0, {})

    def test_against_every_placement(self):
        rng = random.Random(7)
        nodes = ["a", "b", "c", "d", ("lost",)]
        for _ in range(400):
            frames = [frozenset(rng.sample(nodes, rng.randint(1, 3))) for _ in range(rng.randint(1, 6))]
            demands = {node: rng.randint(0, 3) for node in nodes[:4] if rng.random() < 0.8}
            choices = collections.Counter(frames)
            self.assertEqual(histogram.feasible(choices, demands)[0], self.brute_force(frames, demands),
                             (frames, demands))

    def test_negative_count(self):
        # One frame moved from a bin to another that its latency also allows keeps the sum, but a
        # count read below zero can never be met, whatever else adds up
        choices = collections.Counter([frozenset(["a", "b"])])
        self.assertTrue(histogram.feasible(choices, {"a": 1, "b": 0})[0])
        ok, reason = histogram.feasible(choices, {"a": 2, "b": -1})
        self.assertFalse(ok)
        self.assertIn("below zero", reason)


class Compare(unittest.TestCase):
    def judge(self, frames, operations, bounds=histogram.DEFAULT_BOUNDS):
        _, problems, _, _ = histogram.compare(frames, host_with(operations, bounds))
        return problems

    def test_frames_in_their_bins_pass(self):
        frames = [(3, 12.3, 100_000.0), (3, 48.0, 110_000.0), (3, 80.0, 120_000.0)]
        self.assertEqual(self.judge(frames, capture(3, END, counts(b2=1, b9=1, b15=1), snap=3)), [])

    def test_wrong_count_fails(self):
        frames = [(3, 12.3, 100_000.0), (3, 48.0, 110_000.0), (3, 80.0, 120_000.0)]
        problems = self.judge(frames, capture(3, END, counts(b2=1, b8=1, b15=1), snap=3))
        self.assertEqual(len(problems), 1)
        self.assertIn("no placement", problems[0])

    def test_sum_against_snap_frames(self):
        frames = [(3, 12.3, 100_000.0)]
        problems = self.judge(frames, capture(3, END, counts(b2=1), snap=2))
        self.assertIn("SNAP_FRAMES is 2", problems[0])

    def test_frame_near_an_edge_takes_either_bin(self):
        frames = [(0, 9.6, 100_000.0)]
        self.assertEqual(self.judge(frames, capture(0, END, counts(b1=1))), [])
        self.assertEqual(self.judge(frames, capture(0, END, counts(b2=1))), [])

    def test_equal_bounds_give_bins_that_are_not_neighbours(self):
        bounds = [5, 10, 15, 20, 20] + [30 + 5 * k for k in range(10)]
        frames = [(0, 20.4, 100_000.0)]
        self.assertEqual(self.judge(frames, capture(0, END, counts(b3=1)), bounds), [])
        self.assertEqual(self.judge(frames, capture(0, END, counts(b5=1)), bounds), [])
        self.assertNotEqual(self.judge(frames, capture(0, END, counts(b4=1)), bounds), [])

    def test_matching_beyond_counting(self):
        # Both frames may take bin 3 and only the second bin 5, so counts of one each fit only when
        # the first takes bin 3, and two in bin 5 never fit although each frame reaches bin 5 or 3.
        bounds = [5, 10, 15, 20, 20] + [30 + 5 * k for k in range(10)]
        frames = [(0, 19.0, 100_000.0), (0, 20.4, 105_000.0)]
        self.assertEqual(self.judge(frames, capture(0, END, counts(b3=1, b5=1)), bounds), [])
        self.assertNotEqual(self.judge(frames, capture(0, END, counts(b5=2)), bounds), [])

    def test_bound_write_accepts_either_set_nearby_only(self):
        change = [(200_000.0, "bound", 1, 30)]
        near = [(0, 20.0, 190_000.0)]
        far = [(0, 20.0, 150_000.0)]
        self.assertEqual(self.judge(near, change + capture(0, END, counts(b3=1))), [])
        self.assertEqual(self.judge(near, change + capture(0, END, counts(b2=1))), [])
        self.assertEqual(self.judge(far, change + capture(0, END, counts(b3=1))), [])
        self.assertNotEqual(self.judge(far, change + capture(0, END, counts(b2=1))), [])

    def test_captures_split_frames_and_add_up(self):
        frames = [(7, 22.0, 100_000.0), (7, 22.0, 199_500.0), (7, 22.0, 300_000.0)]
        first = capture(7, 200_000.0, counts(b4=2), snap=2, read_at=290_000.0)
        self.assertEqual(self.judge(frames, first + capture(7, END, counts(b4=1), snap=1)), [])
        first = capture(7, 200_000.0, counts(b4=1), snap=1, read_at=290_000.0)
        self.assertEqual(self.judge(frames, first + capture(7, END, counts(b4=2), snap=2)), [])
        first = capture(7, 200_000.0, counts(b4=1), snap=1, read_at=290_000.0)
        self.assertNotEqual(self.judge(frames, first + capture(7, END, counts(b4=1), snap=1)), [])

    def test_clear_all_drops_earlier_frames_and_empties_the_captures(self):
        frames = [(1, 22.0, 100_000.0), (1, 22.0, 300_000.0)]
        operations = capture(1, 50_000.0, counts()) + [(200_000.0, "clear_all")]
        operations += [(210_000.0, "bin", 1, k, 0) for k in range(16)]
        self.assertEqual(self.judge(frames, operations + capture(1, END, counts(b4=1), snap=1)), [])
        self.assertNotEqual(self.judge(frames, operations + capture(1, END, counts(b4=2), snap=2)), [])
        stale = capture(1, 150_000.0, counts(b4=1)) + [(200_000.0, "clear_all"), (210_000.0, "bin", 1, 4, 1)]
        self.assertTrue(any("no capture since" in p for p in self.judge(frames, stale + capture(1, END, counts(b4=1)))))

    def test_frame_after_the_last_capture_fails(self):
        frames = [(1, 22.0, 100_000.0), (1, 22.0, 300_000.0)]
        problems = self.judge(frames, capture(1, 200_000.0, counts(b4=1)))
        self.assertTrue(any("in no capture" in p for p in problems))

    def test_capture_without_reads_fails(self):
        frames = [(1, 22.0, 100_000.0)]
        problems = self.judge(frames, [(200_000.0, "capture", 1)] + capture(1, END, counts()))
        self.assertTrue(any("has no bin read" in p for p in problems))

    def test_reads_of_one_capture_must_agree(self):
        frames = [(1, 22.0, 100_000.0)]
        operations = capture(1, END, counts(b4=1)) + [(END, "bin", 1, 4, 2)]
        self.assertTrue(any("then 2" in p for p in self.judge(frames, operations)))

    def test_saturated_latency_is_in_bin_fifteen(self):
        bounds = [5 * (k + 1) for k in range(14)] + [32766]
        frames = [(2, 40_000.0, 100_000.0)]
        self.assertEqual(self.judge(frames, capture(2, END, counts(b15=1)), bounds), [])
        self.assertNotEqual(self.judge(frames, capture(2, END, counts(b14=1)), bounds), [])


class Logs(unittest.TestCase):
    def test_host_log_and_dump(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "host.log"), "w") as handle:
                handle.write("1000 rd 0000 52504859\n")
                handle.write("200000000 wr 980a 00009c40\n")
                handle.write("300000000 wr 901f 00000001\n")
                handle.write("360000000 rd 9019 00000016\n")
                handle.write("360000000 rd 901a 00000017\n")
                handle.write("360000000 rd 901b 0000002d\n")
                handle.write("360000000 rd 901c 00000000\n")
                handle.write("360000000 rd 901d 00000000\n")
                handle.write("360000000 rd 901e 00000002\n")
                for k in range(16):
                    handle.write(f"420000000 rd {0x9430 + k:04x} {1 if k == 4 else 0:08x}\n")
            with open(os.path.join(folder, "monitor.log"), "w") as handle:
                handle.write("pw 3 frames 1 min 30 max 30 sum 30 over 0\n")
                for pw in range(64):
                    handle.write(f"bins {pw} " + " ".join("1" if pw == 3 and k == 5 else "0" for k in range(16))
                                 + "\n")
                handle.write("bounds 5 10 32766 20 25 30 35 40 45 50 55 60 65 70 75\n")
                handle.write("threshold 50\ndropped 0 0\nunsent 0 0\n")
            host = histogram.Host(histogram.DEFAULT_BOUNDS)
            histogram.read_host_log(os.path.join(folder, "host.log"), host)
            read = histogram.read_dump(os.path.join(folder, "monitor.log"), host)
            records, history, _, problems, _ = histogram.replay(host)
            self.assertEqual(problems, [])
            self.assertEqual([r.capture.pw for r in records], [3, 3])
            self.assertEqual(records[0].snap, 2)
            self.assertEqual(records[0].bins[4], 1)
            self.assertEqual(records[1].bins[5], 1)
            self.assertEqual(histogram.check_bounds(read, history), [])
            frames = [(3, 22.0, 250_000.0), (3, 23.2, 260_000.0), (3, 29.8, 400_000.0)]
            _, problems, _, _ = histogram.compare(frames, host)
            self.assertTrue(any("add up to 1, SNAP_FRAMES is 2" in p for p in problems))

    def test_plant_changes_the_dump(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "monitor.log")
            with open(path, "w") as handle:
                handle.write("pw 3 frames 1 min 30 max 30 sum 30 over 0\n")
                for pw in range(64):
                    handle.write(f"bins {pw} " + " ".join("0" for _ in range(16)) + "\n")
                handle.write("bounds " + " ".join(str(b) for b in histogram.DEFAULT_BOUNDS) + "\n")
            host = histogram.Host(histogram.DEFAULT_BOUNDS)
            histogram.read_dump(path, host, ["first:6:+1", "3:6:+2"])
            self.assertIn((END, "bin", 3, 6, 3), host.operations)

    def test_unfinished_dump_is_an_input_error(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "monitor.log")
            with open(path, "w") as handle:
                handle.write("bins 0 " + " ".join("0" for _ in range(16)) + "\n")
            with self.assertRaises(histogram.InputError):
                histogram.read_dump(path, histogram.Host(histogram.DEFAULT_BOUNDS))


RESET_AT = 200_000.0
RELEASED_AT = 200_250.0
RESET = [(RESET_AT, "core_reset", RELEASED_AT)]


class CoreReset(unittest.TestCase):
    judge = Compare.judge

    def test_bins_read_after_the_reset_are_zero(self):
        frames = [(0, 22.0, 100_000.0)]
        before = capture(0, 150_000.0, counts(b4=1), snap=1)
        stale = before + RESET + [(210_000.0, "bin", 0, 4, 1)]
        self.assertTrue(any("last core reset" in p for p in self.judge(frames, stale + capture(0, END, counts()))))
        empty = before + RESET + [(210_000.0, "bin", 0, k, 0) for k in range(16)]
        self.assertEqual(self.judge(frames, empty + capture(0, END, counts())), [])
        self.assertEqual(histogram.replay(host_with(empty)).resets[0].zero_reads, 16)

    def test_frames_before_the_reset_are_in_no_later_capture(self):
        frames = [(0, 22.0, 100_000.0), (0, 22.0, 300_000.0)]
        self.assertEqual(self.judge(frames, RESET + capture(0, END, counts(b4=1), snap=1)), [])
        self.assertNotEqual(self.judge(frames, RESET + capture(0, END, counts(b4=2), snap=2)), [])

    def test_frame_in_flight_may_be_in_or_out(self):
        inside = [(0, 22.0, RELEASED_AT + 1_500.0)]
        self.assertEqual(self.judge(inside, RESET + capture(0, END, counts(b4=1))), [])
        self.assertEqual(self.judge(inside, RESET + capture(0, END, counts())), [])
        after = [(0, 22.0, RELEASED_AT + 2_500.0)]
        self.assertNotEqual(self.judge(after, RESET + capture(0, END, counts())), [])
        before = [(0, 22.0, RESET_AT - 2_500.0)]
        self.assertNotEqual(self.judge(before, RESET + capture(0, END, counts(b4=1))), [])

    def test_bounds_return_to_their_defaults(self):
        bounds = [11 + k for k in range(15)]
        frames = [(0, 20.4, 100_000.0), (0, 20.4, 300_000.0)]
        first = capture(0, 150_000.0, counts(b9=1), snap=1)
        self.assertEqual(self.judge(frames, first + RESET + capture(0, END, counts(b3=1)), bounds), [])
        self.assertNotEqual(self.judge(frames, first + RESET + capture(0, END, counts(b9=1)), bounds), [])
        self.assertEqual(histogram.replay(host_with(RESET, bounds)).history[-1][1], histogram.DEFAULT_BOUNDS)

    def test_frame_with_a_packet_from_before_the_reset_fails(self):
        crossing = [(0, 100_022.0, 300_000.0, 150_000.0)]
        problems = self.judge(crossing, RESET + capture(0, END, counts(b15=1)))
        self.assertTrue(any("before the core reset" in p for p in problems))
        fresh = [(0, 22.0, 300_000.0, 250_000.0)]
        self.assertEqual(self.judge(fresh, RESET + capture(0, END, counts(b4=1))), [])

    def test_after_reset_requirement(self):
        frames = [(0, 22.0, 300_000.0)]
        reads = [(210_000.0, "bin", 0, k, 0) for k in range(16)]

        def problems(operations, least):
            return histogram.compare(frames, host_with(operations + capture(0, END, counts(b4=1))), least)[1]

        self.assertEqual(problems(RESET + reads, 1), [])
        self.assertTrue(any("no core reset" in p for p in problems(reads, 1)))
        self.assertTrue(any("no bin was read" in p for p in problems(RESET, 1)))
        self.assertTrue(any("fewer than 2" in p for p in problems(RESET + reads, 2)))


class ResetLogs(unittest.TestCase):
    def test_reset_and_first_read_in_log_order(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "host.log")
            with open(path, "w") as handle:
                handle.write("100000000 wr 9007 00000001\n")
                handle.write("200000000 wr 0003 00000001\n")
                handle.write("200100000 rst 0 199900000 200100000\n")
                handle.write("200200000 first 0 0 9403 00000000\n")
                handle.write("300000000 rst 2 199900000 300000000\n")
                handle.write("310000000 rd 9403 00000000\n")
            host = histogram.Host(histogram.DEFAULT_BOUNDS)
            histogram.read_host_log(path, host)
            self.assertEqual(host.operations, [(100_000.0, "capture", 0), (199_900.0, "core_reset", 200_100.0),
                                               (200_200.0, "bin", 0, 3, 0), (310_000.0, "bin", 0, 3, 0)])

    def test_bad_reset_line_is_an_input_error(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "host.log")
            with open(path, "w") as handle:
                handle.write("200100000 rst 0 x 200100000\n")
            with self.assertRaises(histogram.InputError):
                histogram.read_host_log(path, histogram.Host(histogram.DEFAULT_BOUNDS))


# frames and codewords for the walk
def frame(seed, length, skippable=False):
    data = bytes([0]) + bytes((seed * 37 + k * 11) % 251 for k in range(length - 1))
    return types.SimpleNamespace(data=data, skippable=skippable)


def codeword(*pieces, line="cw"):
    data = b"".join(pieces)
    return types.SimpleNamespace(info=bytes([0x80, 0]) + data, line=line)


class Walk(unittest.TestCase):
    def test_frames_lost_in_the_reset_are_skipped(self):
        frames = [frame(1, 40), frame(2, 40, True), frame(3, 40, True), frame(4, 40)]
        flush = latency.dutlog.Flush(0, "flush")
        words = [codeword(frames[0].data), codeword(frames[1].data[:20]), flush, codeword(frames[3].data)]
        found, problem = latency.match_frames(frames, words, lossy=True)
        self.assertIsNone(problem)
        self.assertEqual([w is None for w in found], [False, True, True, False])
        self.assertIsNotNone(latency.match_frames(frames, words)[1])

    def test_a_frame_the_model_keeps_cannot_be_skipped(self):
        frames = [frame(1, 40), frame(2, 40), frame(3, 40)]
        found, problem = latency.match_frames(frames, [codeword(frames[0].data), codeword(frames[2].data)], True)
        self.assertIsNotNone(problem)

    def test_skippable_frames_at_the_end(self):
        frames = [frame(1, 40), frame(2, 40, True)]
        found, problem = latency.match_frames(frames, [codeword(frames[0].data)], True)
        self.assertIsNone(problem)
        self.assertEqual(found[1:], [None])


class Starts(unittest.TestCase):
    def release(self, pw, seq, index, time_us):
        return types.SimpleNamespace(pw=pw, seq=seq, time_us=time_us,
                                     delivery=types.SimpleNamespace(packet=types.SimpleNamespace(index=index)))

    def test_the_core_reset_clears_the_stamps(self):
        prediction = types.SimpleNamespace(releases=[self.release(0, 10, 0, 100.0), self.release(0, 30, 1, 400.0)])
        ends = {0: 90_000.0, 1: 390_000.0}
        release_ps = {(0, 30): 400_000_000}
        self.assertEqual(latency.start_times(prediction, release_ps, ends)[1], 400_000.0)
        self.assertEqual(latency.start_times(prediction, release_ps, ends, [200.0])[1], 390_000.0)


if __name__ == "__main__":
    unittest.main()
