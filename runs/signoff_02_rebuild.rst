make signoff rebuilt on a new host (cluster-23, cluster-24, slice-33)
====================================================================

The build folder of cluster-22 and the top's kit-update rounds was lost
when their host was replaced, so every database was built again.
``make signoff`` was started at 08:05 in a fresh clone of commit
``aa41a6c`` with an empty ``build/`` folder. The new host has 15 cores of an
``Intel(R) Xeon(R) Processor @ 2.00GHz`` and 47 GB of memory. The thread
counts are the recorded ones (partition 14, frozen top 12).

Partition
---------

The frozen partition (cluster-23) came out as cluster-20 and cluster-21.
The detailed router's first pass ended with the same 16,509 violations and
reached 0, and the repair stage made the same swaps from the same slack:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16509.
   eco: before, slow max: worst slack -0.7 ps at g_column[0].u_column.hit_context[23]$_DFF_P_/D
   eco: after the swaps, slow max: worst slack 6.3 ps at u_queue.g_bank[2].g_row[0].u_entry_gate.u_icg/ENA
   eco: after the swaps, fast min: worst slack 8.4 ps at g_group[16].u_group.g_cell[6].u_cell.config_q[2]$_DFF_P_/SI

Detailed routing took 2 h 17 min on this host, against 1 h 3 min in
cluster-21 at the same thread count, while the other partition stages took
about as long as before (placement 5 min, clock tree 7 min, global route
4 min, final report 4 min). The whole partition step took 2 h 54 min
against 1 h 25 min.

The partition's kit update (cluster-24) is the first one built by the
stage that reads the SPEF before the SDC (cluster-22 was built before that
change). It made the same 11 threshold swaps as cluster-22, from the same
-16.5 ps at 12 endpoints, and added no hold buffer:

.. code-block:: text

   update: M2 capacitance 2.02996E-01 fF/um from build/kit_update/setRC.tcl
   update: 0 banned instances swapped, 0 of them to a new footprint
   update: before, slow max: worst slack -16.5 ps at g_column[0].u_column.hit_context[30]$_DFF_P_/D
   update: after the swaps, slow max: worst slack 14.5 ps at u_action.ready_q$_SDFF_PN0_/D
   update: after the swaps, fast min: worst slack 10.0 ps at g_group[16].u_group.g_cell[6].u_cell.config_q[2]$_DFF_P_/SI
   update: hold repair added 0 buffers, worst hold slack 10.0 -> 10.0 ps

Its own checks (``scripts/own_checks.sh update partition``) pass: outline,
both macros and all pins equal to the frozen database, SLVT 14.31% (7,072
of 49,415), 0 banned of 49,417 instances, and the four chains shift.

Digests of the final files, for later rebuilds to compare against:

.. code-block:: text

   0da9264b702b1c6f8716280f4b478cd2cf848233b67f89b0bd92efdd2e0bbfad rem_cluster/eco/6_final.v
   363ab36a27e9580e5865f49af2b667eff6581ae1ed553be471c7d1bb0e68beb9 rem_cluster/eco/6_final.def
   2294831fa49e918a71282d684fc1d1757ca093f4ed942a06f71780371e8a404c rem_cluster/update/6_final.v
   eefc8a5cf8294a90863f989786806fd9584fad2f4a917d6150d2a672c338110a rem_cluster/update/6_final.def

No digest of cluster-21's files was kept, so the rebuild is compared with
it by the router's counts, the repair logs and the sign-off figures only.

Sign-off of the partition's kit update
--------------------------------------

``scripts/signoff_all.sh update rem_cluster`` ran
``signoff run -j 4 signoff/rem_cluster_update.toml`` beside the frozen top's
build. It passed in 100 min, with every recorded figure equal to
cluster-22's. The count is 30 passed, one more than cluster-22's 29,
because the locked limits now carry the outline goal.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 291 s
   PASS  slack        36 of 36 items passed, 439 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rem_cluster_update: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - cluster-22
     - cluster-24
   * - Setup, func, SS, TT and FF
     - +15.2, +132.9 and +197.4 ps
     - +15.2, +132.9 and +197.4 ps
   * - Hold, SS, TT and FF
     - +30.5, +19.2 and +10.0 ps
     - +30.5, +19.2 and +10.0 ps
   * - Clock slew, port skew
     - 54.9 ps, 39.5 ps
     - 54.9 ps, 39.5 ps
   * - IR drop
     - 0.51%
     - 0.51%
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 11, 0; 0
     - 0, 0, 11, 0; 0


Lane times
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Step
     - Started
     - Took
     - Before (cluster-21, slice-31)
   * - ``make cluster-abstract NUM_CORES=14``
     - 08:05
     - 2 h 54 min
     - 1 h 25 min
   * - ``make cluster-update NUM_CORES=4``
     - 10:59
     - 9 min
     - not timed
   * - ``make slice-update-views``
     - 11:08
     - 4 min
     - not timed
   * - ``signoff_all.sh update rem_cluster`` (4 threads)
     - 11:11
     - 1 h 40 min
     - 38 min on 6 threads (cluster-22)
   * - ``signoff_all.sh frozen rem_cluster`` (4 threads)
     - 12:51
     - still running at 13:50, with 9 of its checks done
     - 24 min on 8 threads
   * - ``make slice-eco SLICE_CORES=12``
     - 10:59
     - still in detailed routing at 13:50
     - 1 h 56 min

The frozen top reached detailed routing at 11:42, 43 min after it started,
and its router's first pass ended at about 12:15 with 14,708 violations.
At 13:46, 2 h 4 min into detailed routing (57 min in slice-31), it was in
the router's third optimization pass, after 2,278 and 1,761 violations at
the end of the first two. The steps after it in the top lane (the top's kit update, its
sign-off and own checks, and ``make handoff``) and the frozen top's
sign-off did not run in this session, and neither did
``signoff run --release``. The partition's kit-update sign-off ran at a lower
scheduling priority for part of its time, to leave the cores to the top's
router.


The function checks of the top on the bench as changed after ``aa41a6c``
(``signoff run signoff/rem_slice.toml --only design,bench,coverage,mutants
-j 2``, started at 11:56 at a lower priority beside these steps) passed the
bench and coverage checks, with the note that the main runs took 42 s
against their 40 s at a load average near 18. Its mutant check had not
ended at 13:50.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 4433 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 5484 s
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
