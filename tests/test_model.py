# Reference model self-test

import random
import re
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import rem_model as rm  # noqa: E402
import rules  # noqa: E402


def load(patterns, cells=256, placement=None):
    """Build a slice holding the patterns; placement maps a pattern to (cluster, cell)."""
    model = rm.Slice(cells)
    rule_set = rules.RuleSet(cells)
    ids = {}
    for number, pattern in enumerate(patterns):
        cluster, cell = (placement or {}).get(pattern, (0, None))
        rule_set.add(pattern, 0x100 + number, cluster=cluster, cell=cell)
        ids[pattern] = 0x100 + number
    for address, data in rule_set.writes():
        assert model.apb_write(address, data)
    return model, ids


def send(model, payload, flow=1, last=True):
    if isinstance(payload, str):
        payload = payload.encode("latin-1")
    for start in range(0, max(len(payload), 1), 8):
        chunk = payload[start:start + 8]
        model.beat(chunk, (1 << len(chunk)) - 1, last and start + 8 >= len(payload), flow)


def offsets(model, rule, flow=None):
    return sorted(offset for f, r, offset in model.reports if r == rule and flow in (None, f))


def assert_reports(model, expected):
    """Compare the model's reports with an expected multiset of (flow, rule, offset)."""
    if sorted(model.reports) != sorted(expected):
        raise AssertionError(f"reports {sorted(model.reports)} differ from {sorted(expected)}")


def regex_ends(pattern, payload):
    compiled = re.compile(pattern.encode("latin-1"), re.DOTALL)
    ends = []
    for end in range(len(payload)):
        if any(compiled.fullmatch(payload, start, end + 1) for start in range(end + 1)):
            ends.append(end)
    return ends


class Operators(unittest.TestCase):
    def check(self, pattern, payload, expected):
        model, ids = load([pattern])
        send(model, payload)
        self.assertEqual(offsets(model, ids[pattern]), expected, f"{pattern} on {payload!r}")

    def test_literal(self):
        self.check("abc", "xabcabcab", [3, 6])

    def test_class(self):
        self.check("[0-9][a-f]", "7e 9a 7g", [1, 4])

    def test_negated_class_and_dot(self):
        self.check("#[^0-9]#", "#a# #5# ##", [2, 4, 8])
        self.check("K.M", "KxM KMM", [2, 6])

    def test_optional(self):
        self.check("OX?Z", "OZ OXZ OXXZ", [1, 5])

    def test_star(self):
        self.check("SW*T", "ST SWT SWWWT SWXT", [1, 5, 11])

    def test_plus(self):
        self.check("PL+U", "PU PLU PLLLU", [5, 11])

    def test_skippable_end_reports_every_end(self):
        self.check("FG*", "FGGG", [0, 1, 2, 3])
        self.check("YV?", "YV Y", [0, 1, 3])

    def test_leading_skippable(self):
        self.check("N?QR", "QR NQR NNQR", [1, 5, 10])

    def test_hex_escape(self):
        self.check("\\x00\\xff", b"\x00\xff\xff\x00\xff", [1, 4])

    def test_epsilon_across_group_boundary(self):
        for cell in (4, 6, 7):
            model, ids = load(["gh?i*j?k"], placement={"gh?i*j?k": (0, cell)})
            send(model, "gk ghk gik gjk ghiiijk gx k")
            self.assertEqual(offsets(model, ids["gh?i*j?k"]), [1, 5, 9, 13, 21], f"first cell {cell}")

    def test_four_skippable_cells_rejected(self):
        with self.assertRaises(rules.RuleError):
            rules.parse("ab?c?d?e?f")

    def test_rule_across_three_groups(self):
        self.check("thequickbrownfoxjumps", "the thequickbrownfoxjumps", [24])

    def test_no_match_across_packets(self):
        model, ids = load(["abc"])
        send(model, "xab", flow=1)
        send(model, "c", flow=2)
        send(model, "abc", flow=3)
        assert_reports(model, [(3, ids["abc"], 2)])

    def test_against_python_regex(self):
        rng = random.Random(3)
        trials = 0
        while trials < 150:
            pattern = gen_cases.random_rule(rng, counter=False)
            try:
                model, ids = load([pattern])
            except rules.RuleError:
                continue
            payload = bytes(rng.choice(b"abcdefgh0123xyz") for _ in range(30))
            send(model, payload)
            # Two end cells of one rule can match one byte and report it twice
            self.assertEqual(sorted(set(offsets(model, ids[pattern]))), regex_ends(pattern, payload), pattern)
            trials += 1


