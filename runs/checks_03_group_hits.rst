Several hits of one group in the main bench
===========================================

A release run scores mutants by the design's own bench alone. On the
slice-20 databases that left the top at 80.0% of all mutants (24 of 30,
bar 85%) and 70.0% of control mutants (14 of 20, bar 70%). Seven of the
misses lie in the suffix pick, the other-hit pick and the leave count of
``rem_match_group``, and only ``hit_order`` caught them. That run loads
260 configuration words and takes about 5 s, so it stands in the extra
bench, which a release does not count.

The new main run ``group_hits`` puts two, three and four end cells of one
group on one byte. In each of groups 8 and 21 of cluster 0, 12 and 13 of
cluster 1, and 6 and 17 of cluster 2, one or two class cells match every
letter of a sweep, and each other cell of the group matches one letter
alone. Each letter therefore hits the class cells together with one cell
at a new position, so that position is swept as the second of a pair, the
third of a triple or a suffix end ahead of a lower prefix end. In groups 8
and 6 of clusters 0 and 2 the class cell is a prefix end and the others
are suffix ends of the same entry, with bounds of exactly 1, so a suffix
request that followed the prefix of its own byte would miss its report. A
prefix held from group 2 for its suffix in group 3 of cluster 2 checks the
suffix's move ahead of the held hit, and a report end below the suffix
and a pair in group 17 must be dropped as later hits. The letters go once
with idle cycles between them and once back to back. Every report is
checked against the testbench's model, and ``THIRD_HIT_DROPS`` of each
cluster at the end.

The run writes 147 configuration words, checks 154 reports and takes
16,669 cycles.

Mutants
-------

Each of the seven was repeated with ``group_hits`` alone on the mutated
build that sign-off makes, and each fails the run.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Number
     - Mutant
     - First failure in ``group_hits``
   * - 1
     - ``rem_match_group.sv:284``, bit 1 of the first suffix cell stuck at
       0 (cluster 0, group 8)
     - Suffix of cell 66 missing at offset 1
   * - 27
     - ``rem_match_group.sv:348``, ``count_q == 2'd1`` stuck at 0 in the
       leave count (cluster 2, group 3)
     - Suffix of cell 26 missing at offset 2 of ``nnn``
   * - 28
     - ``rem_match_group.sv:274``, ``below_any[j] | cells[a]`` inverted in
       the suffix pick (cluster 2, group 6)
     - Suffix of cell 48 reported at offset 5, not 6
   * - 29
     - ``rem_match_group.sv:286``, ``cells[j] & below_any[j]`` inverted in
       the other-hit pick (cluster 0, group 21)
     - Reports of cells 170, 172 and 173 missing, and three unexpected
       reports, the first from the class cell 168
   * - 101
     - ``rem_match_group.sv:276``, bit 2 of ``hit & ~suffix`` stuck at 1
       (cluster 1, group 12)
     - Report of cell 101 missing
   * - 104
     - ``rem_match_group.sv:276``, ``below_two`` term stuck at 1 (cluster
       1, group 13)
     - Report of cell 111 missing
   * - 105
     - ``rem_match_group.sv:276``, ``below_two`` term stuck at 0 (cluster
       2, group 17)
     - Cell 141 reported in place of cell 137

``signoff run signoff/rem_slice.toml --only bench,mutants -j 2`` then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1117 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2769 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Main bench
     - All (bar 85%)
     - Control (bar 70%)
   * - Before ``group_hits``
     - 24 of 30 (80.0%)
     - 14 of 20 (70.0%)
   * - With ``group_hits``
     - 28 of 30 (93.3%)
     - 17 of 20 (85.0%)

The two misses of all logic are the known survivors 7 and 23, and two of
the three control misses are the survivors 95 and 97, for which the record
of the surviving mutants at the top finds no test within the
specification. Control mutant 109 is caught by the extra run
``long_hold`` alone.

Run time
--------

The main runs were timed one after another with sign-off's Verilator
build, before and after, while a layout run shared the machine. The load
moves the total by several seconds, so each row pairs runs made close
together.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load average
     - Eleven runs
     - Twelve runs
     - ``group_hits``
   * - about 2
     - 34.9 s
     - 34.0 s
     - 1.9 s
   * - about 4
     - 33.9 s
     - 37.7 s
     - 2.4 s
   * - about 13 (sign-off's bench check)
     - 40.4 s
     - 43.2 s
     - 2.6 s

At a load near 1.5 the eleven runs took 29.9 s. The bench passes at every
load, and ``hit_order`` stays in the extra bench. The partition's bench
(``signoff run signoff/rem_cluster.toml --only bench``) passes 13 of 13
items with the changed testbench.

Release run
-----------

``signoff run signoff/rem_slice.toml --release -j 3`` on slice-30e's
database, with the testbench of this record, passed in 1 h 42 min beside
a layout run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 6105 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rem_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutant check counts the main bench alone: 93.3% of all mutants (28 of
30) and 85.0% of control ones (17 of 20), the same draw and the same
misses as above. Every recorded figure matched ``runs/signoff.csv``.
