# Moray-REM rule loader

import re
from dataclasses import dataclass, field

import rem_model as rm

ANY = frozenset(range(256))
SPECIAL = set("[].?*+{}()|^$\\")
ESCAPES = {"n": 0x0A, "r": 0x0D, "t": 0x09, "0": 0x00}
BOUNDED = re.compile(r"\.\{(\d+),(\d+)\}")
MAX_SKIP_RUN = 3


class RuleError(ValueError):
    pass


@dataclass(frozen=True)
class Atom:
    values: frozenset
    is_class: bool
    quant: int = rm.QUANT_ONE

    @property
    def skippable(self):
        return self.quant in (rm.QUANT_OPTIONAL, rm.QUANT_STAR)


@dataclass
class Placement:
    pattern: str
    rule: int
    cluster: int
    first_cell: int
    atoms: list
    end_cells: list
    action: int
    counter: int = 0

    @property
    def last_cell(self):
        return self.first_cell + len(self.atoms) - 1


@dataclass
class ClusterPlan:
    index: int
    cells: int
    words: dict = field(default_factory=dict)
    classes: list = field(default_factory=list)
    actions: dict = field(default_factory=dict)
    next_free: int = 0

    def used(self, cell):
        return cell in self.words

    def class_index(self, values):
        if values in self.classes:
            return self.classes.index(values)
        if len(self.classes) == rm.CLASSES:
            raise RuleError(f"cluster {self.index}: more than {rm.CLASSES} classes")
        self.classes.append(values)
        return len(self.classes) - 1

    def class_vector(self, value):
        vector = 0
        for k, values in enumerate(self.classes):
            if value in values:
                vector |= 1 << k
        return vector


# Pattern parsing

def _escape(text, i):
    char = text[i]
    if char == "x":
        digits = text[i + 1:i + 3]
        if len(digits) != 2:
            raise RuleError(f"short \\x escape in {text!r}")
        return int(digits, 16), i + 3
    if char in ESCAPES:
        return ESCAPES[char], i + 1
    return ord(char), i + 1


def _class(text, i):
    negate = text[i] == "^"
    if negate:
        i += 1
    values = set()
    first = True
    while i < len(text) and (text[i] != "]" or first):
        first = False
        if text[i] == "\\":
            low, i = _escape(text, i + 1)
        else:
            low, i = ord(text[i]), i + 1
        high = low
        if i + 1 < len(text) and text[i] == "-" and text[i + 1] != "]":
            if text[i + 1] == "\\":
                high, i = _escape(text, i + 2)
            else:
                high, i = ord(text[i + 1]), i + 2
        if high < low:
            raise RuleError(f"reversed range in {text!r}")
        values.update(range(low, high + 1))
    if i >= len(text):
        raise RuleError(f"unterminated class in {text!r}")
    if negate:
        values = set(range(256)) - values
    if not values:
        raise RuleError(f"empty class in {text!r}")
    return frozenset(values), i + 1


def parse(text):
    """Split a pattern of the subset into atoms, one per cell."""
    atoms = []
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            value, i = _escape(text, i + 1)
            atom = Atom(frozenset([value]), False)
        elif char == "[":
            values, i = _class(text, i + 1)
            atom = Atom(values, True)
        elif char == ".":
            atom = Atom(ANY, True)
            i += 1
        elif char in SPECIAL:
            raise RuleError(f"unsupported {char!r} at {i} in {text!r}")
        else:
            value = ord(char)
            if value > 0xFF:
                raise RuleError(f"character outside one byte in {text!r}")
            atom = Atom(frozenset([value]), False)
            i += 1
        if i < len(text) and text[i] in "?*+":
            quant = {"?": rm.QUANT_OPTIONAL, "*": rm.QUANT_STAR, "+": rm.QUANT_PLUS}[text[i]]
            atom = Atom(atom.values, atom.is_class, quant)
            i += 1
            if i < len(text) and text[i] in "?*+":
                raise RuleError(f"stacked quantifiers in {text!r}")
        atoms.append(atom)
    _check_atoms(text, atoms)
    return atoms


def _check_atoms(text, atoms):
    if not atoms:
        raise RuleError("empty rule")
    if all(atom.skippable for atom in atoms):
        raise RuleError(f"{text!r} can match the empty string")
    run = 0
    for atom in atoms:
        run = run + 1 if atom.skippable else 0
        if run > MAX_SKIP_RUN:
            raise RuleError(f"{text!r} has more than {MAX_SKIP_RUN} skippable cells in a row")


def split_bounded(text):
    """Return (prefix, minimum, maximum, suffix) for PREFIX.{m,n}SUFFIX, else None."""
    found = list(BOUNDED.finditer(text))
    if not found:
        if "{" in text.replace("\\{", ""):
            raise RuleError(f"unsupported repetition in {text!r}")
        return None
    if len(found) > 1:
        raise RuleError(f"more than one bounded repetition in {text!r}")
    match = found[0]
    return text[:match.start()], int(match.group(1)), int(match.group(2)), text[match.end():]


def end_offset(atoms):
    """Index of the first cell that can end the rule."""
    last = len(atoms) - 1
    while atoms[last].skippable:
        last -= 1
    return last


# Placement

