Moray-REM specification
=======================

Moray-REM is one regular-expression match slice of the network security
processor, built on ASAP7 at 1.0 GHz. The slice takes payload from the packet
buffer on a 64-bit AXI4-Stream port, serializes it to one byte per core cycle
and matches every byte against the rules held in four identical clusters. A
matched rule leaves as a report of flow ID, rule ID and byte offset on a
valid/ready port. Rules, character classes, actions and repetition bounds are
written over APB3. The chip carries 16 slices.

The top level (``rem_slice``) is a spine that holds the ingress, the slot
fanout, the configuration engine, four counter banks behind a request crossbar
and the report merge. Each cluster (``rem_cluster``, instances ``u_cluster0``
to ``u_cluster3``) is a hardened partition with its own class table, match
array, eject tree, hit queue and action table. The array is a two-phase
pipelined processor array in which the cells of a group share one pipeline
register, and bounded repetition is handled by position counters. Both come
from "Two-Phase Pipelined Architecture for Regular Expression Matching"
(sections 3.3 and 3.6).

The ports, the register map and the ordering outcomes that a testbench checks
are given in *Interface*. Hand-off views and integration rules are in
*Integration notes*.

.. list-table:: Parameter
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Default
     - Meaning
   * - ``CELLS_PER_CLUSTER``
     - 192
     - Match cells in each cluster, legal from 192 to 288 in steps of 8. The
       top instantiates every cluster without overriding it. Rule capacity
       scales with it, throughput does not. The default is the legal size
       nearest the planned partition size (see "Partition outline").

Data flow
---------

Ingress
~~~~~~~

A two-beat skid buffer accepts AXI beats. The serializer issues one slot per
cycle and takes the kept bytes of a beat in lane order, lane 0 (bits 7:0)
first. Bytes whose keep bit is low take no slot, and any keep pattern is
legal, including none. The serializer leaves no bubble between beats or
between packets while beats are available.

The first kept byte of a packet is its start of packet. Each byte carries its
offset, which counts the kept bytes of the packet from 0 and wraps at 65,536.
The flow ID is taken from ``s_axis_tuser`` of the packet's first beat. A
32-bit packet counter numbers the packets. A packet takes the counter's value
at its first kept byte, and the counter then increments. A packet without any
kept byte takes neither a slot nor a number.

A slot carries a valid bit, its kind (byte, configuration write or
configuration read), the start-of-packet flag, the byte and its offset. A
start-of-packet slot also carries the flow ID and the packet number. A
pending configuration access takes the next slot, so the byte stream pauses
for one cycle.

Slot fanout
~~~~~~~~~~~

Two register stages carry each slot from the serializer at the spine centre
to the four cluster ports. A configuration slot goes only to the addressed
cluster, and the other three see a bubble in that cycle.

Cluster head
~~~~~~~~~~~~

The slot byte addresses the class table (256 words of 32 bits, single port).
One cycle later the 32-bit class vector and the delayed slot are written into
the register of group 0. A configuration slot for the class table uses that
SRAM cycle for its write or read instead.

Match array
~~~~~~~~~~~

The cells form ``CELLS_PER_CLUSTER/8`` groups of eight, and cell *i* belongs
to group *i*/8. The groups form a pipeline in which a slot advances one group a
cycle, and the eight cells of a group all read the group's register, which holds the
byte and its class vector. Each cell holds its configuration word (a character
or class index, the class flag, the quantifier, the start and end flags, the
suffix and hold flags and the enable bit) and one state register. A cell's state says whether its rule
prefix matched up to the last valid byte that the cell saw.

Because the next group sees byte *p* one cycle later, the states of a group's
last four cells at byte *p-1* travel with the slot into the next group's
register. The epsilon path across up to three optional or starred cells is
combinational, so it resolves in the cycle its byte arrives.

Each group also keeps the current packet's flow ID and packet number in a
context register. The context registers form their own pipeline and load from
the group before when a start-of-packet slot moves in. A hit therefore carries
its flow, packet number and offset without a lookup.

Hits and ejection
~~~~~~~~~~~~~~~~~

