Test cases
==========

The testbench replays the cases in ``tests/cases``. Each case loads its rules
over APB, offers payload beats, and lists the reports that the reference
model (``model/rem_model.py``) expects. The rules are compiled and placed by
the rule loader (``model/rules.py``), which keeps the placement rules of the
specification. The cases are written by ``tests/gen_cases.py`` and committed
together with it, so you never edit a ``.hex`` file by hand.

Regenerating the cases
----------------------

Run the generator from the repository root:

.. code-block:: sh

   python3 tests/gen_cases.py          # rewrite tests/cases/*.hex
   python3 tests/gen_cases.py --check  # regenerate elsewhere, fail if the committed files differ
   python3 -m unittest -v tests/test_model.py

The generator is deterministic. It takes ``CELLS_PER_CLUSTER`` from the
cluster RTL when it finds the parameter there, and ``--cells N`` overrides it.
Only the read of ``STATUS`` *c*, 3, the unmapped cell addresses and the
rules in the tail group depend on this number, but ``--check`` fails after a
size change until you regenerate. Above 256 cells, ``operators`` also places
a rule end above cell 255, which reports through its shared action entry.

The model self-test checks every operator, the counter rules and the cases of
the design review against small known answers, compares the cell array with
Python's regular expressions on random rules, and shows that a wrong
expectation and a changed case file are caught.

File format
-----------

A case is a ``$readmemh`` file of 128-bit words, one per line, with ``//``
comment lines. The first comment line names the generator. Bits 127:120 hold
the opcode.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 20 72

   * - Op
     - Name
     - Fields and action
   * - 0x01
     - ``APB_WRITE``
     - Address in 111:96, data in 31:0. Expects no error.
   * - 0x02
     - ``APB_READ``
     - Address in 111:96, mask in 95:64, expected data in 31:0. Passes when the read data ANDed with the mask equals the expected data.
   * - 0x03
     - ``APB_READ_ERR``
     - Address in 111:96. Expects ``apb_slverr``.
   * - 0x04
     - ``BEAT``
     - ``tdata`` in 63:0, ``tkeep`` in 71:64, ``tlast`` in 72, ``tuser`` in 91:76. Offered until accepted.
   * - 0x05
     - ``IDLE``
     - Waits 31:0 core cycles.
   * - 0x06
     - ``EXPECT``
     - Adds report 47:0 (flow, rule, offset) to the expected multiset.
   * - 0x07
     - ``DRAIN``
     - Waits until every expected report has arrived, with a timeout of 31:0 cycles, then checks that no other report came.
   * - 0x08
     - ``READY_PATTERN``
     - Drives ``report_ready`` high always (0 or 1), low (0xFFFFFFFF) or one cycle in N.
   * - 0x09
     - ``EXPECT_COUNT``
     - Address in 111:96, value in 31:0. Same as ``APB_READ`` with a full mask.
   * - 0x0A
     - ``APB_WRITE_ERR``
     - Address in 111:96, data in 31:0. Expects ``apb_slverr``.
   * - 0xFF
     - ``END``
     - Ends the case.

Every ``EXPECT`` of a segment is placed at the start of that segment, ahead
of its configuration and payload, and the segment ends with its ``DRAIN``.
The generator puts 50 idle cycles in front of every ``DRAIN``, so a late
unexpected report still falls inside the segment.

Cases
-----

The cycle counts are estimates from the payload length, the idle time, and
about 140 cycles for a cell access and 100 for any other APB access.

