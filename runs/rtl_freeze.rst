RTL freeze
==========

The RTL is frozen at commit ``08d005c``. Its last change guarded the top's
queue assertions until a reset has acted (``gatesim_01_random_start.rst``),
which synthesis removes with the assertions. The partition was built from
this RTL to sign-off (cluster-13), and the top to global route (slice-12).

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um²)
     - Run
   * - ``rem_cluster`` outline
     - 69.984
     - 174.960
     - 12,244.4
     - cluster-13 (sign-off figures ``die_width_um``, ``die_height_um``, ``die_area_um2``)
   * - ``rem_slice`` die
     - 203.634
     - 370.710
     - 75,489.2
     - slice-11 (floorplan script), sign-off figure ``die_area_um2`` of the clock-tree database

``CELLS_PER_CLUSTER`` is 192 at both levels.

Changes after the freeze
------------------------

A second review of the plan found four faults that the frozen RTL shows in
directed tests (``doc/design_review.rst``, R13 and R15 to R17). The RTL was
changed for them in these commits, each with the failing run that asked for
it:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Failing run on ``08d005c``
   * - ``bbd4dd5``, ``f833178``
     - Suffix and hold flags in the cell word, held hits, suffix hits ahead
       of earlier hits of their byte
     - ``counters``: ``[qz].{4,4}q`` missed at offset 20, and
       ``name=admin;.{4,30}username=admin;`` missed at offsets 86 and 80
   * - ``8e19bed``
     - ``hit_hiwater`` only for a last-column hit that waits
     - ``throughput``: 4,558 Mb/s with the rule ending in group 15 (limit
       7,920)
   * - ``27dc6ff``, ``09ff142``
     - Offset expiry in the scrubber, the stream held while the report FIFO
       is full, and the flags carried through the configuration engine
     - ``offset_wrap``: false report at offset 120 for a prefix 65,556 bytes
       back

The partition grows from 40,570 to 45,138 cells (8,344 to 8,780
flip-flops), and its outline, derived at 54% as before, becomes 73.008 x
182.520 um (13,325.4 um²), and the top's die, from the same floorplan
script, 209.682 x 385.830 um (80,901.6 um², slice-19). The routed databases of cluster-13 and slice-16 were built
from ``08d005c`` and do not match the RTL any more.