class Counters(unittest.TestCase):
    def check(self, pattern, payload, expected):
        model, ids = load([pattern])
        send(model, payload)
        self.assertEqual(offsets(model, ids[pattern]), expected, f"{pattern} on {payload!r}")

    def test_suffix_before_prefix_on_one_byte(self):
        self.check("ab.{0,8}cd", "abcdab", [3])
        self.check("/.{1,64}/", "/a/", [2])
        self.check("a.{0,3}a", "aa", [1])

    def test_oldest_prefix(self):
        self.check("ab.{3,10}cd", "abxabcd", [6])

    def test_specified_miss(self):
        self.assertEqual(regex_ends("ab.{6,9}cd", b"abxabxxxabxxxcd"), [14])
        self.check("ab.{6,9}cd", "abxabxxxabxxxcd", [])
        self.assertEqual(regex_ends("ab.{3,4}cd", b"abxabxabcd"), [9])
        self.check("ab.{3,4}cd", "abxabxabcd", [])

    def test_bounds_inclusive(self):
        self.check("ab.{2,3}c", "abxxc abxxxc abxc abxxxxc", [4, 11])

    def test_same_byte_never_pairs(self):
        self.check("a.{0,2}a", "a", [])

    def test_bounds_stored_as_distances(self):
        rule_set = rules.RuleSet()
        prefix, suffix = rule_set.add("ab.{3,10}cd", 1, cluster=0)
        self.assertEqual(rule_set.bounds[suffix.counter], (5, 12))
        self.assertEqual((prefix.first_cell, suffix.first_cell), (0, 2))
        words = rule_set.clusters[0].words
        self.assertTrue(words[3] & rm.CELL_SUFFIX)
        self.assertFalse(words[1] & (rm.CELL_SUFFIX | rm.CELL_HOLD))

    def test_offset_wrap(self):
        model, ids = load(["ab.{0,8}cd"])
        payload = bytearray(b"x" * (rm.OFFSET_MODULO + 4))
        payload[rm.OFFSET_MODULO - 3:rm.OFFSET_MODULO - 1] = b"ab"
        payload[rm.OFFSET_MODULO:rm.OFFSET_MODULO + 2] = b"cd"
        send(model, bytes(payload))
        self.assertEqual(offsets(model, ids["ab.{0,8}cd"]), [1])

    def test_packet_numbers_compare_on_31_bits(self):
        model, ids = load(["ab.{0,8}cd"])
        send(model, "ab")
        model.apb_write(rm.ADDR_PACKET_NUMBER, 1 << 31)
        send(model, "xxcd")
        send(model, "xxcd")
        self.assertEqual(offsets(model, ids["ab.{0,8}cd"]), [3])

    def test_scrubber_and_wrap(self):
        model, ids = load(["ab.{0,8}cd"])
        send(model, "ab")
        model.apb_write(rm.ADDR_PACKET_NUMBER, 0xFFFFFFFF)
        model.idle(rm.SCRUB_SWEEP + rm.SCRUB_INTERVAL)
        send(model, "x")
        send(model, "cd")
        send(model, "abcd")
        self.assertEqual(model.packet_counter, 2)
        self.assertEqual(offsets(model, ids["ab.{0,8}cd"]), [3])

    def test_scrubber_timing_is_flagged(self):
        model, ids = load(["ab.{0,8}cd"])
        send(model, "ab")
        model.apb_write(rm.ADDR_PACKET_NUMBER, 0xFFFFFFFF)
        model.idle(100)
        send(model, "x")
        with self.assertRaises(rm.ModelError):
            send(model, "xxcd")

    def test_against_python_regex(self):
        rng = random.Random(5)
        trials = 0
        while trials < 100:
            pattern = gen_cases.random_rule(rng, counter=True)
            try:
                model, ids = load([pattern])
            except rules.RuleError:
                continue
            prefix, low, high, suffix = rules.split_bounded(pattern)
            payload = bytes(rng.choice(b"abcdefgh0123xyz") for _ in range(40))
            send(model, payload)

            # Pair each suffix end with the oldest and the newest earlier prefix end
            expected = []
            prefix_ends = regex_ends(prefix, payload)
            for end in regex_ends(suffix, payload):
                earlier = [q for q in prefix_ends if q < end]
                distances = [end - earlier[0], end - earlier[-1]] if earlier else []
                if any(low + len(suffix) <= d <= high + len(suffix) for d in distances):
                    expected.append(end)
            found = offsets(model, ids[pattern])
            self.assertEqual(found, expected, f"{pattern} on {payload!r}")
            self.assertLessEqual(set(found), set(regex_ends(pattern, payload)), pattern)
            trials += 1

    def test_clear(self):
        model, ids = load(["ab.{0,8}cd"])
        send(model, "ab", last=False)
        model.apb_write(rm.ADDR_CONTROL, rm.CONTROL_CLEAR)
        send(model, "cd")
        self.assertEqual(model.reports, [])


