Write engine interface
======================

This note gives what is seen at the ports of ``write_engine``: the signals, the transfers, the register, the
completions, and the outcome wherever two requests meet on one address or resource. Formats of the packets
and the cryptography are in the specification (sections "Packets and opcodes" and "Cryptography"). Every
signal but ``clk_pt``, ``rst_pt_n`` and the ``pt_`` ports is on ``clk_core``. Every transfer is a valid and
ready handshake that completes at a rising edge with both high. A valid, once raised, stays high with its
payload unchanged until the transfer completes or a core reset takes hold (after r3, see Resets).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``clk_pt``
     - in
     - 1
     - transmit clock, 1.2 GHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, sampled on ``clk_core``
   * - ``rst_pt_n``
     - in
     - 1
     - transmit reset, active low, sampled on ``clk_pt``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ingress handshake
   * - ``in_data``
     - in
     - 512
     - plaintext of a WRITE, or the payload of KEY_LOAD and REG_WRITE
   * - ``in_addr``
     - in
     - 56
     - line address of a WRITE, register index of a REG_WRITE in bits 7:0 (bits 55:8 ignored)
   * - ``in_domain``
     - in
     - 4
     - domain of the packet
   * - ``in_opcode``
     - in
     - 4
     - 1 WRITE, 2 FLUSH, 3 KEY_LOAD, 4 REG_WRITE
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_opcode``, ``cpl_domain``
     - out
     - 4, 4
     - the completed packet's opcode and domain
   * - ``cpl_status``
     - out
     - 2
     - 0 OK, 1 REQUEST_ERROR, 2 MEMORY_ERROR
   * - ``cpl_tag``
     - out
     - 16
     - packet number of the completed packet
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - out, in
     -
     - AXI4 write channels: ID 4, address 64, data 512, strobe 64 bits
   * - ``m_axi_ar*``, ``m_axi_r*``
     - out, in
     -
     - AXI4 read channels: ID 4, address 64, data 512 bits
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 576
     - transmit bus in, no ready
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 576
     - transmit bus out, two ``clk_pt`` edges after the input
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 112, 112
     - scan chains: 0 to 63 lanes 0 to 3, 64 to 91 the MAC partition, 92 to 111 the top

Ingress
-------

A packet is accepted at an edge with ``in_valid`` and ``in_ready`` high. The engine stages up to 64 lines
(WRITE data, KEY_LOAD and REG_WRITE payloads) in its SRAMs and holds the headers of up to 32 packets in its
queue, besides the head. ``in_ready`` is low while either is full, and also in the cycle before
each staging SRAM read, so while neither is full the port takes at least three packets in any five cycles. ``in_ready``
does not depend on ``in_valid`` in the same cycle. Packets are processed in acceptance order at the
head of the queue, at most one a cycle, where each packet gets its packet number. Any number of WRITEs to one
line may be in flight at once, and their outcome is given in "Where requests meet".

.. list-table::
   :header-rows: 1

   * - Packet
     - Processing
     - Completion
   * - WRITE, valid domain with keys (or domain 0)
     - encrypted and written to memory, MAC merged into the cache
     - none
   * - WRITE, domain 12 to 15 or keyed domain without keys
     - dropped
     - REQUEST_ERROR
   * - FLUSH, domain 0 to 11
     - waits as in "Flush" below
     - OK or MEMORY_ERROR
   * - FLUSH, domain 12 to 15
     - dropped
     - REQUEST_ERROR
   * - KEY_LOAD, domain 1 to 11
     - waits until every earlier line has left the lanes, then writes the round keys into every lane
     - OK once written
   * - KEY_LOAD, other domain
     - dropped
     - REQUEST_ERROR
   * - REG_WRITE, domain 1 to 11, index 0x00
     - MAC_BASE of the domain set to ``in_data[63:6]``, bits 5:0 zero
     - OK
   * - REG_WRITE, other domain or index
     - dropped
     - REQUEST_ERROR
   * - any other opcode
     - dropped
     - REQUEST_ERROR, with ``cpl_opcode`` as received

Keys and MAC_BASE reset to "not loaded" and 0 with the core reset. A KEY_LOAD sends 30 round keys (rounds 0
to 9 of K_data, K_tweak and K_mac) to every lane and completes after the last one; H and the key-loaded flag
take effect for the packets after it. A REG_WRITE completes a few cycles after it reaches the head of the
queue. ``flush_counts`` and the FLUSH coverage include domain-0 writes.

Memory traffic
--------------

Every transfer is single beat, 64 bytes: ``AWLEN``/``ARLEN`` 0, ``AWSIZE``/``ARSIZE`` 6, ``AWBURST``/
``ARBURST`` 1, ``WSTRB`` all ones, ``WLAST`` 1. The engine raises ``WVALID`` of a write in the cycle that it
raises the write's ``AWVALID`` or later, and it never waits for ``AWREADY`` or ``WREADY`` before raising either
valid. W beats follow the order of their addresses on AW. The slave may take a W beat before its address.

.. list-table::
   :header-rows: 1

   * - ID
     - Channel
     - Traffic
   * - 0
     - AW, W, B
     - data lines, address ``L x 64``
   * - 1
     - AW, W, B
     - MAC line writebacks (evictions, FLUSH and reclaims of lines held in their alternate set)
   * - 2
     - AR, R
     - MAC line fills

