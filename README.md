# Moray-REM

Moray-REM is one regular-expression match slice of a network security
processor, built on the ASAP7 kit at 1.0 GHz with OpenROAD-flow-scripts.
Payload arrives on a 64-bit AXI4-Stream port and is matched one byte per
cycle against the rules held in four hardened match clusters (`rem_cluster`),
which stand around a spine (`rem_slice`) that holds the ingress, the
configuration engine, four counter banks for bounded repetition and the
report merge. Reports of flow, rule and offset leave on a 48-bit valid/ready
port, and the rules are written over APB3.

![Routed rem_slice after the kit update: four partitions (abstracts) around the spine, supply grid hidden (run slice-35)](doc/images/rem_slice_update.png)

The frozen design is commit `9200e58` (tag `frozen`). Its clean
`make signoff` passed at both levels (cluster-21, slice-31,
`runs/slice_21_make_signoff.rst`, and again as cluster-25 and slice-34).
The late kit update (M1 to M7 wire capacitance times 1.10, and no cell
below unit drive or SLVT flip-flop) is taken by ECO on those databases. The
frozen netlists hold no banned cell, so the ECO is timing repair on the
higher capacitance. The partition's ECO database gives `SIGNOFF PASS` with
30 passed after 11 threshold swaps (cluster-22,
`runs/cluster_11_kit_update.rst`, built again with the same files as
cluster-24 and cluster-26). The top's ECO database gives `SIGNOFF PASS`
with 30 passed after 22 resizings and one clock buffer, and passes every
own check (slice-35, `runs/signoff_03_make_signoff.rst`). Release
1.0 is not declared (see Open items).

## Targets and results

The frozen column is the signed-off design (partition cluster-20, top
slice-30e, rebuilt identically as cluster-21 and slice-31, and again as
cluster-25 and slice-34), on the installed kit. The kit-update column is the ECO databases on the updated kit
(partition cluster-22, top slice-35), with sign-off's own extraction of
each. Setup and hold are given at SS, TT and FF. Both modes share the hold
figures, and shift setup has 9 ns or more to spare at every corner.