class Placement(unittest.TestCase):
    def test_long_prefix_and_suffix_are_held(self):
        rule_set = rules.RuleSet()
        prefix, suffix = rule_set.add("administrator.{10,50}password=", 1, cluster=0)
        words = rule_set.clusters[0].words
        self.assertEqual((prefix.end_cells, suffix.end_cells), ([12], [21]))
        self.assertEqual(rule_set.bounds[suffix.counter], (19, 59))
        self.assertTrue(words[12] & rm.CELL_HOLD)
        self.assertEqual(words[21] & (rm.CELL_SUFFIX | rm.CELL_HOLD), rm.CELL_SUFFIX)

    def test_long_bounded_rule_at_its_bounds(self):
        pattern = "administrator.{10,50}password="
        model, ids = load([pattern, "pass"], placement={pattern: (0, 48), "pass": (0, 80)})
        expected = []
        for flow, gap in enumerate((9, 10, 50, 51), start=1):
            payload = b"administrator" + b"p" * gap + b"password="
            send(model, payload, flow=flow)
            if regex_ends(pattern, payload):
                expected.append((flow, ids[pattern], len(payload) - 1))
        self.assertEqual(len(expected), 2)
        self.assertEqual(sorted(r for r in model.reports if r[1] == ids[pattern]), expected)

    def test_suffix_flag_orders_one_byte(self):
        # Prefix ends at 10, 15 and 20, suffix at 20: only the middle prefix is 5 back
        payload = bytearray(b"x" * 21)
        payload[10] = payload[15] = ord("z")
        payload[20] = ord("q")
        model, ids = load(["[qz].{4,4}q"], placement={"[qz].{4,4}q": (0, 40)})
        send(model, bytes(payload))
        self.assertEqual(offsets(model, ids["[qz].{4,4}q"]), [20])

        # Without the flag the prefix cell, lower in the group, would go first
        model, ids = load(["[qz].{4,4}q"], placement={"[qz].{4,4}q": (0, 40)})
        word = model.clusters[0].words[41]
        model.apb_write(rm.cell_address(0, 41), word & ~rm.CELL_SUFFIX)
        send(model, bytes(payload))
        self.assertEqual(offsets(model, ids["[qz].{4,4}q"]), [])

    def test_held_prefix_leaves_after_its_suffix(self):
        pattern = "session=[^;]*;.{4,30}language=en;"
        payload = b"session=a;" + b"y" * 40 + b"session=b;" + b"session=xlanguage=en;"
        self.assertEqual(regex_ends(pattern, payload), [80])
        model, ids = load([pattern])
        send(model, payload)
        self.assertEqual(offsets(model, ids[pattern]), [80])

        # Unheld, the prefix hit on byte 80 would reach the bank first
        model, ids = load([pattern])
        word = model.clusters[0].words[9]
        self.assertTrue(word & rm.CELL_HOLD)
        model.apb_write(rm.cell_address(0, 9), word & ~rm.CELL_HOLD)
        send(model, payload)
        self.assertEqual(offsets(model, ids[pattern]), [])

    def test_third_hit_keeps_the_suffix(self):
        model, ids = load(["k", "[kx].{0,3}k"], placement={"k": (0, 48), "[kx].{0,3}k": (0, 49)})
        send(model, "xk")
        assert_reports(model, [(1, ids["k"], 1), (1, ids["[kx].{0,3}k"], 1)])
        self.assertEqual(model.apb_read(rm.status_address(0, rm.STATUS_THIRD_HIT_DROPS)), (1, False))


