Hand-off check and release runs
===============================

These runs use the databases that ``make signoff`` built from a clean
checkout of ``a1982af`` (``runs/signoff_03_make_signoff.rst``): cluster-25
and slice-34 for the frozen design, cluster-26 and slice-35 for the kit
update. No file that a layout stage reads changed after that commit, so the
same commands on a later commit build the same databases. The checkout was
moved to each later commit named below, and nothing was rebuilt.

Hand-off check
--------------

``make handoff`` on the kit-update databases failed its own check at the
top's SS corner in both modes, on one figure each:

.. code-block:: text

   handoff check: rem_slice.func.SS: the written SDC in sta on the netlist gives 'port min s_axis_tvalid 79.1426'
   handoff check: rem_slice.shift.SS: the written SDC in sta on the netlist gives 'port min s_axis_tvalid 91.2185'

The sign-off SDC in openroad gave 79.1425 and 91.2184 ps. The figures are
printed to 0.1 fs, and the database and the netlist with its SPEF rounded the
same slack to neighbouring last digits. Every other figure of the 36
sessions was equal. ``flow/handoff/check_views.py`` now takes two figures
one printed step apart as equal (4aa62e9). On the same views the check then
passed:

.. code-block:: text

   rem_slice.func.SS     19.70   24.46   19.70   24.46   19.70   24.46   equal
   rem_slice.shift.SS    622.55  31.93   622.55  31.93   622.55  31.93   equal
   CHECK PASS

``make handoff-check-fault`` still fails on each bad input. The SDC with
one clock uncertainty raised by 1 ps gives 264 differing figures, and the
renamed model, the renamed pin and the other partition GDS are refused.

Top bench for the release bars
------------------------------

``signoff run --release`` counts only the design's own bench for coverage
and mutants, not ``[[extra_bench]]``. Its ``group_hits`` run loaded all eight
cells of four groups of each cluster, so pick faults in the other 80 groups
were caught only by the extra runs. The new default gives every group of
every cluster end cells at positions 1, 2, 4 and 7, first as held ends and
then as suffix ends, for 12 APB accesses a group instead of 24. A single end
at 1, 2 or 4 is the first position with that bit of the cell number set, so
every stage of the first-cell pick sees each bit at 0 and at 1. A first form
with ends at 0 and 7 after one full round (b61fd06) missed mutant 1, a bit of
the first-cell pick that only cells 2 and 3 set. The column rounds moved to
the extra bench (``+end_cells=0``), which now runs all eight rounds of
columns 0, 1 and 2.

.. list-table:: Top mutants on the default draw, design's own bench alone
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench
     - All (bar 85%)
     - Control (bar 70%)
     - ``group_hits``
   * - Rounds 7 to 4 of one column (``bench-pick-mutants-default``)
     - 80.0%
     - 80.0%
     - 75,719 cycles
   * - One round, then ends 0 and 7 (b61fd06, ``ends-mutants``)
     - 83.3%
     - 75.0%
     - 107,939 cycles
   * - Ends 1, 2, 4 and 7 (dd83f06, ``ends-mutants2``)
     - 90.0%
     - 75.0%
     - 133,359 cycles, 15.1 s alone

With the extra bench the top catches 93.3% and 90.0%, as before. The
survivors are 7, 23, 95 and 97 (``runs/checks_02_mutant_survivors.rst``).
Mutants 28, 101 and 105 need three or more ends of one group at once, and
only the extra bench's full rounds catch them. Coverage by the design's own
bench is 99.4% of lines and 98.7% of branches. The nine main runs summed
43.5 s in the bench check (``ends-mutants2``), which ran beside the two top
release runs at a load of about 23 threads on 15 cores. ``group_hits``
alone took 15.1 s on a quiet machine, and the other eight runs 20.2 s in the
b61fd06 check, so the bench takes about 35 s at a low load. The check gave no
note on time. The mutant check with ``--seed 2`` was not run.

Release runs
------------

Each configuration ran once with ``signoff run --release``, which counts
only the design's own bench for coverage and mutants and fails on any open
item. The partitions ran at 56ea3cd and the tops at dd83f06. Between the two
commits only ``group_hits`` changed, which the partition's bench does not
run.

.. list-table:: Release runs
   :header-rows: 1
   :widths: 26 14 16 22 22

   * - Configuration
     - Commit
     - Verdict
     - Mutants, own bench (all, control)
     - Coverage, own bench (lines, branches)
   * - ``rem_cluster`` (cluster-25)
     - 56ea3cd
     - PASS, 29 passed
     - 96.7%, 90.0%
     - 98.4%, 96.7%
   * - ``rem_cluster_update`` (cluster-26)
     - 56ea3cd
     - PASS, 30 passed
     - 96.7%, 90.0%
     - 98.4%, 96.7%
   * - ``rem_slice`` (slice-34)
     - dd83f06
     - PASS, 30 passed
     - 90.0%, 75.0%
     - 99.4%, 98.7%
   * - ``rem_slice_update`` (slice-35)
     - dd83f06
     - PASS, 31 passed
     - 90.0%, 75.0%
     - 99.4%, 98.7%

.. code-block:: text

   SIGNOFF PASS rem_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rem_cluster_update: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rem_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rem_slice_update: 31 passed; not applicable: antenna, rebuilt, faults

The partition runs took 42 min each at 4 threads side by side, and the top
runs 58 and 60 min at 6 threads, beside the bench's mutant check. Their
figures equal the recorded ones (the ``record`` check passed at every
level).

Not run here: ``make signoff`` on one commit. The databases come from the
run on ``a1982af``, whose top kit-update sign-off ran by hand, and the own
checks of both sets ran then (flat timing again after d9d2ecf). A clean
``make signoff`` on one commit, with these release runs in it, is still to
be done before release 1.0 is declared.
