Hand-off views from the frozen databases (handoff-01)
=====================================================

``make handoff HANDOFF_FROM=frozen`` was run on the signed-off databases of
cluster-20 and slice-30e, with their partition views in
``build/rem_slice/cluster_views``, into an empty ``build/handoff``. The
kit-update ECO databases, which the target takes by default, were not there
yet, and ``make handoff`` stopped at once with the missing files named:

.. code-block:: text

   handoff: missing build/rem_slice/results/asap7/rem_slice/update/6_final.odb
   handoff: missing build/rem_slice/results/asap7/rem_slice/update/6_final.gds
   handoff: missing build/rem_slice/results/asap7/rem_slice/update/6_final.v
   handoff: 3 inputs of HANDOFF_FROM=eco are missing; build them first, or take the frozen databases with HANDOFF_FROM=frozen

Constraints
-----------

The sign-off SDCs source ``/opt/signoff/sdc.tcl`` of the installed ``signoff`` and
read the flow's switches ``SLICE_SCAN_FREE`` and ``CLUSTER_SCAN_FREE``. The
timing check's scripts under ``build/signoff/NAME/timing`` show that sign-off
leaves both switches unset, sets ``::clock_tree_built``, and reads one corner
a session. The hand-off writer does the same on the final database and its
parasitics and keeps what ``write_sdc`` gives back, so every port budget
comes out as a plain ``-reference_pin`` to the register nearest the mean
clock arrival. That register is not the same at every corner (at the top,
``u_merge/report_data[38]$_DFF_P_/CLK`` at SS,
``g_bank[1].u_bank/r0_entry[2]$_DFF_P_/CLK`` at TT and a crossbar queue
register at FF), as in sign-off's own ``effective.sdc`` of each
corner, so the views carry one SDC per mode and corner.

The check times each of the 12 cases in three sessions: the sign-off SDC and
the written one in openroad on the database, and the written one in ``sta``
on the final Verilog. It compares the worst setup and hold slack, the total
negative slack, the worst path of every group, the slack of every port and
the count of unconstrained endpoints. Every figure was equal:

.. code-block:: text

   case                  setup, sign-off  hold, sign-off  setup, written  hold, written  setup, sta  hold, sta  result
   rem_cluster.func.SS   6.29             27.62           6.29            27.62          6.29        27.62      equal
   rem_cluster.func.TT   136.90           16.98           136.90          16.98          136.90      16.98      equal
   rem_cluster.func.FF   201.21           8.41            201.21          8.41           201.21      8.41       equal
   rem_cluster.shift.SS  3683.47          50.38           3683.47         50.38          3683.47     50.38      equal
   rem_cluster.shift.TT  3776.33          29.81           3776.33         29.81          3776.33     29.81      equal
   rem_cluster.shift.FF  3827.47          18.56           3827.47         18.56          3827.47     18.56      equal
   rem_slice.func.SS     8.92             24.10           8.92            24.10          8.92        24.10      equal
   rem_slice.func.TT     118.19           11.11           118.19          11.11          118.19      11.11      equal
   rem_slice.func.FF     165.98           5.65            165.98          5.65           165.98      5.65       equal
   rem_slice.shift.SS    639.29           35.23           639.29          35.23          639.29      35.23      equal
   rem_slice.shift.TT    710.50           20.18           710.50          20.18          710.50      20.18      equal
   rem_slice.shift.FF    752.08           12.05           752.08          12.05          752.08      12.05      equal
   CHECK PASS

The functional figures and the top's shift setup equal sign-off's own
(setup +8.9 ps and hold +5.7 ps at the top, +6.3 and +8.4 ps in the
partition). The shift hold figures and the partition's shift setup do not
(partition shift setup +3,683.5 ps here against +3,608.9 ps in sign-off),
because these sessions read the kit's flop libraries, in which the clock-gate
arcs keep their ``when`` condition and OpenSTA propagates no clock through a
gate whose test enable is held high. Both SDCs were read with the same
libraries, so the comparison holds, but in shift mode it leaves out the
registers behind the gates.

Three faults were found on the way, each before a figure was taken:

* The first run stopped at FF with ``found 16 of the kit's 15 FF Liberty
  files``. The kit holds ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``
  beside the ``211120`` file that the platform and sign-off read. The
  library list now names the platform's files.
* The first comparison of a pair gave two empty figure files, which compared
  equal, because the port loop stopped on a Tcl error. The check now refuses
  a session without its worst slack, port and endpoint lines.
* ``scan_en``, held by case analysis, read a port slack of -1,044.1 ps with
  the written SDC and none with the sign-off one, although neither session
  has a path from it (``report_checks -from`` finds none). The value follows
  the order of the commands in the timer, so a port held constant is written
  as ``constant``.

With ``make handoff-check-fault`` the check failed as it must on a written
SDC whose setup uncertainty was changed from 30 to 31 ps, on a model whose
cell was renamed and on an abstract with one pin renamed, and the GDS step
refused the partition's GDS from before its repair:

