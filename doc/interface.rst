Interface
=========

This chapter gives what is seen at the ports and registers of ``rem_slice``
and of the partition ``rem_cluster``. It is written so that you can build the
testbench checks from it. The behaviour behind the ports is defined in
the *Moray-REM specification*.

Top-level ports
---------------

All ports of ``rem_slice`` are listed below. Payload, reports and the cluster
side run on ``clk``, and the APB port on ``pclk``.

.. list-table:: rem_slice ports
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - 
     - Scan chain outputs
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Payload. Byte lane 0 (bits 7:0) is first in the stream.
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - Keep bit of each byte lane. Any pattern is legal, including 0.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 16
     - ``clk``
     - Flow ID, taken from the first beat of each packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``report_data``
     - out
     - 48
     - ``clk``
     - Report: flow ID (47:32), rule ID (31:16), offset (15:0)
   * - ``report_valid``
     - out
     - 1
     - ``clk``
     - Report valid. Once high, it stays high with stable data until
       ``report_ready`` is high.
   * - ``report_ready``
     - in
     - 1
     - ``clk``
     - Report accepted when high with ``report_valid``
   * - ``apb_addr``
     - in
     - 16
     - ``pclk``
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - APB3 PSEL
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - APB3 PENABLE
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - APB3 PWRITE
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid in the cycle in which ``apb_ready`` is high for a
       read
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - APB3 PREADY. Low for wait states while the access crosses to the
       core.
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - APB3 PSLVERR, valid with ``apb_ready``

Payload
~~~~~~~

A beat transfers on a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low while any cluster
raises ``hit_hiwater`` (as registered at the top), while the report FIFO is
full (as registered), while its two-beat skid buffer is full, while the core
is in reset, and while the position store is cleared. It is forced low
combinationally by the asynchronously asserted ``rst_n``.

The kept bytes of a packet are numbered from 0 (the offset), modulo 65,536.
The first kept byte starts the packet and takes the next packet number. The
flow ID is taken from ``s_axis_tuser`` of the first beat of the packet, even
when that beat keeps no byte.

Reports
~~~~~~~

A report transfers on a rising edge of ``clk`` at which ``report_valid`` and
``report_ready`` are both high. ``report_valid`` is forced low
combinationally by the asynchronously asserted ``rst_n``. The top never drops
a report. Back-pressure on ``report_ready`` fills the report FIFO, then the
bank and cluster queues, and finally the clusters' hit queues, where hits are
dropped and counted as given under `Drops and throttle`_.

Partition ports
---------------

Every port of ``rem_cluster`` is on the long edge that faces the spine. Every
input is captured in a register inside the cluster and every output comes
from one, and the top registers its side of each crossing too. All ports run
on ``clk``.

.. list-table:: rem_cluster ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, ungated
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, the top's internal core reset. Captured
       on the ungated clock, and it opens every clock gate.
   * - ``clk_active``
     - in
     - 1
     - Root clock-gate enable, captured by one register on the ungated
       clock. Must be high in the cycle before a slot and in the slot's
       cycle, and while ``hit_busy`` is high.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs
   * - ``slot_valid``
     - in
     - 1
     - The slot carries something for this cluster
   * - ``slot_kind``
     - in
     - 2
     - 0 byte, 1 configuration write, 2 configuration read, 3 treated as a
       bubble
   * - ``slot_sop``
     - in
     - 1
     - First byte of a packet (byte slots only)
   * - ``slot_byte``
     - in
     - 8
     - Payload byte
   * - ``slot_offset``
     - in
     - 16
     - Offset of the byte within its packet
   * - ``slot_flow``
     - in
     - 16
     - Flow ID, meaningful with ``slot_sop``
   * - ``slot_packet``
     - in
     - 32
     - Packet number, meaningful with ``slot_sop``
   * - ``slot_cfg_addr``
     - in
     - 11
     - Configuration address: target (10:9) and index (8:0)
   * - ``slot_cfg_wdata``
     - in
     - 34
     - Configuration write data
   * - ``cfg_rvalid``
     - out
     - 1
     - One-cycle answer to a configuration slot
   * - ``cfg_rdata``
     - out
     - 34
     - Read data with ``cfg_rvalid``, don't care for a write: the cell
       word in bits 15:0 (target 0), the class vector in 31:0 (1), the
       whole action entry with its check bits in 33:28 (2), or the status
       counter in 15:0 (3), with zeros above
   * - ``hit_valid``
     - out
     - 1
     - One-cycle action request
   * - ``hit_ready``
     - in
     - 1
     - Permission level from the top
   * - ``hit_action``
     - out
     - 2
     - 1 report, 2 prefix, 3 suffix (0 is never sent)
   * - ``hit_rule``
     - out
     - 16
     - Rule ID
   * - ``hit_counter``
     - out
     - 9
     - Counter index: bank (8:7), entry (6:0)
   * - ``hit_flow``
     - out
     - 16
     - Flow ID of the hit's packet
   * - ``hit_packet``
     - out
     - 32
     - Packet number of the hit's packet
   * - ``hit_offset``
     - out
     - 16
     - Offset of the byte on which the rule ended
   * - ``hit_busy``
     - out
     - 1
     - Registered OR of every valid bit in the cluster: slots in the head and
       the array, hits in the eject tree, queue and action path, and a
       pending configuration answer
   * - ``hit_hiwater``
     - out
     - 1
     - Registered. High while the last column (the last eight groups) holds
       a hit that the eject tree does not take in that cycle, or the hit
       queue holds more than 8 entries.

