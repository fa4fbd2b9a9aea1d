make signoff from a clean checkout, with the top's kit update (cluster-25, cluster-26, slice-34, slice-35)
========================================================================================================

The build folder was lost again with its host, so ``make signoff`` was
started at 01:22 in a fresh clone of commit ``a1982af`` with an empty
``build/`` folder. This host has 15 cores of an ``AMD EPYC`` and 47 GB of
memory, and its detailed router ran at the speed of the earlier records
(partition 1 h 3 min, top 55 min), not at the 2.2 times slower speed of
``runs/signoff_02_rebuild.rst``. The thread counts are the recorded ones.

Frozen levels
-------------

The frozen partition (cluster-25) and the partition's kit update
(cluster-26) came out byte for byte as cluster-23 and cluster-24. Their
final netlists and DEF files have the digests recorded in
``runs/signoff_02_rebuild.rst``:

.. code-block:: text

   0da9264b702b1c6f8716280f4b478cd2cf848233b67f89b0bd92efdd2e0bbfad rem_cluster/eco/6_final.v
   363ab36a27e9580e5865f49af2b667eff6581ae1ed553be471c7d1bb0e68beb9 rem_cluster/eco/6_final.def
   2294831fa49e918a71282d684fc1d1757ca093f4ed942a06f71780371e8a404c rem_cluster/update/6_final.v
   eefc8a5cf8294a90863f989786806fd9584fad2f4a917d6150d2a672c338110a rem_cluster/update/6_final.def

The frozen top (slice-34) took 1 h 54 min (slice-31: 1 h 56 min). Its
router's first pass ended with the same 14,708 violations as slice-30e and
slice-31 and reached 0 in 54 min 53 s. Both repair rounds made the same
changes as before, and the final netlist and DEF, for later rebuilds to
compare against, are:

.. code-block:: text

   9ed5f5e605a7c5c3e0414ba4ed92ea890d1dcea5b8d9cc4189bba7eeeb0321d2 rem_slice/eco/6_final.v
   e5c960b36b1266b3ea697588d0ec7e8088c2f11807df5e235f627792448b5b40 rem_slice/eco/6_final.def

Sign-off of the frozen partition and top, and of the partition's kit
update, gave ``SIGNOFF PASS`` with every figure equal to cluster-20,
slice-30e and cluster-22 (the ``record`` check passed at each):

.. code-block:: text

   SIGNOFF PASS rem_cluster_update: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rem_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rem_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of the frozen set (``scripts/own_checks.sh frozen``) all
pass, 11 of 11. Flat timing ran for the first time in the form that reads
the flop Liberty without the clock gates' ``when`` conditions. Every one of
the 44,258 SI pins now has a hold check in every session, and the slacks are
those of slice-30e:

.. code-block:: text

   flat: 44258 SI pins, 0 of them without a hold check
   flat: slow func: worst setup slack 4.0 ps, worst hold slack 24.1 ps
   flat: fast func: worst setup slack 184.4 ps, worst hold slack 5.7 ps
   flat: fast shift: worst setup slack 752.1 ps, worst hold slack 5.7 ps
   power: idle over full load 8.88%, limit 15.0%

Kit update of the top
---------------------

``make slice-update`` (8 threads) took the frozen top through its four
rounds on cluster-26's views, with the stage that reads the SPEF before the
SDC in every round. So the first round now sees the port budgets that
sign-off sees, and the rounds differ from slice-32, whose first two rounds
read the SDC first.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Round
     - Slow setup before and after
     - Changes
   * - slice-35u1
     - -28.9 ps at 28 endpoints, +5.6 ps
     - one ``SDFHx1`` to ``SDFHx2`` for a slew limit, ``OR3x1`` to ``x2``,
       two threshold swaps, one clock buffer splitting a leaf with a sink
       over 60 ps; 3 cells legalized and rerouted to 0 violations
   * - slice-35u2, slice-35u3
     - +5.4 ps, +5.4 ps
     - none
   * - slice-35
     - +5.4 ps, +21.4 ps (target 20 ps)
     - 18 threshold swaps and upsizings on the stream-input, bank and
       report-FIFO paths; 1 cell legalized and rerouted to 0 violations

.. code-block:: text

   update: before, slow max: worst slack -28.9 ps at u_merge/u_fifo/g_entry[5].word[18]$_DFF_P_/D
   eco: u_crossbar/_2024_ OR3x1_ASAP7_75t_SL -> OR3x2_ASAP7_75t_SL (stage 69.9 ps), u_merge/u_fifo/g_entry[5].word[18]$_DFF_P_/D slack -28.9 -> 0.7 ps, hold 6.7 ps
   eco: u_ingress/hold9342 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L (stage 39.9 ps), u_ingress/g_entry[1].u_gate/u_icg/ENA slack 5.4 -> 16.1 ps, hold 6.7 ps
   update: after the swaps, slow max: worst slack 21.4 ps at scan_out[3]
   update: after the swaps, fast min: worst slack 6.7 ps at u_fanout/port_byte[9]$_DFF_P_/SI

``scripts/eco_changes.py`` on the frozen and final netlists counts 1 cell
added (the clock buffer ``BUFx12``), 0 removed and 22 resized (19 threshold
swaps, and ``SDFHx1``, ``OR3x1`` and one ``NAND2x1`` upsized). The typical
corner (``make slice-update-typical``) reads +109.2 ps setup, +12.8 ps hold
and a worst clock sink transition of 53.9 ps. The final files are:

.. code-block:: text

   e0579cc558ab59458a620f741f21c887f03c37e9bb172180229462d1d11625c0 rem_slice/update/6_final.v
   a3aa535f747276f231e8a6e6cc01c054720286cbc1d451bc348154b118e68ed7 rem_slice/update/6_final.def

