=============================
Specification: saddleback-bac
=============================

saddleback-bac decides for every packet of one traffic-manager partition whether the shared packet buffer takes it, and it keeps the occupancy counts on which that decision rests. The ingress pipeline sends one request per packet on the west edge and receives an admit or drop decision, with the accounts that were charged, exactly five cycles later. The queue manager returns the cells of every departed packet as a release on the east edge, and the block credits them to the accounts that the admission charged. Priority flow control (PFC) levels for the 512 ingress priority groups leave on the north edge to the port MACs. An AHB-Lite slave on the south edge gives software the profiles, limits and pool sizes, and every count. The switch carries four of these blocks, one for each partition of 64 10G ports.

Every count is in buffer cells. The block runs on the core clock ``clk`` at 850 MHz, apart from the AHB-Lite slave and its half of the register bridge, which run on the fabric clock ``hclk`` at 400 MHz, asynchronous to ``clk``. It is implemented flat on ASAP7 as the module ``bac``, with 18 SRAM macros, and is timed at the SS corner (0.63 V, 100 C) and the FF corner. The requirements stand in the document "Requirements: saddleback-bac", and the ports and registers, with the outcome of every collision, are given in the document "Interface: saddleback-bac".

Design
======

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Instance
     - Function
   * - Admission unit
     -
     - Chooses the slot of each cycle, applies the limit checks of all five levels and returns the decision.
   * - Queue engine
     - ``u_queue``
     - Egress queue counters (512), four banks.
   * - PG engine
     - ``u_pg``
     - Ingress priority group counters (512), four banks.
   * - Headroom engine
     - ``u_headroom``
     - Headroom counters of the 512 priority groups, two groups to a word, four banks.
   * - Port engines
     - ``u_iport``, ``u_eport``
     - Ingress and egress port counters (64 each).
   * - Profiles
     - ``u_profiles``
     - Queue and PG profile words in four single-port macros.
   * - Pool unit
     -
     - Sizes and uses of the service pools and the headroom pool, free space and dynamic thresholds.
   * - PFC unit
     -
     - One XOFF flop for each priority group, driving ``pfc_xoff``.
   * - Release FIFO
     -
     - Sixteen entries of releases from the queue manager, and the credit return.
   * - Register bridge
     -
     - AHB-Lite slave on ``hclk`` and the handshake that carries each transfer into one core slot.
   * - Initialiser
     -
     - Writes zero to every counter and profile word for 256 cycles after ``rst_n``. Each memory engine takes the end of initialisation from a copy of the ready flop of its own.

Slots and pipeline
------------------

Every ``clk`` cycle one slot enters the pipeline. A slot is an admission, a release, a register access or an idle slot. An admission or release slot reads and rewrites one entry at each of the five counter levels, a register access reads or writes one register or entry, and an idle slot changes nothing. Stage A chooses the slot in this order:

#. An admission request sampled at the edge that starts stage A. It always takes the slot and is never stalled.
#. A register access waiting in the bridge.
#. The oldest release in the FIFO, including one that was written at the edge that starts stage A.
#. Otherwise an idle slot.

The initialiser owns every slot for 256 cycles after ``rst_n`` (see `Initialisation`_), and one slot is made idle after a profile write (see `Profile writes`_).

The edges of one slot are numbered from the edge at which its stage A begins. For an admission this is the edge at which ``adm_req_valid`` and ``adm_req_data`` are sampled into the request register.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Edges
     - Work
   * - A
     - 0 to 1
     - Slot choice. Read addresses of all 18 macros, which sample them at edge 1. The port limits and the XOFF flop of the slot's priority group are read.
   * - R
     - 1 to 2
     - Macro read data and bank multiplexers. The writes of slots n-2 and n-3 are merged with the read data. Profile fields select the pool thresholds. Every limit check is evaluated here twice over: against the merged entry, and against each new value that slot n-1, then in stage X, can write to the same entry.
   * - X
     - 2 to 3
     - Forwarding of slot n-1. Its registered charge selects the results of the limit checks, which give the decision, the new counter values and the next XOFF of the slot's priority group. Write-back and decision registers load at edge 3.
   * - W
     - 3 to 4
     - Counter macros are written at edge 4 (with mask at the headroom level). Watermarks, pool uses and PFC flops load at edge 4, and so does the decision output register at the west edge.

The ingress pipeline samples the decision at edge 5. The decision latency is therefore exactly 5 cycles for every request, admitted, dropped or not ready, against the limit of 6 cycles in the requirements.

The hard loop of the block is in stage X. The counter value that slot n writes is the input of slot n+1 one cycle later, and the admit bit of slot n selects that value. The loop runs from the write-back register through the forwarding multiplexer, the limit comparators, the AND of the five levels and the new-value multiplexer back to the write-back register, and it must close in 1,141 ps (1,176 ps less 35 ps of setup uncertainty). Every comparison is made in stage R, against each value that slot n-1 can leave, so that stage X only selects. The six-cycle bound leaves no room to pipeline this loop further.

Throughput is one counter update per cycle, sustained. The ingress pipeline issues at most one request every other cycle, and releases take the slots that admissions leave. The testbench's ``workload`` run holds the ingress at that rate and keeps the release FIFO non-empty for at least 4,000 cycles without register traffic, and it reports the update rate (counter updates per cycle, in percent) and the longest decision latency.

Formats
=======

