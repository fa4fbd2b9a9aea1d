Surviving mutants at the top
============================

The mutant check of the slice-28 sign-off run passed its bars (28 of 30
caught over all modules, 18 of 20 in control logic) and left four
survivors. Each was taken apart to find a test that kills it. None can be
killed by a test that keeps to the specification, so the bench is
unchanged and the four stay listed as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Number
     - Mutant
     - Finding
   * - 7
     - ``rem_hit_queue.sv:72``, ``~(bypass & ~tail0_valid)`` stuck at 1
       (``u_cluster3``)
     - Equal to the original at every output and register. When the term
       is 0 the queue is empty, so ``written`` equals ``tail1_valid``, which
       is also the column hit's rank, and the hit is not written either way.
   * - 23
     - ``rem_reset_sync.sv:13``, ``first_stage`` never reset
       (``u_apb_reset``)
     - After an APB reset the slave leaves reset one ``pclk`` edge early.
       The first access then gets ``apb_ready`` 10 ns sooner, with the same
       data and responses. The interface leaves the wait-state count open,
       so no test may hold it.
   * - 95
     - ``rem_match_group.sv:192``, ``arrive_valid & (arrive_kind ==
       KIND_BYTE)`` stuck at 1 (``u_cluster2``, group 4)
     - The context register loads on every start flag, and 97 loads it in
       every cycle. Each byte in a group follows its own packet's first
       byte, which loads the register the same way with and without the
       mutant. The registers differ only after a core reset, before the
       first packet reaches group 4.
   * - 97
     - ``rem_match_group.sv:192``, ``reset`` inverted in the context
       gate's enable (``u_cluster3``, group 4)
     - As for 95.

Mutant 7 is proved. ``tests/proofs/hit_queue_mutant.sh`` builds the
mutated copy of ``rem_hit_queue`` and proves it equal to the original by
induction in Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``),
with the mutated wire itself left out of the matching. It takes 12 s and
runs in CI. A control mutant (``~bypass`` dropped from ``item_queued[0]``)
is told apart with 25 unproven signals, so the proof is seen to fail on a
real change.

.. code-block:: text

   proof: column_stuck: Equivalence successfully proven!
   PROOF PASS: the mutant changes no output or register of rem_hit_queue
   proof: control: ERROR: Found 25 unproven $equiv cells in 'equiv_status -assert'.
   PROOF PASS: the control mutant is told apart

Mutants 23, 95 and 97 were simulated on the sign-off run's mutated bench
build, comparing every top output in every cycle with the run without a
mutant. For 23, the ``apb_reset`` run differed only in the 10 ns shift of
each APB answer after the reset. For 95 and 97, a scratch copy of the bench
added a stress run with core resets while ``s_axis_tuser`` changed every
cycle, back-to-back one-byte packets of different flows, gaps, and rules
ending in groups 4, 5, 7, 12, 18 and 23 of clusters 2 and 3. It passed
without a mutant (444 reports checked against the model). The group-4 and
group-5 context registers of clusters 2 and 3 differed in 3,766 cycles
with 95 and 5,914 with 97, and no top output differed in any cycle. That
stress run was a scratch copy and is not in the repository.

Mutant 23 is a real fault in silicon even though no output shows it: the
APB reset's release would no longer be synchronized. Simulation cannot see
that, and no test is claimed for it.
