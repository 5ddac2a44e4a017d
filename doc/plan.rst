Write-encryption and flush engine: specification
=================================================

The write engine takes RDMA write lines from the adjacent write engine, encrypts each 64-byte line with
AES-128-XTS under its domain's keys, binds the ciphertext and the line address into a 56-bit MAC, writes
the ciphertext to host memory over a 512-bit AXI4 master, and merges the MAC into a write-back cache of MAC
lines. A FLUSH completes once every earlier write and its domain's dirty MAC lines are acknowledged by
memory. The transmit bus of the packet buffer (576 bits on its own clock) passes through the block.

The NIC has six engines behind 400 Gb/s of ports. Each engine must sustain four lines every 30 cycles of
``clk_core`` at 1.0 GHz while AXI write responses and read data arrive within 100 cycles of their request
(the workload run draws them from 20 to 100 cycles). The block is built in ASAP7 as three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - top
     - ``write_engine``
     - 1
     - 10,000 of its own
     - 2 x ``fakeram7_64x256`` (staging)
   * - lane
     - ``crypto_lane``
     - ``u_lane0`` to ``u_lane3``
     - 27,000 each
     - 2 x ``fakeram_256x128`` (round keys)
   * - MAC partition
     - ``mac_partition``
     - ``u_mac``
     - 18,000
     - 1 x ``fakeram7_64x256`` (tags), 4 x ``fakeram_256x128`` (MAC data)

The lane is hardened once and placed four times. Lane and MAC partition route on M1 to M6 with supply pins
on M6. The top routes up to M7.

Size
----

The first full synthesis (Yosys, ASAP7 RVT cells at SS, SRAMs and partitions as black boxes, before scan and
placement) came out well above the estimates, so the planned sizes are corrected to these counts.
``ROUND_UNITS`` stays 2, because the throughput target needs exactly two units a lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Flops
     - Main reasons
   * - ``crypto_lane``
     - 27,000
     - 36,276
     - 7,511
     - 40 S-boxes (16 a round and 4 for round key 10 in each unit) split over two stages, a two-stage Karatsuba GF(2^64) multiplier, six header and two
       data slots, two lines of ciphertext output
   * - ``mac_partition``
     - 18,000
     - 48,141
     - 13,557
     - 32-entry ticket table and per-lane ticket FIFOs, 32-entry fill and writeback tables, a 512-bit fill line
       register, two 512-bit writeback buffers, four line slots toward AXI
   * - ``write_engine`` (own)
     - 10,000
     - 16,046
     - 7,412
     - 32 packets of metadata, four lane trackers and link registers, 1,154 transmit flops
   * - engine
     - 136,000
     - 200,534
     -
     - four lanes, the MAC partition and the top

Each count is below the ceiling of the specification's limits (1.5 times twice the estimate). The outline is
derived from these areas in the floorplan scripts, so the partitions and the die grow with them. The MAC
partition's counts are from its synthesis for a 650 ps delay target, which leaves a third of the period to
its placed wires. Its 28 scan chains of at most 500 flops hold it to 14,000 flops.

Packets and opcodes
-------------------

Every ingress transfer is one packet of 512 data bits and a 64-bit header (``in_addr[55:0]``,
``in_domain[3:0]``, ``in_opcode[3:0]``). Byte *i* of ``in_data`` is ``in_data[8i+7:8i]``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields used
   * - 1
     - WRITE
     - ``in_addr`` is the line address *L* (byte address bits 61:6), ``in_domain``, ``in_data`` the plaintext
   * - 2
     - FLUSH
     - ``in_domain``
   * - 3
     - KEY_LOAD
     - ``in_domain``; bytes 0 to 15 K_data, 16 to 31 K_tweak, 32 to 47 K_mac, 48 to 55 the hash key H, little-endian
   * - 4
     - REG_WRITE
     - ``in_domain``; ``in_addr[7:0]`` register index; ``in_data[63:0]`` value

Any other opcode is dropped with a request error. Packets are processed in acceptance order at the head of
the staging queue, so a KEY_LOAD or REG_WRITE takes effect for every later packet and for no earlier one.

Domains
~~~~~~~

Domain 0 is keyless: its writes pass plaintext to memory and make no MAC. Domains 1 to 11 are keyed and use
the keys of their last KEY_LOAD. Domains 12 to 15 are invalid. A WRITE to an invalid domain, or to a keyed
domain that has had no KEY_LOAD since the core reset, is dropped with a request error. A KEY_LOAD or
REG_WRITE names a keyed domain, else it is dropped with a request error. A FLUSH of domain 0 to 11 is valid.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Reset
     - Meaning
   * - 0x00
     - MAC_BASE
     - 0
     - Byte address of the domain's MAC region; bits 5:0 are ignored and read as zero

A REG_WRITE to any other index is dropped with a request error.

Completions
~~~~~~~~~~~

Every FLUSH, KEY_LOAD and REG_WRITE gets exactly one completion. A WRITE gets one only when it is dropped.
``cpl_tag`` is the packet number: the number of packets accepted since the core reset before this one,
modulo 65,536. ``cpl_opcode`` and ``cpl_domain`` repeat the packet's fields.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Given when
   * - 0
     - OK
     - the request was carried out
   * - 1
     - REQUEST_ERROR
     - bad opcode, invalid or unkeyed domain, bad register index
   * - 2
     - MEMORY_ERROR
     - a FLUSH whose domain saw an AXI error response (see Ordering)

FLUSH completions leave in FLUSH acceptance order. All other completions leave in acceptance order among
themselves. A dropped FLUSH completes in the order of the other completions. The order between a FLUSH
completion and another completion is free. A KEY_LOAD completes once
its round keys are written in every lane. A REG_WRITE completes when it is processed.

Cryptography
------------

AES-128 is as in AES (FIPS-197). A 128-bit block is handled as 16 bytes in the standard's order; in RTL
byte *k* of a block sits at bits ``[8k+7:8k]``.

Encryption
~~~~~~~~~~

The line is encrypted as one XTS data unit of four blocks (XTS-AES, IEEE 1619, section 5.3):

