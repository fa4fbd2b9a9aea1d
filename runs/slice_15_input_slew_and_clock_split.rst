Partition input slew and clock leaves at global route (slice-24 to slice-26)
===========================================================================

The top's sign-off on slice-22 failed setup at ``u_cluster0/scan_in[1]``,
where the port's wire gave the partition pin a 550 ps edge, and clock slew
(108.2 ps at the typical corner). These trials judge two flow changes for
them before routing. The databases of cluster-17 and slice-22 had been lost
with the machine, so the trials ran on views of the partition's clock-tree
database (``4_cts.odb``) from its rebuild (cluster-18), in a work folder of
their own (``SLICE_WORK=build/slice_trial``), on four threads beside the
partition's detailed route. Their clock latency is that of the partition's
unrouted tree, so their slack is a guide only.

Slew at partition inputs
------------------------

The flow's slew repair checks each pin against its own limit. The kit's
320 ps limit is a library default, which OpenSTA applies to cell outputs
only, and the partition's view gives its inputs none, so the far end of a
long wire into a partition pin was never repaired.

slice-24 set the kit's 320 ps on every pin from the top's SDC
(``set_max_transition 320 [current_design]``). Global placement then
diverged (GPL-0305) just after its second timing-driven repair, which had
inserted 548 buffers on 367 nets after 1,791 in the first. That change was
dropped.

slice-25 gives each input pin of the partition's views a limit of its own
(``max_transition : 120`` in each corner's Liberty, written by
``flow/rem_slice/cluster_views.tcl``; 120 ps is also the target of the
repair stage's partition-input buffering). Global placement met one
divergence, reverted to its snapshot of least wire length (overflow 0.150)
and went on; placement, clock tree and global route then ran through.

Clock leaves at global route
----------------------------

After the clock tree, ``post_cts.tcl`` splits leaves until each sink is
under 60 ps at the slow corner on placement estimates. On global-route
parasitics, slice-25 had 208 sinks over 50 ps, worst 76.4 ps.
Splitting them at the end of the global-route stage (a first version as a
POST_GLOBAL_ROUTE_TCL hook) took 24 leaf copies and left none over 50 ps
(worst 49.7 ps), but moved the sinks' arrivals: setup went from +2.2 ps to
-13.6 ps and hold from +14.7 ps to -11.8 ps, and a second ``repair_timing``
there stopped with EST-0104 (inconsistent parasitics state).

The split therefore runs ahead of the stage (``flow/rem_slice/pre_grt.tcl``,
PRE_GLOBAL_ROUTE_TCL): a first global route gives the parasitics, the slow
leaves are split down to ``SLICE_GRT_CLOCK_SLEW`` (50 ps), and the flow's
own global route and repair then time the final tree (slice-26).

slice-26 at global route
------------------------

The first global route found 167 sinks over 50 ps (worst 73.8 ps); 21 leaf
copies or moves left none over 50 ps (worst 49.9 ps). The stage then ran
through with no overflow: setup +1.0 ps and hold +14.2 ps on global-route
parasitics, 850 hold buffers. A short script on its database read:

.. code-block:: text

   judge: clock sinks over 60 ps at slow: 29, worst 73.3 ps
   judge: partition inputs over 120 ps: 5, worst 250.2 ps at u_cluster2/scan_in[1]
   u_cluster2/scan_in[1]   120.00  250.18 -130.18 (VIOLATED)
   u_cluster0/clk          120.00  188.77  -68.77 (VIOLATED)
   u_cluster1/clk          120.00  187.48  -67.48 (VIOLATED)
   u_cluster2/clk          120.00  129.27   -9.27 (VIOLATED)
   u_cluster3/clk          120.00  128.57   -8.57 (VIOLATED)

The split held on the first route's wires only: the stage's own route after
repair gave three leaves (two gated queue-entry leaves of 13 and 16 sinks
and one bank leaf) slower edges again, 29 sinks over 60 ps against 69 on
slice-22's routed database. The split is not enough alone; the repair stage
on the routed database (``ECO_CLOCK_SLEW``) stays the last step for these.

Of the partition inputs, one scan input is still driven over 220 um by one
BUFx16f, which repair upsized rather than buffered; the repair stage's
partition-input buffering takes such nets on the routed database. The four
partition clock pins came out at 129 to 189 ps: one BUFx12 for each west
or east pair, halfway between its two pins, drives 51 fF over 100 um each
way. The limit on the views showed this edge for the first time; the
partition's view is taken with a sharp edge at its clock pin.

Partition clock pins (slice-27)
-------------------------------

``post_cts.tcl`` now gives each partition's clock pin a BUFx12 of its own
in the spine, 4 um from the partition's edge at the pin's height, all four
fed from the centre buffer, so that each pin sees a short stub. On
placement estimates of slice-27's clock-tree database the four pins read
30.3 to 30.6 ps at the slow corner. The stage closed at +3.3 ps setup and
+15.0 ps hold with 3,485 hold buffers (4,658 on slice-26). At global
route (169 sinks over 50 ps split by 21 copies first, 956 hold buffers, no
overflow) the same short script read:

.. code-block:: text

   worst slack max 4.61
   worst slack min 14.55
   judge: clock sinks over 60 ps at slow: 14, worst 73.3 ps
   judge: partition inputs over 120 ps: 2, worst 176.6 ps at u_cluster2/scan_in[1]
   u_cluster2/scan_in[1]   120.00  176.62  -56.62 (VIOLATED)
   u_cluster2/scan_in[2]   120.00  126.58   -6.58 (VIOLATED)

The partition clock pins are off the list, and the scan input's edge fell
from 250 to 177 ps.

The top on the routed partition's views (slice-28)
--------------------------------------------------

``make slice-grt SLICE_CORES=8`` on the views of the rebuilt and repaired
partition (cluster-18), with every change above: global placement met no
divergence; the clock tree closed at +0.9 ps setup with 715 hold buffers
(-4.9 ps of hold left at an SRAM write-data pin, which the global-route
stage repaired). At global route the first route found 199 sinks over
50 ps (worst 74.4 ps), 23 leaf copies or moves left none, and the stage
ended with no overflow and 457 hold buffers. The short script on its
database read:

.. code-block:: text

   worst slack max 0.15
   worst slack min 12.90
   judge: clock sinks over 60 ps at slow: 5, worst 65.5 ps
   judge: partition inputs over 120 ps: 0, worst 105.1 ps at u_cluster0/scan_in[0]

with no pin over its slew or capacitance limit. Against slice-22 at the
same stage (+2.7 ps setup, +15.0 ps hold, 5,035 and 617 hold buffers; 69
sinks over 60 ps and 159 partition inputs over 120 ps once routed), the
partition inputs are within their limit and five clock sinks remain over
60 ps at the slow corner; by the factor of about 1.2 that the repair stage
takes between the slow and the typical corner, where the limit applies,
65.5 ps is about 55 ps there. Sign-off's own extraction read the routed
tree slower than the flow's SPEF on slice-22, so this is not yet a pass. Detailed routing (2 h 41 min on 12 threads for
slice-22) was not started, since it could not end within the session.
