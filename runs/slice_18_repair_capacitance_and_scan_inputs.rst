Repair stage with capacitance, and scan inputs in functional timing
====================================================================

The repair stage (``flow/rem_slice/eco.tcl``) was run again on slice-28's
routed database, alone on the machine, after two changes below. Flat
timing, idle power and the functional constraints were taken up beside it.

Capacitance repair
------------------

Sign-off of slice-28 found ``u_config/_1261_/Y`` (an ``AOI21x1`` at the SL
threshold) driving 23.56 fF against its 23.04 fF limit. The repair stage
reported no pin over its capacitance limit. A session that loads the routed
database as the stage does showed why:

.. code-block:: text

   report_check_types -max_capacitance -violators      (nothing at either corner)
   report_check_types -max_capacitance -verbose
     Pin u_config/_1261_/Y ^ (corner fast)
     max capacitance   23.04
     capacitance       23.69
     Slack             -0.65 (VIOLATED)
   sta::max_capacitance_violation_count                0

The net's wire is 22.995 fF in both the flow's SPEF and sign-off's own
extraction, so the parasitics agree and only the violator list misses it.
The stage now takes the worst pin from the verbose report, one at a time,
and mends every pin within 3% of its limit. An inverter or buffer is
upsized. Any other driver gets a buffer beside it that takes all its loads,
since the kit's largest AOI21 has the same 23.04 fF limit at every
threshold. On slice-28 that is one buffer:

.. code-block:: text

   eco: u_config/_1261_/Y 23.69 fF against 23.04 fF, buffered by eco_cap_buffer_0
   eco: worst capacitance after repair: {g_bank[3].u_bank/_3484_/Y} 23.04 15.19

The rest of the stage's log matches ``runs/slice_17_route_and_repair.rst``
(37 hold buffers, hold -4.8 to +5.0 ps, fourteen threshold swaps and one
upsizing), now with 2 port buffers and 332 nets to reroute.

Scan inputs in functional timing
--------------------------------

Flat timing of slice-28 missed setup by 53.4 ps at the slow corner, every
miss a core scan input through a partition's hold buffers into a scan
flop's SI. In functional mode ``scan_en`` is held low, so those SI pins are
deselected and the paths are false. The functional SDC now drops setup
from ``scan_in[18:0]`` (hold stays timed, shift mode times setup at 10 ns),
and only where ``scan_en`` is held low, so the flow, which leaves it free,
still times and repairs them. ``scripts/flat_timing.tcl`` checks in each
functional session that every endpoint these inputs reach is an SI pin whose
flop has SE at 0:

.. code-block:: text

   flat: 19 core scan inputs reach 19 endpoints, 0 of them other than a deselected SI pin
   flat: slow func: worst setup slack -17.5 ps, worst hold slack 10.1 ps

With ``SLICE_SCAN_FREE=1`` (``scan_en`` not held) the same session fails,
as ``tests/faults/flat_timing.sh`` now expects:

.. code-block:: text

   flat: 19 core scan inputs reach 19 endpoints, 19 of them other than a deselected SI pin
   CHECK FAIL: slow func: the core scan inputs' false path is not true, scan_in[18] -> u_fanout/port_byte[5]$_DFF_P_/SI (and 18 more)

That case was run on its own; the whole fault script was not run again.
The -17.5 ps left on slice-28 is ``u_merge/report_data[21]``, which the
repair stage's swaps mend on its own timing (-17.5 to +17.5 ps).

Idle power
----------

``scripts/check_idle_power.py`` on slice-28's routed netlist and SPEF with
cluster-18's, before the repair stage: the workload passes on the netlists,
and idle over full load is 8.97% (full window 59.4 mW of standard cells,
idle 5.3 mW), against 15%. The repair stage adds 40 buffers to about
119,000 cells, and the figure was not taken again on its netlist.

Reroute
-------

The reroute ran alone on twelve threads. Its first pass left 2,214
violations and its second 919; in the third the router stopped on
``DRT-1231`` at ``u_merge/u_fifo/g_entry[2].word[23]$_DFF_P_/SE``, a pin
of a net the stage had not touched. ``flow/common/eco_route.tcl`` took that
net's wires off and routed again from the first pass, which then left 3,087
violations, and 1,804 after the second, nearly all metal spacing on M1
(688) and M2 (989):

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   Metal Spacing      688    989     22      0      5      0      0
   Short                0     11     11      0      1      0      2
   eolKeepOut           0     18      6      0     11      0      0

Iterations 3 to 64 left 883 violations, unchanged from the fifth on, and
the router stopped there:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     V4
   Metal Spacing      344    494      9      1      0
   Short                0      7      7      0      0
   [INFO DRT-0267] cpu time = 18:08:15, elapsed time = 01:38:19, memory = 21257.69 (MB), peak = 25219.03 (MB)

Every violation in ``eco_route_drc.rpt`` lies between a supply rail and a
clock net (334 nets, 256 of them clock nets and 239 holding the tree's
non-default rule, of 262 such nets in the design). The DEF shows 763 nets
with new wires against the 332 the stage took off, 193 of them clock nets.
The likely cause is that the router ripped up clock nets read back from the
database and could not route them again with double spacing beside the
rails. The stage now
takes the non-default rules off before it routes (a test session cleared
all 262); it has not been run again with that change.

The stage's last lines failed (``file copy`` of the SDC), because
``eco.tcl`` was edited while the stage ran and OpenROAD reads its script as
it goes. The database had been written, and its SDC is the one the stage
reads, so ``do-6_report`` and ``do-gds`` were run on it by hand.

Sign-off of the repaired top, timing only
-----------------------------------------

