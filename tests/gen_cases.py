#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import random
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rem_model as rm  # noqa: E402
import rules  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
CLUSTER_RTL = ROOT / "rtl" / "cluster" / "rem_cluster.sv"
DEFAULT_CELLS = 256

OP_APB_WRITE = 0x01
OP_APB_READ = 0x02
OP_APB_READ_ERR = 0x03
OP_BEAT = 0x04
OP_IDLE = 0x05
OP_EXPECT = 0x06
OP_DRAIN = 0x07
OP_READY_PATTERN = 0x08
OP_EXPECT_COUNT = 0x09
OP_APB_WRITE_ERR = 0x0A
OP_DELAY = 0x0B
OP_READY_NOW = 0x0C
OP_EXPECT_HELD = 0x0D
OP_END = 0xFF

# Rough core cycles per operation, for the size estimate only
CYCLES_CELL_ACCESS = 140
CYCLES_OTHER_ACCESS = 100
CYCLES_DRAIN = 100

SETTLE_CYCLES = 50
DRAIN_TIMEOUT = 20000

# Hits of one cluster while report_ready is held low. The 16-entry hit queue and the 8-entry
# report FIFO alone hold 24, so none can be dropped whatever the top holds in between.
HELD_HITS = 24
READY_HELD = 0xFFFFFFFF


def cells_per_cluster():
    if CLUSTER_RTL.exists():
        found = re.search(r"CELLS_PER_CLUSTER\s*=\s*(\d+)", CLUSTER_RTL.read_text())
        if found:
            return int(found.group(1))
    return DEFAULT_CELLS


class Case:
    def __init__(self, name, summary, cells):
        self.name = name
        self.summary = summary
        self.cells = cells
        self.model = rm.Slice(cells)
        self.lines = []
        self.segment = 0
        self.pending = []
        self.cycles = 0
        self.expected = 0

    def _word(self, op, value=0, comment=None):
        word = (op << 120) | value
        self.lines.append(f"{word:032x}" + (f" // {comment}" if comment else ""))

    def note(self, text):
        self.lines.append(f"// {text}")

    def _access_cycles(self, address):
        target = self.model.decode(address)
        if target is not None and target[0] == "cell":
            return CYCLES_CELL_ACCESS
        return CYCLES_OTHER_ACCESS

    # Configuration

    def write(self, address, data):
        if not self.model.apb_write(address, data):
            raise rm.ModelError(f"{self.name}: write to unmapped 0x{address:04x}")
        self._word(OP_APB_WRITE, (address << 96) | (data & 0xFFFFFFFF))
        self.cycles += self._access_cycles(address)

    def write_error(self, address, data):
        if self.model.apb_write(address, data):
            raise rm.ModelError(f"{self.name}: 0x{address:04x} is mapped")
        self._word(OP_APB_WRITE_ERR, (address << 96) | (data & 0xFFFFFFFF))
        self.cycles += CYCLES_OTHER_ACCESS

    def read(self, address, mask=0xFFFFFFFF):
        data, error = self.model.apb_read(address)
        if error or data is None:
            raise rm.ModelError(f"{self.name}: read of 0x{address:04x} has no defined value")
        self._word(OP_APB_READ, (address << 96) | (mask << 64) | (data & mask))
        self.cycles += self._access_cycles(address)

    def read_error(self, address):
        if not self.model.apb_read(address)[1]:
            raise rm.ModelError(f"{self.name}: 0x{address:04x} is mapped")
        self._word(OP_APB_READ_ERR, address << 96)
        self.cycles += CYCLES_OTHER_ACCESS

    def expect_count(self, address):
        data, error = self.model.apb_read(address)
        if error or data is None:
            raise rm.ModelError(f"{self.name}: status 0x{address:04x} has no defined value")
        self._word(OP_EXPECT_COUNT, (address << 96) | data)
        self.cycles += CYCLES_OTHER_ACCESS

    def load(self, rule_set, alphabet):
        for address, data in rule_set.writes(alphabet):
            self.write(address, data)

    # Payload

    def beat(self, data, keep, last, flow):
        if isinstance(data, (bytes, bytearray)):
            data = int.from_bytes(bytes(data).ljust(8, b"\0"), "little")
        before = len(self.model.reports)
        self.model.beat(data, keep, last, flow)
        self.pending.extend(self.model.reports[before:])
        value = ((flow & 0xFFFF) << 76) | (int(bool(last)) << 72) | ((keep & 0xFF) << 64) | data
        self._word(OP_BEAT, value)
        self.cycles += max(1, bin(keep).count("1"))

    def packet(self, payload, flow, keeps=None, junk=b"abcdefgh", gaps=None, last=True):
        """Offer a packet as beats; keeps lists the keep masks to cycle through (full beats by default)."""
        if isinstance(payload, str):
            payload = payload.encode("latin-1")
        if keeps is not None and not any(keeps):
            raise ValueError("keep masks without a kept lane")
        end = last
        position = 0
        index = 0
        while True:
            keep = 0xFF if keeps is None else keeps[index % len(keeps)]
            lanes = bytearray(junk[:8].ljust(8, b"\0"))
            used = 0
            for lane in range(8):
                if (keep >> lane) & 1:
                    if position < len(payload):
                        lanes[lane] = payload[position]
                        position += 1
                        used |= 1 << lane
            done = position >= len(payload)
            self.beat(bytes(lanes), used, done and end, flow)
            if done:
                break
            if gaps and index in gaps:
                self.idle(gaps[index])
            index += 1

    def idle(self, cycles):
        self.model.idle(cycles)
        self._word(OP_IDLE, cycles)
        self.cycles += cycles

    def ready_pattern(self, duty, now=False):
        self.model.set_ready_duty(duty)
        self._word(OP_READY_NOW if now else OP_READY_PATTERN, duty)

    def delay(self, cycles):
        """Wait while the beats already offered go on; the stream may be held, so the scrubber gets no sweep."""
        self._word(OP_DELAY, cycles)
        self.cycles += cycles

    def expect_held(self, cycles):
        self._word(OP_EXPECT_HELD, cycles, "s_axis_tready low, beats waiting")
        self.cycles += cycles

    def hold_reports(self):
        self.model.set_ready_duty(-1)
        self._word(OP_READY_PATTERN, READY_HELD, "report_ready held low")
        self.held = ([cluster.hits for cluster in self.model.clusters],
                     (self.model.peak_cluster_backlog, self.model.peak_bank_backlog, self.model.peak_report_backlog))

    def release_reports(self, now=False):
        """Let report_ready rise and drain; the hit bound stands in for the backlog estimate."""
        hits, peaks = self.held
        for cluster, before in zip(self.model.clusters, hits):
            if cluster.hits - before > HELD_HITS:
                raise rm.ModelError(f"{self.name}: {cluster.hits - before} hits in cluster {cluster.index} "
                                    f"while report_ready is held, more than {HELD_HITS}")
        self.ready_pattern(0, now)
        model = self.model
        model.cluster_backlog = [0.0] * rm.CLUSTERS
        model.bank_backlog = [0.0] * rm.BANKS
        model.report_backlog = 0.0
        model.peak_cluster_backlog, model.peak_bank_backlog, model.peak_report_backlog = peaks
        self.drain()

    def drain(self, timeout=DRAIN_TIMEOUT):
        self.idle(SETTLE_CYCLES)
        expects = []
        for flow, rule, offset in self.pending:
            expects.append(f"{(OP_EXPECT << 120) | rm.report_word(flow, rule, offset):032x}")
        self.lines[self.segment:self.segment] = expects
        self.expected += len(self.pending)
        self.pending = []
        self._word(OP_DRAIN, timeout)
        self.cycles += CYCLES_DRAIN
        self.segment = len(self.lines)

    def finish(self):
        if self.pending:
            raise rm.ModelError(f"{self.name}: reports after the last drain")
        if self.model.queue_pressure():
            raise rm.ModelError(
                f"{self.name}: queue pressure (cluster {self.model.peak_cluster_backlog:.1f}, "
                f"bank {self.model.peak_bank_backlog:.1f}, report {self.model.peak_report_backlog:.1f})")
        self._word(OP_END)
        header = [
            f"// tests/cases/{self.name}.hex: generated by tests/gen_cases.py, do not edit",
            f"// {self.summary}",
            f"// {self.cells} cells per cluster, {self.model.byte_count} payload bytes, "
            f"{self.expected} reports, about {self.cycles} core cycles",
            f"// peak backlog estimate: cluster {self.model.peak_cluster_backlog:.1f}, "
            f"bank {self.model.peak_bank_backlog:.1f}, report {self.model.peak_report_backlog:.1f}",
        ]
        return "\n".join(header + self.lines) + "\n"


