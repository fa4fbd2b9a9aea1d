rem_cluster sign-off
====================

The partition of runs cluster-10 to cluster-12 finished detailed routing
with no violation, and ``signoff run signoff/rem_cluster.toml --record``
passed every check on its final database and GDS (``make cluster-final``,
12 threads for the final stage, sign-off with ``-j 12``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:12:27, elapsed time = 03:13:30, memory = 13515.68 (MB), peak = 15800.84 (MB)
   SIGNOFF PASS rem_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Detailed route
--------------

After the three slow passes of ``cluster_07_padded_route.rst`` (14,865,
1,928 and 1,446 violations), the fourth pass left 24 and the next four
cleared them. The whole route step took 3 h 15 min on eight threads.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 53,436
   * - M3
     - 110,866
   * - M4
     - 51,975
   * - M5
     - 26,738
   * - M6
     - 5,439
   * - Total, with 488,022 vias
     - 248,455

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ps)
     - +12.3 / +130.6 / +194.6
   * - Hold slack, func, slow / typical / fast (ps)
     - +9.2 / +6.5 / +1.6
   * - Setup slack, shift, slow (ps)
     - +3,612
   * - Clock latency, skew, port skew (ps)
     - 394, 81, 46
   * - Clock slew (ps)
     - 48.6
   * - Placed cells, cell area
     - 44,703, 7,078 um²
   * - Utilization (cells, taps and macros over the core)
     - 67.1%
   * - Power on the workload (typical)
     - 19.17 mW, of which SRAMs 12.49 mW
   * - Static IR drop, fed at the 32 pin shapes of each rail on M6
     - 0.43% (3.0 mV), budget 1.0%
   * - DRC
     - 0 violations, 14,673 markers in the 14 rules that stock blocks break
   * - Coverage, lines and branches
     - 98.2%, 96.4%
   * - Mutants caught, all and control
     - 93.3%, 85.0%
   * - SLVT share of the final netlist (``scripts/check_slvt.py``)
     - 10.31% of 44,703 cells

Notes from the run
------------------

The SRAMs have typical timing views only, so paths that touch them are
estimates, and their power is what Liberty states. The DRC deck ran on 36 of
the die's 126 windows of 10 um. LVS traced metal and vias to the cells' pins
and took the SRAMs as their LEF pins. The IR figure is the partition's own
drop with ideal supplies at its pins. The equivalence and RTL checks held
``scan_en`` at 0 and did not compare the ``scan_out`` ports, which
``scripts/check_scan_shift.sh`` covers.

Hold at the fast corner is the thinnest margin, +1.6 ps. The top's own flat
timing will add the partition's share of the top's hold paths, and the help
text of the sign-off command reports 4 to 6 ps worse hold inside a block when
timed flat, so flat timing of the routed slice must be read before the top
is signed off.

The own checks on the final database: the floorplan and scan check passes
(8,344 scan flops on four chains within ``clk``), and the SLVT share is
10.31%. Idle power and flat timing need the routed top and were not run.