.. code-block:: text

   rem_cluster.func.SS  6.29             27.62           5.29            27.62          5.29        27.62      264 figures differ
   handoff check: FAIL: rem_cluster.func.SS: 264 figures differ with the written SDC in openroad, first: worst max 5.2898
   handoff check: FAIL: build/handoff-work/fault/rem_cluster_SS.lib does not read and link in sta (exit 1, ...)
   handoff check: FAIL: rem_cluster.lef pins differ from the netlist's ports (1 extra, 1 missing, supplies ['VDD', 'VSS'])
   CHECK FAIL: rem_cluster.func.SS: 264 figures differ with the written SDC in openroad, first: worst max 5.2898 (and 2 more)
   gds: FAIL: rem_cluster in the merged GDS differs from build/rem_cluster/results/asap7/rem_cluster/base/6_final.gds

A session that stopped part-way (the slack script was edited while the
check ran) was reported as ``cannot run`` and failed the check too.

Views
-----

The top's GDS from the flow already holds the partition, which the GDS step
confirms by a digest of the partition cell's instances and shapes against the
partition's own GDS. A first comparison by counts of shapes and instances
passed the partition before repair (``base/6_final.gds``), whose threshold
swaps keep every count, so the step now compares the digest, and it refused
that GDS in the fault run. The 16 SRAM cells are empty references, and the
kit has no layout of them:

.. code-block:: text

   gds: rem_cluster equals build/rem_cluster/results/asap7/rem_cluster/eco/6_final.gds: 535005 shapes on 11 layers, 703111 instances
   gds: fakeram7_128x64: 4 instances, an empty reference (the kit has no layout of it)
   gds: fakeregfile_128x64: 4 instances, an empty reference (the kit has no layout of it)
   gds: 229 of 233 cells under rem_slice have content

The merge path was tried once on a copy of the top's GDS with the partition
cell emptied: the step merged the partition's GDS, found it equal, and wrote
a GDS with the same 234 cells. In the flow's own GDS, 192 standard cells
that both levels use are drawn twice (``AND2x2_ASAP7_75t_L`` holds 160
shapes against 80), because the flow's merge added the partition's copies to
the top's. The hand-off GDS is the flow's file unchanged, which is the one
sign-off checked, and the merge path replaces such cells instead.

The extraction with the installed kit's rules and layer RC equals the flow's
``6_final.spef`` at both levels apart from the date line, and sign-off's
``parasitics/SS.spef`` is the same extraction with another hierarchy
divider. Sign-off's three corner files are one extraction, as the kit's rules
have a single process corner.

.. list-table:: Views and checks
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - ``rem_slice.lef``
     - 209.682 x 385.83 um, 271 signal pins and ``VDD``, ``VSS`` on M9,
       equal to the netlist's ports; M1 to M9 blocked
   * - ``rem_cluster.lef``
     - the view that the top was built on, 263 signal pins and supplies
   * - ``rem_slice_SS/TT/FF.lib``
     - 816 timing arcs each, read alone and linked under a wrapper in ``sta``
   * - ``rem_cluster_SS/TT/FF.lib``
     - 782 timing arcs each, the views of the top's sign-off
   * - SDC
     - 24 files, each equal to sign-off's on every figure compared, in
       openroad and in ``sta``
   * - SPEF
     - 6 files, equal to the flow's extraction
   * - ``make handoff HANDOFF_FROM=frozen``, empty folder
     - 10 min 18 s with the final check of 36 sessions (8 min 3 s with the
       first check of 24), at most three sessions at a time, load average 13
       to 19 from other work
   * - ``make handoff-check-fault``
     - fails on each of the four bad inputs, 1 min 4 s

ECO partition
-------------

The partition's kit-update database (cluster-22) was there before the top's,
so its views were written alone with ``HANDOFF_FROM=eco`` into
``build/handoff-work/eco`` by naming the partition's files as make targets,
and checked with ``--only`` at SS and FF in functional mode. The extraction
with ``build/kit_update/setRC.tcl`` and ``rcx_patterns.rules`` reads M2 at
2.03e-01 fF/um and equals the ECO's own ``update/6_final.spef`` apart from
the date line. Both cases were equal in all three sessions:

.. code-block:: text

   case                 setup, sign-off  hold, sign-off  setup, written  hold, written  setup, sta  hold, sta  result
   rem_cluster.func.SS  15.23            30.47           15.23           30.47          15.23       30.47      equal
   rem_cluster.func.FF  197.43           10.01           197.43          10.01          197.43      10.01      equal

The setup at SS and the hold at FF are cluster-22's sign-off figures
(+15.2 ps and +10.0 ps).

Not checked
-----------

* The top's ECO database, which is not built yet, and so ``make handoff``
  from the ECO databases as a whole, with shift mode and TT of the ECO
  partition.
* The timing of the slice's Liberty against the netlist it models. It was
  only read and linked. Its arcs are nominal, since ``write_timing_model``
  leaves the derates out.
* Shift mode on the registers behind clock gates, in the comparison (see
  above).
* DRC and LVS of the hand-off GDS, which is the signed-off file byte for
  byte, and any reading of the SDC by a tool other than OpenSTA.
