Integration notes
=================

The slice is delivered as one hardened block, ``rem_slice``, which contains
its four ``rem_cluster`` partitions (``u_cluster0`` to ``u_cluster3``), the
eight SRAM macros of its four counter banks and the two SRAM macros inside
each partition. The chip places it 16 times. This chapter covers what you need
to place, connect, clock, constrain, test and load a slice. The ports and
registers are defined in *Interface*.

Unless a row says otherwise, the figures below come from the frozen signed-off
databases, the partition of run cluster-20 and the top of run slice-30e, read
by the hand-off run handoff-01 (``runs/handoff_01_views.rst``).

Hand-off views
--------------

You build the views with::

    make handoff                       # from the kit-update ECO databases
    make handoff HANDOFF_FROM=frozen   # from the frozen signed-off databases

The target writes into ``build/handoff/`` and runs at most three tool
sessions at a time (``HANDOFF_JOBS``). It stops before any session, and
names each missing file, when a source database, the partition views or an
ECO script is not there yet. From the frozen databases it took 10 min 18 s
into an empty folder, the final check included (run handoff-01).

.. list-table:: Views in build/handoff
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gds/rem_slice.gds``
     - ``rem_slice`` with the four partitions merged. The 16 SRAM cells are
       empty references by name, because the ASAP7 kit ships their LEF and
       Liberty and no layout. You merge the memories' own layouts at chip
       assembly.
   * - ``lef/rem_slice.lef``, ``lef/rem_cluster.lef``
     - Abstracts. Every layer that the block uses, M1 to M9 for the slice,
       is blocked over the whole outline. The partition's is the one the top
       was built on.
   * - ``lib/rem_slice_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the slice at each corner, each written in a session
       of its own from the functional constraints of that corner without
       their port drivers
   * - ``lib/rem_cluster_SS.lib``, ``_TT``, ``_FF``
     - The partition views that the top was built and signed off on
   * - ``verilog/rem_slice.v``, ``verilog/rem_cluster.v``
     - Final netlists after routing and repair. The slice's netlist
       instantiates ``rem_cluster`` as a cell, so read both for a flat netlist.
   * - ``spef/LEVEL.CORNER.spef``
     - Parasitics of each level, extracted from its final database with the
       extraction rules of the database's kit. The kit's rules have one
       process corner, so the SS, TT and FF files hold the same extraction
       and the corners differ in their Liberty only. For a flat analysis read
       the partition's file once for each instance with ``read_spef -path``.
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``) and corner in ps and fF,
       written from the sign-off constraints with every value resolved. They
       source no file and read no environment variable.
   * - ``reports/LEVEL.clocks.CORNER.rpt``
     - Clock insertion at every register and block clock pin
   * - ``reports/check.txt``
     - The comparison of the written constraints with the sign-off ones, and
       the link of each model in ``sta``
   * - ``scripts/``
     - The scripts that turned the flow's database into the delivered one
       (the kit-update ECO and the kit script, or for the frozen databases
       their repair stage)
   * - ``SOURCES``, ``SHA256SUMS``
     - The source databases and commit with their checksums, and the
       checksum of every view

The port budgets count from the mean clock arrival at the registers, which
the constraints give as the clock pin of the register nearest that mean.
That register differs between corners, so each corner has its own file. The
three files of a mode differ in their reference pins and, at the top, in the
library name of the partition view that a derate names (``rem_cluster_slow``,
``_typ`` or ``_fast``, as in ``lib/rem_cluster_*.lib``). Sign-off also
times recovery, removal and clock-gating checks, so enable them in your
timer (``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled`` in OpenSTA).

``make handoff`` ends with ``flow/handoff/check_views.py``. It times every
mode and corner of both levels three times, with the sign-off SDC and the
written one in openroad on the final database and with the written one in
``sta`` on the final netlist, and fails when the written SDC gives a
different worst setup or hold slack, worst slack of any path group, slack at
any port, or count of unconstrained endpoints. Figures are printed to
0.1 fs, and two that differ by one such step count as equal, since the
database and the netlist with its SPEF can round the same slack apart. It also fails when a model
does not link under a wrapper in ``sta``, or when an abstract's pins are not
exactly the netlist's ports and both supplies. ``make handoff-check-fault``
shows it failing on an SDC with one clock uncertainty changed, on a model
whose cell is renamed and on an abstract with one pin renamed, and the GDS
step refusing a partition GDS other than the one that the top holds.