``signoff run -j 6 signoff/rem_slice.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the repaired top (8 minutes):

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row rem_slice:electrical: remove the row
   OPEN  slack        36 of 42 items passed
           fail hold/func/SS: -0.011003 ns, u_cluster2/hit_packet[23] to u_crossbar/g_cluster[2].payload[71]$_DFF_P_/D; 42 of 19388 endpoints miss, by 0.2025 ns in all
           fail hold/func/TT: -0.008491 ns, u_cluster0/hit_action[0] to u_crossbar/g_cluster[0].action[0]$_DFF_P_/D; 47 of 19388 endpoints miss
           fail hold/func/FF: -0.008516 ns, u_cluster0/hit_action[0] to u_crossbar/g_cluster[0].action[0]$_DFF_P_/D; 70 of 19388 endpoints miss
   figures: setup_slack_ns=0.010288 hold_slack_ns=-0.011003

(shift mode gives the same hold misses.) Setup now passes in every mode and
corner, with the scan inputs out of functional setup and the stage's swaps,
and so do slew and capacitance. Hold at the partitions' outputs got worse.
The worst path compared with slice-28 before the stage:

.. list-table::
   :header-rows: 1

   * - Item, func SS
     - Before the stage
     - After
   * - ``clk_partition_centre`` load
     - 55.24 fF
     - 48.45 fF
   * - ``clk_partition_u_cluster2`` delay
     - 105.7 ps
     - 88.0 ps
   * - Launch at ``u_cluster2/clk``
     - 257.7 ps
     - 239.3 ps
   * - Hold slack into ``g_cluster[2].payload[71]``
     - +6.5 ps
     - -11.0 ps

``clk_partition_centre_net`` and the nets to ``u_cluster0`` and
``u_cluster2`` kept their wires (their DEF routes are the same), but sign-off extracted 44.98 fF on ``clk_partition_centre_net`` against
51.76 fF before, since nets beside it were routed again. The partitions are
clocked 18 ps sooner, so their outputs reach the spine's registers sooner.
The stage's 5 ps hold margin cannot cover a change of that size, which only
the extraction after routing shows.

Sign-off's routing check held the non-default nets to the LEF's spacing and
passed, and so did DRC and LVS (``signoff run -j 8 --only routing,drc,lvs``,
48 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 894 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          7 of 7 items passed, 922 s
   PASS  drc          3 of 3 items passed, 2879 s

So the 883 router violations are of the tree's own double spacing only.

Own checks on the repaired top
------------------------------

Flat timing of the repaired netlist and the flow's SPEF with cluster-18's:

.. code-block:: text

   flat: 19 core scan inputs reach 19 endpoints, 0 of them other than a deselected SI pin
   flat: slow func: worst setup slack 5.7 ps, worst hold slack -5.1 ps
   flat: slow shift: worst setup slack 660.8 ps, worst hold slack 33.1 ps
   flat: fast func: worst setup slack 195.3 ps, worst hold slack -3.1 ps
   flat: fast shift: worst setup slack 775.2 ps, worst hold slack 10.2 ps
   CHECK FAIL: slow func: setup 5.7 ps, hold -5.1 ps (and 1 more)

SLVT share of the repaired netlist: 6,823 of 37,531 standard cells, 18.18%.
Scan shift on the repaired database with cluster-18's passes, with every
chain of both levels shifting (``CHECK PASS``, 45 minutes), so the buffer
added on ``u_cluster2/scan_in[1]`` and the hold buffers keep the chains
whole. Idle power was not run on it.

.. list-table:: slice-28 before and after the repair stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off setup, func SS
     - -34.4 ps
     - +10.3 ps
   * - Sign-off hold, worst corner
     - -4.8 ps (FF, 7 endpoints)
     - -11.0 ps (SS, 42 endpoints)
   * - Partition input edge
     - 135.9 ps
     - passes (120 ps limit)
   * - ``u_config/_1261_/Y``
     - 23.56 fF
     - passes (23.04 fF limit)
   * - Flat setup, slow func
     - -17.5 ps (-53.4 ps with scan inputs timed)
     - +5.7 ps
   * - Flat hold, fast func
     - -1.1 ps
     - -3.1 ps

The next repair round needs a hold margin that covers the reroute's change
to the partitions' clock, or a reroute that leaves the nets beside the
partition clock net alone; the rules change above should cut the rip-up.

A quick test of a fix without new wires was run in a session that loads the
repaired database as the repair stage does, with sign-off's extracted SPEF
and the flow's SDC (scan inputs still timed there, so its setup figure is
not sign-off's). Swapping the four ``clk_partition_u_cluster*`` buffers
from LVT to RVT delays the partitions' clock:

.. code-block:: text

   judge: before setup -51.8 hold -11.0
   judge: partition buffers R setup -32.2 hold -3.7
   judge: partition buffers SL setup -62.5 hold -21.7

The swap wins 7.3 ps of hold and leaves -3.7 ps, so it does not close hold
alone, and it was not applied.

Later findings
--------------

Two readings above were corrected by the next runs
(``runs/slice_19_two_repair_rounds.rst``). The 9.9 fF of coupling that
``clk_partition_centre_net`` lost came from one net, the wire into
``u_cluster2/scan_in[1]`` that this stage buffers, not from neighbouring nets
routed again. The 883 router violations stood unchanged from the pass at
which the first routing attempt stopped on DRT-1231, since the stage routed
again in the same session. A route of the same edits with the rules taken
off and without that second call ended with none, so the earlier reading,
that the router could not route the clock nets again with double spacing,
is not borne out; which of the two changes mattered was not separated.
