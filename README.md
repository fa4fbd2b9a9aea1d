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

The design is **not signed off**: the partition is, and the top has not
had a whole `signoff run` since its repair. The partition, rebuilt from the
RTL as changed for the second review of the plan, routed and repaired by two
threshold swaps on its routed database, passes `signoff run` in full
(`SIGNOFF PASS`, cluster-17, and again on its rebuild from the committed
files, cluster-18). The top was routed with no violation on the rebuilt
partition's views (slice-28, 2 h 16 min on twelve threads); `signoff run
--record` on it, with partition views that carry the partition's on-chip
variation (`runs/slice_16_ocv_views.rst`), gave `SIGNOFF FAIL` with 26
groups passed, on setup at scan inputs, hold at partition outputs, one slow
partition input and one net's capacitance. The repair stage (`make
slice-eco`) now runs in two rounds, the second on the first round's
extracted wires, since the first round's own port buffer moved a wire off
the partition clock net and clocked the partitions 18 ps sooner
(`runs/slice_19_two_repair_rounds.rst`). Both rounds routed to no violation
in 24 minutes each. On the result (slice-28e4), sign-off's timing groups
pass at every corner in both modes (setup +11.2 ps, hold +5.2 ps), with
electrical, clocks, the constraint groups and crossings; flat timing across
both levels passes (setup +5.2 ps, hold +6.1 ps). Its whole `signoff run
--record` was started twice: the first stopped at a crossings failure,
since mended, and the second ended with the machine, before it finished,
and that database is gone with it. `signoff/pending` is empty, since no
group is known to fail, and the table below says what has been measured
and what has not.

![Routed rem_slice after its two repair rounds, supply grid hidden (run slice-28e4)](doc/images/rem_slice_routed.png)

![Routed rem_cluster from the flow's final report, current RTL (run cluster-16, the same layout as cluster-17 apart from two cells' threshold implant)](doc/images/rem_cluster_routed.png)

## Targets and results

Runs up to cluster-13 and slice-18 are of the frozen RTL (`08d005c`), and
cluster-14 and slice-19 onwards of the current RTL. The partition's figures
are from cluster-17 (cluster-18 gave the same) and the top's from slice-28
and its repair rounds (slice-28e3, slice-28e4) unless the row says so;
slice-28 was routed on the old partition views and repaired and signed off
on the new ones (`runs/slice_16_ocv_views.rst`).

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
| Setup and hold, top, extracted (every mode and corner) | not negative | +11.2 ps setup and +5.2 ps hold after two repair rounds, in sign-off's timing groups (`--only`); +10.3 ps and -11.0 ps after one round (slice-28e2); -34.4 ps and -4.8 ps before repair; +13.2 and +5.2 ps on the frozen RTL | slice-28e4 (slice-28e2, slice-28, slice-16) |
| Flat timing, both levels (slow and fast, both modes) | not negative | +5.2 ps setup and +14.0 ps hold (func, slow), +194.1 and +6.1 ps (func, fast), shift +660.8/+33.4 ps (slow) and +775.2/+10.2 ps (fast), on sign-off's extracted parasitics of each corner; the core scan inputs' 19 endpoints are all deselected SI pins. After one round: +5.7 ps setup and -5.1 ps hold; before repair: -17.5 ps setup | slice-28e4 with cluster-18 (slice-28e2, slice-28) |
| Clock slew at the sinks, top | at most 60 ps (typical) | passes in sign-off's clocks group after the repair rounds (its figure was not kept); 50.41 ps, 0 of 9,142 sinks over, before them (108.2 ps and 45 sinks over on slice-22); 113.0 ps, 89 of 9,030, on the frozen RTL | slice-28e4 (slice-28, slice-16) |
| Detailed route | no violation | partition 0 (2 h 57 min on 8 threads); top 0 (2 h 16 min on 12 threads), and 0 after each repair round (23 min 49 s and 24 min 12 s of rerouting on 12 threads) | cluster-16, slice-28, slice-28e3 and slice-28e4 |
| Die | from the plan | 209.68 x 385.83 um (203.63 x 370.71 um on the frozen RTL) | slice-19 (slice-11) |
| Scan shift through every chain (own script) | every chain shifts | the top's 20 chains (44,258 flops, 16 through the partitions) and the partition's 4 (2,195 flops each) on the current RTL, after one repair round too; not yet run after the second round | slice-28e2 and slice-28 routed with cluster-18's final database, 54 min each (slice-14 with cluster-13 on the frozen RTL) |
| SLVT share | at most 35% | 14.31% (partition, final netlist), 18.11% (top after its repair rounds, 6,825 of 37,680 cells; 18.18% routed before them); 10.31% and 28.7% on the frozen RTL | cluster-18, slice-28e4 (slice-28, cluster-13, slice-06) |
| Static IR drop | 1.0% partition, 2.0% top | 0.51% partition; 1.49% top under a 40 um bump array on the frozen RTL (sign-off, estimates on typical SRAM views) | cluster-16, slice-16 |
| Idle power over full load | at most 15% | 8.97% on the routed netlists of the current RTL (slice-28 before its repair, with cluster-18); not yet run after the repair rounds; 8.42% on the routed netlists of the frozen RTL | slice-28 routed with cluster-18 (slice-16 with cluster-13) |
| Sign-off | SIGNOFF PASS at each level | partition: `SIGNOFF PASS` (27 checks), again on its rebuild from the committed files (cluster-18). Top after two repair rounds: `--only` on the timing groups and on crossings pass; no whole run finished (one stopped at crossings, mended since, and one ended with the machine). Top after one round: the routing, drc and lvs groups pass. Top before repair: `SIGNOFF FAIL`, 26 groups passed (among them drc, lvs, ir, gatesim, mutants, coverage), slack and electrical open | cluster-17; slice-28e4, slice-28e2, slice-28 routed |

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

- A whole `signoff run --record` of the repaired top (slice-28e4) has not
  finished. Its timing groups and crossings pass run alone; the drc, lvs,
  ir, power, mutants and remaining groups were last run whole on slice-28
  before repair, and drc, lvs and routing on slice-28e2. The routed and
  repaired top was lost with its machine and must be built again
  (`make signoff`: about nine hours to both GDS on 8 and 12 threads, and
  about three more for sign-off and the own checks).
- Scan shift and idle power have not been run on the top after its second
  repair round (slice-28e4); their last figures are of slice-28e2 and
  slice-28.
- The repair stage spends threshold swaps on the core scan inputs' paths,
  which the flow's SDC times at the core clock with `scan_en` free, while
  sign-off's functional mode drops their setup and shift mode gives them
  10 ns: three swaps in the second round on the path into
  `u_cluster2/scan_in[1]` that sign-off does not need.
- The partition views carry the partition's on-chip variation since
  `runs/slice_16_ocv_views.rst`; slice-28 was routed on the views written
  before. A top from synthesis on the new views reached global route
  (slice-29: no overflow, hold +14.0 ps with 5,670 and 1,285 hold buffers,
  setup -47.6 ps only on core scan inputs that sign-off does not time at
  the core clock); it has not been routed.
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
  partition on 8 threads, 2 h 16 min for the top on 12), so the whole
  rebuild does not fit in one working day.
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
| `make signoff` | both levels from a clean checkout to GDS, the partition on 8 threads and the top on 12 as in the recorded runs, then `signoff run` at each level and the project's own checks (`scripts/signoff_all.sh`); about twelve hours, not part of CI |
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