Memory must return the responses of one ID in issue order. Responses of different IDs may come in any order.
A response of 2 or 3 (SLVERR, DECERR) is an error, and memory must leave its contents unchanged for a write
that gets one. A failed data write is still counted as written for ordering. A failed fill installs nothing
and drops the MAC updates that waited for it. A failed writeback leaves the line clean in the cache. A MAC
line is cached once, in four ways of its home set (line address modulo 64) or, while every way there is
pinned by pending updates, of its alternate set (MAC partition rules in the specification). A line held in
its alternate set is written back, if dirty, and dropped once its last pending update has merged.

Flush
-----

A FLUSH of domain *d* completes after all of the following:

- every WRITE accepted before it, of any domain, has had its data acknowledged and, if keyed, its MAC merged
  (or dropped by a failed fill);
- every MAC line that is dirty once those merges are done, and that belongs to *d* or is shared, has been
  written back and acknowledged;
- every MAC writeback issued before that walk ended has been acknowledged.

FLUSH completions leave in FLUSH order. Later packets are processed while a FLUSH waits, but while five
FLUSHes wait, later WRITEs may stop at the head of the queue until the oldest completes. A FLUSH of *d* reports
MEMORY_ERROR when errors were recorded against *d* after the previous FLUSH of *d* took its status. Errors
count against *d* on a data write of *d*, on a writeback or fill of a line of *d*, and on any writeback of
a shared line. A data write or writeback error is recorded when its response arrives, a fill error when an
update that waited for the fill is dropped. An error response that comes after the FLUSH started its walk
may be reported by it or by the next FLUSH of *d*.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two WRITEs to one line address
     - memory gets both data writes on ID 0 in acceptance order; the later MAC is left in the slot
   * - Two WRITEs to data lines of one MAC line
     - both slots updated, in the MAC line's single cache entry
   * - Two domains whose MAC regions overlap on one MAC line
     - the line is cached once. It is marked shared when a domain other than the entry's own updates it, and
       every writeback clears the mark. A FLUSH of either domain writes a dirty shared line back with the
       slots of both. After a FLUSH of *d*, memory holds the last MAC of every earlier WRITE of *d*, unless a
       FLUSH of *d* has reported MEMORY_ERROR since that WRITE; a slot of
       *d*'s region last written by another domain is covered only while the line is marked shared
   * - KEY_LOAD or REG_WRITE behind WRITEs in flight
     - earlier lines use the old keys and MAC_BASE, later lines the new ones
   * - FLUSH behind WRITEs still waiting for a fill
     - the FLUSH waits for them; later writes and FLUSHes of other domains proceed but complete after it
   * - FLUSH and an eviction of a dirty line of its domain just before it
     - the FLUSH waits for that writeback's response
   * - Fill of a MAC line whose writeback is outstanding
     - the fill is issued after the writeback's response
   * - More lines pending in one cache set than it has ways
     - a line that finds its home set pinned takes a way of its alternate set where it can; otherwise the
       later allocations of its set wait, in acceptance order, until a pending line merges; nothing deadlocks
   * - Completion of a FLUSH and another packet at the same time
     - the order between them is free
   * - Completions while ``cpl_ready`` is low
     - they queue; once the queue is full, processing of packets that complete stalls and ``in_ready`` falls
       when staging is full

Transmit bus
------------

Every ``clk_pt`` edge out of reset samples ``pt_in_valid`` and ``pt_in_data`` into the first of two register
stages. A beat sampled at edge *k* appears on ``pt_out_valid`` and ``pt_out_data`` just after edge *k* + 1
and stays there until edge *k* + 2. There is no flow control. ``pt_out_data`` is free while ``pt_out_valid``
is low.

Resets
------

Edges are counted at the reset's own clock: r1 is the first edge that samples the reset low, e1 the first
that samples it high again. The minimum reset is four edges of its own clock that sample it low (r1 to
r4). The input is asynchronous, so it must be held low for at least five periods of that clock (5.0 ns for
``rst_core_n``, 4.17 ns for ``rst_pt_n``), because a pulse of exactly four periods can be sampled low at three
edges only. Each reset needs only its own clock to run, and the other clock may be stopped. The core
reset reaches the engine's logic one edge later than the transmit reset, through a synchronizer and one more
register stage.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset
     - Transmit reset
   * - last handshake that can complete before the reset
     - r3
     - r2
   * - ``in_ready``, ``cpl_valid``, AXI valids and readies low (core); ``pt_out_valid`` low (transmit)
     - from after r3 until after e3
     - from after r2 until after e2
   * - first edge at which ``in_valid`` and AXI responses (core) or ``pt_in_valid`` (transmit) are taken
     - e4
     - e3

A core reset discards every packet accepted at r3 or earlier, all MAC cache contents and all outstanding
memory transfers. The AXI partner must be in reset from no earlier than after r3 until no later than after
e3 (for example ``rst_core_n`` through three ``clk_core`` flops of its own), so that no AXI valid of the
engine is high during the partner's reset, and it must send no response for a transfer issued at r3 or
earlier. The transmit bus is not affected by a core reset, nor the core by a transmit reset.
