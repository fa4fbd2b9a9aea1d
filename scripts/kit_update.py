#!/usr/bin/env python3
"""Kit update: wire capacitance and banned cells"""

import argparse
import glob
import gzip
import os
import re
import sys

SCALE = 1.10
SCALED_METALS = range(1, 8)
VT_FLAVORS = ("LVT", "RVT", "SLVT")


class KitError(Exception):
    pass


def scaled(text):
    return "{:.6E}".format(float(text) * SCALE)


# Layer RC of the placer, repair and timing steps
def update_layer_rc(source, target, counts):
    layer_pattern = re.compile(
        r"^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)\s*$")
    via_pattern = re.compile(r"^set_layer_rc -via V\d+ -resistance \S+\s*$")
    wire_pattern = re.compile(
        r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$")
    lines = []
    wires = set()
    with open(source) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            layer = layer_pattern.match(line)
            wire = wire_pattern.match(line)
            if layer:
                metal = int(layer.group(1))
                if metal in SCALED_METALS:
                    line = "set_layer_rc -layer M{} -resistance {} -capacitance {}".format(
                        metal, layer.group(2), scaled(layer.group(3)))
                    counts.setdefault("M{}".format(metal), [0, 0])[0] += 1
            elif wire:
                line = "set_wire_rc -{} -resistance {} -capacitance {}".format(
                    wire.group(1), wire.group(2), scaled(wire.group(3)))
                wires.add(wire.group(1))
            elif not (via_pattern.match(line) or line.startswith("#") or not line.strip()):
                raise KitError("{}:{}: unrecognized line: {}".format(source, number, line))
            lines.append(line)
    for metal in SCALED_METALS:
        if counts.get("M{}".format(metal), [0, 0])[0] != 1:
            raise KitError("{}: M{} has no single set_layer_rc line".format(source, metal))
    if wires != {"signal", "clock"}:
        raise KitError("{}: signal and clock set_wire_rc lines not both found".format(source))
    with open(target, "w") as file:
        file.write("# Layer RC of the kit update, written by scripts/kit_update.py from\n")
        file.write("# {}: capacitance of M1 to M7 and of the wire averages times {:.2f}\n".format(
            source, SCALE))
        file.write("\n".join(lines) + "\n")
    return sorted(wires)


# Extraction rules of OpenRCX
def update_rcx_rules(source, target, counts):
    table_pattern = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")
    dist_pattern = re.compile(r"^DIST count (\d+) width (\S+)$")
    header = {"DIAGMODEL", "LayerCount", "DensityRate", "DensityModel"}
    lines = []
    metal = None
    kind = None
    rows_left = None
    with open(source) as file:
        text = file.read().split("\n")
    if not text or text[0].strip() != "Extraction Rules for OpenRCX":
        raise KitError("{}: not an OpenRCX rules file".format(source))
    for number, line in enumerate(text, 1):
        stripped = line.strip()
        if rows_left:
            fields = stripped.split()
            if len(fields) != 4:
                raise KitError("{}:{}: expected four figures: {}".format(source, number, line))
            values = [float(field) for field in fields]
            if metal in SCALED_METALS and kind != "RESOVER":
                fields[1] = "{:g}".format(values[1] * SCALE) if values[1] else fields[1]
                fields[2] = "{:g}".format(values[2] * SCALE) if values[2] else fields[2]
                counts.setdefault("M{}".format(metal), [0, 0])[1] += 1
                line = " ".join(fields)
            rows_left -= 1
            lines.append(line)
            continue
        table = table_pattern.match(stripped)
        dist = dist_pattern.match(stripped)
        if table:
            metal = int(table.group(1))
            kind = table.group(2)
        elif dist:
            rows_left = int(dist.group(1))
            if metal is None:
                raise KitError("{}:{}: table rows outside a Metal table".format(source, number))
        elif stripped in ("", "END DIST", "END DensityModel 0") or stripped.startswith("WIDTH Table"):
            pass
        elif number == 1 or stripped.split()[0] in header:
            pass
        else:
            raise KitError("{}:{}: unrecognized line: {}".format(source, number, line))
        lines.append(line)
    if rows_left:
        raise KitError("{}: last table ends early".format(source))
    for scaled_metal in SCALED_METALS:
        if counts.get("M{}".format(scaled_metal), [0, 0])[1] == 0:
            raise KitError("{}: no capacitance rows for Metal {}".format(source, scaled_metal))
    with open(target, "w") as file:
        file.write("\n".join(lines))


# Cells of a Liberty file with their output and sequential groups
def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    cells = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M)]
    if not starts:
        raise KitError("{}: no cell groups".format(path))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        cells[match.group(1)] = {
            "output": re.search(r"direction\s*:\s*\"?output", body) is not None,
            "flip_flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
            "latch": re.search(r"^\s*latch\s*\(", body, re.M) is not None,
            "clock_gate": "clock_gating_integrated_cell" in body,
        }
    return cells