.. list-table:: Cases
   :header-rows: 1
   :widths: 14 58 14 14

   * - Case
     - Content
     - Words
     - Cycles
   * - ``operators``
     - Literal, class, negated class, any byte, optional, star and plus cells. Epsilon paths across three skippable cells at the boundaries of groups 0, 1 and 2, rules spanning three groups, rules in every cluster, two rule ends in the tail group on one byte, and back-to-back one-byte packets with their own flows.
     - 320
     - 20,400
   * - ``gaps``
     - Rules ``bb`` and ``ab`` in group 1 on ``xb``, on ``a``, gap, ``b`` and on one-byte packets. Gaps come from idle cycles between beats, from sparse keep and from empty beats. An empty packet takes no packet number, and a packet whose first beat keeps no byte takes its flow from that beat.
     - 70
     - 2,200
   * - ``counters``
     - ``ab.{0,8}cd`` on ``abcdab``, ``/.{1,64}/`` on ``/a/``, ``a.{0,3}a`` on ``aa``, ``ab.{3,10}cd`` on ``abxabcd`` (offset 6), the specified miss of a middle prefix, inclusive bounds, a prefix with two end cells, ``CONTROL.CLEAR`` between prefix and suffix, packet numbers compared on 31 bits, and a preset below the 2\ :sup:`32` wrap with a stale entry that the scrubber removes and a fresh pair that is still reported. ``[qz].{4,4}q`` has its prefix in cell 40 and its suffix in cell 41 of one group, with prefix ends at offsets 10, 15 and 20 and the suffix end at 20. It is reported at 20 only if the suffix flag takes the suffix hit ahead of the prefix hit of its byte.
     - 180
     - 21,300
   * - ``placement``
     - ``administrator.{10,50}password=`` (13 prefix cells, 9 suffix cells, bounds 19 to 59) with its prefix held from group 7 to the suffix in group 8, across the first column boundary. Gaps of 9, 10, 50 and 51 bytes between the parts, two prefixes of which only the oldest or only the newest is in range, parts in two packets, and a pair split by idle cycles. ``name=admin;.{4,30}username=admin;`` has its prefix end two groups before the suffix end, and the prefix also ends on the suffix's last byte, so the held prefix hit must leave after the suffix hit. The rule ``ord=`` adds hits in group 9 on the same bytes. The flags are read back at the end.
     - 220
     - 9,500
   * - ``hit_ready``
     - With ``report_ready`` held low, 23 suffix matches in a row in cluster 1 fill the report FIFO and the bank, then the top's input queue for that cluster up to its ``hit_ready`` limit, and the rest waits in the cluster. Then 20 report hits in a row fill its report queue, and a last burst sends suffix matches of clusters 1 and 2 to one bank. Every report must arrive exactly once after ``report_ready`` rises, with no queue drop.
     - 110
     - 3,300
   * - ``hit_fields``
     - One-byte packets whose end cells in cluster 0 are pairs or triples of one group: cells 0, 1 and 6 of group 3 with the suffix flag, 2 and 6 of groups 4 and 8, 0, 1 and 7 of group 5, and 1, 3 and 6 of group 9. The third of a triple is dropped and counted. A report end in group 6 and a suffix end in group 7 match one byte, and the eject tree takes the report hit in the cycle that the suffix hit is written, so the report must arrive once. A report end and a suffix end in group 2, and ``KxL`` with the prefix hit written behind the report hit of its byte. Prefix and suffix rules that end on one byte are held into groups 7, 8, 11 and 23 or share group 14, with prefix ends 5 or 7 bytes apart so that only the middle prefix is in range at the last suffix. The pairs that end in groups 7 and 8 are alone in cluster 1, because a later suffix group would release a hit that group 8 held by mistake.
     - 160
     - 9,900
   * - ``offset_wrap``
     - One packet of 70,000 bytes. The prefix of ``ab.{8,198}cd`` (bounds 10 to 200) ends at offset 100 only, and its suffix ends at 65,656, which is 20 back modulo 65,536, so only the scrubber's offset expiry keeps it from being reported. ``ef.{0,8}gh`` pairs across the offset wrap (reported at offset 1) and ``ab`` and ``cd`` pair again near the end of the packet (reported at offset 4,414). Its simulation takes about 25 s, more than the 40 s budget of the main runs leaves, so it runs as an extra bench of the ``rem_slice`` coverage and mutant checks and not among the main runs.
     - 8,780
     - 72,100
   * - ``config``
     - ``ID``, reset values, every unmapped region for reads and writes, read-back of cell, class, action, bounds, ``CONTROL`` and ``PACKET_NUMBER``, the third hit of a byte dropped and counted, an injected check error, a rule rewritten between the ``a`` and the ``r`` of one packet, cell 16 of ``ab`` rewritten to ``x`` between the ``a`` and the ``b`` of one packet (no report), rules, class entries and bounds written while a packet is open.
     - 250
     - 21,000
   * - ``random``
     - Sixteen random rules (four with a counter) over a small alphabet, with random packet lengths, keep patterns and gaps, first with ``report_ready`` high one cycle in two.
     - 870
     - 20,300
   * - ``workload``
     - Twenty signature rules spread over the four clusters, about 15,000 bytes of packets from 40 to 1,500 bytes in full and sparse beats, offered back to back, with about one report per 100 bytes. The 1,000 idle cycles after the traffic give the idle window for power.
     - 2,600
     - 48,600

Limits of the expected reports
------------------------------

The model works byte by byte and has no timing, so a case gives exact
reports only where the timing cannot change them. The generator checks each
case against these conditions and stops if one fails.

* Queue drops are excluded. The generator estimates the backlog of every
  cluster, bank and the report FIFO, serving one hit or request a cycle and
  one report per ``report_ready`` cycle, and every case stays below 6 hits
  per cluster, 4 requests per bank and 4 reports. While ``report_ready`` is
  held low, a cluster may take at most 24 hits instead, which its 16-entry
  hit queue and the 8-entry report FIFO hold on their own.
* A class entry is written for every byte value that reaches a cluster with
  class cells. The model stops on a byte whose class entry was never written,
  because the class table has no reset.
