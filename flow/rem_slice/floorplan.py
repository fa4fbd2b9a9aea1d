"""Floorplan of the slice top"""

import argparse
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from plan_files import write_if_changed  # noqa: E402

# Spine, channels and margins in um
# The partitions sit flush with the core edge, since every pin faces the spine. The strip
# between core and die edge holds no rows, only the die pins' access and the strap ends.
SPINE_WIDTH = 55.0
CHANNEL_WIDTH = 12.0
CORE_MARGIN = 4.32
BANK_GAP = 11.88
BANK_PITCH = 40.0
CENTRE_HEIGHT = 60.0

# Grids in um: placement site, row, and the M4 track pitch that horizontal macro pins follow
SITE = 0.054
ROW = 0.27
TRACK = 0.048

PARTITION = "rem_cluster"
POSITION_STORE = "fakeregfile_128x64"
BOUNDS_TABLE = "fakeram7_128x64"

# Partition sites: column west or east, row north or south
PARTITION_SITES = {0: ("west", "north"), 1: ("west", "south"), 2: ("east", "north"), 3: ("east", "south")}

# Banks from north to south, either side of the spine centre
BANK_ROWS = {0: 2, 1: 1, 2: -1, 3: -2}


def microns(value, dbu):
    return value / dbu


def down(value, pitch):
    return round(math.floor(value / pitch + 1e-6) * pitch, 3)


def up(value, pitch):
    return round(math.ceil(value / pitch - 1e-6) * pitch, 3)


def pin_edge(master, dbu):
    """The edge of a master that holds all its signal pins."""
    width, height = master.getWidth(), master.getHeight()
    boxes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            boxes += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in mpin.getGeometry()]
    if not boxes:
        sys.exit(f"error: {master.getName()} has no signal pins")
    reach = {
        "west": max(box[0] for box in boxes),
        "east": width - min(box[2] for box in boxes),
        "south": max(box[1] for box in boxes),
        "north": height - min(box[3] for box in boxes),
    }
    edge = min(reach, key=reach.get)
    if reach[edge] > 2 * dbu:
        sys.exit(f"error: the signal pins of {master.getName()} are not on one edge ({reach})")
    return edge


def find_instances(block, master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name), key=lambda inst: inst.getName())


