# Moray-REM reference model

import math

ID_VALUE = 0x52454D01

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_PACKET_NUMBER = 0x000C
BOUNDS_BASE = 0x2000
CLUSTER_BASE = 0x4000
CLUSTER_STRIDE = 0x1000
STATUS_OFFSET = 0x600
CLASS_OFFSET = 0x800
ACTION_OFFSET = 0xC00

CONTROL_CLEAR = 0x1
CONTROL_INJECT = 0x2

STATUS_THIRD_HIT_DROPS = 0
STATUS_QUEUE_DROPS = 1
STATUS_CHECK_ERRORS = 2
STATUS_CELLS = 3

ACTION_NONE = 0
ACTION_REPORT = 1
ACTION_PREFIX = 2
ACTION_SUFFIX = 3

QUANT_ONE = 0
QUANT_OPTIONAL = 1
QUANT_STAR = 2
QUANT_PLUS = 3

CELL_CLASS = 1 << 8
CELL_START = 1 << 11
CELL_END = 1 << 12
CELL_ENABLE = 1 << 13
CELL_SUFFIX = 1 << 14
CELL_HOLD = 1 << 15
CELL_BITS = 0xFFFF

CLUSTERS = 4
BANKS = 4
BANK_ENTRIES = 128
ACTION_ENTRIES = 256
CLASSES = 32

HIT_FIELDS = 2
SCRUB_INTERVAL = 64
SCRUB_SWEEP = SCRUB_INTERVAL * BANK_ENTRIES
OFFSET_MODULO = 1 << 16
PACKET_MODULO = 1 << 32
ENTRY_PACKET_MODULO = 1 << 31
STALE_DISTANCE = 1 << 30
BOUND_LIMIT = 1 << 15
EXPIRY_DISTANCE = 40000

# Bytes that the ingress can issue beyond a byte before its request reaches the bank.
# The stream stops while the report FIFO is full, so under report back-pressure each report
# that leaves lets in one beat at most, and a request waits behind at most the reports held
# in the spine's queues (about 50). With the array, the hit queue and the skid buffer that
# comes to about 500 bytes, and the testbench's stream check holds every run to this figure.
REQUEST_LEAD = 1024

# Backlog limits of the queue-pressure estimate
CLUSTER_BACKLOG_LIMIT = 6
BANK_BACKLOG_LIMIT = 4
REPORT_BACKLOG_LIMIT = 4


class ModelError(Exception):
    """The specification leaves the outcome open for this input."""


def cell_address(cluster, cell):
    return CLUSTER_BASE + CLUSTER_STRIDE * cluster + 4 * cell


def status_address(cluster, index):
    return CLUSTER_BASE + CLUSTER_STRIDE * cluster + STATUS_OFFSET + 4 * index


def class_address(cluster, value):
    return CLUSTER_BASE + CLUSTER_STRIDE * cluster + CLASS_OFFSET + 4 * value


def action_address(cluster, entry):
    return CLUSTER_BASE + CLUSTER_STRIDE * cluster + ACTION_OFFSET + 4 * entry


def bounds_address(bank, entry):
    return BOUNDS_BASE + 0x200 * bank + 4 * entry


def cell_word(char, is_class=False, quant=QUANT_ONE, start=False, end=False, enable=True, suffix=False,
              hold=False):
    word = char & 0xFF
    if is_class:
        word = (char & 0x1F) | CELL_CLASS
    word |= quant << 9
    if start:
        word |= CELL_START
    if end:
        word |= CELL_END
    if enable:
        word |= CELL_ENABLE
    if suffix:
        word |= CELL_SUFFIX
    if hold:
        word |= CELL_HOLD
    return word


def action_word(rule, counter=0, code=ACTION_REPORT):
    return (rule & 0xFFFF) | ((counter & 0x1FF) << 16) | ((code & 0x7) << 25)


def check_bits(entry):
    bits = 0
    for k in range(6):
        parity = 0
        for position in range(k, 28, 6):
            parity ^= (entry >> position) & 1
        bits |= parity << k
    return bits


def report_word(flow, rule, offset):
    return ((flow & 0xFFFF) << 32) | ((rule & 0xFFFF) << 16) | (offset & 0xFFFF)


