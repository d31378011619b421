"""Domain resets in the model: scenario lines, spans, configuration epochs, and the checker against
emulated logs of the reset scenarios and doctored copies of them."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import emulate, predict, registers, resets, scenario  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def emulated(name):
    """The scenario's emulated logs as lists of lines: channel 0, channel 1, registers."""
    prediction = emulate.with_resets(predict.predict(scenario.read(os.path.join(CASES, name + ".scn"))))
    with tempfile.TemporaryDirectory() as folder:
        stem = os.path.join(folder, name)
        for channel in range(2):
            emulate.write_channel(prediction, channel, f"{stem}.asic{channel}.log")
        emulate.write_registers(prediction, f"{stem}.regs.log")
        logs = []
        for suffix in (".asic0.log", ".asic1.log", ".regs.log"):
            with open(stem + suffix) as handle:
                logs.append(handle.read().splitlines())
    return logs


def run_check(name, logs):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for suffix, lines in zip(("asic0.log", "asic1.log", "regs.log"), logs):
            path = os.path.join(folder, suffix)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            paths.append(path)
        command = [sys.executable, "-m", "model.check", os.path.join(CASES, name + ".scn"), *paths]
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


class ScenarioLines(unittest.TestCase):
    def test_first_line_round_trip(self):
        loaded = scenario.Scenario(name="x", end=10)
        loaded.firsts.append((500, "rx2", 4))
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "x.scn")
            scenario.write(loaded, path, "test")
            again = scenario.read(path)
        self.assertEqual(again.firsts, [(500, "rx2", 4)])

    def test_unknown_domain_is_an_error(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "x.scn")
            with open(path, "w") as handle:
                handle.write("SCENARIO x\nFIRST 500 rx7 4\nEND 10\n")
            with self.assertRaises(scenario.ScenarioError):
                scenario.read(path)

    def test_board_reset_asks_every_domain_but_rx(self):
        loaded = scenario.Scenario(events=[scenario.Event(900, "BOARD", [300])])
        self.assertEqual(resets.board_resets(loaded), [(900, d) for d in (0, 1, 6, 7, 8)])
        self.assertEqual(resets.requested(loaded), [])

    def test_soft_reset_bits_become_requests(self):
        loaded = scenario.Scenario(registers=[(0, 0x0003, 0x1FF), (700, 0x0003, 0x041), (800, 0x0002, 1)])
        self.assertEqual(resets.requested(loaded), [(700, 0), (700, 6)])


class Spans(unittest.TestCase):
    def setUp(self):
        self.loaded = scenario.Scenario(registers=[(1000, 0x0003, 1 << 4), (5000, 0x0003, 1)])
        self.rx_only = scenario.Scenario(registers=[(1000, 0x0003, 1 << 4)])
        self.core_only = scenario.Scenario(registers=[(5000, 0x0003, 1)])

    def test_record_is_matched_and_others_are_unmatched(self):
        records = [(0, 4, 6_700_000, 7_000_000, "a"), (0, 7, 8_000_000, 8_300_000, "b")]
        plan = resets.plan(self.loaded, records)
        rx = plan.resets[0]
        self.assertTrue(rx.logged)
        self.assertAlmostEqual(rx.start_us, 6.7)
        self.assertEqual([r[4] for r in plan.unmatched], ["b"])

    def test_missing_record_takes_the_nominal_span(self):
        plan = resets.plan(self.loaded)
        self.assertFalse(plan.resets[0].logged)
        self.assertAlmostEqual(plan.resets[0].start_us, (1000 + resets.SPI_WRITE_NS) / 1000.0)

    def test_rx_domains_held_by_a_core_reset_are_implied(self):
        records = [(0, 0, 10_700_000, 11_000_000, "core")]
        records += [(0, d, 10_700_100, 111_000_000, f"rx{d}") for d in resets.RX]
        plan = resets.plan(self.core_only, records)
        self.assertEqual(len(plan.implied), 4)
        self.assertEqual(plan.unmatched, [])

    def test_frame_fate_around_an_rx_reset(self):
        plan = resets.plan(self.rx_only, [(0, 4, 6_700_000, 7_000_000, "a")])
        windows = resets.link_windows(plan.resets)[2]
        self.assertEqual(resets.frame_fate(windows, 6_000.0, 6_800.0), "lost")
        self.assertEqual(resets.frame_fate(windows, 6_990.0, 7_500.0), "maybe")
        self.assertIsNone(resets.frame_fate(windows, 7_000.0, 7_500.0))
        self.assertEqual(resets.frame_fate(windows, 6_000.0, 6_690.0), "maybe")
        self.assertIsNone(resets.frame_fate(windows, -70_000.0, -60_000.0))
        self.assertEqual(resets.link_windows(plan.resets)[1], [])


