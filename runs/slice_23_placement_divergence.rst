Global placement divergence of the top (slice-24 to slice-31)
==============================================================

Global placement of the top stopped once with GPL-0305 (slice-24), and in
the later trials it detected a divergence, went back to a snapshot and
finished there. This record reads the kept logs for the cause. No placement
was run for it.

Logs read
---------

slice-24 ran in a trial work folder (``build/slice_trial``) that is no
longer kept, and no kept log holds GPL-0305, so its own lines cannot be
read. Its record (``runs/slice_15_input_slew_and_clock_split.rst``) says
that it diverged just after its second timing-driven repair, which had
inserted 548 buffers on 367 nets after 1,791 in the first. The finding
below rests on the global placement log of slice-30
(``build/rem_slice/logs/asap7/rem_slice/base/3_3_place_gp.log``) and on
that of slice-31 from ``make signoff``, which differs from it only in run
times. The OpenROAD build is 26Q2, with ORFS's stock settings for global
placement apart from ``PLACE_DENSITY`` 0.55 and one site of padding.

What the log shows
------------------

The top has 27,567 movable instances (6,343 um²) in a core of 75,831 um²,
of which fixed macros and partitions take 57,953 um². Global placement is
routability and timing driven. The first timing-driven step, at overflow
0.634, kept its resizer changes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 229, overflow: 0.634, keep resizer changes at: 1, HPWL: 270777430
   [INFO RSZ-0038] Inserted 1981 buffers in 479 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 286.332 um^2 (+4.51%)
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 3850, deleted: 1981

Seven routability rounds then reverted to the snapshot of iteration 243
each time, since the estimated congestion stayed above its target (23% to
25% of tiles over capacity, ``GPL-0089 ... could not reach target``). The
final pass reached overflow 0.194 at iteration 961, where the density
penalty stood at 7.2e-6 against 4.2e-13 at the start and grew by about
1.47 times every ten iterations. The second timing-driven step came there,
again keeping its changes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 961, overflow: 0.194, keep resizer changes at: 1, HPWL: 288382796
   [INFO RSZ-0038] Inserted 571 buffers in 379 nets.
       final |     -0.2% |    2440 |     2525 |         0
   [INFO GPL-0107] Timing-driven: repair_design delta area: 146.705 um^2 (+2.23%)
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 3096, deleted: 2440
   [INFO GPL-0110] Timing-driven: new target density: 0.56919104
         970 |   0.1693 |  2.898842e+05 |   +0.52% |  1.06e-05 |
         980 |   0.1461 |  2.902200e+05 |   +0.12% |  1.56e-05 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.143396, HPWL increase: 36.2683%.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  976 overflow: 0.159 HPWL: 289761465

The second step removed 2,440 buffers and created 3,096 cells, so about
11% of the movable instances were new at a point where the cells had
already been spread and the penalty was high. Within twenty iterations the
overflow rose by 0.143 and the wire length by 36% between two reports.
Global placement stopped at the snapshot of iteration 976, at overflow
0.159 instead of the stock target of 0.10, and detailed placement
legalized that result. slice-30 then routed without overflow or violation
and signed off.

Cause
-----

As far as the logs show, the divergence is set off by the second
timing-driven step. It keeps the resizer's changes (ORFS leaves
``GPL_KEEP_OVERFLOW`` unset, so every such step keeps them) and replaces
over 3,000 cells late in the placement, when the density penalty is about
seven orders of magnitude above its start. The next Nesterov steps then
overshoot. The placer's own handling is a known limitation. After a
timing-driven step that keeps its changes below overflow 0.25, the source
of ``nesterovPlace.cpp`` (a recent version, not the installed build's own)
takes the divergence snapshot at that point, and on a divergence it goes
back to the snapshot and stops. The OpenROAD issue "gpl: enhance revert if
diverge" (#9658) describes the same limitation, including a revert to the
moment of the second timing-driven change. In that source, GPL-0305 is
raised inside the step-length backtracking when the step length becomes
infinite or NaN, and it ends the placement with an error without a revert.
slice-24 therefore most likely met the same event, with its step length
going invalid before the check between reports could revert it. This
could not be confirmed without its log.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Run
     - Timing-driven buffers (first, second step)
     - Outcome
   * - slice-24
     - 1,791 and 548 (from its record)
     - GPL-0305, placement stopped
   * - slice-25
     - not recorded
     - one divergence, snapshot at overflow 0.150
   * - slice-28
     - not recorded
     - no divergence
   * - slice-30, slice-31
     - 1,981 and 571, with 2,440 removed and 2,525 inserted in the second
     - GPL-0324 after iteration 980, snapshot of iteration 976 at overflow 0.159

Fix
---

No change was made, because the placement that the snapshot leaves routes
and signs off. If the divergence must go, these settings would keep the
late step from adding cells, and none of them has been tried:

- ``GPL_KEEP_OVERFLOW=0``, so that both timing-driven steps only reweight
  nets and leave buffering to the repair after global placement.
- An earlier last timing-driven step, passed with
  ``-timing_driven_net_reweight_overflow`` in ``GLOBAL_PLACEMENT_ARGS``,
  so that its cells are spread while the penalty is still low.
- A smaller ``MAX_PLACE_STEP_COEF``, which slows the growth of the penalty.

Not checked
-----------

slice-24's own log could not be read. No placement was rerun, so neither
the cause nor any of the settings above has been tested on this design,
and whether the divergence changes timing or routing after placement was
not measured.