class Cluster:
    def __init__(self, index, cells):
        self.index = index
        self.cells = cells
        self.groups = cells // 8
        self.words = [None] * cells
        self.class_table = [None] * 256
        self.action_table = [None] * ACTION_ENTRIES
        self.state = 0
        self.third_hit_drops = 0
        self.queue_drops = 0
        self.check_errors = 0
        self.hits = 0
        self._masks = None
        self._order = {}
        self._match_cache = {}

    def reset(self):
        for i, word in enumerate(self.words):
            if word is not None:
                self.words[i] = word & ~CELL_ENABLE
        self.state = 0
        self.third_hit_drops = 0
        self.queue_drops = 0
        self.check_errors = 0
        self._invalidate()

    def _invalidate(self):
        self._masks = None
        self._match_cache = {}

    def write_cell(self, cell, data):
        self.words[cell] = data & CELL_BITS
        self.state &= ~(1 << cell)
        self._invalidate()

    def write_class(self, value, data):
        self.class_table[value] = data & 0xFFFFFFFF
        self._match_cache.pop(value, None)

    def _build_masks(self):
        enable = start = end = skip = loop = 0
        for i, word in enumerate(self.words):
            if word is None or not word & CELL_ENABLE:
                continue
            bit = 1 << i
            quant = (word >> 9) & 3
            enable |= bit
            if word & CELL_START:
                start |= bit
            if word & CELL_END:
                end |= bit
            if quant in (QUANT_OPTIONAL, QUANT_STAR):
                skip |= bit
            if quant in (QUANT_STAR, QUANT_PLUS):
                loop |= bit
        self._masks = (enable, start, end, skip, loop)
        self._order = self._write_order(end)

    def _match(self, value):
        mask = self._match_cache.get(value)
        if mask is not None:
            return mask
        mask = 0
        for i, word in enumerate(self.words):
            if word is None or not word & CELL_ENABLE:
                continue
            if word & CELL_CLASS:
                vector = self.class_table[value]
                if vector is None:
                    raise ModelError(
                        f"cluster {self.index}: class entry 0x{value:02x} read by cell {i} was never written")
                if (vector >> (word & 0x1F)) & 1:
                    mask |= 1 << i
            elif (word & 0xFF) == value:
                mask |= 1 << i
        self._match_cache[value] = mask
        return mask

    def _write_order(self, end):
        # Rank the end cells as the array writes their hits: group by group, suffix cells first
        suffix_groups = sorted({i // 8 for i in range(self.cells)
                                if (end >> i) & 1 and self.words[i] & CELL_SUFFIX})
        order = {}
        for i in range(self.cells):
            if not (end >> i) & 1:
                continue
            word = self.words[i]
            suffix = bool(word & CELL_SUFFIX)
            group = i // 8
            leave = group
            if word & CELL_HOLD and not suffix:
                later = [g for g in suffix_groups if g > group]
                leave = later[0] if later else self.groups
            order[i] = ((group, not suffix, i), (leave, not suffix, i))
        return order

    def order(self, cells):
        """Keep the first two hits that the array writes, and list them in the order they leave."""
        written = sorted(cells, key=lambda i: self._order[i][0])
        kept = written[:HIT_FIELDS]
        dropped = len(written) - len(kept)
        return sorted(kept, key=lambda i: self._order[i][1]), dropped

    def step(self, value, sop):
        if self._masks is None:
            self._build_masks()
        enable, start, end, skip, loop = self._masks
        width = (1 << self.cells) - 1
        previous = 0 if sop else self.state

        # Enable through up to three skippable cells
        direct = start | ((previous << 1) & width)
        enabled = direct
        for _ in range(3):
            enabled = direct | (((skip & enabled) << 1) & width)

        state = enable & self._match(value) & (enabled | (loop & previous))
        self.state = state
        hits = state & end
        cells = []
        while hits:
            lowest = hits & -hits
            cells.append(lowest.bit_length() - 1)
            hits ^= lowest
        return cells


INVALID = (False, 0, 0, 0)


class PositionEntry:
    """Every state the entry can be in, as (valid, packet, oldest, newest).

    The offsets are positions in the packet without the 16-bit wrap. The scrubber's visits make
    more than one state possible, and a request whose outcome differs between them is refused.
    """

    def __init__(self):
        self.states = {INVALID}


