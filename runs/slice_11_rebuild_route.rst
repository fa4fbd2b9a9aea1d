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
route could not end in the time left, and the threads were needed for
the partition.

A map of cell area in 5 um bins of the global-route database points at the
banks. The logic column between each bank's two SRAMs, 10 um wide, holds
cells over 81 to 99% of its area in its middle bins, next to the SRAMs' M4
pins, while the spine centre is at 45 to 75% and most of the channels are
nearly empty. Counted over the whole column (10 um by 33.6 um, halos
included), the four columns hold 40 to 44% cell area after placement and 59
to 63% at global route. Of the 6,650 cells in them at global route, 2,703
are hold buffers, nearly all on the SRAMs' inputs: each bank's two SRAMs
have about 150 inputs facing the column, and the kit's SRAM views ask for
about 50 ps of hold on each, which takes four or five buffers an input when
the SRAM is clocked from the same leaf as the registers that feed it.

The next run should clock each bank's SRAMs earlier than their input
registers, from a net above the register leaf, so that the input hold is
met with few buffers. That moves the same margin from the SRAM input paths
to the read paths, whose data arrive after the SRAM's long clock-to-output,
and so it must be judged at the clock tree step by the hold buffer count and
the setup slack of the SRAM input paths. Trial with a wider column and padded cells
------------------------------------------

A wider column (11.88 um, within the floorplan check's 12 um) and one site
of cell padding in global and detailed placement were tried as slice-14, on
eight threads, with the partition's views now written from its routed
database. It was judged at global route against slice-12:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - slice-12
     - slice-14
   * - 5 um bins over 80% / over 90% cell area
     - 23 / 5
     - 0 / 0
   * - Fullest five bins (%)
     - 100, 98, 97, 96, 91
     - 79, 77, 76, 76, 74
   * - Bank columns, cell area over the whole column
     - 59 to 63%
     - 55 to 57%
   * - Hold buffers, clock tree step and global route
     - 5,211 and 828
     - 5,776 and 810
   * - Setup and hold after repair (ps)
     - +5.5, +15.0
     - +5.6, +15.0
   * - Overflow
     - 0
     - 0

The partition insertion in the routed slow view is 323 to 429 ps, balanced
to 376 ps, and the tree needed eight trunk delay stages instead of ten. The
floorplan check passes with the 11.89 um column. Both changes are kept.

The slice-14 database was then routed in detail on twelve threads (slice-15).
The first pass took 32 minutes and left 14,618 violations, against 15,327 for
slice-12, so the first pass alone does not show the change. The partition
went from a similar first-pass count to none in three further passes, and
the later passes, which the packed bins slowed there, decide this run too.
The run was stopped in its second pass and left no
routed database. The SRAM clock change above was not tried.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14618.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      306    269      0   1516      0    295      0    308
   Short                0   1021     52    585     17    116     50    284
   eolKeepOut           0   2688      0    547      0    480      0    117

No routed figure of the top exists from this run.
