Kit update of the top (slice-32u1 to slice-32u3, slice-32)
==========================================================

``make slice-update`` takes the frozen top (slice-30e, rebuilt identically
as slice-31 from the frozen design ``9200e58``) to the updated kit, on the
partition views that ``make slice-update-views`` wrote from cluster-22's own
extraction. It runs four rounds, each on the round before's database and
extracted wires, on 8 threads. The frozen
top holds no banned master, so neither round swaps one.

Cause
-----

With the updated rules and views, the frozen top missed setup at the slow
corner by 38.1 ps at 31 endpoints, most of them on the long wires from the
partitions' scan outputs to the south edge and into the report FIFO. Hold
at the fast corner read -2.0 ps at ``u_merge/output_valid``. A scratch
measurement before cluster-22, on the frozen views and the flow's resolved
SDC, had read -28.9 ps at 30 endpoints, the worst at the report FIFO.

.. code-block:: text

   update: before, slow max: worst slack -38.1 ps at scan_out[9]
   update: before, fast min: worst slack -2.0 ps at u_merge/output_valid$_SDFF_PN0_/D
   update: before, 31 setup endpoints below 0 at the slow corner

The worst paths run from a partition's clock pin through its
``scan_out`` arc (640 ps with the late derate), a ``BUFx3``, a ``BUFx16f``
and about 90 ps of wire into the port, whose 500 ps output budget then
leaves nothing.

Fix
---

Round one (slice-32u1): one scan flop upsized for the slew limit
(``SDFHx1`` to ``SDFHx2`` in bank 3), two hold buffers, seven threshold
swaps and one upsizing on the setup paths, one clock buffer from the clock
net split, and a ``BUFx12f`` halfway along the last wire into
``scan_out[3]``, where no swap helped (-0.7 ps, last wire 91.0 ps). 48 nets
were routed again to 0 violations in 17 min 38 s.

.. code-block:: text

   eco: wire1612 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL (stage 44.3 ps), scan_out[3] slack -11.6 -> -0.7 ps, hold 6.0 ps
   eco: no swap helps scan_out[3] at -0.7 ps
   update: scan_out[3] at -0.7 ps, its last wire 91.0 ps, split by update1_port_buffer_0 BUFx12f_ASAP7_75t_L
   eco: detailed route left 0 violations (build/rem_slice/reports/asap7/rem_slice/update1/eco_route_drc.rpt)

Round two (slice-32u2) started at +0.7 ps and made two threshold swaps, with
no cell moved and no net routed again:

.. code-block:: text

   update: before, slow max: worst slack 0.7 ps at u_merge/u_fifo/g_entry[5].word[18]$_DFF_P_/D
   update: after the swaps, slow max: worst slack 6.7 ps at s_axis_tready
   update: after the swaps, fast min: worst slack 6.0 ps at u_ingress/entry_keep[1][2]$_DFFE_PP_/D

Sign-off on slice-32u2 then failed setup at the slow corner by 12.8 ps, at
two endpoints (``report_ready`` into the clock gate ``u_merge/u_output_gate``,
and ``u_merge/report_data[36]`` at -0.5 ps):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 137 s
           fail setup/func/SS: -0.012692 ns (at least 0), report_ready to u_merge/u_output_gate/u_icg/ENA; 2 of 19373 endpoints miss, by 0.01307 ns in all

The repair session had read the SDC before the SPEF. The SDC picks the
register nearest the mean clock arrival as the reference of every port
budget when it is read, so it picked one on a tree without wire parasitics
(``g_bank[0].u_bank/bounds_rdata[12]``, 620.8 ps on the final wires, against
a mean of 651.2 ps), and the input budget of ``report_ready`` counted from
an arrival 32.9 ps too early. The session saw +20.2 ps on the path where
sign-off saw -12.8 ps. Read after the SPEF, the same SDC gives sign-off's
-12.8 and -0.5 ps. The stage now reads the wires first, and a third round
(slice-32u3) on slice-32u2 made two threshold swaps:

.. code-block:: text

   update: before, slow max: worst slack -12.8 ps at u_merge/u_output_gate/u_icg/ENA
   eco: hold8626 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L (stage 58.9 ps), u_merge/u_output_gate/u_icg/ENA slack -12.8 -> 2.8 ps, hold 6.7 ps
   eco: u_merge/place6557 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL (stage 46.6 ps), u_merge/u_output_gate/u_icg/ENA slack 2.8 -> 12.5 ps, hold 6.7 ps
   update: after the swaps, slow max: worst slack 5.4 ps at u_ingress/g_entry[1].u_gate/u_icg/ENA

