rem_cluster route with padded cells
===================================

The first detailed route of the partition (cluster-09) left 15,999
violations after its first pass, most of them end-of-line keep-outs and
spacing on M2, and its second pass was too slow to finish. This run
(cluster-10 to cluster-12 and its route) changed two things and rebuilt the
partition from synthesis on eight threads:

- One placement site of padding on each side of every cell, in global and
  detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), with the target density raised
  from 0.62 to 0.70 to hold the padded area.
- Global-route adjustments of 0.45 on M2, 0.35 on M3 and 0.15 on M4 to M6,
  set in ``PRE_GLOBAL_ROUTE_TCL``, in place of the platform's 0.25 on every
  layer.

Global route
------------

The adjustments moved wire from M2 to M4 and M5 as intended, with no
overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, cluster-09
     - Demand, cluster-12
   * - M2
     - 127,786
     - 108,984
   * - M3
     - 187,493
     - 184,142
   * - M4
     - 49,867
     - 76,439
   * - M5
     - 32,832
     - 51,151
   * - M6
     - 5,369
     - 8,779

Timing after repair at global route was +3.0 ps setup (slow corner) and
+15.0 ps hold (fast corner), with 223 hold buffers added to the 3,634 of the
clock tree step.

Detailed route
--------------

The first pass ended close to the earlier run, and the later passes each
took most of an hour on eight threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Elapsed (min)
     - Violations after it
   * - 0
     - 40
     - 14,865
   * - 1
     - 68
     - 1,928
   * - 2
     - 51
     - 1,446

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1446.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   Metal Spacing       14     21      0    186      0     27      0     12      0
   Recheck              7    224      0    143      0     13      0      0      0
   Short                0     44      2     44      0     17      0      1      0
   eolKeepOut           0    426      0     39      0     44      0      6      0

Diagnosis
---------

A map of cell area in 5 um bins of the global-route database shows the cause
of the slow passes. The partition averages about 59% cell area, but bins in
the array and beside the pin edge between the two SRAMs reach 80 to 92%, the
most that one site of padding allows, while others stay at 40 to 55%. The
bins to the left of the class table also hold 40 to 70 hold buffers each, on
the paths from the table's read data. The padding helped pin access in the
first pass only a little (M2 keep-outs 4,215 against 5,031), so the
violations come from packing rather than from neighbouring pins alone.

The next run should spread the hot bins rather than pad every cell. The
candidates, to be judged at global route, are routability-driven global
placement with the padding kept, and a target density closer to the padded
utilization (about 0.65), which leaves the placer less room to pack the
array.

Not checked
-----------

No routed timing, antenna, DRC or extraction figure of this run is claimed
here until its route ends.
