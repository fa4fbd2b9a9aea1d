# Idle power check

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
WINDOWS = ("full", "idle")
PARTITIONS = ("u_cluster0", "u_cluster1", "u_cluster2", "u_cluster3")
SRAMS = ("fakeram7_256x32", "fakeram7_256x34", "fakeram7_128x64")
THREADS = 4
TIME_LIMIT_S = 4 * 3600

# The clock gate's latch is beyond Yosys's Liberty reader, so its model is written here.
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

# Dump the bench's design inside one window given by plusargs, then stop.
DUMP_MODULE = """
module power_window_dump;
  longint from_ns;
  longint to_ns;
  string path;
  initial begin
    if ($value$plusargs("power_from_ns=%d", from_ns) && $value$plusargs("power_to_ns=%d", to_ns)
        && $value$plusargs("power_vcd=%s", path)) begin
      #(from_ns * 1ns);
      $dumpfile(path);
      $dumpvars(0, rem_slice_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("power: dumped %0d to %0d ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule

bind rem_slice_tb power_window_dump u_power_window_dump ();
"""


def say(text):
    print(f"power: {text}", flush=True)


def run(command, log, cwd=ROOT):
    say(f"running {' '.join(command[:3])} ... (log {log})")
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=TIME_LIMIT_S)
    if status != 0:
        raise RuntimeError(f"{command[0]} failed with status {status}, see {log}")


def level_file(check_set, level, signoff_path, flow_name):
    """The sign-off run's own file where it exists, else the flow's final one, repaired if it was."""
    # The update set never falls back to a frozen variant, so a missing file stops the check.
    run, variants = (f"{level}_update", ["update"]) if check_set == "update" else (level, ["eco", "base"])
    from_signoff = os.path.join(ROOT, "build", "signoff", run, signoff_path)
    if os.path.exists(from_signoff):
        return from_signoff
    results = os.path.join(ROOT, "build", level, "results", "asap7", level)
    for variant in variants:
        if os.path.exists(os.path.join(results, variant, flow_name)):
            return os.path.join(results, variant, flow_name)
    return os.path.join(results, variants[-1], flow_name)


def cell_models(work):
    # Build functional models of every kit cell from Liberty
    path = os.path.join(work, "cells.v")
    libraries = [os.path.join(LIB_DIR, name) for name in sorted(os.listdir(LIB_DIR))
                 if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_TT_nldm_\d+\.lib", name)]
    if len(libraries) != 15:
        raise FileNotFoundError(f"expected 15 typical Liberty files in {LIB_DIR}, found {len(libraries)}")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write("delete ICG*\n")
        out.write(f"write_verilog -noattr {path}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log"))
    gates = set()
    for library in [path for path in libraries if "_SEQ_" in path]:
        with open(library) as text:
            gates.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)", text.read(), flags=re.M))
    with open(path, "a") as out:
        for name in sorted(gates):
            out.write(CLOCK_GATE_MODEL.format(name=name))
    say(f"wrote {path}, with {len(gates)} clock gate models")
    return path


def stamp_of(paths):
    return "".join(f"{path} {os.path.getsize(path)} {os.path.getmtime(path)}\n" for path in paths)