class LongPackets(unittest.TestCase):
    def test_prefix_expires_before_the_offset_wraps(self):
        model, ids = load(["ab.{8,198}cd", "ef.{0,60}gh"])
        payload = bytearray(b"x" * 70000)
        payload[99:101] = b"ab"
        payload[65655:65657] = b"cd"
        payload[69899:69901] = b"ef"
        payload[69949:69951] = b"gh"
        self.assertIn((65656 - 100) % rm.OFFSET_MODULO, range(10, 201))
        send(model, bytes(payload))
        assert_reports(model, [(1, ids["ef.{0,60}gh"], 69950 % rm.OFFSET_MODULO)])

    def expiry_payload(self):
        # Prefix ends at 1, 40,501 and 40,521, suffix at 40,531, bounds 30 to 30
        payload = bytearray(b"x" * 40532)
        for end in (1, 40501, 40521):
            payload[end - 1:end + 1] = b"ab"
        payload[40530:40532] = b"cd"
        return bytes(payload)

    def test_expiry_timing_is_refused(self):
        model, ids = load(["ab.{28,28}cd"])
        with self.assertRaises(rm.ModelError):
            send(model, self.expiry_payload())

    def test_sweep_in_a_gap_settles_the_expiry(self):
        model, ids = load(["ab.{28,28}cd"])
        payload = self.expiry_payload()
        send(model, payload[:40504], last=False)
        model.idle(rm.SCRUB_SWEEP + rm.SCRUB_INTERVAL)
        send(model, payload[40504:])
        self.assertEqual(offsets(model, ids["ab.{28,28}cd"]), [40531 % rm.OFFSET_MODULO])

    def test_pair_under_back_pressure_in_a_long_packet(self):
        # The report FIFO throttle keeps the suffix request near the issued byte
        pattern = "P.{29990,30010}Q"
        model, ids = load([pattern])
        model.set_ready_duty(-1)
        payload = bytearray(b"x" * 41000)
        payload[100] = ord("P")
        payload[30100] = ord("Q")
        send(model, bytes(payload))
        self.assertEqual(offsets(model, ids[pattern]), [30100])

    def test_expiry_timing_under_back_pressure_is_refused(self):
        model, ids = load(["ab.{28,28}cd"])
        model.set_ready_duty(-1)
        with self.assertRaises(rm.ModelError):
            send(model, self.expiry_payload())


