Scan shift through both levels
==============================

``scripts/check_scan_shift.sh`` was run on the routed partition
(cluster-13, ``6_final.odb``) and on the top's clock-tree database of
slice-14 (``4_cts.odb``), which is the database that slice-16 routes. The
top's chains do not change after the clock tree step, since detailed
placement and routing leave the scan connections as stitched.

.. code-block:: text

   SCAN_WORK=build/checks/scan_shift_cts scripts/check_scan_shift.sh \
     build/rem_slice/results/asap7/rem_slice/base/4_cts.odb \
     build/rem_cluster/results/asap7/rem_cluster/base/6_final.odb

The script traces each chain in the database, writes the netlist without
taps and fill, and shifts a pattern through every chain in Icarus with every
flop unknown at the start. Each chain must give back the pattern after
exactly its length of shifts, with the polarity that the trace predicts.

Result
------

.. code-block:: text

   scan: chain 0 passed: 2086 flops, first bit out after 2086 shifts, 1148 bits matched, inverted 0
   scan: chain 15 passed: 2086 flops, first bit out after 2086 shifts, 1148 bits matched, inverted 0
   scan: chain 16 passed: 2976 flops, first bit out after 2976 shifts, 258 bits matched, inverted 0
   scan: chain 17 passed: 2977 flops, first bit out after 2977 shifts, 257 bits matched, inverted 1
   scan: chain 18 passed: 2977 flops, first bit out after 2977 shifts, 257 bits matched, inverted 1
   scan: chain 19 passed: 96 flops, first bit out after 96 shifts, 3138 bits matched, inverted 0
   scan: every chain of level shifts
   CHECK PASS

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops in chains
     - Cycles simulated
     - Result
   * - rem_cluster alone
     - 4
     - 8,344
     - 2,342
     - every chain shifts
   * - rem_slice with four partitions
     - 20 (16 through the partitions, 3 core, 1 APB)
     - 42,402
     - 3,233
     - every chain shifts

The script took about an hour, most of it in the top's simulation in
Icarus (about 1 s a cycle for the 120,000-cell netlist). The earlier attempt was stopped by a 45-minute
time-out at 2,500 cycles and gave no verdict.

Not checked
-----------

Capture is not simulated, and the shift is run without delays on the clock
tree (flop outputs are delayed by 20 ps against a zero-delay tree). The
final top database is to be checked the same way once it is written.
