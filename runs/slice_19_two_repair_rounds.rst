Two repair rounds on the routed top
===================================

slice-28e2, one repair stage on slice-28's routed database, passed setup
in sign-off but missed hold by 11.0 ps at partition outputs
(``runs/slice_18_repair_capacitance_and_scan_inputs.rst``). The stage was
run again from slice-28's routed database in two rounds (``make slice-eco``,
now ``slice-eco1`` then ``slice-eco``), on twelve threads, alone on the
machine apart from sign-off's timing groups on the first round's result.

Why the partitions were clocked sooner
--------------------------------------

The flow's SPEF gives ``clk_partition_centre_net`` 51.76 fF on slice-28 and
44.97 fF after one repair round, in slice-28e2 and again in the first round
here (eco1). Its coupling, summed over each other net:

.. code-block:: text

   slice-28 (base)                      after one round (eco1)
   9.92 fF  net12701                    -
   8.59 fF  net2635                     8.63 fF  net2635
   2.09 fF  u_config/net5663            2.09 fF  u_config/net5663
   2.09 fF  u_merge/_254_               2.09 fF  u_merge/_254_
   1.98 fF  u_config/net5637            1.98 fF  u_config/net5637
   27.35 fF in all                      18.97 fF in all

``net12701`` is the wire from ``wire12702`` (a ``BUFx16f``) to
``u_cluster2/scan_in[1]``, the slow partition input that the stage buffers
halfway (``eco_port_buffer_0``). Its new wires no longer run beside the
partition clock net, and the clock net loses 9.9 fF of coupling. Earlier
records put the change down to neighbouring nets routed again; it is the
stage's own edit of one net. The stage's hold repair works on the
parasitics read before its edits, so it cannot see that change, and the
partitions come out 18 ps sooner.

The stage now runs in two rounds. The second (``eco``) reads the first
round's database and the SPEF of its final report, and repairs what the
first round's wires moved. With nothing to repair it would pass the database
on unchanged.

Why the router left violations
------------------------------

The first attempt of round one stopped in its first pass with DRT-1231 on
two ``SE`` pins of scan flops beside new cells. The stage then took those two
nets' wires off and called ``detailed_route`` again in the same session, as
slice-28e2 had done. That second call began with 1,009 violations, the count
at which the first had stopped, and ended 64 passes later with the same
1,009: 500 shorts, 295 end-of-line keep-outs, 102 spacing and 112 others,
most of them between signal nets on M2 and M3. slice-28e2's 883 violations
had stood unchanged in the same way from the pass at which its first
attempt stopped.

The repair stage now stops on DRT-1231 and ``flow/common/eco_attempts.sh``
runs it again, up to three times, with the stopped attempt's log kept as
``LOG.previous``; the nets of the pins named there lose their wires before
the first pass. It also counts the router's violations in its log. Both
levels' repair stages use it. The first round here ran with that log:

.. code-block:: text

   eco: non-default rule taken off 262 nets
   eco: 123 cells beside the changed ones, 332 nets to reroute
   [INFO DRT-0199]   Number of violations = 1454.     (pass 0)
   [INFO DRT-0199]   Number of violations = 0.        (pass 5)
   [INFO DRT-0267] cpu time = 04:01:12, elapsed time = 00:23:49
   eco: detailed route left 0 violations

against 1 h 38 min and 883 violations in slice-28e2. The tree's
non-default rules came off before routing, a change made after slice-28e2
and run here for the first time; which of the two changes shortened the
route was not separated.

Round one (slice-28e3, variant eco1)
-----------------------------------

