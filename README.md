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

Both levels are signed off: `signoff run --record` gives `SIGNOFF PASS` on
the partition (27 passed, cluster-20) and on the top (29 passed, slice-30e)
(`runs/slice_20_rebuild_and_signoff.rst`). `make signoff` then rebuilt both
levels in a clean clone as one command, with the same layouts, and ended
with exit 0 after 5 h 28 min: both sign-off runs pass (28 and 30 passed) and
so do all the project's own checks and fault runs (cluster-21, slice-31,
`runs/slice_21_make_signoff.rst`). The
partition routed with no violation in 53 minutes on 14 threads and was
repaired by two threshold swaps on its routed database. The top, built on
the partition's views with their on-chip variation, routed with no violation
in 55 minutes on 12 threads, and its two repair rounds (`make slice-eco`)
changed seven buffers' sizes and added one clock buffer. Sign-off reads
setup +8.9 ps and hold +5.7 ps at the top at every corner in both modes,
IR drop 1.47%, and clock slew 50.9 ps. The project's own checks pass on the
same databases: flat timing across both levels (+4.0 ps setup, +5.7 ps
hold), scan shift through all 20 chains, idle power at 8.88% of full load,
SLVT 17.50%, the floorplan check and the four-state reset check.
`signoff/pending` is empty. A `--release` run passes at both levels: on
the partition (28 passed, cluster-20) and on the top (30 passed, slice-30e),
where the main bench's run `group_hits` brings the mutant score of the
top's own bench to 93.3% of all mutants and 85.0% of control ones
(`runs/checks_03_group_hits.rst`).

![Routed rem_slice after its two repair rounds, supply grid hidden (run slice-30e)](doc/images/rem_slice_routed.png)

![Routed rem_cluster from the flow's final report, current RTL (run cluster-16, the same layout as cluster-17 apart from two cells' threshold implant)](doc/images/rem_cluster_routed.png)

## Targets and results