.. list-table:: Worst slack with the written constraints, frozen databases (ps, run handoff-01)
   :header-rows: 1
   :widths: 20 10 14 14 14 14

   * - Level and mode
     - 
     - SS
     - TT
     - FF
     - Sign-off
   * - ``rem_slice`` func
     - setup
     - 8.92
     - 118.19
     - 165.98
     - 8.92 (SS)
   * - 
     - hold
     - 24.10
     - 11.11
     - 5.65
     - 5.65 (FF)
   * - ``rem_slice`` shift
     - setup
     - 639.29
     - 710.50
     - 752.08
     - 639.29 (SS)
   * - 
     - hold
     - 35.23
     - 20.18
     - 12.05
     - 5.65 (FF)
   * - ``rem_cluster`` func
     - setup
     - 6.29
     - 136.90
     - 201.21
     - 6.29 (SS)
   * - 
     - hold
     - 27.62
     - 16.98
     - 8.41
     - 8.41 (FF)
   * - ``rem_cluster`` shift
     - setup
     - 3,683.47
     - 3,776.33
     - 3,827.47
     - 3,608.86 (SS)
   * - 
     - hold
     - 50.38
     - 29.81
     - 18.56
     - 8.41 (FF)

The sign-off column gives the worst of the three corners in sign-off's own
run. In functional mode every figure equals sign-off's (slice-30e,
cluster-20), and so does the top's setup in shift mode. The shift-mode hold
figures and the partition's shift-mode setup do not. With the kit's Liberty,
OpenSTA passes no clock edge through a clock gate whose test enable is held
high, so the registers behind the gates are untimed in shift mode, while
sign-off times them. Use a timer that propagates the clock through a gate
held open, or compare shift mode with the sign-off column.

Ports and pins
--------------

.. list-table:: Port groups
   :header-rows: 1
   :widths: 32 12 12 14 30

   * - Ports
     - Edge
     - Layers
     - Clock
     - Purpose
   * - ``s_axis_*``
     - West
     - M4, M6
     - ``clk``
     - Payload, AXI4-Stream (91 pins)
   * - ``report_data``, ``report_valid``, ``report_ready``
     - East
     - M4, M6
     - ``clk``
     - Reports, valid/ready (50 pins)
   * - ``apb_*``, ``pclk``, ``presetn``
     - North
     - M5, M7
     - ``pclk``
     - Configuration, APB3 (87 pins)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - M5, M7
     - ``clk``
     - Clock, reset and scan (43 pins), within the 55 um of the spine.
       Chain 19 shifts on ``pclk``.
   * - ``VDD``, ``VSS``
     - Whole die
     - M9
     - 
     - Supply

The payload pins lie within the 12 um mouth of the west channel and the
report pins within that of the east channel. The outline is 209.682 um by
385.830 um.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Port
     - SDC clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - Every register except the APB slave, and the partitions
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - The APB slave and its half of the handshake

The two clocks are asynchronous to each other. Every signal that crosses
between them goes through the handshake and its two-flop synchronizers, so
the chip needs no timing relation between them. The slice builds its own
clock trees from the ``clk`` pin at the south end of the spine and the
``pclk`` pin at the north end. The chip balances its tree to the insertion
below, which is measured from the port to each clock pin on the extracted
final database, with the 5% derates removed (the midpoint of the early and
late arrival).

.. list-table:: Clock insertion, nominal (ps, slice-30e and cluster-20, run handoff-01)
   :header-rows: 1
   :widths: 40 20 20 20

   * - From port to
     - SS
     - TT
     - FF
   * - ``clk`` to the slice's own registers, mean (range)
     - 637.6 (595.8 to 692.7)
     - 487.3 (455.5 to 529.2)
     - 401.6 (374.9 to 441.6)
   * - ``clk`` to a partition's ``clk`` pin
     - 243.3 to 252.6
     - 200.4 to 209.5
     - 174.8 to 183.4
   * - A partition's ``clk`` pin to its registers, mean (range)
     - 407.6 (362.9 to 446.1)
     - 300.5 (265.6 to 337.6)
     - 241.2 (211.8 to 277.7)
   * - ``pclk`` to the APB registers, mean (range)
     - 80.5 (76.3 to 84.6)
     - 60.5 (56.7 to 64.3)
     - 48.9 (45.2 to 52.7)

With the derates, the earliest and latest arrivals at the slice's own core
registers are 557.2 and 737.3 ps at SS and 351.5 and 469.0 ps at FF.
Sign-off reports a clock latency of 637.6 ps at the top and 407.6 ps in a
partition (slice-30e and cluster-20), equal to the SS means above.