Slot protocol
~~~~~~~~~~~~~

The top presents one slot per cycle. A byte slot (kind 0) goes to all four
clusters. A configuration slot (kind 1 or 2) goes only to the addressed
cluster, and in that cycle the other three see ``slot_valid`` low. Only one
configuration access is in flight at a time. ``slot_cfg_addr`` and
``slot_cfg_wdata`` are held stable from the slot's issue until the cluster
answers.

.. list-table:: Configuration targets
   :header-rows: 1
   :widths: 15 25 60

   * - Target
     - Name
     - Index
   * - 0
     - Cell
     - Cell number, below ``CELLS_PER_CLUSTER``
   * - 1
     - Class table
     - Byte value 0 to 255
   * - 2
     - Action table
     - Action entry 0 to 255
   * - 3
     - Status
     - Status register 0 to 3. Other indices read 0.

The cluster answers every configuration slot, write or read, with exactly one
``cfg_rvalid`` pulse, at most 64 cycles after the slot reaches the cluster
port.

Hit protocol
~~~~~~~~~~~~

``hit_valid`` is a one-cycle request, and a cluster sends at most one a
cycle. The cluster may launch a request in a cycle only if its registered copy
of ``hit_ready`` is 1. ``hit_ready`` is a registered output of the top, which
lowers it when its input queue for that cluster (8 entries) has 4 or fewer
free entries, or when its report queue for that cluster (4 entries) is not
empty. The requests already launched always find room, so the top never
refuses a request.

Register map
------------

Addresses are byte addresses of 32-bit words. An access to any address not in
the table completes with ``apb_slverr`` high and has no effect. A write to a
read-only register completes without an error and has no effect. Reads of
unimplemented bits return 0.

.. list-table:: APB registers
   :header-rows: 1
   :widths: 30 25 10 35

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x52454D01
   * - 0x0004
     - ``CONTROL``
     - RW
     - See below
   * - 0x0008
     - ``STATUS``
     - RO
     - See below
   * - 0x000C
     - ``PACKET_NUMBER``
     - RW
     - Number of the next packet
   * - 0x2000 + 0x200 *b* + 4 *e*
     - ``BOUNDS`` *b*, *e* (bank *b* 0 to 3, entry *e* 0 to 127)
     - RW
     - Bounds entry
   * - 0x4000 + 0x1000 *c* + 4 *i*
     - ``CELL`` *c*, *i* (cluster *c*, cell *i* below ``CELLS_PER_CLUSTER``)
     - RW
     - Cell configuration word
   * - 0x4000 + 0x1000 *c* + 0x600 + 4 *k*
     - ``STATUS`` *c*, *k* (*k* 0 to 3)
     - RW, RO for *k* = 3
     - Cluster status
   * - 0x4000 + 0x1000 *c* + 0x800 + 4 *a*
     - ``CLASS`` *c*, *a* (byte value *a*)
     - RW
     - Class vector of byte value *a*
   * - 0x4000 + 0x1000 *c* + 0xC00 + 4 *a*
     - ``ACTION`` *c*, *a* (entry *a*)
     - RW
     - Action entry bits 27:0

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 15 75

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``CLEAR``
     - Writing 1 starts the position-store clear. Reads 0.
   * - 1
     - ``INJECT``
     - While 1, every action-table write stores check bit 28 inverted. Held
       in the APB domain, so the APB reset clears it and the core reset does
       not.
   * - 31:2
     - 
     - Reserved, read 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``CLEAR_BUSY``
     - The position-store clear is running
   * - 1
     - ``THROTTLED``
     - ``s_axis_tready`` is held low by ``hit_hiwater`` or by a full report
       FIFO
   * - 2
     - ``REPORT_EMPTY``
     - The report FIFO is empty
   * - 31:3
     - 
     - Reserved, read 0

