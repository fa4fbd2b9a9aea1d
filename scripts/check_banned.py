#!/usr/bin/env python3
"""Banned cells in a final netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_banned(path):
    banned = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError("{}:{}: expected a master and a reason".format(path, number))
            banned[fields[0]] = fields[1]
    if not banned:
        raise ValueError("{}: no banned masters".format(path))
    return banned


# Allowed twin of the same footprint, as the kit update swaps it
def twin(master, banned):
    flip_flop = re.match(r"^(.+)_ASAP7_75t_SL$", master)
    below_unit = re.match(r"^(.+?)xp\d+(.*)_ASAP7_75t_(\w+)$", master)
    if banned[master].startswith("SLVT") and flip_flop:
        return flip_flop.group(1) + "_ASAP7_75t_L"
    if below_unit:
        return "{}x1{}_ASAP7_75t_{}".format(*below_unit.groups())
    return "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="banned_cells.txt of scripts/kit_update.py")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        banned = read_banned(arguments.banned)
    except (OSError, ValueError) as error:
        print("check_banned: FAIL: {}".format(error))
        return 1
    print("check_banned: {} banned masters from {}".format(len(banned), arguments.banned))

    failed = False
    for path in arguments.netlists:
        try:
            with open(path) as file:
                lines = file.readlines()
        except OSError as error:
            print("check_banned: FAIL: {}".format(error))
            return 1
        instances = 0
        found = []
        for line in lines:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            instances += 1
            if match.group(1) in banned:
                found.append((match.group(2), match.group(1)))
        if instances == 0:
            print("check_banned: FAIL: no cell instance read in {}".format(path))
            return 1

        # Work list of the kit update
        for name, master in found:
            print("check_banned: {} {} ({}) -> {}".format(
                name, master, banned[master].replace("_", " "), twin(master, banned)))
        print("check_banned: {}: {} banned of {} instances".format(path, len(found), instances))
        failed = failed or bool(found)
    print("check_banned: {}".format("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
