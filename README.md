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
(`SIGNOFF PASS`, cluster-17, and again on its rebuild cluster-18). The top
was routed with no violation on the rebuilt partition's views (slice-28,
2 h 16 min on twelve threads). Flat timing of the routed top then showed
that the partition views read every boundary path 31 to 33 ps better than
the partition's own derated timing, since the timing model carries no
on-chip variation; the views now carry it (`runs/slice_16_ocv_views.rst`).
`signoff run` on the routed top with the new views, before its repair
stage, failed on setup at scan inputs, hold at partition outputs, one slow
partition input and one net's capacitance. In functional mode the core scan
inputs are now out of setup timing, since `scan_en` held low deselects the
only pins they reach, which flat timing checks on the routed netlists. The
repair stage (`make slice-eco`) now also repairs capacitance, and its
reroute ended: 1 h 38 min of detailed routing, with 883
router violations left, all on clock nets held to their non-default double
spacing, which sign-off's routing check does not apply. Sign-off of the
repaired top, run for its timing, routing, DRC and LVS groups only, passes
setup (+10.3 ps), slew, capacitance, clocks, routing, DRC and LVS, and misses
hold by 11.0 ps at partition outputs: the reroute changed the coupling on
the partition clock net, so the partitions are clocked 18 ps sooner
(`runs/slice_18_repair_capacitance_and_scan_inputs.rst`). A whole
`signoff run` of the repaired top has not been run. Every miss stands in
`signoff/pending` with its figure, and the table below says what has been
measured and what has not.

![Routed rem_slice, supply grid hidden (run slice-28, before its repair stage)](doc/images/rem_slice_routed.png)

![Routed rem_cluster from the flow's final report, current RTL (run cluster-16, the same layout as cluster-17 apart from two cells' threshold implant)](doc/images/rem_cluster_routed.png)

## Targets and results