The first two rounds were run with the SDC read first, so they repaired the
port paths against that early reference, and the third round finds what
they left.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Attempt
     - What it did
     - Result
   * - 1
     - Extracted in the repair session
     - The router counted 569,685 violations at 30% of its first pass;
       stopped
   * - 2
     - Extraction apart, on views written from a partition database with
       40 open nets (cluster-22c)
     - The router was back to 115 violations at 30%; stopped, since the
       views were wrong
   * - 3
     - As above on cluster-22's views
     - The kernel stopped the detailed router at 21 GB (exit 137, out of
       memory) beside a sign-off run and a Verilator build
   * - slice-32u1, slice-32u2
     - As above with the port buffer, alone with the partition's sign-off
     - both rounds complete; sign-off fails setup by 12.8 ps
   * - slice-32u3
     - Third round, with the SPEF read before the SDC
     - two threshold swaps, +5.4 ps; ``SIGNOFF PASS``, but flat timing
       -7.9 ps
   * - slice-32
     - Fourth round to a 20 ps target
     - see below

Changes
-------

``scripts/eco_changes.py`` on the frozen and final netlists:

.. code-block:: text

   eco_changes: 38917 instances in build/rem_slice/results/asap7/rem_slice/eco/6_final.v, 38921 in build/rem_slice/results/asap7/rem_slice/update/6_final.v
   eco_changes: added 4, removed 0, resized 13
     added        1 BUFx12_ASAP7_75t_L
     added        1 BUFx12f_ASAP7_75t_L
     added        2 BUFx2_ASAP7_75t_R
     resized      1 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL (threshold)
     resized      3 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L (threshold)
     resized      1 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L (threshold)
     resized      4 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (threshold)
     resized      1 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL (threshold)
     resized      1 NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L (threshold)
     resized      1 OR3x1_ASAP7_75t_SL -> OR3x2_ASAP7_75t_SL (size)
     resized      1 SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L (size)

The typical corner on the final extraction (``make slice-update-typical``)
reads +125.8 ps setup, +12.5 ps hold and a 53.9 ps worst clock sink
transition. SLVT is 17.51% of the logic cells.

Sign-off
--------

``signoff run -j 10 signoff/rem_slice_update.toml --record`` on slice-32u3 gave
``SIGNOFF PASS`` with 30 passed in 44 min. It takes cluster-22's LEF, GDS and
Liberty, and its levels check reads cluster-22's passed run
(``build/signoff/rem_cluster_update/report.json says PASS``). The ``[frozen]``
check holds logic, pins and outline with 0 changes and counts 4 cells added,
0 removed, 13 resized, 1 moved and 70 nets rerouted. ``equiv`` and ``rtl``
prove the netlist against the frozen synthesized netlist and RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Frozen (slice-30e)
     - Kit update (slice-32u3)
   * - Setup, func, SS, TT and FF
     - +8.9, +118.2 and +166.0 ps
     - +5.5, +125.8 and +173.6 ps
   * - Hold, SS, TT and FF (both modes)
     - +24.1, +11.1 and +5.7 ps
     - +24.4, +12.5 and +6.7 ps
   * - Setup, shift, SS
     - +639.3 ps
     - +622.5 ps
   * - Worst slew (SS and FF)
     - under 320 ps
     - 318.6 and 319.5 ps
   * - Clock slew (TT)
     - 50.9 ps
     - 53.9 ps
   * - Port skew (SS)
     - 41.5 ps
     - 42.4 ps
   * - IR drop, VDD and VSS
     - 1.47% and 1.41%
     - 1.47% and 1.41%
   * - Wire capacitance (SS)
     - 70.34 pF
     - 77.36 pF
   * - Power (workload, TT)
     - 146.5 mW
     - 146.8 mW
   * - Cell area
     - 6,280.5 um²
     - 6,281.2 um²

The worst slew is 0.5 ps under its limit at the fast corner, on a bank's
internal net (``g_bank[0].u_bank/_2124_/A``). It is the thinnest margin of
the kit update at the top.

Flat timing
-----------

The flat timing check (``scripts/flat_timing.tcl`` on sign-off's netlists and
parasitics of both levels, update set) failed on slice-32u3 at the slow
corner in functional mode, at five endpoints from the stream inputs into
``u_ingress``:

.. code-block:: text

   u_ingress/g_entry[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1407.83 1415.71   -7.88 (VIOLATED)
   u_ingress/entry_keep[1][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1569.40 1576.22   -6.82 (VIOLATED)
   u_ingress/entry_keep[0][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1570.15 1574.84   -4.69 (VIOLATED)
   flat: slow func: worst setup slack -7.9 ps, worst hold slack 24.4 ps

The top's own timing put the worst of them at +5.4 ps. Flat timing counts
the port budgets from the mean clock arrival of every register of both
levels, 706.8 ps at the reference register on this path, where the top
alone counts from its own registers' mean. The partitions' registers sit
deeper in the tree, so the stream inputs' budget starts later there and
the paths from ``s_axis_tvalid``, which carry three hold buffers, lose
13.3 ps. A fourth round (slice-32) repairs the top to a setup target of
20 ps, which covers that difference.
