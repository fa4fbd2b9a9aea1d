Own checks on the frozen and kit-update databases
=================================================

The project's own checks now run on either database set. You choose the
set with ``CHECK_SET`` (``frozen``, the default, or ``update``), or with
``--set`` on the Python checks. The frozen set is the signed-off pair on the
installed kit with its own parasitics. The update set is the kit update's
pair: the update sign-off runs' ``layout/final.v`` and ``parasitics/*.spef``
(``build/signoff/rem_cluster_update``, ``build/signoff/rem_slice_update``),
else the flow's ``update`` variant files. The update set never falls back
to a frozen variant, so a missing ECO file fails the check instead of
timing the frozen design again.

``scripts/own_checks.sh SET [GROUP]`` runs one set's checks in order and
writes each check's log and verdict, and a summary, under
``build/checks/SET/``. It exits 1 when any check did not pass.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Group
     - Checks
     - Reads
   * - ``partition``
     - floorplan, SLVT share and banned cells of ``rem_cluster``, scan shift of the partition alone
     - the flow's partition database
   * - ``top``
     - floorplan, SLVT share and banned cells of ``rem_slice``, four-state reset, scan shift of both levels
     - the flow's databases of both levels
   * - ``signoff``
     - flat timing, idle power
     - the sign-off runs' netlists and parasitics

On the update set the floorplan check also compares the die and core
outline, every macro's master, orientation and origin (the partitions
included) and every pin's layer, shape and status with the level's frozen
``eco/6_final.odb``, and prints each difference. The banned-cell query
(``scripts/check_banned.py`` on the flow's final netlist) fails on any
banned master on the update set. On the frozen set it prints the kit
update's work list, which is reported and not judged (``CHECK REPORT``), but
a query that cannot run still fails. ``scripts/signoff_all.sh SET [LEVEL]``
runs the sign-off runs of a set beside these groups. The fault runs left it
and stay in ``scripts/selftest.sh``.

Frozen set
----------

``scripts/own_checks.sh frozen`` was run group by group after the edits
(``partition``, ``top`` and ``signoff``, up to two at once), on the frozen
databases in ``build/`` and their sign-off runs. Every figure equals the one
in ``runs/slice_21_make_signoff.rst``. The machine's load average was 13 to
19 during the runs.

.. code-block:: text

   flat: slow func: worst setup slack 4.0 ps, worst hold slack 24.1 ps
   flat: slow shift: worst setup slack 639.3 ps, worst hold slack 35.2 ps
   flat: fast func: worst setup slack 184.4 ps, worst hold slack 5.7 ps
   flat: fast shift: worst setup slack 752.1 ps, worst hold slack 12.1 ps
   slvt: SLVT share 14.31%, limit 35.0%
   slvt: SLVT share 17.50%, limit 35.0%
   check_banned: build/rem_cluster/results/asap7/rem_cluster/eco/6_final.v: 0 banned of 49417 instances
   check_banned: build/rem_slice/results/asap7/rem_slice/eco/6_final.v: 0 banned of 38917 instances

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``runs/slice_21_make_signoff.rst``
     - This run
   * - Flat timing
     - setup +4.0 ps (slow, func), hold +5.7 ps (fast, func)
     - the same, in 634 s
   * - Idle power
     - 8.88% of full load
     - 8.88% (standard cells 5.27 mW idle against 59.36 mW at full load), in 5,051 s
   * - Floorplan, both levels
     - pass
     - pass (8 s and 11 s)
   * - SLVT share
     - 14.31% partition, 17.50% top
     - the same
   * - Four-state reset
     - pass
     - pass (130 s)
   * - Scan shift
     - every chain of both levels shifts
     - the same: 4 partition chains of 2,195 flops, then 20 top chains (16 through the partitions, three of 3,014 flops and one of 96), in 2,468 s
   * - Banned cells
     - not run
     - 0 banned instances at both levels, so the work list is empty

The partition's scan shift alone (the ``partition`` group) passed in 232 s.
Idle power took 84 min against 33 min in slice-31, most of it in the
Verilator build on two jobs under load. The ``signoff`` group's own summary
was lost, because ``own_checks.sh`` was edited while that group ran and bash
read the changed file. Every verdict file had been written, and
``scripts/own_checks.sh frozen summary`` then gave ``own_checks: frozen all:
0 of 11 not passed``.

Update set, partition
---------------------

``scripts/own_checks.sh update partition`` ran on the ECO partition built at
05:00 (``update/6_final.odb``, written after two earlier builds of the same
day). Its netlist differs from the frozen one in 11 threshold swaps alone
(49,417 instances in both).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Frozen partition
     - ECO partition
   * - Floorplan targets
     - pass
     - pass
   * - Outline, macros and pins against frozen
     - not compared
     - equal (2 macros, 265 pins)
   * - SLVT share
     - 14.31% (7,071 of 49,415)
     - 14.31% (7,072 of 49,415)
   * - Banned cells
     - 0 (reported)
     - 0 of 49,417 instances, pass
   * - Scan shift, partition alone
     - 4 chains of 2,195 flops
     - 4 chains of 2,195 flops, in 317 s

A first run at 04:39 met the partition while it was being rebuilt, and every
check failed because its files were missing (``CHECK FAIL: could not run:
FileNotFoundError: build/rem_cluster/results/asap7/rem_cluster/update/6_final.odb``).
The update set's flat timing, idle power and scan shift also fail while the
top's ECO database is absent, for example ``CHECK FAIL: cannot run slow
func: 2 files missing, first .../rem_slice/update/6_final.v``.

Update set, top
---------------

The top's ECO database was built twice while these checks ran. The
``top`` group (``scripts/own_checks.sh update top``) ran on the build of
06:09. The build of 06:34, which the top's update sign-off run exported at
06:41, differs from it in two buffers' threshold alone (``hold8626``
``BUFx2`` R to L, ``u_merge/place6557`` ``BUFx6f`` L to SL). The floorplan,
SLVT and banned-cell checks were run again on the 06:34 build. Scan shift
was not, since a threshold swap does not change a chain.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Frozen top
     - ECO top
   * - Floorplan targets
     - pass
     - pass
   * - Outline, macros and pins against frozen
     - not compared
     - equal (12 macros with the four partitions, 273 pins)
   * - SLVT share
     - 17.50% (6,808 of 38,905)
     - 17.51% (6,814 of 38,909)
   * - Banned cells
     - 0 (reported)
     - 0 of 38,921 instances, pass
   * - Four-state reset
     - pass
     - pass (the same RTL)
   * - Scan shift
     - every chain of both levels
     - every chain of both levels, the same 24 chains (06:09 build, 2,241 s)

