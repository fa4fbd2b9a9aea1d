Top route, sign-off and first repair
====================================

The clock-tree database of slice-14 (11.88 um bank logic columns, one site
of cell padding, tree balanced to the routed partition views) was routed in
detail on twelve threads as slice-16. The router's first pass was
reproduced exactly (14,618 violations, as in slice-15), and this time the
run was left to end.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14618.
   [INFO DRT-0199]   Number of violations = 2126.
   [INFO DRT-0199]   Number of violations = 1512.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Took 8126 seconds: detailed_route ...

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes on 12 threads
   * - 0
     - 14,618
     - 32
   * - 1
     - 2,126
     - 47
   * - 2
     - 1,512
     - 30
   * - 3
     - 54
     - 19
   * - 4 to 6
     - 0
     - 6

The report of pass 1 places the remaining violations in the middle of the
spine (x 80 to 120 um, y 140 to 200 um), where the crossbar's queues sit
between the four partitions, and no longer in the bank logic columns. Most
are metal spacing (706) and end-of-line keep-out (611) on M1 to M3. The
partition's route showed the same shape (14,865, 1,928, 1,446, 24, 0).

Sign-off of the routed top
--------------------------

``signoff run -j 12 signoff/rem_slice.toml`` on the slice-16 database ran
every group in 63 minutes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 196 s
           fail slew/func/SS: 5 pins over; worst u_config/_1047_/Y 0.3807 ns (at most 0.32), u_config/_1046_/Y 0.355 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 837 s
           fail slew/func/TT: 113.02 ps (at most 60), u_crossbar/hit_ready[0]$_SDFF_PN0_/CLK; 89 of 9030 pins over
   PASS  drc          3 of 3 items passed, 3802 s
   SIGNOFF FAIL rem_slice (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The record check failed because runs/signoff.csv held no figures of the top
yet. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-16
     - Limit
   * - Setup slack (func, SS)
     - +13.2 ps
     - not negative
   * - Hold slack (func, FF)
     - +5.2 ps
     - not negative
   * - Clock latency, skew, port skew (SS)
     - 590 ps, 91.7 ps, 27.2 ps
     -
   * - Clock slew at the sinks (TT)
     - 113.0 ps
     - 60 ps
   * - Power on the workload (TT)
     - 146.2 mW, of which 142.0 mW macros and partitions
     -
   * - Static IR drop (230 VDD and 330 VSS bump points)
     - 1.49% (VDD), 1.44% (VSS)
     - 2.0%
   * - DRC, LVS
     - 0 outside the stock markers (160 of 798 windows), clean
     -
   * - Placed standard cells, cell area, utilization
     - 37,090, 6,025.6 um2, 81.8% with the macros
     -

The IR drop and power figures rest on the typical-only views of the
position store and bounds SRAMs, so they are estimates.

Causes
------

The five slew misses are inverters (INVx3) and one scan-out buffer (BUFx3)
that drive the configuration write bus and ``clk_active`` to all four
partitions, or ``scan_out[18]`` to the die's bottom edge from the chain's
last flop near the top. Global-route repair saw these nets at their
estimated length, within the limit; the routed wires are longer.

The clock slew misses are the far sinks of 20 leaf nets, most of them gated
leaves of the result queues of bank 3, of the crossbar's input queues of
partition 2 and of the bank stage registers, and a few ungated leaves of
the spine (``clk_regs``). Each leaf buffer is a BUFx12 with 3 to 23 sinks
spread over a long leaf wire.

Repair
------

``flow/rem_slice/eco.tcl`` (``make slice-eco``) repairs both on the routed
database and writes the eco variant, which goes through the final report
and GDS as usual. It reads the flow's SPEF at both corners, then

- upsizes each driver over its Liberty limit until its pin is 10% under
  (INVx3 to INVx4 or INVx5, BUFx3 to BUFx4),
- splits each clock net with a sink over 60 ps at the slow corner, which
  is about 50 ps at the typical one: the half of its sinks away from the
  leaf buffer moves to a copy of that buffer placed at their centre and fed
  from the same net, so the moved sinks keep their number of stages,
- legalizes only the new and resized cells, reroutes their nets and the
  split nets, and fills again.

On slice-16 it resized 5 cells and added 20 clock buffers, and rerouted 45
nets (slice-17). Its detailed route reran the router's first pass over the
whole die (55 minutes on eight threads, 1,552 violations, then 799), and
stopped in the third pass after 2 h 5 min:

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar/g_cluster\[0\].u_input_queue/g_entry\[5\].word\[19\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_merge/u_fifo/g_entry\[4\].word\[13\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 206 DRT-1231

Both pins belong to flops that were neither moved nor resized, and whose
nets kept their wires. A new clock buffer placed beside such a flop changes
which access points of its pins the router accepts, and a net that keeps its
old wire is not given a new one. The stage now also destroys the wires of
every signal net of each cell within 0.27 um (a row height) of a new or
resized cell, so that those nets are routed again with the rest. That
version has not run yet.

Flat timing
-----------

``scripts/flat_timing.tcl`` read the slice-16 netlist and SPEF with the
routed partition's netlist and SPEF for each copy, at the slow and fast
corners in both modes. It was run twice, first on the flow's SPEF of each
level and then on the sign-off runs' own extraction (``SS.spef`` and
``FF.spef``), with the same figures:

.. code-block:: text

   flat: slow func: worst setup slack -53.7 ps, worst hold slack 0.4 ps
   flat: slow shift: worst setup slack 629.4 ps, worst hold slack 37.7 ps
   flat: fast func: worst setup slack 157.4 ps, worst hold slack 3.1 ps
   flat: fast shift: worst setup slack 770.5 ps, worst hold slack 14.3 ps
   CHECK FAIL: slow func: setup -53.7 ps, hold 0.4 ps

Two endpoints miss, both the first scan flop of a chain of partition 2
(``scan_in[8]`` and one more chain), timed in the functional mode against
the 450 ps budget of the scan inputs. On the top a BUFx3 drives 37 fF of
wire to the partition's pin, so its edge arrives at 170 ps, and the first
of the partition's hold buffers then takes 171 ps where the partition's own
view, written without a driving cell, counts about 58. The top's sign-off
reads the view and passes the path. Hold inside the partitions is +0.4 ps
(slow) and +3.1 ps (fast) flat, against +1.6 ps for the partition alone.

Second repair run (slice-18)
----------------------------

The repair stage was run again on slice-16 with the neighbours' nets
rerouted and a new pass for slow point-to-point partition inputs, which
upsizes the driver while each step still gains 10% and otherwise adds a
buffer halfway along the wire. Its changes, from ``5_4_eco.log``:

.. code-block:: text

   eco: 5 pins over their transition limit
   eco: u_cluster2/scan_in[0] buffered by eco_port_buffer_4
   eco: 0 pins over their transition limit after resizing
   eco: 20 clock nets with a sink over 60 ps
   eco: 155 cells beside the changed ones
   eco: 22 cells resized, 20 clock buffers and 11 port buffers added, 375 nets to reroute

The reroute again ran the router's first pass over the whole die (45 min on
eight threads, beside another route), left 1,310 and then 786 violations,
and stopped in the third pass with the same two errors as slice-17:

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar/g_cluster\[0\].u_input_queue/g_entry\[5\].word\[19\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_merge/u_fifo/g_entry\[4\].word\[13\]$_DFF_P_/SI does not have access point

Both pins belong to cells that the stage neither moved nor resized, and
rerouting the nets around every changed cell did not change the outcome, so
the cause is not the placement of the new cells. The pin-access step at the
start of the reroute reported every pin with an access point. The stage
has now failed twice in the same way at about 2 h each, and the RTL has
changed since (``rtl_freeze.rst``), so slice-16 will not be signed off.
The misses it was written for are cured in the flow instead for the next
top build: 12 sinks per clock leaf within 20 um, a copy of the leaf buffer
at each SRAM's clock pins, and a 20% slew margin in every repair.

Not done
--------

- No repaired database was produced, so the clock slew and slew misses
  stand as measured on slice-16.
- The cause of DRT-1231 in the repair reroute is not found. The late kit
  update will need a reroute of the same kind.
- The scan-in paths above need a driver sized for the partition pin's load,
  with the same rule for every top net that ends on a partition input (the
  configuration bus reaches the partitions at 367 to 381 ps, which the
  partition views don't limit).
- The flat figures of the fast corner in shift mode come from the first of
  the two runs; the second was still running when this was written.