Sign-off of the top's kit update
--------------------------------

``signoff run -j 10 signoff/rem_slice_update.toml --record`` on slice-35
passed in 48 min, and ``runs/signoff.csv`` holds its figures. The
``[frozen]`` check holds logic, pins and outline, and counts 1 cell added,
0 removed, 22 resized, 2 moved and 109 nets rerouted.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2902 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rem_slice_update: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - slice-32u3
     - slice-35
   * - Setup, func, SS, TT and FF
     - +5.5, +125.8 and +173.6 ps
     - +19.7, +109.2 and +154.3 ps
   * - Hold, SS, TT and FF (both modes)
     - +24.4, +12.5 and +6.7 ps
     - +24.5, +12.8 and +6.9 ps
   * - Setup, shift, SS
     - +622.5 ps
     - +622.5 ps
   * - Worst slew, SS and FF
     - 318.6 and 319.5 ps
     - 318.6 and 319.5 ps
   * - Clock slew (TT), port skew (SS)
     - 53.9 ps, 42.4 ps
     - 53.9 ps, 42.4 ps
   * - IR drop, VDD
     - 1.47%
     - 1.47%
   * - Cells added, removed, resized, moved; nets rerouted
     - 4, 0, 13, 1; 70
     - 1, 0, 22, 2; 109
   * - Power (workload, TT)
     - 146.8 mW
     - 146.8 mW
   * - Cell area
     - 6,281.2 um²
     - 6,280.8 um²

The top's own checks of the update set pass: outline, SLVT 17.52% (6,816 of
38,906), 0 banned instances, x-propagation, and all 20 chains shift. Flat
timing on sign-off's netlists and parasitics of slice-35 and cluster-26
passes where slice-32u3 failed by 7.9 ps:

.. code-block:: text

   flat: slow func: worst setup slack 7.5 ps, worst hold slack 24.5 ps
   flat: fast func: worst setup slack 176.3 ps, worst hold slack 6.9 ps

Idle power on the same netlists passes too, so all 11 own checks of the
update set pass:

.. code-block:: text

   power: idle over full load 8.92%, limit 15.0%

Lane times
----------

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Step
     - Started
     - Took
     - Before
   * - ``make cluster-abstract NUM_CORES=14``
     - 01:22
     - 1 h 13 min
     - 1 h 25 min (cluster-21)
   * - ``make cluster-update NUM_CORES=4``
     - 02:35
     - 5 min
     - 9 min (cluster-24)
   * - ``make slice-update-views``
     - 02:40
     - 2 min
     - 4 min
   * - ``signoff_all.sh update rem_cluster`` (4 threads)
     - 02:42
     - 54 min
     - 1 h 40 min (cluster-24)
   * - ``signoff_all.sh frozen rem_cluster`` (4 threads)
     - 03:36
     - 60 min
     - not finished before
   * - ``make slice-eco SLICE_CORES=12``
     - 02:35
     - 1 h 54 min
     - 1 h 56 min (slice-31)
   * - ``signoff_all.sh frozen rem_slice`` (8 threads)
     - 04:36
     - 1 h 56 min, of which sign-off 65 min
     - not run before
   * - ``make slice-update SLICE_CORES=8``
     - 04:29
     - 1 h 5 min
     - not timed
   * - ``signoff run -j 10 signoff/rem_slice_update.toml --record``
     - 05:34
     - 48 min
     - 44 min (slice-32u3)

The top's kit-update sign-off was run by hand, outside ``make signoff``,
whose top lane was stopped while ``make slice-update`` ran and left that
step to finish (so the run's summary ends with "a step failed"). It ran
with ``--record``, because the figures in ``runs/signoff.csv`` were slice-32u3's,
so the plain run in ``make signoff`` would have failed its ``record`` check
on the new database. Its own checks of the top ran beside it
(``scripts/own_checks.sh update top``, with 43 min of scan shift), and the
sign-off group after it. ``make handoff`` on the kit-update databases
then failed its own comparison at the top's slow corner in both modes: the
written SDC, timed in sta on the netlist, gives one figure different
from the sign-off SDC's, the hold slack at ``s_axis_tvalid`` (79.1 ps in
``func``, 91.2 ps in ``shift``). Its cause was not looked into.
``signoff run --release`` was not run. The critical path (frozen partition, frozen top, the top's
kit update, its sign-off and own checks) took about 5 h 40 min on this
host.

Flat timing's fault runs
------------------------

``tests/faults/flat_timing.sh`` on slice-34's routed top before repair and
cluster-25 missed its first case with the check as committed in
``a1982af``. With the top's parasitics 200 times too heavy, 10 SI pins read
hold slacks above 1e6 ps, which the check took for pins without a hold
check, so it failed on them before it reported setup. The check now takes a
pin as unchecked only at the tool's infinite slack (above 1e20 ps), and the
fault run on the same files catches all four faults:

.. code-block:: text

   FAULT CAUGHT: flat_timing.tcl fails on setup with the top's parasitics 200 times heavier (-48281821.6 ps, was 2.8 ps)
   FAULT CAUGHT: flat_timing.tcl cannot run without the partition's parasitics
   FAULT CAUGHT: flat_timing.tcl rejects the scan inputs' false path where SE is not held at 0
   fault:   CHECK FAIL: fast shift: 1 SI pins without a hold check, first active_tail[0]$_SDFFE_PP0P_/SI
   FAULT CAUGHT: flat_timing.tcl finds the SI pin without a hold check

The own checks of both sets above ran with the earlier threshold. No SI
pin of slice-34 or slice-35 read a slack above 1e6 ps, so the threshold
did not decide any of their results.