def index_of(name, word):
    """The number that follows a word in a hierarchical instance name."""
    match = re.search(rf"{word}\D{{0,3}}(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="synthesized database")
    parser.add_argument("out", help="folder for the floorplan's files")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    print(f"floorplan: reading {args.odb}")

    # Find the partitions and their pin edge
    partitions = find_instances(block, PARTITION)
    if len(partitions) != 4:
        sys.exit(f"error: expected 4 instances of {PARTITION}, found {len(partitions)}")
    master = partitions[0].getMaster()
    part_width, part_height = microns(master.getWidth(), dbu), microns(master.getHeight(), dbu)
    part_edge = pin_edge(master, dbu)
    if part_edge not in ("east", "west"):
        sys.exit(f"error: {PARTITION} has its pins on the {part_edge} edge, not on a long edge")
    print(f"  {PARTITION}: {part_width:.2f} x {part_height:.2f} um, pins on its {part_edge} edge")

    # Pair each bank's position store and bounds table
    banks = {}
    for master_name, role in ((POSITION_STORE, "position"), (BOUNDS_TABLE, "bounds")):
        for inst in find_instances(block, master_name):
            bank = index_of(inst.getName(), "bank")
            if bank not in BANK_ROWS or role in banks.get(bank, {}):
                sys.exit(f"error: cannot tell the bank of {inst.getName()}")
            banks.setdefault(bank, {})[role] = inst
    if sorted(banks) != sorted(BANK_ROWS) or any(len(roles) != 2 for roles in banks.values()):
        sys.exit(f"error: expected a position store and a bounds table in each of banks 0 to 3, found {banks}")
    for role, master_name in (("position", POSITION_STORE), ("bounds", BOUNDS_TABLE)):
        edge = pin_edge(banks[0][role].getMaster(), dbu)
        if edge != "west":
            sys.exit(f"error: {master_name} has its pins on the {edge} edge; the bank layout expects the west edge")

    # Derive the die from the partitions, spine and channel
    west_x = CORE_MARGIN
    east_x = up(west_x + part_width + SPINE_WIDTH, SITE)
    south_y = CORE_MARGIN
    north_y = down(south_y + part_height + CHANNEL_WIDTH, TRACK)
    core = (CORE_MARGIN, CORE_MARGIN,
            round(CORE_MARGIN + up(east_x + part_width - CORE_MARGIN, SITE), 3),
            round(CORE_MARGIN + up(north_y + part_height - CORE_MARGIN, ROW), 3))
    die = (0.0, 0.0, round(core[2] + CORE_MARGIN, 3), round(core[3] + CORE_MARGIN, 3))
    spine = (west_x + part_width, east_x)
    channel = (south_y + part_height, north_y)
    centre_y = (channel[0] + channel[1]) / 2
    print(f"  die {die[2]:.3f} x {die[3]:.3f} um, spine x {spine[0]:.3f} to {spine[1]:.3f} ({spine[1] - spine[0]:.3f} um), "
          f"channels y {channel[0]:.3f} to {channel[1]:.3f} ({channel[1] - channel[0]:.3f} um)")

    # Place the partitions with their pin edge facing the spine
    placements = []
    for inst in partitions:
        number = index_of(inst.getName(), "cluster")
        if number not in PARTITION_SITES:
            sys.exit(f"error: cannot tell the site of {inst.getName()}")
        column, row = PARTITION_SITES[number]
        facing = "east" if column == "west" else "west"
        orientation = "R0" if part_edge == facing else "MY"
        x = west_x if column == "west" else east_x
        y = north_y if row == "north" else south_y
        placements.append((inst.getName(), x, y, orientation, f"{PARTITION} {column} {row}, pins {facing}"))

    # Place each bank's macros across its logic column, pins facing each other
    position_master = banks[0]["position"].getMaster()
    bounds_master = banks[0]["bounds"].getMaster()
    position_width = microns(position_master.getWidth(), dbu)
    bounds_width = microns(bounds_master.getWidth(), dbu)
    bank_width = position_width + BANK_GAP + bounds_width
    bank_west = down((spine[0] + spine[1] - bank_width) / 2, SITE)
    for bank, roles in sorted(banks.items()):
        row = BANK_ROWS[bank]
        middle = centre_y + (CENTRE_HEIGHT / 2 + BANK_PITCH * (abs(row) - 0.5)) * (1 if row > 0 else -1)
        bounds_west = up(bank_west + position_width + BANK_GAP, SITE)
        for role, x, orientation in (("position", bank_west, "MY"), ("bounds", bounds_west, "R0")):
            inst = roles[role]
            height = microns(inst.getMaster().getHeight(), dbu)
            placements.append((inst.getName(), round(x, 3), down(middle - height / 2, TRACK), orientation, f"bank {bank} {role}"))

    # Write the die and core for the floorplan stage
    os.makedirs(args.out, exist_ok=True)
    outline = f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
    outline += f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
    write_if_changed(f"{args.out}/outline.mk", outline)

    # Write the macro placement
    macros = ""
    for name, x, y, orientation, what in placements:
        macros += f"# {what}\n"
        macros += f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n"
        print(f"  {name:40s} {orientation:3s} at ({x:8.3f}, {y:8.3f})  {what}")
    write_if_changed(f"{args.out}/macros.tcl", macros)

    # Write the pin sides
    ports = {"west": [], "east": [], "north": [], "south": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("s_axis_"):
            ports["west"].append(name)
        elif name.startswith("report_"):
            ports["east"].append(name)
        elif name.startswith("apb_") or name in ("pclk", "presetn"):
            ports["north"].append(name)
        elif name in ("clk", "rst_n", "scan_en") or name.startswith("scan_"):
            ports["south"].append(name)
        else:
            sys.exit(f"error: no side is planned for port {name}")
    regions = {
        "west": f"left:{channel[0]:.3f}-{channel[1]:.3f}",
        "east": f"right:{channel[0]:.3f}-{channel[1]:.3f}",
        "north": f"top:{spine[0]:.3f}-{spine[1]:.3f}",
        "south": f"bottom:{spine[0]:.3f}-{spine[1]:.3f}",
    }
    pins = ""
    for side, names in ports.items():
        pins += f"# {side} edge, {len(names)} pins\n"
        pins += f"set_io_pin_constraint -region {regions[side]} -pin_names {{{' '.join(sorted(names))}}}\n"
        print(f"  {len(names):3d} pins on the {side} edge, {regions[side]}")
    write_if_changed(f"{args.out}/pins.tcl", pins)

    summary = {
        "die_um": die,
        "core_um": core,
        "spine_x_um": spine,
        "channel_y_um": channel,
        "partition_um": (part_width, part_height),
        "placements": [dict(zip(("instance", "x_um", "y_um", "orientation", "role"), row)) for row in placements],
        "pins": ports,
    }
    write_if_changed(f"{args.out}/floorplan.json", json.dumps(summary, indent=1))


if __name__ == "__main__":
    main()
