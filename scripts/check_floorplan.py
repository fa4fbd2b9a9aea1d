# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_trace import (ASYNC_FLOP, PLAIN_FLOP, SCAN_FLOP, clock_root, pin_source,  # noqa: E402
                        trace_chain, trace_forward)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGETS = os.path.join(ROOT, "scripts", "floorplan_targets.toml")

# A pin counts as on an edge within this distance of it, in um
EDGE_TOLERANCE_UM = 0.5


class Check:
    def __init__(self):
        self.failures = []

    def say(self, text):
        print(f"floorplan: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"floorplan: FAIL {text}", flush=True)

    def expect(self, condition, good, bad):
        if condition:
            self.say(f"ok   {good}")
        else:
            self.fail(bad)


def microns(value, dbu):
    return value / dbu


def read_config(path):
    """Plain 'export NAME = value' lines of a flow config.mk."""
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def side_of(box, outline, dbu):
    """The outline edge a box touches, or None."""
    tolerance = EDGE_TOLERANCE_UM * dbu
    reach = {
        "west": box.xMin() - outline.xMin(),
        "east": outline.xMax() - box.xMax(),
        "south": box.yMin() - outline.yMin(),
        "north": outline.yMax() - box.yMax(),
    }
    side = min(reach, key=reach.get)
    return side if reach[side] <= tolerance else None


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def bterm_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes or bterm.getBPins()[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        return None
    return boxes[0]


def signal_iterm_boxes(inst):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if box.dx() > 0 or box.dy() > 0:
            boxes.append(box)
    return boxes


def pin_side_of_inst(inst, dbu):
    """The edge of an instance that holds all its signal pins, or None."""
    sides = {side_of(box, inst.getBBox(), dbu) for box in signal_iterm_boxes(inst)}
    return sides.pop() if len(sides) == 1 else None


def fmt_box(box, dbu):
    return (f"({microns(box.xMin(), dbu):.3f}, {microns(box.yMin(), dbu):.3f})-"
            f"({microns(box.xMax(), dbu):.3f}, {microns(box.yMax(), dbu):.3f})")


def outline_checks(check, block, synth_path, targets, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = microns(die.dx(), dbu), microns(die.dy(), dbu)
    check.say(f"die {width:.3f} x {height:.3f} um, core {fmt_box(core, dbu)}")

    # Sum cells and macros of the synthesized netlist
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, synth_path)
    synth_block = synth_db.getChip().getBlock()
    synth_dbu = synth_db.getTech().getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), synth_dbu) * microns(master.getHeight(), synth_dbu)
        if master.isBlock():
            macros += area
        else:
            cells += area
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    utilization = 100.0 * (cells + macros) / core_area
    check.say(f"read {synth_path}: cells {cells:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2")
    if "utilization_pct" in targets:
        target = targets["utilization_pct"]
        tolerance = targets["utilization_tolerance_pct"]
        check.expect(abs(utilization - target) <= tolerance,
                     f"utilization {utilization:.2f}% (target {target} +/- {tolerance})",
                     f"utilization {utilization:.2f}%, target {target} +/- {tolerance}")
    else:
        check.say(f"utilization {utilization:.2f}% (no target at this level)")

    # Aspect ratio and long edge
    if "aspect_ratio" in targets:
        ratio = max(width, height) / min(width, height)
        target = targets["aspect_ratio"]
        tolerance = targets["aspect_tolerance_pct"]
        check.expect(abs(ratio / target - 1) * 100 <= tolerance,
                     f"aspect ratio {ratio:.3f}:1 (target {target}:1)",
                     f"aspect ratio {ratio:.3f}:1, target {target}:1 +/- {tolerance}%")
        long_edge = "vertical" if height > width else "horizontal"
        check.expect(long_edge == targets["long_edge"], f"long edge {long_edge}",
                     f"long edge is {long_edge}, target {targets['long_edge']}")


