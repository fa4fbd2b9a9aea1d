rem_slice rebuild after the crossbar change
===========================================

The top was synthesized again from the RTL with the crossbar change of
``slice_rtl_01_crossbar.rst`` and taken through placement, clock tree and
global route on four threads (slice-11, slice-12), with the partition's
views written from the partition's clock tree database (cluster-11).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-05 to slice-09
     - slice-11, slice-12
   * - Top's own cells after synthesis
     - 31,388
     - 26,521
   * - Partition insertion in its slow view (ps)
     - 394 (placed views)
     - 344 to 474, balanced to 409
   * - Trunk delay stages ahead of the top's tree
     - 
     - 10 (top registers at 649 ps)
   * - Hold buffers at the clock tree step
     - 5,829
     - 5,211
   * - Setup and hold after global route (ps)
     - +1.7, +15.0
     - +5.5, +15.0

The clock nets that ``post_cts.tcl`` adds had the names of their buffers,
which stopped every netlist reader of sign-off (``Cannot add cell
`\clk_delay_0' because a signal with the same name was already created``).
The nets now take a ``_net`` suffix. The global-route database of this run
was built before that change and had its 14 nets renamed by
``flow/rem_slice/rename_clock_nets.tcl`` before detailed routing.

Detailed route
--------------

Detailed routing ran on six threads. The first pass took 67 minutes and
left 15,327 violations, about the same count as the partition's first pass
on a design with fewer cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15327.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      324      0    290      0   1428      0    197      0    371
   Short                0      1   1202     75    578     16     98     54    276
   eolKeepOut           0      0   2715      0    703      0    392      0    153

The run was stopped in its second pass, since at the partition's rate the
route could not end within the session, and the threads were needed for
the partition.

A map of cell area in 5 um bins of the global-route database points at the
banks. The logic column between each bank's two SRAMs, 10 um wide, holds
cells over 81 to 99% of its area in its middle bins, next to the SRAMs' M4
pins, while the spine centre is at 45 to 75% and most of the channels are
nearly empty. Counted over the whole column (10 um by 33.6 um, halos
included), each bank has 1,480 to 1,860 cells in it, 59 to 63% of the area,
of which only 50 to 140 are hold buffers. The placer pulls the bank's own
logic to the SRAM pins, and the rows left between the halos fill up. The next
floorplan should give the column room (a wider column, within the check's
12 um, or a partial placement blockage that caps its density) and be
judged at global route and in the first detailed pass.

No routed figure of the top exists from this run.
