Clock leaves of the rebuilt top (slice-19, slice-20)
====================================================

The top was placed again from the changed RTL on views of the partition's
clock-tree database (cluster-15). The die follows the larger partition,
209.682 x 385.830 um. The clock tree was judged at its own stage with a
short script that counts the ``CLK`` pins over 60 ps at the slow corner on
placement estimates and groups them by net. The same count on the clock
tree of the frozen RTL (slice-14), which routed to 89 sinks over 60 ps at
the typical corner in slice-16, gives 167.

Smaller leaves did not help. With 12 sinks per leaf within 20 um
(slice-19), 343 sinks were over, and the worst nets were the same kinds as
in slice-16: leaves of the bank and queue clock gates with 16 to 24 sinks
(70 to 88 ps), and leaves of the main tree that reach one distant clock
gate (up to 200 ps at ``u_ingress/g_entry[1].u_gate/u_icg/CLK``). The
clustering settings do not reach the gated subtrees' leaves.

The split of the repair stage was moved to the end of ``post_cts.tcl``
(``clock_split.tcl``), where the router has not yet run. Each net with a
sink over the target moves its far half to a copy of its driver, in up to
three rounds, and the driver of a net with one sink moves halfway to it:

.. code-block:: text

   clock split: 35 clock nets with a sink over 60 ps
   clock split: 2 clock nets with a sink over 60 ps
   clock split: 1 clock nets with a sink over 60 ps
   clock split: clknet_leaf_30_clk has one sink, left as it is

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Sinks over 60 ps (slow, estimate)
     - Worst sink (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slice-14
     - frozen RTL, default leaves
     - 167 of 9,155
     - 184.0
     - -19.7
     - -18.1
   * - slice-19
     - 12-sink, 20 um leaves
     - 343 of 9,268
     - 200.5
     - -47.1
     - -19.7
   * - slice-20
     - default leaves, split after the tree
     - 4 of 9,268
     - 118.4
     - -57.9
     - -42.2

The SRAM clock pins, each now on a copy of its leaf buffer, read 27 to
51 ps (178 ps in slice-16). The setup miss at the clock tree is a clock-gate
enable, from the crossbar's grant to ``g_bank[0].u_bank/u_request_gate``,
whose clock arrives 217 ps before the registers that launch it. Hold is
repaired at global route. The one-sink move was added after slice-20 and is
judged with the global route of the next run. The trunk's net to the
partitions' centre buffer reads 416 ps against its 320 ps limit on
placement estimates, as it did in slice-14 (392 ps), where the routed
trunk passed.

Global route (slice-21)
-----------------------

With the one-sink move, the post-tree split ends with no clock net over the
target (``clock split: 0 clock nets with a sink over 60 ps`` in its third
round). Global route has no overflow. Judged on placement estimates of the
global-route database, 3 sinks remain over 60 ps (worst 110.4 ps at
``u_ingress/g_entry[1].u_gate/u_icg/CLK``), setup is -47.9 ps and hold
-27.0 ps. The worst setup paths run from the crossbar's report queues into
the report FIFO's entries, whose gated clock arrives 195 ps before the
launching flops' (873.5 against 678.3 ps), and into the banks' request
registers. These were not yet judged with global-route parasitics, and
detailed routing of the top was not started.