I/O timing
----------

Every budget is an input or output delay counted from the mean clock arrival
at the slice's registers, so that the chip's wire and its own register share
the rest of the cycle. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 4 fF. The worst slack at SS is that of the written
constraints on the frozen databases (run handoff-01). In shift mode it leaves
out the registers behind clock gates, for the reason given above.

.. list-table:: I/O budgets and slack at SS (ps)
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Ports
     - Clock
     - ``func`` budget
     - ``shift`` budget
     - ``func`` setup, hold slack
     - ``shift`` setup, hold slack
   * - ``s_axis_*`` inputs, ``report_ready``
     - ``core_clk``
     - 450 in
     - 450 in
     - +14.3, +86.1
     - +9,004.2, +98.9
   * - ``s_axis_tready``, ``report_data``, ``report_valid``
     - ``core_clk``
     - 500 out
     - 500 out
     - +52.7, +106.8
     - +9,062.8, +185.9
   * - ``apb_*`` inputs
     - ``apb_clk``
     - 4,000 in
     - 4,000 in
     - +5,664.7, +35.2
     - +5,664.7, +35.2
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``apb_clk``
     - 4,000 out
     - 4,000 out
     - +5,727.1, +92.2
     - +5,727.1, +92.2
   * - ``scan_in[18:0]``
     - ``core_clk``
     - 450 in, hold only
     - 450 in
     - not timed, +39.0
     - +8,981.2, +144.8
   * - ``scan_out[18:0]``
     - ``core_clk``
     - 500 out
     - 500 out
     - +21.8, +106.4
     - +9,031.9, +137.8
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_clk``
     - 4,000 in and out
     - 4,000 in and out
     - +5,676.7, +199.2
     - +5,676.7, +199.2

``scan_en`` is held low in ``func`` and high in ``shift`` and has no budget.
``rst_n`` and ``presetn`` are bounded at one core period from the pin
(``set_max_delay -ignore_clock_latency 1000``), with no hold check, because
each is asserted asynchronously and released through its synchronizer. They
arrive with +963.6 ps and +994.0 ps to spare at SS. ``apb_addr[1:0]`` and
``apb_enable`` are not read.
``rst_n`` also forces ``s_axis_tready`` and ``report_valid`` low
combinationally. Paths between the two clocks are bounded at one core period
in both directions and have no hold check.

In functional mode, setup from the core scan inputs is not timed, because
with ``scan_en`` low they reach only SI pins that their scan flops deselect.
The flat timing check confirms that on the routed netlists of both levels
(slice-30e with cluster-20).

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously, and may be
applied alone or together. Each is released through its own
synchronizer, so its clock must run for the release to take effect. No port
accepts a transfer while the logic behind it is in reset, so the chip need
not hold the payload or the APB master quiet during a reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted and after release
     - First access after it
   * - ``rst_n``
     - ``s_axis_tready`` and ``report_valid`` fall at once. Match states,
       cell enable bits, queues, FIFOs, status counters, the packet counter
       and the position stores are cleared. The internal core reset ends
       18 to 19 cycles after the release, then the position-store clear
       holds ``s_axis_tready`` low for 129 more cycles
       (``STATUS.CLEAR_BUSY`` is 1), so it rises at most 148 cycles after
       the release. The class, action and bounds tables, the other cell
       configuration bits and the APB slave are kept.
     - A beat offered in the first cycle in which ``s_axis_tready`` is high
       is accepted and matched. An APB access that starts while ``rst_n`` is
       asserted completes with ``apb_slverr`` and no effect. One in flight at
       the assertion completes with ``apb_slverr``, unless the core had
       already answered it, which can complete normally up to four ``pclk``
       cycles after the assertion. One that starts within three ``pclk``
       cycles of the release either completes with ``apb_slverr`` and no
       effect or is carried out. A later one waits for the internal reset to
       end and is carried out.
   * - ``presetn``
     - ``apb_ready`` is low. The APB slave returns to idle, its request is
       dropped and ``CONTROL.INJECT`` is cleared. The core domain is kept,
       and the core finishes any access that it had taken.
     - An access whose setup phase is in the first ``pclk`` cycle after the
       release is carried out and answered correctly, with more wait states.

Because a core reset clears the cells' enable bits, you must write the cells
again after it (see `Rule loader`_). The tables survive it.

Scan
----

