Survivors of the second mutant draw
===================================

The ten survivors of the top's mutant check under ``--seed 2``
(``runs/checks_04_bench_budget.rst``) sit at cell positions that
``group_hits`` never loaded. It held three end cells a group, so most
positions of the suffix pick, the held prefix, the skips and the pick of ends
without the suffix flag were never compared in a given group.

Loading every position costs more than the main bench can pay. A cell and its
action entry are two APB accesses of about 100 core cycles each, so one role
for all 768 cells of the four clusters, with the class entries of the
patterns, is about 1,900 accesses and 200,000 cycles. That version of
``group_hits`` took 16.8 s against 6.0 s for the old run at a load near 14,
which would put the main bench well past its 40 s.

Fix
---

``group_hits`` now loads all eight cells of a group as suffix ends, class *k*
at position *k*, and sends 63 patterns: every set of three positions and every
pair with position 7. For each position *j* one pattern then has exactly one
pair, or exactly one end, below *j*, which is what each term of the pick
compares. Each pattern follows a lead byte that hits a held prefix at cell 0,
and with bounds of exactly 1 every kept suffix end reports. A byte that hits
the prefix and one suffix end reports only if the suffix moves ahead of the
held prefix in the group under test. The main run loads one column of eight
groups in each cluster (column *N* plus the cluster number, modulo 3, with
*N* = 0), and the extra runs ``group_hits +column=1`` and ``+column=2`` load
the other two.

The new extra run ``held_prefixes`` loads every group but the last in turn as
eight held prefix ends on eight counter entries, whose suffix ends sit in the
last group. A pattern must write the entries of its first two positions, a
prefix byte right behind a suffix byte overtakes it unless it is held, and
the same cells rewritten as two rules ``[a]?[b]?[c]?[d]`` match their end
only through three skips. It takes 311,169 cycles and 18.5 s.

Survivors
---------

Each mutation was applied by hand to a scratch copy of the RTL, selected at
run time, and the named run was run against it. Where the seed-2 table gives
a bit but not the exact term, several terms and both stuck values were
applied, and every one failed the run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Number
     - Mutant
     - Caught by
     - Shown by (hand-applied)
   * - 2
     - ``hold_q`` inverted, cluster 3, cell 26
     - ``held_prefixes`` (extra)
     - 7 reports missing in group 3
   * - 29
     - suffix term inverted, cluster 2, cell 99
     - ``group_hits +column=2`` (extra)
     - 19 reports missing in group 12
   * - 30
     - ``skip`` stuck at 0, cluster 3, cell 86
     - ``held_prefixes`` (extra)
     - 1 report missing in the skip test of group 10
   * - 32
     - line 286, bit 1 of the other pick stuck at 0, cluster 3, group 12
     - ``held_prefixes`` (extra)
     - each of its three inputs stuck at 0: 6 reports missing
   * - 97
     - line 276, bits 3 and 4 of the suffix pick, cluster 2, group 19
     - ``group_hits`` (main)
     - 43 terms and stuck values (37 on the first version of the run), all failed
   * - 100
     - line 274, cluster 2, group 21
     - ``group_hits`` (main)
     - 30 terms, ports and stuck values, all failed but three that change
       nothing (the constant 0 that starts ``below_any``)
   * - 102
     - line 276, cluster 2, group 3
     - ``group_hits +column=1`` (extra)
     - 26 terms and stuck values, all failed
   * - 104
     - line 276, cluster 0, group 14
     - ``group_hits +column=1`` (extra)
     - 26 terms and stuck values, all failed
   * - 107
     - line 276, cluster 0, group 2
     - ``group_hits`` (main)
     - 26 terms, ports and stuck values, all failed
   * - 108
     - ``rem_slice.sv:282``, ``active_tail[0]`` inverted
     - none
     - passes every run tried (``group_hits``, ``held_prefixes``)

With bit 0 inverted, ``active_tail`` never reads zero, so ``clk_active``
stays high and the clusters stay clocked while idle. That changes power and
no port, so no bench can see it. The bench's own lines, for example:

.. code-block:: text

   +mutant=29 | BENCH FAIL ... round 4: 19 expected reports never arrived
   +mutant=2  | BENCH FAIL ... group 3 of every cluster: 7 expected reports never arrived
   +mutant=30 | BENCH FAIL ... group 10 of every cluster, skips: 1 expected reports never arrived

Bench time
----------

The main runs were built with the bench check's Verilator options and run
directly, two at a time, with the figure being the sum of each run's cpu
seconds. A layout build loaded the machine throughout (load average 13 to
15), and identical runs differed by up to 70% from one moment to the next, so
the ``group_hits`` rows come from old and new run side by side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Before
     - After
   * - ``group_hits``, cycles
     - 75,039
     - 89,839
   * - ``group_hits`` side by side, load near 14
     - 5.7 s
     - 7.4 s
   * - Nine main runs, cycles
     - 212,499
     - 227,299
   * - Nine main runs, sum of cpu seconds
     - 17.2 s (10:00, load 15)
     - 24.0 s (10:15, load 14, beside a build)

The main bench grows by 14,800 cycles, 7%. Scaled from the 28.2 s of
``checks_04``, that is about 30 s.

What failed or went unchecked
-----------------------------

Only 97, 100 and 107 are caught by the main bench. The other six need the
extra bench, so the release bar on seed 2 improves by three mutants at most,
and a draw in another column, or on a held prefix, a skip or the other pick,
is still seen by the extra bench alone. Holding both roles of every cell in
the main bench would take about 3,800 accesses.

The old three-cell layouts of ``group_hits`` (the other pick, and held
prefixes at the end of groups 2, 6, 10, 14, 18 and 22) are no longer in the
main bench. The default draw's mutants 27 and 29, which that run caught, were
not run against the new one.

Not covered by any run: the hold of the last two groups, where a prefix
cannot overtake, the skips at positions 3 and 7, and position 0 with the held
prefix in group 0.

Neither ``signoff run signoff/rem_slice.toml --only mutants --seed 2`` nor
the default draw with design, bench, coverage and mutants was run, and the
sign-off bench check was not run on the new bench. The new extra runs were
run without the hit and stream checkers of the extra bench.
