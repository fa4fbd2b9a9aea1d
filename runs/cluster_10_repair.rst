Repair of the routed partition (cluster-17)
===========================================

The routed partition of cluster-16 missed setup by 0.7 ps at one endpoint
of the column eject select (func, slow). The repair stage
(``make cluster-eco``, ``flow/rem_cluster/eco.tcl``) reads the routed
database with the flow's SPEF at both corners and walks the worst setup
path, slowest stage first. It tries each cell in a lower threshold voltage
of its own size before a larger drive, and keeps a change only if the
endpoint gains and hold stays above 5 ps.

First try: upsizing
-------------------

The first form of the stage upsized the slowest stage, the ``NOR2x1`` ahead
of the eject select's fanout buffer, to ``NOR2x2``. It fitted in place
(no displacement), and 20 nets were routed again with their five
neighbours. The detailed router still ran a full first pass over the
partition: 56 min on ten threads, ending with 1,646 violations, and its
second pass had reached 10% after 6 min. It was stopped there. At the
cluster-16 rates (51, 36 and 19 min for the next passes) it would have
taken about three hours for one cell.

.. code-block:: text

   eco: _46078_ NOR2x1_ASAP7_75t_R -> NOR2x2_ASAP7_75t_R (stage 94.1 ps), g_column[0].u_column.hit_context[23]$_DFF_P_/D slack -0.7 -> 33.8 ps, hold 8.4 ps
   [INFO DRT-0199]   Number of violations = 1646.

Threshold swap
--------------

A swap to another threshold voltage keeps the cell's footprint and pins,
since the kit's flavors differ only in their implant, so the routed wires
stand and only the GDS is written again. The stage now tries those first
and routes again only around a cell whose footprint changed:

.. code-block:: text

   eco: before, slow max: worst slack -0.7 ps at g_column[0].u_column.hit_context[23]$_DFF_P_/D
   eco: _47176_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L (stage 103.2 ps), g_column[0].u_column.hit_context[23]$_DFF_P_/D slack -0.7 -> 23.8 ps, hold 8.4 ps
   eco: _47150_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L (stage 103.0 ps), g_column[0].u_column.hit_context[29]$_DFF_P_/D slack 2.9 -> 27.3 ps, hold 8.4 ps
   eco: after the swaps, slow max: worst slack 6.3 ps at u_queue.g_bank[2].g_row[0].u_entry_gate.u_icg/ENA
   eco: 2 cells swapped, 0 of them to a new footprint

The stage, the flow's final report and the GDS took 9 min on four threads.
The partition's timing views written from the repaired database are the
same, byte for byte, as those from cluster-16, so the top's run (slice-22),
which started on the latter, needs no change.

The reroute path of the stage is kept for changes of footprint, shared with
the top's repair stage (``flow/common/eco_route.tcl``). It legalizes with
the flow's one-site padding, which the top's stage lacked when it stopped
twice with DRT-1231 (slice-17, slice-18), and if the router still stops so,
it unroutes the nets of the pins that it names and runs again.

Sign-off
--------

``signoff run -j 4 signoff/rem_cluster.toml --record`` on the repaired
database took 92 min beside the top's detailed route:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3510 s
   PASS  drc          3 of 3 items passed, 5226 s
           note: the deck ran on 36 of the die's 152 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5495 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rem_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-16
     - cluster-17
   * - Setup, func SS (ps)
     - -0.7
     - +6.3
   * - Hold, func FF (ps)
     - +8.4
     - +8.4
   * - Lines and branches, own bench
     - 97.3%, 95.6%
     - 98.4%, 96.7%
   * - Mutants, all and control (own bench alone)
     - 73.3%, 55% (bench of 09ff142)
     - 100%, 100% (96.7%, 90.0%)
   * - Static IR drop, power
     - 0.51%, 19.15 mW
     - 0.51%, 19.15 mW