class RuleSet:
    def __init__(self, cells_per_cluster=256):
        self.cells = cells_per_cluster
        self.clusters = [ClusterPlan(c, cells_per_cluster) for c in range(rm.CLUSTERS)]
        self.bounds = {}
        self.placements = []
        self.next_counter = 0

    def add(self, pattern, rule, cluster=None, cell=None, counter=None, action=rm.ACTION_REPORT):
        """Place a rule; PREFIX.{m,n}SUFFIX becomes a prefix rule and a suffix rule on one counter."""
        if cluster is None:
            cluster = min(range(rm.CLUSTERS), key=lambda c: (self.clusters[c].next_free, c))
        plan = self.clusters[cluster]
        bounded = split_bounded(pattern)
        if bounded is None:
            atoms = parse(pattern)
            start = self._find(plan, cell, len(atoms))
            placement = self._place(plan, pattern, rule, start, atoms, action, 0)
            return [placement]

        prefix_text, low, high, suffix_text = bounded
        prefix = parse(prefix_text)
        suffix = parse(suffix_text)
        if any(atom.quant != rm.QUANT_ONE for atom in suffix):
            raise RuleError(f"{pattern!r}: the suffix must have a fixed length")
        if low > high:
            raise RuleError(f"{pattern!r}: minimum above maximum")
        minimum = low + len(suffix)
        maximum = high + len(suffix)
        if maximum >= rm.BOUND_LIMIT:
            raise RuleError(f"{pattern!r}: bound {maximum} not below {rm.BOUND_LIMIT}")
        if counter is None:
            counter = self._next_counter()
        if counter in self.bounds:
            raise RuleError(f"counter {counter} already in use")

        # Place the prefix and the suffix back to back. The groups between a held prefix end and
        # the suffix end then hold only this rule's own suffix cells, so no other suffix can
        # release the held hits early.
        start = self._find(plan, cell, len(prefix) + len(suffix))
        suffix_group = (start + len(prefix) + len(suffix) - 1) // 8
        self.bounds[counter] = (minimum, maximum)
        first = self._place(plan, prefix_text, rule, start, prefix, rm.ACTION_PREFIX, counter, pattern,
                            hold_before=suffix_group)
        second = self._place(plan, suffix_text, rule, start + len(prefix), suffix, rm.ACTION_SUFFIX, counter,
                             pattern)
        return [first, second]

    def _next_counter(self):
        while True:
            index = self.next_counter
            self.next_counter += 1
            bank = index % rm.BANKS
            entry = index // rm.BANKS
            if entry >= rm.BANK_ENTRIES:
                raise RuleError("no counter left")
            counter = (bank << 7) | entry
            if counter not in self.bounds:
                return counter

    def _find(self, plan, cell, length):
        candidates = [cell] if cell is not None else range(plan.next_free, self.cells)
        for start in candidates:
            if start + length > self.cells:
                break
            if not any(plan.used(i) for i in range(start, start + length)):
                return start
        where = f"at cell {cell}" if cell is not None else "anywhere"
        raise RuleError(f"cluster {plan.index}: no room for a {length}-cell rule {where}")

    def _place(self, plan, text, rule, start, atoms, action, counter, pattern=None, hold_before=0):
        """Write a rule's cells; end cells in a group before hold_before get the hold flag."""
        first_end = end_offset(atoms)
        end_cells = [start + k for k in range(first_end, len(atoms))]
        for end in end_cells:
            entry = end % rm.ACTION_ENTRIES
            if entry in plan.actions:
                raise RuleError(f"cluster {plan.index}: action entry {entry} of cell {end} already in use")
        for k, atom in enumerate(atoms):
            if atom.is_class:
                char = plan.class_index(atom.values)
            else:
                (char,) = atom.values
            cell = start + k
            end = k >= first_end
            plan.words[cell] = rm.cell_word(char, atom.is_class, atom.quant, start=(k == 0), end=end,
                                            suffix=end and action == rm.ACTION_SUFFIX,
                                            hold=end and cell // 8 < hold_before)
        for end in end_cells:
            plan.actions[end % rm.ACTION_ENTRIES] = (rule, counter, action)
        plan.next_free = max(plan.next_free, start + len(atoms))
        placement = Placement(pattern or text, rule, plan.index, start, atoms, end_cells, action, counter)
        self.placements.append(placement)
        return placement

    # Configuration words

    def uses_classes(self, cluster):
        return bool(self.clusters[cluster].classes)

    def writes(self, alphabet=range(256)):
        """APB writes (address, data) that load every rule, class entries only for the given byte values."""
        result = []
        for plan in self.clusters:
            for cell in sorted(plan.words):
                result.append((rm.cell_address(plan.index, cell), plan.words[cell]))
        for plan in self.clusters:
            if plan.classes:
                for value in sorted(set(alphabet)):
                    result.append((rm.class_address(plan.index, value), plan.class_vector(value)))
        for plan in self.clusters:
            for entry in sorted(plan.actions):
                rule, counter, action = plan.actions[entry]
                result.append((rm.action_address(plan.index, entry), rm.action_word(rule, counter, action)))
        for counter in sorted(self.bounds):
            minimum, maximum = self.bounds[counter]
            result.append((rm.bounds_address(counter >> 7, counter & 0x7F), minimum | (maximum << 16)))
        return result
