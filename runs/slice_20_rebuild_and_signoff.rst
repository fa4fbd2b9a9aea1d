Both levels rebuilt from the committed files and signed off (cluster-20, slice-30)
================================================================================

Both levels were built from a clean ``build/`` on one machine, one after the
other, with the targets that ``make signoff`` calls:

- ``make cluster-abstract NUM_CORES=14`` (cluster-20): 1 h 20 min, of which
  detailed routing took 52 min 49 s. cluster-19 took 2 h 5 min on eight
  threads (detailed routing 1 h 41 min).
- ``make slice-eco SLICE_CORES=12`` (slice-30, slice-30e1, slice-30e): 1 h 49
  min from synthesis to the second repair round's GDS.
- ``signoff run`` with ``--record`` on each level, the partition's on three
  threads beside the top's build, and the top's on eleven beside the scan
  shift and idle power checks.

``make signoff`` now pins the partition at 14 threads (it was 8) and the top
at 12.

Partition (cluster-20)
----------------------

Every figure that the flow logs at each stage equals cluster-18's and
cluster-19's: 3,866 and 254 hold buffers at the clock tree and global
route, 16,509, 2,094 and 1,402 router violations after the first three
passes and 0 at the end, and the same two threshold swaps in the repair
stage (setup -0.7 to +6.3 ps, hold +8.4 ps). The detailed router gave the
same result on 14 threads as on 8 for this database. ``runs/signoff.csv``
did not change.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1498 s
   PASS  ir           2 of 2 items passed, 2155 s
   PASS  drc          3 of 3 items passed, 2978 s
   PASS  mutants      2 of 2 items passed, 3248 s
   SIGNOFF PASS rem_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top (slice-30 to slice-30e)
---------------------------

Synthesis to global route repeats slice-29 (the views of cluster-20 are
those of cluster-19): 5,670 hold buffers at the clock tree, 1,285 at global
route, no overflow. Detailed routing on twelve threads ended with no
violation after 55 min 10 s (14,708 after the first pass; slice-28 took
2 h 16 min on the older machine kind). The flow's final report read setup
-32.5 ps, only on the core scan inputs that the flow's SDC times at the core
clock with ``scan_en`` free and sign-off does not, and hold +5.3 ps.

The two repair rounds had little to do:

.. code-block:: text

   eco1: 0 pins over their transition limit
   eco1: hold repair added 0 buffers, worst hold slack 6.9 -> 6.9 ps
   eco1: 3 cells resized, 1 clock buffers, 0 port buffers and 0 hold buffers added
   eco1: detailed route left 0 violations            (31 nets, 9 min 16 s)
   eco:  hold repair added 0 buffers, worst hold slack 7.1 -> 7.1 ps
   eco:  wire1612 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L, scan_out[3] slack 2.6 -> 23.5 ps
   eco:  3 cells resized, 0 clock buffers, 0 port buffers and 0 hold buffers added
   eco:  detailed route left 0 violations            (15 nets, 8 min 43 s)

Six of the seven upsizings are on the buffer chains into
``u_cluster2/scan_in[1]`` and ``u_cluster0/scan_in[2]``, which sign-off does
not need (listed in the README's open items). ``signoff run
signoff/rem_slice.toml --record`` on the result (32 min on eleven threads):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 92 s
   PASS  slack        42 of 42 items passed, 94 s
   PASS  crossings    8 of 8 items passed, 105 s
   PASS  clocks       16 of 16 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 1034 s
   PASS  power        4 of 4 items passed, 1050 s
   PASS  gatesim      22 of 22 items passed, 1072 s
   PASS  routing      6 of 6 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1646 s
           note: the deck ran on 164 of the die's 819 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1894 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rem_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's figures, from its report of this run:

.. code-block:: text

   slack setup/func/SS   +8.924 ps  u_crossbar/input_valid[2] to u_merge/u_fifo/g_entry[5].word[18]
   slack hold/func/FF    +5.652 ps  u_ingress/g_entry[1].data[3] to u_fanout/port_byte[9] (SI)
   slack output_setup/func/SS  +21.8 ps  u_cluster2/scan_out[1] to scan_out[9]
   electrical slew/func/FF     0.316 ns of 0.32 at g_bank[0].u_bank/_2124_/A
   clocks slew/func/TT         50.876 ps of 60; 0 of 9142 pins over
   clocks port_skew/func/SS/core_clk  41.5 ps of 50
   ir drop/VDD  1.4669 % (at most 2)    ir drop/VSS  1.4069 % (at most 2)
   power total  146.5 mW (test=workload, func, TT)
   coverage lines 99.359 %, branches 99.038 %
   mutants all 93.333 % (28 of 30), control 90 % (18 of 20)

The mutant survivors are the four listed in the README. The
``--release`` runs below count the design's own bench alone.

Own checks on the same databases
--------------------------------

.. code-block:: text

   flat: slow func: worst setup slack 4.0 ps, worst hold slack 24.1 ps
   flat: slow shift: worst setup slack 639.3 ps, worst hold slack 35.2 ps
   flat: fast func: worst setup slack 184.4 ps, worst hold slack 5.7 ps
   flat: fast shift: worst setup slack 752.1 ps, worst hold slack 12.1 ps
   scan: every chain of partition shifts          (4 chains of 2,195 flops)
   scan: every chain of level shifts              (20 chains; 16 through the partitions)
   power: idle over full load 8.88%, limit 15.0%
   slvt: SLVT share 17.50%, limit 35.0%           (top; partition 14.31%)
   floorplan: CHECK PASS at both levels on the repaired databases
   xprop: CHECK PASS

The floorplan check first stopped on the repaired databases, since it looked
for ``1_synth.odb`` beside ``eco/6_final.odb``; it now takes it from the
base variant's folder, as ``make signoff`` needs. The scan shift took 35 min
and idle power 31 min, each beside the sign-off run.

Release runs
------------

``signoff run --release`` was then run on both levels' same databases, each
into a folder of its own (the partition on three threads, the top on eight):

.. code-block:: text

   rem_cluster:  PASS  mutants      2 of 2 items passed, 2437 s
                 SIGNOFF PASS rem_cluster: 28 passed
   rem_slice:    FAIL  mutants      1 of 2 items passed, 2321 s
                   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
                 SIGNOFF FAIL rem_slice (not signed off): 29 passed; failed: mutants

A release run counts the design's own bench alone. Of the six mutants of
all logic that it leaves, two are the known survivors (the hit queue's
bypass term, proved equal, and the APB reset synchronizer's first stage)
and four lie in the suffix and other-hit pick of ``rem_match_group``
(``rtl/cluster/rem_match_group.sv`` lines 274, 284, 286 and 348: which of
several cells of one group that hit in the same cycle is reported, and the
leave count of a suffix). The hit-order runs that sign-off adds as extra
benches catch those four; the main bench does not order several hits
inside one group. The control draw reached 70.0% (14 of 20), the limit
itself, with three more survivors in the same pick logic (line 276). The
main bench needs a test that puts several hits in one group in one cycle;
it has not been written.