The priority group index is {source port, priority group}, 9 bits. The egress port of a queue is ``queue[8:3]``. A field that is 0 when the packet is not admitted is noted as such.

Admission request
-----------------

``adm_req_data[39:0]`` is valid in a cycle in which ``adm_req_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - Returned unchanged in the decision.
   * - 13:8
     - source port
     - Ingress port, 0 to 63.
   * - 16:14
     - priority group
     - Priority group within the source port.
   * - 25:17
     - queue
     - Destination queue, 0 to 511. Bits 8:3 of the queue are the egress port.
   * - 32:26
     - cells
     - Cell count, 1 to 127.
   * - 34:33
     - color
     - 0 green, 1 yellow, 2 red. The value 3 is treated as red.
   * - 39:35
     - reserved
     - Ignored.

A cell count of 0 is outside the protocol. The block applies the same rules to it, so it is admitted wherever every use is within its limit and changes no count.

Decision
--------

``adm_dec_data[15:0]`` is zero in every cycle in which ``adm_dec_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - The request's tag.
   * - 8
     - admit
     - 1 when the packet is admitted.
   * - 10:9
     - ingress charge
     - 0 PG minimum, 1 PG shared, 2 headroom minimum, 3 headroom shared. 0 when not admitted.
   * - 11
     - egress charge
     - 0 queue minimum, 1 queue shared. 0 when not admitted.
   * - 14:12
     - drop reason
     - See the table below.
   * - 15
     - XOFF
     - XOFF of the request's priority group after this slot. 0 for a not-ready decision.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Reason
     - Meaning
   * - 0
     - Admitted.
   * - 1
     - Not ready, because the block is initialising.
   * - 2
     - Ingress. Headroom was needed, and neither the headroom guarantee nor the headroom pool could take the packet.
   * - 3
     - Egress queue threshold.
   * - 4
     - Egress port limit.
   * - 5
     - Egress service pool.

When several checks fail, the reason is the first that applies in the order 1, 2, 3, 4, 5. Codes 6 and 7 are never returned.

Release
-------

``rel_data[29:0]`` is valid in a cycle in which ``rel_valid`` is high. The charges are those that the packet's decision returned.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - source port
     - As in the request.
   * - 8:6
     - priority group
     - As in the request.
   * - 17:9
     - queue
     - As in the request.
   * - 24:18
     - cells
     - Cells released.
   * - 26:25
     - ingress charge
     - Coded as in the decision.
   * - 27
     - egress charge
     - Coded as in the decision.
   * - 29:28
     - reserved
     - Ignored.

Counter word
------------

The queue, PG and port levels keep one 64-bit word per entry.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - shared use
     - Cells charged to the shared account.
   * - 39:20
     - minimum use
     - Cells charged to the minimum account.
   * - 59:40
     - watermark
     - Highest shared plus minimum use since the last watermark read. Saturates at 2^20 - 1.
   * - 63:60
     - reserved
     - Written 0.

Headroom half word
------------------

Each 64-bit headroom word holds two priority groups. PG bit 0 selects the half, 0 for bits 31:0 and 1 for bits 63:32, and each half is written by mask alone.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - minimum use
     - Cells charged to the headroom guarantee.
   * - 19:10
     - shared use
     - Cells charged to the headroom pool. At most 1,023.
   * - 30:20
     - watermark
     - Highest minimum plus shared use since the last watermark read.
   * - 31
     - reserved
     - Written 0.

Queue profile word
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - minimum guarantee
     - Cells of the queue's minimum account.
   * - 18:16
     - alpha green
     - Alpha code for green packets.
   * - 21:19
     - alpha yellow
     - Alpha code for yellow packets.
   * - 24:22
     - alpha red
     - Alpha code for red packets (color 2 or 3).
   * - 27:25
     - service pool
     - Pool of the queue's shared account, below ``SERVICE_POOLS``.
   * - 31:28
     - reserved
     - Stored and read back as written.

PG profile word
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - minimum guarantee
     - Cells of the PG's minimum account.
   * - 20:11
     - headroom guarantee
     - Cells of the PG's headroom minimum account.
   * - 25:21
     - XON offset
     - Cells below the threshold at which XOFF may clear.
   * - 28:26
     - alpha
     - Alpha code of the PG's shared account.
   * - 31:29
     - service pool
     - Pool of the PG's shared account, below ``SERVICE_POOLS``.

Alpha codes
-----------

The dynamic threshold is the pool's free space shifted by the alpha code. Right shifts drop the low bits, and left shifts saturate at 2^20 - 1.

.. list-table::
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Alpha
     - 1/16
     - 1/8
     - 1/4
     - 1/2
     - 1
     - 2
     - 4
     - 8

Admission
=========

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 9 17 29 29

   * - Level
     - Entries
     - Index
     - Minimum account
     - Shared account
   * - Egress queue
     - 512
     - queue
     - Queue profile's minimum guarantee
     - Queue alpha of the packet's color times the egress free space of the queue's pool
   * - Ingress PG
     - 512
     - PG
     - PG profile's minimum guarantee
     - PG alpha times the ingress free space of the PG's pool
   * - Headroom
     - 512
     - PG
     - PG profile's headroom guarantee
     - Headroom pool, and 1,023 cells for the PG
   * - Ingress port
     - 64
     - source port
     - Counts PG minimum cells, no limit
     - Ingress port limit
   * - Egress port
     - 64
     - queue[8:3]
     - Counts queue minimum cells, no limit
     - Egress port limit

Limit checks
------------