Flat timing (``scripts/own_checks.sh update flat_timing``) was started at
07:00 on the top's update sign-off run, whose netlist and parasitics were
written at 06:41, before its ``report.json`` was there. That run then
ended with ``PASS`` in its ``report.json`` (setup +5.5 ps at the slow corner
in functional mode), and its netlist and parasitics were unchanged since
06:41. The netlist equals the flow's ``update/6_final.v`` of 06:34. The partition's files are those of
its passed update run. The check fails at the slow corner in functional
mode.

.. code-block:: text

   flat: slow func: worst setup slack -7.9 ps, worst hold slack 24.4 ps
   flat: slow shift: worst setup slack 622.5 ps, worst hold slack 32.0 ps
   flat: fast func: worst setup slack 194.6 ps, worst hold slack 6.7 ps
   flat: fast shift: worst setup slack 739.0 ps, worst hold slack 8.6 ps
   CHECK FAIL: slow func: setup -7.9 ps, hold 24.4 ps

The three worst endpoints are in the ingress, on paths from the payload
inputs (``s_axis_tvalid`` into the clock gate of skid entry 1, and
``s_axis_tkeep[5]`` into ``entry_keep[1][2]``). The frozen top's worst path
is the same one. A single slow functional session of each set, with full
path reports, shows where the 11.9 ps went.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``s_axis_tvalid`` to ``u_ingress/g_entry[1].u_gate/u_icg/ENA``
     - Frozen
     - ECO
     - Change
   * - Launch clock (mean arrival that the input delay counts from)
     - 689.2 ps
     - 706.8 ps
     - +17.6 ps
   * - Data path from the port
     - 253.6 ps
     - 258.9 ps
     - +5.3 ps
   * - Capture clock at the gate
     - 497.7 ps
     - 509.3 ps
     - +11.6 ps
   * - Setup of the gate
     - 70.9 ps
     - 71.5 ps
     - +0.6 ps
   * - Slack
     - +4.0 ps
     - -7.9 ps
     - -11.9 ps

