Kit update of the partition (cluster-22)
========================================

``make cluster-update`` takes the frozen partition (cluster-20, rebuilt
identically as cluster-21 from the frozen design ``9200e58``) to the updated
kit. ``make kit-update`` first writes the updated layer RC, extraction rules
and banned-cell list under ``build/kit_update/``:

.. code-block:: text

   kit_update: M2 capacitance x 1.10: 1 layer RC line, 244 extraction rows
   kit_update: M7 capacitance x 1.10: 1 layer RC line, 278 extraction rows
   kit_update: banned, SLVT flip-flop: 17 masters
   kit_update: banned, SLVT flip-flop by family: 9 masters
   kit_update: banned, below unit drive: 183 masters

The frozen netlist holds none of the 209 banned masters
(``scripts/check_banned.py``: 0 banned of 49,417 instances), so the stage
swaps nothing and its work is the timing lost to the higher capacitance.

Cause
-----

On the frozen database re-extracted with the updated rules, setup at the
slow corner fell from +6.3 ps to -16.5 ps at 12 endpoints (TNS -76.0 ps),
and one net's far end rose to 329.5 ps against the 320 ps slew limit. Hold
did not suffer, since every wire got slower. The misses sit in the column
eject select (``hit_context``, through ``OA222x2`` stages of about 105 ps)
and the hit queue's entry gates (``u_entry_gate.u_icg/ENA``).

.. code-block:: text

   update: M2 capacitance 2.02996E-01 fF/um from .../build/kit_update/setRC.tcl
   update: before, slow max: worst slack -16.5 ps at g_column[0].u_column.hit_context[30]$_DFF_P_/D
   update: before, 12 setup endpoints below 0 at the slow corner
   update: _41169_ AND4x1_ASAP7_75t_R -> AND4x1_ASAP7_75t_L for the limits on _10066_
   eco: _47146_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L (stage 105.2 ps), g_column[0].u_column.hit_context[30]$_DFF_P_/D slack -16.5 -> 8.3 ps, hold 10.0 ps
   update: after the swaps, slow max: worst slack 13.2 ps at u_action.ready_q$_SDFF_PN0_/D

Fix
---

Ten threshold swaps on the setup paths (four ``OA222x2``, three ``AO21x1``
and a ``NOR2x1`` from RVT to LVT, one ``AND2x4`` from LVT to SLVT, and the
hold buffer ``hold2933`` from RVT to LVT) and one for the slew limit. The
stage allows only swaps of the same footprint here, so no wire changes and
no net is routed again. SLVT stays at 14.31% of the logic cells.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What it did
     - Result
   * - cluster-22a
     - Read the sign-off SDC before the clock was propagated
     - The port budgets counted from an ideal clock: -331.2 ps at
       ``hit_valid`` and 2,245 hold buffers; stopped. The stage now sets
       ``::clock_tree_built`` before it reads the SDC.
   * - cluster-22b
     - Extracted in the repair session, and upsized one ``AO32x1``
     - The router counted 639,691 violations a third of the way through its
       first pass on a 20-net change; stopped. Extraction now runs in a
       session of its own.
   * - cluster-22c and 22d
     - Same-footprint swaps only, with and without the extraction apart
     - Sign-off: 40 of 48,949 nets open (``lvs``) and without parasitics.
       Ending the incremental global route had taken the wires of the
       swapped cells' nets. The stage now leaves it open when no cell moves.
   * - cluster-22
     - As above, without ending the incremental global route
     - ``SIGNOFF PASS``

The stop on the kit's own layer RC was seen once, on a run given the
installed ``setRC.tcl``:

.. code-block:: text

   update: M2 capacitance 1.84542E-01 fF/um from /opt/orfs/flow/platforms/asap7/setRC.tcl
   Error: update_typical.tcl, 15 update: M2 capacitance reads 1.84542E-01 fF/um, not the updated 2.02996E-01

Sign-off
--------

``signoff run -j 6 signoff/rem_cluster_update.toml --record`` gave
``SIGNOFF PASS`` with 29 passed in 38 min, beside the top's repair. The
``[frozen]`` check holds logic, pins and outline to the frozen database with
0 changes, and reports 0 cells added, 0 removed, 11 resized, 0 moved and 0
nets rerouted. ``equiv`` proves 8,781 registers against the frozen
synthesized netlist and ``rtl`` 8,873 against the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Frozen (cluster-20)
     - Kit update (cluster-22)
   * - Setup, func, SS
     - +6.3 ps
     - +15.2 ps
   * - Setup, func, TT and FF
     - +136.9 and +201.2 ps
     - +132.9 and +197.4 ps
   * - Hold, SS, TT and FF
     - +27.6, +17.0 and +8.4 ps
     - +30.5, +19.2 and +10.0 ps
   * - Clock slew (TT)
     - 51.1 ps
     - 54.9 ps
   * - Port skew (SS)
     - 38.4 ps
     - 39.5 ps
   * - Worst slew (SS)
     - under 320 ps
     - 310.9 ps
   * - Wire capacitance (SS)
     - 48.60 pF
     - 53.46 pF
   * - IR drop
     - 0.51%
     - 0.51%
   * - Power (workload, TT)
     - 19.15 mW
     - 19.20 mW
   * - Cell area
     - 7,665.3 um²
     - 7,665.3 um²

The typical corner on the final extraction (``make cluster-update-typical``)
reads +132.9 ps setup, +19.2 ps hold and a 54.9 ps worst clock sink
transition. The partition's views for the top were then written from this
database's SPEF, one corner a session (``make slice-update-views``), and
fall inside the top's partition derates (0.8771 early and 1.0720 late at
the slow corner against 0.87 and 1.075). The abstract is byte for byte the
frozen one.

Note that this run's repair session read the partition's SDC before its
SPEF, so the port budgets there counted from a reference register picked on
a clock tree without wire parasitics. The partition's own ports have 600 ps
of budget and sign-off passed with +117.7 ps at its outputs, so no miss came
of it here, but at the top the same order hid a 12.8 ps setup miss
(``runs/slice_24_kit_update.rst``). The stage now reads the SPEF first. This
database was built by the stage as of commit ``85d997a``, before that change,
and the next ``make signoff`` rebuilds it with the change.