def partition_pin_checks(check, block, targets, dbu):
    die = block.getDieArea()
    sides = {}
    unplaced = []
    for bterm in signal_bterms(block):
        box = bterm_box(bterm)
        if box is None:
            unplaced.append(bterm.getName())
            continue
        sides.setdefault(side_of(box, die, dbu), []).append(bterm)
    if unplaced:
        check.fail(f"{len(unplaced)} pins unplaced, first {unplaced[0]}")
    summary = ", ".join(f"{len(bterms)} {side}" for side, bterms in sides.items())
    check.say(f"signal pins by edge: {summary}")
    check.expect(len(sides) == 1 and next(iter(sides)) in ("east", "west"),
                 f"every signal pin on the {next(iter(sides))} edge",
                 f"signal pins are not all on one long edge ({summary})")
    pin_edge = max(sides, key=lambda side: len(sides[side])) if sides else None

    # Clock pin near the middle of the edge
    clock = block.findBTerm(targets["clock_pin"])
    box = bterm_box(clock) if clock else None
    if box is None:
        check.fail(f"clock pin {targets['clock_pin']} missing or unplaced")
    else:
        offset = abs((box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2) / die.dy() * 100
        limit = targets["clock_from_middle_pct"]
        check.expect(offset <= limit, f"clock pin {offset:.1f}% of the edge from its middle",
                     f"clock pin {offset:.1f}% of the edge from its middle, limit {limit}%")
    return pin_edge


def partition_macro_checks(check, block, targets, pin_edge, dbu):
    die = block.getDieArea()
    for entry in targets["macro"]:
        found = [inst for inst in block.getInsts() if inst.getMaster().getName() == entry["master"]]
        if len(found) != entry["count"]:
            check.fail(f"{entry['role']}: {len(found)} instances of {entry['master']}, expected {entry['count']}")
            continue
        for inst in found:
            box = inst.getBBox()
            name = f"{entry['role']} {inst.getName()}"
            check.say(f"{name} ({entry['master']}) {inst.getOrient()} at {fmt_box(box, dbu)}, "
                      f"{inst.getPlacementStatus()}, its pins face {pin_side_of_inst(inst, dbu)}")
            check.expect(inst.getOrient() == entry["orientation"], f"{name} orientation {inst.getOrient()}",
                         f"{name} is {inst.getOrient()}, target {entry['orientation']}")

            # Against the pin edge
            reach = microns({"east": die.xMax() - box.xMax(), "west": box.xMin() - die.xMin()}.get(pin_edge, die.dx()), dbu)
            limit = entry["beside_um"]
            check.expect(reach <= limit, f"{name} {reach:.2f} um from the {pin_edge} pin edge",
                         f"{name} stands {reach:.2f} um from the {pin_edge} pin edge, limit {limit}")

            # Beside its pin group
            group = [bterm for bterm in signal_bterms(block) if bterm.getName().startswith(entry["beside_pins"])]
            if not group:
                check.fail(f"no {entry['beside_pins']}* pins")
                continue
            tolerance = limit * dbu
            outside = [bterm.getName() for bterm in group
                       if (box_ := bterm_box(bterm)) is None
                       or (box_.yMin() + box_.yMax()) / 2 < box.yMin() - tolerance
                       or (box_.yMin() + box_.yMax()) / 2 > box.yMax() + tolerance]
            check.expect(not outside, f"{name} beside all {len(group)} {entry['beside_pins']}* pins",
                         f"{name}: {len(outside)} of {len(group)} {entry['beside_pins']}* pins lie beyond it, "
                         f"first {outside[0] if outside else ''}")


def top_partition_checks(check, block, targets, dbu):
    die = block.getDieArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == targets["partition"]]
    check.expect(len(partitions) == targets["partition_count"], f"{len(partitions)} partitions",
                 f"{len(partitions)} instances of {targets['partition']}, expected {targets['partition_count']}")
    if not partitions:
        return None
    middle = (die.xMin() + die.xMax()) / 2
    columns = {"west": [], "east": []}
    for inst in partitions:
        box = inst.getBBox()
        column = "west" if (box.xMin() + box.xMax()) / 2 < middle else "east"
        columns[column].append(inst)
        facing = "east" if column == "west" else "west"
        pins = pin_side_of_inst(inst, dbu)
        ratio = box.getDY() / box.getDX()
        name = f"partition {inst.getName()}"
        check.say(f"{name} {inst.getOrient()} at {fmt_box(box, dbu)}, {column} column, pins on its {pins} edge")
        check.expect(abs(ratio / targets["partition_aspect_ratio"] - 1) <= 0.01,
                     f"{name} {ratio:.3f}:1 with its long edge vertical",
                     f"{name} is {ratio:.3f}:1 tall over wide, target {targets['partition_aspect_ratio']}:1 upright")
        check.expect(pins == facing, f"{name} pins face the spine ({facing})",
                     f"{name} has its pins on its {pins} edge, not facing the spine ({facing})")

    # Channels between partitions of one column
    for column, insts in columns.items():
        insts.sort(key=lambda inst: inst.getBBox().yMin())
        for lower, upper in zip(insts, insts[1:]):
            gap = microns(upper.getBBox().yMin() - lower.getBBox().yMax(), dbu)
            check.expect(0 <= gap <= targets["max_channel_um"],
                         f"{column} channel {lower.getName()} to {upper.getName()} {gap:.3f} um",
                         f"{column} channel {lower.getName()} to {upper.getName()} is {gap:.3f} um, limit {targets['max_channel_um']}")
    if not columns["west"] or not columns["east"]:
        check.fail("the partitions do not stand in two columns")
        return None
    spine = (max(inst.getBBox().xMax() for inst in columns["west"]), min(inst.getBBox().xMin() for inst in columns["east"]))
    check.say(f"spine x {microns(spine[0], dbu):.3f} to {microns(spine[1], dbu):.3f} um "
              f"({microns(spine[1] - spine[0], dbu):.3f} um wide)")
    return spine