Shift mode runs both clocks at 10 ns with ``scan_en`` high, which also opens
every clock gate. Each chain stays in one clock domain, so no lockup latch is
needed, and the reset synchronizers are on no chain. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. ``SDFHx1`` has only an inverted output, so
a chain with an odd number of inversions gives back its pattern inverted.

.. list-table:: Scan chains (slice-30e with cluster-20)
   :header-rows: 1
   :widths: 15 35 15 15 20

   * - Chains
     - Registers
     - Shift clock
     - Flops each
     - Output
   * - 4\ *c* to 4\ *c* + 3
     - Partition ``u_cluster``\ *c*, *c* from 0 to 3
     - ``clk``
     - 2,195
     - inverted
   * - 16 to 18
     - The slice's own core domain
     - ``clk``
     - 3,014
     - as shifted in
   * - 19
     - The APB slave
     - ``pclk``
     - 96
     - as shifted in

The 20 chains hold 44,258 flops, and the project's scan shift simulation
(``scripts/check_scan_shift.sh``) shifts a pattern through every one of them
on the final netlists of slice-30e and cluster-20. One load of
the longest chain takes 30.1 us at 10 ns a shift.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9, each 25 straps 2.0 um wide
that run the full height of the slice at an 8.0 um pitch, ``VDD`` at
x = 9.32 + 8\ *k* um and ``VSS`` at x = 5.32 + 8\ *k* um (*k* from 0 to 24).
M8 carries horizontal straps of the same width and pitch under them. The
slice's grid reaches every partition and SRAM from these layers, and there is
one supply domain.

The IR-drop analysis takes the slice under the package's micro-bump array:
16 um pads at a 40 um pitch in both directions, ``VDD`` and ``VSS`` alternating
as a checkerboard. In the slice's own coordinates the pad centres are at
x = 14.32 + 40\ *i* um and y = 25.355 + 40\ *j* um (*i* from 0 to 4, *j* from
0 to 8), ``VDD`` where *i* + *j* is even and ``VSS`` where it is odd. Each
pad feeds the M9 straps of its rail that pass under it, at five points
along the pad, as an ideal source at the nominal supply. A ``VDD`` pad covers
two ``VDD`` straps and a ``VSS`` pad three ``VSS`` straps. Each SRAM macro is
taken at 4 mW, which is an estimate.

.. list-table:: Static IR drop per rail against the 3% budget
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Limit
     - Measured
     - Run
   * - Partition, inside
     - 1.0%
     - 0.51%
     - cluster-20
   * - Slice top
     - 2.0%
     - 1.47% (``VDD``), 1.41% (``VSS``)
     - slice-30e
   * - Both levels added
     - 3.0%
     - 1.98% (``VDD``), 1.92% (``VSS``)
     - 
   * - Left to the chip
     - 0%
     - 1.02% (``VDD``), 1.08% (``VSS``) unused
     - 

The limits give the whole 3% to the two levels of the slice, so no share is
left to the chip. Note that the analysis takes every bump as an ideal source,
so any drop in the bumps, the package and the chip's own grid comes on top of
these figures. If the chip spends the unused part, it must keep its own drop
to each bump below 1.02% of ``VDD`` and 1.08% of ``VSS``. The measured drops
rest on the 4 mW SRAM estimate and are estimates too.

Standard-cell power on the final netlists, with the workload's activity, is
59.36 mW at full load and 5.27 mW idle with the configuration loaded (8.88%,
slice-30e with cluster-20). The 16 SRAM macros add about 64 mW at the 4 mW
estimate.

Placement on the chip
---------------------

You may place a slice in R0, MX, MY or R180. Never rotate it by 90
degrees, which would turn its pins and its M8 and M9 straps against the
layers' routing directions. In every orientation the chip's bumps must land
on the pad positions given in `Power`_, counted in the slice's own
coordinates, because the IR analysis assumed them there. The straps and the
pads then mirror together, and the drop is the one analysed. A slice placed
off that bump grid has not been analysed. Keep a halo of 1.08 um on every side,
the same that the slice keeps around its own macros, so that no chip row
abuts its pins. The channels between slices must carry the payload bus into
the west edge, the report bus out of the east edge, APB from the north and
clock, reset and scan from the south.

M8 and M9 over the slice are its own supply grid: 2.0 um straps with 2.0 um
gaps, ``VDD`` and ``VSS`` alternating, horizontal on M8 and vertical on M9.
The chip routes no signal over a slice on any layer, and the abstract blocks
M1 to M9 over the whole outline. The chip reaches the slice's supply only
through the bumps on the M9 straps, or by joining its own M9 straps to the
slice's supply pins at the north and south edges, at the same 8.0 um pitch
and offset.