Every limit check compares ``use + cells <= limit`` exactly, with unbounded arithmetic. In hardware, stage R forms ``limit - cells`` and keeps its borrow, and a borrow means that the packet does not fit whatever the use. Stage X then compares the forwarded use with the difference. This holds for the minimum, shared, headroom, port and pool checks. A difference that saturated at zero would admit a packet larger than the limit into an empty account, so it is not used. Because the cell count is at least 1, a minimum guarantee of 0 admits nothing to the minimum account.

Ingress
-------

The ingress side uses the XOFF of the packet's priority group as left by the previous slot. While XOFF is clear, the first of these steps that succeeds charges the packet:

#. PG minimum (charge 0), when ``pg_min + cells <= minimum guarantee``.
#. PG shared (charge 1), when ``pg_shared + cells <= threshold`` and ``iport_shared + cells <= ingress port limit`` and the ingress pool fits.
#. Headroom, which sets the PG's XOFF in this slot whether or not the packet is admitted (subject to the first rule of `Priority flow control`_). It is charged to headroom minimum (charge 2) when ``hdrm_min + cells <= headroom guarantee``, and otherwise to headroom shared (charge 3) when the headroom pool fits and ``hdrm_shared + cells <= 1023``.

While XOFF is set, only step 3 is tried. When step 3 finds no room, the ingress side fails with reason 2. Here ``threshold`` is the PG's dynamic threshold, its alpha times the ingress free space of its pool.

Egress
------

The egress side charges the queue minimum (charge 0) when ``queue_min + cells <= minimum guarantee``. Otherwise it charges the queue shared account (charge 1) when all of these hold, and each gives its own drop reason when it fails:

#. ``queue_shared + cells <= threshold``, with the queue's alpha for the packet's color (reason 3).
#. ``eport_shared + cells <= egress port limit`` (reason 4).
#. The egress pool fits (reason 5).

Decision and charges
--------------------

A packet is admitted when the block is ready and both sides succeed. It is never split between accounts. Only an admitted packet changes counts and pool uses, and it adds its cells to these accounts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Charge
     - Accounts increased by the cell count
   * - Ingress 0, PG minimum
     - PG minimum use, ingress port minimum use.
   * - Ingress 1, PG shared
     - PG shared use, ingress port shared use, ingress use of the PG's pool.
   * - Ingress 2, headroom minimum
     - Headroom minimum use.
   * - Ingress 3, headroom shared
     - Headroom shared use, headroom pool use.
   * - Egress 0, queue minimum
     - Queue minimum use, egress port minimum use.
   * - Egress 1, queue shared
     - Queue shared use, egress port shared use, egress use of the queue's pool.

Headroom cells are not counted at the ingress port. Every changed entry raises its watermark to its new shared plus minimum use when that is higher.

Pools and dynamic thresholds
============================

The pool unit holds, for each of the ``SERVICE_POOLS`` service pools, a 20-bit size register and two 20-bit use counts. The ingress use holds the PG shared charges of PGs whose profile names the pool, and the egress use holds the queue shared charges of queues whose profile names it. The headroom pool has a size register and one use count, which holds the headroom shared charges. Sizes are written by software, and uses are changed by admissions and releases only. The free space of a use count is the size less the use, and it is 0 when the use exceeds the size (which also sets the status bit "pool size below use").

Free space is at most two cycles old. The use counts load at edge 4 of each slot with the charges and credits of that slot. Stage R of slot m, between its edges 1 and 2, sees the use after slot m-3, and the free space and thresholds of slot m are formed from that use. A pool fits slot m when the following holds.

::

   use after slot m-3
     + the admitted shared charges of slots m-1 and m-2 to the same pool
     + cells  <=  size

The charges counted are PG shared charges for an ingress use, queue shared charges for an egress use and headroom shared charges for the headroom pool. Stage R forms ``size - use - cells`` with its borrow, and stage X compares the charges of slots m-1 and m-2, which it holds in registers, with the difference. Credits of slots m-1 and m-2 are not counted, so the check can refuse a packet that would have fitted by those credits, but never the other way. A pool's use therefore never exceeds its size, except after a size write below the use (see `Register writes against traffic`_), and then no shared charge to that pool is admitted until releases bring the use below the size.

Priority flow control
=====================

The PFC unit holds one XOFF flop for each priority group, and ``pfc_xoff[g]`` is the flop of PG g. The flop is re-evaluated in every admission and release slot of its PG, and in no other slot. The next XOFF is computed in stage X beside the new counts and loads at edge 4, so that ``pfc_xoff`` changes in the same cycle as the decision of the slot appears. With the PG's uses after the slot, the rules apply in this order:

#. XOFF is cleared when PG minimum, PG shared, headroom minimum and headroom shared use are all zero. This overrides a set, so a dropped first packet of an empty PG leaves XOFF clear.
#. XOFF is set when the slot is an admission of the PG that went to the headroom step, admitted or not.
#. XOFF is cleared when headroom minimum and headroom shared use are zero and ``pg_shared <= max(threshold - XON offset, 0)``, with the PG's dynamic threshold of this slot.
#. Otherwise XOFF keeps its value.

The last release of a PG therefore always clears its XOFF, even while its pool is full, and an empty PG is never left paused.

Forwarding and order
====================

The outcome of every slot is that of slots processed one at a time in slot order. A slot sees the effect of every earlier slot on every field of every entry, and on XOFF. There are only these exceptions:

#. Free space and the pool check see pool uses as described in `Pools and dynamic thresholds`_.
#. The three slots after a profile write use the old profile (see `Profile writes`_).
#. The two slots after a pool size or port limit write use the old value (see `Register writes against traffic`_).

Slot n reads the counter macros at its edge 1 and writes them at its edge 4, so the writes of slots n-1, n-2 and n-3 land at edges 3, 2 and 1 of slot n. A read and a write of one address at the same edge return the old data, so none of the three is seen by the read, and each is forwarded. Forwarding compares the entry index of each level, and at the headroom level the half as well, so the two PGs of one word never disturb each other. The youngest matching slot wins. Every field is forwarded, the watermark included, although it is computed in stage W outside the decision loop. A watermark read counts as a write of the watermark. The next XOFF of a slot is forwarded in the same way, so the next slot of the same PG sees it.

Releases and credits
====================

A release credits exactly the accounts that its charges name, with its cell count. The pool credited is the pool that the PG or queue profile names when the release is processed, and the headroom pool is credited for ingress charge 3. Because a pool field may change only while the entry's shared use is zero, this is the pool that the admission charged. A release changes no watermark, but it re-evaluates the PG's XOFF.

The release FIFO holds 16 entries. An entry sampled at an edge can take the slot whose stage A begins at that edge, and it leaves the FIFO at edge 1 of its slot. A release that arrives at an edge at which the FIFO holds 16 entries is discarded and sets the status bit "release FIFO overflow". Releases are taken into the FIFO only while ``rst_n`` is high.

The queue manager sends a release only while it holds a credit. The block keeps a count of credits still to be returned. The count is 16 when initialisation ends, and it grows by one at each edge at which an entry leaves the FIFO. In every cycle that begins with a nonzero count, ``rel_credit`` is high, and the count falls by one at the end of that cycle. A release that finds the FIFO empty and leaves it at edge 1 of its slot thus returns its credit in the cycle that begins at that edge. Sixteen entries cover a credit loop of up to 8 cycles at one release per cycle, with a factor of two in hand.

Saturation and status
=====================

Every count saturates at zero instead of wrapping. A release larger than the use that it credits leaves that use at zero and sets the status bit "count saturated". A pool use that would fall below zero stays at zero and sets "pool use saturated". A free space that is clamped because a use exceeds its size sets "pool size below use". These bits and "release FIFO overflow" are sticky until software writes 1 to them. The edges at which they are set, cleared and read are given in the document "Interface: saddleback-bac", section "Registers".

Counts cannot overflow at the top. Shared uses are bounded by their pool sizes and port limits, minimum uses by their guarantees, and the headroom shared use by the limit of 1,023 cells in the headroom step. Watermarks of counter words saturate at 2^20 - 1, and a headroom watermark is at most 2,046.

Initialisation
==============

Let edge t0 be the first edge at which ``rst_n`` is sampled high after a reset. The initialiser owns the 256 slots that begin at edges t0 to t0+255 and writes zero to every counter word and every profile word. A request sampled at any of these edges gets its decision five cycles later with admit 0, reason 1 and every other field but the tag 0, and changes nothing. The request sampled at edge t0+256 is the first that is decided normally. The count of credits to return becomes 16 at edge t0+256, so ``rel_credit`` is high in the 16 cycles that begin at edges t0+256 to t0+271, and no credit is returned before. The status bit "ready" reads 1 from edge t0+256.

Pool sizes, port limits, XOFF flops and status bits are registers. They are set to 0 by ``rst_n`` (pool sizes and port limits one edge later, see `Resets`_) and are not touched by the initialiser. After initialisation every profile is zero, so every packet is dropped until software writes profiles, limits and sizes.

Registers
=========

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses on the AHB-Lite port. Bit fields and the exact response of each access are given in the document "Interface: saddleback-bac", section "Registers".

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Byte address
     - Register
     - Access
   * - 0x0000 + 4q
     - Queue profile q (0 to 511)
     - read, write
   * - 0x0800 + 4g
     - PG profile g (0 to 511)
     - read, write
   * - 0x1000 + 4p
     - Ingress port limit p, bits 19:0
     - read, write
   * - 0x1100 + 4p
     - Egress port limit p, bits 19:0
     - read, write
   * - 0x1200 + 4p
     - Service pool size p, bits 19:0, p below ``SERVICE_POOLS``
     - read, write
   * - 0x1220
     - Headroom pool size, bits 19:0
     - read, write
   * - 0x1240 + 4p
     - Ingress use of service pool p
     - read
   * - 0x1260 + 4p
     - Egress use of service pool p
     - read
   * - 0x1280
     - Headroom pool use
     - read
   * - 0x1300 + 4k
     - PFC state, bit b of word k (0 to 15) is the XOFF of PG 32k+b
     - read
   * - 0x1400
     - Status
     - read, write 1 to clear
   * - 0x2000 + 16q + 4f
     - Queue counter q, field f
     - read
   * - 0x4000 + 16g + 4f
     - PG counter g, field f
     - read
   * - 0x6000 + 16g + 4f
     - Headroom counter g, field f
     - read
   * - 0x8000 + 16p + 4f
     - Ingress port counter p, field f
     - read
   * - 0x8400 + 16p + 4f
     - Egress port counter p, field f
     - read

