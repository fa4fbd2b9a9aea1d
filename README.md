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

The partition `rem_cluster` is signed off (`SIGNOFF PASS`, run cluster-13).
The top `rem_slice` is routed with no violation and has been through a whole
sign-off run (slice-16), but it is **not signed off**: clock slew at 20 long
leaf nets and five long data nets fail, and flat timing misses on two
scan-in paths. A repair stage on the routed database (`make slice-eco`)
is written for the first two and has not yet produced a database. Every miss stands in `signoff/pending` with its
figure, and the table below says what has been measured and what has not.

![Routed rem_slice, supply grid hidden (run slice-16)](doc/images/rem_slice_routed.png)

![Routed rem_cluster from the flow's final report (run cluster-13)](doc/images/rem_cluster_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 7,920 Mb/s | 7,998 Mb/s | bench `workload`, `signoff --only bench` |
| Rule-end hit to report port | at most 12 cycles | 11 (suffix), 7 (report) | bench `latency` |
| Line and branch coverage | at least 90% | 99.3% and 99.0% (top), 98.2% and 96.4% (partition) | `signoff --only coverage` |
| Mutants caught | 85% of all, 70% of control | 93.3% and 90% (top), 90% and 85% (partition) | CI `slice-function`, `cluster-function` |
| Partition size | about 26,000 cells | 40,570 cells at `CELLS_PER_CLUSTER` = 192 | cluster-05 |
| Top's own size | about 15,000 cells (sign-off ceiling 30,000) | 26,521 cells | slice-11 |
| Partition utilization at floorplan | 54%, 2.5:1 | 54.25%, 69.98 x 174.96 um | cluster-05 |
| Placed setup WNS, partition (slow, scan, OCV) | no worse than -50 ps | +156.3 ps | cluster-10 |
| Placed setup WNS, top (slow, scan, OCV) | no worse than -50 ps | -18.6 ps | slice-06 |
| Setup and hold, partition, extracted (every mode and corner) | not negative | +12.3 ps setup (func, slow), +1.6 ps hold (func, fast) | cluster-13 |
| Setup and hold, top, extracted (every mode and corner) | not negative | +13.2 ps setup (func, slow), +5.2 ps hold (func, fast), on the partition views | slice-16 |
| Flat timing, both levels (slow and fast, both modes) | not negative | -53.7 ps setup (func, slow) on two scan-in paths; hold +0.4 ps | slice-16, cluster-13 |
| Clock slew at the sinks, top | at most 60 ps (typical) | 113.0 ps, 89 of 9,030 sinks over | slice-16 |
| Detailed route | no violation | partition 0 (3 h 15 min on 8 threads); top 0 (2 h 15 min on 12 threads) | cluster-13, slice-16 |
| Die | from the plan | 203.63 x 370.71 um | slice-11 |
| Scan shift through every chain (own script) | every chain shifts | the top's 20 chains (42,402 flops, 16 through the partitions) and the partition's 4 | slice-14 clock-tree database with cluster-13 |
| SLVT share | at most 35% | 10.31% (partition, final netlist), 28.7% (top, after synthesis) | cluster-13, slice-06 |
| Static IR drop | 1.0% partition, 2.0% top | 0.43% partition; 1.49% top under a 40 um bump array (sign-off, estimate on typical SRAM views) | cluster-13, slice-16 |
| Idle power over full load | at most 15% | 8.58% on a global-route stand-in of the top (not a result); routed netlists not yet measured | slice-14 stand-in, cluster-13 |
| Sign-off | SIGNOFF PASS at each level | partition: PASS, 27 checks; top: FAIL, 27 passed, failed clocks, electrical and record | cluster-13, slice-16 |

Figures from runs name the run in `runs/runs.csv`, where each run that decided
something has a record.

## RTL freeze

The RTL under `rtl/` is frozen at commit `08d005c`, its last change, which
guarded the top's queue assertions until a reset has acted. The outlines at
the freeze are these:

| Level | Width (um) | Height (um) | Area (um²) | Run |
|---|---|---|---|---|
| `rem_cluster` outline | 69.984 | 174.960 | 12,244.4 | cluster-13 |
| `rem_slice` die | 203.634 | 370.710 | 75,489.2 | slice-11 |

## Open items

- The top's clock slew (113 ps against 60 ps) and five slew misses on the
  configuration bus, `clk_active` and `scan_out[18]` are repaired by
  `flow/rem_slice/eco.tcl`, which splits the 20 slow clock leaves and
  upsizes the five drivers on the routed database. Its first run (slice-17)
  stopped in the reroute with DRT-1231 on two untouched flop pins beside new
  clock buffers; the stage now reroutes the nets of neighbouring cells too,
  and has not run since (`runs/slice_12_final_route.rst`).
- Flat timing misses setup by 53.7 ps on two scan-in paths into partition 2
  in the functional mode. The partition views are written without a
  driving cell, so they take the top's slow edge (170 ps) at the partition
  pin as sharp. The next repair must size every top driver of a partition
  input for its wire.
- Hold inside the partitions reads +0.4 ps flat at the slow corner and
  +3.1 ps at the fast one, against +1.6 ps for the partition alone.
- The idle-power script has not yet given a verdict on the routed netlists.
  On a stand-in of the top written from its global-route database, with the
  routed partition, idle standard-cell power read 8.58% of full load (limit
  15%). Its Verilator build of about 120,000 cells takes one to two hours.
- Detailed routing is the long step at both levels (3 h 15 min and
  2 h 15 min), and a repair's reroute repeats the router's first pass over
  the whole die.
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