| Target | Specification | Frozen | Kit update |
|---|---|---|---|
| Throughput | at least 7,920 Mb/s | 7,998 Mb/s on the workload (bench `workload`, slice-30e) | 7,998 Mb/s (slice-35) |
| Rule-end hit to report port | at most 12 cycles | 11 (bench `latency`, slice-30e) | 11 (slice-35) |
| Line and branch coverage | at least 90% | top 99.4% and 99.0% (slice-30e); partition 98.4% and 96.7% (cluster-20) | top 99.4% and 99.0% (slice-35); partition 98.4% and 96.7% (cluster-22) |
| Mutants caught | 85% of all, 70% of control | top 93.3% and 90.0% with all runs (slice-30e); partition 100% and 100% (cluster-20) | top 93.3% and 90.0% with all runs, 90.0% and 75.0% by its own bench, which is what a release counts (RTL unchanged since the frozen design, bench of dd83f06, `runs/signoff_04_handoff_release.rst`); partition 100% and 100%, 96.7% and 90.0% by its own bench (cluster-22, cluster-26) |
| Partition size | about 26,000 cells | 45,138 synthesized cells at `CELLS_PER_CLUSTER` = 192 (cluster-14) | the same netlist, 0 cells added (cluster-22) |
| Top's own size | about 15,000 cells (30,000 in the locked limits) | 28,924 synthesized cells, 26,919 without buffers and ties (slice-30e) | 1 cell added (slice-35) |
| Utilization | 54% at floorplan, 2.5:1 | 53.99% at floorplan, 73.01 x 182.52 um (cluster-14); placed 66.1% partition, 82.2% top (cluster-20, slice-30e) | unchanged, 66.1% and 82.2% (cluster-22, slice-35) |
| Setup, partition (func) | not negative | +6.3, +136.9 and +201.2 ps (cluster-20) | +15.2, +132.9 and +197.4 ps (cluster-22) |
| Hold, partition | not negative | +27.6, +17.0 and +8.4 ps (cluster-20) | +30.5, +19.2 and +10.0 ps (cluster-22) |
| Setup, top (func) | not negative | +8.9, +118.2 and +166.0 ps (slice-30e) | +19.7, +109.2 and +154.3 ps (slice-35) |
| Hold, top | not negative | +24.1, +11.1 and +5.7 ps (slice-30e) | +24.5, +12.8 and +6.9 ps (slice-35) |
| Flat timing, both levels, both modes, SS and FF (own script) | not negative | +4.0 ps setup and +5.7 ps hold (slice-30e with cluster-20, and slice-34 with cluster-25) | +7.5 ps setup and +6.9 ps hold (slice-35 with cluster-26) |
| Slew and capacitance | Liberty's limits (320 ps) | worst 302.7 ps partition (SS), 316.0 ps top (FF) (cluster-20, slice-30e) | 310.9 ps partition (SS), 319.5 ps top (FF) (cluster-22, slice-35) |
| Clock slew at the sinks | at most 60 ps (TT) | 51.1 ps partition, 50.9 ps top (cluster-20, slice-30e) | 54.9 ps partition, 53.9 ps top (cluster-22, slice-35) |
| Port skew | at most 50 ps | 38.4 ps partition, 41.5 ps top (cluster-20, slice-30e) | 39.5 ps partition, 42.4 ps top (cluster-22, slice-35) |
| Static IR drop (estimates on typical SRAM views) | 1.0% partition, 2.0% top | 0.51%; 1.47% VDD and 1.41% VSS (cluster-20, slice-30e) | 0.51%; 1.47% VDD and 1.41% VSS (cluster-22, slice-35) |
| SLVT share (own script) | at most 35% | 14.31% partition, 17.50% top (cluster-20, slice-30e) | 14.31% partition, 17.52% top (cluster-22, slice-35) |
| Idle over full-load power (own script) | at most 15% | 8.88% (slice-30e with cluster-20, and slice-34 with cluster-25) | 8.92% (slice-35 with cluster-26) |
| Banned cells (own script) | none after the update | 0 of 49,417 partition and 0 of 38,917 top instances, so the work list is empty | 0 of 49,417 and 0 of 38,918 (cluster-22, slice-35) |
| Equivalence | final netlist equal to the synthesized one and the RTL | `equiv` and `rtl` pass (cluster-20, slice-30e) | `equiv` and `rtl` pass against the frozen netlists and RTL (cluster-22, slice-35) |
| Detailed route | no violation | 0 at both levels (cluster-20, slice-30e) | no net rerouted in the partition; 0 at the top after each round's reroute (cluster-22, slice-35) |
| Scan shift through every chain (own script) | every chain shifts | 20 chains at the top and 4 in the partition (slice-30e with cluster-20, and slice-34 with cluster-25) | 20 chains at the top and 4 in the partition (slice-35 with cluster-26) |
| Sign-off | `SIGNOFF PASS` at each level | 28 and 30 passed in a clean `make signoff` (cluster-21, slice-31), and 29 and 30 in the next (cluster-25, slice-34) | 30 passed (cluster-24 and cluster-26, with the figures of cluster-22) and 30 passed (slice-35), both in a clean `make signoff` |

Figures from runs name the run in `runs/runs.csv`, where each run that decided
something has a record.

## Frozen design and kit update

The RTL was first frozen at commit `08d005c`. A second review of the plan
then found four faults that directed tests show on that RTL
(`doc/design_review.rst`, R13 and R15 to R17), and the RTL was changed for
them (`runs/rtl_freeze.rst`). The frozen design is the later commit
`9200e58`, whose RTL and synthesized netlists the kit update is proved
against. The outlines follow its netlist at 54% starting utilization and
meet the locked goals:

