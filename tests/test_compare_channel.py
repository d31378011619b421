import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import compare_channel  # noqa: E402

INFO = "00" * 3


def write_run(folder, lines, channel=1):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"checked.asic{channel}.log"), "w") as handle:
        handle.write(f"0 channel {channel}\n")
        handle.writelines(line + "\n" for line in lines)


def stream(shift_after=None, shift_ps=0):
    """Ten codewords 32 us apart, each followed by a descriptor."""
    lines = []
    for k in range(10):
        time = 100_000_000 + 32_000_000 * k
        if shift_after is not None and k >= shift_after:
            time += shift_ps
        lines.append(f"{time} cw {k} 1 0 3 {k:08x} {INFO}")
        lines.append(f"{time + 5_000_000} symbol {k} 1 0 {k}")
    return lines


class CompareChannel(unittest.TestCase):
    def run_pair(self, run_lines, reference_lines):
        with tempfile.TemporaryDirectory() as folder:
            write_run(os.path.join(folder, "run"), run_lines)
            write_run(os.path.join(folder, "reference"), reference_lines)
            return compare_channel.compare(compare_channel.items(os.path.join(folder, "run"), 1),
                                           compare_channel.items(os.path.join(folder, "reference"), 1))

    def test_same_stream_passes(self):
        problems, matched = self.run_pair(stream(), stream())
        self.assertEqual(problems, [])
        self.assertEqual(matched, 20)

    def test_shift_within_slack_passes(self):
        problems, _ = self.run_pair(stream(4, 200_000), stream())
        self.assertEqual(problems, [])

    def test_stall_of_two_microseconds_fails(self):
        problems, _ = self.run_pair(stream(4, 2_000_000), stream())
        self.assertEqual(len(problems), 12)
        self.assertIn("+2.000 us", problems[0])

    def test_changed_codeword_fails(self):
        changed = stream()
        changed[6] = changed[6].replace(" 3 00000003 ", " 3 0000000f ")
        problems, _ = self.run_pair(changed, stream())
        self.assertEqual(len(problems), 1)
        self.assertIn("cw differs", problems[0])

    def test_flush_in_the_run_fails(self):
        flushed = stream()
        flushed.insert(8, "250000000 flush 1")
        problems, _ = self.run_pair(flushed, stream())
        self.assertTrue(problems)

    def test_missing_item_fails(self):
        problems, _ = self.run_pair(stream()[:-1], stream())
        self.assertEqual(len(problems), 1)
        self.assertIn("missing from the run", problems[0])

    def test_unreadable_log_is_an_error(self):
        with tempfile.TemporaryDirectory() as folder:
            write_run(folder, ["100 cw 1 2"])
            with self.assertRaises(compare_channel.dutlog.LogError):
                compare_channel.items(folder, 1)


if __name__ == "__main__":
    unittest.main()
