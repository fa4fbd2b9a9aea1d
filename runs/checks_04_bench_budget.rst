Main bench budget and group hits in every group
===============================================

The twelve main runs of the top took 43 s under sign-off's bench check at a
load average near 13 (``runs/checks_03_group_hits.rst``) and 46.5 s in
``build/bench-work/before-1`` at a load near 4, against the bench's own 40 s
budget. Almost all of that time is configuration. Every APB access takes
exactly 10 ``pclk`` cycles (100 core cycles) in these runs, and
``operators``, ``counters``, ``drops``, ``config`` and ``random`` each make
210 to 290 accesses, about 21,000 to 29,000 of their 27,000 to 35,000
cycles.

The run ``group_hits`` also had a fault of its own. It swept groups 8 and 21
of cluster 0, 12 and 13 of cluster 1 and 6 and 17 of cluster 2, which is
where the default mutant draw had put its faults in ``rem_match_group``.
Every group is its own instance, so a fault drawn in another group, for
example in cluster 3, was seen by no main run.

Fix
---

``operators``, ``random`` and ``drops`` left the main bench. ``drops`` and
``counters`` already ran in the extra bench with the hit checker, and
``operators`` and ``random`` joined them there, so every run still runs with
the coverage and mutant checks. Before the move, each mutant of the default
draw that one of the three runs caught first was run on the mutated build of
slice-30e with the runs that stay. Only mutant 100 (``rem_hit_queue.sv:79``
in cluster 1) was caught by ``drops`` alone, and the back-to-back beat of the
new ``group_hits`` catches it.

.. list-table:: Default-draw mutants that the moved runs caught first
   :header-rows: 1
   :widths: 14 26 60

   * - Mutant
     - First caught by
     - Also caught by
   * - 8, 10
     - ``random``
     - ``config`` and ``counters``
   * - 93
     - ``operators``
     - ``config``
   * - 26, 99
     - ``drops``
     - ``counters``
   * - 100
     - ``drops``
     - ``group_hits`` (new), not ``counters`` or ``workload``

``group_hits`` now loads three end cells into every group of every cluster,
one group of each cluster a round, from the last group to the first. The
cells are class cells at positions that rotate with the group and the
cluster, in one of three layouts (a suffix, a prefix and a report end; three
ends without the suffix flag; two suffix ends around a report end). Four
byte values each hit two or three of them, first one byte at a time and then
in one beat. Because every byte hits at least two cells of the group under
test, the groups loaded in earlier rounds only count third hits. In groups 3,
7, 11, 15, 19 and 23 a prefix held from the group before meets a suffix end
on one byte. The run makes 660 APB accesses in 75,039 cycles.

The new extra runs ``group_sweep`` (``+column=0`` to ``2``) use the same
rounds with all eight cells of every group of one column, 30 byte values that
hit two to eight cells, and a held prefix ahead of every group but the
first. Each takes about 85,000 cycles and 9.5 s.

Results
-------

.. list-table:: Main bench
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Before (``before-1``)
     - After (``after-1``)
   * - Main runs
     - 12
     - 9
   * - Sum of the runs' wall times under the bench check
     - 46.5 s (load near 4)
     - 28.2 s (load near 15)
   * - The same runs back to back, one after the other, at a load near 8
     - 42.7 s
     - 34.5 s
   * - Core cycles of all main runs
     - 239,716
     - 212,499

Sign-off's bench check printed no budget note in ``after-1``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        13 of 13 items passed, 333 s

``signoff run signoff/rem_slice.toml --only design,bench,coverage,mutants
-j 4 --out build/bench-work/mutants-seed-default`` took 2580 s for the
mutant check:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1548 s
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 2580 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Coverage and mutants of the top
   :header-rows: 1
   :widths: 34 22 22 22

   * - 
     - Before (slice-30e and ``checks_03``)
     - Default draw (``mutants-seed-default``)
     - Seed 2 (``mutants-seed-2``)
   * - Lines, all runs (own bench)
     - 99.4% (99.4%)
     - 99.4% (99.4%)
     - not run
   * - Branches, all runs (own bench)
     - 99.0% (98.7%)
     - 99.0% (98.7%)
     - not run
   * - Mutants, all logic, all runs (own bench), bar 85%
     - 93.3% (93.3%)
     - 93.3% (86.7%)
     - 86.7% (76.7%)
   * - Mutants, control, all runs (own bench), bar 70%
     - 90.0% (85.0%)
     - 90.0% (70.0%)
     - 70.0% (50.0%)