A slot has two hit fields, each a valid bit, a held bit and an 8-bit action
index, and a count of the hits that its byte has produced so far in the
cluster. When the slot moves from a group into the next, the group writes its
matching end cells into the fields that the count has not yet used, those
with the suffix flag first and then the others, each in increasing cell
number. A cluster therefore keeps at most two hits of each byte. A suffix hit
that is written while the first field still holds a hit takes the first field,
and that hit moves to the second, so a suffix always leaves ahead of a prefix
of the same byte.

A hit from an end cell with the hold flag is written held. A held hit cannot
be ejected. It is released when its slot leaves the next later group that
holds an enabled end cell with the suffix flag, in the same cycle as that
group writes its own hits. A prefix that ends in an earlier group than its
suffix therefore leaves the array as if it had ended in the suffix's group,
and the two reach the bank in byte order (see `Rule placement`_).

Every cycle the eject tree takes the first field that holds a hit which is
not held, in the slot furthest down the array that has one. That slot holds
the oldest byte with a hit that can leave. Ejection clears the field's valid
bit but leaves the count, so a field is never used twice. The tree has one
register for each column of eight groups and one cluster register. When the
slot leaves the last group, the tail writes its remaining hit fields, held
ones too, into the 16-entry hit queue in one cycle, behind anything taken
earlier, so no hit leaves the array unseen.

Action table
~~~~~~~~~~~~

An ejected hit reads its entry in the action table (256 words of 34 bits,
single port), addressed by the action index. The entry holds a rule ID, a
counter index, an action code and six check bits. A hit whose entry fails the
check is dropped and counted, whatever its code, and a hit whose entry passes
and whose action is none is discarded silently. The cluster sends the decoded
request to the top with its flow, packet number and offset. A configuration access to the action table takes
the port for one cycle and the hit waits.

Counter crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps an input queue of eight entries for each cluster. Report
actions bypass the crossbar into a report queue of their cluster. Prefix and
suffix requests cross a 4x4 crossbar with round-robin arbitration for each
bank. The two top bits of the counter index select the bank and the other
seven the entry. Each bank holds a position store (128 words of 64 bits, one
read and one write port) and a bounds table (128 words of 64 bits, single
port). The bank's behaviour is defined under `Bounded repetition`_.

Report merge
~~~~~~~~~~~~

The results of the four banks and the four cluster report queues go
round-robin into the report FIFO of eight entries, which drives
``report_data`` and ``report_valid``. The FIFO is flow-through when empty.

Configuration
~~~~~~~~~~~~~

The APB3 slave runs on ``pclk``. An access crosses to the core by a
four-phase request and acknowledge handshake on two-flop synchronizers, with
address and data held stable while the request is high. The core-side engine
turns a cell, class-table, action-table or cluster status access into a
configuration slot for one cluster, and a bounds-table or top register access
into a direct access. The cluster answers every configuration slot with one
read-return pulse, for writes too, and the answer crosses back to the APB
side. The top computes the action entry's check bits on every write.

Match semantics
---------------

A rule occupies consecutive cells of one cluster. The states are defined for
every valid byte slot *p*. A bubble or a configuration slot leaves every
state unchanged, and *p-1* denotes the last valid byte before *p*. For cell
*i*, with the fields of its configuration word:

.. code-block:: text

   m(i)    = class(i) ? classvec(p)[index(i)] : (byte(p) == char(i))
   skip(i) = enable(i) and quantifier(i) in {optional, star}
   self(i) = quantifier(i) in {star, plus}

   E(i) = start(i)
          or S(i-1, p-1)
          or skip(i-1) and ( start(i-1)
             or S(i-2, p-1)
             or skip(i-2) and ( start(i-2)
                or S(i-3, p-1)
                or skip(i-3) and ( start(i-3) or S(i-4, p-1) )))

   S(i, p) = enable(i) and m(i) and ( E(i) or self(i) and S(i, p-1) )

On a start-of-packet slot every term S(*j*, *p-1*) reads as 0, so no match
spans two packets. Cells below cell 0 count as disabled. The chain crosses
group boundaries through the carried states and the static configuration of
the previous group's last four cells. An end cell (end flag set) with
S(*i*, *p*) = 1 produces a hit for byte *p* with action index *i* mod 256.

