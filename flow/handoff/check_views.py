# Hand-off view checks

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SIGNOFF_SDC = {
    "rem_cluster": "flow/rem_cluster/constraints/rem_cluster.{mode}.sdc",
    "rem_slice": "constraints/rem_slice.{mode}.sdc",
}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SESSION_LIMIT = 1800


def say(text):
    print(f"handoff check: {text}", flush=True)


def session(command, env, log):
    started = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            status = f"ran past {SESSION_LIMIT} s"
    return status, time.time() - started


def figures(path):
    if not os.path.exists(path):
        return None
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    return lines


# Figures are printed to 0.1 fs. The database and the netlist with its SPEF
# can round the same slack to neighbouring last digits (79.1425 and 79.1426 ps
# at s_axis_tvalid), so a difference of one printed step is equal.
STEP_PS = 0.0001


def same_figures(reference, other):
    if len(reference) != len(other):
        return False
    for first, second in zip(reference, other):
        left, right = first.split(), second.split()
        if len(left) != len(right):
            return False
        for a, b in zip(left, right):
            if a == b:
                continue
            try:
                if abs(float(a) - float(b)) > STEP_PS * 1.5:
                    return False
            except ValueError:
                return False
    return True


def slack(lines, kind):
    for line in lines:
        words = line.split()
        if words[:2] == ["worst", kind]:
            return float(words[2])
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of the written views")
parser.add_argument("--work", required=True, help="folder for the sessions' figures and logs")
parser.add_argument("--cluster-odb", required=True)
parser.add_argument("--slice-odb", required=True)
parser.add_argument("--views", required=True, help="the partition views that the top was built on")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--only", action="append", default=[], help="LEVEL.MODE.CORNER")
parser.add_argument("--written", action="append", default=[], help="LEVEL.MODE.CORNER=SDC, in place of the written file")
parser.add_argument("--library", action="append", default=[], help="LEVEL.CORNER=LIB, in place of the written model")
parser.add_argument("--lef", action="append", default=[], help="LEVEL=LEF, in place of the written abstract")
parser.add_argument("--report", help="file that takes a copy of the output")
args = parser.parse_args()


class Copy:
    def __init__(self, stream, path):
        self.stream = stream
        self.file = open(path, "w")

    def write(self, text):
        self.stream.write(text)
        self.file.write(text)

    def flush(self):
        self.stream.flush()
        self.file.flush()


if args.report:
    sys.stdout = Copy(sys.stdout, args.report)
os.makedirs(args.work, exist_ok=True)
replaced = dict(item.split("=", 1) for item in args.written)
models = dict(item.split("=", 1) for item in args.library)
abstracts = dict(item.split("=", 1) for item in args.lef)
odb = {"rem_cluster": args.cluster_odb, "rem_slice": args.slice_odb}

# List the cases
cases = []
for level in ("rem_cluster", "rem_slice"):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}.{mode}.{corner}"
            if args.only and name not in args.only:
                continue
            written = replaced.get(name, os.path.join(args.handoff, "sdc", f"{name}.sdc"))
            cases.append((name, level, mode, corner, written))
if not cases:
    say(f"FAIL: no case matches {args.only}")
    print("CHECK FAIL: no case to check")
    sys.exit(1)

# Time each case with the sign-off SDC and with the written one in openroad on
# the database, and with the written one in sta on the final netlist, each in
# a session of its own
KINDS = ("signoff", "written", "sta")
LABELS = {"signoff": "the sign-off SDC in openroad", "written": "the written SDC in openroad",
          "sta": "the written SDC in sta on the netlist"}
