#!/usr/bin/env python3
"""Instances added, removed and resized by the kit update"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# Instances of each module of a netlist, by hierarchical name
def read_netlist(path):
    instances = {}
    module = None
    with open(path) as file:
        for line in file:
            header = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if header:
                module = header.group(1)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[(module, match.group(2))] = match.group(1)
    if not instances:
        raise ValueError("no cell instance read in {}".format(path))
    return instances


# Cell type without its threshold voltage flavor
def cell_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="final netlist of the frozen database")
    parser.add_argument("update", help="final netlist of the kit update")
    arguments = parser.parse_args()
    try:
        frozen = read_netlist(arguments.frozen)
        update = read_netlist(arguments.update)
    except (OSError, ValueError) as error:
        print("eco_changes: FAIL: {}".format(error))
        return 1
    print("eco_changes: {} instances in {}, {} in {}".format(
        len(frozen), arguments.frozen, len(update), arguments.update))

    added = collections.Counter(update[name] for name in update.keys() - frozen.keys())
    removed = collections.Counter(frozen[name] for name in frozen.keys() - update.keys())
    resized = collections.Counter()
    for name in frozen.keys() & update.keys():
        if frozen[name] != update[name]:
            kind = "threshold" if cell_type(frozen[name]) == cell_type(update[name]) else "size"
            resized[(frozen[name], update[name], kind)] += 1

    # Changes by cell type
    print("eco_changes: added {}, removed {}, resized {}".format(
        sum(added.values()), sum(removed.values()), sum(resized.values())))
    for master, count in sorted(added.items()):
        print("  added    {:5d} {}".format(count, master))
    for master, count in sorted(removed.items()):
        print("  removed  {:5d} {}".format(count, master))
    for (before, after, kind), count in sorted(resized.items()):
        print("  resized  {:5d} {} -> {} ({})".format(count, before, after, kind))
    return 0


if __name__ == "__main__":
    sys.exit(main())
