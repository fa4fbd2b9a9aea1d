Gate-level runs from random starts
==================================

The sign-off gate-level simulation was tried on the placed partition
(cluster-10) with a configuration that named ``3_place.odb`` as the final
database. Every run failed from seeds 1 and 3 and from all ones, on the
synthesized and on the placed netlist alike, at the first clock edge:

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed, 693 s
   [1000] %Error: rem_counter_bank.sv:401: Assertion failed in rem_slice_tb.dut.g_bank[0].u_bank: 'assert' failed.

Cause
-----

The failing assertion is in the top's RTL, which the partition's runs
simulate around the partition netlist. The queue assertions in
``rem_fifo``, ``rem_counter_bank`` and ``rem_hit_crossbar`` were enabled by
the internal core reset being high. From a random start that reset
register, the queue counts and the push terms all hold random values until
the first edge with the reset low, so the assertion sampled a state that no
reset had produced. The design behaves as specified once the reset has
acted.

Fix
---

Each of the three modules now holds a ``reset_seen`` flag, initialized low
in its declaration and set by the first clock edge with the reset asserted,
and the assertions check only once it is set. Synthesis removes the flag
with the assertions, so the netlists are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - gatesim items passed
   * - Placed partition, before
     - 0 of 20
   * - Placed partition, after
     - 20 of 20

The bench still passes on the RTL (``--only design,bench``, 14 of 14).
Gate-level runs on the routed netlists of both levels are part of the full
sign-off runs.