| Level | Width (um) | Height (um) | Area (um²) | Goal (um²) | Run |
|---|---|---|---|---|---|
| `rem_cluster` outline | 73.008 | 182.520 | 13,325.4 | 13,326 | cluster-14, cluster-22 |
| `rem_slice` die | 209.682 | 385.830 | 80,901.6 | 80,902 | slice-19, slice-35 |

`make kit-update` writes the updated layer RC, extraction rules and the 209
banned masters under `build/kit_update/` from the installed kit. The ECO at
each level (`make cluster-update`, then `make slice-update-views` and
`make slice-update`) starts from the frozen final database, swaps any banned
instance for its allowed twin, and repairs on the updated parasitics. The
instances it changed, by `scripts/eco_changes.py` on the final netlists and
by sign-off's `[frozen]` figures:

| Level | Added | Removed | Resized | Moved, rerouted (sign-off) | Changes | Run |
|---|---|---|---|---|---|---|
| `rem_cluster` | 0 | 0 | 11 | 0 cells, 0 nets | threshold swaps: 4 `OA222x2`, 3 `AO21x1`, `NOR2x1`, `AND4x1` and `BUFx2` from RVT to LVT, `AND2x4` from LVT to SLVT | cluster-22 |
| `rem_slice` | 1 | 0 | 22 | 2 cells, 109 nets | a clock buffer (`BUFx12`) splitting a slow leaf; 19 threshold swaps of buffers and gates on the stream-input, bank, report-FIFO and scan-output paths; `OR3x1` and `NAND2x1` to `x2` and one `SDFHx1` to `x2` | slice-35 |

## Open items

- Release 1.0 is not declared. All four configurations pass
  `signoff run --release` (rem_cluster and rem_cluster_update at 56ea3cd,
  rem_slice and rem_slice_update at dd83f06), and the hand-off check passes
  on the kit-update databases (`runs/signoff_04_handoff_release.rst`). The
  databases are those of `make signoff` from a clean checkout of `a1982af`
  (`runs/signoff_03_make_signoff.rst`), whose top kit-update sign-off ran by
  hand with `--record`, because its recorded figures were those of
  slice-32u3. One clean `make signoff` on one commit, with these release
  runs in it, is still to be done.
- The top's worst slew after the kit update is 319.5 ps against the 320 ps
  limit at FF, on a bank's internal net (slice-35, as in slice-32u3).
- The top's mutant survivors on the default draw are 7, 23, 95 and 97,
  explained in `runs/checks_02_mutant_survivors.rst`: one is proved equal
  to the original (`tests/proofs/hit_queue_mutant.sh`), one only moves an
  APB answer by one wait state, and two change a context register that
  every packet's first byte loads again. The bench's own `group_hits` now
  gives every group end cells at positions 1, 2, 4 and 7, and loads all
  eight cells of a group only in the extra bench, so faults that only
  three or more ends in one group show are caught there alone (28, 101,
  105). The nine main runs summed 43.5 s in the bench check at a load of
  about 23 threads on 15 cores, against its 40 s; `group_hits` alone takes
  15.1 s. The mutant check with `--seed 2` has not run on this bench.
- Flat timing reads copies of the flop Liberty without the clock gates'
  `when` conditions, because with the kit's own files OpenSTA passes no
  clock through a gate held open, and 8,359 of the top's 9,138 scan inputs
  had no hold check in shift mode (`runs/slice_22_hold_buffers.rst`). In
  this form every one of the 44,258 SI pins has a hold check in every
  session (slice-34 and slice-35), and the check fails on any that has
  none. Its fault run with one SI pin tied to 0 fails as it should. The
  fault run with top parasitics 200 times too heavy first failed on SI
  pins whose real hold slack exceeded 1e6 ps, which the check now takes as
  timed.