# Banned masters by query of the installed Liberty
def banned_cells(platform_dir):
    banned = {}
    kept_slvt = []
    files = []
    for flavor in VT_FLAVORS:
        found = sorted(glob.glob(os.path.join(
            platform_dir, "lib", "NLDM", "asap7sc7p5t_*_{}_SS_nldm_*.lib*".format(flavor))))
        if not found:
            raise KitError("no {} Liberty under {}".format(flavor, platform_dir))
        files.extend((flavor, path) for path in found)
    for flavor, path in files:
        for name, cell in liberty_cells(path).items():
            below_unit = re.search(r"xp\d+", name) is not None
            if below_unit and cell["output"]:
                banned[name] = "below unit drive"
            elif flavor == "SLVT" and cell["flip_flop"]:
                banned[name] = "SLVT flip-flop"

            # The kit's multi-bit flip-flops carry timing without an ff group
            elif flavor == "SLVT" and re.match(r"(DFF|SDF)", name) and cell["output"]:
                banned[name] = "SLVT flip-flop by family"
            elif flavor == "SLVT" and (cell["latch"] or cell["clock_gate"]):
                kept_slvt.append(name)
    return banned, sorted(set(kept_slvt)), [path for _, path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    counts = {}
    try:
        print("kit_update: layer RC from {}/setRC.tcl".format(arguments.platform))
        update_layer_rc(os.path.join(arguments.platform, "setRC.tcl"),
                        os.path.join(arguments.out, "setRC.tcl"), counts)
        print("kit_update: extraction rules from {}/rcx_patterns.rules".format(arguments.platform))
        update_rcx_rules(os.path.join(arguments.platform, "rcx_patterns.rules"),
                         os.path.join(arguments.out, "rcx_patterns.rules"), counts)
        print("kit_update: banned cells from the Liberty files")
        banned, kept_slvt, files = banned_cells(arguments.platform)
    except KitError as error:
        print("kit_update: FAIL: {}".format(error), file=sys.stderr)
        return 1

    # Changed entries per layer
    for layer in sorted(counts, key=lambda name: int(name[1:])):
        layer_rc, rows = counts[layer]
        print("kit_update: {} capacitance x {:.2f}: {} layer RC line, {} extraction rows".format(
            layer, SCALE, layer_rc, rows))
    print("kit_update: signal and clock wire RC capacitance x {:.2f}".format(SCALE))

    with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as file:
        for name in sorted(banned):
            file.write("{} {}\n".format(name, banned[name].replace(" ", "_")))
    reasons = {}
    for reason in banned.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    for reason in sorted(reasons):
        print("kit_update: banned, {}: {} masters".format(reason, reasons[reason]))
    print("kit_update: SLVT latches and clock gates, not flip-flops, stay allowed: {}".format(
        " ".join(kept_slvt)))
    print("kit_update: read {} Liberty files; wrote {}".format(len(files), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