- the tweak input is the line address *L* as a 16-byte little-endian integer (byte 0 holds bits 7:0);
- T = AES(K_tweak, tweak input);
- T_0 = T and T_(j+1) = T_j times alpha in GF(2^128), with the little-endian convention of the standard: shift
  the 128-bit little-endian value left by one and, if bit 127 fell out, XOR 0x87 into byte 0;
- block *j* is line bytes 16j to 16j+15, and C_j = AES(K_data, P_j xor T_j) xor T_j.

Hash
~~~~

The hash works in GF(2^64) with the field polynomial x^64 + x^4 + x^3 + x + 1. An element is a 64-bit
integer whose bit *k* is the coefficient of x^k. The words are the line address A (56 bits, zero extended)
and the ciphertext words C_0 to C_7, where C_i is ciphertext bytes 8i to 8i+7 read as a little-endian
integer. The hash is

    h = A H^9 + C_0 H^8 + C_1 H^7 + ... + C_7 H

computed by Horner's rule: start with A, then for each C_i multiply by H and add C_i, and multiply by H once
more at the end (nine multiplications).

MAC
~~~

The MAC block is 16 bytes: bytes 0 to 7 are h in little-endian order, byte 8 is zero, bytes 9 to 15 are the
line address in little-endian order. The MAC is the first seven bytes of AES(K_mac, MAC block), read as a
56-bit little-endian integer. Binding the address into both the hash and the MAC block stops a spliced
line from verifying at another address (Architectural Support for Copy and Tamper Resistant Software,
section 2.2).

MAC storage
~~~~~~~~~~~

The MAC of data line *L* of domain *d* sits in slot *s* = *L* mod 8 of the MAC line at byte address
MAC_BASE[d] + (*L* div 8) x 64, taken modulo 2^64. Slot *s* is bytes 8s to 8s+7 of the MAC line: the MAC
in bytes 8s to 8s+6 (little-endian) and zero in byte 8s+7. The MAC line address is fixed when the WRITE is
processed, so a later REG_WRITE never moves an earlier line's MAC. A MAC line that no slot was written to
since it was fetched keeps the contents read from memory in its other slots.

Memory writes
~~~~~~~~~~~~~

A data line goes to byte address *L* x 64 (``AWADDR = {2'b00, L, 6'b0}``) as one 64-byte transfer with ID 0.
A domain-0 line carries the plaintext. MAC lines are written back with ID 1 and fetched with ID 2.

Keys
----

A KEY_LOAD waits at the head of the staging queue until every earlier line has left every lane, then the
top's key expander computes round keys 0 to 9 of K_data, K_tweak and K_mac, one a cycle, and broadcasts
them to the four lanes. The top keeps H and MAC_BASE for each domain and sends H with each line's header.
Round key 10 is never stored: each round unit derives it from round key 9 by one step of the key schedule
with Rcon 0x36. Each operation so reads ten words, which fit the ten read cycles its slot owns in 20
cycles.

.. list-table:: Key SRAM word address = (d - 1) x 20 + k x 10 + r, for domain d, key index k, round r = 0 to 9
   :header-rows: 1

   * - SRAM
     - Owner
     - k = 0
     - k = 1
   * - key SRAM 0
     - round unit 0
     - K_data
     - K_tweak
   * - key SRAM 1
     - round unit 1
     - K_data
     - K_mac

Addresses 220 to 255 are unused.

Lane
----

The lane is strictly in order. Each round unit has two slots (A and B) on a two-stage round pipeline: stage 1
is SubBytes, stage 2 is ShiftRows, MixColumns (left out in round 10) and AddRoundKey. Slot A is in stage 1
on even cycles, slot B on odd cycles, so an operation holds its slot for 20 cycles. Round unit 0 runs the
tweak and data blocks 0 and 1, round unit 1 runs data blocks 2 and 3 and the MAC, six operations a line and
three for each unit. Each unit's scheduler takes the oldest ready operation and never leaves a slot idle
while an operation is ready. Slot A reads its key SRAM on even cycles and slot B on odd cycles, one cycle
ahead of its stage 2, and the round key is taken straight from the SRAM output, so a read never stalls a
slot.

A lane holds the headers of up to ``LANE_LINES`` (6) lines and the plaintext of up to ``LANE_DATA`` (2)
lines. Header and data slots are freed in line order. A header slot is freed once the line's last output
(the second ciphertext beat for domain 0, the MAC update for a keyed line) has been accepted; a data slot
once its four blocks have entered AES (domain 0: once its ciphertext beats are accepted).

Domain-0 lines use no round unit. Their plaintext passes to the ciphertext output in line order.

Partition interfaces
--------------------

Every partition port is registered inside the partition, except ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out``. All links run on ``clk_core``.

Because both ends register the port, the links with a ready (``ct_``, ``mac_``, ``hint_``, ``flush_``,
``cpl_``) do not use the AXI handshake. Every cycle with valid high is one transfer, whatever ready is in that
cycle, and ready is a stop signal: the sender raises valid in cycle *c* only if ready was high in cycle
*c* - 2. A receiver that lowers ready in cycle *r* must still take the transfers of cycles *r* and *r* + 1.
The top follows the same rule on its side of the ``hint_``, ``flush_`` and ``cpl_`` links.