* A position entry can be in more than one state while the scrubber has not
  yet visited it: after a ``PACKET_NUMBER`` preset that makes it stale, and
  when one of its offsets falls more than 40,000 bytes behind the last byte
  issued. The model keeps every state that the visit can leave and stops on
  a request whose outcome differs between them. It takes a visit as certain
  after 8,256 idle cycles, or once the offset is 48,256 bytes behind, and as
  possible from 1,024 bytes before the 40,000-byte mark, the most by which
  the ingress can run ahead of a request with ``report_ready`` high. Under
  report back-pressure that lead has no bound, so the model stops on any
  byte beyond offset 38,976 then.
* Configuration writes that must split a packet follow its last beat by at
  least 40 idle cycles. Action and bounds entries are never rewritten while a
  hit that reads them can be in flight.

The workload keeps every rule end below cell 128, so no hit rides in the
last column and ``hit_hiwater`` does not throttle the stream. The
``throughput`` run measures the other case. A rule whose
end cells match the same byte twice (``1.*`` on ``11``) gives two identical
reports, and the model expects both.

Runs
----

Each bench run replays some cases and adds directed checks of its own, whose
expected reports come from the testbench's own model of the specification
(``tb/rem_tb_pkg.sv``). A run stops at its first failure. The main runs are
listed in ``designs/rem_slice.json``, and together they must finish within the
40 s budget of the bench. They are ``workload``, ``latency``, ``gaps``,
``counters``, ``group_hits``, ``core_reset``, ``apb_reset``, ``config`` and
``throughput``. The extra bench in ``signoff/rem_slice.toml`` runs
``operators``, ``random``, ``drops``, ``counters``, ``offset_wrap``,
``long_hold``, ``backlog``, ``hit_order``, ``held_prefixes``, the three ``group_sweep`` runs and three column runs of ``group_hits``
with the hit checker (``tb/rem_hit_check.sv``) bound to the spine's crossbar.
The coverage and mutant checks count both benches, but a release counts the
main runs alone.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - The ``workload`` case, with the throughput of its longest stream (``throughput_mbps``) and the idle window for power.
   * - ``latency``
     - Report and suffix latency from rules in the first, middle and last groups.
   * - ``operators``
     - The ``operators`` case, then quantifiers and classes across group boundaries and random strings.
   * - ``gaps``
     - The ``gaps`` case, then empty beats and random gaps.
   * - ``counters``
     - The ``counters`` and ``placement`` cases, then back-to-back requests to one entry, clears, a pair across clusters and bank results under back-pressure.
   * - ``drops``
     - The ``hit_ready`` and ``hit_fields`` cases, then two and three hits of a byte and the NOP sled against the last group, with reports plus counted drops equal to the hits.
   * - ``group_hits``
     - End cells at positions 1, 2, 4 and 7 in every group of every cluster, one group of each cluster at a time, from the last group to the first, first without and then with the suffix flag. Cell 0 of each cluster holds a prefix that stays held, every end is a suffix request on bounds of exactly 1, and a lead byte hitting the prefix comes ahead of each pattern, so an end reports only if its request reaches the bank right behind the prefix of the byte before. Each single end, five pairs and all four go with idle cycles between them and three of them in one beat, and each end also matches together with the prefix. With ``+end_cells=0`` the run loads all eight cells of one group of each cluster a round instead, in one column (``+column``, rounds ``+first_round`` to ``+last_round``), and sends the 63 patterns of two and three ends; the extra bench runs all rounds of columns 0, 1 and 2 so.
   * - ``group_sweep``
     - The rounds of ``group_hits`` with eight end cells, one at every position, in every group of one column of every cluster (``+column=0`` to ``2``). The prefix end sits at position *r*, the group number plus the cluster number modulo 8, suffix ends at *r* + 1, *r* + 3 and *r* + 6 and report ends elsewhere, all modulo 8. Thirty byte values hit pairs, threes, fours and all eight cells, each in a packet of its own behind a lead byte that hits the prefix end and the report end at *r* + 2, so every suffix end that is kept reports. A prefix held from the group before meets a suffix end in every group but the first.
   * - ``core_reset``, ``apb_reset``
     - Each reset alone, idle, in mid-traffic and during an access, and an access or beat in the first cycle after it.
   * - ``config``
     - The ``config`` case, then rewrites in mid-packet and configuration during traffic. Last, cell 119 is disabled and made optional in the middle of a 240-byte stream. The byte just ahead of the write slot is in group 15 at that time, and its cell 120 must not see the new word, so no report may arrive.
   * - ``random``
     - The ``random`` case, then random rules under random back-pressure.
   * - ``throughput``
     - A one-cell class rule that matches every byte, first in cell 0 and then in the first cell of the group before the last column (cell 120 at 192 cells), whose hits are written into the last column. Each stream of 1,024 bytes in full beats gives a figure (``first_group_mbps``, ``last_column_entry_mbps``) measured as the workload measures its own, and each must reach 7,920 Mb/s.

