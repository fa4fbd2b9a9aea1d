make signoff from a clean checkout (cluster-21, slice-31)
=========================================================

``make signoff`` was run as one command in a fresh clone of commit
``9200e58``, with ``build/`` linked to an empty folder, on the same machine
as cluster-20 and slice-30. It builds the partition on 14 threads and the
top on 12, then runs ``scripts/signoff_all.sh``, which now runs the sign-off
runs and the project's own checks in three lanes side by side.

Layout
------

Both levels came out equal to the recorded runs. The partition's views
(``rem_cluster.lef`` and the three Liberty files) are byte for byte those of
cluster-20. The top's flow report after detailed routing, both repair
rounds' logs and the final netlist equal slice-30e's, with 410,912 um of
wire after routing and 410,895 um after the second round.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started
     - Took
     - Recorded run
   * - ``make cluster-abstract NUM_CORES=14``
     - 21:28
     - 1 h 25 min
     - 1 h 20 min (cluster-20)
   * - ``make slice-eco SLICE_CORES=12``
     - 22:53
     - 1 h 56 min
     - 1 h 49 min (slice-30)
   * - ``scripts/signoff_all.sh``
     - 00:49
     - 2 h 7 min
     - about 1 h 40 min of separate runs

Detailed routing took 1 h 3 min at the partition (53 min in cluster-20)
and 57 min at the top (55 min). The layout steps shared the machine with a
three-thread release run and a bench job for part of the time.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Time
   * - ``signoff run`` partition (-j 8)
     - ``SIGNOFF PASS``, 28 passed (setup +6.3 ps, hold +8.4 ps)
     - 24 min
   * - ``signoff run`` top (-j 8)
     - ``SIGNOFF PASS``, 30 passed (setup +8.9 ps, hold +5.7 ps)
     - 43 min
   * - Idle power
     - 8.88% of full load, limit 15%
     - 33 min
   * - Flat timing
     - setup +4.0 ps (slow, func), hold +5.7 ps (fast, func)
     - 9 min
   * - Floorplan, both levels
     - pass
     - 20 s
   * - SLVT share
     - 14.31% partition, 17.50% top
     - 1 s
   * - Four-state reset
     - pass
     - 2 min
   * - Scan shift
     - every chain of both levels shifts
     - 36 min
   * - Fault runs
     - every check failed on its damaged input (idle power 91.76% with a free-running register, against 8.88%)
     - 2 h 6 min

The sign-off runs here have no ``--record``. The partition's run compared
its 21 recorded figures with ``runs/signoff.csv`` and passed them. The
clone holds the testbench of ``9200e58``, without the main-bench run
``group_hits``, so the top's run had eleven main runs. The release run with
``group_hits`` is in ``runs/checks_03_group_hits.rst``.

``make signoff`` ended with exit 0 after 5 h 28 min:

.. code-block:: text

   signoff_all: 0 of 11 not passed
   make signoff exit 0

The fault runs set the length of the last step. Their idle power case
builds the damaged top netlist (19 min for the build alone) and reads a
14.6 GB activity file for the full-load window (22 min in sta), so it
takes 1 h 5 min after the 27 min of its undamaged reference run. It had
not finished in any earlier session.