Line link (top to each lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction at lane
     - Meaning
   * - ``line_valid``
     - in
     - a beat is on ``line_kind`` and ``line_data``
   * - ``line_kind[1:0]``
     - in
     - 0 header, 1 data, 2 key word
   * - ``line_data[63:0]``
     - in
     - beat contents
   * - ``line_hdr_credit``
     - out
     - one-cycle pulse: a header slot was freed
   * - ``line_data_credit``
     - out
     - one-cycle pulse: a data slot was freed

The link has no ready. The top holds six header credits and two data credits for each lane after reset,
spends one when it sends a header or the data of a line, and gets it back with each pulse. The beats of one
header, one line's data or one key word are sent on consecutive cycles. Headers go in line order and data go
in line order; the header of a later line may come before the data of an earlier one, but a line's data
never come before its header. The lane uses no SRAM read or round unit for a line before its header.

.. list-table::
   :header-rows: 1

   * - Kind
     - Beat
     - Contents
   * - header
     - 0
     - ``[55:0]`` line address, ``[59:56]`` domain
   * - header
     - 1
     - ``[63:0]`` H of the domain (zero for domain 0)
   * - header
     - 2
     - ``[57:0]`` MAC line address (byte address bits 63:6; zero for domain 0)
   * - data
     - 0 to 7
     - plaintext bits ``[64k+63:64k]`` in beat *k*
   * - key
     - 0
     - ``[0]`` write key SRAM 0, ``[1]`` write key SRAM 1, ``[15:8]`` word address
   * - key
     - 1, 2
     - word bits ``[63:0]``, then ``[127:64]``

Key beats reach a lane only while it holds no line.

Ciphertext link (each lane to ``u_mac``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two beats a line in line order: beat 0 is bytes 0 to 31 of the line, beat 1 bytes 32 to 63
(``ct_last`` high). ``ct_addr[55:0]`` and ``ct_domain[3:0]`` are valid on both beats. A line's MAC update is
never sent before its ciphertext beat 1.

The top passes ``u_mac``'s ``ct_ready`` to a lane only in cycles where the beat that the lane could send two
cycles later is not beat 0 of a line that must wait for a line in another lane (Ordering). ``u_mac`` can
therefore see its ready high with no beat two cycles later.

MAC update link (each lane to ``u_mac``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One update per keyed line in line order: ``mac_line_addr[57:0]``, ``mac_slot[2:0]``, ``mac_value[55:0]``,
``mac_domain[3:0]``.

At ``u_mac`` the four lanes' links are packed vectors, lane *i* in the *i*-th slice (for example
``ct_data[256i+255:256i]``).

Hint link (top to ``u_mac``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One transfer per hint: ``hint_line_addr[57:0]``, ``hint_domain[3:0]``, ``hint_lane[1:0]``. The top sends one hint
for each keyed WRITE when it is processed, before the line's header, so hints reach ``u_mac`` in acceptance
order and ahead of the line's update.

Flush link (top to ``u_mac``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One transfer per FLUSH: ``flush_domain[3:0]``, ``flush_tag[15:0]``, ``flush_counts[31:0]``. Byte *i* of the counts is
the number of WRITEs sent to lane *i* before the FLUSH, modulo 256. A lane's writes reach ``u_mac`` in that
same order, so ``u_mac`` numbers them by arrival on the ciphertext link.

Each of the four FLUSHes that ``u_mac`` queues keeps a passed bit per lane. The bit is set once the lane's
retire pointer reaches the count and then holds, so later writes may run any distance past a waiting FLUSH.
Until it is set, the sign of the 8-bit difference between pointer and count decides, which is right because
a FLUSH enters at most 64 writes ahead of the pointers. A FLUSH that finds the queue full waits in the top
with its counts taken. While the link is stopped, each lane that the head FLUSH has passed retires at most
63 writes, so the waiting FLUSH still enters fewer than 128 writes behind every pointer. Later WRITEs then
wait at the ingress port until the head FLUSH completes.

Completion link (``u_mac`` to top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One transfer per FLUSH: ``cpl_tag[15:0]``, ``cpl_domain[3:0]``, ``cpl_status[1:0]``.

MAC partition
-------------

The MAC cache, the ordering tracker and the AXI master follow the plan of the architecture. The rules that
other levels and the testbench rely on:

- Updates to one MAC slot merge in the acceptance order of their WRITEs. Arrival order at ``u_mac`` is not
  enough: a WRITE's update can wait for a fill in one lane's queue while a later WRITE to the same line,
  sent to another lane, arrives too. Each hint therefore takes a ticket of its way, and an update merges
  only when the way has served every earlier ticket (the protocol models' rules for the RTL, which are part
  of this specification).
- Hints of one cache set allocate in the acceptance order of their WRITEs. A hint that misses in its home
  set while every way there is pinned by pending updates makes a second pass in the line's alternate set
  (below) and allocates there, if one of ticket entries 0 to 7 is free. A hint that cannot allocate in
  either set steps aside into a parking register outside the set pipeline and retries its home set alone
  after each merge, drop or reclaim there. Hints of other sets go on meanwhile, and a later hint whose home
  or alternate set is the parked hint's home set waits in the hint queue. As it parks, the hint reserves a
  ticket entry and puts that entry with ticket 0 into its lane's FIFO of hint results, so the lane's updates
  still take their entries in acceptance order. One hint parks at a time. A second hint that must wait
  stays at the head of the hint queue and stops the hints behind it. An update that finds no allocated line
  waits in its own lane's queue and never blocks other lanes.
  A merge, drop or reclaim in the home set between a hint's pass there and its pass in the alternate set
  is recorded, and a hint whose pass in the alternate set then fails retries its home set at once rather than
  wait for the next such event.
- A fill with an error response installs nothing, and the updates waiting on it are dropped.
- A hint for the MAC line of the last committed hint, while that entry still has pending updates and its
  fill has not failed, takes the next ticket without a pass through the set pipeline. So does a hint for a
  line held in its alternate set, which is found by its entry, never by a pass in its home set. Sequential
  writes so cost one pipeline pass per MAC line for hints. A hint for a line in its alternate set waits,
  without a pass, while that line's fill has failed or its reclaim pass is in the pipeline.
- An operation holds its set in the cycle it issues and the next, so a set takes an operation every two
  cycles, the rate of the tag SRAM's one port. The next operation of the set then reads the tag word before
  the write stage of the one ahead has written it. Its stage 1 therefore takes the tag word and the valid,
  dirty, pinned and failed state of the ways from that write stage in place of the SRAM and the flops. A
  WRITE whose hint takes a pass costs four cycles in its set, so WRITEs whose MAC lines share a set keep
  four lines per 30 cycles. A walk pass holds its set until the end of its line read, four cycles after it
  issues, so that the walk of a FLUSH stays atomic for the set.
- Updates find their way through their hint's ticket. ``mac_line_addr`` travels with the update for
  integration checks but is not read by ``u_mac``.
- The home set of a MAC line is its line address modulo 64. Its alternate set differs from the home set in
  bit 0 and in bits 5:1, which are XORed with a five-bit fold of address bits 57:6. Bit *j* of the fold is
  the XOR of the address bits 6 + *i* for every *i* from 0 to 51 with *i* modulo 5 equal to *j*. A line is
  cached once, in one of the two sets, and stays in its alternate set only until its reclaim. Once its last
  pending update has merged, a reclaim pass writes the line back on ID 1 if it is dirty and drops it, unless
  a hint has taken a ticket of it meanwhile. Entries 0 to 7 alone hold such lines, and lines in their home
  set take the highest free entry. A reclaim pass issues only while no FLUSH walks.
- A fill of a line is issued only after the responses of the earlier writebacks of that line (it may also
  wait for other writebacks). Whether a fill waits, and for which writeback, is decided when its line is
  allocated. Fills are not issued in allocation order: the oldest fill that is allocated, not yet issued and
  not waiting goes next, so a fill that waits for a writeback holds back no other fill. The read responses
  return in issue order on their one ID and are matched to their fills in that order.
- A failed writeback leaves the line clean in the cache. The AXI slave must leave memory unchanged for a
  write that gets an error response (integration rule).
- The AXI master issues complete lines and ready writebacks only, in round robin, into a free AW register,
  so at most one write every two cycles. Up to two issued writes wait in AW order for their W beat, and W is
  raised whether or not the AW has been taken. With none waiting, the data select points at a lane whose
  beat 0 is held, and once that line is complete it is issued on AW and loaded for W in the same cycle.
- A line waits in its line buffer while another lane's buffer holds an older line of the same address that
  is not yet issued on AW. Older means that its beat 0 arrived first. The top lets beat 0 of a later line of
  an address leave its lane only after beat 0 of every earlier one has left (Ordering), so beat 0 of the
  lines of one address arrives in acceptance order.

``u_mac`` has no ports for the 39 bits that every transfer holds at 0: ``m_axi_awid[3:1]``,
``m_axi_arid[3:2]``, ``m_axi_arid[0]``, bits 5:0 of both addresses, ``m_axi_awlen``, ``m_axi_arlen``, bit 0
of both sizes, bit 1 of both bursts and ``cpl_status[0]`` (it reports no REQUEST_ERROR). The top ties them.
The remaining bits keep their top-level numbering at ``u_mac`` (for example ``m_axi_awaddr[63:6]``), and those
of them that are constant (``AWSIZE[2:1]``, ``AWBURST[0]``, ``ARID[1]``, ``WSTRB``, ``WLAST``) are driven by
tie cells inside the partition.

Ordering
--------

1. Two WRITEs to one line address are written to memory in acceptance order (ID 0), and the later MAC is the
   one left in the slot. The two lines may go to different lanes. The later line's ciphertext beat 0 leaves
   its lane only after the earlier line's beat 0 has left, and ``u_mac`` issues the lines of one address in
   the order in which their beat 0 arrives. The MAC updates merge in ticket order (MAC partition).
2. A KEY_LOAD waits until every earlier line has left the lanes, then writes the keys; later lines wait for
   it.
3. A FLUSH of domain *d* completes after every earlier WRITE of any domain has its data acknowledged and, if
   keyed, its MAC merged, and after every MAC line that is dirty once those merges are done and belongs to
   *d* or is shared has been written back and acknowledged, together with every MAC writeback issued before
   the walk ended. Later packets may proceed meanwhile.
4. No port accepts a transfer while its logic is in reset.
5. Two domains may share a MAC line. The line is cached once, and its entry is marked shared when a domain
   other than the entry's own updates it. A FLUSH of either domain writes a dirty shared line back, and every
   writeback clears the mark. A FLUSH of domain *d* so guarantees that memory holds *d*'s own MACs, unless a
   FLUSH of *d* has reported MEMORY_ERROR since that WRITE; a slot of
   *d*'s region last written by another domain is covered only while the line is marked shared.

A FLUSH reports MEMORY_ERROR if errors were recorded against its domain after the previous FLUSH of that
domain took its status. An AXI error response is recorded against the domain of a data write, against the
domain of a written-back line, and against every domain for a writeback of a shared line, when the response
arrives. A fill error is recorded against the domain of each update that waited for the fill, when that
update is dropped. An error that arrives after a FLUSH has started may be reported by that FLUSH or by the
next one of its domain.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 1.000 ns
     - everything but the transmit pipeline
   * - ``clk_pt``
     - 0.833 ns
     - the transmit pipeline only; asynchronous to ``clk_core``

In scan shift both clocks run at 10 ns. They are driven from one tester edge and must be in phase at their
pins within 300 ps, the setup uncertainty of the shift constraints. Those constraints give both clocks the
same waveform, so the one path that they time between the clocks, ``scan_en`` into the top's ``clk_pt``
loads, has only that uncertainty for the skew (Timing constraints, Clocks and modes). Its hold is checked
with the 6 ps hold uncertainty alone, so ``scan_en`` must not change before the later of the two edges. No
functional signal crosses between the clocks.

Each reset input (``rst_core_n``, ``rst_pt_n``, active low) is sampled by a two-flop synchronizer of its
clock with no asynchronous clear, so both its assertion and its release take effect on clock edges. The
synchronized core reset then passes exactly one more register stage on its way to every level of the core
domain: one flop for each partition, which stands beside that partition's ``rst_n`` pin, and one for the
top's own logic. A far partition's reset therefore crosses the die in a cycle of its own, and every level
still leaves reset at the same edge. The transmit reset reaches only the top's transmit pipeline and has no
such stage. Every other flop of a domain is reset synchronously from its level's reset, or not at all
(datapath), and the partitions take their stage's output as ``rst_n`` without registering it again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Drives
     - Stands
   * - ``u_top_reset``
     - the ingress stage, the distributor with the configuration unit, the completion arbiter
     - left to the placer
   * - ``u_lane0_reset`` to ``u_lane3_reset``
     - ``rst_n`` of ``u_lane0`` to ``u_lane3``
     - fixed beside that lane's ``rst_n`` pin (Floorplan)
   * - ``u_mac_reset``
     - ``rst_n`` of ``u_mac``
     - fixed beside ``u_mac``'s ``rst_n`` pin (Floorplan)

The stages are plain scan flops, like every flop but the synchronizers. Every port handshake of the engine
is gated within the cycle by the reset of the logic behind it: ``in_ready`` and ``cpl_valid`` by
``u_top_reset``, the AXI valids and readies by ``u_mac``'s ``rst_n``, ``pt_out_valid`` by the transmit
synchronizer. A handshake therefore drops in the cycle the reset takes hold of the logic behind it, never
earlier or later. Links between partitions are not gated: both ends are reset at the same edge, and a
receiver in reset discards what arrives.

- Minimum reset length: four edges of its clock that sample the input low (r1 to r4). The input is
  asynchronous, so the integrator must hold it low for at least five periods of its clock (5.0 ns for
  ``rst_core_n``, 4.17 ns for ``rst_pt_n``). A pulse of exactly four periods whose fall and rise both land in
  the first stage's setup window can be sampled low at three edges only. Each level's reset is low for as
  many edges as the input was sampled low, so the core's extra stage delays the reset by one edge and does
  not shorten it.
- Each reset needs only its own clock to run. The core reset touches no ``clk_pt`` logic and the transmit
  reset no ``clk_core`` logic, so the other clock may be stopped.
- A core reset clears all state of the core domain, including valid and dirty bits of the MAC cache, and
  leaves the transmit pipeline running.
- The engine's AXI partner must be in reset from no earlier than after r3 until no later than after e3 of
  the core reset, for example by taking ``rst_core_n`` through three ``clk_core`` flops of its own
  (integration rule). The engine drops its AXI valids only after r3, so a partner reset earlier, such as one
  that takes ``rst_core_n`` directly or through two flops, sees a valid high during its own reset.
- A transmit reset clears ``pt_out_valid`` and the pipeline's valid bits and leaves the core running.

Edges are counted at the clock of the reset: r1 is the first edge that samples the reset input low, e1 the
first edge that samples it high again.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset
     - Transmit reset
   * - last handshake that can complete before the reset
     - r3
     - r2
   * - reset of the top's own logic and ``rst_n`` of every partition low
     - from after r3 until after e3
     -
   * - port valids and readies (``in_ready``, ``cpl_valid``, AXI; ``pt_out_valid``) low
     - from after r3 until after e3
     - from after r2 until after e2
   * - first edge at which ``in_valid`` and AXI responses (core) or ``pt_in_valid`` (transmit) are taken
     - e4
     - e3

A packet accepted at r3 or earlier is discarded by a core reset. The testbench's AXI partner takes its
reset by the rule above and must not send a response for a transfer issued at r3 or earlier.

Latency budget
--------------

Cycle 0 is the acceptance cycle of the WRITE on an idle engine with two round units.

.. list-table::
   :header-rows: 1

   * - Step
     - Write data
     - MAC
   * - ingress register, first header beat on the lane port at cycle 2, in the lane at 3
     - 3
     - 3
   * - round key read and register
     - 2
     - 2
   * - tweak AES in unit 0, ten rounds of two stages
     - 20
     - 20
   * - tweak times alpha^j, whitening
     - 1
     - 1
   * - data AES, blocks 0 and 1 in unit 0, 2 and 3 in unit 1
     - 20
     - 20
   * - ciphertext out, link, AXI arbitration, AW and W register
     - 5
     -
   * - hash over eight words
     -
     - 10
   * - MAC key read and AES in unit 1
     -
     - 22
   * - link and cache read, compare, merge, write
     -
     - 6
   * - total, against the target
     - 51 of 52
     - 84 of 88

The budget is split between the levels as follows. The top drives header beat 0 on the lane port in cycle 2.
The lane drives ciphertext beat 1 at most 46 cycles after header beat 0 is on its port, and the MAC update at
most 78 cycles after. With its AXI master idle, ``u_mac`` raises ``m_axi_awvalid`` and ``m_axi_wvalid`` 2 cycles
after ciphertext beat 1 is on its port, and on a cache hit writes the merged slot into the MAC data SRAM at
most 6 cycles after the update is on its port. ``u_mac`` issues at most one AXI write every two cycles and
raises W as soon as the line's data are in, whether or not its AW has been taken. These figures are notes
on the partitions. The rules at the AXI port are those of the interface note, Memory traffic.

The top-level testbench's latency run measures 52 cycles for the write data and 84 for the MAC. The write
figure is one cycle above the 51 of the table. Every ``u_mac`` input goes straight into a flop, so a line
buffer sees a beat one cycle after it is on the port and must count the beats permitted in the last three
cycles against its two halves. Under the stop rule its ``ct_ready`` is then high in two cycles of four on an
idle link, and ciphertext beat 1 reaches the port 48 cycles after header beat 0 instead of 46. ``u_mac`` wins
one of the two cycles back by pointing its data select at a line once beat 0 is held, so that AW and W
follow beat 1 by two cycles rather than three.

The MAC merge is not visible at the ports, so the testbench measures it through a FLUSH. When a FLUSH is
waiting only for one write's MAC merge (its data already acknowledged) and its domain has no other dirty
line, ``u_mac`` raises ``m_axi_awvalid`` for that line's writeback exactly 8 cycles after the cycle in which it
writes the merged slot. The MAC latency is then the cycle of that ``m_axi_awvalid`` less 8, counted from the
acceptance of the WRITE.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
   * - ingress
     - north
     - ``in_valid``, ``in_ready``, ``in_data[511:0]``, ``in_addr[55:0]``, ``in_domain[3:0]``, ``in_opcode[3:0]``
   * - completion
     - north
     - ``cpl_valid``, ``cpl_ready``, ``cpl_opcode[3:0]``, ``cpl_domain[3:0]``, ``cpl_status[1:0]``, ``cpl_tag[15:0]``
   * - AXI4 master
     - south
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[63:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``,
       ``m_axi_awburst[1:0]``, ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_wdata[511:0]``,
       ``m_axi_wstrb[63:0]``, ``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_bid[3:0]``,
       ``m_axi_bresp[1:0]``, ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_arid[3:0]``, ``m_axi_araddr[63:0]``,
       ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arvalid``,
       ``m_axi_arready``, ``m_axi_rid[3:0]``, ``m_axi_rdata[511:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``,
       ``m_axi_rvalid``, ``m_axi_rready``
   * - transmit in
     - west
     - ``pt_in_valid``, ``pt_in_data[575:0]``
   * - transmit out
     - east
     - ``pt_out_valid``, ``pt_out_data[575:0]``
   * - clocks, resets, test
     - north (``clk_pt`` west)
     - ``clk_core``, ``clk_pt``, ``rst_core_n``, ``rst_pt_n``, ``scan_en``, ``scan_in[111:0]``, ``scan_out[111:0]``

Every AXI transfer is a single beat: ``AWLEN`` and ``ARLEN`` are 0, ``AWSIZE`` and ``ARSIZE`` are 6 (64
bytes), ``AWBURST`` and ``ARBURST`` are 1 (INCR), ``WSTRB`` is all ones and ``WLAST`` is 1. Responses with
one ID return in issue order. Responses with different IDs may return in any order.

Scan chains: each lane has 16, ``u_mac`` 28 and the top's own logic 20 (16 on ``clk_core``, 4 on
``clk_pt``). Top scan ports 0 to 63 belong to lanes 0 to 3 (16 each), 64 to 91 to ``u_mac`` and 92 to 111 to
the top.

Floorplan
---------

The die is twice as wide as tall and holds two rows of partitions: ``u_lane0``, the distributor and ``u_lane1``
in the north row, ``u_lane2``, ``u_mac`` and ``u_lane3`` in the south row. Neighbours stand 12 um apart, a
12 um middle channel separates the rows, and the south strip lies under them. The lanes east of the middle
are mirrored (MY), so that every lane's ports face the middle. The row height and the partition widths follow
from the synthesized areas at the utilization targets, and the strip takes the height that the outline leaves
(25 um at the present sizes). The taps cut the rows within 3 um of a macro, so the middle channel keeps about
6 um of rows and the strip about 21 um.

- Ingress, completion, clocks, resets and test ports are on the north edge over the distributor, except
  ``clk_pt``. The scan ports of the ``clk_pt`` chains take the two ends of that span, chains 108 and 109 the
  west end and chains 110 and 111 the east end, because those chains hold the transmit stages under the
  lanes.
- Each AXI pin stands under the ``u_mac`` pin that it connects to.
- The transmit bus is split between the middle channel (bits 0 to 186) and the south strip (bits 187 to 575
  and the valid bit) in proportion to their heights, and every bit keeps to its part from the west pin to the
  east pin. Stage 1 stands against the inner edge of the west lanes and stage 2 against that of the east lanes,
  and each bit has its repeaters on its own row, about 50 um apart. No other logic stands in the middle
  channel between the stages. The strip also holds the AXI port buffers.
- The core reset synchronizer and the inverter on its output stand in the south strip at the foot of the
  column west of ``u_mac``. Each partition's reset stage and the inverter on its output are fixed beside the
  partition's ``rst_n`` pin, which takes the reset at 250 ps in ``u_mac`` and 400 ps in the lanes (Timing
  constraints, partition port budgets). A lane's stage stands in the channel 3.6 um outside the lane's edge
  at the pin's height, ``u_mac``'s in the strip 3.6 um below its south edge at the pin's x, clear of the rows
  that the taps cut beside and under a macro. The top's own stage
  is left to the placer. The wires from the synchronizer to the stages have a cycle, and the farthest of
  them (to ``u_lane1_reset``) is about 450 um long.

Inside ``u_mac``, the five SRAMs stand on the north edge: the four data SRAMs in two back-to-back pairs 40 um
in from the side edges, each facing out, and the tag SRAM between the pairs, facing west. A band of about
34 um under them runs the whole width and holds the AXI master, the write data register and its multiplexer,
the writeback buffer and the fill logic, so no AXI pin is shaded by an SRAM. The AXI pins take the south
edge in the order read data, write data and strobes, then addresses, IDs and responses, with ``rst_n`` and the
handshakes that it gates in the middle. Lanes 0 and 1 enter at the north corners beside the pairs, lanes 2
and 3 along the west and east edges, and the hint, flush, completion, clock and scan ports in the middle of
the north edge. Each lane's beat register and line buffer control are fenced along its lane's edge; the low
halves of the line slots stand at the write data multiplexer.

Outlines at the utilization targets
-----------------------------------

Each level's area is its synthesized standard-cell area (before scan, the synthesis report of the floorplan
stage), times its placement growth (the routed cell area over the synthesized one), over its utilization
target, plus its SRAMs. The partitions are one row tall; the row height is the one at which the die is twice as
wide as tall, and each partition is as wide as its area needs over the row's core height, plus 20 sites of
margin on either side. The figures below are from the floorplan stage of the runs at commit "Checks start at
the first reset" (the RTL freeze), and the scripts derive the same outline from any later synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Growth
     - Utilization
     - SRAMs (um2)
     - Area needed (um2)
     - Outline (um)
     - Outline area (um2)
   * - ``crypto_lane``
     - 5,405.7
     - 1.40
     - 46%
     - 2,809.0 (two ``fakeram_256x128``)
     - 19,261
     - 160.002 x 123.120
     - 19,699
   * - ``mac_partition``
     - 6,092.3
     - 1.68
     - 52%
     - 7,174.1 (four ``fakeram_256x128``, one ``fakeram7_64x256``)
     - 26,857
     - 222.264 x 123.120
     - 27,365
   * - ``write_engine`` (distributor)
     - 3,459.6
     - 1.30
     - 50%
     - 3,112.2 (two ``fakeram7_64x256``)
     - 12,107
     - 98.39 wide, within the ``u_mac`` column
     -
   * - ``write_engine`` (die)
     -
     -
     -
     -
     -
     - 566.268 x 283.230
     - 160,384

The die is two lanes, the wider of ``u_mac`` and the distributor, and two 12 um channels wide
(2 x 160.002 + 222.264 + 24 = 566.268 um), and half as tall, rounded up to a row (283.230 um); the south strip
takes the 24.99 um that two partition rows and the middle channel leave. These outlines are the goals for the
die area of each level: 19,699 um2 for the lane, 27,365 um2 for the MAC partition and 160,384 um2 for the die.

RTL freeze
----------

The RTL is frozen at commit "Checks start at the first reset; lane tree leaves and last slew repair". That
change made the protocol checks wait for the first reset, after the gate-level runs of the lane failed from
random starts; it changes no synthesized logic. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit and in the run records.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The MAC partition's one-bit ports ``cpl_status`` and ``m_axi_arid`` are plain scalars instead of ``[1:1]``
     - The rtl check of run M13 found them as scalars in the netlist (synthesis drops a one-bit range), so the
       ports did not match the RTL. The top still connects them to bit 1 of its buses.
   * - The top drives the constant bits of its AXI master ports (beat size, burst type, read ID, write strobes
       and last) from its own ties, and leaves ``u_mac``'s outputs of the same constants open
     - The constrained check of run T18 found the top's 72 output ports fed by those ``u_mac`` outputs
       unconstrained, since the partition's timing view gives a tied output no clock. The values are those
       that ``u_mac`` drives, so the function is unchanged; the top's bench and coverage pass on it (``--only
       design,bench,coverage``).
   * - The synchronized core reset passes one register stage on its way to each level (``u_top_reset``,
       ``u_lane0_reset`` to ``u_lane3_reset``, ``u_mac_reset``), so the core reset's edges move one edge
       later: last handshake at r3, ports low until after e3, first input taken at e4 (Clocks and resets)
     - The top's sign-off timing of layout T19 read -171.7 ps of setup at SS from the synchronizer's output
       to ``u_mac/rst_n`` (200 endpoints), and flat timing of the same layouts -218.8 ps into ``u_mac``
       (``u_mac_cache.way_valid_q[77]``) and -189.1 ps into lane 3 (``front_tag[5]``): one reset net from a
       single synchronizer cannot reach every partition within the partitions' ``rst_n`` budgets. The
       testbench and the four-state reset check take the new edges, and every bench run passes on them.
   * - The distributor queue's 32 entries hold their value by a load enable instead of a clock gate each
     - The top's tree stage of run T19 put every entry's clock gate on the early tree, 300 to 400 ps before
       the registers that launch its enable from ``in_valid`` within the cycle, which set the stage's worst
       setup and the port register skew of 201.7 ps on ``clk_core``. The function is unchanged; the bench
       passes every run on it.
   * - Each lane's line buffer in ``u_mac`` writes every permitted beat into one 256-bit beat register at the
       pins; beat 0 moves on to the low half of the line slot in the next cycle, and beat 1 waits in the beat
       register for the grant
     - The placed wire of run M18, counted by the driving register, put the line slots' two halves and
       address first (264,000 of 800,000 um), and M18's router left most of its markers where lane 3's slot
       left its strip. Only one beat a lane now crosses the partition, and a line is complete in the same
       cycle as before; the bench passes every run with the same figures.
   * - Every FLUSH queued in ``u_mac`` keeps a passed bit per lane, set when the lane's retire pointer reaches
       its count, in place of the sign of the 8-bit difference between the head's counts and the pointers.
       While the flush link is stopped, each lane that the head FLUSH has passed retires at most 63 writes
       (Flush link)
     - A FLUSH overtaken by more than 127 later writes of one lane never completed: with the ID 1 responses
       held behind an earlier FLUSH, 600 WRITEs of one domain carried its lanes' pointers more than 128 past
       its counts, and the sign then read every pointer as behind. A FLUSH waiting in the top behind a full
       queue was exposed in the same way. The bench passes every run on the change.
   * - The AXI master raises W as soon as a write's data are in, issues complete lines and writebacks only,
       one every two cycles, with up to two writes waiting for W in AW order, and loads an idle channel's
       line for W in the cycle it issues it. A line waits while another lane holds an older line of its
       address that is not yet issued. In the distributor a line matches its lane only until the lane has
       sent its ciphertext, a line that matches no lane goes to a ready lane with the fewest headers and two
       free header slots, and two hints may be on their way at once.
     - W waited for the AW handshake, against AXI4 (A3.3.1), so a slave that raises ``AWREADY`` only after it
       has seen ``WVALID`` hung the engine. A line that still waited in ``u_mac`` after its lane had freed the header slot could be
       issued after a later WRITE's line of the same address in another lane, so memory kept the older
       data while the MAC slot held the newer MAC. One write was open at a time, and a lane's write opened
       on beat 0 held the channel until beat 1 came, so WRITEs to scattered lines (a data write and a
       writeback each) ran at 9.0 to 9.3 cycles per line; they now run at 7.50. WRITEs to 24 hot lines ran
       at 7.99 to 8.17, the head waiting for a matched lane's header slot; they now run at 7.57 to 7.60,
       still above the 7.5 of the target.
   * - A fill in ``u_mac`` waits for the writebacks in flight whose line address has the same 14-bit fold of
       all 58 bits as its own, in place of the same low 14 bits
     - Keyed WRITEs of domains 1 to 4 to 4,096 lines, with memory answering in 20 to 100 cycles, ran at 8.33
       to 8.90 cycles per line. Their MAC regions lie 2^18 lines apart, so lines of two domains at one offset
       share the low 14 bits, and a fill often waited for the writeback of another domain's line at its
       offset, with the fills behind it in issue order. The fill table then stayed full, hints stopped,
       and the distributor waited for a free hint in 74% of the cycles. The same WRITEs now run at 7.48.
   * - The distributor holds up to four WRITEs behind a head WRITE that waits for the lane holding its line,
       and the oldest of them that has a lane and shares no line or MAC slot with a WRITE ahead of it is
       processed first (Ordering). A keyed line takes a lane only with two free header slots,
       matched or not. Each waiting packet keeps the low 20 bits of its MAC base for the slot compare, the
       rest of the base is read with the hash key at header beat 1, and the drop decision is registered as
       the packet is taken
     - WRITEs to 24 hot lines ran at 7.57 to 7.60 cycles per line, over the 7.5 of the target, because the
       head waited in acceptance order for a matched lane whose header slots were full while the other lanes
       ran dry. They now run at 7.50, scattered lines stay at 7.50 and the latency run reads 52 and 84. The
       full MAC base compare and the drop decision in the cycle that takes a packet made the top's own logic
       the slowest part of the level, so they moved out of it. The top's own logic grows from 25,445 to
       30,433 synthesized cells (3,902.9 to 4,505.0 um2).
   * - A fill in ``u_mac`` takes its whole line into a register at issue, so the AXI read response register is
       free again at issue rather than after the fourth quarter is written. The fill, writeback and ticket
       tables have 32 entries each (16, 16 and 24 before). The hint view is taken from the hint behind the
       head in a cycle that pops the head, so a hint can issue in the cycle after the one ahead of it commits
       (one cycle sooner), and four writeback entries stay free instead of three. The hint and the lanes'
       updates take turns in the arbiter, where the hint came last
     - Keyed WRITEs of domains 1 to 4 to 4,096 lines, and then to random lines below 2^40, with B presented 20
       to 96 cycles after its W beat and R 20 to 100 cycles after its AR, ran at 7.72 to 7.90 cycles per line
       in the steady state. The read response register held each fill's data through its four SRAM writes,
       so ``m_axi_rready`` was low with data waiting in most cycles and fills left the fill table late. The
       table then filled, hints waited, and the distributor waited for a free hint. With the register free at
       issue alone, random lines ran at 7.56 and the 4,096 lines at 7.55, the fill table still full in 8% of
       the cycles and the writeback table in 7%. With both tables at 32 entries most windows read 7.500, but
       bursts of slow fills pinned every ticket entry, and a hint that lost the arbiter to updates fell
       behind, for some 80 cycles at a time, until the lanes ran dry (7.503 on one seed). With all four
       changes the throughput run's steps read 7.5000 and the latency run 52 and 84. The MAC partition grows
       from 41,341 to 48,141 synthesized cells (6,281.4 to 7,337.5 um2), 1,950 of them flops.
   * - ``u_mac`` has 28 scan chains on top ports 64 to 91 (24 on 64 to 87 before), and the top's own
       ``clk_core`` flops have 16 chains on ports 92 to 107 (20 on 88 to 107 before). The top keeps its 112
       scan ports
     - The MAC partition's 13,557 flops filled its 24 chains with up to 567 flops, over the plan's 500 (run
       M34's stitching). Its 28 chains hold about 485 each, and the top's 6,916 ``clk_core`` flops about 433
       in 16 chains.
   * - Every WRITE goes to a ready lane with two free header slots, the one holding the fewest headers where
       it can, whatever lines the lanes hold, and no WRITE waits behind the head any more. A line issued to a
       lane records the header slots of the other lanes that hold a line of its address fold whose ciphertext
       beat 0 has not left, and the top passes ``u_mac``'s ``ct_ready`` to the lane only while no beat that
       a permit can carry is beat 0 of a line with an open record (Ordering)
     - WRITEs of domains 1 and 2 to 1, 4, 8 and 16 lines of one 4,096-line window, with B 2 to 8 and R 10 to
       20 cycles after their requests, ran at 30.0, 8.45 to 8.89, 7.80 to 8.02 and 7.50 to 7.51 cycles per
       line, because a line that a lane still held went to that lane, which takes one line every 30 cycles.
       The throughput run's steps on these sets lost 4,528.5, 2,035.0, 484.5 and 14.5 cycles and now lose
       none. Over 2,000 WRITEs to a single line, 81 to 172 cycles are still lost from about the 600th on,
       with ``u_mac``'s MAC update links stopped in 77 to 79% of the cycles (seed 1), and none with domain 1
       alone. A record is closed by beat 0 rather than beat 1 of the earlier line, since ``u_mac`` orders the
       lines of one address by the arrival of beat 0. Closed by beat 1, the writes of one domain-0 line
       followed each other every 6.99 cycles, against 5.50 now. The latency run reads 52 and 84. The top's
       own logic shrinks from 30,429 to 27,601 synthesized cells (4,504.7 to 4,169.8 um2).
   * - A fill's wait for writebacks is decided when its line is allocated, and the oldest allocated fill that is
       neither issued nor waiting is issued next. Each ticket entry holds its own fill, and a FIFO of issued
       entries matches the read responses, which return in issue order
     - With every B 96 cycles after its W beat and every R 100 cycles after its AR, 12,000 WRITEs of domains 1
       to 4 to 4,096 lines lost 3 to 111 cycles on 11 of 12 seeds, because fills issued in allocation order
       and the fill at the issue pointer waited for the writeback of its line with up to 14 fills behind it.
       20 of 22 seeds now lose none; seeds 10 and 12 lose 11 and 2 cycles while a hint waits for a set whose
       four ways all wait for updates. ``m_axi_rready`` is low with read data waiting in about 5,000 of
       90,000 cycles, against 17,000 to 20,000. The partition grows from 47,941 to 50,514 synthesized cells
       (13,570 to 13,989 flops), most of it the fills' age matrix.
   * - A hint that finds every way of its set pinned parks in a register of its own while hints of other sets
       go on, and a hint pass that shows a hit, a wait or a clean victim releases its set's lock at the write
       stage
     - The stream of 2,000 WRITEs of domains 1 and 2 to one line lost 172.0 cycles: the two domains' MAC lines
       share a cache set, so their hints alternate and take a pass each, and a hint in a set with a dirty way
       held the set for seven cycles, which with an update's four left no margin. With every B 96 cycles
       after its W beat and every R 100 cycles after its AR, seeds 10 and 12 lost 11.5 and 2.0 cycles while
       one hint waited for a full set and stopped every later hint. Both now lose none. On a scratch copy of
       the run, one line written by three domains loses none, by four domains 1.0 cycle on one of six seeds,
       and by five or more domains thousands of cycles, since their MAC lines then share a set of four
       ways. The partition grows from 50,514 to 51,394 synthesized cells (13,989 to 14,062 flops).
   * - A set takes an operation every two cycles, its stage 1 taking the tag word and way state from the
       write stage ahead, and a hint that finds every way of its home set pinned allocates in the line's
       alternate set, which holds the line until its last pending update has merged
     - WRITEs whose MAC lines share a set took a hint and an update pass of four cycles each, 8 cycles a
       line, and five or more such MAC lines pinned all four ways and ran at four lines per 60 cycles. With
       writes answered in 2 to 8 cycles and reads in 10 to 20, lines L and L + 512 of one domain in turn, and
       one line of domains 1 and 2 in turn, read 8.0006 cycles per line, five lines 512 apart 14.9975, and
       one line of a domain drawn from five 9.10 to 9.14. All now read 7.5000 with no cycle lost (the
       throughput run). The partition grows from 51,394 to 53,489 synthesized cells (14,062 to 14,084 flops).