- The top's hold buffers: the clock tree takes 5,670 and global route 1,285
  more on the partition views with on-chip variation, and the repair rounds
  add few. The frozen final database holds 6,955 (`BUFx2_ASAP7_75t_R`) in
  4,162 chains, 507.0 um², 8.1% of the top's own cell area of 6,280.5 um².
  1,508 of the 1,553 scan-hop chains are there only for the flow's 15 ps
  hold margin; the SRAM inputs (2,303 buffers) need theirs for the SRAM
  models' 50 ps hold time, and the partition outputs (1,379) and stream
  inputs (564) for the derates on the divergent part of the tree
  (`runs/slice_22_hold_buffers.rst`).
- The frozen repair stage spends upsizings and threshold swaps on the core
  scan inputs' paths, which the flow's SDC times at the core clock with
  `scan_en` free, while sign-off's functional mode drops their setup and
  shift mode gives them 10 ns.
- Global placement of the top diverges just after its second timing-driven
  step, which replaces 3,096 cells at overflow 0.194, and reverts to a
  snapshot at 0.159 (slice-30, slice-31). slice-24 stopped there with
  GPL-0305 instead. Its log is gone (`runs/slice_23_placement_divergence.rst`).
- Sign-off's drc check runs the deck on a sample of windows (164 of the
  top's 819 in slice-30e); other seeds were not drawn.
- The SRAM cells in the hand-off GDS are empty references, because the ASAP7
  kit ships no layout of its fakeram and fakeregfile macros. The flow's top
  GDS draws 192 standard cells twice (the same geometry), from its merge of
  the partition's copies; it was left as it is.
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
| `make kit-update` | the updated layer RC, extraction rules and banned-cell list under `build/kit_update/`, from the installed kit |
| `make cluster-update` | the partition's kit update on its frozen final database, then its final report with the updated rules and its GDS |
| `make slice-update-views` | the kit-update partition's LEF and Liberty at each corner, one corner a session |
| `make slice-update` | the top's kit update in four rounds (`update1` to `update3`, then `update`), each round run where its database is missing, then the typical-corner check |
| `make cluster-update-typical`, `make slice-update-typical` | the typical corner on a kit-update database's final extraction |
| `make slice-image-update` | picture of the kit update's routed top |
| `make handoff` | the hand-off views in `build/handoff/` from the kit-update databases (`HANDOFF_FROM=frozen` for the frozen ones), ending with a check that times every mode and corner with the written SDC and the sign-off one; `make handoff-check-fault` shows that check failing on a changed SDC, a renamed model and pin, and a wrong partition GDS |
| `make signoff` | both levels, frozen and kit update, from a clean checkout to GDS, the four sign-off runs, the own checks of each database set (`scripts/signoff_all.sh`, `scripts/own_checks.sh`) and the hand-off views, in two lanes (`scripts/make_signoff.sh`) at the recorded thread counts (frozen partition 14, frozen top 12, kit-update top 8); not part of CI; its one run from a clean checkout reached the frozen top (`runs/signoff_02_rebuild.rst`) |
| `make selftest` | every own check, the banned-cell query and the kit script failing on a damaged copy (`scripts/selftest.sh`); not part of `make signoff` |
| `make checks-frozen`, `make checks-update` | the own checks of one database set (`scripts/own_checks.sh SET [GROUP]`), with a verdict per check and a summary under `build/checks/SET/` |
| `python3 tests/gen_cases.py` | regenerate the bench's cases from the model |

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and the project's own SRAM models |
| `tb/`, `tests/` | testbench, cases from the reference model in `model/`, own checks' bad inputs, equivalence proofs |
| `constraints/`, `flow/` | SDC by mode, ORFS configurations, floorplan, grid, scan and stage hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the kit script, the project's own checks (floorplan, scan shift, four-state reset, SLVT share, idle power, flat timing, banned cells) and the sign-off lanes |
| `doc/` | specification, interface, integration notes (which list the hand-off views) and design review |
| `runs/` | table of runs and the records of those that decided something |
