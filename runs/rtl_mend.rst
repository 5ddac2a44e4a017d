RTL mend: AXI write order, same-line order, FLUSH counts and throughput
=======================================================================

Four defects were seen at the ports of ``write_engine`` on the RTL that L17, M19 and T27 were built from.
Each got a testbench step that drives the input at the ports and fails on that RTL, and each was mended at
its cause in ``u_mac`` or the top's own logic. The lane's RTL and the shared package did not change.

Causes and changes
------------------

- W waited for the AW handshake (``raise_w`` needed ``aw_done``), which AXI4 does not allow (A3.3.1). A slave
  that raises AWREADY only after it has seen WVALID hung the engine with AWVALID high and no transfer. W is
  now raised once the write's data are registered.
- The top kept a line's address match only while the lane held its header, and the lane frees the header
  once the MAC update is taken. The ciphertext could still wait in ``u_mac``'s line buffer, and the AXI
  master's round robin could then issue a later WRITE's line of the same address, from another lane, first.
  Each line buffer now flags the cycle in which beat 0 arrives, the AXI master compares that address with
  the lines held in the other buffers, and a line waits while an older line of its address is not issued.
  The MAC updates of one line already merge in ticket order, whatever their lanes.
- The order tracker read "passed" from the sign of the 8-bit difference between a retire pointer and a
  FLUSH's count, right only while the pointer is less than 128 past the count. Every flush queue entry now
  keeps a passed bit per lane, and while the flush link is stopped a lane that the head FLUSH has passed
  retires at most 63 writes, so that a FLUSH waiting in the top enters the queue within range.
- One write was open at a time, and a lane's write opened on beat 0 held the channel until beat 1 came.
  Scattered lines, each with a data write and an eviction writeback, then ran at 9.0 to 9.3 cycles per line.
  Only complete lines and ready writebacks now ask; AW issues into a free register every two cycles and W
  follows in AW order with up to two writes waiting. The lane match now ends once the lane has sent the
  ciphertext, new lines go to the ready lane with the fewest headers and two free slots, and two hints may
  be in flight.
- With the keyed workload, 74% of the head's waiting cycles were for the hint link, because a fill waited
  for every writeback in flight with the same low 14 bits of its MAC line address, and the domains' MAC
  regions (2^18 lines apart) share those bits. Fills now compare a 14-bit fold of the whole address.

Testbench runs
--------------

Figures from ``signoff run signoff/write_engine.toml --only bench`` and the runs' own logs. "Before" is the RTL of
commit "Documents: ingress rate while neither store is full ...", "after" the RTL of commit "Merge the fill
fold ...".

.. list-table::
   :header-rows: 1

   * - Run and step
     - Before
     - After
   * - ``backpressure``, slave with AWREADY after WVALID
     - fail: 0 of 40 data writes taken in 3,000 cycles
     - pass
   * - ``backpressure``, same-line rounds behind a FLUSH
     - fail: round 11 of 16 wrote the later data first
     - pass
   * - ``flush_order``, FLUSH behind 600 later WRITEs
     - fail: not complete 5,000 cycles after the release
     - pass
   * - ``throughput``, scattered lines (seeds 1 to 3)
     - 8.84, 9.46, 9.12
     - 7.50, 7.50, 7.50
   * - ``throughput``, 24 hot lines (seeds 1 to 3)
     - 8.10, 8.02, 7.97
     - 7.58, 7.58, 7.56 (fails against 7.5)
   * - ``workload``, keyed lines (seeds 1 to 4)
     - 8.89, 8.72, 9.30, 9.51
     - 7.48, 7.48, 7.48, 7.48
   * - ``latency``, worst of four phases
     - 50 and 84 at one phase
     - 52 and 84

The hot-line miss has three changes behind it (shorter match 8.06, lane choice 7.79, second hint register
7.67, a slot kept for matched lines 7.58, seed 1). In the cycles left the head, which works in acceptance
order, waits for a matched lane whose six header slots are full (44% of cycles). Deeper header queues are
in the lane, whose layout is signed off. Workload seeds outside the run's four, built outside the sign-off,
read 7.48 to 7.60 (seeds 8, 10, 11, 14 and 16 over 7.5), with the round units 99% busy.

Distributor passing
-------------------

The distributor now keeps up to four WRITEs behind a head WRITE, and while the head waits for the lane that
holds its line, the oldest of them that has a lane and shares no line and no MAC slot with a WRITE ahead of
it leaves first. Only WRITEs that will not be dropped are taken behind the head, so no other packet changes
order. A keyed line takes a lane only with two free header slots there, matched or not, and the MAC base is
read with the hash key at header beat 1. From ``signoff run signoff/write_engine.toml --only lock,design,bench``
on the merged RTL: 24 hot lines 7.50 on seeds 1 to 3 (7.58, 7.58, 7.56 before), scattered lines 7.50,
workload 7.49, 7.48, 7.48, 7.48, latency 52 and 84, and all twelve runs pass. Coverage passes at every level
(lane and MAC partition 100% of lines and branches, ``--only lock,design,coverage``). The top's cells after
the change were not counted, and the layouts above are of the RTL before it.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - ``mac_partition``
     - 40,364
     - 41,341
     - 6,144.2
     - 6,281.4
   * - ``write_engine`` (own logic)
     - 24,472
     - 25,445
     - 3,794.6
     - 3,902.9

Layout
------

The new areas give a row height of 123.66 um (L17: 123.12 um), a lane of 159.30 um and a die of 568.86 x
284.58 um. The lane (L18, six threads) reached -2.3 ps of setup after the tree, but its global route was
still removing overflow at its 32nd extra iteration after 114 minutes. The MAC partition's placement (M25, five
threads) was still legalizing after two hours, with 4,599 cells moved off the SRAMs. Both were stopped, and
no level of the mended RTL has a layout.

