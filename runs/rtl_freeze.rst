RTL freeze
==========

The RTL is frozen at commit ``08d005c``. Its last change guarded the top's
queue assertions until a reset has acted (``gatesim_01_random_start.rst``),
which synthesis removes with the assertions. The partition was built from
this RTL to sign-off (cluster-13), and the top to global route (slice-12).

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um²)
     - Run
   * - ``rem_cluster`` outline
     - 69.984
     - 174.960
     - 12,244.4
     - cluster-13 (sign-off figures ``die_width_um``, ``die_height_um``, ``die_area_um2``)
   * - ``rem_slice`` die
     - 203.634
     - 370.710
     - 75,489.2
     - slice-11 (floorplan script), sign-off figure ``die_area_um2`` of the clock-tree database

``CELLS_PER_CLUSTER`` is 192 at both levels.
