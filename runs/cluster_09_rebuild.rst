Partition rebuilt from the changed RTL (cluster-14 to cluster-16)
=================================================================

The partition was built again from the RTL with the suffix and hold flags
and the new ``hit_hiwater`` rule, at the same 54% starting utilization
(45,138 cells, outline 73.008 x 182.520 um). Placement closed at +126.3 ps
(cluster-14), global route at -5.9 ps with no overflow (cluster-15), and
detailed route on eight threads ended with no violation after 2 h 57 min
(16,509 violations after the first pass). ``signoff run
signoff/rem_cluster.toml --record`` on the final database:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 200 s
           fail setup/func/SS: -0.000709 ns (at least 0), g_group[22].u_group.hit0_valid_q$_SDFF_PN0_/QN to g_column[0].u_column.hit_context[23]$_DFF_P_/D; 1 of 17942 endpoints miss, by 0.000709 ns in all
   FAIL  mutants      0 of 2 items passed, 2315 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
           fail control: 55 % (at least 70), 11 of 20 caught
   SIGNOFF FAIL rem_cluster (not signed off): 25 passed; failed: mutants, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-13 (frozen RTL)
     - cluster-16
   * - Setup, func SS (ps)
     - +12.3
     - -0.7
   * - Hold, func FF (ps)
     - +1.6
     - +8.4
   * - Utilization after route
     - 67.1%
     - 66.1%
   * - Static IR drop
     - 0.43%
     - 0.51%
   * - Power
     - 19.17 mW
     - 19.15 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean

The one miss is the column eject select: group 22's first hit field runs
through the column's pick chain, now longer by the held-bit test, to a
buffer with a fanout of 63 and the column's context register. The
``NOR2x1`` ahead of that buffer has a 166 ps edge. A resize on the routed
database would close it. The partition has no repair stage yet, so none was
made. The mutant figures come from the bench of ``09ff142``, which did not
yet hold the tests added for the new RTL's survivors.
