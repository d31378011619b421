"""The checker against a hand-written DUT log and doctored copies of it."""
import os
import subprocess
import sys
import tempfile
import types
import unittest
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import check, egress, registers as register_map, scenario  # noqa: E402

SCENARIO = os.path.join(ROOT, "tests", "cases", "model", "checker_small.scn")
FIRST_SYMBOL = 10


def codeword_line(time, seq, info, fill=0, profile=0):
    return f"{time} cw {seq} {profile} {fill} {len(info)} {zlib.crc32(info):08x} {info.hex()}"


def symbol_line(time, number, has_first, subcarrier, seq):
    return f"{time} symbol {number % 256} {has_first} {subcarrier} {seq}"


def hand_log():
    """Frames 0 and 1 of 1,000 bytes and frame 2 of 7 bytes on profile 0, worked by hand.

    Codeword 0 is full: header 0x8000, frame 0 and the first 777 bytes of frame 1. Codeword 1 is
    shortened: the other 223 bytes of frame 1 and frame 2, so 230 data bytes, information length
    232 and header 0x80DF (frame 2 starts 223 bytes in).

    Placement on 16 subcarriers of 12 bits: codeword 0 covers 16,200 / 12 = 1,350 subcarriers from
    symbol 10, so it ends on relative symbol 84, subcarrier 5. Codeword 1 starts on subcarrier 6 of
    relative symbol 84 (absolute 94) and covers 8 x 232 + 1,968 = 3,824 bits, 319 subcarriers,
    ending on relative symbol 104, subcarrier 4. Descriptors go out behind the codeword whose walk
    passes the symbol's end, and the one of symbol 114, still open, is not sent.
    """
    loaded = scenario.read(SCENARIO)
    frames = [loaded.frame_data(k) for k in range(3)]
    first = bytes([0x80, 0x00]) + frames[0] + frames[1][:777]
    second = bytes([0x80, 0xDF]) + frames[1][777:] + frames[2]
    assert len(first) == 1779 and len(second) == 232
    lines = ["0 channel 0", "1000 flush 0", codeword_line(2000, 0, first)]
    for relative in range(0, 84):
        has_first = 1 if relative == 0 else 0
        lines.append(symbol_line(3000 + relative, FIRST_SYMBOL + relative, has_first, 0, 0))
    lines.append(codeword_line(4000, 1, second))
    lines.append(symbol_line(5000, FIRST_SYMBOL + 84, 1, 6, 1))
    for relative in range(85, 104):
        lines.append(symbol_line(5000 + relative, FIRST_SYMBOL + relative, 0, 0, 0))
    registers = ["9000 rd 0808 00000002", "9000 rd 0809 00000002", "9000 rd 080a 00000000"]
    return lines, registers