The mean clock arrival over the registers, which the SDC takes as the
input delay's reference, rose by 6 ps more than this gate's clock, and the
data path gained 5.3 ps on the heavier wires. In the flat run that mean
includes the partitions' registers, while the top's own flow, which sees
the partitions as Liberty views, takes it over the top's registers
(``runs/checks_01_flat_and_power_faults.rst``). That is the likely reason
why the top's repair left this path short, but it was reasoned from the
reports and not shown by a run. No fix was tried here. The ECO top must be
repaired on these paths and flat timing run again before the update set
can pass.

Idle power on the update set (``check_idle_power.py --set update --jobs 2``)
was started at 06:16, before the top's sign-off run had written its files,
so it took the flow's ``update/6_final.v`` and ``6_final.spef`` for the top
and the partition's update sign-off run for the partition. The workload
passed on the netlists and the full-load window was measured, but the
check then stopped, because the top's ECO was started again at 07:29 and
its folder was emptied.

.. code-block:: text

   power: full window 25224 to 40677 ns: total 0.115705 W, macros 0.0558708 W, standard cells 0.0598337 W
   CHECK FAIL: could not run: FileNotFoundError: [Errno 2] No such file or directory: '/work/main/build/rem_slice/results/asap7/rem_slice/update/6_final.v'

Full-load standard-cell power is 59.83 mW against 59.36 mW on the frozen
set. The idle window was not measured, so the ECO's idle ratio is not
known. Every update figure above is of the top's build of 06:09 or 06:34,
and the ECO top that is being built now has not been checked.

Fault runs
----------

``scripts/selftest.sh banned kit_update floorplan_compare`` runs the three
new cases, which take about 20 s together. Each check fails on its damaged
copy and passes on the undamaged one first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Damage
     - Result
   * - Partition netlist copy with ``\active_q$_DFF_P_`` changed to ``SDFHx1_ASAP7_75t_SL`` and ``_40532_`` to ``INVxp67_ASAP7_75t_R``
     - ``check_banned.py`` names both and fails (``2 banned of 49417 instances``)
   * - Kit copy whose ``setRC.tcl`` ends with ``source extra_rc.tcl``
     - ``kit_update: FAIL: .../setRC.tcl:21: unrecognized line: source extra_rc.tcl``, nothing written
   * - Kit copy with one extraction row of five figures
     - ``kit_update: FAIL: .../rcx_patterns.rules:15: expected four figures: 0 0 0 0.031287 0.001``
   * - Partition database copy with the action table moved 1 um east
     - ``floorplan: FAIL macro differs from the frozen database: u_action.u_action_table.u_ram fakeram7_256x34 R0 at (62.884, 2.160), frozen fakeram7_256x34 R0 at (61.884, 2.160)``

The kit copies hold the kit's ``setRC.tcl`` and ``rcx_patterns.rules`` with
its Liberty folder linked, under ``build/checks-work/kit_update_faults``. The
earlier fault cases were not run again here.

Not run
-------

- Idle power on the update set stopped after the full-load window (see
  above), so the ECO's idle ratio is not measured.
- None of the update set's checks ran on the top's ECO build started at
  07:29.
- The update set's flat timing read the top's sign-off files before that
  run had ended. It was not repeated after ``report.json`` appeared, since
  the files it read had not changed.
- ``scripts/signoff_all.sh`` was changed (a set and a level as arguments,
  the fault lane removed) but not run here, because it starts sign-off
  runs.
  Its usage errors were seen (exit 2 on an unknown set or level).
- ``make selftest`` (the whole of ``scripts/selftest.sh``) was not run. The six earlier fault cases were not
  run again, and their records stand.
- No change to the Makefile, README or ``tests/faults/`` was made, so the
  three new fault cases live in ``scripts/selftest.sh`` itself.