def top_bank_checks(check, block, targets, spine, dbu):
    bank = targets["bank"]
    stores = [inst for inst in block.getInsts() if inst.getMaster().getName() == bank["position_master"]]
    tables = [inst for inst in block.getInsts() if inst.getMaster().getName() == bank["bounds_master"]]
    check.expect(len(stores) == bank["count"] and len(tables) == bank["count"],
                 f"{len(stores)} position stores and {len(tables)} bounds tables",
                 f"{len(stores)} position stores and {len(tables)} bounds tables, expected {bank['count']} each")
    low, high = bank["logic_column_um"]
    for store in sorted(stores, key=lambda inst: -inst.getBBox().yMin()):
        box = store.getBBox()

        # Pair with the bounds table in the same rows
        partners = [table for table in tables
                    if table.getBBox().yMin() < box.yMax() and table.getBBox().yMax() > box.yMin()]
        if len(partners) != 1:
            check.fail(f"position store {store.getName()} has {len(partners)} bounds tables beside it")
            continue
        table = partners[0]
        other = table.getBBox()
        store_pins = pin_side_of_inst(store, dbu)
        table_pins = pin_side_of_inst(table, dbu)
        check.say(f"bank {store.getName()} {store.getOrient()} at {fmt_box(box, dbu)} pins {store_pins}, "
                  f"{table.getName()} {table.getOrient()} at {fmt_box(other, dbu)} pins {table_pins}")
        check.expect(store.getOrient() == bank["position_orientation"], f"position store {store.getName()} {store.getOrient()}",
                     f"position store {store.getName()} is {store.getOrient()}, target {bank['position_orientation']}")
        check.expect(table.getOrient() == bank["bounds_orientation"], f"bounds table {table.getName()} {table.getOrient()}",
                     f"bounds table {table.getName()} is {table.getOrient()}, target {bank['bounds_orientation']}")
        gap = microns(other.xMin() - box.xMax(), dbu)
        facing = store_pins == "east" and table_pins == "west"
        check.expect(facing and low <= gap <= high,
                     f"pins face each other across a {gap:.3f} um logic column",
                     f"{store.getName()} (pins {store_pins}) and {table.getName()} (pins {table_pins}) "
                     f"do not face each other across {low} to {high} um (gap {gap:.3f})")
        if spine:
            inside = box.xMin() >= spine[0] and other.xMax() <= spine[1]
            check.expect(inside, f"bank {store.getName()} inside the spine",
                         f"bank {store.getName()} reaches outside the spine")