jobs = []
for name, level, mode, corner, written in cases:
    for kind in KINDS:
        sdc = SIGNOFF_SDC[level].format(mode=mode) if kind == "signoff" else written
        env = dict(os.environ, HANDOFF_KIND=kind, HANDOFF_LEVEL=level, HANDOFF_CORNER=corner,
                   HANDOFF_SDC=os.path.abspath(sdc), HANDOFF_ODB=os.path.abspath(odb[level]),
                   HANDOFF_SPEF=os.path.abspath(os.path.join(args.handoff, "spef", f"{level}.{corner}.spef")),
                   HANDOFF_VIEWS=os.path.abspath(args.views),
                   HANDOFF_OUT=os.path.abspath(os.path.join(args.work, f"{name}.{kind}.txt")))
        env.pop("HANDOFF_NETLIST", None)
        if os.path.exists(env["HANDOFF_OUT"]):
            os.remove(env["HANDOFF_OUT"])
        if kind == "sta":
            env["HANDOFF_NETLIST"] = os.path.abspath(os.path.join(args.handoff, "verilog", f"{level}.v"))
            command = ["sta", "-no_splash", "-exit", os.path.join(HERE, "slack.tcl")]
        else:
            command = ["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "slack.tcl")]
        jobs.append((name, kind, command, env, os.path.join(args.work, f"{name}.{kind}.log")))
say(f"{len(jobs)} timing sessions, {args.jobs} at a time")
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    running = {pool.submit(session, command, env, log): (name, kind, env) for name, kind, command, env, log in jobs}
    for done in concurrent.futures.as_completed(running):
        name, kind, env = running[done]
        status, seconds = done.result()
        results[(name, kind)] = (status, figures(env["HANDOFF_OUT"]))
        say(f"{name} with {LABELS[kind]}: exit {status} after {seconds:.0f} s")

# Compare the figures of each case
failures = []
rows = []
for name, level, mode, corner, written in cases:
    verdict = "equal"
    found = {}
    for kind in KINDS:
        status, lines = results[(name, kind)]
        if status != 0 or not lines or not any(line.startswith("worst max") for line in lines) \
                or not any(line.startswith("port ") for line in lines) \
                or not any(line.startswith("unconstrained ") for line in lines):
            verdict = f"cannot run with {LABELS[kind]} (exit {status})"
            failures.append(f"{name}: {verdict}")
        found[kind] = lines or []
    for kind in KINDS[1:]:
        if verdict == "equal" and not same_figures(found["signoff"], found[kind]):
            differing = [line for line in found[kind] if line not in found["signoff"]]
            verdict = f"{len(differing)} figures differ"
            failures.append(f"{name}: {verdict} with {LABELS[kind]}, first: {differing[0] if differing else 'line count'}")
            for line in differing[:5]:
                say(f"{name}: {LABELS[kind]} gives '{line}'")
    row = [name]
    for kind in KINDS:
        for side in ("max", "min"):
            value = slack(found[kind], side)
            row.append("-" if value is None else f"{value:.2f}")
    row.append(verdict)
    rows.append(row)

# Print the table in ps
header = ["case", "setup, sign-off", "hold, sign-off", "setup, written", "hold, written",
          "setup, sta", "hold, sta", "result"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
for row in rows:
    print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))

# Check that each written Liberty reads and links
wrappers = []
for level in ("rem_cluster", "rem_slice"):
    for corner in CORNERS:
        if args.only and not any(item.startswith(f"{level}.") and item.endswith(f".{corner}") for item in args.only):
            continue
        wrappers.append((level, corner))
for level, corner in wrappers:
    library = models.get(f"{level}.{corner}", os.path.join(args.handoff, "lib", f"{level}_{corner}.lib"))
    netlist = os.path.join(args.handoff, "verilog", f"{level}.v")
    log = os.path.join(args.work, f"{level}.{corner}.link.log")
    env = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_LIB=os.path.abspath(library),
               HANDOFF_NETLIST=os.path.abspath(netlist),
               HANDOFF_WRAPPER=os.path.abspath(os.path.join(args.work, f"{level}_wrapper.v")))
    status, seconds = session(["sta", "-no_splash", "-exit", os.path.join(HERE, "link_liberty.tcl")], env, log)
    with open(log) as file:
        text = file.read()
    found = re.search(r"^handoff: linked (\S+) with (\d+) timing arcs, worst setup (\S+)", text, re.M)
    if status != 0 or not found or int(found.group(2)) == 0:
        failures.append(f"{library} does not read and link in sta (exit {status}, {log})")
        say(f"{level} {corner}: Liberty does not link (exit {status})")
    else:
        say(f"{level} {corner}: {os.path.basename(library)} links under {found.group(1)} with {found.group(2)} timing arcs, worst setup {found.group(3)} ps at zero port delays")

# Check that each abstract has exactly the netlist's ports and both supplies
for level in sorted({case[1] for case in cases}):
    with open(os.path.join(args.handoff, "verilog", f"{level}.v")) as file:
        text = file.read(400000)
    start = text.find(f"module {level}")
    ports = set()
    for line in text[text.find(";", start) + 1:].splitlines():
        declared = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if declared:
            name = declared.group(5)
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
        elif line.strip() and ports:
            break
    with open(abstracts.get(level, os.path.join(args.handoff, "lef", f"{level}.lef"))) as file:
        pins = set(re.findall(r"^\s*PIN\s+(\S+)", file.read(), re.M))
    supplies = {"VDD", "VSS"}
    if not ports or pins - supplies != ports or not supplies <= pins:
        failures.append(f"{level}.lef pins differ from the netlist's ports ({len(pins - supplies - ports)} extra, "
                        f"{len(ports - pins)} missing, supplies {sorted(pins & supplies)})")
        say(f"{level}: LEF pins differ from the netlist's {len(ports)} ports")
    else:
        say(f"{level}: {level}.lef has the netlist's {len(ports)} ports and VDD and VSS")

if failures:
    for failure in failures:
        say(f"FAIL: {failure}")
    print(f"CHECK FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    sys.exit(1)
print("CHECK PASS")