Counter field f is 0 for shared use, 1 for minimum use and 2 for the watermark. A watermark read returns the watermark and sets it to the entry's present shared plus minimum use in the same slot. Every other address, field 3 and every pool index at or above ``SERVICE_POOLS`` are unmapped. The status word holds ready (bit 0, read only), release FIFO overflow (bit 1), count saturated (bit 2), pool use saturated (bit 3) and pool size below use (bit 4).

Access rules
------------

Every register access that the bridge carries to the core takes one slot, chosen after admissions and before releases. A read in slot r returns the state after slot r-1, forwarded like any other slot. A write to a pool size or port limit loads at edge 4 of its slot, so slots r+1 and r+2 still use the old value and slot r+3 is the first to use the new one. A status write clears its bits at edge 4 of its slot. The bridge carries one transfer at a time, so two register slots are never in the pipeline together.

The slave answers a transfer of the wrong size, burst or alignment, to an unmapped address or to a read-only register, a transfer while the core is in reset or initialising, and a refused profile write with the two-cycle ERROR response, and the transfer changes nothing. The exact conditions and response cycles are given in the document "Interface: saddleback-bac", section "AHB-Lite".

Profile writes
--------------

Software must stop the traffic of a PG or queue and let it drain before it changes the entry's pool field, so that no shared charge moves between pools. The block refuses the write while the entry's shared use is nonzero. When the write moves the entry to another pool, admissions in the slots between the check and the write still use the old profile, so their shared charges would later be credited to the new pool. Software must therefore keep the entry's traffic stopped until the write has completed.

The profile macros have a single port, and every slot that is not idle reads them at its edge 1. A profile write in slot w is checked in stage X and written at the first edge from edge 4 of slot w on that is the edge 1 of a slot without an admission. That slot is made idle, and a register access or release that would have taken it waits one slot. Because the ingress pipeline never issues requests in consecutive cycles, the write lands at edge 4 (slot w+3 idle) or at edge 5 (slot w+3 an admission, slot w+4 idle). Slots w+1 to w+3 use the old profile in either case, and every slot after the write uses the new one. Profile writes are not forwarded. A refused write makes no slot idle.

Register writes against traffic
-------------------------------

Pool sizes are read in stage R and port limits in stage A. A write in slot w loads at edge 4 of slot w, which slot w+3 reads first. Slots w+1 and w+2 decide with the old size or limit, so after a size write below the use, a pool can hold up to the charges of those two slots more than its new size. A port limit below the port's shared use refuses every later shared charge at that port.

Clock-domain crossing
=====================

The AHB-Lite slave and its half of the bridge run on ``hclk``, and everything else runs on ``clk``. These signals cross between the two:

#. The request toggle from ``hclk`` to ``clk``, and the acknowledge toggle back, each through a two-flop synchroniser.
#. The held address, write flag and write data, which stay stable from the request toggle until the acknowledge returns.
#. The held read data and error flag, which stay stable from the acknowledge until the next request.
#. ``rst_n`` into the ``hclk`` domain, through a three-stage synchroniser of plain flops.
#. The core's ready state into the ``hclk`` domain, through a two-flop synchroniser.

The slave registers the address phase of a transfer, captures the write data in the first data-phase cycle, then toggles the request. The core side sees the toggle after its synchroniser and presents the access to the slot choice (``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``). When the slot completes, the core returns ``reg_done`` with ``reg_rdata`` and ``reg_error`` and toggles the acknowledge, after which the slave ends the data phase. A held bus is sampled only after the matching toggle has passed its synchroniser, which takes at least two periods of the receiving clock. Every path from a held bus must therefore arrive within one period of the receiving clock, and the constraints bound these paths to that. All other paths between ``clk`` and ``hclk`` are asynchronous and are not timed.

The ``rst_n`` synchroniser carries both the assertion and the release of the reset, and its output clears the request toggle and ends a waiting transfer on the ``hclk`` side. No running logic on ``hclk`` uses ``rst_n`` before it has passed the synchroniser. ``hresetn`` does not cross at all. It resets only the slave's protocol state and leaves both toggles and the ``clk`` half of the bridge alone, because resetting one toggle while the other keeps its value would show the core a request that was never made. The held address and data and the held read data are not reset, because their values matter only after a toggle.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low, may be asserted at any time and are released synchronously to their own clock. Each is used directly as a synchronous reset by the flops of its own domain, because ASAP7 scan flops have no asynchronous reset and because a synchroniser's delay would lose a request or transfer in the first cycle after the release. The constraints give both a functional input delay of half a period from the partition's reset distribution, ``rst_n`` 588 ps after ``clk`` and ``hresetn`` 1,250 ps after ``hclk``. That leaves 553 ps for ``rst_n`` and 1,175 ps for ``hresetn`` to reach every flop of its domain after setup uncertainty, so that every flop leaves reset at the same edge.

The configuration registers are the one exception. Pool sizes, the headroom pool size and the 128 port limits take their reset from nine registered copies of ``rst_n`` in the register unit (``u_registers.reset_copy``). Copies 0 to 7 each serve 16 port limits, the ingress limits first, and copy 8 serves the pool sizes and the headroom pool size. These 2,660 flops are therefore reset one edge after the rest of the core domain, and they leave reset one edge after t0, where t0 is the first edge at which ``rst_n`` is sampled high. No port and no slot sees the extra edge:

#. While ``rst_n`` is low no slot runs, and every output of the core is 0.
#. The initialiser owns every slot from t0 to t0+255. The first slot reaches stage A in the cycle after edge t0+256, and a register write reaches stage W no earlier than t0+259.
#. ``rst_n`` is asserted for at least 32 cycles, so the configuration registers have been 0 for at least 30 edges when it is released.