Runs up to cluster-13 and slice-18 are of the frozen RTL (`08d005c`), and
cluster-14 and slice-19 onwards of the current RTL. The partition's figures
are from cluster-20 (cluster-17 to cluster-19 gave the same) and the top's
from slice-30 and its repair rounds (slice-30e1, slice-30e) unless the row
says so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 7,920 Mb/s | 7,998 Mb/s (workload); 8,000 Mb/s at one hit a byte from a rule ending before the last column | bench `workload` and `throughput` on the current RTL |
| Rule-end hit to report port | at most 12 cycles | 11 (suffix), 7 (report) | bench `latency` |
| Line and branch coverage | at least 90% | top 99.4% and 99.0% with all runs (99.4% and 98.7% by its own bench alone); partition 98.4% and 96.7% | slice-30e, cluster-20 |
| Mutants caught | 85% of all, 70% of control | top 93.3% and 90% with all runs (80.0% and 70.0% by its own bench alone, which a `--release` run counts); partition 100% and 100% (96.7% and 90.0% by its own bench alone) | slice-30e, cluster-20 |
| Partition size | about 26,000 cells | 45,138 cells at `CELLS_PER_CLUSTER` = 192 (40,570 before the suffix and hold flags) | cluster-14 (cluster-05) |
| Top's own size | about 15,000 cells (30,000 in the locked limits) | 28,924 synthesized cells; 26,919 without buffers and ties, which sign-off's size check counts (at most 45,000) | slice-30e |
| Partition utilization at floorplan | 54%, 2.5:1 | 53.99%, 73.01 x 182.52 um | cluster-14 |
| Placed setup WNS, partition (slow, scan, OCV) | no worse than -50 ps | +126.3 ps; -5.9 ps at global route | cluster-14, cluster-15 |
| Placed setup WNS, top (slow, scan, OCV) | no worse than -50 ps | -18.6 ps on the frozen RTL; on the current RTL -47.1 ps at clock tree on placement estimates, and +0.15 ps at global route on its parasitics with the routed partition's views (+2.7 ps on slice-22) | slice-06; slice-19, slice-28 |
| Setup and hold, partition, extracted (every mode and corner) | not negative | +6.3 ps setup (func, slow) after two threshold swaps on the routed database, +8.4 ps hold (func, fast) | cluster-20 (cluster-17) |
| Setup and hold, top, extracted (every mode and corner) | not negative | +8.9 ps setup (func, slow) and +5.7 ps hold (fast) after two repair rounds, in the whole sign-off run; +11.2 and +5.2 ps in the timing groups alone on slice-28e4; -34.4 ps and -4.8 ps on slice-28 before repair | slice-30e (slice-28e4, slice-28) |
| Flat timing, both levels (slow and fast, both modes) | not negative | +4.0 ps setup and +24.1 ps hold (func, slow), +184.4 and +5.7 ps (func, fast), shift +639.3/+35.2 ps (slow) and +752.1/+12.1 ps (fast), on sign-off's extracted parasitics of each corner | slice-30e with cluster-20 |
| Clock slew at the sinks, top | at most 60 ps (typical) | 50.88 ps, 0 of 9,142 sinks over; 113.0 ps, 89 of 9,030, on the frozen RTL | slice-30e (slice-16) |
| Detailed route | no violation | partition 0 (52 min 49 s on 14 threads); top 0 (55 min 10 s on 12 threads), and 0 after each repair round (9 min 16 s and 8 min 43 s of rerouting) | cluster-20, slice-30, slice-30e1 and slice-30e |
| Die | from the plan | 209.68 x 385.83 um (203.63 x 370.71 um on the frozen RTL) | slice-19 (slice-11) |
| Scan shift through every chain (own script) | every chain shifts | the top's 20 chains (44,258 flops, 16 through the partitions) and the partition's 4 (2,195 flops each), 35 min | slice-30e with cluster-20 |
| SLVT share | at most 35% | 14.31% (partition, final netlist), 17.50% (top after its repair rounds); 10.31% and 28.7% on the frozen RTL | cluster-20, slice-30e (cluster-13, slice-06) |
| Static IR drop | 1.0% partition, 2.0% top | 0.51% partition; 1.47% (VDD) and 1.41% (VSS) top under a 40 um bump array (sign-off, estimates on typical SRAM views) | cluster-20, slice-30e, cluster-21, slice-31 |
| Idle power over full load | at most 15% | 8.88% on the final netlists (standard cells 5.27 mW idle against 59.36 mW at full load) | slice-30e with cluster-20 |
| Sign-off | SIGNOFF PASS at each level | partition `SIGNOFF PASS` (27 passed); top `SIGNOFF PASS` (29 passed), both with `--record`; `make signoff` as one command in a clean clone gives the same layouts and passes both (28 and 30 passed); with `--release` both pass (28 and 30 passed; the top's own bench catches 93.3% of all mutants and 85.0% of control ones) | cluster-20, slice-30e |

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

- The top's mutants pass with four survivors that no test within the
  specification can catch (`runs/checks_02_mutant_survivors.rst`): one is
  proved equal to the original (`tests/proofs/hit_queue_mutant.sh`), one
  only moves an APB answer by one wait state, and two change a context
  register that every packet's first byte loads again. The APB one would be
  an unsynchronized reset release in silicon, which no simulation shows.
- The repair stage spends upsizings and threshold swaps on the core scan
  inputs' paths, which the flow's SDC times at the core clock with
  `scan_en` free, while sign-off's functional mode drops their setup and
  shift mode gives them 10 ns: six of the seven upsizings in slice-30e's
  two rounds are on the paths into `u_cluster2/scan_in[1]` and
  `u_cluster0/scan_in[2]`, which sign-off does not need.
- The top's clock tree takes 5,670 hold buffers and global route 1,285 more
  on the partition views with on-chip variation (715 and 457 on the older
  views), and the repair rounds add none. The final database of slice-30e
  holds all 6,955 of them (`BUFx2_ASAP7_75t_R`) in 4,162 chains. Their
  507.0 um² is 8.1% of the top's own cell area of 6,280.5 um² in sign-off's
  placement figures, and they routed without overflow. By the
  path each chain serves (`runs/slice_22_hold_buffers.rst`), 1,508 of the
  1,553 scan-hop chains are there only for the flow's 15 ps hold margin.
  The SRAM inputs (2,303 buffers) need theirs for the SRAM models' 50 ps
  hold time, and the partition outputs (1,379) and stream inputs (564) for
  the derates on the divergent part of the tree.
- Global placement of the top diverged once (GPL-0305, slice-24) and met a
  divergence that it reverted in each later trial (overflow 0.150 at the
  kept snapshot); its cause is not found.
- Sign-off's drc check runs the deck on a sample of windows (164 of the
  top's 819 in slice-30e); other seeds were not drawn.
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
| `make slice-eco1`, `make slice-eco` | repair of the routed top in two rounds, the second on the first's extracted wires (slew, capacitance, hold at both corners, setup swaps on all path groups, clock slew), each ending in its final report and GDS; a round stopped by the router's DRT-1231 runs again up to three times |
| `make slice-image`, `make slice-image-routed` | pictures of the placed top and of the repaired routed top |
| `make cluster-grt`, `make slice-grt` | stop at global route, to judge congestion before detailed routing |
| `make cluster-abstract` | the partition's LEF and its Liberty at each corner, one corner a session (three side by side), with the partition's derated input constraints as tables over the pin's edge and a check that the top's partition derates cover its outputs |
| `make signoff` | both levels from a clean checkout to GDS, the partition on 14 threads and the top on 12 as in the recorded runs, then `signoff run` at each level and the project's own checks (`scripts/signoff_all.sh`, in three lanes side by side: the sign-off runs followed by idle power and flat timing, the checks that read only the flow's databases, and the fault runs); it took 5 h 28 min as one command in cluster-21 and slice-31 (builds 1 h 25 min and 1 h 56 min, checks 2 h 7 min, set by the idle power fault run); not part of CI |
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
| `doc/` | specification, interface, integration notes (which list the hand-off views) and design review |
| `runs/` | table of runs and the records of those that decided something |