The placement that stopped M25 is the partition's known instability. The log of the same stage in a clean
checkout on six threads::

   [INFO RSZ-0034] Found 23363 slew violations.
   [INFO RSZ-0038] Inserted 73336 buffers in 22663 nets.
   [ERROR GPL-0301] Utilization 105.805 % exceeds 100%.
   Incremental placement stopped: GPL-0301
   [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.

Legalization then made no progress in 20 minutes and was stopped. One trial kept no resizing from the
timing-driven global placement (``-keep_resize_below_overflow 0``, the cause named for J4): its repairs fell to
27,251 buffers at the first virtual repair, but the placer diverged at iteration 3,140 (GPL-0305), so the
setting was not kept. The test command now checks the partition's constraints and taps on its power grid
database.

Outline kept and MAC placement mended
-------------------------------------

The lane's RTL did not change, so the rows now keep its height of 123.12 um, the lane keeps L17's outline
(160.00 x 123.12 um) and the MAC partition is held to its die area goal of 27,640 um2 (224.48 um wide, 227.23
um at 52%). The die is 568.48 x 284.31 um, with a south strip of 26.07 um. A floorplan stage now hashes its
own outline, not the other levels' netlists.

Probes of the MAC partition's global placement on the new outline (two threads each, from the power grid
database, judged by the wire after global placement and the electrical repair that follows it):

.. list-table::
   :header-rows: 1

   * - Probe
     - Global placement
     - Wire after it
     - Repair after it
   * - A, the flow's recipe
     - finished, HPWL up from 0.53 to 2.27 million um after the fences' groups were placed
     - 2,163,496 um
     - 20,361 slew violations, 68,068 buffers
   * - B, no timing
     - overflow held at 0.33 from iteration 520, HPWL 5.7 million um, stopped
     - -
     - -
   * - C, timing, repairs kept below 30% overflow
     - reverted at 0.133 overflow (GPL-0999)
     - 579,959 um
     - 1,907 violations, 4,713 buffers
   * - D, no timing, no fences
     - converged at iteration 501
     - 414,621 um
     - 6,431 violations, 29,376 buffers
   * - F, timing, no fences
     - reverted at 0.195 overflow
     - 566,543 um
     - not read

The placer runs away once the fenced groups are placed, with or without timing, so the flow now holds a
level's fences back from the global placement (``fences_at_legalization``), puts each fenced cell at the
nearest point of its fence, moves the other cells out of the fences and restores them for legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Recipe
     - Setup after placement
     - Utilization, cells
   * - M28
     - no timing, fences held back (five threads, 38 minutes)
     - -438.6 ps, TNS -447,783.9 ps
     - 59.6%, 85,807
   * - M29
     - timing, repairs kept below 30% overflow, fences held back (four threads, 50 minutes)
     - -176.4 ps, TNS -917.6 ps
     - 52.5%, 69,777

M29's placer still reverts at 0.195 overflow and legalization takes the rest. An early sign-off run on M28's
placement passed (lock, placement, exceptions, constrained, sdc); M29 was not given one. Neither was routed.
M29's recipe is the flow's; M29 ran in its own build with the settings committed after it, which differ from
it only in the setup's comment.

.. image:: images/mac_partition_place_m29.png
   :width: 360

The lane's run L19 on L17's outline (five threads) met setup after the tree (-5.0 ps, hold +8.0 ps,
51,536 cells at 46.8%), but its global route was still removing overflow at its 44th extra iteration and was
stopped. L17 had 46,365 cells, so the flow of that commit no longer repeated L17's placement of the same
netlist.

Lane layout of the mended RTL
-----------------------------

L19's placement log showed the cause. The incremental placement that puts back the cells taken off the key
SRAMs grew the wire from 267,078 to 322,611 um, and the rule that discards an incremental placement with more
than 10% more wire, which came in for the MAC partition after L17, put those cells back::

   Incremental placement discarded: wire grew by more than 10%
   Cells moved off macros: 1496
   Setup after legalization: WNS -189.3 ps, TNS -17339.8 ps

The repair buffers of the timing-driven pass stayed where it had put them, on the SRAMs, and legalization
paid for it. The lane now keeps its incremental placement up to 50% more wire, and every level pins its
stages' thread counts, since L16 ran on six threads and L19 on five. Run L20 is the committed flow from
synthesis on six threads in the project's build:

.. list-table::
   :header-rows: 1

   * - Stage
     - L20
     - L16 and L17
   * - placement
     - +5.7 ps (-22.6 ps before the last repair), 41,977 cells, 40.4%
     - +5.7 ps (-22.6 ps), L16
   * - tree
     - 45,468 cells, 43.1%
     - 45,468 cells, L17
   * - global route
     - +4.3 ps, hold +5.6 ps, 46,365 cells, 43.7%
     - +4.3 ps, +5.6 ps, 46,365 cells, L17
   * - detailed route
     - 10,962, 1,199, 599, 11, 5, 5 and 0 violations in seven passes, 18.0 GB at the peak (2 h 3 min beside
       two other runs)
     - seven passes, no violation, L17
   * - ECO
     - 44 flavour swaps, setup +9.4 ps, hold +0.8 ps (flow extraction)
     - 

The finish stage's layout picture is byte for byte the picture of L17 (``images/crypto_lane_route_l17.png``).
The lane's whole sign-off run on L20 and the present RTL (``signoff run signoff/crypto_lane.toml -j 8
--record``, 21 minutes beside the MAC partition's global route) ended::

   SIGNOFF PASS crypto_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are L17's but for power (29.7 mW against 28.6 mW), whose activity comes from the bench of the
present RTL: setup +10.8 ps, hold +1.5 ps, 7,111.5 um2 of cells, 364,720 um of wire, 39,209 timed endpoints,
36,242 synthesized cells.

MAC partition tree and global route
-----------------------------------

Run M30 built the tree on M29's placement (six threads). Setup read -223.9 ps after the tree (1,193
endpoints, worst at ``ct_ready[0]``), and the stage's setup repair had not finished its first iteration
after 95 minutes; a stack of the process showed the timer's arrival updates. The stage was stopped, the
partition's routing settings now skip the setup repair after the tree, and the stage ran again in 11 minutes:
the hold repair reached its buffer cap (RSZ-0060) at -33.9 ps, with 79,428 cells.

The flow's global route was still removing overflow at its 45th extra iteration, after 95 minutes, and was
stopped (M19 on J3 needed 8). A probe on the same tree database, with the partition's adjustments and ten iterations that
allow congestion, shows why:

.. list-table::
   :header-rows: 1

   * - Figure
     - M30 probe
     - M19 (J3)
   * - wire at global route
     - 1,222,974 um
     - 790,084 um
   * - overflow after the iterations
     - 1,328 edges (M3 450, M5 472, M4 179, M6 168, M2 59)
     - none after 8

Of the 851 overflowing gcells, 859 units of overflow lie in one window, x 180 to 224 um and y 103 to 113 um,
under lane 1's line buffer band at the north-east corner, and all but 26 of them are vertical. The nets
through them are mostly the ``ct_data`` nets of lane 1's pins and the beat register's outputs on their way
south to the low half of the line slot and the AXI master. The rest lie along the west SRAM column (x 40 to
80 um). The whole placement carries half again as much wire as J3's. The half-perimeter wire of M29's
placement, counted by each net's driver, is 835,752 um, of which the nets that touch the 1,886 fenced cells
hold 57,547 um (6.9%) and the nets driven by buffers hold most:

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
     - Wire (um)
   * - placement repair buffers (``place*``)
     - 12,774
     - 322,351
   * - long-wire buffers (``wire*``)
     - 14,592
     - 248,658
   * - synthesized cells (``_*_``)
     - 26,282
     - 86,726
   * - input ports
     - 2,194
     - 28,593
   * - data SRAM outputs
     - 512
     - 27,887

Followed back through the buffers to the cell that drives them, the buffered nets come mostly from
synthesized cells (207,538 um) and from the line buffers (204,631 um, the beat registers' outputs on their
way from the fenced bands to the low half of the line slots and the AXI master), then from the ``ct_data``
ports (31,598 um) and ``ct_addr`` ports (16,913 um). No such count was made on J3, so which of these grew
was not traced. M30 was not routed, and the probe's figures are its only global route.

``make eco-revb-crypto_lane`` was then started on L20 and its sign-off (six threads). Its first round made
the changes of LBM's first round on L17 (124 cells added, 748 resized, 237 nets to route) and its route
passes read 10,997 and 1,282 violations, as LBM's did. It was stopped in the third pass of that route, so
revision B has no sign-off run on L20's build and LBM stays the lane's revision B record.

Throughput with memory at 20 to 100 cycles
------------------------------------------

The workload's figure was read over the 100th to the 600th data write after a core reset. The 4,096 lines
of four domains fall in 2,048 MAC lines against 256 cached ones, so the cache only begins to evict at
about the 300th WRITE, and half the window was easier than the steady state. The workload now times 2,000
lines from the 1,000th data write (the mean of eight windows whose starts cover one period of the lanes'
data write pattern, since a single window read up to 0.005 long or short by where its ends fell), and the
throughput run has a step with B presented 20 to 96 cycles after the W beat and R 20 to 100 cycles after
the AR: 4,000 keyed WRITEs on 4,096 lines and then 4,000 on random lines below 2^40, timed from the 500th
to the 3,500th acceptance of each stream, which fails above 7.5.

A probe of ``u_mac`` on that input (a scratch copy of the bench, 2,000 lines from the 1,000th acceptance)
showed the hint path carrying one hint per 7.58 cycles. ``m_axi_rready`` was low with data waiting in 58%
of the cycles, since the read response register held each fill's data until its fourth quarter was
written, so a fill left the fill table at best six cycles after the previous one. With that register
freed at issue, the fill table was still full in 8% of the cycles, the hint did not fit the SRAM
reservations in 7% and waited for writeback space in 7%. In the bursts that still lost lines, the ticket table was full
and the hint lost the arbiter to updates, for some 80 cycles at a time, until every lane was down to two
or three headers and one of them ran dry.

.. list-table::
   :header-rows: 1

   * - RTL
     - Step, 4,096 lines (seeds 1, 2)
     - Step, random lines (seeds 1, 2)
     - Workload (seeds 1 to 4)
   * - before ("Testbench: the workload figure is read in the steady state ...")
     - 7.6290, 7.5853
     - 7.7793, 7.7530
     - 7.5950, 7.6145, 7.5655, 7.5865 (single window)
   * - fill line register
     - 7.556, 7.549 (scratch probe)
     - 7.561, 7.564 (scratch probe)
     - -
   * - and 32-entry fill and writeback tables
     - 7.5000, 7.5030
     - 7.5000, 7.5000
     - 7.4980, 7.5015, 7.4980, 7.5010 (single window)
   * - and 32 ticket entries, the hint view behind a popped head, hints and updates in turn
     - 7.5000, 7.5000
     - 7.5000, 7.5000
     - 7.5000, 7.5000, 7.5000, 7.5000

The last row comes from ``signoff run signoff/write_engine.toml --only lock,design,bench,coverage,mutants``
on commit "MAC cache: 32 ticket entries ..." (bench 16 of 16, coverage passes, mutants 28 of 30 and 19 of
20, latency 52 and 84) and from the bench with the workload's eight windows (``--only bench``). Scratch runs
of the same step on 16,000 WRITEs read 7.5000 over the 1,000th to the 15,000th acceptance on seeds 1 to 6,
with no 1,000-line window over 7.5; without the turns in the arbiter, seed 6 lost 10 cycles. With the fill
line register and 32 writeback entries but 16 fill entries, the 4,096-line stream read 7.504 to 7.540 on
eight seeds (scratch). The MAC partition grows
from 41,341 to 48,141 synthesized cells (6,281.4 to 7,337.5 um2), and the runs of the bench take 58 s in
all, against 26 s before. The 24 hot lines with fast memory read 7.5000 over 3,000 acceptances (seed 1); scratch runs of 7,000 lines read 7.4993 to 7.5020 on eight
seeds before the ticket and arbiter changes and were not repeated after them.

MAC partition placement on the present RTL
------------------------------------------