Runs up to cluster-13 and slice-18 are of the frozen RTL (`08d005c`), and
cluster-14 and slice-19 onwards of the current RTL. The partition's figures
are from cluster-17 (cluster-18 gave the same) and the top's from slice-28
unless the row says so; slice-28 was routed on the old partition views and
signed off on the new ones (`runs/slice_16_ocv_views.rst`).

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
| Setup and hold, top, extracted (every mode and corner) | not negative | +10.3 ps setup and -11.0 ps hold (func, slow; -8.5 ps at typical and fast, 42 to 70 partition outputs) in sign-off after the repair stage, timing groups only; -34.4 ps setup and -4.8 ps hold before it; +13.2 and +5.2 ps on the frozen RTL | slice-28e2 (slice-28, slice-16) |
| Flat timing, both levels (slow and fast, both modes) | not negative | +5.7 ps setup and -5.1 ps hold (func, slow), -3.1 ps hold (func, fast); shift mode passes; the core scan inputs' 19 endpoints are all deselected SI pins; the top's one SPEF from the flow serves both corners. Before the repair stage: -17.5 ps setup with the scan inputs out of functional setup, -53.4 ps with them in | slice-28e2 with cluster-18 (slice-28, slice-16 with cluster-13) |
| Clock slew at the sinks, top | at most 60 ps (typical) | 50.41 ps, 0 of 9,142 sinks over, in sign-off (108.2 ps and 45 sinks over on slice-22); 113.0 ps, 89 of 9,030, on the frozen RTL | slice-28 (slice-16) |
| Detailed route | no violation | partition 0 (2 h 57 min on 8 threads); top 0 (2 h 16 min on 12 threads); the top's repair stage left 883 router violations, all of non-default clock spacing, and sign-off's routing check passes | cluster-16, slice-28, slice-28e2 |
| Die | from the plan | 209.68 x 385.83 um (203.63 x 370.71 um on the frozen RTL) | slice-19 (slice-11) |
| Scan shift through every chain (own script) | every chain shifts | the top's 20 chains (44,258 flops, 16 through the partitions) and the partition's 4 (2,195 flops each) on the current RTL, on the repaired top too | slice-28e2 and slice-28 routed with cluster-18's final database, 54 min each (slice-14 with cluster-13 on the frozen RTL) |
| SLVT share | at most 35% | 14.31% (partition, final netlist), 18.18% (top's routed netlist, 6,816 of 37,492 cells); 10.31% and 28.7% on the frozen RTL | cluster-18, slice-28 routed (cluster-13, slice-06) |
| Static IR drop | 1.0% partition, 2.0% top | 0.51% partition; 1.49% top under a 40 um bump array on the frozen RTL (sign-off, estimates on typical SRAM views) | cluster-16, slice-16 |
| Idle power over full load | at most 15% | 8.97% on the routed netlists of the current RTL (slice-28 before its repair stage, with cluster-18); 8.42% on the routed netlists of the frozen RTL | slice-28 routed with cluster-18 (slice-16 with cluster-13) |
| Sign-off | SIGNOFF PASS at each level | partition: `SIGNOFF PASS` (27 checks), again on its rebuild from the committed files (cluster-18). Top after its repair stage, with `--only` on the timing, routing, drc and lvs groups: all pass but slack (hold -11.0 ps); no whole run yet. Top before it: `SIGNOFF FAIL`, 26 groups passed (among them drc, lvs, ir, gatesim, mutants, coverage), slack and electrical open | cluster-17; slice-28e2; slice-28 routed |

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

- The top misses hold by 11.0 ps at the slow corner (8.5 ps at typical and
  fast) on 42 to 70 partition outputs into the spine, after its repair
  stage (slice-28e2, sign-off timing groups only). Its reroute changed the
  nets beside the partition clock net, whose extracted load fell from 51.8
  to 45.0 fF, so the partitions are clocked 18 ps sooner; the stage's 5 ps
  hold margin, judged on the parasitics before the reroute, cannot cover
  that. Setup, slew, capacitance, clocks, routing, DRC and LVS pass there.
- The repair stage's reroute touched 763 nets against the 332 it took off,
  193 of them clock nets, and ended with 883 router violations of the
  clock tree's non-default spacing. The stage now takes those rules off
  before it routes; it has not been run with that change.
- A whole `signoff run --record` of the repaired top has not been run.
- Flat timing of the repaired top with cluster-18 misses hold by 5.1 ps at
  the slow corner and 3.1 ps at the fast one (functional mode); setup
  passes everywhere.
- The partition views carry the partition's on-chip variation since
  `runs/slice_16_ocv_views.rst`; slice-28 was routed on the views written
  before. A top built from synthesis on the new views has not been run.
- The top's mutants pass with four survivors that no test within the
  specification can catch (`runs/checks_02_mutant_survivors.rst`): one is
  proved equal to the original (`tests/proofs/hit_queue_mutant.sh`), one
  only moves an APB answer by one wait state, and two change a context
  register that every packet's first byte loads again. The APB one would be
  an unsynchronized reset release in silicon, which no simulation shows.
- Global placement of the top diverged once (GPL-0305, slice-24) and met a
  divergence that it reverted in each later trial (overflow 0.150 at the
  kept snapshot); its cause is not found.
- Hold inside the partitions read +0.4 ps flat at the slow corner and
  +3.1 ps at the fast one, against +1.6 ps for the partition alone (frozen
  RTL).
- Detailed routing is the long step at both levels (2 h 57 min for the
  partition on 8 threads, 2 h 16 min for the top on 12).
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
model's own tests, the floorplan check and the equivalence proof of a
surviving mutant (`tests/proofs/`), and ends with a line
`N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make cluster-place` | partition from RTL to placement, with its checks |
| `make cluster-final` | partition to routing, fill and GDS |
| `make slice-place` | top to placement on the partition's views |
| `make slice-final` | top to routing, fill and GDS |
| `make cluster-eco` | repair of the routed partition (threshold and size swaps on setup paths), then its final report and GDS |
| `make slice-eco` | repair of the routed top (slew, capacitance, hold at both corners, setup swaps on all path groups, clock slew), then its final report and GDS |
| `make cluster-grt`, `make slice-grt` | stop at global route, to judge congestion before detailed routing |
| `make cluster-abstract` | the partition's LEF and its Liberty at each corner, one corner a session (three side by side), with the partition's derated input constraints as tables over the pin's edge and a check that the top's partition derates cover its outputs |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own checks (`scripts/signoff_all.sh`); several hours, not part of CI |
| `python3 tests/gen_cases.py` | regenerate the bench's cases from the model |
| `scripts/selftest.sh` | show every own check failing on its bad input |

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and the project's own SRAM models |
| `tb/`, `tests/` | testbench, cases from the reference model in `model/`, own checks' bad inputs, equivalence proofs |
| `constraints/`, `flow/` | SDC by mode, ORFS configurations, floorplan, grid, scan and stage hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share, idle power, flat timing) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and the records of those that decided something |
