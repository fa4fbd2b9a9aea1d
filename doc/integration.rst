Integration notes
=================

The slice is delivered as one hardened block, ``rem_slice``, that contains
its four ``rem_cluster`` partitions. The chip places it 16 times. This
chapter covers what you need to place, connect, constrain and load a slice.
The ports are listed in *Interface*.

Hand-off views
--------------

``make`` builds every view from a clean checkout and the installed tools.

.. list-table:: Views
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - ``rem_slice`` with the four partitions and all macros merged
   * - LEF
     - Abstract of ``rem_slice``, and of ``rem_cluster`` for reference
   * - Liberty
     - Timing model of ``rem_slice`` for each corner: slow (SS, 0.63 V,
       100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C)
   * - Netlist
     - Verilog netlist of ``rem_slice`` and ``rem_cluster`` after routing
   * - SPEF
     - Extracted parasitics of each level for each corner
   * - SDC
     - Constraints for each mode, ``func`` and ``shift``

The SRAM macros have a typical timing view only, so the slow and fast
Liberty figures of paths through them rest on a derated typical view and are
estimates.

Clocks and I/O timing
---------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 25 45

   * - Port
     - SDC clock
     - ``func``
     - ``shift``
   * - ``clk``
     - ``core_clk``
     - 1.0 ns
     - 10 ns
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous to each other. Every signal that crosses
between them goes through the handshake and its two-flop synchronizers, so
the chip needs no timing relation between them. Drive ``clk`` into the pin at
the south end of the spine. The slice builds its own clock trees.

.. list-table:: I/O budgets in func mode
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Delay outside
     - Counted against
   * - ``s_axis_*`` inputs
     - 450 ps
     - ``core_clk``
   * - ``report_*`` outputs
     - 500 ps
     - ``core_clk``
   * - ``apb_*`` inputs and outputs
     - 4.0 ns
     - ``apb_clk``

The budgets count from the mean clock arrival at the slice's port registers.
Every payload input and every report output is registered beside its pin,
except ``s_axis_tready`` and ``report_valid``, which the core reset can force
low combinationally.

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously, and may be
applied alone or together. Each is released synchronously inside the slice,
so its clock must run for the release to take effect. After ``rst_n`` is
released, the internal core reset lasts at least 16 more cycles, and the
position-store clear then holds ``s_axis_tready`` low for 128 cycles. The
effect of each reset alone is given in the *Moray-REM specification*.

No port accepts a transfer while the logic behind it is in reset, so the
chip need not hold the payload or the APB master quiet during a reset. The
configuration in the class, action and bounds tables survives a core reset,
but the cells' enable bits do not, so the rules must be loaded again (see
`Rule loader`_).

Scan
----

Shift mode runs both clocks at 10 ns with ``scan_en`` high. ``scan_en`` also
opens every clock gate. Each chain stays in one clock domain, so no lockup
latch is needed.

In functional mode, setup from the core scan inputs (``scan_in[18:0]``) is
not timed, because with ``scan_en`` low they reach only SI pins that their
scan flops deselect. Their hold is timed in both modes, and shift mode times
their setup at 10 ns. The flat timing check confirms on the routed netlists
that every endpoint of these inputs is such a pin.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 30 30 20

   * - Bits
     - Domain
     - Registers
     - Length (estimate)
   * - 4\ *c* + 3 to 4\ *c*
     - Cluster *c* (``u_cluster0`` to ``u_cluster3``), core clock
     - About 8,400 in each cluster
     - 2,100
   * - 18 to 16
     - Top, core clock
     - About 3,400
     - 1,130
   * - 19
     - Top, APB clock
     - About 100
     - 100

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The reset
synchronizers are not on any chain. The chain lengths are the plan's
estimates, and the figures from the scan-inserted netlist replace them. At
10 ns per shift, one load of the longest chain takes about 21 us.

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

Power
-----

The power figures below are the plan's estimates at the typical corner. The
workload run on the final netlist replaces them.

.. list-table:: Power (plan's estimate)
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - mW
     - Basis
   * - Standard cells, full load
     - 45
     - About 15,000 flip-flops clocked every cycle at about 2.2 fJ each for
       clock pin, clock wiring and tree, plus data and match logic switching
   * - Standard cells, idle
     - 2.5
     - Partition root gates closed. The clock trunk, the ungated top
       registers and the APB domain remain.
   * - Leakage
     - 0.2
     - About 120,000 LVT cells at about 1.2 nW each
   * - SRAM macros
     - 64
     - 16 macros at 4 mW each, the figure taken for IR analysis

The idle estimate is about 6% of full load, against the 15% that the
specification allows.

Sign-off status
---------------

The sign-off status is kept in the README, with the table of targets against
measured results. Until every level gives a sign-off pass, the README lists
what is still open, and each open item stands in ``signoff/pending`` with its
figure.
