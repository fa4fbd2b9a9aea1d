Design review
=============

Before design work started, the plan was reviewed by engineers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. The plan was then fixed. The table
lists every finding with the test or run that covers it. Bench runs are named
by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A group register gated on an arriving valid slot never loads a bubble,
       so the last byte is replayed. Rule ``bb`` reports on a single ``b``
       followed by idle cycles, and "a", gap, "b" is seen as "aab" further
       down the array.
     - high
     - A group register loads when the arriving or the held slot is valid,
       so a bubble clears the valid bit. Cell states update only while the
       held slot is a valid byte. The skid buffer and the FIFOs gate their
       entries on an offered word and their pointers on push or pop, so an
       idle FIFO is never clocked.
     - ``gaps``, with rules ``bb`` and ``ab`` on "xb", gap, and "a", gap,
       "b", and no false or repeated report
   * - R2
     - Counter requests reach the bank out of byte order. ``ab.{0,8}cd`` with
       prefix and suffix ending in different groups loses its match on
       "abcdab", and a prefix ending on the same byte as the suffix
       overwrites the entry before the suffix reads it (``/.{1,64}/`` on
       "/a/").
     - high
     - The hits of one counter leave the array from one group. A prefix
       that ends in an earlier group than its suffix is held in the slot
       until the suffix's group (R13), and a suffix hit goes ahead of a
       prefix hit of its byte (R17). Ejection takes the oldest slot first and
       every path keeps its order.
     - ``counters``, with ``ab.{0,8}cd`` on "abcdab", ``/.{1,64}/`` on
       "/a/" and ``a.{0,3}a`` on "aa", each reported at its offset
   * - R3
     - Keeping only the newest prefix end misses legal matches. Prefix "ab",
       3 to 10 bytes, suffix "cd" on "abxabcd" is missed, because only the
       first prefix fits.
     - medium
     - A position entry keeps the oldest and the newest prefix end, and a
       suffix pairs with either. The remaining miss, where only a middle
       prefix fits, is a specified deviation.
     - ``counters``, with "abxabcd" reported at offset 6 and no report for
       the middle-prefix case
   * - R4
     - The packet number wraps. A magnitude compare then keeps a stale entry
       for good, and an equality compare pairs a prefix with a suffix
       2\ :sup:`32` packets later. Offsets wrap in packets over 64 KiB.
     - high
     - Packet numbers are compared for equality only, and a scrubber removes
       entries far behind the packet counter. Distances are taken modulo
       65,536 with bounds below 32,768, and offsets more than 40,000 bytes
       behind the issued byte expire (R15). ``PACKET_NUMBER`` can be
       preset.
     - ``counters``, with the counter preset below the wrap, no false pair
       from a stale entry and a fresh pair still reported, and
       ``offset_wrap``, with a pair across the offset wrap in a packet over
       64 KiB. The packet takes over 20 s to simulate, so ``offset_wrap``
       runs as the extra bench of the ``rem_slice`` coverage and mutant
       checks, not among the main runs.
   * - R5
     - Two rule ends in the tail group on one byte: one hit is ejected and
       the other leaves with the slot, unseen and uncounted. A NOP sled
       against ``\x90+`` and ``\x90\x90\x90+`` loses half its hits, and
       ``hit_hiwater`` never rises.
     - high
     - The tail writes both hit fields into the hit queue in one cycle.
       ``hit_hiwater`` also rises while the last column holds a hit that the
       eject tree does not take in that cycle (R16). The drop rules are
       stated exactly.
     - ``drops``, with two end cells of the last group matching one byte
       both reported, and a sustained two-hit burst in which resolved hits
       and counted drops add up to the hits and ``s_axis_tready`` falls
   * - R6
     - The synchronous reset cannot reach gated registers. A reset while idle
       leaves cell enables set and a queued hit that is reported after the
       reset. ``s_axis_tready`` is still high in the cycle the reset arrives,
       so a beat is accepted and lost.
     - high
     - Every gate enable is forced on during its domain's reset, and the core
       reset holds ``clk_active`` high for at least 16 cycles.
       ``s_axis_tready`` and ``report_valid`` are forced low by the
       asynchronously asserted reset.
     - ``core_reset``, with a reset while idle and one with hits queued
       under report back-pressure, then no stale report, every rule disabled
       and a beat in the first cycle after the clear taken correctly. The
       four-state reset simulation shows no control output unknown.
   * - R7
     - A stale acknowledge completes the wrong APB access. After an APB reset
       during a long cell read, a write in the first cycle sees the old
       acknowledge and is reported done without taking place. A core reset
       alone makes the core repeat or fail an access that took effect.
     - high
     - The APB side raises a request only while the acknowledge is low. The
       core finishes an access without acknowledging it if the request fell.
       A request already high when the core leaves reset gets an error and is
       not carried out.
     - ``apb_reset``, with an APB reset during a cell read, then a write
       and a read back in the first cycle after it. ``core_reset``, with a
       reset during an access that then ends with an error, and a next access
       that works, and a reset too short for the APB side to see, after which
       the request still up is refused with an error and its write is not
       carried out.
   * - R8
     - A configuration write keeps the rewritten cell's state. With "ab" in
       cells 40 and 41, byte "a", then both cells rewritten to "qr", the byte
       "r" reports "ar".
     - medium
     - A configuration write to a cell clears its state register.
     - ``config``, with a rule rewritten in mid-packet and no report for
       the mixed pattern
   * - R9
     - With more than 256 cells, end cells *n* and *n+256* share action entry
       *n*, so one rule reports as another.
     - low
     - The legal range stays 192 to 288 cells. The rule loader never makes
       both cells end cells.
     - ``operators`` at the chosen size. Above 256 cells it also checks that a
       rule ending above cell 255 reports through its shared entry.
   * - R10
     - The bank macros cannot face the crossbar. Both have every signal pin
       on one edge on M4. Turned to face north or south a bank is 55.2 um
       wide before halos, wider than the spine, and the pins run parallel to
       the M5 straps.
     - medium
     - The two macros of a bank face each other across a logic column of
       about 10 um, the position store mirrored on the west and the bounds
       table unrotated on the east. The spine is about 55 um wide.
     - Floorplan check in CI (macro orientation, pin sides, spine width) and
       the placement of ``rem_slice`` with no illegal macro
   * - R11
     - The partition register that captures ``clk_active`` is a port
       register. Clocked early beside the root gate, it lies well over 50 ps
       from the mean arrival of the other port registers and fails the
       clock check at port registers.
     - medium
     - The clock tree balances it with the other port registers. Its path to
       the root gate's enable still has about 585 ps before derates.
     - Sign-off run of ``rem_cluster``, its clocks and slack checks and the
       gating check on the root gate
   * - R12
     - The plan left open where a start-of-packet slot carries its flow ID
       and packet number, since the group register has no room for 48 more
       bits.
     - low
     - None needed. The context registers form their own pipeline, loaded
       from the group before as the start-of-packet slot moves in, so the
       slot register carries no context.
     - ``operators``, with back-to-back one-byte packets of different flow
       IDs, each report carrying its own flow

