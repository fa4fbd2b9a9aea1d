Hit picks in the main bench
===========================

The top's last mutant check of the default draw
(``build/bench-work/mutants-default-07``) caught 93.3% of all mutants and
90.0% of control ones with every bench, but 80.0% and 65.0% by the main bench
alone, which is what binds at a release. Seven of the nine mutants that only
the extra bench caught sit in the hit picks of ``rem_match_group``: the suffix
pick and the leave count in groups that the main run of ``group_hits`` does
not load (1, 27, 28), and the pick of ends without the suffix flag (29, 101,
104, 105), which only ``held_prefixes`` and ``hit_order`` exercise. The other
two are a hit-queue fault caught only by ``drops`` (100) and a counter-bank
expiry fault caught only by ``long_hold`` (109).

.. code-block:: text

   all: 80.0% by the design's own bench alone, which is what binds at a release
   control: 65.0% by the design's own bench alone, which is what binds at a release

Cost of every group
-------------------

Every APB access takes 100 core cycles in these runs, and a group's picks can
only be compared with all eight of its cells as end cells, each with its own
action entry. One role for all 768 cells of the four clusters is therefore
1,536 accesses, and both roles with the class entries of the patterns about
2,600 accesses and 260,000 cycles, more than the whole main bench
(227,299 cycles). Every group of every cluster cannot be loaded in the main
bench within its 40 s, so the fix makes each access cover more of the pick
logic instead.

Fix
---

A round of ``group_hits`` now loads each group's eight cells first as held
ends without the suffix flag, whose action entries are suffix requests on
bounds of exactly 1, and sends the 63 patterns behind the lead byte. The held
hits leave with the held prefix of cell 0, at the group of the round before
or at the tail, so a byte that hits the prefix and one end must report
nothing. The same eight cells then take the suffix flag, keep their action
entries, and get the patterns again, as before. A second role for a group
costs 8 accesses instead of 16. The next round's action entries are written
beside the suffix stream, since no loaded cell uses them yet.

With both roles, eight rounds took 117,469 cycles and 18.2 s, and the nine
main runs 44 s under the bench check at a load near 14
(``bench-pick-1``), which noted them as over 40 s. The main run now keeps
rounds 7 to 4 of its column in each cluster (``+first_round`` and
``+last_round``, 7 and 4 by default), and the extra bench runs rounds 3 to 0
and all rounds of columns 1 and 2. A first try with one idle cycle between
the pattern bytes instead of three, together with the action writes beside
the stream, lost a hit at the full hit queue of cluster 2 (``QUEUE_DROPS``
read 1). With three idle cycles again the run passes.

Results
-------

Each mutant below was run on the default draw's mutated netlist with the new
bench, built with the bench check's Verilator options
(``build/bench-work/bench-pick-mut``).

.. list-table:: Default-draw mutants, new bench
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Place
     - Caught by
   * - 100
     - hit queue, cluster 1
     - ``group_hits`` (main), round 7, held ends
   * - 101, 104
     - other pick, cluster 1, groups 12 and 13
     - ``group_hits`` (main), rounds 4 and 5, held ends
   * - 105
     - other pick, cluster 2, group 17
     - ``group_hits +first_round=3 +last_round=0`` (extra), round 1
   * - 1, 27
     - suffix pick and leave count, cluster 0 group 8, cluster 2 group 3
     - ``group_hits +column=1 +last_round=0`` (extra)
   * - 28
     - suffix pick, cluster 2, group 6
     - ``group_hits +column=1 +last_round=0`` (extra)
   * - 29
     - other pick, cluster 0, group 21
     - ``group_hits +column=2 +last_round=0`` (extra)
   * - 5, 9
     - crossbar queue count, tail context
     - ``counters`` alone, not ``group_hits``
   * - 109
     - counter-bank expiry
     - ``long_hold`` (extra) alone

The sign-off command's mutant check on the same draw
(``signoff run signoff/rem_slice.toml --only design,bench,mutants -j 3``,
``build/bench-work/bench-pick-mutants-default``) passed and drew the same 50
mutants as before. Mutants 100, 101 and 104 are now caught first by the main
``group_hits``, and the survivors are the same four (7, 23, 95 and 97), which
the record "Surviving mutants at the top" explains.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2862 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

The wall times below are the sums of the runs' own times, which moved by more
than 10% with the load of the layout builds beside them. The side-by-side row
ran each main run of the old and the new build at the same time, two jobs at
a time, at a load near 7 to 10.

.. list-table:: Main bench, before and after
   :header-rows: 1
   :widths: 46 27 27

   * - 
     - Before (``mutants-default-07``)
     - After (``bench-pick-mutants-default``)
   * - Own bench alone, all mutants
     - 80.0%
     - 80.0%
   * - Own bench alone, control mutants
     - 65.0%
     - 80.0%
   * - Every bench, all and control
     - 93.3% and 90.0%
     - 93.3% and 90.0%
   * - ``group_hits``, cycles
     - 89,839
     - 75,719
   * - Nine main runs, cycles
     - 227,299
     - 213,179
   * - Nine main runs under the bench check
     - 33.5 s
     - 35.9 s (36.7 s in ``bench-pick-2``)
   * - Nine main runs side by side
     - 38.8 s
     - 37.7 s

What failed or went unchecked
-----------------------------

The main bench still loads 16 of the 96 groups, now in both roles, so a pick
fault drawn in another group is seen by the extra bench alone. On the default
draw that leaves mutants 1, 27, 28 and 29 to the extra bench and the all-mutant
bar of the main bench below 85%. Mutant 109 is still caught by ``long_hold``
alone.

No main run could move to the extra bench to pay for more rounds. Run with
every other main run on the old mutated build, ``counters`` alone catches 5
and 9, ``config`` alone 0 and 13, ``core_reset`` alone 24, ``gaps`` alone 103
and ``throughput`` alone 94.

The extra bench grows. Its three ``group_hits`` runs take 74,289, 117,679
and 117,679 cycles (19.6 s, 31.9 s and 30.5 s in the mutant check) against
two of 89,959 before, 129,729 cycles more. They passed with the hit and stream
checkers in a build of the extra bench and unmutated in the mutant check.

The second draw (``--seed 2``) was not run on the new bench, and neither was
the coverage check. The main bench's margin under its 40 s rests on 14,120
fewer cycles (6.2%), which is smaller than the spread of its wall time under
load.
