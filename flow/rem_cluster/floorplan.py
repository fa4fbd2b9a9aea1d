"""rem_cluster floorplan: outline, macro places and pin places."""

import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from plan_files import write_if_changed  # noqa: E402

# Outline
ASPECT = 2.5
UTILIZATION = 0.54
MARGIN = 1.08

# A die of k * 0.432 by k * 1.08 um is exactly 2.5:1, a whole number of
# placement sites wide and of row pairs tall, and on the M5 and M4 tracks.
WIDTH_STEP = 0.432
HEIGHT_STEP = 1.08

# Macros
# Macro corners sit on 2.16 um in y, where rows (0.27) and M4 tracks (0.048)
# meet, so that every macro pin lies on an M4 track.
MACRO_Y_STEP = 2.16
SITE_WIDTH = 0.054
MACRO_EDGE_GAP = 1.08
MACRO_CLEARANCE = 10.0
CLASS_TABLE = "fakeram7_256x32"
ACTION_TABLE = "fakeram7_256x34"

# Pins
PIN_LAYER = "M4"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.240
CONTROL_PINS = ["scan_in", "rst_n", "clk", "clk_active", "scan_en", "scan_out"]
CONTROL_PITCH = 0.48


def microns(dbu):
    return dbu / 1000.0


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def port_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def find_macro(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one {master_name}, found {len(found)}")
    return found[0]


def area_of(block):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth()) * microns(master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def choose_outline(area):
    best = None
    for steps in range(10, 1000):
        width = steps * WIDTH_STEP
        height = steps * HEIGHT_STEP
        core = (width - 2 * MARGIN) * (height - 2 * MARGIN)
        if core <= 0:
            continue
        utilization = area / core
        if best is None or abs(utilization - UTILIZATION) < abs(best[2] - UTILIZATION):
            best = (width, height, utilization)
    return best


def spread(ports, low, high):
    """Evenly spaced M4 track positions for ports, centred on low..high."""
    pitch = snap_down((high - low) / max(len(ports), 1), PIN_PITCH)
    if pitch < PIN_PITCH * 2:
        sys.exit(f"floorplan: {len(ports)} pins do not fit between {low:.3f} and {high:.3f} um")
    start = (low + high - pitch * (len(ports) - 1)) / 2
    return pitch, [track(start + index * pitch) for index in range(len(ports))]


def track(y):
    return round(PIN_OFFSET + round((y - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH, 3)


def main():
    odb_path, out_dir = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    # Size the outline from the synthesized netlist
    cells, macros = area_of(block)
    width, height, utilization = choose_outline(cells + macros)
    core = (MARGIN, MARGIN, width - MARGIN, height - MARGIN)
    print(f"floorplan: cells {cells:.1f} um2, macros {macros:.1f} um2")
    print(f"floorplan: die {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%")

    # Place both tables against the pin edge, facing the array
    class_table = find_macro(block, CLASS_TABLE)
    action_table = find_macro(block, ACTION_TABLE)
    placed = {}
    for inst, end in ((class_table, "north"), (action_table, "south")):
        master = inst.getMaster()
        macro_width = microns(master.getWidth())
        macro_height = microns(master.getHeight())
        x = snap_down(core[2] - MACRO_EDGE_GAP - macro_width, SITE_WIDTH)
        if end == "north":
            y = snap_down(core[3] - macro_height, MACRO_Y_STEP)
        else:
            y = snap_up(core[1], MACRO_Y_STEP)
        placed[inst.getName()] = (round(x, 3), round(y, 3), macro_width, macro_height)
        print(f"floorplan: {master.getName()} {inst.getName()} at {x:.3f} {y:.3f} R0")

    class_bottom = placed[class_table.getName()][1]
    action_top = placed[action_table.getName()][1] + placed[action_table.getName()][3]
    if class_bottom - action_top < 2 * MACRO_CLEARANCE:
        sys.exit(f"floorplan: the tables stand {class_bottom - action_top:.3f} um apart, too close")

    # Group the ports by interface
    slot_ports = []
    hit_ports = []
    control_ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base, _ = port_key(name)
        if base.startswith("slot_"):
            slot_ports.append(name)
        elif base.startswith(("hit_", "cfg_")):
            hit_ports.append(name)
        elif base in CONTROL_PINS:
            control_ports.append(name)
        else:
            sys.exit(f"floorplan: port {name} belongs to no interface")
    slot_ports.sort(key=port_key)
    hit_ports.sort(key=port_key)
    control_ports.sort(key=lambda name: (CONTROL_PINS.index(port_key(name)[0]), port_key(name)[1]))

    # Pins beside the tables, clock at the middle of the edge
    class_x, class_y, _, class_height = placed[class_table.getName()]
    action_x, action_y, _, action_height = placed[action_table.getName()]
    slot_pitch, slot_places = spread(slot_ports, class_y, class_y + class_height)
    hit_pitch, hit_places = spread(hit_ports, action_y, action_y + action_height)
    middle = height / 2
    clock_index = control_ports.index("clk")
    control_places = [track(middle + (index - clock_index) * CONTROL_PITCH) for index in range(len(control_ports))]
    if min(control_places) <= hit_places[-1] or max(control_places) >= slot_places[0]:
        sys.exit("floorplan: the clock and scan pins overlap the pins beside the tables")
    print(f"floorplan: {len(slot_ports)} slot pins at {slot_pitch:.3f} um, "
          f"{len(hit_ports)} hit and read pins at {hit_pitch:.3f} um, "
          f"{len(control_ports)} control pins at {CONTROL_PITCH:.3f} um")

    # Write the plan
    os.makedirs(out_dir, exist_ok=True)
    outline = (
        "# rem_cluster outline from floorplan.py\n"
        f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )
    macro_lines = ["# rem_cluster macros from floorplan.py"]
    for name, (x, y, _, _) in placed.items():
        macro_lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation R0 -exact")
    pin_lines = ["# rem_cluster pins from floorplan.py, all on the east edge"]
    edge = width - PIN_LENGTH / 2
    for ports, places in ((slot_ports, slot_places), (control_ports, control_places), (hit_ports, hit_places)):
        for name, y in zip(ports, places):
            pin_lines.append(
                f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{edge:.3f} {y:.3f}}} "
                f"-pin_size {{{PIN_LENGTH:.3f} {PIN_WIDTH:.3f}}} -force_to_die_boundary")
    summary = {
        "die_um": [width, height],
        "core_um": list(core),
        "cell_area_um2": round(cells, 3),
        "macro_area_um2": round(macros, 3),
        "utilization": round(utilization, 4),
        "macros": {name: {"x": x, "y": y, "orientation": "R0"} for name, (x, y, _, _) in placed.items()},
        "pin_edge": "east",
        "pins": len(slot_ports) + len(control_ports) + len(hit_ports),
    }
    write_if_changed(os.path.join(out_dir, "outline.mk"), outline)
    write_if_changed(os.path.join(out_dir, "macros.tcl"), "\n".join(macro_lines) + "\n")
    write_if_changed(os.path.join(out_dir, "pins.tcl"), "\n".join(pin_lines) + "\n")
    write_if_changed(os.path.join(out_dir, "plan.json"), json.dumps(summary, indent=2) + "\n")
    check_lines = ["# rem_cluster plan for the placement checks"]
    for name, (x, y, _, _) in placed.items():
        check_lines.append(f"dict set planned_macros {{{name}}} {{{x:.3f} {y:.3f} R0}}")
    write_if_changed(os.path.join(out_dir, "plan.tcl"), "\n".join(check_lines) + "\n")


if __name__ == "__main__":
    main()