def top_pin_checks(check, block, targets, dbu):
    die = block.getDieArea()
    wrong = []
    counts = {}
    for bterm in signal_bterms(block):
        name = bterm.getName()
        wanted = next((rule["side"] for rule in targets["pins"]
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["names"])), None)
        box = bterm_box(bterm)
        side = side_of(box, die, dbu) if box else "unplaced"
        counts[side] = counts.get(side, 0) + 1
        if wanted is None or side != wanted:
            wrong.append(f"{name} on {side}, target {wanted}")
    check.say("die pins by edge: " + ", ".join(f"{count} {side}" for side, count in counts.items()))
    check.expect(not wrong, "every die pin on its side",
                 f"{len(wrong)} die pins off their side, first {wrong[0] if wrong else ''}")


def halo_checks(check, block, config, targets, dbu):
    names = targets["halo_variables"]
    missing = [name for name in names if name not in config]
    if missing:
        check.fail(f"the flow config sets no {', '.join(missing)}")
        return
    halo_x, halo_y = (round(float(config[name]) * dbu) for name in names)
    check.say(f"halo from the flow config: {halo_x / dbu} um in x, {halo_y / dbu} um in y")
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            keepouts.append((inst.getName(), odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y,
                                                      box.xMax() + halo_x, box.yMax() + halo_y)))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        for name, keepout in keepouts:
            if box.xMin() < keepout.xMax() and box.xMax() > keepout.xMin() \
                    and box.yMin() < keepout.yMax() and box.yMax() > keepout.yMin():
                intruders.append(f"{inst.getName()} in the halo of {name}")
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        for name, keepout in keepouts:
            if box.xMin() < keepout.xMax() and box.xMax() > keepout.xMin() \
                    and box.yMin() < keepout.yMax() and box.yMax() > keepout.yMin():
                rows.append(f"row {row.getName()} in the halo of {name}")
    check.expect(not intruders, f"no cell inside the halo of {len(keepouts)} macros",
                 f"{len(intruders)} cells inside macro halos, first {intruders[0] if intruders else ''}")
    check.expect(not rows, "no row inside a macro halo",
                 f"{len(rows)} rows inside macro halos, first {rows[0] if rows else ''}")


def routing_checks(check, block, config, targets, tech):
    target = targets["max_routing_layer"]
    setting = config.get("MAX_ROUTING_LAYER")
    check.expect(setting == target, f"MAX_ROUTING_LAYER {setting}",
                 f"MAX_ROUTING_LAYER is {setting}, target {target}")
    limit = tech.findLayer(target).getRoutingLevel()
    high = [bterm.getName() for bterm in signal_bterms(block)
            for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > limit]
    check.expect(not high, f"every die pin at or below {target}",
                 f"{len(high)} die pins above {target}, first {high[0] if high else ''}")


