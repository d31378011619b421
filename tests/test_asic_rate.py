"""The check of the ASIC models' codeword use against their maps (tb/top/asic_rate.py)."""
import contextlib
import io
import math
import os
import shutil
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import asic_rate  # noqa: E402

SCENARIO = os.path.join(ROOT, "tests", "cases", "asic_map_rate.scn")

# channel 0 profile 0 carries 12 bits on 3,716 subcarriers of a 20 us symbol
SUBCARRIER_PS = 20_000_000 / 3716


def codeword_line(time, seq, info_len):
    return f"{time} cw {seq} 0 1 {info_len} 00000000 {'ff' * info_len}\n"


def use_times(lengths, start):
    times = []
    for info_len in lengths:
        start += round(math.ceil((8 * info_len + 1968) / 12) * SUBCARRIER_PS)
        times.append(start)
    return times


class AsicRateTest(unittest.TestCase):
    def setUp(self):
        self.run_dir = tempfile.mkdtemp()
        shutil.copyfile(SCENARIO, os.path.join(self.run_dir, "expected.scn"))

    def tearDown(self):
        shutil.rmtree(self.run_dir)

    def check(self, uses, lengths):
        lines = ["0 channel 0\n"]
        lines += [codeword_line(1000 * k, k, length) for k, length in enumerate(lengths)]
        lines += [f"{time} used {k}\n" for k, time in enumerate(uses)]
        with open(os.path.join(self.run_dir, "checked.asic0.log"), "w") as handle:
            handle.writelines(lines)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            result = asic_rate.main([self.run_dir, "--channel", "0"])
        return result, output.getvalue()

    def test_full_and_shortened_at_the_map_rate(self):
        lengths = [1779, 14, 1779, 300, 1779]
        result, output = self.check(use_times(lengths, 50_000_000), lengths)
        self.assertEqual(result, 0, output)
        self.assertIn("4 uses checked, 0 off", output)

    def test_planted_early_use_fails(self):
        lengths = [1779, 14, 1779, 300, 1779]
        uses = use_times(lengths, 50_000_000)
        uses[3] -= 40_000
        result, output = self.check(uses, lengths)
        self.assertEqual(result, 1, output)
        self.assertIn("FAIL channel 0 codeword 3", output)

    def test_nothing_to_check_fails(self):
        result, output = self.check([50_000_000], [1779])
        self.assertEqual(result, 2, output)


if __name__ == "__main__":
    unittest.main()