A configuration write to a cell clears that cell's state register. The enable
bit is cleared by the core reset, and the other bits of the word have no
reset.

A start flag lets a rule begin at every byte, so every rule is unanchored.
The quantifier applies to the cell's own character or class. A starred cell
matches zero or more bytes, an optional cell zero or one, and a plus cell one
or more.

Bounded repetition
------------------

A rule of the form *P*\ ``.{m,n}``\ *S* is loaded as two rules that share one
counter entry. The prefix rule *P* has action prefix, and the suffix rule *S*
has action suffix. The bounds entry holds distances between the offsets of the
last bytes of the two parts, so for a suffix of length *s* the minimum is
*m + s* and the maximum *n + s*.

A position entry holds a valid bit, bits 30:0 of a packet number, and the
oldest and the newest prefix end offsets seen in that packet. The bank handles
a request for entry *e* from packet *N* at offset *o* as follows:

Prefix
   If the entry is valid and its packet number equals *N*, the newest offset
   becomes *o* and the oldest is kept. Otherwise the entry becomes valid with
   packet *N*, and both offsets become *o*.

Suffix
   The suffix matches when the entry is valid, its packet number equals *N*,
   and at least one of the distances (*o* - oldest) mod 65,536 and
   (*o* - newest) mod 65,536 lies between the minimum and the maximum of
   bounds entry *e*, both inclusive. A match sends the report {flow, rule ID
   of the suffix, *o*}. A suffix never changes the entry.

Packet numbers are compared for equality only. A request that follows another
to the same entry gets the entry from the write still in flight, so
back-to-back requests see each other in order.

A scrubber visits the next position entry in a spare port cycle, and takes at
least one cycle in every 64. A full sweep therefore takes at most 8,192
cycles. The scrubber invalidates an entry when (packet counter - stored
number) mod 2\ :sup:`31` is at least 2\ :sup:`30`, which is far more than a
sweep, so an entry can never pair with a later packet after the number wraps.

The scrubber also expires offsets that have fallen too far behind, so that a
16-bit distance never wraps. The ingress gives the banks the packet number and
offset of the last byte it issued. For an entry of that packet, an offset
more than 40,000 behind that byte, (issued offset - stored offset) mod 65,536
above 40,000, has expired. An expired oldest offset is replaced by the newest,
and an entry whose newest offset has expired is invalidated. No bound reaches
32,768, so an expired offset could never have matched again. A stored offset
is visited at most 8,192 cycles after it passes 40,000 bytes behind, while
the issued offset is still fewer than 65,536 bytes ahead of it, so the
subtraction is exact when it is made. A suffix therefore never pairs with a
prefix 65,536 bytes or more before it.

The expiry must never remove a prefix that a waiting suffix could still pair
with. A counter request waits only behind the queues ahead of it, and for
long only behind a stalled report port. The stream is held while the report
FIFO is full, so bytes flow only while the requests ahead move, and a request
reaches its bank within a few hundred bytes of the issued byte. A legal
prefix is less than 32,768 bytes before its suffix, which leaves more than
7,000 bytes for that lag.

After a core reset, and when ``CONTROL.CLEAR`` is written, every bank writes
all 128 position entries invalid in 128 cycles and accepts no request
meanwhile.

The following cases are specified deviations from the regular expression.
They follow from keeping two offsets, and they are not errors.

* Only the oldest and the newest prefix end are kept. A match for which only
  a middle prefix fits is missed. For example, ``ab.{6,9}cd`` (bounds 8 to
  11) on ``abxabxxxabxxxcd`` has prefix ends at offsets 1, 4 and 9 and the
  suffix end at 14. The distances are 13, 10 and 5, only the middle one fits,
  and no report is sent.
* An oldest offset that expires is replaced by the newest one, which can be
  a middle prefix end. Whether a middle prefix end is kept this way depends on
  the cycle in which the scrubber visits the entry.
* After ``PACKET_NUMBER`` is preset, an entry left from before can compare
  equal to a later packet until the scrubber has passed it. Allow 8,192 cycles
  after a preset, or run a clear, before relying on the pairing.

Rule placement
--------------

The rule loader must keep the following rules. The hardware does not check
them.