An assertion in the register unit holds this in simulation. While any copy is low, and until 256 edges after the copies rise, no register write may be in stage W and no admission or release slot in stage R or X. ``tests/reset_window.sh`` runs the block from two releases of ``rst_n`` with requests held valid, so that the first slot after initialisation meets that edge, and it fails when the assertion fires (with the initialisation window one cycle shorter, ``tests/cases/reset_window_init.patch``). Every other flop of the core keeps ``rst_n`` directly, among them the request register and decision pipeline, the slot choice, the release FIFO and credit count, the XOFF flops behind ``pfc_xoff``, the status bits, the initialiser and the bridge, because their state reaches a port or a slot within one cycle of the reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Alone, it resets
     - Minimum length
     - First cycle after it ends
   * - ``rst_n``
     - The whole core domain, which in the partition includes the ingress pipeline and the queue manager. Decisions in flight are lost, the release FIFO is emptied, every output of the core is 0, pool sizes, port limits, XOFF and status are 0, and the initialiser follows. Through its synchroniser it resets the ``hclk`` half of the bridge, and a transfer waiting then ends with ERROR. The AHB protocol state is untouched.
     - 32 ``clk`` cycles (37.6 ns). This is at least 14 ``hclk`` cycles after synchronisation, more than the three synchroniser stages, the two toggle stages and the two-cycle ERROR response need.
     - A request sampled at edge t0 is accepted and gets a reason 1 decision at edge t0+5. A release in that cycle is taken into the FIFO. An AHB transfer gets ERROR while the core initialises.
   * - ``hresetn``
     - The AHB slave's protocol state. A transfer is dropped before it takes a slot when ``hresetn`` is low at the edge that ends its first data-phase cycle. A transfer issued before that completes in the core, and its response is discarded. Admissions, releases, counts, pools, XOFF and registers are untouched.
     - 16 ``hclk`` cycles (40 ns). The bridge itself needs no minimum, because ``hresetn`` clears no crossing state. The figure gives an issued access time to complete in the core (at most 14 ``hclk`` cycles) before the fabric starts again.
     - A transfer whose address phase is sampled at the first ``hclk`` edge with ``hresetn`` high is accepted and completes normally.

