Top on the routed partition's views (slice-22)
==============================================

The top was built again from synthesis on views written from the routed
partition (cluster-16), one corner a session. The partitions' clock
insertion in these views runs from 327.2 to 434.3 ps at the slow corner,
against 348.7 to 481.6 ps in the clock-tree views that slice-19 to
slice-21 used, so the top's register tree is balanced to 380.8 ps instead
of 415.2 ps. Flow settings are those of slice-21.

Clock tree and global route
---------------------------

The post-tree split took 39, then 2, then 1 clock net with a sink over
60 ps at the slow corner, and moved the driver of one lone sink halfway to
it. Repair after the tree ended at +0.3 ps setup and inserted 5,035 hold
buffers, most of them on SRAM write pins and scan inputs.

Judged at the clock tree by a short script on the platform's own wire
estimate (51 ohm/um for clock wires), setup read -37.0 ps and hold
-35.0 ps. The flow estimates clock wires on M5 from ``pre_cts.tcl``, where
the tree routes, and the long unbuffered wires of the trunk (from the port
buffer to the partitions' centre buffer, 186 um) differ most between the
two. Global route settles it with the layers that each net takes:

.. code-block:: text

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
          0* | ... |  -39.921 | ... |     14 | g_answer\[3\].u_answer_gate/u_icg/ENA
       final | ... |    2.773 | ... |      0 | u_ingress/g_entry\[1\].u_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 617 hold buffers.
   worst slack max 2.72
   setup violation count 0
   hold violation count 0
   max slew violation count 0

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-21 (clock-tree views)
     - slice-22 (routed views)
   * - Setup WNS at global route (ps)
     - -47.9 (placement estimates)
     - +2.7 (global-route parasitics)
   * - Hold WNS at global route (ps)
     - -27.0 (placement estimates)
     - +15.0 (global-route parasitics)
   * - Overflow
     - 0
     - 0
   * - Design area at global route
     - not read
     - 62,203 um² (82%)

Detailed route was started on twelve threads with no overflow and setup and
hold met at global route.

Detailed route and sign-off (slice-22)
--------------------------------------

Detailed route on twelve threads, beside other runs, ended with no
violation after 2 h 41 min (13,975 violations after the first pass). A
short script on the final database and the flow's SPEF at the slow corner
read setup -35.1 ps at ``u_cluster0/scan_in[1]`` (a 550 ps edge there),
hold +0.96 ps at the fast corner, one driver over its slew limit, 69 clock
sinks over 60 ps at the slow corner (worst 111 ps) and 159 partition inputs
over 120 ps.

``signoff run -j 6 -D slice_results=build/rem_slice/results/asap7/rem_slice/base
signoff/rem_slice.toml --record`` on that database was stopped with the
machine before it ended. These lines had been printed:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, equiv, crossings,
         parasitics, corners, lvs, constrained, sdc, macros, bench, rtl,
         routing, coverage, power
   OPEN  electrical  1 pin over the slew limit: u_fanout/_407_/Y 342.7 ps (limit 320)
   OPEN  clocks      clock slew 108.24 ps at TT; 45 of 9,142 sinks over 60 ps
   FAIL  slack       setup/func/SS: -34.7 ps, scan_in[1] to u_cluster0/scan_in[1]

The groups mutants, gatesim, ir, drc, levels, goals and record had not
printed a result, so the top has no recorded verdict from this run.

The miss in setup is a partition input, not a register: the port drives
the partition pin directly over a long wire, and the partition's view,
written without a driving cell, prices the slow edge at the pin into its
setup time. The flow's slew repair checks drivers against their limits,
and the partition pin has no limit of its own, so the edge at the far end
of the wire was never repaired.

Repair stage (slice-23)
-----------------------

``flow/rem_slice/eco.tcl`` on the routed database of slice-22 upsized one
inverter (``u_fanout/_407_``, INVx1 to INVx2), buffered 15 point-to-point
partition inputs, resized 18 cells in all and split 12 clock leaf nets; it
made no setup swap. The reroute took 155 neighbouring cells and 344 nets;
its first pass ended with about 2,047 violations, and it was in its second
pass when the machine was shut down. The run was not repeated, and the
databases of slice-22 and of the partition (cluster-17) were lost with the
machine.
