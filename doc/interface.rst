=========================
Interface: saddleback-bac
=========================

This document gives what is seen at the ports and registers of ``bac``, with the outcome wherever two requests meet on one address or resource. The field layouts of requests, decisions, releases, counter words and profile words, the admission rules and the pipeline edges are those of the document "Specification: saddleback-bac". Edge numbers count ``clk`` edges from the edge at which a slot's stage A begins, which for an admission is the edge at which its request is sampled.

Ports
=====

The budget is the external input or output delay in mode ``func``, counted from the mean clock arrival at the block's registers. In mode ``shift`` every port has 4.0 ns of input and output delay. Every output is driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 8 10 47

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Description
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 1.176 ns.
   * - ``hclk``
     - 1
     - in
     -
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - 588 ps
     - Core reset, active low, synchronous.
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - 1,250 ps
     - Fabric reset, active low, synchronous.
   * - ``scan_en``
     - 1
     - in
     -
     -
     - Scan shift enable. Held at 0 in ``func`` and at 1 in ``shift``.
   * - ``test_mode``
     - 1
     - in
     -
     -
     - Test mode. Held at 0 in ``func`` and at 1 in ``shift``.
   * - ``scan_in``
     - 9
     - in
     -
     -
     - Scan chain inputs. Chains 0 to 7 are on ``clk`` and chain 8 on ``hclk``.
   * - ``scan_out``
     - 9
     - out
     -
     -
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``adm_req_valid``
     - 1
     - in
     - ``clk``
     - 765 ps
     - Admission request valid. There is no ready signal.
   * - ``adm_req_data``
     - 40
     - in
     - ``clk``
     - 765 ps
     - Admission request.
   * - ``adm_dec_valid``
     - 1
     - out
     - ``clk``
     - 765 ps
     - Decision valid, high for one cycle per request.
   * - ``adm_dec_data``
     - 16
     - out
     - ``clk``
     - 765 ps
     - Decision. Zero while ``adm_dec_valid`` is low.
   * - ``rel_valid``
     - 1
     - in
     - ``clk``
     - 588 ps
     - Release valid. Sent only while the queue manager holds a credit.
   * - ``rel_data``
     - 30
     - in
     - ``clk``
     - 588 ps
     - Release.
   * - ``rel_credit``
     - 1
     - out
     - ``clk``
     - 588 ps
     - One credit in each cycle in which it is high.
   * - ``pfc_xoff``
     - 512
     - out
     - ``clk``
     - 470 ps
     - Bit g is the XOFF state of priority group g.
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - 1,125 ps
     - Slave select.
   * - ``ahb_haddr``
     - 16
     - in
     - ``hclk``
     - 1,125 ps
     - Byte address.
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - 1,125 ps
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ).
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - 1,125 ps
     - Write when high.
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - 1,125 ps
     - Transfer size. Only 3'b010 (32 bits) is accepted.
   * - ``ahb_hburst``
     - 3
     - in
     - ``hclk``
     - 1,125 ps
     - Burst type. Only SINGLE (0) is accepted.
   * - ``ahb_hprot``
     - 4
     - in
     - ``hclk``
     - 1,125 ps
     - Not used.
   * - ``ahb_hmastlock``
     - 1
     - in
     - ``hclk``
     - 1,125 ps
     - Not used.
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - 1,125 ps
     - Previous data phase complete.
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - 1,125 ps
     - Write data.
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - 1,125 ps
     - Read data. Zero except in the last cycle of an OKAY read.
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - 1,125 ps
     - Low while the slave holds its data phase.
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - 1,125 ps
     - High in both cycles of an ERROR response.

The block has one parameter, ``SERVICE_POOLS``, which is 4 unless set otherwise and may be 2 to 8.

Admission
=========

A request is sampled at every ``clk`` edge at which ``adm_req_valid`` is high and ``rst_n`` is high. It is never stalled. Its decision is driven after edge 4 and sampled by the ingress pipeline at edge 5, in request order, with ``adm_dec_valid`` high for that one cycle. The latency is exactly 5 cycles for every request, whatever its outcome.

The ingress pipeline issues at most one request every other cycle. Requests in consecutive cycles are still each decided in their own slot with the same latency and outcome rules, but they hold back releases and register accesses and can delay a profile write.

