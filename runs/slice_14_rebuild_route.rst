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