class Checker(unittest.TestCase):
    """model.check exits 0 when every check passes, 1 when one fails and 2 on an unreadable file or
    unparsable line (model README). The channel log holds a `channel` line, and the register log
    `rd` lines for the scenario's READ lines (pseudowire 1 counters received, released, lost at
    0x0808 to 0x080A, the model's decision 1). The checker does not use the CRC field, which is the
    link burst's own CRC in the ASIC model's log, so we fill it with the CRC-32 of the information
    bytes."""

    def run_check(self, lines, registers, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            channel_path = os.path.join(folder, "asic0.log")
            register_path = os.path.join(folder, "regs.log")
            with open(channel_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with open(register_path, "w") as handle:
                handle.write("\n".join(registers) + "\n")
            command = [sys.executable, "-m", "model.check", SCENARIO, channel_path, register_path, *extra]
            done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
        return done.returncode, done.stdout + done.stderr

    def test_hand_log_passes(self):
        code, output = self.run_check(*hand_log())
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"\b0 failed")

    def doctored_codeword(self, seq, change):
        lines, registers = hand_log()
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[1] == "cw" and fields[2] == str(seq):
                info = bytearray(bytes.fromhex(fields[-1]))
                change(info)
                lines[index] = codeword_line(fields[0], seq, bytes(info))
        return lines, registers

    def test_flipped_data_byte_fails(self):
        def flip(info):
            info[500] ^= 0x01
        code, output = self.run_check(*self.doctored_codeword(0, flip))
        self.assertEqual(code, 1, output)

    def test_flipped_byte_of_short_codeword_fails(self):
        def flip(info):
            info[231] ^= 0x80
        code, output = self.run_check(*self.doctored_codeword(1, flip))
        self.assertEqual(code, 1, output)

    def test_wrong_header_offset_fails(self):
        def shift(info):
            info[1] = 0xDE
        code, output = self.run_check(*self.doctored_codeword(1, shift))
        self.assertEqual(code, 1, output)

    def test_missing_frame_start_flag_fails(self):
        def clear(info):
            info[0] = 0x00
        code, output = self.run_check(*self.doctored_codeword(0, clear))
        self.assertEqual(code, 1, output)

    def test_asic_error_records_fail(self):
        for record in ("9999 crc_error 1", "9999 overflow 1", "9999 underrun"):
            with self.subTest(record=record):
                lines, registers = hand_log()
                lines.append(record)
                code, output = self.run_check(lines, registers)
                self.assertEqual(code, 1, output)

    def test_fill_codeword_accepted(self):
        lines, registers = hand_log()
        lines.append(codeword_line(8000, 2, bytes(2) + bytes([0xFF]) * 1777, fill=1))
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 0, output)

    def test_fill_with_other_byte_fails(self):
        lines, registers = hand_log()
        info = bytearray(bytes(2) + bytes([0xFF]) * 1777)
        info[900] = 0xFE
        lines.append(codeword_line(8000, 2, bytes(info), fill=1))
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 1, output)

    def test_stuffed_full_length_codeword_accepted(self):
        """Stuffing fills a codeword to 1,779 information bytes after its data (Codeword builder,
        Fill, credit and stuffing). It covers 1,350 subcarriers, and no descriptor we send changes."""
        def stuff(info):
            info.extend([0xFF] * (1779 - len(info)))
        code, output = self.run_check(*self.doctored_codeword(1, stuff))
        self.assertEqual(code, 0, output)

    def test_stuffing_after_frame_in_shortened_codeword_accepted(self):
        """The model's decision 7: a shortened codeword whose read-in ended early is stuffed after
        its last frame."""
        def stuff(info):
            info.extend([0xFF] * 8)
        code, output = self.run_check(*self.doctored_codeword(1, stuff))
        self.assertEqual(code, 0, output)

    def test_stuffing_inside_frame_in_shortened_codeword_fails(self):
        """The model's decision 7: stuffing starts only at a frame boundary."""
        def stuff(info):
            info[-3:] = bytes([0xFF] * 3)
        code, output = self.run_check(*self.doctored_codeword(1, stuff))
        self.assertEqual(code, 1, output)

    def doctored_symbol(self, relative, has_first, subcarrier, seq):
        lines, registers = hand_log()
        number = (FIRST_SYMBOL + relative) % 256
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[1] == "symbol" and fields[2] == str(number):
                lines[index] = symbol_line(fields[0], number, has_first, subcarrier, seq)
        return lines, registers

    def test_wrong_pointer_subcarrier_fails(self):
        code, output = self.run_check(*self.doctored_symbol(84, 1, 7, 1))
        self.assertEqual(code, 1, output)

    def test_wrong_pointer_seq_fails(self):
        code, output = self.run_check(*self.doctored_symbol(84, 1, 6, 0))
        self.assertEqual(code, 1, output)

    def test_pointer_where_none_starts_fails(self):
        code, output = self.run_check(*self.doctored_symbol(50, 1, 0, 0))
        self.assertEqual(code, 1, output)

    def test_wrong_counter_fails(self):
        lines, registers = hand_log()
        registers[1] = "9000 rd 0809 00000003"
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 1, output)

    def test_missing_codeword_fails(self):
        lines, registers = hand_log()
        lines = [line for line in lines if " cw 1 " not in line]
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 1, output)

    def test_unparsable_line_fails(self):
        lines, registers = hand_log()
        lines.insert(5, "3002 symbol 12 zero 0 0")
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 2, output)

    def test_unknown_record_fails(self):
        lines, registers = hand_log()
        lines.append("9999 codeword 2 0 0")
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 2, output)

    def test_length_disagreeing_with_bytes_fails(self):
        lines, registers = hand_log()
        index = next(k for k, line in enumerate(lines) if " cw 1 " in line)
        fields = lines[index].split()
        fields[5] = "233"
        lines[index] = " ".join(fields)
        code, output = self.run_check(lines, registers)
        self.assertEqual(code, 2, output)

    def test_missing_file_fails(self):
        lines, registers = hand_log()
        code, output = self.run_check(lines, registers, extra=("/nonexistent/asic1.log",))
        self.assertEqual(code, 2, output)


class FirstDroppedRange(unittest.TestCase):
    """A core reset at 1,200 us with both channels back at 1,550 us. Channel 0 drops a first segment
    at 400 us, outside the span, and channel 1 one at 1,493 us, which may meet the channel down."""

    def ranges(self):
        result = egress.run(None, [])
        for channel, time_us in ((0, 400.0), (1, 1493.0)):
            values = result.counters[channel]
            values["first_dropped"] = values["buffer_first_dropped"] = 1
            values["first_dropped_at"].append((time_us, True))
        prediction = types.SimpleNamespace(
            pseudowires={}, link_registers=[], link_uncertain=[], reset_slack={}, egress=result,
            outages=[[(1200.0, 1550.0)], [(1200.0, 1550.0)]], plan=types.SimpleNamespace(resets=[]),
            releases=[], config=None)
        return check.predicted_counters(prediction)

    def test_release_near_outage_may_be_discarded(self):
        counters = self.ranges()
        self.assertEqual(counters[register_map.READ_DMA_COUNTERS["first_dropped"]][1:], (1, 2))
        self.assertEqual(counters[register_map.profile_buffer(1, register_map.BUFFER_COUNTERS["first_dropped"])][1:],
                         (0, 1))

    def test_release_away_from_outage_keeps_its_count(self):
        counters = self.ranges()
        self.assertEqual(counters[register_map.profile_buffer(0, register_map.BUFFER_COUNTERS["first_dropped"])][1:],
                         (1, 1))


if __name__ == "__main__":
    unittest.main()