M29's extra wire was traced on placed databases by following each buffered net back to its root driver
(probes P1 to P6, two to four threads, with global-route probes of ten iterations at the partition's
adjustments). M29's recipe on the RTL before the mend (P3) repeats M29 step for step: 27,350 buffers kept at
0.194 overflow, 11,537 more once the fenced cells were moved into their fences, 70,278 cells and -110.2 ps.
The line buffers' beat registers and low halves are pulled to the write data pins while the fences are
held back, the repairs are built for those places, and the cells then move up to 200 um. The RTL's new
same-line compare in ``axi_master`` (689 cells, the address bits' loads from 448 to 1,251) adds about 1% of
logical wire. M19's own recipe, with the fences in the global placement, runs away on both netlists once
the last fence region is placed (P1: 0.60 to 1.52 million um, then the divergence check went back to
iteration 313, which is M19's placement; P2: 2.41 million um and still falling in overflow, stopped).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and recipe
     - Cells
     - Utilization
     - Setup
     - Global-route probe
   * - P1
     - RTL of M19, fences in the global placement
     - 59,337
     - 46.3%
     - +0.2 ps
     - 810,296 um, no overflow
   * - M29
     - RTL before the MAC cache change, fences held back
     - 69,777
     - 52.5%
     - -176.4 ps
     - 1,098,645 um, 107 edges
   * - P6
     - as M29, fenced cells fixed in their fences through the global placement
     - 57,042
     - 44.9%
     - -36.8 ps
     - 916,703 um, 282 edges (way 1 to tag SRAM gap)

The flow now fixes the fenced cells in their fences for the global placement (``fence_cells_fixed``). Run
M32 is that recipe on the present RTL (48,141 synthesized cells, four threads). Its global placement ran
away as P2's did (1.98 million um at 0.199 overflow, iteration 426), and the second timing-driven pass
inserted 120,766 buffers; the incremental placement stopped at 131.9% utilization (GPL-0301) and the run was
stopped in legalization. Two probes on the same netlist ended the global placement earlier:

.. list-table::
   :header-rows: 1

   * - Probe
     - End of global placement
     - Repair after it
     - Outcome
   * - ``-overflow 0.2``
     - iteration 426, 1.98 million um (ran away)
     - 139,355 buffers in 19,611 nets
     - 131.0% at the incremental placement, 22,352 cells moved off the SRAMs, stopped in legalization
   * - ``-overflow 0.25``
     - iteration 350, 557,568 um
     - 46,781 buffers in 5,977 nets
     - 77.1% at the incremental placement, whose wire grew from 690,962 to 1,047,134 um and was discarded;
       11,333 cells moved off the SRAMs, stopped in legalization

Ending at 0.25 overflow avoids the runaway, but the electrical repair that follows still buffers a
placement that the incremental placement cannot spread. Why the new netlist needs so many more buffers
than P6's was not traced, and no placement of the present RTL was finished, so the partition has no tree,
route or sign-off run, and the top was not placed again.

The repair after a placement that ends at 0.25 overflow was traced on a copy of the placement stage (probe,
two and three threads). The placement had stopped before its second, kept timing-driven pass, so only the
plain electrical repair ran, and it puts a repeater on about every 9 um of long wire: 46,781 buffers, of
which the line buffers' beat and address registers take 19,384. The netlist before the MAC cache change
gives 43,358 at the same recipe, so the change costs about 8% of them. P6 had reached that timing-driven
pass, whose rebuffer leaves a fraction of its buffers. The pass now runs at 0.27 overflow, before the
placement ends at 0.25 (``-timing_driven_net_reweight_overflow {64 27}``). Run M33 is the committed flow on
four threads with that setting:

.. list-table::
   :header-rows: 1

   * - Step
     - M33
   * - timing-driven pass at 0.264 overflow
     - 38,909 buffers inserted, most removed again by its rebuffer
   * - end of global placement
     - iteration 353, 0.2375 overflow
   * - setup after the repair, after legalization, after the last repair
     - -72.3 ps, -93.5 ps, -72.0 ps (stage report -73.8 ps, TNS -87.8 ps)
   * - cells, utilization, hold
     - 66,573, 52.7%, +20.0 ps (69 slew violations)

.. image:: images/mac_partition_place_m33.png
   :width: 360

M33 misses the placement mark of -50 ps by 24 ps. Its tree stage (six threads, 11 minutes, hold repair
alone) read setup -160.2 ps after the tree (TNS -31,791.2 ps) and stopped its hold repair at the buffer cap
(RSZ-0060) with 8,769 hold buffers, at -62.7 ps (stage report: setup -160.6 ps, hold -52.0 ps, 78,266
cells, 58.8%, 592 slew violations). No global route, detailed route or sign-off of it was run, and the top
was not placed against it.

MAC partition tree with clock gate copies
-----------------------------------------

M33's tree missed setup at the clock gates' enables and hold at the scan inputs for one reason. The
tree builder hangs every clock gate on the macros' tree and builds the gate's own subtree below it, so a
gate of many registers is clocked as early as that subtree is deep. Latencies at SS on M33's tree
database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - M33
     - Copies of at most 16 registers (probe A)
   * - registers, mean
     - 438.6 ps
     - 411.1 ps
   * - registers, range
     - 379.9 to 490.2 ps
     - 354.5 to 444.6 ps
   * - clock gates
     - 289, 237.9 to 399.5 ps
     - 904, 269.6 to 360.5 ps

The worst setup path after M33's tree ran from a line buffer register clocked at 521.7 ps to the low
slot's gate clocked at 225.2 ps (326.5 ps of setup skew). Hold after the tree read -91.1 ps at 7,022
endpoints, most of them scan inputs fed by a neighbour on another gate's subtree, and the repair reached
its buffer cap at -62.7 ps.

The tree stage now copies every gate of more than 16 registers, one copy for each group of up to 16
registers (cut by halving along the group's longer side), on the same clock, enable and test enable,
and buffers the enables before the tree. Probes on M33's placement, six threads each:

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup after the tree
     - Hold after the repair
     - Setup after its repair
   * - M33 tree (no copies)
     - -160.2 ps
     - -62.7 ps (cap, 8,769 buffers)
     - not run
   * - A, copies, enables not buffered
     - -409.0 ps (enable of 20 copies on one INVx1, 942 ps slew)
     - -16.4 ps (cap, 8,974)
     - not run
   * - B, as A with the gates clustered by 12 within 40 um
     - -442.9 ps
     - not read
     - not run
   * - C, copies, enables buffered (1,680 buffers)
     - -219.2 ps (AXI load gate's enable through four buffers)
     - -13.2 ps (cap, 9,175)
     - not run
   * - A2, as C with the setup repair after the tree
     - -219.2 ps
     - -16.7 ps (cap, 9,173)
     - -57.6 ps, TNS -1,278.5 ps, in 25 minutes (worst ``scan_out[11]``)

Copies make the enables longer, which the setup repair takes back, and they take most of the hold
misses away. The setup repair after the tree, left out since M30, runs again. B's clustering is not kept.
The tree of the sign-off run has not been read yet, and none of these probes was routed.

A global-route probe of probe A's tree database (ten iterations allowing congestion, three threads, nine
minutes) left 2,436 gcell edges short, 1,216,829 um of wire, 2,331 of the edges vertical and nearly all at
x 0 to 40 um, y 95 to 111 um, under lane 0's line buffer band. Cell area per 10 um square there was 85 to
97%, against the placement's density target of 0.65: 284 flops of the update queues and 78 of the order
tracker's lane entries sit under lane 0's pins. The placement had not spread them. Its global placement
ends at 0.25 overflow, the repair after it adds some 19,000 buffers, and the incremental placement then
began at 0.333 overflow with its density penalty started afresh at 4.4e-11, so it ended its 300 iterations
at 0.326::

       0 |   0.3329 |  6.641058e+05 |   +0.00% |  4.42e-11 |
     290 |   0.3259 |  6.727706e+05 |   +0.67% |  3.34e-06 |
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 300.

The incremental placement now always runs on the partition, starts from the penalty at which the global
placement ended (``-init_density_penalty 5e-6``) and stops at 0.10 overflow. On the same netlist (probe P1,
four threads) it went on past its first 300 iterations and reached 0.099 at iteration 507, with 1% more
wire (712,723 to 719,971 um). Setup after the placement's repair read -110.5 ps and after legalization
-220.7 ps, against M33's -72.3 and -93.5 ps, since the spread cells stand further apart.

The scan stitching cut the 13,557 flops into 24 chains of 566 or 567, over the plan's 500 a chain, so the
partition now has 28 chains. Chains also start and end at the flops nearest their own ports: a band under
an SRAM ended 50 to 90 um from its ports in the gaps between the SRAMs, and its ``scan_out`` path missed the
functional budget (-73.8 ps after M33's placement at ``scan_out[11]``, whose last flop stood at x 127.6,
y 69.9 um under the tag SRAM).

P1's placement ended at -50.3 ps (TNS -889.2 ps, hold +17.4 ps, 69,625 cells, 54.6%) after the
placement's last setup repair, against M33's -73.8 ps and 66,573 cells. Global-route probes of the two
placements (ten iterations allowing congestion, four threads):

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Wire
   * - M33
     - 84 edges (M5 42, M3 34)
     - 1,018,433 um
   * - P1
     - none
     - 992,713 um

P1's tree stage (copies of every gate, six threads) read -207.3 ps after the tree, and its setup repair
spent 30 minutes on its first endpoint, the enable of the AXI read data gate's 32 copies, which is fed by
``m_axi_rvalid`` (RSZ-2021, no viable buffering), so it was stopped. The capture gates, whose enables come
straight from the pins, are no longer copied.

.. image:: images/mac_partition_place_p1.png
   :width: 360

RTL comparison of the present netlist
-------------------------------------

The ``rtl`` check failed on M33's tree database, and on a floorplan database of the same netlist::

   fail registers: 2865 of 13490 registers' next states differ from the RTL: u_mac_cache.hint_wait_set_q,
   u_mac_cache.issued_from_q, u_mac_cache.lock_valid_q, cpl_domain[0], cpl_domain[1] and 2860 more
   note: 118 registers of the RTL have no partner: u_mac_cache.lock_valid_q[5], ...

Synthesis merges equal flop bits of different registers: ``lock_valid_q[1]`` to ``[3]`` into the stage
valid registers, ``issued_from_q`` into the ticket queues' pop, ``stage3_set_q`` into the writeback
buffer's line address and the flush queue's valid into the tracker's count valid. The holes they leave in
their vectors are then taken for recoded state machines, and every register that they feed goes unproved,
the SRAM address inputs among them. The RTL of commit "MAC cache: 32 ticket entries ..." (``ENTRIES`` 24
to 32) is the first that fails; with 24 entries the same merges passed. The partition's synthesis now keeps
every register bit as a flop of its own (``keep_register_bits``), which adds the 13 merged flops (47,936
cells, 13,570 flops). On its floorplan database::

   PASS  size         2 of 2 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  rtl          6 of 6 items passed, 180 s

The lane's and the top's synthesized netlists are unchanged by it (same sha256).

Run M36: the present RTL with copies, guarded repairs and 28 chains
-------------------------------------------------------------------

M36 is the committed flow from synthesis (six threads, the placement on four) at commit "Tree stage: the
MAC partition's setup repair keeps the repeaters ...", on the RTL with 28 MAC scan chains and the
synthesis that keeps every register bit (47,936 cells). The chains hold 486 or 487 flops.

.. list-table::
   :header-rows: 1

   * - Step
     - M36
   * - incremental placement
     - 684,649 to 721,380 um of wire, stopped at 0.10 overflow
   * - setup after the repair, after legalization, after the last repair
     - -84.4 ps, -107.1 ps, -37.5 ps (stage report -37.6 ps, TNS -59.6 ps)
   * - cells, utilization, hold after placement
     - 68,806, 54.1%, +17.6 ps
   * - tree: copies
     - 90 gates, 448 copies
   * - setup after the tree, after its setup repair
     - -232.8 ps (the AXI load gate's enable), -33.3 ps (TNS -74.1 ps, five endpoints, worst ``m_axi_wvalid``)
   * - hold after the tree, after its repair
     - -64.3 ps, -12.7 ps
   * - tree stage report
     - setup -108.6 ps, TNS -33,260.7 ps, hold -12.7 ps, 85,698 cells, 63.5%, 574 slew violations

.. image:: images/mac_partition_place_m36.png
   :width: 360

The hold repair after the tree took the link inputs' setup from about 0 to -108.6 ps. Their registers
capture straight from the pins, whose input delays lie between 0 and 750 ps of the registers' mean
arrival, so at SS their setup has little room and at FF their hold has little: without the repair's 3,828
buffers on those inputs the links read -0.4 ps of setup at SS and -64.4 ps of hold at FF (lane 2's
``last_q``), and the repair put up to three BUFx2 on one input, each about 50 ps at SS. On a copy of M36's
tree database with only those buffers removed, a second hold repair (10 ps margin, ``-setup_margin 0``)
left the links at -28.5 ps of setup and -16.7 ps of hold with 4,684 buffers, and with no hold margin at
-17.2 ps and -16.7 ps with 4,198. The whole tree stage with the same guard (run M37 on M36's placement,
six threads) ended exactly as M36 (-108.6 ps, hold -12.7 ps, 85,698 cells), so the guard is not kept,
and why the second repair on the links alone did better was not traced.

M36's global route (six threads, 31 minutes with pin access) converged after 21 rip-up iterations with no
overflow and 1,210,876 um of wire (M2 62.0%, M3 52.5%, M4 57.4%, M5 29.8%, M6 49.0%), the first converged
global route of the present RTL. A probe of the same tree database after ten iterations had left 65 edges
short, 55 of them at x 180 to 210 um, y 100 to 110 um under lane 1's band. Timing on the routed guides is
far from the tree's::

   Setup at global route: WNS -343.2 ps, TNS -85691.7 ps
   Hold at global route: WNS -200.0 ps

Two paths show the causes. The worst setup path, ``ct_data[475]`` into lane 1's beat register, carries a
hold buffer that drives 42.8 fF at 355.6 ps of slew into the fenced register (122.6 ps and 131.7 ps at
SS). The worst hold path, ``mac_value[75]`` into lane 1's update queue, is clocked at 675.9 ps against
414 ps after the tree: the leaf buffer ``clkbuf_leaf_37_clk_core`` takes 263.6 ps on 18.0 fF. Its sinks
lie within 9 um of it, but its route guides run 43 um, and the hold buffer's sink stands 31 um away while
its guides run 292 um. Both nets lie in the north-east corner, where the lane 1 band, lane 3's strip and
the two lanes' pins meet and where the rip-up iterations removed the last overflow by detours.

M36's detailed route (six threads) ended its first pass after 66 minutes with 135,502 violations and a
peak of 26.8 GB, against 67,981 in M19's first pass on the RTL before the mend. With passes of that
length it could not finish in the session and was stopped in its second pass, so no marker report was
written and the violations were not located.

Probe P2: corner density
------------------------

P2 is M36's netlist and flow with two placement blockages of 50% density, 30 um deep under the north
bands of lanes 0 and 1 between the side edges and the outer ways, held through the global and
incremental placements and released before legalization (a scratch floorplan, four and six threads).
Cell area per 10 um square there fell from 55 to 81% (M36) to 30 to 50% at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - M36
     - P2
   * - setup after placement (stage report)
     - -37.6 ps (TNS -59.6 ps)
     - -48.4 ps (TNS -75.3 ps)
   * - tree stage: setup, TNS, hold
     - -108.6 ps, -33,260.7 ps, -12.7 ps
     - -72.8 ps, -9,347.9 ps, -20.4 ps
   * - cells, utilization after the tree
     - 85,698, 63.5%
     - 84,892, 63.2%
   * - global-route probe of the tree (ten iterations)
     - 65 edges, 1,193,789 um, at x 180 to 210 um, y 100 to 110 um
     - 73 edges, 1,094,514 um, along x 60 to 70 um in the south half
   * - global route
     - converged after 21 iterations, 1,210,876 um, setup -343.2 ps (TNS -85,691.7 ps), hold -200.0 ps,
       2,134 slew violations
     - converged after 15 iterations, 1,095,321 um, setup -178.7 ps (TNS -42,731.6 ps), hold -76.3 ps,
       741 slew violations

The corner blockages are now part of the partition's floorplan. P2's worst setup path at global route runs
from lane 2's ``high_held_q`` at the west strip to the AXI master's ``w_source_q``, and its worst hold path
from ``mac_value[136]`` into lane 2's update queue. P2 was not routed.

.. image:: images/mac_partition_place_p2.png
   :width: 360

Run M38 is the committed flow at commit "README: M36's route is not finished" from the floorplan through
the global route (four threads for the placement, six for the rest). It repeats P2 at every stage:
placement -48.4 ps (TNS -75.3 ps), tree -72.8 ps and hold -20.4 ps, global route converged after 15
iterations with 1,095,321 um, -178.7 ps and hold -76.3 ps. Both worst paths at global route come from the
clock: lane 2's ``high_held_q`` at the west strip is clocked at 570.1 ps at SS against the AXI master's
434.3 ps, and lane 2's update queue at 351.5 ps at FF against the input delay's 240.0 ps. M38 was not
routed.

Lines of one address in any lane
--------------------------------

WRITEs to a few lines ran at one lane's rate. A WRITE to a line that a lane still held went to that lane,
and the match lasted until the lane had sent the ciphertext, so the WRITEs of one line were served at one
line per 30 cycles and the other lanes ran dry. The throughput run now counts cycles lost against a grid of
7.5 cycles (the least lag behind the grid among the last 200 acceptances of a window, less the least among
the first 200), since the lanes take four lines in a pattern that repeats every 30 cycles and one gap can
read a cycle long with nothing lost. Its new streams (seed 1, writes in 2 to 8 cycles, fills in 10 to 20,
domains 1 and 2, 200th to 1,800th acceptance) read:

.. list-table::
   :header-rows: 1

   * - Lines in the set
     - Before, cycles lost
     - After, cycles lost
   * - 1
     - 4,528.5 (800 WRITEs; 30.0 cycles per line)
     - 172.0 (2,000 WRITEs), then 0 after the MAC cache change below
   * - 4
     - 2,035.0
     - 0
   * - 8
     - 484.5
     - 0
   * - 16
     - 14.5
     - 0
   * - 24 (the older step, 500th to 3,500th)
     - 0
     - 0

Every WRITE now goes to a ready lane with two free header slots, the one with the fewest headers where it
can. A line issued to a lane records the header slots of the other lanes that hold a line of its address
fold whose ciphertext beat 0 has not left, and the top passes ``u_mac``'s ``ct_ready`` to the lane only
while no beat that a permit can carry is beat 0 of a line with an open record. ``u_mac``'s AXI master
orders the lines of one address by the arrival of beat 0, so a record closes on the earlier line's beat 0.
Closed on beat 1, the writes of one domain-0 line followed each other every 6.99 cycles (gaps of 13 cycles
180 times); closed on beat 0, every 5.50. The passing of up to four WRITEs behind a waiting head can no
longer fire and was taken out, and the top's own logic goes from 30,429 to 27,601 synthesized cells. With
the gate forced open, the assertion ``beat_zero_waits_for_order`` fired and the bench's data checks failed
on lines of one address written out of order. The message model now sends a line to either lane and lets
its ciphertext leave only after every earlier line of its address; ``make model`` finds no error, and with
that guard taken out it stops after 9 steps with "data lines written out of acceptance order".

Fills out of allocation order
-----------------------------

With every B presented 96 cycles after its W beat and every R 100 cycles after its AR, 12,000 WRITEs of
domains 1 to 4 to 4,096 lines lost cycles on most seeds. Fills issued in allocation order, and the fill at
the issue pointer waited for the writeback of its own line, which had just been evicted and was hit again,
with up to 14 fills behind it. The updates that waited for those fills then stood at the heads of all four
lanes' update queues, the header slots stayed full and the head WRITE waited. A fill's wait is now decided
when its line is allocated (the youngest pending writeback of its address fold), each ticket entry holds
its own fill, an age matrix picks the oldest fill that is neither issued nor waiting, and a FIFO of issued
entries matches the read responses. Scratch copies of the step (1,000th to 11,000th acceptance):

.. list-table::
   :header-rows: 1

   * - Seeds
     - Before, cycles lost
     - After, cycles lost
     - ``m_axi_rready`` low with data waiting, before and after
   * - 1 to 6
     - 11.0, 3.5, 111.0, 3.0, 35.5, 29.0
     - 0 on each
     - 17,014 to 19,915 and 4,865 to 5,566 cycles of about 90,135
   * - 7 to 12
     - 51.5, 0.0, 66.5, 61.5, 46.5, 39.5
     - 0, 0, 0, 11.0, 0, 2.0
     - the same ranges
   * - 13 to 22
     - not run
     - 0 on each
     - 4,802 to 6,408 after

Only 227 of about 10,500 fills waited for a writeback on seed 12. The losses left on seeds 10 and 12 came
from a hint that waited 65 to 82 cycles for a set whose four ways all held lines waiting for fills or
updates (set 54 on seed 10: three misses allocated within 36 cycles). The synthesized partition grows from
47,941 to 50,514 cells (13,570 to 13,989 flops), most of it the age matrix. The
assertion ``p_fill_issued_once_ready`` and the bench's own check fired with the wait forced off.

Hints on a shared set
---------------------

Two causes were left in ``u_mac``. Domains 1 and 2 writing one line have MAC lines in one cache set, since
the bases lie 2^18 lines apart, so their hints alternate between two MAC lines and the shortcut for the
last committed hint's line does not apply. A hint pass in a set with a dirty way held the set lock through
stage 6 even when the compare showed a hit, so a line cost an update of four cycles and half a hint pass of
seven, exactly 7.5 cycles. A hint that found its set full waited at the head of the hint queue and stopped
every later hint. Once the compare shows a hit, a wait or a clean victim, the lock now ends at the write
stage, and a hint that finds every way pinned parks in a register of its own, with a reserved ticket entry,
while the hints of other sets go on. Scratch copies of the run (cycles lost, seeds as listed):

.. list-table::
   :header-rows: 1

   * - Stream
     - Before
     - Lock change only
     - Both changes
   * - 1 line, 2 domains, seeds 1 to 3
     - 84.5, 4.0, 77.0
     - 0, 0, 0
     - 0, 0, 0
   * - 1 line, 3 domains, seeds 1 to 3
     - 1,585.5, 1,688.0, 1,821.0
     - 0, 0, 0
     - 0, 0, 0
   * - 1 line, 4 domains, seeds 1 to 6
     - 2,358.0 to 2,496.5 (seeds 1 to 3)
     - 1.0, 0, 0 (seeds 1 to 3)
     - 1.0 on seed 1, 0 on seeds 2 to 6
   * - 1 line, 5, 8 and 11 domains, seed 1
     - 5,958.0, not run, 8,472.5
     - not run
     - 2,171.0, 5,327.5, 6,777.5
   * - B 96 and R 100, seeds 10 and 12
     - 11.5, 2.0
     - 11.5, 2.0
     - 0, 0
   * - B 60 and R 100, seed 10; B 96 and R 80, seed 10
     - 7.5; 5.0
     - 7.5; 5.0
     - 0; 0

Five or more MAC lines in one set do not fit its four ways, so a line written by five or more domains whose
MAC lines share a set keeps missing and evicting, and its stream loses cycles. Four domains on one line
need about 7 of every 7.5 cycles of the set, and one seed of six loses a cycle. Both stay listed. The
partition grows from 50,514 to 51,394 synthesized cells. Neither protocol model contains the parking
register.

From ``signoff run signoff/write_engine.toml --only bench`` on commit "MAC cache: a hint that finds its set
full parks ...", the bench passes all twelve runs: every throughput step reads 7.5000 cycles per line with
no cycle lost, the workload 7.5000, and the latency run 52 and 84.

Run M38's detailed route
------------------------

M38's global route (the committed flow before the RTL changes above, whose MAC netlist they change) was
routed on six threads in a folder of its own, to see whether the router converges on the present floorplan.
Its first three passes took about an hour each at 26 to 28 GB, and the route was stopped after the third:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Shorts (M2, M3, M4)
     - End-of-line keep-out (M2, M3, M4)
   * - 0
     - 87,306
     - 9,389, 7,150, 4,672
     - 15,321, 7,563, 8,829
   * - 1
     - 52,938
     - 4,455, 5,114, 3,489
     - 6,627, 5,356, 7,929
   * - 2
     - 50,400
     - 4,066, 4,889, 3,287
     - 5,959, 4,848, 7,926

M36's first pass had left 135,502. The markers fall as M19's did on the RTL before the mend (67,981, 38,232,
36,878, 22,419, 19,522 and 17,564 in six passes), and the third pass gained 5%. The route's wire is 950,968 um
against the global route's 1,095,321 um. Where the markers lie was not read. The partition's routing row stays
open with M18's 13,102 markers as its best figure.

Run M40: the present RTL through the global route
-------------------------------------------------

Run M40 is the committed flow at commit "MAC cache: a hint that finds its set full parks ..." from synthesis
through the global route (four threads for the placement, six for the rest). The partition synthesizes to
51,394 cells (14,062 flops) against 47,936, and its outline stays held to the die area goal: 224.48 um wide,
57.4% at the floorplan, where the 52% target would need 266.81 um. On its placement database the ``size``,
``equiv`` and ``rtl`` checks pass (``--only size,equiv,rtl`` on a copy of the configuration that names
``3_place.odb``; one of 43,761 compare points, ``hint_last_match_q``, rests on 20,000 random cycles).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (TNS)
     - Hold
     - Cells, utilization
     - Notes
   * - placement
     - 0.0 ps (0.0 ps)
     - +17.4 ps
     - 72,079, 56.4%
     - M38: -48.4 ps
   * - tree
     - -90.6 ps (-14,448.0 ps)
     - -23.6 ps
     - 89,605, 66.1%
     - the hold repair began at -73.5 ps (TNS -83,929.1 ps) and stopped at its buffer cap after 11,443
       buffers (+4.3% area); M38: -72.8 ps, hold -20.4 ps, 84,892 cells
   * - global route
     - -169.2 ps (-57,988.2 ps)
     - -121.1 ps
     - 89,605, 66.1%
     - converged after 11 extra iterations with no overflow, 1,213,636 um (M38: 1,095,321 um), 1,841 slew
       violations

After the tree the worst paths are link inputs into lane 2's beat register, each with two hold buffers,
whose clock arrives at 385.7 ps against the 446.5 ps that the input delay counts from. At global route the
worst setup path again starts at lane 2's line buffer, clocked at 591.0 ps, and ends at ``m_axi_awaddr`` of the AXI master, clocked at 407.5 ps,
and the worst hold path runs from lane 2's update queue to its update candidate at FF. These are M38's two
faults, and more cells make them worse. M40 was started into the detailed route; it is not recorded here.

.. image:: images/mac_partition_place_m40.png
   :width: 360

Run T29: the top placed against the present partitions
------------------------------------------------------

Run T29 is the committed flow of the top at the same commit through placement, against the placed views
of the lane (placed again, since the outline's inputs changed, and at L20's +5.7 ps) and of M40
(``ABSTRACT_STAGE=place``). The top's own logic synthesizes to 27,601 cells against 30,429. Its placement
reads +0.3 ps on ``clk_core`` and +3.6 ps on ``clk_pt``, hold +22.6 ps, with 45,000 cells at 13.6% (T28:
-35.7 ps, -20.8 ps, 49,223 cells). Its tree needs the partitions' finished views, which the MAC partition
lacks.

.. image:: images/write_engine_place_t29.png
   :width: 360

Run M41: the clock on M5 and M6
-------------------------------

The tree is estimated on M5's wire resistance, but M40's global route took the clock nets down to M4, where
the signals use 57% of the tracks against M5's 29%, and lane 2's line buffer was clocked at 591.0 ps at SS
at global route against 459.5 ps after the tree. A probe of the global route on M40's tree with the clock
nets held to M5 and M6 gave the figures below, and the partition's routing settings now name M5 as the
lowest clock layer (the global route, the detailed route, the route repair and the revision B ECO's route
read it). Run M41, the committed flow at commit "Flow: a level may name the lowest layer of its clock nets
...", repeats M40's tree exactly (the tree stage reruns because it reads the routing settings) and the
probe's global route exactly:

.. list-table::
   :header-rows: 1

   * - Global route
     - M40 (clock from M4)
     - M41 (clock from M5)
   * - setup, TNS
     - -169.2 ps, -57,988.2 ps
     - -160.2 ps, -42,862.0 ps
   * - hold
     - -121.1 ps
     - -84.8 ps
   * - slew violations
     - 1,841
     - 1,725
   * - wire
     - 1,213,636 um
     - 1,208,797 um
   * - lane 2's ``last_q`` clock at SS
     - 591.0 ps
     - 559.6 ps

Lane 2's line buffer is still clocked some 100 ps later than the tree's estimate, so the clock's own
wires are not the whole cause; the route of its branch to the west strip was not read. M41 is not routed.

Probe P7: clock repeaters on long wires
---------------------------------------

On M41's global route the clock path to lane 2's line buffer runs through ``clkbuf_4_5_0_clk_core_regs``,
which drives 19 loads (57.3 fF); its wire reaches ``clkbuf_leaf_45_clk_core_regs`` at the west edge with
298.8 ps of slew and 98.5 ps of wire delay, and the leaf buffer then takes 70.6 ps. Probe P7 is M41's flow
in a scratch checkout with repeaters on clock wires over 50 um after balancing (``clock_max_wire_um``, as
in the lane), from M40's placement through the global route on six threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - M41
     - P7
   * - tree: setup (TNS), hold
     - -90.6 ps (-14,448.0 ps), -23.6 ps
     - -128.4 ps (-14,641.1 ps), -22.2 ps
   * - global route: setup (TNS), hold
     - -160.2 ps (-42,862.0 ps), -84.8 ps
     - -131.8 ps (-37,630.4 ps), -41.8 ps
   * - global route: wire, slew violations
     - 1,208,797 um, 1,725
     - 1,212,775 um, 1,759

At P7's global route the worst setup and hold paths are link inputs (``ct_data`` into lane 2's beat
register, ``ct_last`` into lane 0's), no longer paths inside the partition. The partition's routing settings
now bound its clock wires at 50 um. The committed flow has not been run with it, and build/mac_partition
still holds M41.