class Epochs(unittest.TestCase):
    def test_core_reset_keeps_maps_sessions_and_flow_profiles(self):
        writes = [(0, registers.SESSION_ID + 3, 77), (0, registers.SESSION_VALID + 3, 1),
                  (0, registers.FLOW_PROFILE + 3, 0x5), (0, registers.FLOW_ENABLE + 3, 1),
                  (0, registers.map_word(0, 2, 0), 0x9), (0, registers.JUMP_LIMIT, 100),
                  (900, resets.SOFT_RESET, 1), (2000, registers.JUMP_LIMIT, 50)]
        epochs = registers.decode_epochs(writes, [900])
        self.assertEqual([start for start, _ in epochs], [0, 900])
        before, after = epochs[0][1], epochs[1][1]
        self.assertEqual(before.pw_of_session(77), 3)
        self.assertIsNone(after.pw_of_session(77))
        self.assertEqual(after.session[3], 77)
        self.assertEqual(after.flow_profile[3][0], 5)
        self.assertEqual(after.flow_enable[3], 0)
        self.assertEqual(after.maps[0][2][0], 9)
        self.assertEqual((before.jump_limit, after.jump_limit), (100, 50))

    def test_no_cut_gives_one_epoch(self):
        epochs = registers.decode_epochs([(0, registers.JUMP_LIMIT, 5)], [])
        self.assertEqual(len(epochs), 1)
        self.assertEqual(epochs[0][1].jump_limit, 5)

    def test_counters_after_a_core_reset_count_only_the_new_epoch(self):
        loaded = scenario.read(os.path.join(CASES, "reset_core.scn"))
        prediction = predict.predict(loaded)
        cut = prediction.plan.resets[0].start_us
        for pw, outcome in prediction.pseudowires.items():
            after = [r for r in outcome.releases if r.time_us >= cut]
            before = [r for r in outcome.releases if r.time_us < cut]
            self.assertTrue(before and after)
            self.assertEqual(outcome.counters["released"], len(after))
            self.assertEqual(after[0].gap, 1)


class Checker(unittest.TestCase):
    """Emulated logs of the reset scenarios pass, and each doctored copy fails."""

    def test_emulated_resets_pass(self):
        for name in ("reset_core", "reset_board", "reset_rx1", "reset_sram", "reset_link1", "reset_gtx"):
            code, output = run_check(name, emulated(name))
            self.assertEqual(code, 0, name + "\n" + output)

    def doctor(self, name, change):
        logs = emulated(name)
        logs[2] = change(logs[2])
        return run_check(name, logs)

    def test_missing_reset_record_fails(self):
        code, output = self.doctor("reset_link1", lambda lines: [l for l in lines if " rst " not in l])
        self.assertEqual(code, 1, output)
        self.assertIn("saw no reset", output)

    def test_reset_of_another_domain_fails(self):
        code, output = self.doctor("reset_link1", lambda lines: lines + ["2000000000 rst 6 1999000000 1999300000"])
        self.assertEqual(code, 1, output)
        self.assertIn("no SOFT_RESET write or board reset asked for it", output)

    def test_board_reset_must_reach_every_domain(self):
        code, output = self.doctor("reset_board", lambda lines: [l for l in lines if " rst 1 " not in l])
        self.assertEqual(code, 1, output)
        self.assertIn("board reset at 1200000 ns, domain gtx: the bench saw no reset", output)

    def test_late_first_access_fails(self):
        def late(lines):
            return [l.replace(" first 0 0 ", " first 0 20000 ") for l in lines]
        code, output = self.doctor("reset_core", late)
        self.assertEqual(code, 1, output)
        self.assertIn("bound 14 ns", output)

    def test_wrong_id_after_core_reset_fails(self):
        code, output = self.doctor("reset_core", lambda lines: [l.replace("52504859", "00000000") for l in lines])
        self.assertEqual(code, 1, output)
        self.assertIn("ID reads", output)

    def test_monitor_read_after_core_reset(self):
        def monitor_read(value):
            return lambda lines: [l.replace("0000 52504859", f"9000 {value}") for l in lines]
        code, output = self.doctor("reset_core_monitor", monitor_read("00000000"))
        self.assertEqual(code, 0, output)
        code, output = self.doctor("reset_core_monitor", monitor_read("00000007"))
        self.assertEqual(code, 1, output)
        self.assertIn("register 9000 reads 00000007", output)

    def test_frame_at_rx_release_must_be_released(self):
        logs = emulated("reset_rx1")
        first = [l for l in logs[2] if " first 3 " in l][-1]
        start_ns = int(first.split()[4]) / 1000.0
        loaded = scenario.read(os.path.join(CASES, "reset_rx1.scn"))
        packet = next(p for p in loaded.packets if p.link == 1 and abs(p.time - start_ns) < 20.0)
        logs[2] = [l for l in logs[2] if not (l.split()[1] == "rel" and l.split()[3] == str(packet.seq))]
        code, output = run_check("reset_rx1", logs)
        self.assertEqual(code, 1, output)
        self.assertIn("was never released", output)

    def test_crc_error_at_link_reset_is_taken_once(self):
        logs = emulated("reset_link1")
        prediction = predict.predict(scenario.read(os.path.join(CASES, "reset_link1.scn")))
        at = int((prediction.plan.resets[0].start_us + 1.0) * 1e6)
        logs[1] = logs[1] + [f"{at} crc_error 1"]
        code, output = run_check("reset_link1", logs)
        self.assertEqual(code, 0, output)
        logs[1] = logs[1] + [f"{at + 1000} crc_error 1"]
        code, output = run_check("reset_link1", logs)
        self.assertEqual(code, 1, output)

    def test_underrun_outside_a_reset_fails(self):
        logs = emulated("reset_link1")
        logs[1] = logs[1] + ["2900000000000 underrun"]
        code, output = run_check("reset_link1", logs)
        self.assertEqual(code, 1, output)
        self.assertIn("underrun", output)


if __name__ == "__main__":
    unittest.main()
