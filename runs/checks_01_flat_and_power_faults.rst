Flat timing and idle power on bad inputs
========================================

The flat-timing and idle-power scripts were first run before the top was
routed, on a stand-in: the top's netlist written from the slice-14
global-route database (taps, fill and decap left out) with a SPEF from
``estimate_parasitics -global_routing`` at the slow corner, and the routed
partition's own netlist and SPEF (cluster-13). The stand-in has no detailed
wiring and one estimate serves both corners, so its figures are not results.

Undamaged stand-in
------------------

.. code-block:: text

   flat: slow func: worst setup slack -29.0 ps, worst hold slack 2.7 ps
   flat: slow shift: worst setup slack 627.6 ps, worst hold slack 35.7 ps
   flat: fast func: worst setup slack 186.7 ps, worst hold slack 4.6 ps
   flat: fast shift: worst setup slack 773.9 ps, worst hold slack 14.1 ps
   CHECK FAIL: slow func: setup -29.0 ps, hold 2.7 ps

   power: idle over full load 8.58%, limit 15.0%
   CHECK PASS

The first flat run read the SDC before the parasitics and with ideal
clocks. The SDC counts the port budgets from the mean clock arrival at the
registers, so every port path came out hundreds of ps wrong (setup -650 ps,
hold -537 ps). The script now reads the parasitics first and the SDC with
the tree taken as built.

Faults
------

``tests/faults/flat_timing.sh`` and ``tests/faults/idle_power.sh`` each run
the undamaged files first and pass only when the damaged copy fails the
check for the expected reason and reads worse.

.. list-table::
   :header-rows: 1

   * - Fault
     - Undamaged
     - Damaged
     - Result
   * - Top SPEF with every R and C times 200
     - -29.0 ps setup
     - -23,634,895 ps setup
     - caught (``CHECK FAIL: slow func: setup ...``)
   * - Partition SPEF missing
     - runs
     - ``CHECK FAIL: cannot run slow func: 1 files missing``
     - caught
   * - One free-running flop on ``clk`` for each of the slice's 42,406 flops
     - 8.58%
     - 91.17%
     - caught (``CHECK FAIL: idle standard-cell power ...``)

Tying the clock gates' enables high was not used for the power fault. The
gated registers have no load enable of their own, so the bench would fail
before any power is read (reasoned from the RTL, not run).

Run times
---------

The flat fault run took 37 minutes, the power fault 166 minutes on two
threads, most of it in the Verilator build (1.2 GB of C++, much of it
trace code) and in OpenSTA reading a 14 GB VCD of the full-load window.
``scripts/selftest.sh`` with both faults takes about 3.5 hours cold. A
smaller power fault (a tenth of the flops) should still fail the ratio and
run much faster; it has not been tried.

Weaknesses
----------

- One SPEF serves both corners, since the kit has one set of extraction
  rules, so hold is not checked at minimum RC.
- In the flat run the SDC takes the mean clock arrival over the partitions'
  registers too, where the top's own flow takes it over the top's.
- The idle window is 1,000 cycles long.