* A rule occupies consecutive cells. Its first cell has the start flag, its
  last cell the end flag, and every cell of it the enable bit.
* A rule contains at most three consecutive optional or starred cells.
* Every rule that writes or reads one counter entry lies in one cluster. The
  suffix rule's end cells have the suffix flag, and no other cell has it.
* Each prefix rule of the entry ends in the suffix's group or in an earlier
  one. A prefix that ends in an earlier group has the hold flag on its end
  cells, and the first later group that holds a suffix end cell must be its
  own suffix's group. The hits of the entry then leave the array from one
  group, are detected in byte order and, with oldest-first ejection and
  first-in first-out order on each path, reach the bank in byte order. A
  suffix hit goes ahead of a prefix hit of the same byte, so a prefix and a
  suffix ending on the same byte never pair.
* The loader places a bounded rule as its prefix followed by its suffix. With
  the hold flag, neither part is limited in length by the group size.
* The bounds minimum is at least 1, the maximum is at least the minimum, and
  both are below 32,768.
* With more than 256 cells in a cluster, end cells *n* and *n+256* share
  action entry *n*, so they are never both end cells.
* A bounded repetition allows any byte between prefix and suffix (``.``).

Hit rate and drops
------------------

A cluster resolves one hit a cycle. A byte can produce more hits than that,
so hits can wait in the slot, in the eject registers and in the hit queue, and
two kinds of hit are dropped and counted in the cluster's status registers:

* The third and every later hit of one byte in one cluster, in the order in
  which the groups write them, is dropped and counted in ``THIRD_HIT_DROPS``.
* A hit that arrives at a full hit queue is dropped and counted in
  ``QUEUE_DROPS``.

A cluster raises ``hit_hiwater`` while its last column (the last eight
groups) holds a hit that the eject tree does not take in that cycle, or while
its hit queue holds more than 8 entries. A stream of one hit a byte that the
tree takes as it arrives does not throttle the input, wherever its rule ends.
While any cluster raises it, or while the report FIFO is full,
``s_axis_tready`` is low. Hits already in the array can
still be dropped after the throttle, and they are counted. The exact
conditions at the ports are given in *Interface*.

Latency and throughput
----------------------

Edges count from the clock edge at which the rule's last cell sets its state
register.

.. list-table:: Rule-end hit to report port
   :header-rows: 1
   :widths: 10 60 15

   * - Edge
     - Stage
     - Level
   * - 1
     - Hit field written with the slot into the next group
     - cluster
   * - 2
     - Column eject register
     - cluster
   * - 3
     - Cluster eject register (hit queue bypass), drives the action table
       address
     - cluster
   * - 4
     - Action table samples
     - cluster
   * - 5
     - Decoded request in the ``hit_*`` port register
     - cluster
   * - 6
     - Spine input register
     - top
   * - 7
     - For a report action, report FIFO output register and ``report_valid``
       high. For a counter action, crossbar grant and bank request register
     - top
   * - 8
     - Position store and bounds table sample
     - top
   * - 9
     - Forwarded position and distance register
     - top
   * - 10
     - Bounds compare, bank result register
     - top
   * - 11
     - Report FIFO output register, ``report_valid`` high
     - top

Without contention a report action therefore takes 7 cycles and a suffix
match 11, against the 12 cycles that the specification allows. No register may
be added to this path without taking another out.

Throughput is one byte a cycle, which is 8,000 Mb/s at 1.0 GHz, with full or
sparse beats. Only a configuration slot (one cycle each) and the hit throttle
pause the stream. The workload run must measure at least 7,920 Mb/s
sustained, the specification's limit.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - Port
     - SDC clock
     - Period
     - Use
   * - ``clk``
     - ``core_clk``
     - 1.0 ns (func), 10 ns (shift)
     - Everything except the APB slave. Slow corner SS, 0.63 V, 100 C.
   * - ``pclk``
     - ``apb_clk``
     - 10 ns in both modes
     - APB slave and its half of the handshake. Asynchronous to ``clk``.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
core clock enters at the south end of the spine and runs up the spine as a
trunk to the die centre. From there it reaches each partition's ``clk`` pin at
the middle of its long edge, and the spine's own registers. Partition and top
boundaries are registered on both sides, so each crossing has nearly a full
cycle and the skew between the partition trees and the top tree costs only
hold margin.

