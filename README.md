# Moray-REM

Moray-REM is one regular-expression match slice of a network security
processor, built on the ASAP7 kit at 1.0 GHz with OpenROAD-flow-scripts.
Payload arrives on a 64-bit AXI4-Stream port and is matched one byte per
cycle against the rules held in four hardened match clusters (`rem_cluster`),
which stand around a spine (`rem_slice`) that holds the ingress, the
configuration engine, four counter banks for bounded repetition and the
report merge. Reports of flow, rule and offset leave on a 48-bit valid/ready
port, and the rules are written over APB3.

![Placed rem_slice: four partitions around the spine and its eight SRAMs](doc/images/rem_slice_placed.png)

The design is **not signed off**. The partition is: rebuilt from the RTL as
changed for the second review of the plan, routed and repaired by two
threshold swaps on its routed database, it passes `signoff run` in full
(`SIGNOFF PASS`, cluster-17). The top was built again on the repaired
partition's views and routed with no violation (slice-22). Its full
sign-off run fails on three kinds of miss: one setup path of -34.7 ps
through a long scan-in wire into partition 0, one slow net (342.7 ps against
320 ps), and clock slew (108.2 ps at the typical corner, 45 of 9,142 sinks
over 60 ps). The top's repair stage, which buffers such partition inputs,
upsizes slow drivers and splits slow clock leaves on the routed database,
was started on it (slice-23) and stopped in the second pass of its reroute
when the machine that ran it was shut down; the databases of slice-22 and
cluster-17 were lost with it, and both levels are being built again from
the committed files. Every miss stands in
`signoff/pending` with its figure, and the table below says what has been
measured and what has not.

![Routed rem_slice, supply grid hidden (run slice-22)](doc/images/rem_slice_routed.png)

![Routed rem_cluster from the flow's final report, current RTL (run cluster-16, the same layout as cluster-17 apart from two cells' threshold implant)](doc/images/rem_cluster_routed.png)

## Targets and results