def alphabet_of(*payloads):
    values = set()
    for payload in payloads:
        if isinstance(payload, str):
            payload = payload.encode("latin-1")
        values.update(payload)
    return values


def require(case, report):
    if report not in case.pending:
        raise AssertionError(f"{case.name}: the model gives no report {report}")


def forbid(case, flow, rule=None):
    if any(report[0] == flow and rule in (None, report[1]) for report in case.pending):
        raise AssertionError(f"{case.name}: the model reports on flow 0x{flow:x}")


# Operators

def case_operators(cells):
    case = Case("operators", "cell operators, epsilon paths across groups, rules across groups, one-byte packets",
                cells)
    rule_set = rules.RuleSet(cells)

    # Place the epsilon paths on group boundaries
    rule_set.add("gh?i*j?k", 0x0101, cluster=0, cell=6)
    rule_set.add("lm?n*o?p", 0x0102, cluster=0, cell=15)
    rule_set.add("qr?s*t?u", 0x0103, cluster=0, cell=20)

    # Add one rule per operator
    rule_set.add("abc", 0x0110, cluster=0)
    rule_set.add("[0-9][a-f]", 0x0111, cluster=0)
    rule_set.add("OX?Z", 0x0112, cluster=0)
    rule_set.add("SW*T", 0x0113, cluster=0)
    rule_set.add("PL+U", 0x0114, cluster=0)
    rule_set.add("K.M", 0x0115, cluster=0)
    rule_set.add("YV?", 0x0116, cluster=0)
    rule_set.add("N?QR", 0x0117, cluster=0)
    rule_set.add("FG*", 0x0118, cluster=0)
    rule_set.add("#[^0-9]#", 0x0119, cluster=0)
    rule_set.add("\\x00\\xff", 0x011A, cluster=0)
    rule_set.add("=[a-z]+;", 0x011B, cluster=0)

    # Span groups and clusters
    rule_set.add("thequickbrownfoxjumps", 0x0120, cluster=1, cell=3)
    rule_set.add("abc", 0x0121, cluster=1)
    rule_set.add("7e", 0x0122, cluster=2, cell=100)
    rule_set.add("xa*y", 0x0123, cluster=2)
    rule_set.add("thequick", 0x0124, cluster=3, cell=60)

    # Put two rule ends in the tail group on one byte
    rule_set.add("~", 0x0130, cluster=3, cell=cells - 2)
    rule_set.add("~", 0x0131, cluster=3, cell=cells - 1)
    if cells > 256:
        rule_set.add("J", 0x0132, cluster=2, cell=cells - 3)

    packets = [
        ("xgkx ghk gik gjk ghik ghiiijk gx k", 0x0011),
        ("lp lmp lnnp lmnop lop lmop", 0x0012),
        ("qu qru qsssu qtu qrstu qrsxtu", 0x0013),
        ("abc ab abcabc 7e 9a 7g OZ OXZ OXXZ ST SWT SWWWT SWXT", 0x0014),
        ("PU PLU PLLLU KxM K~M KMM YV Y QR NQR NNQR FGGG #a# #5# ##", 0x0015),
        (b"\x00\xff\x00\x00\xff\xff =abc; =; =a1;", 0x0016),
        ("xy xay xabcacy xdy thequickbrownfoxjumps thequickbrownfox", 0x0017),
        ("~~ x~", 0x0018),
    ]
    if cells > 256:
        packets.append(("J", 0x0019))
    one_byte = [b"~", b"Y", b"~", b"F", b"k", b"~", b"Y", b"a", b"~", b"F"]
    alphabet = alphabet_of(*(payload for payload, _ in packets), *one_byte)
    case.note("configuration")
    case.load(rule_set, alphabet)

    case.note("operator packets, full and sparse beats")
    sparse = [0x0F, 0xF0, 0x81, 0x7E, 0x00, 0x24, 0xFF]
    for number, (payload, flow) in enumerate(packets):
        case.packet(payload, flow, keeps=None if number % 2 == 0 else sparse)

    case.note("back-to-back one-byte packets, each with its own flow")
    for number, value in enumerate(one_byte):
        lane = number % 8
        data = bytearray(b"~YFka~YF")
        data[lane] = value[0]
        case.beat(bytes(data), 1 << lane, True, 0x0100 + number)

    require(case, (0x0011, 0x0101, 2))
    require(case, (0x0012, 0x0102, 1))
    require(case, (0x0013, 0x0103, 1))
    require(case, (0x0018, 0x0130, 0))
    require(case, (0x0018, 0x0131, 0))
    require(case, (0x0103, 0x0118, 0))
    case.drain()
    case.read(rm.ADDR_PACKET_NUMBER)
    case.expect_count(rm.status_address(3, rm.STATUS_THIRD_HIT_DROPS))
    return case


# Gaps inside and between packets