``rst_n`` and ``presetn`` are active low. Each has a synchronizer that asserts
asynchronously and releases synchronously in its own clock domain, and the
internal core reset ends 18 to 19 cycles after ``rst_n`` is released.
Every other register resets synchronously, because ASAP7 has no scan
flip-flop with an asynchronous reset. The clusters receive the internal core
reset on their ``rst_n`` port as a synchronous reset.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``report_valid`` are forced low directly by the
asynchronously asserted core reset, so no transfer completes in the cycle in
which the reset arrives. A reset of one domain alone has the following
effect, and neither reset changes the other domain.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 20 40 40

   * - Domain
     - Cleared
     - Kept
   * - Core (``rst_n``)
     - Match states, cell enable bits, hit fields and queues, the top's
       queues and FIFOs, the cluster status counters, the packet counter
       (to 0), the position stores (by the clear that follows the reset),
       and the core half of the APB handshake
     - Class tables, action tables, bounds tables, the other cell
       configuration bits, the APB slave and ``CONTROL.INJECT``
   * - APB (``presetn``)
     - APB slave state, its request, which is dropped, and
       ``CONTROL.INJECT``
     - Everything in the core domain. The core finishes any access it has
       already taken.

After a core reset the position-store clear holds ``s_axis_tready`` low for a
further 129 cycles. The first beat after a core reset starts a new packet.
APB accesses during a reset, and the handshake rules that keep them safe, are
given in *Interface*.

Clock gating
------------

The idle limit (standard-cell power with configuration loaded and no payload
at most 15% of full load) is met by gating at three levels. Every gate is the
kit's integrated clock gate behind the wrapper ``rem_clock_gate``, with its
test enable on ``scan_en``.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enabled by
   * - Partition root gate
     - The registered ``clk_active`` port, or the core reset
   * - Group register
     - A valid slot arriving or held, so a bubble is loaded and clears the
       valid bit
   * - Group cell states
     - The held slot is a valid byte, or a write to a cell of the group
   * - Cell configuration register
     - A configuration write to that cell
   * - Group context register
     - A start-of-packet slot moving in
   * - Top skid buffer and FIFO entries
     - A word offered while the FIFO has room (entries), or a push or a pop
       (pointers and output)
   * - Bank pipeline
     - A valid request

The ingress raises ``clk_active`` in time for the first slot on the
partitions' ports (the partition's port table gives the cycles in which it
must be high) and holds it while slots are in flight, while a configuration
access is pending, while any cluster's ``hit_busy`` is high, and while the
core is in reset. Every gate enable is forced on while its domain's reset is
asserted, so a synchronous reset reaches every register. The one exception is
the gate of a cell's rule fields (character, class flag, quantifier, start,
end, suffix and hold), which opens on a write alone. Those fields have no reset and must
survive a core reset, so forcing their gate on would overwrite them with
whatever the configuration bus holds. The cell's enable bit, which the reset
clears, is clocked by the group's state gate instead.