Runs up to cluster-13 and slice-18 are of the frozen RTL (`08d005c`), and
cluster-14 and slice-19 onwards of the current RTL. The partition's figures
are from cluster-17 and the top's from slice-22 unless the row says so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 7,920 Mb/s | 7,998 Mb/s (workload); 8,000 Mb/s at one hit a byte from a rule ending before the last column | bench `workload` and `throughput` on the current RTL |
| Rule-end hit to report port | at most 12 cycles | 11 (suffix), 7 (report) | bench `latency` |
| Line and branch coverage | at least 90% | 98.9% and 98.7% (top), 98.4% and 96.7% (partition, by its own bench alone) | `signoff --only coverage` on the current RTL; cluster-17 |
| Mutants caught | 85% of all, 70% of control | top 93.3% and 90%; partition 100% and 100% (96.7% and 90.0% by its own bench alone) | `signoff --only mutants` on the current RTL; cluster-17 |
| Partition size | about 26,000 cells | 45,138 cells at `CELLS_PER_CLUSTER` = 192 (40,570 before the suffix and hold flags) | cluster-14 (cluster-05) |
| Top's own size | about 15,000 cells (sign-off ceiling 30,000) | 26,521 cells | slice-11 |
| Partition utilization at floorplan | 54%, 2.5:1 | 53.99%, 73.01 x 182.52 um | cluster-14 |
| Placed setup WNS, partition (slow, scan, OCV) | no worse than -50 ps | +126.3 ps; -5.9 ps at global route | cluster-14, cluster-15 |
| Placed setup WNS, top (slow, scan, OCV) | no worse than -50 ps | -18.6 ps on the frozen RTL; on the current RTL -47.1 ps at clock tree on placement estimates, and +0.15 ps at global route on its parasitics with the routed partition's views (+2.7 ps on slice-22) | slice-06; slice-19, slice-28 |
| Setup and hold, partition, extracted (every mode and corner) | not negative | +6.3 ps setup (func, slow) after two threshold swaps on the routed database, +8.4 ps hold (func, fast) | cluster-17 |
| Setup and hold, top, extracted (every mode and corner) | not negative | -34.7 ps setup (func, slow) at `u_cluster0/scan_in[1]` in sign-off; hold +0.96 ps (fast) by a short script on the flow's SPEF; +13.2 and +5.2 ps on the frozen RTL | slice-22 (slice-16) |
| Flat timing, both levels (slow and fast, both modes) | not negative | -152.0 ps setup (func, slow), hold +8.7 ps, path not read; -53.7 ps on two scan-in paths on the frozen RTL | slice-22 with cluster-17 (slice-16 with cluster-13) |
| Clock slew at the sinks, top | at most 60 ps (typical) | 108.2 ps, 45 of 9,142 sinks over, in sign-off; 113.0 ps, 89 of 9,030, on the frozen RTL | slice-22 (slice-16) |
| Detailed route | no violation | partition 0 (2 h 57 min on 8 threads); top 0 (2 h 40 min on 12 threads, beside other runs) | cluster-16, slice-22 |
| Die | from the plan | 209.68 x 385.83 um (203.63 x 370.71 um on the frozen RTL) | slice-19 (slice-11) |
| Scan shift through every chain (own script) | every chain shifts | the top's 20 chains (44,258 flops, 16 through the partitions) and the partition's 4 (2,195 flops each) on the current RTL | slice-28 placed database with cluster-18's final one (slice-14 with cluster-13 on the frozen RTL) |
| SLVT share | at most 35% | 14.31% (partition, final netlist), 27.47% (top, after synthesis); 10.31% and 28.7% on the frozen RTL | cluster-18, slice-24 synthesis (cluster-13, slice-06) |
| Static IR drop | 1.0% partition, 2.0% top | 0.51% partition; 1.49% top under a 40 um bump array on the frozen RTL (sign-off, estimates on typical SRAM views) | cluster-16, slice-16 |
| Idle power over full load | at most 15% | 8.42% on the routed netlists and SPEF of both levels (frozen RTL); the current RTL not yet measured | slice-16 with cluster-13 |
| Sign-off | SIGNOFF PASS at each level | partition: `SIGNOFF PASS` (27 checks), again on its rebuild from the committed files (cluster-18). Top: its run was stopped with the machine before its end, after 19 groups had passed and slack failed, electrical and clocks were open, and 7 groups had not ended; no verdict | cluster-17; slice-22 |

Figures from runs name the run in `runs/runs.csv`, where each run that decided
something has a record.

## RTL freeze

The RTL under `rtl/` was frozen at commit `08d005c`. A second review of the
plan then found four faults that directed tests show on that RTL
(`doc/design_review.rst`, R13 and R15 to R17), and the RTL was changed for
them (`runs/rtl_freeze.rst` lists each commit with the failing run that asked
for it). The outlines follow the new netlist at the same 54% starting
utilization:

| Level | Width (um) | Height (um) | Area (um²) | Run |
|---|---|---|---|---|
| `rem_cluster` outline | 73.008 | 182.520 | 13,325.4 | cluster-14 |
| `rem_slice` die | 209.682 | 385.830 | 80,901.6 | slice-19 |

## Open items

- The top misses sign-off on the current RTL (slice-22) on three kinds of
  miss: setup -34.7 ps at `u_cluster0/scan_in[1]`, where an unbuffered port
  wire gives the partition pin a 550 ps edge; one 342.7 ps net; and clock
  slew (108.2 ps at the typical corner, 45 of 9,142 sinks). Its sign-off run
  was stopped with the machine before mutants, gatesim, ir, drc, levels,
  goals and record had ended, so the top has no recorded verdict on the
  current RTL.