class Configuration(unittest.TestCase):
    def test_rewrite_clears_state(self):
        model, ids = load(["ab"], placement={"ab": (0, 40)})
        send(model, "a", last=False)
        model.apb_write(rm.cell_address(0, 40), rm.cell_word(ord("q"), start=True))
        model.apb_write(rm.cell_address(0, 41), rm.cell_word(ord("r"), end=True))
        send(model, "r")
        send(model, "qr")
        assert_reports(model, [(1, ids["ab"], 1)])

    def test_third_hit_in_one_group(self):
        model, ids = load(["z", "[z]", "[x-z]"])
        send(model, "z")
        self.assertEqual(sorted(model.reports), [(1, 0x100, 0), (1, 0x101, 0)])
        self.assertEqual(model.apb_read(rm.status_address(0, rm.STATUS_THIRD_HIT_DROPS)), (1, False))

    def test_third_hit_across_groups(self):
        model, ids = load(["[x-z]", "z", "[z]"], placement={"[x-z]": (0, 30), "z": (0, 2), "[z]": (0, 100)})
        send(model, "z")
        self.assertEqual(sorted(model.reports), [(1, 0x100, 0), (1, 0x101, 0)])
        self.assertEqual(model.apb_read(rm.status_address(0, rm.STATUS_THIRD_HIT_DROPS)), (1, False))

    def test_injected_check_error(self):
        model, ids = load(["k9"])
        model.apb_write(rm.ADDR_CONTROL, rm.CONTROL_INJECT)
        model.apb_write(rm.action_address(0, 1), rm.action_word(ids["k9"]))
        model.apb_write(rm.ADDR_CONTROL, 0)
        send(model, "k9")
        self.assertEqual(model.reports, [])
        self.assertEqual(model.apb_read(rm.status_address(0, rm.STATUS_CHECK_ERRORS)), (1, False))
        self.assertEqual(model.apb_read(rm.action_address(0, 1)), (rm.action_word(ids["k9"]), False))

    def test_flow_from_first_beat_and_empty_packet(self):
        model, ids = load(["ab"])
        model.beat(b"ab", 0x00, False, 7)
        model.beat(b"ab", 0x03, True, 8)
        model.beat(b"ab", 0x00, True, 9)
        assert_reports(model, [(7, ids["ab"], 1)])
        self.assertEqual(model.packet_counter, 1)

    def test_register_map(self):
        model = rm.Slice(288)
        self.assertEqual(model.apb_read(rm.ADDR_ID), (rm.ID_VALUE, False))
        self.assertEqual(model.apb_read(rm.status_address(3, rm.STATUS_CELLS)), (288, False))
        for address in (0x0010, 0x2800, rm.cell_address(0, 288), 0x4610, 0x8000):
            self.assertTrue(model.apb_read(address)[1], hex(address))
            self.assertFalse(model.apb_write(address, 0), hex(address))
        model.apb_write(rm.bounds_address(3, 127), 0xFFFFFFFF)
        self.assertEqual(model.apb_read(rm.bounds_address(3, 127)), (0x7FFF7FFF, False))
        model.apb_write(rm.cell_address(1, 287), 0xFFFFDFFF)
        self.assertEqual(model.apb_read(rm.cell_address(1, 287)), (0xDFFF, False))

    def test_shared_action_entry_rejected(self):
        rule_set = rules.RuleSet(288)
        rule_set.add("a", 1, cluster=0, cell=5)
        with self.assertRaises(rules.RuleError):
            rule_set.add("b", 2, cluster=0, cell=261)

    def test_class_limit(self):
        rule_set = rules.RuleSet()
        for k in range(32):
            rule_set.add(f"[\\x{k:02x}z]", k, cluster=0)
        with self.assertRaises(rules.RuleError):
            rule_set.add("[\\x40z]", 40, cluster=0)

    def test_unwritten_class_entry_is_flagged(self):
        model = rm.Slice()
        rule_set = rules.RuleSet()
        rule_set.add("[ab]c", 1, cluster=0)
        for address, data in rule_set.writes(alphabet=b"abc"):
            model.apb_write(address, data)
        send(model, "ac")
        with self.assertRaises(rm.ModelError):
            send(model, "d")


class Checks(unittest.TestCase):
    def test_wrong_expectation_fails(self):
        model, ids = load(["abc"])
        send(model, "abc")
        assert_reports(model, [(1, ids["abc"], 2)])
        with self.assertRaises(AssertionError):
            assert_reports(model, [(1, ids["abc"], 3)])

    def test_generator_check_sees_a_changed_case(self):
        with tempfile.TemporaryDirectory() as scratch:
            first = Path(scratch) / "first"
            second = Path(scratch) / "second"
            for folder in (first, second):
                folder.mkdir()
                (folder / "gaps.hex").write_text(gen_cases.case_gaps(256).finish())
            self.assertEqual(gen_cases.compare(first, second), [])
            lines = (second / "gaps.hex").read_text().splitlines()
            lines[-2] = lines[-2][:-1] + "f"
            (second / "gaps.hex").write_text("\n".join(lines) + "\n")
            self.assertEqual(gen_cases.compare(first, second), ["gaps.hex"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