Until the first ``rst_n`` the state and outputs of the block are undefined. While ``rst_n`` is low, requests get no decision, releases are ignored and ``adm_dec_valid``, ``adm_dec_data``, ``rel_credit`` and ``pfc_xoff`` are 0. While ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` and ``ahb_hrdata`` are 0, and no transfer is accepted. Both resets may overlap in any way, and each then does what it does alone.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Use
     - Macro
     - Count
     - Organisation and instances
   * - Egress queue counters
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - Bank ``queue[8:7]``, address ``queue[6:0]``. ``u_queue/u_bank0`` to ``u_bank3``.
   * - Ingress PG counters
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - Bank ``PG[8:7]``, address ``PG[6:0]``. ``u_pg/u_bank0`` to ``u_bank3``.
   * - Headroom counters
     - ``fakeregfile_64x64`` (1R1W)
     - 4
     - Bank ``PG[8:7]``, word ``PG[6:1]``, half ``PG[0]`` written by mask. ``u_headroom/u_bank0`` to ``u_bank3``.
   * - Port counters
     - ``fakeregfile_64x64`` (1R1W)
     - 2
     - Address is the port. ``u_iport/u_bank0`` and ``u_eport/u_bank0``.
   * - Queue profiles
     - ``fakeram7_256x32`` (single port)
     - 2
     - Queues 0 to 255 and 256 to 511. ``u_profiles/u_queue_profile0`` and ``u_queue_profile1``.
   * - PG profiles
     - ``fakeram7_256x32`` (single port)
     - 2
     - PGs 0 to 255 and 256 to 511. ``u_profiles/u_pg_profile0`` and ``u_pg_profile1``.

Every macro sits in a wrapper (``bac_regfile_128x64``, ``bac_regfile_64x64``, ``bac_ram_256x32``) as the instance ``u_macro``, and no macro is instantiated in a generate loop. Both clocks of each 1R1W macro are ``clk``. The 1R1W macros register their read data at the read clock edge and return the old word when the same address is written at that edge. The single-port macros either write or read at an edge, never both.

The kit ships Liberty views of these macros that are typical-only, with fixed delays (clock-to-output 218 ps, setup 50 ps and hold 50 ps), and no usable simulation models for the register files. The project writes its own behavioural models with the LEF pin names, and every timing figure on an SRAM path carries a 10% derate and is an estimate. The macros cover 5,056.1 um2 (8 x 280.896 + 6 x 234.08 + 4 x 351.12).

Each of the queue, PG and headroom levels has four banks that must return data to one forwarding adder input register in a cycle. A read launched at edge 1 arrives after 240 ps (218 ps and the 10% derate), which leaves about 900 ps for the bank multiplexer and the wire to the register, less its setup. The read address must arrive 55 ps before edge 1, which leaves stage A about 1,085 ps for the slot choice and the address wires.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with the west edge on a long side, at 52% starting utilisation. Standard cells are estimated at 5,500 to 6,500 um2 for the design with ``SERVICE_POOLS`` at 4, and about 6,000 of them are flops. These are counted as scan flops (``SDFHx1``, 0.3645 um2) from the start, because the scan swap follows the floorplan. Counting them as plain flops (``DFFHQNx1``, 0.2916 um2) would understate the area by 437 um2 and shorten the core by about 3.6 um. With the macros, the core area, width and height are:

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Core area, (cells + 5,056) / 0.52
     - Width, (area / 1.5)^(1/2)
     - Height, 1.5 x width
   * - 5,500 um2
     - 20,300 um2
     - 116.3 um
     - 174.5 um
   * - 6,500 um2
     - 22,223 um2
     - 121.7 um
     - 182.6 um

The outline is fixed from the first synthesis by the same arithmetic. Hold buffers at the SRAM inputs add about 800 um2 after the clock tree (20 to 40 ps on each input at FF, where a flop's clock-to-output of about 44 ps is below the macro's 50 ps hold), which brings the smaller outline to about 56% without moving anything.

Columns
-------

The 18 macros stand in four columns east of the west band, stacked north to south with 0.48 um between macros, with their pins (all on M4 at the macro's west side) facing the engine that uses them. Each macro has a halo of 2.16 um at its sides and 1.08 um at its north and south ends, which the rows and taps keep clear, and each column starts 1.08 um below the north strip (``blocks/bac/block.tcl``). The heights below are the macros' alone.

.. list-table::
   :header-rows: 1
   :widths: 14 18 46 22

   * - Column (west to east)
     - Orientation
     - Macros
     - Height
   * - I1
     - MY, pins east
     - ``u_iport``, ``u_pg`` banks 0 to 3
     - 28.0 + 4 x 33.6 = 162.4 um
   * - I2
     - R0, pins west
     - ``u_headroom`` banks 0 to 3, ``u_pg_profile1``
     - 4 x 28.0 + 42.0 = 154.0 um
   * - E1
     - MY, pins east
     - ``u_eport``, ``u_queue`` banks 0 to 3
     - 28.0 + 4 x 33.6 = 162.4 um
   * - E2
     - R0, pins west
     - ``u_queue_profile0``, ``u_queue_profile1``, ``u_pg_profile0``
     - 3 x 42.0 = 126.0 um

I1 and I2 face each other across a logic channel of 25 um that holds the ingress engine and the pool unit, and E1 and E2 face each other across a channel of 25 um that holds the egress engine. The backs of I2 and E1 stand 0.54 um apart, inside each other's halos. The stage X decision logic sits at the centre of the two channels, and the decision loop crosses the backs of I2 and E1 on M6, the only horizontal signal layer above the macros' M4 blockage. Across the width, the west band (17.17 um: the 15 um keep-out and a side halo), the four columns (8.36 um each), the two channels and the 0.54 um between I2 and E1, each column's west edge on the site grid, take 101.19 um of the 117.07 um core, which leaves 15.89 um at the east edge for the release FIFO (floorplan of run release-6). A wider core is split between the west and east bands.

West band and edges
-------------------

The west edge carries only the admission ports. No macro is placed within 15 um of it, and the request and decision registers are placed within about 10 um of their pins to hold the 376 ps budget of `Port budgets`_. The east edge carries the release ports beside the release FIFO. The AHB slave and its synchronisers are in the south-west corner, with the AHB pins on the south edge near them. The clock pins are at the middle of the south edge, and the reset and scan pins beside them.

North PFC strip
---------------

The columns stop short of the north edge, so that a strip of 8 um across the whole width holds the 512 XOFF flops under their ``pfc_xoff`` pins. The tallest column (164.35 um with the gaps between its macros), its halos of 1.08 um at both ends and the strip take 174.51 um of the 176.58 um core, a margin of 2.07 um (floorplan of run release-6). At the smaller outline of the table above (174.5 um) they would not fit by 0.01 um, and at the larger (182.6 um) they leave 8.1 um. The floorplan check in CI (``tests/check_floorplan.tcl``) fails when the tallest column, its halo and the strip do not fit the core height, and it also holds the placed design to the utilisation, keep-outs, pin sides, macro orientations, scan chains and routing layers given here.

Layers and power
----------------

Signals route on M2 to M7. M1 and M2 carry the rails, M5 and M6 the straps that reach the macros' M4 supply pins, and M7 only short straps where vias climb. M8 and M9 carry power only, and the block's supply pins are its M9 straps. Static IR drop is at most 2.5% on each rail, with 3 mW for each 1R1W macro and 2 mW for each single-port macro at full load (50 mW for the 18 macros).

Clocking
========

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``func``
     - 1.176 ns (850 MHz)
     - 35 ps
     - 8 ps
   * - ``hclk``
     - ``func``
     - 2.5 ns (400 MHz)
     - 75 ps
     - 8 ps
   * - ``clk``, ``hclk``
     - ``shift``
     - 10 ns (100 MHz)
     - 35 ps, 75 ps
     - 8 ps

``clk`` and ``hclk`` are asynchronous. The core domain does not need ``hclk``. ``clk`` enters at the middle of the south edge and reaches the channels, the west band, the PFC strip, the FIFO and every macro. ``hclk`` reaches only the south-west corner. Clock gates are ``ICG`` cells inserted by synthesis, with their test enable driven by ``scan_en`` or ``test_mode``. Hold is met at FF as well as at SS.

In ``func`` the constraints hold ``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1. Eight scan chains run on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``hclk`` (``scan_in[8]`` to ``scan_out[8]``), stitched by location. In ``shift`` every port has 4.0 ns of input and output delay.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. The internal budget of a port path is the period less the external delay and the setup uncertainty, and it includes the difference between its register's clock arrival and the mean. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF, which stands for the neighbouring partition's first repeater and its stub.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - External delay
     - Internal budget
   * - West
     - ``adm_*``, in and out
     - ``clk``
     - 765 ps
     - 376 ps
   * - East
     - ``rel_*``, in and out
     - ``clk``
     - 588 ps
     - 553 ps
   * - North
     - ``pfc_xoff``, out
     - ``clk``
     - 470 ps
     - 671 ps
   * - South
     - ``ahb_*``, in and out
     - ``hclk``
     - 1,125 ps
     - 1,300 ps
   * - South
     - ``rst_n``, in
     - ``clk``
     - 588 ps
     - 553 ps
   * - South
     - ``hresetn``, in
     - ``hclk``
     - 1,250 ps
     - 1,175 ps

The west ports are the tight ones. The ingress lookup uses 65% of its cycle across the partition, which leaves 411 ps of the 1,176 ps period, and 376 ps after uncertainty, for each register-to-port path with its clock arrival. This is why every west port has its own register beside the pin and why no macro stands in the west band. Every output comes straight from a flop.

Sizing parameter
================

``SERVICE_POOLS`` sets the number of service pools. It is planned at 4 and legal from 2 to 8. Each pool adds a size register and two use counts (60 flops), the free space and eight alpha shifts for each use, the threshold selection inputs and the pool check's adders, and its registers in the map. This is the logic that grows with the parameter.

The requirements estimate about 46,000 cells with ``SERVICE_POOLS`` at 4. The first synthesis of the whole RTL (commit feb49d4, ``make synth SERVICE_POOLS=N``, ORFS synthesis at the WC corner in LVT) gave the counts below. Cells exclude the 18 macros, and logic cells exclude buffers and ties as well. The value 4 comes nearest the estimate, 6% below it, so ``SERVICE_POOLS`` stays at 4 and the planned size is corrected to 43,000 cells. Values 3, 5, 6 and 7 were not synthesized, since the count grows steadily with the parameter.

.. list-table:: Cells at first synthesis per value
   :header-rows: 1

   * - ``SERVICE_POOLS``
     - Cells
     - Logic cells
     - Flops
     - Standard cell area
   * - 2
     - 39,432
     - 36,196
     - 5,607
     - 4,830 um2
   * - 4
     - 43,086
     - 39,667
     - 5,727
     - 5,236 um2
   * - 8
     - 50,760
     - 46,854
     - 5,967
     - 6,024 um2

RTL freeze
==========

The RTL is frozen at commit feb49d4. At 52% starting utilisation with the flops counted as scan flops, its netlist gives a core of 116.856 x 176.310 um and a die of 119.016 x 178.524 um (21,247 um2), a 3:2 rectangle with the west edge long. A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded with it.

One change has been made since the freeze, at commit 7dfd1be. The initialiser's ready flop drove the write selects of all 18 macros across the four macro columns, and placement buffered that net as a chain of nine ``BUFx24`` stages with 16 to 34 loads each. The queue bank read address at its end was the worst routed path of run route-2 (-10.8 ps at SS before the ECO). The initialiser now holds six copies of the ready flop, one for each memory engine (queue, PG, headroom, ingress port, egress port and profiles), and each engine's selects come from its own copy. Every copy takes the same value at the same edge as the ready flop, so the function and the reset timing are unchanged. Synthesis keeps the copies apart (``SYNTH_KEEP_REGISTERS``). The netlist has 6 more flops and 65.9 um2 more cell area (5,719.5 um2 counted as scan flops), so the floorplan rule gives a die of 119.340 x 179.010 um (21,363 um2, run route-3) in place of 119.016 x 178.524 um, within the outline goal of the locked limits (21,030 to 21,460 um2).

A second change was made for release 1.1. Release 1.0 (run release-3) passed the sign-off command with +0.86 ps of setup at SS on a path from ``rst_n`` to ``u_registers.eport_limits[21][5]``, and all 19 failing endpoints of run release-4 (-7.06 ps) ran from ``rst_n`` into ``u_registers.iport_limits``. ``rst_n`` arrives 588 ps into the cycle and had to reach, besides the rest of the core, the 2,660 write-data mask gates (one for each flop, from the synchronous reset) and 132 clock-gate enables of the configuration registers. These now take their reset from nine registered copies of ``rst_n`` (section `Resets`_), which leaves ``rst_n`` 11 loads in the netlist and gives the copies a whole cycle to their loads. The ports' behaviour is unchanged. The netlist has 9 more flops and 43,543 cells, against 43,824 from the same kit before the change (run release-4), and the floorplan rule gives a die of 119.232 x 178.848 um (21,324 um2), within the outline goal. A first version shared one write-data mask across all the registers. It removed 2,640 gates and 368 um2 of cell area, and the floorplan rule then gave a die of 117.396 x 176.094 um (20,673 um2), below the outline goal, in which macro column I1 (174.512 um) no longer fit the 173.880 um core. Each copy therefore drives the mask gates of its own registers, as ``rst_n`` did.

Limitations
===========

The SRAM views are typical-only with fixed delays, so every SRAM timing figure is an estimate. Initialisation drops requests for 256 cycles after ``rst_n``, and the ingress pipeline learns readiness from the status word or from the first credit. The XOFF of a PG is re-evaluated only in a slot that carries that PG.
