# SLVT share check

import argparse
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PCT = 35.0
LEVELS = ("rem_cluster", "rem_slice")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always", "initial",
            "parameter", "localparam", "supply0", "supply1", "tri", "function", "task", "generate", "genvar"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def say(text):
    print(f"slvt: {text}", flush=True)


def count_verilog(path, top):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # Instances of each module, by the cell or module they use
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule\b", text, flags=re.S | re.M):
        uses = {}
        for instance in INSTANCE.finditer(match.group(2)):
            kind = instance.group(1)
            if kind not in KEYWORDS:
                uses[kind] = uses.get(kind, 0) + 1
        modules[match.group(1)] = uses
    if not modules:
        raise ValueError(f"no module in {path}")
    used = {kind for uses in modules.values() for kind in uses}
    tops = [name for name in modules if name not in used]
    if top is None:
        if len(tops) != 1:
            raise ValueError(f"cannot tell the top module among {tops[:5]}; name it with --top")
        top = tops[0]
    say(f"read {path}: {len(modules)} modules, top {top}")

    # Flatten the counts through the hierarchy
    totals = {}

    def visit(name, copies, depth):
        if depth > 64:
            raise ValueError(f"hierarchy too deep at {name}")
        for kind, count in modules[name].items():
            if kind in modules:
                visit(kind, copies * count, depth + 1)
            else:
                totals[kind] = totals.get(kind, 0) + copies * count

    visit(top, 1, 0)
    return totals


def final_netlist(check_set, level):
    """The flow's final netlist of a level in the chosen database set."""
    # The update set reads its own variant alone, so a missing netlist stops the check.
    variants = ["update"] if check_set == "update" else ["eco", "base"]
    results = os.path.join(ROOT, "build", level, "results", "asap7", level)
    for variant in variants:
        path = os.path.join(results, variant, "6_final.v")
        if os.path.exists(path):
            return path
    return os.path.join(results, variants[-1], "6_final.v")


def count_odb(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    say(f"read {path}: block {block.getName()}, {len(block.getInsts())} instances")
    totals = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        totals[name] = totals.get(name, 0) + 1
    return totals


def share_of(path, top, limit):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    if path.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            # Databases need OpenROAD's Python, so run again inside it.
            openroad = shutil.which("openroad")
            if openroad is None:
                raise RuntimeError("openroad is not on PATH to read a database")
            os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])
        totals = count_odb(path)
    else:
        totals = count_verilog(path, top)

    # Sort the cells by flavour
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    others = {}
    for kind, count in totals.items():
        match = FLAVOUR.search(kind)
        if match and PHYSICAL.match(kind):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        else:
            others[kind] = count
    cells = sum(flavours.values())
    say(f"LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, {cells} standard cells")
    say(f"not counted: {physical} tap, fill and decap cells; "
        f"{sum(others.values())} other instances ({', '.join(sorted(others)[:6])})")
    if cells == 0:
        raise ValueError(f"no standard cell of the kit in {path}")
    share = 100.0 * flavours["SL"] / cells
    say(f"SLVT share {share:.2f}%, limit {limit}%")
    return share <= limit, f"SLVT share {share:.2f}% over the limit of {limit}% in {path}"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    parser.add_argument("netlist", nargs="?", help="Verilog netlist or OpenROAD database "
                        "(default: the final netlist of each level in the database set)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--set", default=os.environ.get("CHECK_SET") or "frozen",
                        help="database set, frozen or update (default: CHECK_SET, else frozen)")
    parser.add_argument("--level", choices=LEVELS, help="one level's final netlist alone")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    if args.set not in ("frozen", "update"):
        raise ValueError(f"the database set is {args.set}, not frozen or update")

    # Given netlist, else the final netlists of the set
    if args.netlist:
        return share_of(args.netlist, args.top, args.limit)
    say(f"database set {args.set}")
    verdicts = [share_of(final_netlist(args.set, level), level, args.limit)
                for level in ([args.level] if args.level else LEVELS)]
    failed = [reason for passed, reason in verdicts if not passed]
    return not failed, "; ".join(failed)


if __name__ == "__main__":
    try:
        passed, reason = main()
    except Exception as error:
        print(f"CHECK FAIL: could not run: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    if not passed:
        print(f"CHECK FAIL: {reason}", flush=True)
        sys.exit(1)
    print("CHECK PASS", flush=True)
    sys.exit(0)