``PACKET_NUMBER`` reads the number that the next packet will take and presets
it on a write. A preset applies to the first packet that starts after the
write takes effect, so write it while no payload flows to know exactly which
packet that is.

.. list-table:: Cluster STATUS
   :header-rows: 1
   :widths: 10 25 65

   * - *k*
     - Name
     - Content
   * - 0
     - ``THIRD_HIT_DROPS``
     - Hits of a byte beyond its first two in the cluster
   * - 1
     - ``QUEUE_DROPS``
     - Hits dropped at a full hit queue
   * - 2
     - ``CHECK_ERRORS``
     - Hits dropped because their action entry failed the check
   * - 3
     - ``CELLS``
     - ``CELLS_PER_CLUSTER``, read only

Counters 0 to 2 are 16 bits wide and saturate at 0xFFFF. Any write clears the
addressed counter, whatever the data, and a core reset clears all of them.
A count that arrives in the cycle of the clear is lost.

Cell configuration word
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: CELL
   :header-rows: 1
   :widths: 10 15 75

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``CHAR``
     - Character, or class index in bits 4:0 when ``CLASS`` is set
   * - 8
     - ``CLASS``
     - The cell matches a class instead of a character
   * - 10:9
     - ``QUANT``
     - 0 one, 1 optional, 2 star, 3 plus
   * - 11
     - ``START``
     - First cell of a rule
   * - 12
     - ``END``
     - The rule can end at this cell
   * - 13
     - ``ENABLE``
     - Cell in use. Cleared by a core reset.
   * - 14
     - ``SUFFIX``
     - The cell ends a suffix rule. Its hit is written ahead of the other
       hits of its byte that have not left the slot.
   * - 15
     - ``HOLD``
     - The cell ends a prefix rule whose suffix ends in a later group. Its hit
       stays in the slot until the slot leaves the next later group with an
       enabled ``SUFFIX`` end cell. Ignored when ``SUFFIX`` is set.
   * - 31:16
     - 
     - Reserved, read 0

Bits 15:14 and 12:0 have no reset, so read them only after writing them. A write also
clears the cell's match state.

Class vector
~~~~~~~~~~~~

Bit *k* of ``CLASS`` *c*, *a* is 1 when byte value *a* belongs to class *k*
of cluster *c*. A cell with ``CLASS`` set and class index *k* matches byte
*a* exactly when that bit is 1. The class table has no reset.

Action entry
~~~~~~~~~~~~

.. list-table:: Action entry (34 bits in the table)
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``RULE``
     - Rule ID sent in the report
   * - 24:16
     - ``COUNTER``
     - Counter index: bank (24:23), entry (22:16)
   * - 27:25
     - ``CODE``
     - 0 none, 1 report, 2 prefix, 3 suffix, 4 to 7 treated as none
   * - 33:28
     - ``CHECK``
     - Check bits, written by the top

APB writes carry bits 27:0, and the top computes the check bits on every
write. Check bit 28 + *k* (*k* from 0 to 5) is the XOR of the entry bits *k*,
*k* + 6, *k* + 12, *k* + 18 and *k* + 24 that lie below bit 28, so every group
including its check bit has even parity. While ``CONTROL.INJECT`` is 1, a
write stores bit 28 inverted. A hit whose entry fails any of the six checks
is dropped and counted in ``CHECK_ERRORS``, whatever its code. A hit whose
entry passes and whose code is none is discarded without a count. An APB
read returns bits 27:0, with bits 31:28 at 0, and never reports a check
failure. The action table has no reset.

Bounds and position entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Bounds entry
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - ``MINIMUM``
     - Smallest distance that pairs, inclusive
   * - 30:16
     - ``MAXIMUM``
     - Largest distance that pairs, inclusive
   * - 15, 31
     - 
     - Reserved, read 0