def scan_checks(check, block, config, targets):
    scan = targets["scan"]
    chains_wanted = scan["chains"]

    # Chains the flow asks for
    configured = re.findall(r"\{([^}]*)\}", config.get("SCAN_CHAINS", ""))
    configured_inputs = sorted(group.split()[0] for group in configured)
    check.expect(configured_inputs == sorted(chains_wanted),
                 f"SCAN_CHAINS names {len(configured)} chains", f"SCAN_CHAINS names {configured_inputs}, "
                 f"target {sorted(chains_wanted)}")
    check.expect(config.get("SCAN_ENABLE") == scan["enable"], f"SCAN_ENABLE {config.get('SCAN_ENABLE')}",
                 f"SCAN_ENABLE is {config.get('SCAN_ENABLE')}, target {scan['enable']}")

    # Sort the storage cells
    scan_flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master):
            scan_flops.append(inst)
        elif PLAIN_FLOP.match(master):
            plain.append(inst)
    check.say(f"{len(scan_flops)} scan flops, {len(plain)} other flops and latches")

    # Only reset synchronizers stay plain: asynchronous flops cleared from a reset port
    synchronizers = []
    unscanned = []
    for inst in plain:
        source = pin_source(inst, "RESETN")
        if ASYNC_FLOP.match(inst.getMaster().getName()) and isinstance(source, odb.dbBTerm) \
                and source.getName() in scan["reset_ports"]:
            synchronizers.append(inst)
        else:
            unscanned.append(inst)
    check.say(f"{len(synchronizers)} reset synchronizer flops left plain: "
              + ", ".join(inst.getName() for inst in synchronizers[:6]))
    check.expect(not unscanned, "every other flop is scan-replaced",
                 f"{len(unscanned)} flops are not scan-replaced, first {unscanned[0].getName() if unscanned else ''} "
                 f"({unscanned[0].getMaster().getName() if unscanned else ''})")

    # Scan enable reaches every scan flop from its port
    off_enable = []
    for inst in scan_flops:
        source = pin_source(inst, "SE")
        if not (isinstance(source, odb.dbBTerm) and source.getName() == scan["enable"]):
            off_enable.append(inst.getName())
    check.expect(not off_enable, f"every scan enable on {scan['enable']}",
                 f"{len(off_enable)} scan flops not enabled from {scan['enable']}, first {off_enable[0] if off_enable else ''}")

    # Clock domain of every flop
    roots = {inst.getName(): clock_root(inst) for inst in scan_flops + synchronizers}
    domains = {}
    for root in roots.values():
        domains[root] = domains.get(root, 0) + 1
    check.say("flops by clock port: " + ", ".join(f"{root} {count}" for root, count in domains.items()))

    # First stages: fed by a flop of another domain, or a reset synchronizer
    first_stages = {inst.getName() for inst in synchronizers}
    for inst in scan_flops:
        source = pin_source(inst, "D")
        if isinstance(source, odb.dbITerm):
            other = source.getInst()
            if other.getName() in roots and roots[other.getName()] != roots[inst.getName()]:
                first_stages.add(inst.getName())
    check.say(f"{len(first_stages)} synchronizer first stages found by structure")

    # Trace every chain from its scan input
    on_chain = {}
    for scan_in, clock in sorted(chains_wanted.items()):
        chain = trace_chain(block, scan_in, scan_in.replace("scan_in", "scan_out"))
        members = chain["flops"]
        twice = [name for name in members if name in on_chain]
        on_chain.update((name, scan_in) for name in members)
        if chain["error"] or chain["segments"] or twice:
            reason = chain["error"] or (f"shares {twice[0]} with another chain" if twice else "passes through a block")
            check.fail(f"chain {scan_in}: {reason}")
            continue
        chain_roots = {roots[name] for name in members}
        last = members[-1] if members else None
        check.say(f"chain {scan_in} -> {chain['end']}: {len(members)} flops, {chain['inversions']} inversions, "
                  f"clocks {sorted(chain_roots)}")
        check.expect(chain_roots == {clock}, f"chain {scan_in} within {clock}",
                     f"chain {scan_in} crosses clock ports {sorted(chain_roots)}, target {clock} alone")
        check.expect(last not in first_stages, f"chain {scan_in} ends on {last}",
                     f"chain {scan_in} ends on synchronizer first stage {last}")

    missed = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    check.expect(not missed, f"all {len(scan_flops)} scan flops on a chain",
                 f"{len(missed)} scan flops on no chain, first {missed[0] if missed else ''}")


def top_scan_passthrough(check, block, targets):
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == targets["partition"]:
            match = re.search(r"(\d+)\D*$", inst.getName())
            if match:
                partitions[int(match.group(1))] = inst
    per = targets["scan"]["partition_chains"]
    broken = []
    for number, inst in sorted(partitions.items()):
        for chain in range(per):
            index = number * per + chain
            port = block.findBTerm(f"scan_in[{index}]")
            reached = trace_forward(port.getNet()) if port and port.getNet() else []
            if not any(isinstance(item, odb.dbITerm) and item.getInst().getName() == inst.getName()
                       and item.getMTerm().getName() == f"scan_in[{chain}]" for item, _ in reached):
                broken.append(f"scan_in[{index}] to {inst.getName()}/scan_in[{chain}]")
            output = inst.findITerm(f"scan_out[{chain}]")
            reached = trace_forward(output.getNet()) if output and output.getNet() else []
            if not any(isinstance(item, odb.dbBTerm) and item.getName() == f"scan_out[{index}]" for item, _ in reached):
                broken.append(f"{inst.getName()}/scan_out[{chain}] to scan_out[{index}]")
    check.say("not read here: the partitions' own chains, which their own databases hold")
    check.expect(not broken and partitions, f"{len(partitions) * per} partition chains reach their ports",
                 f"{len(broken)} partition chains do not reach their ports, first {broken[0] if broken else 'no partition'}")