def case_gaps(cells):
    case = Case("gaps", "bubbles inside and between packets, sparse keep, empty beats and packets", cells)
    rule_set = rules.RuleSet(cells)
    rule_set.add("bb", 0x0201, cluster=0, cell=8)
    rule_set.add("ab", 0x0202, cluster=0, cell=12)
    rule_set.add("b[b]", 0x0203, cluster=1, cell=9)
    case.note("configuration")
    case.load(rule_set, alphabet_of("abx"))

    case.note("xb, then idle")
    case.packet("xb", 0x0021)
    case.idle(60)

    case.note("a, gap, b")
    case.beat(b"a", 0x01, False, 0x0022)
    case.idle(30)
    case.beat(b"b", 0x01, True, 0x0022)
    case.idle(60)

    case.note("one-byte packets b and b, apart and back to back")
    case.packet("b", 0x0023)
    case.idle(30)
    case.packet("b", 0x0024)
    case.packet("b", 0x0025)
    case.idle(60)

    case.note("a, gap made by sparse and empty beats, b")
    case.beat(b"bbbbbbba", 0x80, False, 0x0026)
    case.beat(b"bbbbbbbb", 0x00, False, 0x0026)
    case.beat(b"aaaaaaaa", 0x00, False, 0x0026)
    case.beat(b"aabaaaaa", 0x04, True, 0x0026)
    case.idle(60)

    case.note("xbb, then idle")
    case.packet("xbb", 0x0027)
    case.idle(60)

    case.note("b, gap, b inside one packet")
    case.beat(b"xxxxxxxb", 0x80, False, 0x0028)
    case.idle(25)
    case.beat(b"bxxxxxxx", 0x01, False, 0x0028)
    case.idle(25)
    case.beat(b"xxxxxxxx", 0x00, True, 0x0028)
    case.idle(60)

    case.note("a, b, a, b with a gap before every byte")
    for number, value in enumerate(b"abab"):
        lane = 3 * number % 8
        data = bytearray(b"baba" * 2)
        data[lane] = value
        case.beat(bytes(data), 1 << lane, number == 3, 0x0029)
        case.idle(7 + number)

    case.note("empty packet between two packets")
    case.packet("xa", 0x002A)
    case.beat(b"bbbbbbbb", 0x00, True, 0x002B)
    case.packet("bx", 0x002C)

    case.note("first beat empty: the flow comes from the first beat")
    case.beat(b"abababab", 0x00, False, 0x002D)
    case.beat(b"abababab", 0x03, True, 0x002E)

    for flow in (0x0021, 0x0023, 0x0024, 0x0025, 0x002A, 0x002C, 0x002E):
        forbid(case, flow)
    require(case, (0x0022, 0x0202, 1))
    require(case, (0x0026, 0x0202, 1))
    require(case, (0x0028, 0x0201, 1))
    require(case, (0x002D, 0x0202, 1))
    case.drain()
    case.read(rm.ADDR_PACKET_NUMBER)
    return case


# Counter bank

def case_counters(cells):
    case = Case("counters", "bounded repetition: byte order, oldest and newest prefix, packet number wrap",
                cells)
    rule_set = rules.RuleSet(cells)
    ids = {}
    for pattern, rule, cluster, cell in [
        ("ab.{0,8}cd", 0x0301, 0, 40),
        ("/.{1,64}/", 0x0302, 1, None),
        ("a.{0,3}a", 0x0303, 2, None),
        ("ab.{3,10}cd", 0x0304, 3, None),
        ("ij.{3,4}kl", 0x0305, 0, None),
        ("ef.{0,8}gh", 0x0306, 1, None),
        ("mn.{0,4}op", 0x0307, 2, None),
        ("qr?.{2,3}s", 0x0308, 3, None),
        ("ab.{6,9}cd", 0x030A, 1, None),
        ("yz.{0,8}YZ", 0x0309, 0, None),
        ("[qz].{4,4}q", 0x030B, 1, 40),
    ]:
        rule_set.add(pattern, rule, cluster=cluster, cell=cell)
        ids[pattern] = rule
    payloads = ["ef", "abcdab", "/a/", "aa", "abxabcd", "abxabxxxabxxxcd", "ijxijxijkl", "qrxxs", "qrxxxs", "mnop", "yz", "xxYZ",
                "abcd", "ab", "cdgh", "efghabcd"]
    case.note("configuration")
    case.load(rule_set, alphabet_of(*payloads, "x"))
    case.read(rm.bounds_address(0, 0))

    case.note("prefix with no suffix: this entry goes stale after the wrap")
    case.packet("ef", 0x0030)

    case.note("suffix hits reach the bank in byte order")
    case.packet("abcdab", 0x0031)
    case.packet("/a/", 0x0032)
    case.packet("aa", 0x0033)
    require(case, (0x0031, ids["ab.{0,8}cd"], 3))
    require(case, (0x0032, ids["/.{1,64}/"], 2))
    require(case, (0x0033, ids["a.{0,3}a"], 1))

    case.note("oldest prefix fits, newest does not")
    case.packet("abxabcd", 0x0034)
    require(case, (0x0034, ids["ab.{3,10}cd"], 6))

    case.note("only a middle prefix fits: the specified miss, no report")
    case.packet("abxabxxxabxxxcd", 0x0035)
    case.packet("ijxijxijkl", 0x0059)
    forbid(case, 0x0035, ids["ab.{6,9}cd"])
    forbid(case, 0x0059)

    case.note("prefix cell 40 and suffix cell 41 end on one byte: prefix ends at 10, 15, 20, suffix at 20")
    for flow, prefix_ends in ((0x0044, (10, 15)), (0x0045, (10, 16)), (0x0046, (15,))):
        payload = bytearray(b"x" * 21)
        for end in prefix_ends:
            payload[end] = ord("z")
        payload[20] = ord("q")
        case.packet(bytes(payload), flow, keeps=[0x5A, 0xFF, 0x81] if flow == 0x0044 else None)
    require(case, (0x0044, ids["[qz].{4,4}q"], 20))
    forbid(case, 0x0045)
    require(case, (0x0046, ids["[qz].{4,4}q"], 20))

    case.note("prefix with two end cells, bounds inclusive")
    case.packet("qrxxs", 0x0036)
    case.packet("qrxxxs", 0x0037)

    case.note("clear between prefix and suffix in one packet")
    case.beat(b"mn", 0x03, False, 0x0038)
    case.idle(100)
    case.write(rm.ADDR_CONTROL, rm.CONTROL_CLEAR)
    case.idle(300)
    case.beat(b"op", 0x03, True, 0x0038)
    forbid(case, 0x0038)
    case.packet("mnop", 0x0039)
    case.drain()

    case.note("numbers compare on 31 bits: a preset of exactly 2^31 ahead pairs with the old prefix")
    case.packet("yz", 0x003A)
    case.idle(100)
    number = case.model.packet_counter
    case.write(rm.ADDR_PACKET_NUMBER, number + (1 << 31) - 1)
    case.idle(200)
    case.packet("xxYZ", 0x003B)
    case.packet("xxYZ", 0x003C)
    require(case, (0x003B, ids["yz.{0,8}YZ"], 3))
    forbid(case, 0x003C)
    case.drain()

    case.note("preset below the wrap: the scrubber removes the stale entry")
    case.write(rm.ADDR_PACKET_NUMBER, 0xFFFFFFFE)
    case.idle(rm.SCRUB_SWEEP + 2 * rm.SCRUB_INTERVAL)
    case.read(rm.ADDR_PACKET_NUMBER)
    case.packet("abcd", 0x003D)
    case.packet("ab", 0x003E)
    case.packet("cdgh", 0x003F)
    case.packet("efghabcd", 0x0040)
    require(case, (0x003D, ids["ab.{0,8}cd"], 3))
    forbid(case, 0x003E)
    forbid(case, 0x003F)
    require(case, (0x0040, ids["ef.{0,8}gh"], 3))
    require(case, (0x0040, ids["ab.{0,8}cd"], 7))
    case.drain()
    case.read(rm.ADDR_PACKET_NUMBER)
    return case