The register that captures ``clk_active`` in a partition runs on the ungated
clock and is a port register, so the tree balances it with the other port
registers. Its path to the root gate's enable is derived under `Timing
budgets`_.

Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 25 20 10 25

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Wrapper
   * - Class table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4
     - ``rem_ram_class``
   * - Action table
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 4
     - ``rem_ram_action``
   * - Position store
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - ``rem_regfile_position``
   * - Bounds table
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 4
     - ``rem_ram_bounds``

The read data of every macro is registered and valid in the cycle after the
sampling edge. The kit ships no model of ``fakeram7_128x64`` and a model with
the wrong ports for ``fakeregfile_128x64``, so the project has its own
behavioural models of both. The macros have a typical timing view only, so
their paths carry a 10% derate, and every figure that rests on them is an
estimate. For IR analysis each macro is taken at 4 mW, which is also an
estimate.

Scan
----

Scan replaces every register except the reset synchronizers. Chains stay
within one clock domain, so no lockup latch is needed, and no chain ends on
the first stage of a synchronizer. In shift mode both clocks run at 10 ns and
``scan_en`` also opens every clock gate. The slice has 20 chains, four in each
cluster, three in the top's core domain and one in the APB domain. Their
numbering is given in *Integration notes*.

Floorplan
---------

The four partitions stand in two columns with their long edges vertical, two
west and two east of the spine. The east copies are mirrored so that their
pin edge faces west, and every partition port is on the long edge that faces
the spine. The channel between the two west partitions carries the payload
bus from the west edge to the ingress at the spine centre, with its input
registers beside the pins. The channel between the two east partitions
carries the report bus to the east edge. Both channels are 12 um wide, the
most that the specification allows.

From north to south the spine holds the APB slave and the configuration
engine, banks 0 and 1, then the ingress, fanout, crossbar and report merge at
the centre, then banks 2 and 3.

Inside a partition the class table stands at the spine edge beside the
``slot_*`` pins and the action table beside the ``hit_*`` pins. The groups
run as a serpentine of columns of eight groups (four at 256 cells, three at
the default of 192), starting beside the class table, so that each group
register drives only its neighbour. Each column's eject register sits at the
middle of its column.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization counts the cells and macros of the synthesized netlist over the
core area, as at the floorplan. The outline is derived from the plan's cell
estimate. The first synthesis counts cells, ``CELLS_PER_CLUSTER`` is then set
within its range to come nearest 26,000 cells, and the outline is fixed from
the synthesized area at the same utilization. The floorplan script picks the
2.5:1 outline nearest 54% on steps of 0.432 um by 1.08 um, so that the
outline is a whole number of placement sites wide and of row pairs tall.

.. list-table:: Partition area (plan's estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (um²)
   * - 8,400 flip-flops at 0.292 um² (``DFFHQNx1``)
     - 2,450
   * - 17,600 other cells at an estimated average of 0.096 um²
     - 1,690
   * - Class table, 8.36 um x 42.0 um
     - 351
   * - Action table, 8.93 um x 42.0 um
     - 375
   * - Cells and macros
     - 4,866
   * - Core area at 54% utilization
     - 9,010
   * - Outline at 2.5:1, 60.0 um x 150.1 um
     - 9,006

The first synthesis gave far more cells than this estimate (runs cluster-01
to cluster-05 in ``runs/runs.csv``). Each match cell maps to about 128 cells,
most of them the 32-to-1 class select and the inverters behind flip-flops
that have only an inverted output. At ``CELLS_PER_CLUSTER`` = 192, the legal
size nearest the plan, the partition has 40,570 cells of 5,632 um², and the
floorplan script sets the outline from that area.

.. list-table:: Partition outline as built (run cluster-05)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Value
   * - Cells and macros of the synthesized netlist
     - 6,358 um²
   * - Utilization at the floorplan
     - 54.25%
   * - Outline at 2.5:1
     - 69.984 um x 174.960 um

The long edge of 175 um holds 263 signal and clock pins on M4, whose track
pitch is 0.048 um, so the pins use about one track in fourteen.

Spine and die
~~~~~~~~~~~~~

The spine width is set by the counter banks. Each macro has all its signal
pins on M4 along one edge, 33.6 um long on the position store and 21.6 um on
the bounds table. Turned to face the crossbar to the north or south, a bank
would be 33.6 + 21.6 = 55.2 um wide before halos, and its M4 pins would run
parallel to the M5 straps. Instead the two macros of a bank stand side by side
with their pins facing each other across a logic column that holds the bank's
logic and runs to the crossbar. The position store is mirrored on the west
and the bounds table is unrotated on the east.

.. list-table:: Spine and die (plan's estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um
   * - Position store width
     - 8.36
   * - Logic column
     - 10.0
   * - Bounds table width
     - 16.72
   * - Bank width, pins facing across the logic column
     - 35.1
   * - Room beside the bank on each side for the macro halos, the top's port
       registers of the partition crossings and the clock trunk
     - 10.0
   * - Spine width
     - 55
   * - Die width, 60 + 55 + 60 plus a 5 um edge strip east and west
     - 185
   * - Die height, 150 + 12 + 150 plus a 5 um edge strip north and south
     - 322

With the partition as built, the floorplan script gives a die of
203.63 um x 370.71 um (runs slice-06 and slice-11): two 69.98 um partition columns, a
55.03 um spine and a 4.32 um margin on each side, and two 174.96 um
partitions with a 12.0 um channel between them, plus the same margins. The
table above is the plan's estimate from the 60 um x 150 um partition.

The bank rows are 40 um apart, which leaves 6.4 um between the 33.6 um
position stores for their halos and the wiring to the crossbar. A 60 um
region at the spine centre holds the ingress, fanout, crossbar and report
merge, with banks 1 and 2 on either side of it and banks 0 and 3 further out.
The APB slave and the configuration engine fill the north end of the spine.
The top's own 15,000 cells need about 2,100 um² at the same average cell areas
as the partitions, which is about a fifth of the spine outside the banks, so
the spine width is set by the banks and not by the logic.

Freeze
~~~~~~

The frozen design is commit ``9200e58`` (tag ``frozen``), whose clean
``make signoff`` passed at both levels (runs cluster-21 and slice-31). Its RTL
is the frozen RTL that the kit update's netlists are proved against, and its
synthesized netlists are the ones that their equivalence checks read. Its
outlines are the partition's 73.008 um x 182.520 um (13,325.4 um²) and the
die's 209.682 um x 385.830 um (80,901.6 um²).

The RTL was first frozen at commit ``08d005c``, with the partition at
69.984 um x 174.960 um and the die at 203.634 um x 370.710 um. The changes
made after that freeze are listed with their failing runs in the run records,
and they raised each partition from 8,344 to 8,780 flip-flops.

Pins, layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Die pin sides
   :header-rows: 1
   :widths: 25 55 20

   * - Edge
     - Ports
     - Count
   * - West
     - ``s_axis_*``
     - 91
   * - East
     - ``report_*``
     - 50
   * - North
     - ``apb_*``, ``pclk``, ``presetn``
     - 87
   * - South, at the spine
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 43

The payload pins lie on the west edge within the 12 um mouth of the west
channel, and the report pins on the east edge within the mouth of the east
channel. The APB pins lie on the north edge and the clock, reset and scan pins
on the south edge, both within the 55 um of the spine. Pins on the east and
west edges are on M4 and M6, and pins on the north and south edges on M5 and
M7. The 12 um mouth holds 250 M4 and 187 M6 tracks, so the 91 payload pins
use about one track in five. Partitions route signals on M1 to M6. The top routes signals on
M1 to M7 and crosses the partitions on M7 only, and M8 and M9 carry power.

The partition grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch,
which puts at least one supply pair across every SRAM macro, with its supply
pins on M6. The top repeats the rails and the M5 and M6 straps in the spine,
and adds M7 straps over the whole die, which join each partition's M6 pins
where they cross them, and M8 and M9 straps that carry the supply pins on M9. The static IR-drop limit of 3% per
rail is shared between the levels because their drops add. A partition may
drop 1.0% inside, and the top 2.0%.

Timing budgets
--------------

Every partition port is registered inside the partition, and the top
registers its side of every crossing too. A crossing is therefore one full
cycle from a top register to a partition register, or back, and costs exactly
one latency edge (edge 5 to edge 6 in the latency table). The budget of one
crossing at the slow corner is as follows. The cell figures are read from the
kit's slow-corner Liberty for ``DFFHQNx1`` and ``BUFx4f`` at 40 ps slew and a
few femtofarads of load.

.. list-table:: Partition crossing at 1.0 GHz (plan's estimate)
   :header-rows: 1
   :widths: 65 15

   * - Item
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - 30
   * - Skew allowed between the two levels' port registers
     - 50
   * - 5% late and early derate on about 250 ps of clock path that each side
       does not share
     - 25
   * - Launch clock to output
     - 75
   * - Capture setup
     - 20
   * - Wire and two buffers across at most 60 um, with 5% derate
     - 105
   * - Slack
     - 695

The partition's constraints give the spine 600 ps of each crossing, as an
input or output delay counted from the mean clock arrival at the port
registers. That leaves the partition 370 ps after the setup uncertainty for
its side, where a port path is a register next to the pin and at most one
buffer, about 120 ps with its derate. The spine's 600 ps covers its register,
the wire and the skew between the levels, about 255 ps by the table. The wide
margin on both sides is kept because the partitions are timed by an abstract
at the top and the SRAM paths rest on typical-only views.

The ``clk_active`` capture register is balanced with the port registers,
about 300 ps below the root gate (estimate). Its path to the root gate's
enable has 1,000 - 30 (uncertainty) - 300 (clock insertion below the gate) -
70 (clock to output) - 15 (gate setup) = 585 ps before the derates, and about
565 ps after them.

Hold uncertainty is 8 ps. The crossings are short register-to-register paths,
so hold is met by delay cells inside the partition, where the fast corner
timing of the partition is known.

Kit update
----------

After sign-off the kit update bans every cell below unit drive in all three
Vt flavors and every SLVT flip-flop. It also raises the wire capacitance per
unit length by 10% on M1 to M7, with resistance unchanged, in both the layer
RC and the extraction rules.

The frozen design is built so that the update fits in place. Its flow names
LVT first, so flip-flops and clock buffers are LVT, leaves the cells below
unit drive unused, and keeps the final placement density near 70% so that
resized cells find room. SLVT stays at most 35% of cells in both databases.

The frozen design's RTL and scripts stay as they are, so ``make`` still
rebuilds the frozen databases. The update is a set of ECO scripts on the
routed frozen databases, and any RTL or test change would be a patch in
``eco/`` that ``make`` applies to a copy (none is needed). The outline, the
pins and the macro placement stay fixed, and the ECO database of each level
has its own sign-off configuration with the same limits.

The updated kit
~~~~~~~~~~~~~~~

``make kit-update`` runs ``scripts/kit_update.py`` against the installed kit
and writes its results under ``build/kit_update/``. It stops on any line of
the kit's files that it does not recognize.

.. list-table:: Kit update
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``setRC.tcl``
     - ``-capacitance`` of each ``set_layer_rc`` on M1 to M7, and of the
       signal and clock ``set_wire_rc`` averages, times 1.10; resistance, M8,
       M9 and the vias unchanged (M2 reads 2.02996E-01 fF/um)
   * - ``rcx_patterns.rules``
     - the coupling and ground capacitance of every row of the Metal 1 to 7
       tables times 1.10; resistance tables and Metal 8 to 10 unchanged
   * - ``banned_cells.txt``
     - every master of the LVT, RVT and SLVT Liberty whose name carries an
       ``xp`` size and which has an output pin (183), and every SLVT
       flip-flop of the DFF and SDF families, set/reset and multi-bit ones
       included (26)

Fill, decap and tap cells have no output pin and are not in the Liberty, so
``FILLERxp5`` still fills single sites. Clock gates and latches are not
flip-flops: the SLVT ``ICG``, ``DHL`` and ``DLL`` cells stay allowed. The
design holds no SLVT clock gate or latch, since its clock gates are
``ICGx1_ASAP7_75t_R`` and its only other sequential cells are the LVT scan
flip-flops and four ``DFFASRHQNx1_ASAP7_75t_L``.

The ECO
~~~~~~~

Each level's ECO reads its frozen final database, removes the fill, swaps
every banned instance for its allowed twin of the same footprint and name
(an SLVT flip-flop to LVT, a cell below unit drive to the unit size), and
extracts the routed wires with the updated rules. It then repairs slew and
capacitance, setup at the slow corner and hold with the slow and fast corners
loaded together, under the frozen flow's dont-use list and the banned cells,
preferring a faster Vt of the same footprint, then a larger size, then a
buffer. The core scan inputs' setup is timed as the sign-off modes time it.
Changed nets are routed again, and the final report extracts with the updated
rules. Every ECO stage passes ``LAYER_PARASITICS_FILE`` and ``RCX_RULES`` on
its make command line, and stops unless M2 reads the updated capacitance.

The frozen netlists hold no banned master, so the ECO swaps none, and its
work is timing repair on the higher capacitance. The partition's views for
the top are written from the ECO partition's own SPEF, one corner a session,
with its pins unchanged. The top takes those views and the ECO partition's
GDS, and its sign-off starts only after the ECO partition's run has passed.