def pin_shapes(block):
    """Every block pin with its placement and shapes, power pins included."""
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                shapes.append((layer.getName() if layer else "-", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            shapes.append(("status", bpin.getPlacementStatus()))
        pins[bterm.getName()] = sorted(shapes, key=str)
    return pins


def report_differences(check, kind, differences):
    """Fail once for each difference, the first 20 printed in full."""
    for text in differences[:20]:
        check.fail(f"{kind} differs from the frozen database: {text}")
    if len(differences) > 20:
        check.fail(f"{len(differences) - 20} more {kind} differences from the frozen database")
    if not differences:
        check.say(f"ok   {kind} equal to the frozen database")


def frozen_comparison(check, block, frozen_path, dbu):
    frozen_db = odb.dbDatabase.create()
    odb.read_db(frozen_db, frozen_path)
    frozen = frozen_db.getChip().getBlock()
    check.say(f"read frozen {frozen_path}: {frozen.getName()}, {len(frozen.getInsts())} instances")
    if frozen_db.getTech().getDbUnitsPerMicron() != dbu:
        check.fail(f"the frozen database has {frozen_db.getTech().getDbUnitsPerMicron()} units per um, this one {dbu}")
        return
    if frozen.getName() != block.getName():
        check.fail(f"the frozen database is of {frozen.getName()}, this one of {block.getName()}")
        return

    # Die and core outline
    outline = []
    for name, mine, theirs in (("die", block.getDieArea(), frozen.getDieArea()),
                               ("core", block.getCoreArea(), frozen.getCoreArea())):
        if (mine.xMin(), mine.yMin(), mine.xMax(), mine.yMax()) != \
                (theirs.xMin(), theirs.yMin(), theirs.xMax(), theirs.yMax()):
            outline.append(f"{name} {fmt_box(mine, dbu)}, frozen {fmt_box(theirs, dbu)}")
    report_differences(check, "outline", outline)

    # Macro placement and orientation, partitions included
    def macros_of(source):
        return {inst.getName(): (inst.getMaster().getName(), inst.getOrient(), inst.getLocation(),
                                 inst.getPlacementStatus())
                for inst in source.getInsts() if inst.getMaster().isBlock()}

    mine, theirs = macros_of(block), macros_of(frozen)
    macros = [f"{name} missing" for name in sorted(set(theirs) - set(mine))]
    macros += [f"{name} added" for name in sorted(set(mine) - set(theirs))]
    for name in sorted(set(mine) & set(theirs)):
        (master, orient, (x, y), status), (frozen_master, frozen_orient, (fx, fy), frozen_status) = mine[name], theirs[name]
        if (master, orient, x, y) != (frozen_master, frozen_orient, fx, fy):
            macros.append(f"{name} {master} {orient} at ({x / dbu:.3f}, {y / dbu:.3f}), "
                          f"frozen {frozen_master} {frozen_orient} at ({fx / dbu:.3f}, {fy / dbu:.3f})")
        elif status != frozen_status:
            macros.append(f"{name} is {status}, frozen {frozen_status}")
    check.say(f"{len(mine)} macros here, {len(theirs)} in the frozen database")
    report_differences(check, "macro", macros)

    # Pins, by name, layer and shape
    mine, theirs = pin_shapes(block), pin_shapes(frozen)
    pins = [f"{name} missing" for name in sorted(set(theirs) - set(mine))]
    pins += [f"{name} added" for name in sorted(set(mine) - set(theirs))]
    for name in sorted(set(mine) & set(theirs)):
        if mine[name] != theirs[name]:
            index = next((i for i, (a, b) in enumerate(zip(mine[name], theirs[name])) if a != b),
                         min(len(mine[name]), len(theirs[name])))
            pins.append(f"{name} shape {index} is {mine[name][index:index + 1] or 'absent'}, "
                        f"frozen {theirs[name][index:index + 1] or 'absent'}")
    check.say(f"{len(mine)} pins here, {len(theirs)} in the frozen database")
    report_differences(check, "pin", pins)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("placed", help="placed database, such as 3_place.odb")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside the placed one, "
                        "or in the base variant's folder for a repair variant such as eco)")
    parser.add_argument("--config", help="flow config.mk (default: the level's, from the targets)")
    parser.add_argument("--targets", default=TARGETS)
    parser.add_argument("--set", default=os.environ.get("CHECK_SET") or "frozen",
                        help="database set, frozen or update (default: CHECK_SET, else frozen); "
                        "an update database must keep the frozen one's floorplan")
    parser.add_argument("--frozen", help="frozen database to compare an update database with "
                        "(default: the level's eco/6_final.odb)")
    args = parser.parse_args()
    check = Check()
    if args.set not in ("frozen", "update"):
        raise ValueError(f"the database set is {args.set}, not frozen or update")

    with open(args.targets, "rb") as table:
        all_targets = tomllib.load(table)
    check.say(f"read targets {args.targets}")

    # Load the placed database
    if not os.path.exists(args.placed):
        raise FileNotFoundError(args.placed)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.placed)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    level = block.getName()
    if level not in all_targets:
        raise KeyError(f"no targets for level {level}")
    targets = all_targets[level]
    check.say(f"read {args.placed}: {level}, {len(block.getInsts())} instances")

    # Read the flow settings
    config_path = args.config or os.path.join(ROOT, targets["config"])
    config = read_config(config_path)
    check.say(f"read {config_path}: {len(config)} settings")
    synth_path = args.synth
    if synth_path is None:
        # A repair variant (eco) starts from the routed database and has no
        # synthesized one of its own: that stays in the base variant's folder
        placed_dir = os.path.dirname(os.path.abspath(args.placed))
        synth_path = os.path.join(placed_dir, "1_synth.odb")
        base_synth = os.path.join(os.path.dirname(placed_dir), "base", "1_synth.odb")
        if not os.path.exists(synth_path) and os.path.exists(base_synth):
            synth_path = base_synth
    if not os.path.exists(synth_path):
        raise FileNotFoundError(synth_path)

    outline_checks(check, block, synth_path, targets, dbu)
    if level == "rem_cluster":
        pin_edge = partition_pin_checks(check, block, targets, dbu)
        partition_macro_checks(check, block, targets, pin_edge, dbu)
    else:
        spine = top_partition_checks(check, block, targets, dbu)
        top_bank_checks(check, block, targets, spine, dbu)
        top_pin_checks(check, block, targets, dbu)
    halo_checks(check, block, config, targets, dbu)
    routing_checks(check, block, config, targets, tech)
    scan_checks(check, block, config, targets)
    if level == "rem_slice":
        top_scan_passthrough(check, block, targets)

    # Hold the kit update to the frozen floorplan
    if args.set == "update" or args.frozen:
        frozen_path = args.frozen or os.path.join(ROOT, "build", level, "results", "asap7", level, "eco", "6_final.odb")
        if not os.path.exists(frozen_path):
            raise FileNotFoundError(frozen_path)
        frozen_comparison(check, block, frozen_path, dbu)
    else:
        check.say("not compared: a frozen database (the set is frozen)")

    # Routed wires above the top layer are left to the sign-off routing check
    check.say("not read: routed wires (the sign-off routing check holds them to the top layer)")
    return check.failures


if __name__ == "__main__":
    try:
        failures = main()
    except Exception as error:
        print(f"CHECK FAIL: could not run: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"CHECK FAIL: {failures[0]}{more}", flush=True)
        sys.exit(1)
    print("CHECK PASS", flush=True)
    sys.exit(0)