def simulate(work, netlists, jobs, window=None):
    """Build the bench on the given netlists once, then run the workload, optionally dumping a window."""
    binary = os.path.join(work, "obj", "Vrem_slice_tb")
    stamp_path = os.path.join(work, "obj", "netlists.stamp")
    bench = sorted(os.path.join(ROOT, folder, name) for folder in ("tb", os.path.join("rtl", "models"))
                   for name in os.listdir(os.path.join(ROOT, folder)))
    written = hashlib.sha1((CLOCK_GATE_MODEL + DUMP_MODULE).encode()).hexdigest()
    stamp = stamp_of(netlists + bench) + f"models {written}\n"
    built = os.path.exists(binary) and os.path.exists(stamp_path) and open(stamp_path).read() == stamp
    if built:
        say(f"reusing {binary}, built from the same netlists and bench")
    else:
        # Remove an earlier build, which may hold other netlists or an older bench
        shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
        dump = os.path.join(work, "power_window_dump.sv")
        with open(dump, "w") as out:
            out.write(DUMP_MODULE)
        subprocess.check_call([sys.executable, os.path.join(ROOT, "scripts", "kit_models.py"),
                               os.path.join(work, "models"), "--sram", "fakeram7_256x32", "fakeram7_256x34"])
        sources = [os.path.join(ROOT, "tb", "rem_tb_pkg.sv"), os.path.join(ROOT, "tb", "rem_slice_tb.sv"), dump]
        models = [cell_models(work), os.path.join(work, "models", "fakeram7_256x32.v"),
                  os.path.join(work, "models", "fakeram7_256x34.v"),
                  os.path.join(ROOT, "rtl", "models", "fakeram7_128x64.sv"),
                  os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.sv")]
        # Trace the netlist's own underscore names too, or most nets get no activity.
        run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(jobs), "--top-module", "rem_slice_tb", "-Mdir", os.path.join(work, "obj"),
             f"-I{os.path.join(ROOT, 'tb')}"] + netlists + models + sources, os.path.join(work, "verilator.log"))
        with open(stamp_path, "w") as out:
            out.write(stamp)
    arguments = [binary, "+test=workload", "+period_ns=1.0"]
    name = "workload"
    if window:
        name = window["name"]
        arguments += [f"+power_from_ns={window['from']}", f"+power_to_ns={window['to']}",
                      f"+power_vcd={os.path.join(work, name + '.vcd')}"]
    log = os.path.join(work, f"{name}.log")
    run(arguments, log)
    with open(log) as out:
        return out.read()


def windows_from(log):
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)", log, flags=re.M))
    missing = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")
               if f"{window}_{edge}_ns" not in figures]
    if missing:
        raise ValueError(f"the workload printed no {', '.join(missing)}")
    return [{"name": window, "from": int(figures[f"{window}_start_ns"]), "to": int(figures[f"{window}_end_ns"])}
            for window in WINDOWS]