Kit update
----------

The kit update raises the capacitance of M1 to M7 by a factor of 1.10 in both
the layer RC and the extraction rules, with resistance, M8, M9 and the vias
unchanged. It bans every logic cell below unit drive (every ``xp`` size) in
LVT, RVT and SLVT, and every SLVT flip-flop. The frozen final netlists hold
none of the 209 banned masters (0 of 49,417 instances in cluster-20 and 0
of 38,917 in slice-30e, by the banned-cell query on the kit script's list),
so the ECO replaces no banned cell and only repairs the timing lost to the
new capacitance. The outline, the pins and the macro placement stay as they
are.

Re-extracted with the updated rules, the frozen partition fell from +6.3 ps
to -16.5 ps of setup at SS, and 11 threshold swaps, with no cell added,
removed or moved, brought it to +15.2 ps (cluster-22, built again
identically as cluster-24 and cluster-26). The frozen top on the partition's
new views started at -28.9 ps. One clock buffer and 22 resizings, with 2
cells moved and 109 nets rerouted, brought it to +19.7 ps of setup and
+6.9 ps of hold (slice-35). Both databases give a sign-off pass on the
updated kit.

``make handoff`` builds the views from these databases, extracted with the
updated rules, and ``scripts/`` then holds the ECO and kit scripts. Its
check gives the same figures with the written constraints as with the
sign-off ones, in openroad and in ``sta``, in every mode and corner
(``make handoff`` on slice-35 and cluster-26, ``runs/signoff_04_handoff_release.rst``).

.. list-table:: Worst slack with the written constraints, kit-update databases (ps)
   :header-rows: 1
   :widths: 20 10 14 14 14

   * - Level and mode
     - 
     - SS
     - TT
     - FF
   * - ``rem_slice`` func
     - setup
     - 19.70
     - 109.22
     - 154.26
   * - 
     - hold
     - 24.46
     - 12.80
     - 6.93
   * - ``rem_slice`` shift
     - setup
     - 622.55
     - 696.32
     - 739.06
   * - 
     - hold
     - 31.93
     - 17.16
     - 8.47
   * - ``rem_cluster`` func
     - setup
     - 15.23
     - 132.92
     - 197.43
   * - 
     - hold
     - 30.47
     - 19.24
     - 10.01
   * - ``rem_cluster`` shift
     - setup
     - 3,680.84
     - 3,774.53
     - 3,826.25
   * - 
     - hold
     - 51.29
     - 30.59
     - 19.08

Estimates
---------

The SRAM macros have a typical timing view only, which every corner reads
under a 10% derate. Every figure that rests on a path through an SRAM is
therefore an estimate: the slack of those paths at SS and FF, and the arcs of
the Liberty models that pass through an SRAM. The IR-drop figures rest on the 4 mW SRAM estimate. The
partitions at the top are timed through their views, which hold the
partition's own derates in their input constraints, and the top's
constraints derate their output arcs by 0.87 and 1.075.

Rule loader
-----------

The slice checks no rule. The loader must keep the placement rules of
the *Moray-REM specification*, and the rule loader in ``model/rules.py`` applies them.
It accepts this subset of the usual syntax:

* characters, the escapes ``\xHH``, ``\n``, ``\r``, ``\t`` and ``\0``, and
  ``.`` for any byte
* classes in brackets, with ranges and negation, at most 32 different
  classes in one cluster
* the quantifiers ``?``, ``*`` and ``+`` on one character or class, with at
  most three optional or starred cells in a row
* one bounded repetition ``.{m,n}`` in a rule, followed by a suffix of fixed
  length

A rule that can match the empty string is refused. A rule whose last cells
are optional or starred has the end flag on every cell from the first one at
which it can end, and every such end cell needs its action entry.

Load a slice in this order:

1. After a core reset, wait until ``STATUS.CLEAR_BUSY`` is 0.
2. Write the class tables, the action tables and the bounds tables. Every
   table has no reset, so write every entry that a rule can reach.
3. Write the cells, each with its enable bit.

Bounds are distances between the last bytes of prefix and suffix, so a
suffix of length *s* adds *s* to both bounds of its repetition.

Sign-off status
---------------

The sign-off status is kept in the README, with the table of targets against
measured results. Until every level gives a sign-off pass, the README lists
what is still open, and each open item stands in ``signoff/pending`` with its
figure.