The default draw leaves the four survivors of
``runs/checks_02_mutant_survivors.rst`` (7, 23, 95 and 97) and nothing else.
By the own bench alone it also misses 1 and 28 of all logic and 101, 104,
105 and 109 of control logic, which ``hit_order`` and ``long_hold`` in the
extra bench catch. The own-bench scores fall from 93.3% and 85.0% to the bars
because the old ``group_hits`` swept exactly the groups of 1, 28, 101, 104
and 105.
The new run catches 27 and 29 (groups 3 and 21) and the faults 9, 26, 99 and
100 outside the groups, wherever the draw puts them in the array, but three
cells a group do not reach every position of every group.

Second draw
-----------

``signoff run signoff/rem_slice.toml --only mutants --seed 2 -j 4 --out
build/bench-work/mutants-seed-2`` ran on the testbench of commit ``e7049b0``
and took 2526 s. Three mutants were proved equal to the original. It passes
both bars with all runs, but the own bench alone is below both:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2526 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
           note: control: 50.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Survivors of seed 2
   :header-rows: 1
   :widths: 8 52 40

   * - Number
     - Mutant
     - Likely cause, read from the run layouts and not shown by a run
   * - 2
     - ``rem_match_cell.sv:45``, ``hold_q`` inverted (cluster 3, cell 26)
     - The sweeps hold prefixes only at the last position of a group
   * - 29
     - ``rem_match_cell.sv:68``, ``enable_q & config_q[12]`` inverted in the
       suffix flag (cluster 2, cell 99)
     - Cell 99 never holds an enabled end cell without the suffix flag
       while a suffix end of its group hits
   * - 30
     - ``rem_match_cell.sv:62``, ``skip`` stuck at 0 (cluster 3, cell 86)
     - No run makes cell 86 optional or starred
   * - 32
     - ``rem_match_group.sv:286``, bit 1 of ``hit & ~suffix`` stuck at 0 in
       ``cells[j] & below_any[j]`` (cluster 3, group 12)
     - Position 1 of that group is never the second end without the suffix
       flag
   * - 97, 102, 104
     - ``rem_match_group.sv:276``, bits 4 and 3 of ``hit & suffix`` in the
       suffix pick's ``cells[a] & cells[b]`` (cluster 2, groups 19 and 3;
       cluster 0, group 14)
     - Two suffix ends never hit together above those positions
   * - 100, 107
     - ``rem_match_group.sv:274`` and ``276``, ``below_any`` and ``below_two``
       terms of the suffix pick (cluster 2, group 21; cluster 0, group 2)
     - As above
   * - 108
     - ``rem_slice.sv:282``, ``active_tail[0]`` inverted
     - Not analysed

None of them is outside the specification. Each asks for a better test, and
none has one yet. Eight of the ten lie in one cell or one group position,
and the main bench's three cells a group reach three positions of each
group, so a draw that lands elsewhere in the array is seen only by the extra
bench. Seven are in the suffix pick, where every position of every group
would have to hold a suffix end beside another in some round.

What failed or went unchecked
-----------------------------

As first written, ``group_sweep`` made most prefix ends visible only through
a later suffix with bounds of exactly 1, and on the default draw's mutated
build it caught none of 1, 28, 101, 104 and 105. Each pattern now follows a
lead byte on the prefix end in a packet of its own, so every kept suffix end
reports, and four of the eight cells are report ends. On the default draw's mutated build this version catches 28 (cluster 2,
group 6), but 1, 101, 104 and 105 still pass it, because in those groups the
faulty position never holds a suffix end, or the second end without the
suffix flag, in any pattern. This change came after both mutant runs, and
only those five mutants were run against it.

The timings were all taken while layout runs loaded the machine (load
averages from 4 to 17), and none at light load. Gate-level simulation of the
new main runs, and a release run, were not run.