The same edits as slice-28e2: one capacitance buffer, two port buffers, 37
hold buffers (hold -4.8 to +5.0 ps on the flow's parasitics), fourteen
threshold swaps and one upsizing; 27 minutes in all. Sign-off's timing
groups on it (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``):

.. code-block:: text

   fail hold/func/SS: -0.012782 ns, u_cluster2/hit_packet[23] to u_crossbar/g_cluster[2].payload[71]$_DFF_P_/D; 43 of 19388 endpoints miss
   fail hold/func/TT: -0.009051 ns, u_cluster0/hit_action[0] to u_crossbar/g_cluster[0].action[0]$_DFF_P_/D; 52 of 19388 endpoints miss
   fail hold/func/FF: -0.00896 ns, u_cluster2/hit_offset[1] to u_crossbar/g_cluster[2].payload[33]$_DFF_P_/D; 82 of 19388 endpoints miss
   figures: setup_slack_ns=0.011219 hold_slack_ns=-0.012782

(shift mode the same), with electrical, clocks and the constraint groups
passing. The flow's own figure at the start of round two was the same
-12.8 ps.

Round two (slice-28e4, variant eco)
-----------------------------------

.. code-block:: text

   eco: 0 pins over their transition limit
   eco: hold repair added 149 buffers, worst hold slack -12.8 -> 5.1 ps
   eco: no swap helps u_cluster2/scan_in[1] at -26.0 ps
   eco: 0 cells resized, 0 clock buffers, 0 port buffers and 149 hold buffers added
   eco: 385 cells beside the changed ones, 467 nets to reroute
   [INFO DRT-0199]   Number of violations = 1268.     (pass 0)
   [INFO DRT-0199]   Number of violations = 0.        (pass 4)
   [INFO DRT-0267] cpu time = 04:10:48, elapsed time = 00:24:12
   eco: detailed route left 0 violations

The setup swaps of this round (three, on the path into
``u_cluster2/scan_in[1]``) answer the flow's SDC, which leaves ``scan_en``
free and so times the core scan inputs at the core clock; sign-off's
functional mode drops that setup and its shift mode times it at 10 ns. The
stage spends threshold swaps on such paths in every round; they are not
needed for sign-off. The partition clock net reads 45.47 fF after this
round (44.97 fF before it), so this round's wires hardly moved it.

Sign-off's timing groups on the result, 8 minutes on eight cores:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row rem_slice:slack: remove the row
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.011196 hold_slack_ns=0.005154

Setup +11.2 ps and hold +5.2 ps at every corner in both modes; the only
failure was the pending row for hold, which was then removed.

After the rounds
----------------

On slice-28e4 with cluster-18's final database, the project's flat timing
(``scripts/flat_timing.tcl``, on sign-off's extracted parasitics of each
corner) passed:

.. code-block:: text

   func slow   setup  +5.2 ps   hold  +14.0 ps
   func fast   setup +194.1 ps  hold   +6.1 ps
   shift slow  setup +660.8 ps  hold  +33.4 ps
   shift fast  setup +775.2 ps  hold  +10.2 ps
   19 of 19 core scan-input endpoints are deselected SI pins

and the SLVT share of the top's final netlist was 18.11% (6,825 of 37,680
cells).

The first whole ``signoff run --record`` on slice-28e4 failed crossings:
the 16 paths from ``scan_in`` to the partitions' ``scan_in`` pins, which the
functional SDC now takes out of timing, read as asynchronous. They are held
by ``scan_en`` low in functional mode, so ``signoff/rem_slice.toml`` lists
them as a static crossing in that mode, and ``--only crossings`` then
passed. That run was stopped once crossings had failed; the groups that its
console had shown passing by then were lock, placement, size, grid,
structure, design, parasitics, electrical, slack, corners, equiv,
exceptions, constrained, clocks and sdc. Its log was lost with the machine.
The second whole run, and the scan shift and idle power checks beside it,
ended when the machine was shut down, and the databases of slice-28 and its
rounds went with it. No whole run of the repaired top has finished.

The top from synthesis on the new views (slice-29)
--------------------------------------------------

On a new machine, the partition was built again from the committed files
(cluster-19, every stage's figure as cluster-18) and the top taken from
synthesis to global route on its views, which carry the partition's
on-chip variation (``make slice-grt SLICE_CORES=12``, 41 minutes). From the
flow's global-route log and metrics:

.. code-block:: text

   clock tree:    25 clock nets split; 5670 hold buffers (715 on slice-28)
   global route:  1285 hold buffers (457 on slice-28); hold +14.0 ps
                  setup -47.6 ps, 3 endpoints, worst u_cluster2/scan_in[1]
                  overflow 0 on M1 to M7; 483,734 um of wire

The views with on-chip variation give the partitions' outputs earlier
minimum arrivals, so hold repair at the partition outputs takes about eight
times the buffers. The setup misses are the core scan inputs, which the
flow's SDC times at the core clock with ``scan_en`` free and sign-off does
not (see the repair rounds above). Detailed routing was not started within
the session, so this top has no routed figure.