The bounds table has no reset. The position store is not visible over APB.
Its entries are given here because a testbench model keeps the same state.

.. list-table:: Position entry (64 bits)
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``VALID``
     - Entry in use
   * - 62:32
     - ``PACKET``
     - Packet number bits 30:0
   * - 31:16
     - ``OLDEST``
     - Oldest prefix end offset of the packet
   * - 15:0
     - ``NEWEST``
     - Newest prefix end offset of the packet

APB protocol
~~~~~~~~~~~~

The slave follows APB3. Every access, to the ``ID`` register too, crosses to
the core and back over a four-phase handshake, so every access has wait
states, and a testbench must not assume a fixed count. A cell read returns through the end of the array, so it
takes the longest. ``apb_slverr`` is high with ``apb_ready`` when the address
is unmapped or when the core is in reset, and the access then has no effect.

Pipeline offsets
----------------

The offsets below hold when no backlog is waiting in the skid buffer,
``s_axis_tready`` is high and no configuration slot intervenes. Edges are
rising edges of ``clk``. For the *k*-th kept byte (*k* from 0) of a beat
accepted at edge *A*, ending a rule whose end cell is in group *g*:

.. list-table:: Fixed offsets
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - Byte in the serializer's slot register
     - *A* + 1 + *k*
   * - Byte in the cluster's input register
     - *A* + 4 + *k*
   * - Byte in group 0's register
     - *A* + 6 + *k*
   * - Byte in group *g*'s register
     - *A* + 6 + *k* + *g*
   * - End cell sets its state register (latency edge 1)
     - *A* + 7 + *k* + *g*
   * - ``report_valid`` rises for a report action
     - *A* + 13 + *k* + *g*
   * - ``report_valid`` rises for a suffix match
     - *A* + 17 + *k* + *g*

The report latency is the edge at which ``report_valid`` rises, less latency
edge 1, plus 1. Without contention it is 7 cycles for a report action and 11
for a suffix match.

Ordering and outcomes
---------------------

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

Configuration against bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell or class-table write travels as a slot in the byte stream, so it
splits the stream at one point. Every byte issued before the slot is matched
with the old configuration, and every byte issued after it with the new. No
byte sees a mixture of the two. At the ports:

* Every byte of a beat accepted after the write completes (``apb_ready``
  high) sees the new configuration.
* Every byte of a beat accepted 32 or more core cycles before the access's
  first APB cycle sees the old configuration.
* Between these two points the split lies between two consecutive bytes.

A cell write clears the cell's match state, so the first byte after the slot
cannot continue a match through the rewritten cell. A rule changed cell by
cell is partly old and partly new between its writes. To change a rule in
service, clear the enable bit of its end cells first and set it again last.

Configuration reads travel the same way, and return the value written by the
last write that completed before the read began.

Action-table and bounds-table writes against hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit that reads an action entry while the entry is written gets either the
whole old entry or the whole new entry. Likewise, a suffix request that
reads a bounds entry while it is written gets either the old or the new
bounds. Every hit of a byte accepted after the write completes uses the new
entry. Every hit whose request left the cluster before the access's first
APB cycle used the old entry.

Counter requests on one entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the rules of one counter entry keep the placement rules of the
specification, their requests reach the bank in byte order. Within one byte
the suffix request comes before the prefix request, so a suffix never pairs
with a prefix that ends on the same byte. Requests that follow each other to
one entry see each other's writes in order, however close they are. For
rules that share an entry but end in different groups or clusters, the order
of their requests is free.

Scrubber against requests
~~~~~~~~~~~~~~~~~~~~~~~~~

A scrubber visit and a request to the same entry are served one after the
other, and the scrubber decides on the entry as it is after every earlier
request. The scrubber never invalidates an entry whose packet number is less
than 2\ :sup:`30` behind the packet counter, unless the entry belongs to the
issued packet and its newest offset is more than 40,000 bytes behind the
issued byte. In an entry of the issued packet, an oldest offset more than
40,000 bytes behind is replaced by the newest. A request that follows the
visit sees the changed entry. Each entry is visited at least once in every
8,192 cycles.

The banks see the packet number and offset of each issued byte two clock
edges after the serializer issues it, more than ten edges before any hit of
that byte can reach a bank, so a stored offset is never ahead of the issued
one.

