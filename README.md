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
The top `rem_slice` is **not signed off**: its detailed route has not
finished. Every miss stands in `signoff/pending` with its figure, and the
table below says what has been measured and what has not.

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
| Setup and hold at global route, top | not negative | +5.6 ps, +15.0 ps | slice-14 |
| Detailed route | no violation | partition 0 (3 h 15 min on 8 threads); top stopped after its first pass at 15,327 | cluster-13, slice-13 |
| Die | from the plan | 203.63 x 370.71 um | slice-11 |
| SLVT share | at most 35% | 10.31% (partition, final netlist), 28.7% (top, after synthesis) | cluster-13, slice-06 |
| Static IR drop | 1.0% partition, 2.0% top | 0.43% partition (sign-off); top estimate 1.48% under a 40 um bump array | cluster-13, slice-08 |
| Idle power over full load | at most 15% | not measured: needs the routed netlists | |
| Sign-off | SIGNOFF PASS at each level | partition: PASS, 27 checks; top: not run, no routed database | cluster-13 |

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

- The top is not routed. Its first detailed-route pass left 15,327
  violations after 67 minutes on six threads, and the run was stopped. A map
  of cell area shows the 10 um logic column of each bank at 81 to 99% cell
  area beside the SRAM pins, while most of the spine is at 45 to 75%. Most
  of the added cells there are hold buffers on the SRAM inputs. A wider
  column (11.88 um) with padded cells took every 5 um bin under 80% at global
  route (slice-14); its detailed route left 14,618 violations after the
  first pass and was stopped in its second pass (slice-15)
  (`runs/slice_11_rebuild_route.rst`). The partition's route was slow for the
  same kind of reason, bins packed to the padding limit, and took 3 h 15 min
  (`runs/cluster_07_padded_route.rst`, `runs/cluster_08_signoff.rst`).
- The partition's hold margin at the fast corner is +1.6 ps. Flat timing of
  the routed slice is expected to read hold inside a block a few ps worse
  than the block alone, so it must be read before the top is signed off.
- The top's partition views in `build/rem_slice/cluster_views` are now
  written from the routed partition. The top's clock tree of slice-11 was
  balanced to the views of the partition's clock-tree database (insertion
  344 to 474 ps); it must be checked against the routed views (394 ps of
  latency at the slow corner) when the top is rebuilt.
- The project's own idle-power and flat-timing scripts need the routed
  netlists and parasitics, so they still end in `CHECK FAIL: could not run`.
  The floorplan, four-state reset, SLVT and scan-shift scripts pass on the
  placed databases.
- On the top's clock-tree database, sign-off's size, placement and macros
  checks pass; the rest waits for the routed database.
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