Second review
-------------

A second review of the plan, made after the first full layout pass, gave six
more cases. They were worked through the specification as it then stood and
each was given a directed test. Four were faults and changed the RTL after
its freeze. R14 and R18 were already handled and needed only their tests.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - A bounded rule whose prefix and suffix are both longer than seven
       cells cannot be loaded, because every end cell of a counter had to lie
       in one group of eight. ``administrator.{10,50}password=`` needs 13
       and 9 cells.
     - high
     - An end cell with the hold flag writes its hit held, and the hit is
       released as its slot leaves the next later group with a suffix end
       cell. The prefix then leaves from its suffix's group, and neither part
       is limited in length.
     - ``counters`` with the ``placement`` case: the rule above at gaps of 9,
       10, 50 and 51 bytes, and a prefix held two groups that ends on its
       suffix's last byte
   * - R14
     - A registered ``hit_ready`` seen late by the cluster loses or repeats
       requests when the top's input queue fills.
     - high
     - None needed. ``hit_ready`` is an early stop: the top lowers it with
       four entries still free, and never refuses a request.
     - ``drops`` with the ``hit_ready`` case (the input queue reaches 7 of
       8), and the hit checker, which fails on an RTL whose ``hit_ready``
       ignores the queue
   * - R15
     - In a packet over 65,536 bytes a prefix end 65,536 bytes or more
       before the suffix pairs at its distance modulo 65,536, so a report is
       sent that the rule does not match.
     - medium
     - The scrubber expires offsets more than 40,000 bytes behind the issued
       byte. The stream is held while the report FIFO is full, so a waiting
       request cannot fall far enough behind for a live prefix to expire.
     - ``offset_wrap`` (extra bench): no report for the pair 65,556 bytes
       apart, the pairs across the wrap and near the end reported
   * - R16
     - A rule that ends just before the last column throttles the input to
       about 60% of the rate at one hit a byte, because any hit in the last
       column raised ``hit_hiwater``.
     - high
     - ``hit_hiwater`` rises only for a last-column hit that the eject tree
       does not take in that cycle, or a queue over 8 entries.
     - ``throughput``: 8,000 Mb/s with the rule ending in group 15, and in
       group 0
   * - R17
     - Hits of one byte were ordered by cell number, so a prefix in a lower
       cell than its suffix replaced the newest offset before the suffix
       read it, and a legal match was missed.
     - medium
     - End cells of suffix rules carry the suffix flag, and a suffix hit is
       written ahead of every hit of its byte that has not left.
     - ``counters``: ``[qz].{4,4}q`` with the prefix in cell 40 and the
       suffix in cell 41, reported at offset 20
   * - R18
     - The state gate opens only for valid bytes, so a cell rewritten in
       mid-packet keeps its state and the new rule reports on old payload.
     - medium
     - None needed. The state gate also opens on a configuration write to a
       cell of its group, and the write clears the cell's state.
     - ``config``: cell 16 of ``ab`` rewritten to ``x`` between the ``a``
       and the ``b``, with no report
   * - R19
     - The frozen databases would be judged on the updated kit. Run on the
       new parasitics, flat setup at +4.0 ps is gone on a stage with about
       45 um of wire, and the banned-cell check was expected to fail on SLVT
       flip-flops placed by repair, so ``make signoff`` could never pass.
     - high
     - Each database is checked on its own kit: the frozen ones on the
       installed kit with their own parasitics, the kit update's on the
       updated kit with theirs. The banned-cell check binds on the kit
       update's netlists only. On the frozen netlists it prints the work
       list, which is empty: they hold no banned master.
     - ``make signoff`` (frozen checks on the installed kit, kit-update
       checks on the updated kit); ``scripts/check_banned.py`` on both
       levels' netlists
   * - R20
     - The generated RC never reaches the flow. The flow reads the layer RC
       from ``LAYER_PARASITICS_FILE`` and extracts with ``RCX_RULES``, which
       the platform sets after the design's configuration, and the frozen
       repair scripts and view writer source the kit's ``setRC.tcl`` by path.
       The partition's views would carry the stock capacitance.
     - high
     - Every kit-update stage passes both variables on its make command
       line, every kit-update script loads the generated layer RC (the view
       writer through ``PLATFORM_DIR``), the views are written from a SPEF
       extracted with the new rules, and each log prints ``report_layer_rc``
       and stops unless M2 reads 2.02996E-01.
     - Each kit-update log's layer RC lines, and the stop on a run given the
       kit's own file (1.84542E-01, cluster-22)
   * - R21
     - "Freeze commit" named the wrong baseline. The records called
       ``08d005c`` the frozen RTL, but the signed-off pair comes from later
       RTL with 8,780 flip-flops a partition against 8,344, so a proof
       against ``08d005c`` fails on those registers.
     - high
     - The commit whose clean ``make signoff`` passed, ``9200e58``, is tagged
       ``frozen`` and named the frozen design in the specification, the
       README and the run records. Its RTL and synthesized netlists are what
       the kit update is proved against.
     - ``equiv`` and ``rtl`` of ``signoff/rem_cluster_update.toml`` and
       ``signoff/rem_slice_update.toml``
   * - R22
     - Hold repaired at the fast corner only. At this top the slow corner
       has been the worst for hold at the partition boundary (-12.8 ps at SS
       against -9.0 ps at FF on slice-28), and the update rewrites the
       partition views and adds capacitance to the partition clock net.
     - high
     - Hold is repaired with the slow and fast corners loaded together on
       the kit update's partition views, and the typical corner is checked
       on the last round's extraction.
     - Sign-off of ``signoff/rem_slice_update.toml``, hold at every corner
       and mode
   * - R23
     - Sign-off runs side by side break the top's levels check, which needs
       the partition's whole run to have passed on the same GDS, and six
       hours were not shown for ``make signoff``.
     - medium
     - The top's kit-update configuration names the report of the
       partition's kit-update run, so that run must pass first. The
       schedule is given from measured lane times, and the bad-input
       demonstrations of the own checks run under a target of their own.
     - ``make signoff`` from a clean checkout, timed per lane