Clear against requests
~~~~~~~~~~~~~~~~~~~~~~

A ``CONTROL.CLEAR`` write sets ``STATUS.CLEAR_BUSY`` and lowers
``s_axis_tready`` at once. The banks first finish the requests that they have
already accepted, and then write all 128 entries invalid. Meanwhile they
accept no request. Later requests wait in the top's input queues, the
hit-ready protocol holds the rest in the clusters, and they are served after
the clear, on the cleared store. If they wait long enough, the cluster's hit
queue fills and hits are dropped as given under `Drops and throttle`_. A
clear written while payload is in flight therefore leaves the pairing of the
packets then in the array open, so write it only while no payload flows.

Report order
~~~~~~~~~~~~

Reports leave in a free order, across clusters and within one. Each carries
its own flow, rule and offset, so a testbench compares them as a multiset.

Drops and throttle
~~~~~~~~~~~~~~~~~~

A hit is dropped and counted in exactly two cases.

* ``THIRD_HIT_DROPS`` counts every hit of a byte in one cluster beyond the
  first two. The two kept are the first two that the array writes for the
  byte: group by group along the array, and within a group the end cells with
  ``SUFFIX`` first, then the others, each in increasing cell number. They
  leave the cluster in that order, except that a held hit leaves only after
  its release and a suffix hit goes ahead of an earlier hit of its byte that
  has not yet left. The count does not depend on other traffic.
* ``QUEUE_DROPS`` counts a hit that finds no free entry in the 16-entry hit
  queue. In one cycle up to three hits can arrive, the tail's two (older
  byte) ahead of the one from the column registers, and they take the
  entries that were free at the start of the cycle in that order. A hit goes
  to the queue when it leaves the array with its slot, or when it is ejected
  while the queue is not empty or the action path is held (by ``hit_ready``
  or by a configuration access to the action table).

A cluster resolves one hit a cycle, so a sustained rate above one hit a byte
fills the queue. ``hit_hiwater`` is high while the last column holds a hit
that the eject tree does not take in that cycle, or while the queue holds more
than 8 entries, and ``s_axis_tready`` is low while any cluster's
``hit_hiwater`` (registered at the top) is high. ``STATUS.THROTTLED`` shows
this. Every hit that the rules produce is either resolved (a report, a prefix
or suffix request, or a silent action none) or counted once in one of the
three counters.

Resets and APB accesses
~~~~~~~~~~~~~~~~~~~~~~~

An APB access is carried by a request that the APB side raises only while the
core's acknowledge is low. The core side finishes an access without
acknowledging it if the request fell meanwhile.

* An access that starts while ``rst_n`` is asserted completes with
  ``apb_slverr`` and has no effect.
* An access in flight when ``rst_n`` is asserted completes with
  ``apb_slverr``, unless the core had already answered it: its answer still
  crossing to ``pclk`` completes it normally up to four ``pclk`` cycles
  after the assertion, a read with the value from before the reset. A write
  that the core had already carried out stays done, unless the reset clears
  what it wrote.
* A request that is already high when the core leaves reset is answered with
  an error and not carried out.
* The APB side sees the core's reset through a synchronizer. An access that
  starts within three ``pclk`` cycles after ``rst_n`` is released either
  completes with ``apb_slverr`` and no effect, or is carried out normally.
  An access that starts later waits while the internal core reset lasts and
  is then carried out normally. Accesses during the position-store clear are
  carried out normally.
* ``apb_ready`` is low while ``presetn`` is asserted. An APB reset returns
  the slave to idle and drops its request. The core finishes any access it
  already took, and its effect stays. ``CONTROL.INJECT`` is cleared.
* The APB side raises a new request only after the old acknowledge has
  fallen, so an access whose setup phase is in the first ``pclk`` cycle after
  ``presetn`` is released is carried out and answered correctly, with more
  wait states.

Position-store clear after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The internal core reset ends 18 to 19 cycles after ``rst_n`` is released
(its synchronizer, 16 cycles of hold and one register). Every bank then
writes its 128 entries invalid, one a cycle. ``STATUS.CLEAR_BUSY`` is 1 and
``s_axis_tready`` is low until the clear has ended, 129 cycles after the
internal reset and at most 148 cycles after ``rst_n`` is released. A beat
offered in the first cycle in which ``s_axis_tready`` is high is accepted
and matched normally.