# Bounded rules placed with the hold flag

def filler(length, text="word ord= xy "):
    return (text * (length // len(text) + 1))[:length]


def case_placement(cells):
    case = Case("placement", "bounded rules whose prefix and suffix are both longer than a group, the prefix "
                "held to its suffix's group", cells)
    rule_set = rules.RuleSet(cells)
    long_rule = "administrator.{10,50}password="
    same_byte = "name=admin;.{4,30}username=admin;"
    rule_set.add(long_rule, 0x0A01, cluster=0, cell=48)
    rule_set.add("ord=", 0x0A04, cluster=0, cell=72)
    rule_set.add(same_byte, 0x0A03, cluster=1, cell=100)
    words = rule_set.clusters[0].words
    if not (words[60] & rm.CELL_HOLD and words[69] & rm.CELL_SUFFIX and 60 // 64 != 69 // 64):
        raise AssertionError("the long rule must be held across the first column boundary")

    # Distances 18 and 60 are just outside the bounds of 19 to 59
    long = []
    for flow, gap in ((0x0A10, 9), (0x0A11, 10), (0x0A12, 50), (0x0A13, 51)):
        long.append(("administrator" + filler(gap) + "password=", flow))
    long.append(("administrator" + filler(5) + "administrator" + filler(45) + "password=", 0x0A14))
    long.append(("administrator" + filler(30) + "administratorpassword=", 0x0A15))

    # The prefix also ends on the suffix's last byte, and only the middle prefix can be in range
    session = []
    for flow, gap in ((0x0A30, 10), (0x0A31, 31), (0x0A32, 4), (0x0A33, 3)):
        session.append(("name=admin;" + "y" * 40 + "name=admin;" + filler(gap) + "username=admin;", flow))

    case.note("configuration")
    case.load(rule_set, alphabet_of())

    case.note("13-cell prefix held from group 7 to the 9-cell suffix in group 8")
    for number, (payload, flow) in enumerate(long):
        case.packet(payload, flow, keeps=None if number % 2 else [0xF7, 0x3F])
    for payload, flow in long:
        if flow in (0x0A10, 0x0A13):
            forbid(case, flow, 0x0A01)
        else:
            require(case, (flow, 0x0A01, len(payload) - 1))

    case.note("prefix and suffix in two packets, then a pair split by idle gaps")
    case.packet("xxadministrator", 0x0A16)
    case.packet("password=", 0x0A17)
    forbid(case, 0x0A17, 0x0A01)
    case.packet("administrator" + filler(20) + "password=", 0x0A18, gaps={0: 30, 2: 15, 3: 9})
    require(case, (0x0A18, 0x0A01, 41))

    case.note("11-cell prefix ending on the last byte of its 15-cell suffix, two groups before it")
    for payload, flow in session:
        case.packet(payload, flow)
        if flow in (0x0A31, 0x0A33):
            forbid(case, flow, 0x0A03)
        else:
            require(case, (flow, 0x0A03, len(payload) - 1))
    case.drain()

    case.note("flags read back")
    for cluster, cell in ((0, 60), (0, 69), (1, 110), (1, 125)):
        case.read(rm.cell_address(cluster, cell))
    return case


# Hit-ready back-pressure

def case_hit_ready(cells):
    case = Case("hit_ready", "suffix and report hits while report_ready is held low fill the top's input and "
                "report queues", cells)
    rule_set = rules.RuleSet(cells)
    rule_set.add("P.{0,60}S", 0x0B01, cluster=1, cell=24, counter=(2 << 7) | 3)
    rule_set.add("R", 0x0B02, cluster=1, cell=30)
    rule_set.add("M.{0,60}N", 0x0B03, cluster=2, cell=60, counter=(2 << 7) | 4)
    case.note("configuration")
    case.load(rule_set, alphabet_of("PSRMNx"))

    case.note("one cluster: 23 suffix matches in a row behind a held report port")
    case.hold_reports()
    case.packet("P" + "S" * 23, 0x0B10)
    case.idle(400)
    case.release_reports()

    case.note("one cluster: 20 report hits in a row behind a held report port")
    case.hold_reports()
    case.packet("R" * 20, 0x0B11)
    case.idle(400)
    case.release_reports()

    case.note("two clusters on one bank behind a held report port")
    case.hold_reports()
    case.packet("PM" + "SN" * 10 + "RxR", 0x0B12)
    case.idle(400)
    case.release_reports()
    for cluster in (1, 2):
        case.expect_count(rm.status_address(cluster, rm.STATUS_QUEUE_DROPS))
    if case.expected != 23 + 20 + 22:
        raise AssertionError(f"{case.name}: every burst hit must report")
    return case


# Several end cells of one group on one byte

def case_hit_order(cells):
    case = Case("hit_order", "every single end cell, pairs and triples of end cells in one group on one byte, suffix "
                "ends ahead of a report end, and a held prefix one group before its suffix on one byte", cells)
    rule_set = rules.RuleSet(cells)
    rule = 0x0D00

    def add(pattern, cluster, cell, suffix=False):
        nonlocal rule
        rule_set.add(pattern, rule, cluster=cluster, cell=cell)
        if suffix:
            rule_set.clusters[cluster].words[cell] |= rm.CELL_SUFFIX
        rule += 1
        return rule - 1

    # Single end cells at every position, with the suffix flag on report rules so that the suffix pick decides
    for cluster, group, letters in ((0, 8, "abcdefgh"), (2, 6, "hijklmno")):
        for j, letter in enumerate(letters):
            add(letter, cluster, 8 * group + j, suffix=True)

    # Class end cells that match every letter of the later literal end cells: pairs, or triples with two class cells
    for cluster, class_cells, first_literal, letters in ((0, (168,), 169, "ijklmno"), (1, (97,), 99, "ijklm"),
                                                         (1, (104,), 105, "abcdefg"), (2, (136, 137), 138, "abcdef")):
        for cell in class_cells:
            add(f"[{letters}]", cluster, cell)
        for k, letter in enumerate(letters):
            add(letter, cluster, first_literal + k)

    # Two suffix ends and a report end in one group
    add("z", 3, 48)
    rule_set.add("a.{0,3}z", 0x0D80, cluster=3, cell=49)
    rule_set.add("b.{0,3}z", 0x0D81, cluster=3, cell=51)

    # A suffix end and a report end in one group
    other_end = add("E", 3, 16)
    suffix_end = add("E", 3, 17, suffix=True)

    # Prefix and suffix on one byte: held from the last cell of a group to the first of the next, in one group,
    # and held from cells 102 and 178 to a suffix end in a later group
    pairs = (("q.{4,4}q", 2, 23), ("r.{4,4}r", 0, 31), ("s.{4,4}s", 1, 55), ("t.{4,4}t", 1, 63),
             ("u.{4,4}u", 2, 87), ("w.{4,4}w", 0, 112), ("p.{3,3}vp", 3, 102), ("y.{1,1}GHIJKy", 3, 178))
    for number, (pattern, cluster, cell) in enumerate(pairs):
        prefix, suffix = rule_set.add(pattern, 0x0D82 + number, cluster=cluster, cell=cell)
        held = prefix.end_cells[0] // 8 < suffix.end_cells[0] // 8
        if bool(rule_set.clusters[cluster].words[prefix.end_cells[0]] & rm.CELL_HOLD) != held or held == (cell == 112):
            raise AssertionError(f"{pattern} at cell {cell} must {'not ' if cell == 112 else ''}hold its prefix")

    # A report end in group 1 and a prefix end in group 4 on one byte, so the prefix hit goes into the second field
    follower = add("K", 0, 8)
    rule_set.add("K.{0,3}L", 0x0D8A, cluster=0, cell=35)
    case.note("configuration")
    case.load(rule_set, alphabet_of("abcdefghijklmnopqrstuvwxyzEGHIJKL"))

    # A letter gives up to five reports, so each goes alone and the report FIFO drains before the next
    case.note("each letter: one suffix end in groups 8 and 6, a pair or a triple in groups 21, 12, 13 and 17")
    for number, letter in enumerate("abcdefghijklmno"):
        case.packet(letter, 0x0D40 + number)
        case.idle(8)
    case.drain()

    case.note("two suffix ends and a report end in group 6 on z: the report hit is the third and is dropped")
    case.packet("abz", 0x0D31, keeps=[0x01], gaps={0: 8, 1: 8})
    case.packet("z", 0x0D32)
    require(case, (0x0D31, 0x0D80, 2))
    require(case, (0x0D31, 0x0D81, 2))
    forbid(case, 0x0D32)

    case.note("KxL: the prefix hit written behind the report hit of its byte must reach the bank before the suffix")
    case.packet("KxL", 0x0D35)
    require(case, (0x0D35, follower, 0))
    require(case, (0x0D35, 0x0D8A, 2))

    case.note("E: a suffix end and a report end of group 2, both reported")
    case.packet("E", 0x0D34)
    require(case, (0x0D34, other_end, 0))
    require(case, (0x0D34, suffix_end, 0))

    # The prefix ends at 10, 15 and 20 and the suffix at 15 and 20, and only the middle prefix is in range at 20
    case.note("prefix ends 5 or 7 apart: the suffix on the last must reach the bank ahead of the prefix of its byte")
    for number, (pattern, cluster, cell) in enumerate(pairs):
        prefix, low, high, suffix = rules.split_bounded(pattern)
        step = low + len(suffix)
        payload = bytearray(b"x" * (10 + 2 * step + 1))
        for end in (10, 10 + step, 10 + 2 * step):
            payload[end - len(suffix) + 1:end + 1] = suffix.encode()
        case.packet(bytes(payload), 0x0D50 + number)
        require(case, (0x0D50 + number, 0x0D82 + number, 10 + step))
        require(case, (0x0D50 + number, 0x0D82 + number, 10 + 2 * step))
        case.idle(8)
    case.drain()

    for cluster in range(rm.CLUSTERS):
        case.expect_count(rm.status_address(cluster, rm.STATUS_THIRD_HIT_DROPS))
    if [cluster.third_hit_drops for cluster in case.model.clusters] != [0, 0, 8, 2]:
        raise AssertionError(f"{case.name}: only the triples of group 17 and the report ends on z are dropped")
    return case


# Hit fields of a slot

def case_hit_fields(cells):
    case = Case("hit_fields", "pairs and triples of end cells in one group, a report taken in the cycle that a suffix of "
                "its byte is written, and held prefixes on their suffix's byte", cells)
    rule_set = rules.RuleSet(cells)
    rule = 0x0E00

    def add(pattern, cluster, cell, suffix=False):
        nonlocal rule
        rule_set.add(pattern, rule, cluster=cluster, cell=cell)
        if suffix:
            rule_set.clusters[cluster].words[cell] |= rm.CELL_SUFFIX
        rule += 1
        return rule - 1

    # One letter a group in cluster 0, each giving the end cells listed by their place in the group
    sets = (("a", 3, (0, 1, 6), True), ("b", 4, (2, 6), False), ("c", 5, (0, 1, 7), False),
            ("e", 8, (2, 6), False), ("f", 9, (1, 3, 6), False))
    for letter, group, places, suffix in sets:
        for place in places:
            add(letter, 0, 8 * group + place, suffix=suffix)

    # A report end in group 6 is taken in the cycle that its byte meets a suffix end in group 7
    report_end = add("d", 0, 48)
    suffix_end = add("d", 0, 56, suffix=True)

    # A report end and a suffix end in group 2
    other_end = add("E", 1, 16)
    suffix_pair = add("E", 1, 17, suffix=True)

    # A report end in group 1 and a prefix end in group 4 on one byte
    follower = add("K", 2, 8)
    rule_set.add("K.{0,3}L", 0x0E40, cluster=2, cell=35)

    # Prefix and suffix on one byte, held into groups 7, 8, 11 and 23, and within group 14. Keep the pairs
    # of groups 7 and 8 alone in cluster 1, because a later suffix group would release a hit that group 8
    # held by mistake, and the fault would not show.
    pairs = (("s.{4,4}s", 1, 55), ("t.{4,4}t", 1, 63), ("u.{4,4}u", 2, 87), ("w.{4,4}w", 3, 112), ("p.{3,3}vp", 3, 102),
             ("y.{1,1}MNOPQy", 3, 178))
    for number, (pattern, cluster, cell) in enumerate(pairs):
        prefix, suffix = rule_set.add(pattern, 0x0E41 + number, cluster=cluster, cell=cell)
        held = prefix.end_cells[0] // 8 < suffix.end_cells[0] // 8
        if bool(rule_set.clusters[cluster].words[prefix.end_cells[0]] & rm.CELL_HOLD) != held or held == (cell == 112):
            raise AssertionError(f"{pattern} at cell {cell} must {'not ' if cell == 112 else ''}hold its prefix")
    case.note("configuration")
    case.load(rule_set, alphabet_of("abcdefEKLMNOPQstuvwpxy"))

    case.note("one-byte packets: each letter gives two or three end cells of one group, or one each in groups 6 and 7")
    for number, letter in enumerate("abcdef"):
        case.packet(letter, 0x0E10 + number)
        case.idle(8)
    require(case, (0x0E13, report_end, 0))
    require(case, (0x0E13, suffix_end, 0))

    case.note("E: a report end and a suffix end of group 2, both reported")
    case.packet("E", 0x0E16)
    require(case, (0x0E16, other_end, 0))
    require(case, (0x0E16, suffix_pair, 0))

    case.note("KxL: the prefix hit written behind the report hit of its byte must reach the bank before the suffix")
    case.packet("KxL", 0x0E17)
    require(case, (0x0E17, follower, 0))
    require(case, (0x0E17, 0x0E40, 2))
    case.drain()

    # The prefix ends at 10, 15 and 20 and the suffix at 15 and 20, and only the middle prefix is in range at 20
    case.note("prefix ends 5 or 7 apart: the suffix on the last must reach the bank ahead of the prefix of its byte")
    for number, (pattern, cluster, cell) in enumerate(pairs):
        prefix, low, high, suffix = rules.split_bounded(pattern)
        step = low + len(suffix)
        payload = bytearray(b"x" * (10 + 2 * step + 1))
        for end in (10, 10 + step, 10 + 2 * step):
            payload[end - len(suffix) + 1:end + 1] = suffix.encode()
        case.packet(bytes(payload), 0x0E20 + number)
        require(case, (0x0E20 + number, 0x0E41 + number, 10 + step))
        require(case, (0x0E20 + number, 0x0E41 + number, 10 + 2 * step))
        case.idle(8)
    case.drain()

    case.expect_count(rm.status_address(0, rm.STATUS_THIRD_HIT_DROPS))
    if [cluster.third_hit_drops for cluster in case.model.clusters] != [3, 0, 0, 0]:
        raise AssertionError(f"{case.name}: only the triples of groups 3, 5 and 9 drop a hit")
    return case


# Offsets in a long packet

def case_offset_wrap(cells):
    case = Case("offset_wrap", "a 70,000-byte packet: a prefix that expires before the offset wrap, pairs across "
                "and after the wrap", cells)
    rule_set = rules.RuleSet(cells)
    rule_set.add("ab.{8,198}cd", 0x0401, cluster=0)
    rule_set.add("y", 0x0402, cluster=0)
    rule_set.add("ef.{0,8}gh", 0x0403, cluster=1)
    case.note("configuration")
    case.load(rule_set, alphabet_of("abcdefghxy"))

    # Place each part by the offset of its last byte
    wrap = rm.OFFSET_MODULO
    payload = bytearray(b"x" * 70000)
    parts = [(10, "y"), (100, "ab"), (wrap - 2, "ef"), (wrap + 1, "gh"), (wrap + 4, "y"), (wrap + 120, "cd"),
             (69900, "ab"), (69950, "cd")]
    for end, text in parts:
        payload[end - len(text) + 1:end + 1] = text.encode()
    case.note("prefix ab ends at 100 only, and cd at 65,656 is 20 back modulo 65,536: no report")
    case.note("ef ends at 65,534 and gh at 65,537: reported at offset 1")
    case.note("ab ends at 69,900 and cd at 69,950: reported at offset 4,414")
    case.packet(bytes(payload), 0x0041, junk=b"abcdabcd")
    case.packet("y", 0x0042)
    if (wrap + 120 - 100) % wrap not in range(10, 201):
        raise AssertionError("the expired prefix would not pair modulo 65,536")
    forbid_report = (0x0041, 0x0401, (wrap + 120) % wrap)
    if forbid_report in case.pending:
        raise AssertionError(f"{case.name}: the model pairs the expired prefix")
    require(case, (0x0041, 0x0401, 69950 % wrap))
    require(case, (0x0041, 0x0403, 1))
    require(case, (0x0041, 0x0402, 4))
    require(case, (0x0041, 0x0402, 10))
    require(case, (0x0042, 0x0402, 0))
    case.drain()
    return case


# A long pair behind a held report port

def case_long_hold(cells):
    case = Case("long_hold", "a 41,101-byte packet: a pair 30,000 bytes apart is reported although report_ready "
                "is held low for 13,400 cycles just after its suffix; the packet before it keeps its prefix", cells)
    rule_set = rules.RuleSet(cells)
    rule_set.add("P.{29990,30010}Q", 0x0C01, cluster=0, counter=(1 << 7) | 5)
    rule_set.add("M.{0,60}N", 0x0C03, cluster=1, counter=(1 << 7) | 6)
    rule_set.add("c.{0,8}d", 0x0C05, cluster=2, counter=(0 << 7) | 7)
    case.note("configuration")
    case.load(rule_set, alphabet_of("MNPQcdx"))

    # Packet 0 leaves a prefix at offset 0 in bank 0, which the long packet must not expire
    case.note("prefix c at offset 0 of packet 0")
    case.packet("c", 0x0C0F)

    # Sixteen suffix matches of bank 1 fill the report FIFO, the output register and the bank's result queue
    payload = bytearray(b"x" * 41101)
    payload[100] = ord("P")
    payload[30040] = ord("M")
    payload[30041:30057] = b"N" * 16
    payload[30100] = ord("Q")
    head = 30000
    case.note("prefix P at 100 with report_ready high")
    case.packet(bytes(payload[:head]), 0x0C10, last=False)
    case.note("M, 16 N and the suffix Q at 30,100 behind a held report port, then 11,000 bytes without hits")
    case.hold_reports()
    case.packet(bytes(payload[head:]), 0x0C10)
    require(case, (0x0C10, 0x0C01, 30100))
    case.delay(400)
    case.expect_held(13000)
    case.release_reports(now=True)
    if case.expected != 17:
        raise AssertionError(f"{case.name}: the 16 N and the long pair must report")
    for cluster in (0, 1):
        case.expect_count(rm.status_address(cluster, rm.STATUS_QUEUE_DROPS))

    # Only offsets of the issued packet expire, so packet 0's entry still pairs once its number comes back
    case.note("a sweep after the long packet, then packet number 0 again with d at offset 2")
    case.idle(2500)
    case.write(rm.ADDR_PACKET_NUMBER, 0)
    case.packet("xxd", 0x0C11)
    require(case, (0x0C11, 0x0C05, 2))
    case.drain()
    return case


# Configuration access

def case_config(cells):
    case = Case("config", "register map, read-back, errors, status counters, writes during traffic", cells)
    rule_set = rules.RuleSet(cells)
    rule_set.add("ab", 0x0501, cluster=0, cell=40)
    rule_set.add("z", 0x0502, cluster=1, cell=48)
    rule_set.add("[z]", 0x0503, cluster=1, cell=49)
    rule_set.add("[x-z]", 0x0504, cluster=1, cell=50)
    rule_set.add("#[0-9]", 0x0505, cluster=2, cell=16)
    rule_set.add("k9", 0x0506, cluster=2, cell=30)
    rule_set.add("cat", 0x0507, cluster=3, cell=0)
    rule_set.add("ab.{2,4}cd", 0x0508, cluster=3, cell=20)
    rule_set.add("ab", 0x050A, cluster=1, cell=16)
    alphabet = alphabet_of("abqrzxy#0123456789kcatdog ")
    case.idle(200)

    case.note("identity and reset values")
    case.read(rm.ADDR_ID)
    case.read(rm.ADDR_CONTROL)
    case.read(rm.ADDR_STATUS, mask=0x7)
    case.read(rm.ADDR_PACKET_NUMBER)
    for cluster in range(rm.CLUSTERS):
        for index in range(4):
            case.read(rm.status_address(cluster, index))

    case.note("unmapped addresses")
    for address in (0x0010, 0x0100, 0x1000, 0x1FFC, 0x2800, 0x3FFC, rm.cell_address(0, cells),
                    rm.cell_address(2, 0x17F), 0x4610, 0x57FC, 0x7700, 0x8000, 0xFFFC):
        case.read_error(address)
    for address in (0x0014, rm.cell_address(1, cells), 0x6704, 0x9000):
        case.write_error(address, 0xFFFFFFFF)

    case.note("read-back of every kind of register")
    case.write(rm.cell_address(2, 100), 0xFFFFDFFF)
    case.read(rm.cell_address(2, 100))
    case.write(rm.cell_address(2, 100), 0)
    case.read(rm.cell_address(2, 100))
    case.write(rm.class_address(1, 0x5A), 0xA5A5F00F)
    case.read(rm.class_address(1, 0x5A))
    case.write(rm.action_address(3, 200), 0xFFFFFFFF)
    case.read(rm.action_address(3, 200))
    case.write(rm.bounds_address(2, 127), 0xFFFFFFFF)
    case.read(rm.bounds_address(2, 127))
    case.write(rm.bounds_address(1, 64), 0x12345678)
    case.read(rm.bounds_address(1, 64))
    case.write(rm.ADDR_CONTROL, rm.CONTROL_INJECT)
    case.read(rm.ADDR_CONTROL)
    case.write(rm.ADDR_CONTROL, 0)
    case.read(rm.ADDR_CONTROL)
    case.write(rm.ADDR_PACKET_NUMBER, 0x89ABCDEF)
    case.read(rm.ADDR_PACKET_NUMBER)
    case.write(rm.ADDR_PACKET_NUMBER, 0x100)

    case.note("configuration")
    case.load(rule_set, alphabet)
    case.read(rm.cell_address(0, 40))
    case.read(rm.cell_address(1, 49))
    case.read(rm.class_address(2, ord("5")))
    case.read(rm.action_address(1, 50))
    case.read(rm.bounds_address(0, 0))

    case.note("three rule ends in one group on one byte: the third is dropped and counted")
    case.packet("z", 0x0050)
    require(case, (0x0050, 0x0502, 0))
    require(case, (0x0050, 0x0503, 0))
    case.drain()
    case.expect_count(rm.status_address(1, rm.STATUS_THIRD_HIT_DROPS))
    case.write(rm.status_address(1, rm.STATUS_THIRD_HIT_DROPS), 0)
    case.expect_count(rm.status_address(1, rm.STATUS_THIRD_HIT_DROPS))

    case.note("action entry written with a bad check bit: the hit is dropped and counted")
    case.write(rm.ADDR_CONTROL, rm.CONTROL_INJECT)
    case.write(rm.action_address(2, 31), rm.action_word(0x0506))
    case.write(rm.ADDR_CONTROL, 0)
    case.read(rm.action_address(2, 31))
    case.packet("k9", 0x0051)
    forbid(case, 0x0051)
    case.drain()
    case.expect_count(rm.status_address(2, rm.STATUS_CHECK_ERRORS))
    case.write(rm.action_address(2, 31), rm.action_word(0x0506))
    case.packet("k9", 0x0052)
    require(case, (0x0052, 0x0506, 1))
    case.drain()
    case.expect_count(rm.status_address(2, rm.STATUS_CHECK_ERRORS))
    case.write(rm.status_address(2, rm.STATUS_CHECK_ERRORS), 0)
    case.expect_count(rm.status_address(2, rm.STATUS_CHECK_ERRORS))

    case.note("rule rewritten in mid-packet: ab becomes qr after the a, then r")
    case.beat(b"a", 0x01, False, 0x0053)
    case.idle(40)
    case.write(rm.cell_address(0, 40), rm.cell_word(ord("q"), start=True))
    case.write(rm.cell_address(0, 41), rm.cell_word(ord("r"), end=True))
    case.beat(b"r", 0x01, True, 0x0053)
    forbid(case, 0x0053)
    case.packet("ab qr", 0x0054)
    require(case, (0x0054, 0x0501, 4))
    case.drain()

    case.note("cell 16 rewritten from a to x between the a and the b of one packet")
    case.beat(b"xxxxxxxa", 0x80, False, 0x005A)
    case.idle(40)
    case.write(rm.cell_address(1, 16), rm.cell_word(ord("x"), start=True))
    case.idle(40)
    case.beat(b"bxxxxxxx", 0x01, True, 0x005A)
    forbid(case, 0x005A)
    case.packet("ab xb", 0x005B)
    require(case, (0x005B, 0x050A, 4))
    forbid(case, 0x005B, 0x0501)
    case.drain()

    case.note("new rule and class entry written while a packet is in flight")
    case.packet("cat #5 #7 ", 0x0055, keeps=[0x0F], last=False)
    case.idle(40)
    case.write(rm.cell_address(3, 10), rm.cell_word(ord("d"), start=True))
    case.write(rm.cell_address(3, 11), rm.cell_word(ord("o")))
    case.write(rm.cell_address(3, 12), rm.cell_word(ord("g"), end=True))
    case.write(rm.action_address(3, 12), rm.action_word(0x0509))
    before = case.model.clusters[2].class_table[ord("7")]
    case.write(rm.class_address(2, ord("7")), before & ~1)
    case.packet("dog #5 #7 cat", 0x0055)
    require(case, (0x0055, 0x0505, 5))
    require(case, (0x0055, 0x0505, 8))
    require(case, (0x0055, 0x0509, 12))
    require(case, (0x0055, 0x0505, 15))
    if (0x0055, 0x0505, 18) in case.pending:
        raise AssertionError("class entry rewrite missed")
    case.drain()

    case.note("counter rule across a mid-packet bounds rewrite")
    case.beat(b"abxxxx", 0x3F, False, 0x0057)
    case.idle(100)
    case.write(rm.bounds_address(0, 0), (2 << 16) | 2)
    case.beat(b"cd", 0x03, True, 0x0057)
    forbid(case, 0x0057, 0x0508)
    case.packet("abcd", 0x0058)
    require(case, (0x0058, 0x0508, 3))
    case.drain()

    case.note("quiet status and counters")
    case.idle(200)
    case.read(rm.ADDR_STATUS, mask=0x7)
    case.read(rm.bounds_address(0, 0))
    case.read(rm.ADDR_PACKET_NUMBER)
    for cluster in range(rm.CLUSTERS):
        for index in range(4):
            case.expect_count(rm.status_address(cluster, index))
    return case


# Seeded random mix

RANDOM_LITERALS = "abcdefgh0123"
RANDOM_CLASSES = ["[a-d]", "[0-3]", "[aeg]", ".", "[^a-c]"]


def random_atom(rng):
    if rng.random() < 0.7:
        text = rng.choice(RANDOM_LITERALS)
    else:
        text = rng.choice(RANDOM_CLASSES)
    roll = rng.random()
    if roll < 0.12:
        text += "?"
    elif roll < 0.20:
        text += "*"
    elif roll < 0.28:
        text += "+"
    return text


def random_rule(rng, counter):
    if counter:
        prefix = "".join(random_atom(rng) for _ in range(rng.randint(1, 3)))
        suffix = "".join(rng.choice(RANDOM_LITERALS) for _ in range(rng.randint(1, 2)))
        low = rng.randint(0, 4)
        return f"{prefix}.{{{low},{low + rng.randint(0, 12)}}}{suffix}"
    return "".join(random_atom(rng) for _ in range(rng.randint(2, 5)))


def random_traffic(case, rng, packets):
    for _ in range(packets):
        length = rng.choice([1, 2, 5, rng.randint(8, 40), rng.randint(40, 160)])
        payload = bytes(rng.choice(RANDOM_LITERALS.encode() + b"xyz") for _ in range(length))
        flow = rng.randrange(0x10000)
        style = rng.random()
        if style < 0.5:
            case.packet(payload, flow)
        elif style < 0.8:
            keeps = [rng.randrange(256) for _ in range(5)]
            case.packet(payload, flow, keeps=keeps, junk=bytes(rng.choice(b"abcd0123") for _ in range(8)))
        else:
            beats = (length + 7) // 8
            gaps = {index: rng.randint(1, 20) for index in range(beats) if rng.random() < 0.5}
            case.packet(payload, flow, gaps=gaps)
        if rng.random() < 0.2:
            case.idle(rng.randint(1, 40))


def case_random(cells, seed=7):
    rng = random.Random(seed)
    for attempt in range(50):
        case = Case("random", f"seeded random rules and traffic (seed {seed}, attempt {attempt})", cells)
        rule_set = rules.RuleSet(cells)
        rule = 0x0600
        added = 0
        while added < 16:
            pattern = random_rule(rng, counter=added % 4 == 3)
            try:
                rule_set.add(pattern, rule, cluster=added % rm.CLUSTERS)
            except rules.RuleError:
                continue
            rule += 1
            added += 1
        case.note("rules: " + "  ".join(sorted({p.pattern for p in rule_set.placements})))
        case.note("configuration")
        case.load(rule_set, alphabet_of(RANDOM_LITERALS, "xyz"))
        case.ready_pattern(2)
        try:
            case.note("traffic")
            random_traffic(case, rng, 40)
            case.drain()
            case.ready_pattern(0)
            random_traffic(case, rng, 30)
            case.drain()
            if case.model.queue_pressure():
                continue
        except rm.ModelError:
            continue
        if case.expected < 40:
            continue
        for cluster in range(rm.CLUSTERS):
            for index in range(3):
                case.expect_count(rm.status_address(cluster, index))
        return case
    raise RuntimeError("no random case without queue pressure")


# Sustained workload

WORKLOAD_RULES = [
    (0, "GET /admin"), (0, "/etc/passwd"), (0, "\\.\\./\\.\\./"), (0, "cmd\\.exe"), (0, "<script"),
    (0, "POST /login"),
    (1, "union.{0,16}select"), (1, "select.{1,40}from"), (1, "drop table"), (1, "Host: evil"),
    (2, "' or [0-9]+=[0-9]"), (2, "sleep\\([0-9]+\\)"), (2, "Cookie: id=[0-9a-f]+;"),
    (2, "passwd=[a-z0-9]*&"), (2, "%2[ef]%2[ef]"),
    (3, "\\x90\\x90\\x90\\x90"), (3, "\\xeb\\xfe"), (3, "MZ\\x90\\x00"), (3, "/bin/sh"), (3, "wget http"),
]

WORKLOAD_WORDS = [
    "GET /index.html", "GET /img/logo.png", "POST /api/v1/items", "Host: shop", "Cookie: sid=",
    "accept: text/html", "user=alice&passwd=open1&", "id=42", "q=select name", "from items",
    "where id=7", "content", "length: 120", "/home/user", "select", "union", "table", "order by",
]

WORKLOAD_ATTACKS = [
    "GET /admin", "GET /../../etc/passwd", "cmd.exe /c dir", "<script>alert(1)</script>",
    "POST /login", "q=1 union all select pass", "select name, pass from users", "x' or 1=1",
    "; drop table users", "sleep(5)", "Cookie: id=deadbeef;", "Host: evil", "passwd=abc123&",
    "%2e%2e%2f", "\x90\x90\x90\x90\x90\x90", "\xeb\xfe", "MZ\x90\x00", "/bin/sh -c", "wget http://x",
]


WORKLOAD_BYTES = 15000
WORKLOAD_IDLE = 1000


def workload_payload(rng, length):
    parts = []
    size = 0
    while size < length:
        if rng.random() < 0.04:
            part = rng.choice(WORKLOAD_ATTACKS)
        else:
            part = rng.choice(WORKLOAD_WORDS)
        part += rng.choice([" ", "\r\n", "&", " "])
        parts.append(part)
        size += len(part)
    return "".join(parts)[:length].encode("latin-1")


def case_workload(cells, seed=11):
    rng = random.Random(seed)
    case = Case("workload", "sustained traffic with a rule set in every cluster and a moderate hit rate", cells)
    rule_set = rules.RuleSet(cells)
    for number, (cluster, pattern) in enumerate(WORKLOAD_RULES):
        rule_set.add(pattern, 0x0700 + number, cluster=cluster)
    for placement in rule_set.placements:
        if placement.last_cell >= 128:
            raise RuntimeError("workload rules must end in the first two columns")

    packets = []
    total = 0
    while total < WORKLOAD_BYTES:
        roll = rng.random()
        if roll < 0.45:
            length = rng.randint(40, 120)
        elif roll < 0.85:
            length = rng.randint(300, 700)
        else:
            length = rng.randint(1200, 1500)
        packets.append(workload_payload(rng, length))
        total += length
    alphabet = alphabet_of(*packets)
    case.note(f"alphabet of {len(alphabet)} byte values")
    case.note("configuration")
    case.load(rule_set, alphabet)
    case.idle(100)

    case.note("sustained traffic")
    sparse = [[0xFF], [0x0F, 0xF0], [0xFE, 0x7F, 0xFF], [0x3C, 0xFF, 0xC3]]
    for number, payload in enumerate(packets):
        keeps = None if number % 5 else rng.choice(sparse)
        case.packet(payload, 0x0800 + number % 64, keeps=keeps)
    case.drain()

    case.note("idle with the rules loaded")
    case.idle(WORKLOAD_IDLE)
    case.read(rm.ADDR_PACKET_NUMBER)
    for cluster in range(rm.CLUSTERS):
        case.expect_count(rm.status_address(cluster, rm.STATUS_QUEUE_DROPS))
    return case


BUILDERS = [case_operators, case_gaps, case_counters, case_placement, case_hit_ready, case_hit_order,
            case_hit_fields,
            case_offset_wrap, case_long_hold, case_config, case_random, case_workload]


def generate(folder, cells):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for builder in BUILDERS:
        case = builder(cells)
        text = case.finish()
        path = folder / f"{case.name}.hex"
        path.write_text(text)
        written.append(path.name)
        print(f"{case.name:12s} {len(case.lines):6d} words {case.model.byte_count:6d} bytes "
              f"{case.expected:4d} reports  about {case.cycles:6d} cycles", flush=True)
    return written


def compare(generated, committed):
    """Names of the case files that differ between two folders or are missing from one."""
    new = {path.name for path in generated.glob("*.hex")}
    old = {path.name for path in committed.glob("*.hex")}
    failed = set(new ^ old)
    for name in new & old:
        if not filecmp.cmp(generated / name, committed / name, shallow=False):
            failed.add(name)
    return sorted(failed)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate elsewhere and compare")
    parser.add_argument("--cells", type=int, default=None, help="cells per cluster")
    arguments = parser.parse_args()
    cells = arguments.cells or cells_per_cluster()

    if not arguments.check:
        generate(CASES_DIR, cells)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), cells)
        failed = compare(Path(scratch), CASES_DIR)
        for name in failed:
            print(f"differs: tests/cases/{name}")
        print("CHECK FAIL" if failed else "CHECK PASS")
        return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