- The flow now acts on the first and third before routing: the partition
  views give each input pin a 120 ps transition limit, so that the top's
  slew repair buffers long wires into partition pins, which had no limit of
  their own; and `flow/rem_slice/pre_grt.tcl` splits the clock leaves
  on the parasitics of a first global route, down to 50 ps at the slow
  corner; each partition clock pin has a buffer of its own beside it (the
  limit on the views showed 129 to 189 ps there at global route, 30 ps with
  the buffers on placement estimates). On the views of the rebuilt
  partition the top reached global route with no overflow, setup +0.15 ps
  and hold +12.9 ps, no partition input over 120 ps (worst 105.1 ps) and
  five clock sinks over 60 ps at the slow corner (worst 65.5 ps), against
  69 sinks and 159 partition inputs on slice-22 once routed (slice-28,
  `runs/slice_15_input_slew_and_clock_split.rst`). It has not been routed:
  detailed routing of the top takes 2 h 41 min on 12 threads.
- The partition's rebuild from the committed files (cluster-18, `make
  cluster-abstract`) gave the figures of cluster-16 and cluster-17 at every
  stage, through routing and the same two threshold swaps, and passed
  `signoff run` again (27 checks).
- The top's repair stage on slice-22 (slice-23) was stopped in its reroute
  with the machine; it has not been run again.
- The databases of cluster-17 and slice-22 were lost with that machine.
  `make signoff` rebuilds both from the committed files; the figures above
  name the runs that made them.
- Global placement of the top diverged once (GPL-0305, slice-24) and met a
  divergence that it reverted in each later trial (overflow 0.150 at the
  kept snapshot); its cause is not found.
- Flat timing on slice-22 with cluster-17 read -152.0 ps of setup at the
  slow corner in the functional mode; the path was not read before the
  databases were lost. On the frozen RTL the flat misses were scan-in paths
  with slow edges at the partition pins, which the views take as sharp.
- Hold inside the partitions read +0.4 ps flat at the slow corner and
  +3.1 ps at the fast one, against +1.6 ps for the partition alone (frozen
  RTL).
- Idle power and the SLVT share of the top's final netlist have not been
  measured on the current RTL's routed databases, and the scan shift
  simulation has run on the top's placed database only.
- Detailed routing is the long step at both levels (2 h 57 min for the
  partition on 8 threads, 2 h 41 min for the top on 12).
- Both levels are larger than the plan: each match cell maps to about 128
  cells. The specification gives the outline and die as built.

## Building and testing

The project needs the installed tools of the `chip` machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 kit. Make
`build` a link to a folder outside the checkout if you want results kept
apart (`ln -s /var/cache/moray-rem/build build`).

The test command, which CI runs on every landing, is:

    make ci

It runs the bench, coverage and mutants at both levels through `signoff`, the
partition through global placement, `signoff run --early` at both levels, the
model's own tests and the floorplan check, and ends with a line
`N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make cluster-place` | partition from RTL to placement, with its checks |
| `make cluster-final` | partition to routing, fill and GDS |
| `make slice-place` | top to placement on the partition's views |
| `make slice-final` | top to routing, fill and GDS |
| `make cluster-eco` | repair of the routed partition (threshold and size swaps on setup paths), then its final report and GDS |
| `make slice-eco` | repair of the routed top (slew and clock slew), then its final report and GDS |
| `make cluster-grt`, `make slice-grt` | stop at global route, to judge congestion before detailed routing |
| `make cluster-abstract` | the partition's LEF and its Liberty at each corner, one corner a session |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own checks (`scripts/signoff_all.sh`); several hours, not part of CI |
| `python3 tests/gen_cases.py` | regenerate the bench's cases from the model |
| `scripts/selftest.sh` | show every own check failing on its bad input |

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and the project's own SRAM models |
| `tb/`, `tests/` | testbench, cases from the reference model in `model/`, own checks' bad inputs |
| `constraints/`, `flow/` | SDC by mode, ORFS configurations, floorplan, grid, scan and stage hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share, idle power, flat timing) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and the records of those that decided something |
