On-chip variation in the partition views
========================================

While slice-28 was in detailed routing, flat timing was run on a stand-in
for the routed top: slice-28's global-route database written as a netlist
with parasitics from ``estimate_parasitics -global_routing`` at each corner
(``-spef_file``), and cluster-18's routed partition netlist and SPEF. The
stand-in has no detailed wiring, so its figures are a guide only.

.. code-block:: text

   flat: slow func: worst setup slack -34.7 ps, worst hold slack -8.9 ps
   flat: slow shift: worst setup slack 680.5 ps, worst hold slack 38.2 ps
   flat: fast func: worst setup slack 187.7 ps, worst hold slack -3.0 ps
   flat: fast shift: worst setup slack 795.5 ps, worst hold slack 14.8 ps

The flow, timing the same database on the partition views, read setup
+0.15 ps and hold +12.9 ps.

The two worst paths
-------------------

Setup, slow, func: ``scan_in[10]`` through four top buffers into
``u_cluster2/scan_in[2]``, then six hold buffers inside the partition to
``g_group[0].u_group.g_cell[6].u_cell.config_q[12]/SI``. On the views the
top read +6.7 ps at the partition pin, with a setup constraint of -163.9 ps
(the data may arrive 163.9 ps after the clock edge at the pin).

Hold, slow, func: ``u_cluster2/u_action.hit_packet[23]`` through an
inverter and the output buffer to ``u_crossbar/g_cluster[2].payload[71]``.
Flat timing put the data at the output buffer at 736.5 ps; the view's arc
put it at the partition pin at 779.6 ps, 43 ps later.

Cause
-----

A one-off OpenROAD session (its script is not in the repository) read
cluster-18's routed partition alone with its own constraints as the view
generator reads them, set an ideal edge and no budget at each pin, and
reported the same two ports; it also wrote the view with and without the
derates and the clock uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Partition, derated
     - View
   * - Setup constraint, ``scan_in[2]``
     - -132.8 ps
     - -163.9 ps
   * - Hold constraint, ``scan_in[2]``
     - 251.1 ps
     - 218.8 ps
   * - Clock to ``hit_packet[23]``, early
     - 464.9 ps
     - 524 ps nominal, 498 ps after the top's 0.95

``write_timing_model`` writes nominal delays: views written with the
partition's derates, without them, and without its clock uncertainty were
identical. At the top the global derate scales a whole output arc by 0.95
or 1.05 and leaves input constraints as written, while inside the partition
the early and late clock latencies to one register are 382.5 and 451.6 ps,
a spread of 1.18 against the 1.105 that 0.95 and 1.05 give. Every boundary
figure of the views was 31 to 33 ps better than the partition's own.

Change
------

``flow/rem_slice/cluster_views_ocv.tcl``, called for each corner after the
model is written:

- Each input's setup and hold constraints are measured with the
  partition's derates, from an ideal edge at the pin, for a rising and a
  falling input, and written as tables over the edge at the pin (1, 30, 60
  and 120 ps, the pins' limit). The stand-in's flat path had a 37 ps edge
  at the pin, which slowed the first buffer inside by 13 ps. Hold is
  measured with the clock pin's edge at its new limit of 40 ps
  (``SLICE_VIEW_CLOCK_SLEW``), which delays the registers inside; the views
  give the clock pin that ``max_transition``.
- An output arc has one table for early and late paths, so the top's
  constraints derate the partition views' arcs by factors of their own
  (``partition_early_derate`` 0.87 and ``partition_late_derate`` 1.075 on
  ``get_lib_cells */rem_cluster``, in both modes). The view generator
  measures, for each output, its derated early arrival (ideal clock edge)
  and late arrival (clock edge at 40 ps) against the nominal one, and
  refuses views that the top's factors don't cover. A partition read as a
  netlist, as in flat timing, has no such library cell and takes no factor.

Factors needed on cluster-18 (worst output in brackets):

.. list-table::
   :header-rows: 1

   * - Corner
     - Early
     - Late
     - Largest raise of an input constraint at the sharpest edge
   * - slow
     - 0.8765 (``cfg_rdata[12]``)
     - 1.0723 (``cfg_rdata[2]``)
     - 46.5 ps, ``slot_cfg_addr[10]`` hold, falling
   * - typ
     - 0.8859 (``cfg_rdata[18]``)
     - 1.0749 (``hit_counter[7]``)
     - 34.5 ps, the same
   * - fast
     - 0.8892 (``cfg_rdata[2]``)
     - 1.0740 (``hit_rule[5]``)
     - 26.9 ps, the same

Each corner's view takes about four minutes on one thread. The figures are
read from each port's own slack, which matched the worst path found by
``find_timing_paths`` to 0.1 fs on four ports and takes no path search (a
first version that searched paths took twelve minutes a corner).

The refusal was seen once: with the late factor at 1.05 the slow view
stopped with ``the partition derates of the top's SDCs (0.87, 1.05) are
narrower than the slow outputs need``.

Check on the stand-in
---------------------

slice-28's global-route database timed by the flow's own loading on the
new views with the factors set:

.. list-table::
   :header-rows: 1

   * - Path (slow, func)
     - Old views
     - New views
     - Flat
   * - ``scan_in[10]`` into ``u_cluster2``
     - +6.7 ps
     - -37.7 ps
     - -34.7 ps
   * - ``hit_packet[23]`` to ``payload[71]``, hold
     - +23.8 ps
     - -19.3 ps
     - -8.9 ps

The views are now 3 ps worse than flat on the setup path and 10 ps worse on
the hold path (the early factor covers every output, and the view's arc ends
at the pin where flat timing counts the partition's own wire). On the new
views the stand-in has eight setup misses, all scan inputs into partitions
(-37.7 ps worst, -139 ps in total), and hold misses at the slow
(-19.3 ps) and fast (-10.2 ps) corners on partition outputs.

Consequence for slice-28
------------------------

slice-28 was routed on the old views. Its repair stage
(``flow/rem_slice/eco.tcl``) now derates the views' arcs by the top's
factors (the routed database's SDC was written before they existed) and
repairs hold at both corners on the routed parasitics with a 5 ps margin
(``SLICE_ECO_HOLD_MARGIN``), ahead of its setup swaps. The scan-input
setup misses are the kind that sign-off found on slice-22 (-34.7 ps at
``u_cluster0/scan_in[1]``).

Idle power on the stand-in
--------------------------

``scripts/check_idle_power.py`` on the same stand-in (slice-28's
global-route netlist, its estimated parasitics at the slow corner in place
of a typical extraction, and cluster-18's routed netlist and SPEF): the
workload passed on the netlists, activity came from the simulation for
100% of pins in both windows, and idle standard-cell power was 9.08% of
full load (limit 15%). The bench's build on the netlists took about an
hour on two jobs. SRAM power is not counted, and glitches are not seen,
since the netlist is simulated without delays.