The hit checker follows every request from the cluster ports through the
spine. A counter request must reach its bank in its cluster's order, a report
request must leave the spine with the same fields, and none may still wait
when the run ends. The requests waiting for one cluster must never exceed the
8 entries of its input queue or the 4 of its report queue, and a cluster must
send a request only two cycles after ``hit_ready`` was high, as its registered
copy allows. The checker prints the deepest input queue that each cluster
reaches. It reaches inside the design, which the main bench must not do, and
it cannot run on a netlist, so it is not among the main runs. On a copy of the
RTL whose ``hit_ready`` ignored the input queue, a burst of 80 suffix matches
gave "cluster 1 has 9 counter requests waiting, more than the 8-entry input
queue". That burst exceeds the 24-hit bound above, so it is not a case.

Mutants of the partition
------------------------

You run the partition's mutant check with ``signoff run signoff/rem_cluster.toml
--only lock,design,bench,mutants``. It draws 30 mutants over all modules and
20 in control logic. At a release only the main runs of
``designs/rem_cluster.json`` count, so the ``hit_fields`` case and the rewrite
of cell 119 in ``config`` are placed among them. The extra benches of the
partition add ``hit_order``, ``backlog``, ``drops`` and ``counters`` with the
hit checker and the stream check bound to the spine, and the cluster bench
(``tb/rem_cluster_tb.sv``, run ``bubble``). The cluster bench drives the ports
of one cluster with every cell disabled. Eight slots of kind 3 must leave
``hit_busy`` low and get no answer, ``hit_busy`` must be low at idle, and it
must fall after eight byte slots have left the array.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 40 30 30

   * - Benches
     - All (bar 85%)
     - Control (bar 70%)
   * - Main runs, before ``hit_fields``
     - 22 of 30 (73.3%)
     - 11 of 20 (55.0%)
   * - Main runs
     - 29 of 30 (96.7%)
     - 18 of 20 (90.0%)
   * - With the extra benches, before ``hit_fields``
     - 27 of 30 (90.0%)
     - 14 of 20 (70.0%)
   * - With the extra benches
     - 30 of 30
     - 20 of 20

The main runs leave three survivors. Their effect cannot reach the ports of
the top, so no run through the top can catch them.

.. list-table:: Survivors of the main runs
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``rem_cluster.sv:89``, a slot of kind 3 taken as valid
     - The top never sends a slot of kind 3. The cluster bench catches it.
   * - ``rem_match_group.sv:415``, ``busy`` of group 13 stuck at 1
     - Only ``hit_busy`` changes, which keeps the cluster clock running and is
       not seen at the top's ports. The stream check (``backlog``) and the
       cluster bench catch it.
   * - ``rem_cluster.sv:519``, ``|column_valid`` inverted in ``busy_q``
     - As above.

Results on the RTL before the flags
-----------------------------------

The suffix and hold flags, the scrubber's offset expiry and the new
``hit_hiwater`` condition are specified ahead of their RTL. With the cluster
and spine RTL of this commit, ``signoff run signoff/rem_slice.toml --only
lock,design,bench`` passes six of the eleven main runs. The extra bench was run
directly with Verilator. Coverage and mutants were not run.

.. list-table:: Runs that fail
   :header-rows: 1
   :widths: 16 84

   * - Run
     - First failure
   * - ``counters``
     - ``[qz].{4,4}q`` misses its report at offset 20, because the prefix hit of cell 40 reaches the bank before the suffix hit of cell 41. With the run continued, ``placement`` also misses ``name=admin;.{4,30}username=admin;`` at offsets 86 and 80, and the flags read back as 0. The long ``administrator`` rule passes.
   * - ``random``
     - ``[a-d][^a-c].{3,4}e``, whose prefix and suffix end on one byte in group 0, misses 7 reports.
   * - ``config``
     - ``CELL`` reads back 0x1FFF after a write of 0xFFFFDFFF, not 0xDFFF. With the run continued, the rewrite of cell 16 between two bytes passes.
   * - ``core_reset``
     - The suffix end cell reads back without its flag (0x1068, not 0x5068).
   * - ``throughput``
     - ``last_column_entry_mbps`` is 4,558 against the limit of 7,920, while ``first_group_mbps`` is 8,000.
   * - ``offset_wrap`` (extra bench)
     - The suffix at 65,656 is reported at offset 120 against the prefix at 100. The pairs across the wrap and near the end are reported.

The ``drops`` run passes with the hit checker, and cluster 1's input queue
reaches 7 of its 8 entries in the ``hit_ready`` case.