class Bank:
    def __init__(self, index):
        self.index = index
        self.entries = [PositionEntry() for _ in range(BANK_ENTRIES)]
        self.bounds = [None] * BANK_ENTRIES

    def clear(self):
        self.entries = [PositionEntry() for _ in range(BANK_ENTRIES)]


class Slice:
    def __init__(self, cells_per_cluster=256):
        if cells_per_cluster % 8 or not 192 <= cells_per_cluster <= 288:
            raise ValueError("cells per cluster must be a multiple of 8 from 192 to 288")
        self.cells = cells_per_cluster
        self.clusters = [Cluster(c, cells_per_cluster) for c in range(CLUSTERS)]
        self.banks = [Bank(b) for b in range(BANKS)]
        self.inject = False
        self.packet_counter = 0
        self.reports = []
        self.ready_duty = 1
        self.cluster_backlog = [0.0] * CLUSTERS
        self.bank_backlog = [0.0] * BANKS
        self.report_backlog = 0.0
        self.peak_cluster_backlog = 0.0
        self.peak_bank_backlog = 0.0
        self.peak_report_backlog = 0.0
        self.hit_count = 0
        self.byte_count = 0
        self._in_packet = False
        self._first_byte = True
        self._flow = 0
        self._packet = 0
        self._position = 0
        self._offset = 0

    # Resets and idle time

    def core_reset(self):
        for cluster in self.clusters:
            cluster.reset()
        for bank in self.banks:
            bank.clear()
        self.packet_counter = 0
        self._in_packet = False
        self.cluster_backlog = [0.0] * CLUSTERS
        self.bank_backlog = [0.0] * BANKS
        self.report_backlog = 0.0

    def idle(self, cycles):
        self.cluster_backlog = [max(0.0, b - cycles) for b in self.cluster_backlog]
        self.bank_backlog = [max(0.0, b - cycles) for b in self.bank_backlog]
        self.report_backlog = max(0.0, self.report_backlog - cycles / self.ready_duty)

        # Complete a scrubber sweep when the idle time covers one
        if cycles >= SCRUB_SWEEP + SCRUB_INTERVAL:
            for bank in self.banks:
                for entry in bank.entries:
                    entry.states = {self._swept(state) for state in entry.states}

    def set_ready_duty(self, duty):
        """Report port ready one cycle in every duty cycles; a negative duty holds it low."""
        self.ready_duty = math.inf if duty < 0 else max(1, duty)

    def _stale(self, packet):
        return (self.packet_counter - packet) % ENTRY_PACKET_MODULO >= STALE_DISTANCE

    def _current(self, packet):
        return packet == self._packet % ENTRY_PACKET_MODULO

    def _swept(self, state):
        # The state after a full sweep with no request in flight
        valid, packet, oldest, newest = state
        if not valid or self._stale(packet):
            return INVALID
        if self._current(packet):
            if self._position - newest > EXPIRY_DISTANCE:
                return INVALID
            if self._position - oldest > EXPIRY_DISTANCE:
                return (True, packet, newest, newest)
        return state

    def _note_counter_change(self):
        # A stale entry stays valid until the scrubber reaches it, anywhere in a sweep
        for bank in self.banks:
            for entry in bank.entries:
                if any(valid and self._stale(packet) for valid, packet, _, _ in entry.states):
                    entry.states.add(INVALID)

    def _expiry(self, stored):
        """Whether the scrubber can have expired a stored offset by now, and whether it must have."""
        behind = self._position - stored
        return (behind + REQUEST_LEAD > EXPIRY_DISTANCE,
                behind > EXPIRY_DISTANCE + SCRUB_SWEEP + SCRUB_INTERVAL)

    def _visit(self, entry):
        # Add the states that scrubber visits before this request can have left
        states = set()
        for state in entry.states:
            valid, packet, oldest, newest = state
            if not valid or not self._current(packet):
                states.add(state)
                continue
            oldest_can, oldest_must = self._expiry(oldest)
            newest_can, newest_must = self._expiry(newest)
            if not oldest_must:
                states.add(state)
            if oldest_can and not newest_must:
                states.add((True, packet, newest, newest))
            if newest_can:
                states.add(INVALID)
        entry.states = states

    # APB register map

    def decode(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ("id",)
        if address == ADDR_CONTROL:
            return ("control",)
        if address == ADDR_STATUS:
            return ("status",)
        if address == ADDR_PACKET_NUMBER:
            return ("packet_number",)
        if BOUNDS_BASE <= address < BOUNDS_BASE + 0x200 * BANKS:
            return ("bounds", (address - BOUNDS_BASE) >> 9, (address >> 2) & 0x7F)
        if CLUSTER_BASE <= address < CLUSTER_BASE + CLUSTER_STRIDE * CLUSTERS:
            cluster = (address - CLUSTER_BASE) // CLUSTER_STRIDE
            offset = address % CLUSTER_STRIDE
            if offset < STATUS_OFFSET:
                if offset // 4 < self.cells:
                    return ("cell", cluster, offset // 4)
                return None
            if offset < STATUS_OFFSET + 16:
                return ("cluster_status", cluster, (offset - STATUS_OFFSET) // 4)
            if CLASS_OFFSET <= offset < ACTION_OFFSET:
                return ("class", cluster, (offset - CLASS_OFFSET) // 4)
            if offset >= ACTION_OFFSET:
                return ("action", cluster, (offset - ACTION_OFFSET) // 4)
        return None

    def apb_write(self, address, data):
        target = self.decode(address)
        if target is None:
            return False
        kind = target[0]
        data &= 0xFFFFFFFF
        if kind in ("id", "status") or (kind == "cluster_status" and target[2] == STATUS_CELLS):
            raise ModelError(f"write to read-only register 0x{address:04x} has no stated outcome")
        if kind == "control":
            self.inject = bool(data & CONTROL_INJECT)
            if data & CONTROL_CLEAR:
                for bank in self.banks:
                    bank.clear()
        elif kind == "packet_number":
            if self._in_packet and not self._first_byte:
                raise ModelError("packet number preset inside a packet")
            self.packet_counter = data
            self._note_counter_change()
        elif kind == "bounds":
            bank, entry = target[1], target[2]
            self.banks[bank].bounds[entry] = (data & 0x7FFF, (data >> 16) & 0x7FFF)
        elif kind == "cell":
            self.clusters[target[1]].write_cell(target[2], data)
        elif kind == "cluster_status":
            cluster = self.clusters[target[1]]
            if target[2] == STATUS_THIRD_HIT_DROPS:
                cluster.third_hit_drops = 0
            elif target[2] == STATUS_QUEUE_DROPS:
                cluster.queue_drops = 0
            elif target[2] == STATUS_CHECK_ERRORS:
                cluster.check_errors = 0
        elif kind == "class":
            self.clusters[target[1]].write_class(target[2], data)
        elif kind == "action":
            entry = data & 0x0FFFFFFF
            checks = check_bits(entry)
            if self.inject:
                checks ^= 1
            self.clusters[target[1]].action_table[target[2]] = entry | (checks << 28)
        return True

    def apb_read(self, address):
        """Return (data, error); data is None where the specification leaves it open."""
        target = self.decode(address)
        if target is None:
            return None, True
        kind = target[0]
        if kind == "id":
            return ID_VALUE, False
        if kind == "control":
            return (CONTROL_INJECT if self.inject else 0), False
        if kind == "status":
            # Quiet slice: no clear running, no throttle, report FIFO empty
            return 0x4, False
        if kind == "packet_number":
            return self.packet_counter, False
        if kind == "bounds":
            bounds = self.banks[target[1]].bounds[target[2]]
            if bounds is None:
                return None, False
            return bounds[0] | (bounds[1] << 16), False
        cluster = self.clusters[target[1]]
        if kind == "cell":
            return cluster.words[target[2]], False
        if kind == "cluster_status":
            index = target[2]
            values = [cluster.third_hit_drops, cluster.queue_drops, cluster.check_errors, self.cells]
            return values[index], False
        if kind == "class":
            return cluster.class_table[target[2]], False
        entry = cluster.action_table[target[2]]
        return (None if entry is None else entry & 0x0FFFFFFF), False

    # Payload

    def beat(self, data, keep, last, user):
        if isinstance(data, (bytes, bytearray)):
            data = int.from_bytes(bytes(data).ljust(8, b"\0"), "little")
        if not self._in_packet:
            self._in_packet = True
            self._first_byte = True
            self._flow = user & 0xFFFF
        for lane in range(8):
            if (keep >> lane) & 1:
                self._byte((data >> (8 * lane)) & 0xFF)
        if last:
            self._in_packet = False

    def _byte(self, value):
        sop = self._first_byte
        if sop:
            self._first_byte = False
            self._packet = self.packet_counter
            self._position = 0
            self.packet_counter = (self.packet_counter + 1) % PACKET_MODULO
            self._note_counter_change()
        else:
            self._position += 1
        self._offset = self._position % OFFSET_MODULO
        self.byte_count += 1

        bank_requests = [0] * BANKS
        report_count = 0
        for cluster in self.clusters:
            hits, dropped = cluster.order(cluster.step(value, sop))
            cluster.third_hit_drops = min(0xFFFF, cluster.third_hit_drops + dropped)
            self.hit_count += len(hits)
            cluster.hits += len(hits)
            self.cluster_backlog[cluster.index] += len(hits)
            for cell in hits:
                outcome = self._action(cluster, cell)
                if outcome == "report":
                    report_count += 1
                elif outcome is not None:
                    bank_requests[outcome[0]] += 1
                    if outcome[1]:
                        report_count += 1
        self._account(bank_requests, report_count)

    def _action(self, cluster, cell):
        index = cell % ACTION_ENTRIES
        entry = cluster.action_table[index]
        if entry is None:
            raise ModelError(f"cluster {cluster.index}: action entry {index} read by cell {cell} was never written")
        if check_bits(entry & 0x0FFFFFFF) != (entry >> 28) & 0x3F:
            cluster.check_errors = min(0xFFFF, cluster.check_errors + 1)
            return None
        rule = entry & 0xFFFF
        counter = (entry >> 16) & 0x1FF
        code = (entry >> 25) & 0x7
        if code == ACTION_REPORT:
            self.reports.append((self._flow, rule, self._offset))
            return "report"
        if code == ACTION_PREFIX:
            self._prefix(counter)
            return (counter >> 7, False)
        if code == ACTION_SUFFIX:
            return (counter >> 7, self._suffix(counter, rule))
        return None

    def _prefix(self, counter):
        entry = self.banks[counter >> 7].entries[counter & 0x7F]
        self._visit(entry)
        packet = self._packet % ENTRY_PACKET_MODULO
        states = set()
        for valid, stored, oldest, _ in entry.states:
            if valid and stored == packet:
                states.add((True, packet, oldest, self._position))
            else:
                states.add((True, packet, self._position, self._position))
        entry.states = states

    def _pairs(self, state, low, high):
        valid, packet, oldest, newest = state
        if not valid or not self._current(packet):
            return False
        return any(low <= (self._position - start) % OFFSET_MODULO <= high for start in (oldest, newest))

    def _suffix(self, counter, rule):
        bank = self.banks[counter >> 7]
        entry = bank.entries[counter & 0x7F]
        bounds = bank.bounds[counter & 0x7F]
        if bounds is None:
            raise ModelError(f"counter {counter}: bounds entry was never written")
        self._visit(entry)
        outcomes = {self._pairs(state, *bounds) for state in entry.states}
        if len(outcomes) > 1:
            raise ModelError(f"counter {counter}: the outcome depends on when the scrubber visits the entry")
        if outcomes.pop():
            self.reports.append((self._flow, rule, self._offset))
            return True
        return False

    # Queue-pressure estimate

    def _account(self, bank_requests, report_count):
        # Serve one hit a cycle per cluster and per bank, and one report per ready cycle
        for c in range(CLUSTERS):
            self.cluster_backlog[c] = max(0.0, self.cluster_backlog[c] - 1)
        for b in range(BANKS):
            self.bank_backlog[b] = max(0.0, self.bank_backlog[b] + bank_requests[b] - 1)
        self.report_backlog = max(0.0, self.report_backlog + report_count - 1 / self.ready_duty)
        self.peak_cluster_backlog = max(self.peak_cluster_backlog, *self.cluster_backlog)
        self.peak_bank_backlog = max(self.peak_bank_backlog, *self.bank_backlog)
        self.peak_report_backlog = max(self.peak_report_backlog, self.report_backlog)

    def queue_pressure(self):
        return (self.peak_cluster_backlog > CLUSTER_BACKLOG_LIMIT
                or self.peak_bank_backlog > BANK_BACKLOG_LIMIT
                or self.peak_report_backlog > REPORT_BACKLOG_LIMIT)