A request sampled at an edge at which ``rst_n`` is low gets no decision. A decision whose output register would load at or after the first edge at which ``rst_n`` is sampled low is lost. A request sampled in the first cycle after ``rst_n`` ends, and in the 255 cycles after it, gets a decision with admit 0, reason 1, the tag, and all other fields 0.

Releases and credits
====================

A release is sampled at every ``clk`` edge at which ``rel_valid`` and ``rst_n`` are high, and enters the 16-entry release FIFO. While ``rst_n`` is low, ``rel_valid`` is ignored. A release that arrives at an edge at which the FIFO holds 16 entries is discarded, even when an entry leaves at that edge, and status bit 1 is set.

The credit protocol is the following.

#. After ``rst_n`` the queue manager holds no credit.
#. The block returns 16 credits at the end of initialisation, one in each of the 16 cycles that begin at edges t0+256 to t0+271, where t0 is the first edge at which ``rst_n`` is sampled high.
#. The queue manager spends one credit for each release that it sends.
#. The block owes one credit for each entry that leaves the FIFO, at edge 1 of the entry's slot. In every cycle that begins with credits owed, ``rel_credit`` is high and one credit is paid. A single owed credit is therefore returned in the cycle that begins at the edge at which its entry leaves.

With this protocol the FIFO never overflows. Releases wait in the FIFO while admissions and register accesses take the slots, and while the initialiser owns them.

PFC
===

``pfc_xoff[g]`` is the XOFF flop of priority group g. It loads at edge 4 of every admission or release slot of PG g, so for an admission it changes in the cycle in which the decision appears, and the decision's bit 15 carries the same value. It is 0 while ``rst_n`` is low and after initialisation.

AHB-Lite
========

The slave takes single 32-bit transfers. An address phase is sampled at an ``hclk`` edge at which ``ahb_hsel`` and ``ahb_hready`` are high. With ``ahb_htrans`` IDLE or BUSY, the following data phase is a zero-wait OKAY (``ahb_hreadyout`` 1, ``ahb_hresp`` 0). With NONSEQ or SEQ, a transfer starts, and SEQ is treated as NONSEQ (``ahb_htrans[0]`` is not used). While the slave has no data phase in progress, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 whatever ``ahb_hsel`` does. During its own wait cycles ``ahb_hreadyout`` stays 0 even if ``ahb_hsel`` falls.

A transfer that passes its checks is carried to the core and performed in one slot. Its data phase has these cycles:

#. Wait cycles with ``ahb_hreadyout`` 0 and ``ahb_hresp`` 0, while the request crosses to ``clk``, waits for a slot, completes and is acknowledged back.
#. For OKAY, one last cycle with ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0, with the read data on ``ahb_hrdata`` for a read.
#. For ERROR, one cycle with ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then one with ``ahb_hreadyout`` 1 and ``ahb_hresp`` 1.

The number of wait cycles depends on the phase of the two clocks and on the slots that admissions take, so the testbench must accept any number. The access takes its slot between 2 and 6 ``clk`` edges after the ``hclk`` edge that ends the first data-phase cycle, counting the edge at which its stage A begins. Within that window the order of the access against admissions and releases is free, and the testbench accepts each order. Every transfer ends within 32 ``hclk`` cycles of its address phase, provided that ``hresetn`` stays high and the ingress pipeline keeps to one request every other cycle. Write data is taken from ``ahb_hwdata`` in the first data-phase cycle. The next address phase is sampled at the end of the last data-phase cycle.

A transfer gets ERROR and changes nothing when any of the following holds. An ERROR may follow wait cycles, as an OKAY does.

#. ``ahb_hsize`` is not 3'b010, ``ahb_hburst`` is not SINGLE or ``ahb_haddr[1:0]`` is not zero. Such a transfer takes no slot.
#. The address is unmapped (see `Registers`_), or a write goes to a read-only register. Such a transfer still takes a slot, which changes nothing.
#. The core is in reset or initialising when the transfer starts, or ``rst_n`` is asserted while it waits. A transfer that starts while the core is in reset or initialising takes no slot. The ready state reaches ``hclk`` through a two-flop synchroniser, so a transfer that starts within 10 ``clk`` cycles after initialisation ends may still get ERROR.
#. A profile write names a pool at or above ``SERVICE_POOLS``, or changes the pool field while the entry's shared use is nonzero.

While ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` and ``ahb_hrdata`` are 0, and no address phase is sampled.

Registers
=========

Every register is 32 bits. Bits not listed read 0 and ignore writes. The value after reset is the one after ``rst_n`` and initialisation. Reads return the state after the slot before the access slot, except the status bits, which are given below their table. Every address that is not listed, counter field 3 and every pool index at or above ``SERVICE_POOLS`` are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 10 34

   * - Address
     - Register
     - Bits
     - Access
     - After reset and notes
   * - 0x0000 + 4q
     - Queue profile q, 0 to 511
     - 31:0
     - RW
     - 0. Queue profile word of the specification. Bits 31:28 are stored and read back.
   * - 0x0800 + 4g
     - PG profile g, 0 to 511
     - 31:0
     - RW
     - 0. PG profile word of the specification.
   * - 0x1000 + 4p
     - Ingress port limit p, 0 to 63
     - 19:0
     - RW
     - 0. Limit of the port's shared use.
   * - 0x1100 + 4p
     - Egress port limit p, 0 to 63
     - 19:0
     - RW
     - 0. Limit of the port's shared use.
   * - 0x1200 + 4p
     - Service pool size p
     - 19:0
     - RW
     - 0. Exists for p below ``SERVICE_POOLS``.
   * - 0x1220
     - Headroom pool size
     - 19:0
     - RW
     - 0.
   * - 0x1240 + 4p
     - Service pool ingress use p
     - 19:0
     - RO
     - 0. Exists for p below ``SERVICE_POOLS``.
   * - 0x1260 + 4p
     - Service pool egress use p
     - 19:0
     - RO
     - 0. Exists for p below ``SERVICE_POOLS``.
   * - 0x1280
     - Headroom pool use
     - 19:0
     - RO
     - 0.
   * - 0x1300 + 4k
     - PFC state word k, 0 to 15
     - 31:0
     - RO
     - 0. Bit b is the XOFF of PG 32k+b.
   * - 0x1400
     - Status
     - 4:0
     - RW1C
     - 0x1 once readable. See the status table.
   * - 0x2000 + 16q + 4f
     - Queue counter q, field f
     - 19:0
     - RO
     - 0.
   * - 0x4000 + 16g + 4f
     - PG counter g, field f
     - 19:0
     - RO
     - 0.
   * - 0x6000 + 16g + 4f
     - Headroom counter g, field f
     - 9:0 (f 0 and 1), 10:0 (f 2)
     - RO
     - 0.
   * - 0x8000 + 16p + 4f
     - Ingress port counter p, field f
     - 19:0
     - RO
     - 0.
   * - 0x8400 + 16p + 4f
     - Egress port counter p, field f
     - 19:0
     - RO
     - 0.

Counter field f selects shared use (0), minimum use (1) or the watermark (2). A watermark read returns the watermark and, in the same slot, sets it to the entry's shared plus minimum use after the previous slot. The watermark address is read-only, so a write to it gets ERROR.

.. list-table:: Status
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Set by
   * - 0
     - ready
     - Initialisation done. Read only. Because accesses during reset and initialisation get ERROR, every successful read returns 1.
   * - 1
     - release FIFO overflow
     - A release discarded with the FIFO full.
   * - 2
     - count saturated
     - A release larger than the counter use that it credits.
   * - 3
     - pool use saturated
     - A release larger than the pool use that it credits.
   * - 4
     - pool size below use
     - A use count above its pool size.

Bits 1 to 4 are sticky. Writing 1 clears a bit at edge 4 of the write's slot, and writing 0 leaves it. An event in the same cycle as the clear sets the bit again. A discarded release sets bit 1 at the next edge, and bit 4 is set at edge 5 of every slot after which a use exceeds its size. A read returns the bits as they stand after edge 3 of its slot.

Requests that meet
==================

Admissions, releases and register accesses meet only in the slot pipeline, and the outcome is that of the slots processed one at a time in slot order, with the exceptions listed in the document "Specification: saddleback-bac", section "Forwarding and order". The table gives the outcome of each case in which requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Admission, register access and release want the same slot.
     - The admission takes it, then the register access, then the oldest release. The others wait for the next slot.
   * - Slots n and n+1 on one counter entry.
     - Slot n+1 sees every field that slot n wrote (shared, minimum, watermark) and the XOFF that slot n left, through forwarding of the youngest write.
   * - Slots n and n+2 on one counter entry.
     - Slot n+2 sees slot n's fields, or slot n+1's where slot n+1 wrote the same entry.
   * - Slots n and n+3 on one counter entry.
     - Slot n+3 sees the youngest of slots n, n+1 and n+2 that wrote the entry. Slot n's write at edge 4 and slot n+3's read at the same edge do not meet in the macro.
   * - Slots n and n+4 or later on one counter entry.
     - The macro returns slot n's write, unless a younger slot wrote the entry.
   * - Two PGs of one headroom word (PG 2i and 2i+1) in any slots.
     - Each PG sees only its own half. A write, release or watermark read of one never changes the other.
   * - Register read of an entry against traffic on it.
     - The read in slot r returns the state after slot r-1. Which admissions and releases precede slot r depends on when the transfer reaches the core, so that order is free, but the value is always one that the entry held between two slots. Each field is a separate transfer, so two fields read one after the other can straddle traffic.
   * - Watermark read in slot r against an update in slot u.
     - For u below r, the read returns a watermark that includes the update. For u above r, at any spacing, the update starts from the value that the read left (shared plus minimum after slot r-1) and raises it only if its new sum is higher.
   * - Release in slot n meets the XON point, admission of the same PG in slot n+1.
     - The release clears XOFF, and the admission sees XOFF clear and tries the PG minimum and shared steps first.
   * - Admission to headroom in slot n, release of the same PG in slot n+1.
     - The admission sets XOFF. The release sees XOFF set and clears it only if all four uses are then zero, or if headroom minimum and shared use are zero and the PG shared use is at most the threshold less the XON offset (at least 0).
   * - Dropped admission of a PG whose four uses are zero.
     - XOFF stays clear even when the admission reached the headroom step, and the decision's bit 15 is 0.
   * - Profile write in slot w, admissions using that profile in slots w+1 to w+3.
     - They use the old profile. The write lands at edge 4 when slot w+3 carries no admission, and that slot is idle. Otherwise it lands at edge 5 and slot w+4 is idle. Every slot after the write uses the new profile.
   * - Profile write that changes a pool field while the entry's shared use (after slot w-1) is nonzero.
     - ERROR, nothing written, no idle slot.
   * - Pool size write in slot w against traffic on that pool.
     - Slots w+1 and w+2 use the old size for the threshold and the pool check, and slot w+3 onward the new one. A size below the use sets status bit 4, makes the free space 0 and refuses shared charges to the pool until the use, the two younger charges and the cells fit again.
   * - Port limit write in slot w against traffic on that port.
     - Slots w+1 and w+2 use the old limit, and slot w+3 onward the new one.
   * - Admissions and releases on one pool in slots m-2 and m-1, admission in slot m.
     - The pool check of slot m adds the admitted shared charges of slots m-1 and m-2 but not their credits. The threshold of slot m uses the free space after slot m-3.
   * - Release with the FIFO at 16 entries at the edge at which an entry leaves.
     - The release is discarded and status bit 1 is set.
   * - Status clear write and a new event in the same cycle.
     - The bit is set after the write.
   * - AHB transfer started while the core is in reset or initialising.
     - ERROR.
   * - ``rst_n`` asserted in any cycle of a waiting transfer.
     - ERROR, unless the core had performed the access and returned its acknowledge before the first ``clk`` edge with ``rst_n`` low. The core returns the acknowledge at edge 5 of the access slot, or at edge 6 when a profile write lands at edge 5. The transfer then ends OKAY with the data of the access. In both cases the reset and initialisation undo the effect of the access, so no effect survives.
   * - AHB transfer in the first ``hclk`` cycle after ``rst_n`` ends.
     - ERROR, because the core initialises for 256 ``clk`` cycles (about 120 ``hclk`` cycles).
   * - ``hresetn`` asserted in any cycle of a waiting transfer.
     - The response is lost. The access is dropped when ``hresetn`` is low at the edge that ends its first data-phase cycle. Otherwise it is performed in full in the core and its response discarded, so a write or watermark read has its whole effect or none. The core is otherwise undisturbed.
   * - AHB transfer in the first ``hclk`` cycle after ``hresetn`` ends.
     - Accepted and performed normally.
   * - ``rst_n`` and ``hresetn`` together, overlapping in any way.
     - Each does what it does alone. No effect of a waiting transfer survives, and the slave answers no transfer until ``hresetn`` ends.
   * - Admission in the first cycle after ``rst_n`` ends.
     - Accepted, with a reason 1 decision 5 cycles later.