def power_of(work, window, top_netlist, top_spef, partition_netlist, partition_spef, sdc):
    """Standard-cell power of one window in OpenSTA, SRAMs and pads left out."""
    script = os.path.join(work, f"{window['name']}_power.tcl")
    libraries = [os.path.join(LIB_DIR, name) for name in sorted(os.listdir(LIB_DIR))
                 if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_TT_nldm_\d+\.lib", name)]
    libraries += [os.path.join(LIB_DIR, f"{name}.lib") for name in SRAMS]
    libraries.append(os.path.join(ROOT, "views", "fakeregfile_128x64.lib"))
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty {library}\n")
        out.write(f"read_verilog {partition_netlist}\nread_verilog {top_netlist}\nlink_design rem_slice\n")
        out.write(f"read_sdc {sdc}\nset_propagated_clock [all_clocks]\nread_spef {top_spef}\n")
        for instance in PARTITIONS:
            out.write(f"read_spef -path {instance} {partition_spef}\n")
        out.write(f"read_vcd -scope rem_slice_tb/dut {os.path.join(work, window['name'] + '.vcd')}\n")
        out.write("report_activity_annotation\n")
        out.write("report_power -digits 6\n")
    log = os.path.join(work, f"{window['name']}_power.log")
    run(["sta", "-no_splash", "-exit", script], log)
    with open(log) as out:
        text = out.read()
    groups = {match.group(1): float(match.group(2))
              for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                       text, flags=re.M)}
    if "Total" not in groups:
        raise ValueError(f"no Total row in the power report {log}")

    # Hold the share of pins whose activity comes from the simulation
    sources = {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", text, flags=re.M)}
    pins = sum(sources.values())
    if "vcd" not in sources or pins == 0:
        raise ValueError(f"no activity annotation report in {log}")
    annotated = 100.0 * sources["vcd"] / pins
    say(f"{window['name']} window: activity of {sources['vcd']} of {pins} pins from the simulation ({annotated:.1f}%)")
    if annotated < ANNOTATED_PCT:
        raise ValueError(f"only {annotated:.1f}% of pins have simulated activity in the {window['name']} window, "
                         f"{ANNOTATED_PCT}% needed")
    cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
    say(f"{window['name']} window {window['from']} to {window['to']} ns: total {groups['Total']:.6g} W, "
        f"macros {groups.get('Macro', 0.0):.6g} W, standard cells {cells:.6g} W")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power of the final netlists")
    parser.add_argument("--set", choices=("frozen", "update"), default=os.environ.get("CHECK_SET") or "frozen",
                        help="database set (default: CHECK_SET, else frozen)")
    parser.add_argument("--work")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--jobs", type=int, default=THREADS, help="Verilator build jobs")
    args = parser.parse_args()
    if args.set not in ("frozen", "update"):
        raise ValueError(f"the database set is {args.set}, not frozen or update")

    # Fill in the files of the chosen set
    defaults = {
        "work": os.path.join(ROOT, "build", "checks", *(["update"] if args.set == "update" else []), "idle_power"),
        "top_netlist": level_file(args.set, "rem_slice", "layout/final.v", "6_final.v"),
        "top_spef": level_file(args.set, "rem_slice", "parasitics/TT.spef", "6_final.spef"),
        "partition_netlist": level_file(args.set, "rem_cluster", "layout/final.v", "6_final.v"),
        "partition_spef": level_file(args.set, "rem_cluster", "parasitics/TT.spef", "6_final.spef"),
    }
    for key, value in defaults.items():
        if getattr(args, key) is None:
            setattr(args, key, value)
    say(f"database set {args.set}, work in {args.work}")
    os.makedirs(args.work, exist_ok=True)

    # Find the final views of both levels
    files = {
        "top_netlist": os.path.abspath(args.top_netlist),
        "top_spef": os.path.abspath(args.top_spef),
        "partition_netlist": os.path.abspath(args.partition_netlist),
        "partition_spef": os.path.abspath(args.partition_spef),
        "sdc": os.path.join(ROOT, "constraints", "rem_slice.func.sdc"),
    }
    missing = [path for path in files.values() if not os.path.exists(path)]
    for tool in ("yosys", "verilator", "sta"):
        if shutil.which(tool) is None:
            missing.append(f"the tool {tool}")
    if missing:
        for path in missing:
            say(f"not found: {path}")
        raise FileNotFoundError(f"{len(missing)} inputs missing, first {missing[0]}")
    for key, path in files.items():
        say(f"{key}: {path}")

    # Find the windows on the final netlists, then dump each one
    # The workload must pass, since the activity of a failing run says nothing of the design.
    netlists = [files["partition_netlist"], files["top_netlist"]]
    log = simulate(args.work, netlists, args.jobs)
    if not re.search(r"^BENCH PASS", log, flags=re.M):
        failure = re.search(r"^BENCH FAIL.*", log, flags=re.M)
        raise RuntimeError(f"the workload fails on the netlists: {failure.group(0) if failure else 'no verdict'}")
    say("the workload passes on the netlists")
    windows = windows_from(log)
    power = {}
    for window in windows:
        simulate(args.work, netlists, args.jobs, window)
        power[window["name"]] = power_of(args.work, window, **files)
    if power["full"] <= 0:
        raise ValueError("full-load power is not positive")
    ratio = 100.0 * power["idle"] / power["full"]
    say(f"idle over full load {ratio:.2f}%, limit {args.limit}%")
    say("not counted: SRAM macro power; glitches, since the netlist is simulated without delays")
    return ratio <= args.limit, f"idle standard-cell power is {ratio:.2f}% of full load, limit {args.limit}%"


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
