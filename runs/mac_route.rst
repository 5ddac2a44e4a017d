MAC partition: tree and global route
====================================

These runs carried the placed MAC partition of run M6 (+0.3 ps, 63,144 cells, 47.8%) into the tree and global
routing. None reached detailed routing: the partition's wires do not fit its routing layers at the
specified utilization, and the global router did not converge. Four threads a tool.

Run M7: tree, and a global route that does not converge
-------------------------------------------------------

The tree (commit "Placement: setup repaired once more on the legal placement") read -147.4 ps of setup and
-62.1 ps of hold before repair. Setup repair reached -45.6 ps; hold repair stopped at -20.4 ps with 7,007
endpoints found and one buffer inserted::

   [INFO RSZ-0046] Found 7007 endpoints with hold violations.
       final |     120 |       1 |            0 |    +4.0% | -20.352 | -1576.766 | u_mac_cache.u_hint_queue.entry_data[195]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold paths run from the hint link's input ports into the hint queue, whose clock arrives 62 ps
after the registers' mean arrival (441.4 ps against 378.9 ps). Why the repair inserted one buffer and
stopped is not known; the lane's tree stage inserted 1,863 in the same flow.

The global route then ran its rip-up iterations for 45 minutes and had reached the 27th of 100 when it was
stopped. A global route of the same database with no rip-up iterations showed the demand::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              347338        264061           76.02%             8 /  0 / 23727
   M3              696021        418729           60.16%             1 /  9 / 1943
   M4              533914        407639           76.35%            13 /  1 / 36663
   M5              589377        230711           39.14%             1 /  6 / 2340
   M6              441702        339041           76.76%            16 /  1 / 12509
   Total          2608352       1660181           63.65%            39 / 17 / 77182
   [INFO GRT-0018] Total wirelength: 1098721 um

That is 40 um of wire per um2 of the partition (27,365 um2), against 23 in the lane (457,729 um over 19,699 um2
in L16), and the horizontal
layers carry it: M2, M4 and M6 are three quarters used where the vertical M5 is at 39%. Binned at 20 um, the
overflow lies over the three SRAM columns (the west pair at x = 25 to 58 um, the tag SRAM at 94 to 127 um, the
east pair at 164 to 197 um), where the SRAMs block M1 to M4 over 84 of the row's 123 um and only M6 runs
east to west. Everything that passes between lane 2's links and line buffer at the west edge, the set
pipeline and AXI master in the middle, and lane 3's at the east edge crosses a column. With the global
route adjustments lowered from 0.25 to 0.10 (0.45 to 0.30 on M2) the first pass was 21,657 edges short
(M4 9,173, M6 6,050, M2 4,166); the rip-up iterations with these adjustments ran 45 minutes to the 21st
iteration and were stopped.

Runs M8 and M9: routability-driven placement
--------------------------------------------

The placer's routability mode inflates cells where its own estimate is congested. At the target density of
0.65 (M8) it spread them over the SRAMs: 23,629 cells were moved off macros and setup read -1037.9 ps after
repair, and the run was stopped. At 0.55 (M9) placement met setup (+0.1 ps), but the tree stage read
-90.8 ps and -34.0 ps of hold, and the first global route pass was worse than M7's: 1,453,598 um of wire and
103,344 edges short at the same adjustments. Neither is kept; the committed flow places as in M6.

Run M10: line buffers of lanes 2 and 3 inside the SRAM columns
---------------------------------------------------------------

To take the 512-bit line buffer outputs of lanes 2 and 3 off the crossings, their fences were moved from the
west and east edges to the inner sides of the SRAM pairs, so that only the links (about 390 bits a lane)
would cross a pair. The global placement diverged and reverted to an earlier iteration, and the electrical
repair that followed found 14,062 slew violations and stopped::

   [WARNING GPL-0999] Revert to iter:  323 overflow: 0.137 HPWL: 626676774
   [INFO RSZ-0038] Inserted 52775 buffers in 14015 nets.
   [CRITICAL RSZ-2008] buffering pin input58742/Y: wire step options empty

The partition's global placement has diverged before whenever its fences changed (runs 3, 4 and 7 of the
pipelining record), so the idea was not judged at global route. The flow is unchanged.

Run M11: a converged global route
---------------------------------

A first pass over M7's tree database with the adjustments at 0 (0.20 on M2) was 6,112 edges short, and its
worst gcells were not spread over the columns but stacked at two SRAM edges: at x = 160.7 um, y = 77 to 80 um
(beside the east pair) one gcell held 214 wires on 28 vertical tracks, most of them the clock nets of the
hint queue's entry gates and of ``clk_core``'s leaves, and at x = 60.4 um (beside the west pair) the clock
nets of the writeback buffer and the AXI issue register. Allowing the clock down to M2 moved that demand to
M3 and left 7,734 edges short, so the clock keeps M4 and up.

With these adjustments (commit "MAC partition: global-route adjustments of 0 (0.20 on M2)") the global route
converged after 30 rip-up iterations, with 0 overflow and 1,251,324 um of wire (M2 63.7%, M3 59.1%, M4 56.2%,
M5 32.5%, M6 50.5%). Timing on its wires read::

   Setup at global route: WNS -523.1 ps, TNS -1220343.9 ps
   Hold at global route: WNS -309.2 ps

against -45.6 ps and -20.4 ps after the tree. The worst hold path shows why: the clock of
``u_mac_cache.last_line_q`` arrives at 770.5 ps, 385 ps after that of its launching register, and the
register's hold time on that clock's slew is 69.4 ps. Its gate's clock net (``last_clock``) was among the
nets of the crowded gcells of the first pass, and the route that converged took it the long way. The
electrical repair that leads the stage's repair rounds then
made no step in 25 minutes, and the run was stopped. The partition's settings now skip the repair at global
route for this first pass, so that its layout reaches GDS and a sign-off run with these misses. Run M12 (commit
"Flow: a level may skip the repair at global route; the MAC partition does for its first pass", eight threads)
repeated the converged global route exactly (1,251,324 um, -523.1 ps, -309.2 ps) and went on to detailed
routing. The router's first pass ended with 108,594 violations after about 55 minutes, against 11,131 at the
same point in the lane (L16)::

   Completing 100% with 100406 violations.
   [INFO DRT-0199]   Number of violations = 108594.

That run was stopped during the router's second pass when the session ended.

Run M13: a routed database for the first sign-off run
-----------------------------------------------------

The partition's routing settings now stop the detailed router after its second pass (index 1), so that the
layout reaches GDS and a whole sign-off run with its misses listed. M13 (commit "Top floorplan: strip kept for
the transmit bus during global placement, ...", eight threads) took M12's global-route database through the
router in 115 minutes, with a peak of 29 GB::

   [INFO DRT-0199]   Number of violations = 108594.      (first pass, 44 minutes)
   [INFO DRT-0199]   Number of violations = 71008.       (second pass, 67 minutes)
   Router markers: 42859

The second pass's violations by kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   1996      0   1927      0    354      0
   EOL                  0   2068      0   2393      0   1648      0    665      0    101
   Metal Spacing       65   1591      0   5655      0   1975      0    697      0    117
   Short                0   5929    584   6080    136   4505    174   1387     67    336
   eolKeepOut           0   8334      0   7754      0   9691      0   3484      0    549

The ECO stage then swapped 3,048 drivers to faster flavours (setup -856.8 ps before it, -730.8 ps after, by its
own extraction), and the finish stage filled, extracted and wrote the GDS (final picture below). The whole
sign-off run (``signoff run signoff/mac_partition.toml -j 4 --record``, 50 minutes) ended::

   SIGNOFF FAIL mac_partition (not signed off): 18 passed; failed: rtl, structure, routing, drc, lvs, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

It ran in a separate work tree without the locked limits beside it, so the lock check was not applicable
there; the configuration includes the same limits file. Its figures were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (M13)
   * - slack
     - setup -750.2 ps (SS), -404.1 ps (TT), -191.5 ps (FF); hold -374.2 ps; 6,882 of 24,113 endpoints miss setup at SS
   * - clocks
     - clock pin slew 580.5 ps at TT (limit 60 ps); port register skew 98.4 ps (limit 50 ps)
   * - electrical
     - 3,672 pins over the 100 ps slew limit at SS, worst 1,676 ps
   * - routing
     - 63,540 violations counted, mostly end-of-line keep-out on M2 to M4, cut spacing on V3 and V4, shorts
   * - drc
     - 2,900 violations in 13 judged rules on 60 of 299 windows
   * - lvs
     - 1,753 shorts
   * - rtl
     - ``cpl_status`` and ``m_axi_arid``, declared [1:1], are scalars in the netlist; 1,063 of 11,487 registers'
       next states and 43 of 821 SRAM inputs differ; 81 RTL registers have no partner
   * - structure
     - 234 unread inputs not listed: ``mac_line_addr`` (an update finds its way through its hint's ticket) and bit 0
       of ``m_axi_bresp`` and ``m_axi_rresp``; they are now listed with their reasons
   * - passed
     - design, size, equiv, crossings, bench, placement, coverage, power (56.8 mW), parasitics, corners, grid,
       macros, ir (0.93%), gatesim, mutants (86.7%), constrained, sdc, exceptions

.. image:: images/mac_partition_route_m13.png
   :width: 480

Floorplan study after M13
-------------------------

The routing demand was then traced on the placed database of the committed floorplan (placement repeated at
+0.3 ps, 47.8%) and a first global-route pass was used to judge floorplan changes, at the stock adjustments
(0.25, 0.45 on M2), four threads:

- Two data SRAMs faced away from their logic. Way 0 (R0, pins at x = 25 um) and way 3 (MY, pins at
  x = 197 um) faced the edge strips, so their read and write nets crossed their pair on M6, the only
  horizontal layer over an SRAM.
- The four line buffers send 2,048 bits to one 512-bit register beside the write-data pins. Their outputs
  carry 195,000 um of the 816,000 um of placed wire, and the 128 write-data nets reach all four data SRAMs.
- Counted across vertical cut lines, 1,900 to 2,400 nets cross the pairs where they stand and 3,000 to 3,500
  the middle of the core, against 1,500 near the edges.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS (ps)
     - Util
     - First pass short
     - Usage
   * - committed, on the placement
     - +0.3
     - 47.8%
     - 58,349
     - 59.1%
   * - committed, after the tree (M7)
     - -45.6
     - -
     - 77,182
     - 63.7%
   * - ways 0 and 1 in MY at the west edge, 2 and 3 in R0 at the east edge, every pin face toward the middle,
       tag SRAM in MY east of way 1, on the placement
     - +0.1
     - 46.4%
     - 22,939
     - 55.6%
   * - the same with 14 um to the edges and 4 um halos on the pin sides, after the tree
     - -52.6 (hold -19.6)
     - 51.8%
     - 61,575
     - 59.7%

A variant 9.5 um from the west edge failed at the tree stage, where 23 hold buffers found no legal site
(DPL-0036), and one with way 0 against lane 2's line-buffer strip failed legalization at placement
(DPL-0017). Density, cell padding and other tag positions, tried only in a quicker placement without timing,
did not help. The corridor south of the west column and the tag SRAM still held 31,000 of the last variant's
40,000 edges of overflow after its tree: ways 0 and 1's read data, lane 2's line data, the tag's read and
write data and the write data all pass there, and the tag-compare logic stands below the tag rather than at
its pins. No floorplan change is kept. The line buffers' fan-in into the AXI write register is fixed by the
RTL and by the fences that the ciphertext ports' budget calls for.

Floorplan study S0 to S14
-------------------------

These runs judged floorplan changes of ``mac_partition`` by the first global-route pass, as the
floorplan study after M13 did. Every run took M13's synthesized netlist
through the flow's floorplan, power, place and cts stages (four threads, at most two runs at
once), and one global-route pass without rip-up iterations (``-congestion_iterations 0``) was
run on the placed and on the tree database, on M2 to M6 for signals and M4 to M6 for the clock.
The passes used the stock adjustments of 0.25 (0.45 on M2), so that the figures compare with
the earlier study's, and the tree database was also routed once at the partition's own
adjustments of 0 (0.20 on M2). The flow is deterministic: S0, the committed floorplan,
repeated the earlier study's placement figure exactly (58,349 edges short) and M7's tree
(-147.4 ps and -62.1 ps before repair).

Where the overflow comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the committed floorplan the overflow of the placed database sits over the SRAMs, where only
M6 runs east to west (6 tracks a gcell at the stock adjustment), and not in the corridors. Read
from the congestion report by gcell and source net:

.. list-table::
   :header-rows: 1

   * - Place (S0, placed)
     - Overflow
     - Main source nets
   * - over the tag SRAM
     - 6,031 H, 1,885 V
     - ``tag_rdata`` (the compare logic stands below the tag, not at its pins), read data of ways 1
       and 2 on their way to the way multiplexers below the tag
   * - over ways 2 and 3
     - 8,862 H
     - read data of way 3, whose pins face the east edge
   * - over ways 0 and 1
     - 4,747 H
     - read data of way 0, whose pins face the west edge
   * - south corridor
     - 3,449 H
     - AXI write data, fill and writeback-buffer clocks

Counted across vertical cut lines on the placed nets, 1,100 nets cross near the edges and up
to 3,500 in the middle of the core, and the tag SRAM, which takes 47 of the core's 122 um, stands
at that peak. The AXI address pins stand in the south-west corner (dictionary order puts
``m_axi_araddr`` and ``m_axi_awaddr`` first), which pulls the AXI pending table to the west edge
(x = 8 to 20 um) and the lanes' line addresses across the west pair. The tree adds 7.6% of wire
(1,021,525 to 1,099,649 um) and the first pass grows from 58,349 to 75,655 edges. The stacks of
overflow beside the SRAM edges in the tree's report (one gcell at x = 60.4 um with 204 on 12,
three clock root nets with the tree's double-spacing rule) are not the cause: with every
non-default rule removed the pass was 76,242 edges short. The same reading of the earlier
study's last variant (tree pass 61,575) puts 7,726 of its 39,984 gcell overflow in the south
corridor and most of the rest over the tag SRAM and over way 1; its 20 um bins at y = 0 to
60 um held the SRAMs' read-pin rows as well as the corridor.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Placed WNS / hold (ps), util
     - Placed pass short (wire, um)
     - Tree WNS / hold (ps), util
     - Tree pass short (wire, um)
     - Tree pass at 0 (0.20)
   * - S0
     - committed
     - +0.3 / +17.8, 47.8%
     - 58,349 (1,021,525)
     - -45.6 / -20.4, 53.6%
     - 75,655 (1,099,649)
     - 6,072
   * - S1
     - S0 with the data pairs raised under the north line-buffer bands (y = 30 um), so that the
       south corridor is 27.5 um tall
     - -10.4 / +18.5, 52.1%
     - 157,752 (1,268,953)
     - stopped
     -
     -
   * - S2
     - pairs 14 um from the side edges with a 12 um channel, all data SRAM pins toward the
       middle (MY MY, R0 R0), on the south edge of the core; tag SRAM in the middle above the
       read pins (y = 45.4 um, R0); AXI pins in the order read data, addresses and responses,
       write data; 4 um halos meant for the pin sides (see below)
     - +0.8 / +17.7, 45.6%
     - 30,523 (911,251)
     - -31.7 / -12.7, 51.0%
     - 38,384 (960,204)
     - 8,038
   * - S3
     - S2 with the lane 2 and 3 strips 8.6 um wide at y = 76 to 116 um, their pins above
       y = 40 um, AXI pins outside the pair channels, 2 um halos
     - +0.3 / +17.6, 46.5%
     - 52,507 (985,721)
     - stopped
     -
     -
   * - S4 to S6, S8
     - S2 with blockages over the pair channels and the side gaps for global placement (hard,
       released before legalization, or soft), with and without S3's strips and pins
     - global placement diverged
     -
     -
     -
     -
   * - S7
     - S2 with the AXI pins outside the pair channels (strobes and read data in the corners),
       2 um halos
     - +0.7 / +18.0, 46.1%
     - 42,261 (934,188)
     - stopped
     -
     -
   * - S9
     - S2 with the outer SRAMs' halos widened over their channel and side gap after pin
       placement
     - +0.2 / +17.4, 46.1%
     - 41,264 (938,463)
     - stopped
     -
     -
   * - S10
     - S2 with the pairs and the tag raised 7 um, so that the AXI pins under the pairs are not
       shaded
     - +0.1 / +17.6, 46.1%
     - 26,433 (934,992)
     - stopped for S13
     -
     -
   * - S11
     - S2 with each pair back to back and no channel: the inner SRAM faces the middle, the
       outer one its side gap (R0 MY, R0 MY)
     - +0.1 / +17.5, 45.9%
     - 15,618 (944,358)
     - -42.1 / -36.2, 51.4%
     - 22,840 (996,936)
     - 597
   * - S12
     - S11 with the committed 2 um halos and 0.1 um between the SRAMs of a pair
     - +0.2 / +18.1, 47.5%
     - 37,842 (958,108)
     - -40.6 / -12.0, 52.9%
     - 44,726 (1,009,086)
     - 7,732
   * - S13
     - S11 with the lane 2 and 3 strips 6.5 um wide from y = 45 um
     - -28.1 / -, 51.0%
     - 172,261 (1,306,247)
     - stopped
     -
     -
   * - S14
     - S12 with S11's halos (4 um on the east side of every SRAM)
     - 0.0 / +17.6, 45.7%
     - 15,383 (939,407)
     - -31.4 / -26.9, 50.8%
     - 20,661
     - 515 (971,472)

Hold is the WNS at the fast corner, utilization the flow's figure (cells over the core less
macros). The tree columns are after the tree stage's repair.

S1: pairs under the north bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Raising the pairs by 10.6 um made the south corridor 27.5 um tall and unbroken, but it moved
the data SRAMs' read pins (the lowest 37 um of their pin edge) away from the way multiplexers,
the fill logic and the AXI master, which the AXI pins hold in the south. Wire grew by 24% and
the repair buffers that landed on SRAMs rose from 877 to 4,486; overflow spread over the whole
core (south corridor 9,712, over the tag 7,418, between the columns 6,136). The idea was
stopped at placement.

S2: pairs at the edges on the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S2 puts every fix that the S0 map calls for into one floorplan:

- the pairs stand where the cut demand is lowest, 14 um from the side edges (room for the lane
  strips and their port and hold buffers, as the earlier study found), and every data SRAM's
  pins face the middle;
- the pairs stand on the core's south edge, so that the read pins of all four ways lie in one
  band (y = 2.7 to 39 um) beside the AXI pins, and the way multiplexers, the fill logic and the
  AXI master meet them there;
- the tag SRAM stands above that band (bottom 6 um above the ways' read pins), so that no way's
  read data crosses it, and the compare logic stands at its pins (``u_mac_cache.entry_tag`` at
  x = 67 to 111 um, y = 37 to 57 um, in front of its west edge);
- the AXI addresses, IDs and responses stand in the middle of the south edge (x = 100 to
  115 um), read data west of them, write data east.

The south edge in front of the pairs is shaded, so the 1,236 AXI pins take the middle, the two
corners and the pair channels. Placed wire fell by 11% and the placed pass by half (30,523);
after the tree the pass was 38,384 short against 75,655, WNS -31.7 ps against -45.6 ps and
hold -12.7 ps against -20.4 ps, at 51.0% against 53.6%. The floorplan check passes on the
tree database (channels 11.98 um, orientations R0 and MY, 3,198 ports on their edges), but not
on the placed one, where 1,103 and 1,273 cells stand inside the 4 um halos of ways 0 and 1.
The halo box is stored with its corners sorted, so the 4 um side of every SRAM was its east
side (the pin side only for MY), and the taps' row cuts (2.16 um) leave rows inside it. The
runs from S2 to S11 all carry these halos; S12 has the committed 2 um halos.

What S2 leaves is concentrated over the two inner SRAMs in the read band, again on M6 alone:

.. list-table::
   :header-rows: 1

   * - Place (S2, tree, stock adjustments)
     - Overflow
     - Main source nets
   * - over way 2
     - 8,834 H
     - read data of way 3, the write multiplexer (``u_axi_master.load_data``)
   * - over way 1
     - 7,178 H
     - read data of way 0, writeback-buffer read data
   * - between the columns
     - 5,976 V
     - one clock root net with the double-spacing rule (``clknet_0_...g_entry[].served_clock``)
   * - over the tag
     - 4,582 H
     - buffered nets of the set pipeline
   * - between the columns
     - 3,500 H
     - read data of ways 1 and 2, write data of the ways

Over way 1, between y = 5 and 40 um, each gcell holds 10 to 12 wires where M6 gives 9 tracks at
no adjustment. Counted on the placed nets, 785 nets cross way 1 with both ends in that band:
way 0's read data (128), lane 2's line data from the lower part of its strip (200), read data
of the AXI pins in the south-west corner and the channel (97), fill and merge data for way 0's
write pins (101), and register arrays that the placer put in the channel and the side gap
(``u_mac_cache.way_valid_q``, 256 bits at x = 8 to 70 um). No adjustment relieves such a
stack, so at the partition's own adjustments the tree pass is 8,038 short against 6,072 on the
committed floorplan.

Ideas that failed after S2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- S3 moved lane 2's and 3's strips above the pairs and their pins above y = 40 um. The line
  data then left their pair in the north corridor, which overflowed (6,901); over way 1 fell to
  2,942, but the placed pass rose to 52,507.
- Keep-outs as blockages (S4, S5, S6 hard and released before legalization, S8 soft) all made
  global placement diverge (GPL-0305, GPL-0307). Global placement charges every blockage to
  each fence region's free area: with 3,700 um2 of keep-outs the 473 um2 line-buffer bands got
  a negative target::

     [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
     Automatically adjusting to uniform density -0.0500.
     [INFO GPL-0025] Ideal bin area:                 -6.558 um^2

- S7 kept the AXI pins out of the channels, with constant strobes and read data in the corners
  and 2 um halos. The write register then stood at way 2's pin edge, and over way 2 rose to
  15,500 (placed pass 42,261).
- S9 widened the outer SRAMs' halos over their channel and gap after the pins were placed. The
  corner and channel pins' registers were pushed out, so their pin nets crossed way 1 instead
  (over way 1 12,922; placed pass 41,264).
- S10 raised the pairs by 7 um so that the AXI pins under them were not shaded and their
  registers had rows below the SRAMs. The placed pass was 26,433 short, between S2 and S11, and
  the run was stopped to free a slot.
- S13 started lane 2's and 3's strips above the read band, with S11's pairs. Setup read
  -398.1 ps before the placement's repair (S11 -185.7 ps) and -28.1 ps after it, the repair
  grew the cells to 51.0%, and the placed pass was 172,261 short.

S11: pairs back to back, no channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S11 is S2 with each pair's channel closed: way 0 (R0) faces the west gap beside lane 2's strip,
way 1 (MY) the middle, way 2 (R0) the middle and way 3 (MY) the east gap. The outer ways' read
data now cross both SRAMs of their pair on M6, but nothing else stands in their way: the
channel's register arrays and the AXI pins in it are gone, and the south edge between the
pairs is 24 um longer, so 1,042 of the 1,236 AXI pins stand between the pairs (x = 52.6 to
171.7 um) and the rest in the two corners. Over the west pair, the nets with both ends in the read band fell from 785 to 496
(way 0's read data 128, lane 2's line data 237, corner read data 49).

The placed pass was 15,618 edges short and the tree pass 22,840, against 58,349 and 75,655 on
the committed floorplan. At the partition's own adjustments of 0 (0.20 on M2), the tree pass
was 597 short, against 6,072::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              496676        270422           54.45%             4 /  0 / 4
   M3              928027        434621           46.83%             0 /  8 / 117
   M4              711885        374186           52.56%             5 /  0 / 182
   M5              785758        116725           14.85%             0 / 13 / 247
   M6              588944        250459           42.52%             5 /  0 / 47
   Total          3629467       1493493           41.15%             8 / 13 / 597

Of that report's gcell overflow, 233 is horizontal; the rest is one clock root net with the
tree's double-spacing rule beside way 3's east edge (``clknet_0_u_mac_cache.g_entry[].served_clock``),
the same kind of stack that S0's report shows at x = 60.4 um. With every non-default rule
removed the tree passes were 19,743 (stock) and 834 short. At the stock adjustments the
remaining horizontal overflow lies over the pairs (way 0's and way 3's read data, about 2,100
over each SRAM) and between the columns (3,193, read data of ways 1 and 2 and the ways' write
data).

Setup after the tree stage's repair was -42.1 ps (S0 -45.6 ps). Hold was -36.2 ps, against
-20.4 ps: the tree read -88.3 ps before repair and the repair again stopped after a few
buffers (9 inserted, 6,280 endpoints found, RSZ-0064). The worst hold paths are scan shift
paths between registers whose clocks arrive 98 ps apart::

   205.5  205.5   clock network delay (propagated)
     0.0  205.5 ^ u_mac_cache.data_q[95]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
   303.0  303.0   clock network delay (propagated)
          309.0 ^ u_mac_cache.pick_line_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          -36.2   slack (VIOLATED)

S12: the same with the committed halos
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S11 cannot be kept as it stands. Ways 2 and 3 overlapped by 8 nm, since each SRAM is shifted
onto the M4 and M5 tracks after it is placed (floorplan check: ``g_way[2] overlaps g_way[3]``),
and its halos fail the check on the placed database (469 and 552 cells inside the halos of
ways 1 and 3), as S2's did. S12 leaves 0.1 um between the SRAMs of a pair and keeps the
committed 2 um halos, and it passes the floorplan check on the placed database.

These two small changes cost most of S11's gain. The placed pass was 37,842 short and the tree
pass 44,726, still 35% and 41% below the committed floorplan, but at the partition's own
adjustments the tree pass was 7,732 short against 6,072::

   M2 56.09% 1592   M3 47.15% 51   M4 53.53% 5860   M5 14.78% 185   M6 43.03% 44

The overflow lies again over both SRAMs of each pair in the read band: the outer ways' read
data, which cross their own SRAM and its partner on M6, and the repair buffers strung along
them (2,262 over way 3, 2,184 over way 2, 1,472 over way 0, 1,421 over way 1). Setup after the
tree was -40.6 ps and hold -12.0 ps, at 52.9%. The same flow took S0, S2, S11 and S12 through
placement with swings of this size for changes of a few micrometres (the earlier study saw
22,939, 30,825 and 45,847 for three close variants), so single runs rank floorplans only
roughly.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed (S0)
     - S11
     - S12
   * - placed WNS / hold, utilization
     - +0.3 / +17.8 ps, 47.8%
     - +0.1 / +17.5 ps, 45.9%
     - +0.2 / +18.1 ps, 47.5%
   * - placed pass, stock adjustments
     - 58,349
     - 15,618
     - 37,842
   * - placed wire (um)
     - 1,021,525
     - 944,358
     - 958,108
   * - tree WNS / hold, utilization
     - -45.6 / -20.4 ps, 53.6%
     - -42.1 / -36.2 ps, 51.4%
     - -40.6 / -12.0 ps, 52.9%
   * - tree pass, stock adjustments
     - 75,655
     - 22,840
     - 44,726
   * - tree pass at 0 (0.20 on M2)
     - 6,072
     - 597
     - 7,732
   * - floorplan check, placed database
     - pass
     - fail (overlap, halos)
     - pass

The best change that passes the floorplan check is S12: pairs back
to back 14 um from the side edges on the core's south edge, inner SRAMs facing the middle,
the tag SRAM in the middle with its lower edge 6 um above the ways' read pins, and the AXI
pins in the order read data, addresses and responses, write data and strobes. It cuts the
first pass at the stock adjustments by 35% placed and 41% after the tree, with 8.2% less wire
after the tree, but at the adjustments that the partition routes with, its tree pass is no
better than the committed floorplan's. The utilization target, the routing layers, the fences
and the other pins are unchanged.

The one arrangement that came near the goal (S11, 597 edges at the partition's adjustments)
differs from S12 by 4 um halos on the east side of every SRAM and by the pair gap. S14, which
is S12 with those halos, placed at 15,383 edges short (939,407 um), as S11 did, so the gain comes from the halos: on ways 1 and 3 the
east side is the pin side, and 4 um there keeps the cells in front of way 1's pins (the
middle) and way 3's pins (the east gap) clear of the pins' escape. Its tree stage read
-115.1 ps of setup and -72.7 ps of hold before repair (S11 -180.9 ps and -88.3 ps), and -31.4 ps and
-26.9 ps after it, at 50.8%. After the tree the first pass was 20,661 edges short at the stock
adjustments and 515 at the partition's own (M2 59, M3 150, M4 119, M5 135, M6 52), the best of
the study on both counts.

S14 failed the floorplan check's keep-out item on the placed database, as S11 did, since
legalization and the taps (rows are cut 2.16 um beside a macro) leave cells inside the wider
halos, although none within 2 um. The keep-out that the floorplan plans is 2 um on every side,
so the check now requires every halo side to be at least 2 um and no cell within those 2 um; a
wider side only steers global placement. It still fails on a lane database whose SRAMs were given
a 1 um side (the check's bad input). S14 then passes the floorplan check on its placed and tree
databases, and the flow takes S14 as the partition's floorplan. It has not been routed.

Unchecked and open
~~~~~~~~~~~~~~~~~~

- No rip-up iterations, no timing at global route and no detailed route were run, so
  convergence after the tree and the router's markers are not measured. The routing settings
  (adjustments of 0, repair at global route skipped, the router stopped after its second pass)
  were set for the committed floorplan.
- The AXI pins move along the south edge. The top places its AXI pins under u_mac's pins, so
  its south strip follows, but the top was not rerun.
- The outer ways' read data (128 bits each) cross their pair on M6, the only east-west layer
  over an SRAM. The partition's M6 straps (pitch 5.4 um) take about 15% of it there; straps cut
  back over the data SRAMs were not tried, since the M6 straps are the partition's supply pins.
- Keep-outs for global placement cannot be drawn as blockages while the line-buffer fences
  exist (GPL-0302, above). A halo cannot be wider on an SRAM's west side than on its east side,
  since odb stores the halo as a box with sorted corners.
- The tree stage's hold repair stops after a few buffers on every floorplan (RSZ-0064, 0 to 9
  buffers for 6,280 to 7,007 endpoints), the open item of runs M7 and after.

RTL comparison of M13 and its fix
---------------------------------

M13's rtl check failed on two kinds of point::

   fail ports: only in the RTL: cpl_status[1], m_axi_arid[1]; only in the final netlist: cpl_status, m_axi_arid
   fail registers: 1063 of 11487 registers' next states differ from the RTL: u_mac_cache.hint_wait_set_q, ...

Synthesis writes a port declared ``[1:1]`` as a scalar, and it recodes state machines such as the
writeback buffers', whose new registers (``u_writeback_buffer.free``, ``ready``, ``state_q[1]``) have no partner
in the RTL, so that every register that they feed is unproved. The two ports are now scalars in the RTL (the
top still connects them to bit 1 of its buses), and the partition's synthesis keeps the written state
encoding (``keep_state_encoding``). The rtl check on the synthesized and scan-swapped netlist of the new
RTL (``signoff run signoff/mac_partition.toml --only rtl`` on the floorplan database, 39,289 cells against
39,245) then passed::

   PASS  rtl          6 of 6 items passed, 140 s

The partition has not been placed and routed with that netlist yet.

Run M14: the new netlist on floorplan S14
-----------------------------------------

M14 took the new netlist (state encodings kept, scalar ports; 39,289 cells synthesized) through the flow of
commit "MAC floorplan S14: ..." with four threads, beside the top's sign-off runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - -4.7 (TNS -5.1)
     - +17.7
     - 63,171
     - 48.2%
   * - tree and repair
     - -44.6 (TNS -6,109)
     - -7.6
     - 74,191
     - 53.7%

After the tree, setup read -169.5 ps and hold -56.4 ps before repair; the hold repair found 6,257
endpoints and again stopped short of its margin (RSZ-0064). The global route at the partition's adjustments
(0, 0.20 on M2) ran 50 rip-up iterations without converging, then turned off the wider rule of one clock net
(``clknet_0_u_mac_cache.g_entry[16].issued_clock``, GRT-0273) and began again; it was stopped at the 22nd
iteration of that second round, after 68 minutes, so the partition has not been routed on this floorplan.
The top's first pass met the same behaviour and now routes its clock nets at the default rule from the start
(``clock_wide_rules``), which is the next setting to try here.

Run M15: routed on floorplan S14
--------------------------------

M15 takes M14's placement and tree (the same netlist and flow, the tree stage run again with four threads,
with the same figures) with the partition's clock nets at the default rule in global routing (flow of commit
"Top ties its constant AXI bits itself ..."). The rip-up iterations then converged after 24 iterations in 14
minutes, with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              517139        319315           61.75%             0 /  0 /  0
   M3              938642        486919           51.87%             0 /  0 /  0
   M4              720364        394372           54.75%             0 /  0 /  0
   M5              808962        220978           27.32%             0 /  0 /  0
   M6              654782        326576           49.88%             0 /  0 /  0
   Total          3639889       1748160           48.03%             0 /  0 /  0

On the global route's wires setup read -489.5 ps (TNS -85,960 ps) and hold -73.3 ps, against -44.6 ps and
-7.6 ps on the tree stage's estimates. The electrical repair that leads the repair at global route then made no
step in 30 minutes, as in M11. A stack trace of the running process showed why::

   grt::FastRouteCore::check2DEdgesUsage()
   grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   rsz::RepairDesign::makeRepeater(...)

Every repeater that the repair inserts has the global router route its dirty nets again, and each such update
checks the usage of every edge of the partition's grid. The stage was stopped, and the partition now goes to
detailed routing without repair at global route (``flow/mac_partition/routing.tcl``).

The worst path on the global route's wires runs from lane 3's line buffer to the AXI write data register
(``g_lane[3].u_line_buffer.line_data[172]`` to ``m_axi_wdata[172]``): 25 repeaters that placement's repair
strung along the route, four of whose wires take 123 to 164 ps each, 1,250 ps of data path in all. The
registers' clock arrival at global route runs from 363.4 ps to 521.7 ps (median 419.2 ps) at SS.

The detailed route was then started with sixteen passes. Its first pass took 25 minutes and left 70,324
violations, most of them on M2 and M3 (end-of-line keep-outs 12,372 and 6,843, shorts 7,127 and 6,723), and its
second still held 51,102 at 70% of its course after 25 more minutes, so that run was stopped and the route ran
again with two passes (``route_iterations`` 1), as in M13. The rest of M15, eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - detailed route, two passes
     - -
     - -
     - 70,324 and 36,280 violations (M13: 108,594 and 42,859); 58 minutes, 27.4 GB at its peak; on M2 to M5:
       end-of-line keep-outs 4,830, 4,230, 4,555 and 1,281, shorts 2,439, 4,210, 1,878 and 754
   * - ECO and GDS
     - -630.3 (TNS -161,133)
     - -103.5
     - 2,148 flavour swaps applied; 2,433 pins over the slew limit; 74,191 cells, 53.7%; 5,198 SLVT cells (7.0%)

The worst setup path is the one found at global route, from lane 3's line buffer to the AXI write data
register (-630.3 ps); the next are from the cache's read way to the write-back data (-345.6 ps) and from
the ticket FIFOs to the update candidates (-339.2 ps). The worst hold path is between two of the cache's
entry registers (-79.9 ps at SS).

.. image:: images/mac_partition_route_m15.png
   :width: 480

Sign-off of M15
~~~~~~~~~~~~~~~

``signoff run signoff/mac_partition.toml -j 6 --record`` on M15's layout, beside the top's detailed route, took
42 minutes and 20 GB at its peak: SIGNOFF FAIL, 18 checks pass (M13: 18).

.. list-table::
   :header-rows: 1

   * - Check
     - M15
     - M13
   * - routing
     - 35,668 router markers, 8,693 shorts traced
     - 63,540 violations
   * - drc
     - 1,402 in 12 judged rules on 60 of 299 windows
     - 2,900 in 13 rules
   * - lvs
     - 1,623 shorts
     - 1,753 shorts
   * - slack
     - setup -630.3 ps at SS (2,936 endpoints), hold -103.5 ps at FF; no pulse-width miss
     - -750.2 ps, -374.2 ps, pulse width -117.0 ps
   * - clocks
     - clock pin slew 211.4 ps at TT on 15 pins, port register skew 91.0 ps at SS on 3 registers
     - 580.5 ps, 98.4 ps
   * - electrical
     - 2,433 pins over 100 ps at SS, worst 696 ps
     - 3,672 pins, worst 1,676 ps
   * - rtl
     - 2,185 of 11,465 registers and 43 of 821 macro inputs differ; 109 RTL and 94 netlist registers unpaired
     - ports as scalars, 1,063 registers unproved
   * - structure
     - the layout's items pass; the check fails on the pending row of M13's unread inputs, which no longer
       fails and is removed
     - 234 unread inputs not listed
   * - design, size, placement, equiv, crossings, grid, bench, coverage, parasitics, corners, macros, power,
       ir, gatesim, mutants, constrained, sdc
     - pass; 56.0 mW
     - pass

The rtl check had passed on this synthesis before placement (commit "MAC partition: one-bit ports as scalars
and state encodings kept in synthesis ..."); the cause of the misses on the final netlist is traced below.

Routing studies on M15
~~~~~~~~~~~~~~~~~~~~~~

We looked at where M15's router markers stand before changing the flow again. Of the 31,267 markers in the
router's report, 7,488 lie in the 14 um column between the east outer SRAM and the east edge, 2,799 in the
same column on the west side, 9,108 in the band of rows above the SRAMs and 11,872 elsewhere. The worst
10 um squares are in the east column at y = 40 to 90 um (834 to 1,849 markers each, at 58% to 61% cell
area), where lane 3's pins, its line buffer's fence, the port buffers and the east outer SRAM's pins (facing
the edge, in MY) share 14 um of width. Cell area and pin count per square track the markers only loosely
(correlation 0.30 and 0.32 over the 10 um squares), so crowding alone does not explain them.

The partition's global route runs with no adjustment (0.20 on M2) so that its rip-up iterations converge.
Routed once more on M15's tree with 0.35 on every layer and 0.50 on M2, and no rip-up iterations, it shows
where the demand exceeds the tracks:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              324253        293358           90.47%             9 /  1 / 43552
   M3              581170        369330           63.55%             1 /  8 / 8290
   M4              426686        400597           93.89%             9 /  1 / 52397
   M5              466209        214818           46.08%             0 /  6 / 5141
   M6              365553        323729           88.56%             7 /  0 / 13289

The horizontal layers (M2, M4, M6) carry nine tenths of their tracks against two thirds and one half on the
vertical ones. The SRAMs stand in R0 or MY with their pins along a vertical side (Specification, Floorplan),
so their data leave them sideways; over the SRAMs, which block M1 to M4 from y = 2.7 um to 86.7 um in two
pairs 33.5 um wide, only M6 runs east to west, and lanes 2 and 3 enter on the west and east edges. The
overflow of this route tracks the markers no better than cell area (correlation 0.33), since it also marks
the M6 over the SRAMs, where the router leaves few markers, so it does not serve to judge a floorplan here.

Two further tries, each stopped early:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - M16: one free site beside every cell (``-pad_left 1 -pad_right 1`` in global placement and
       ``set_placement_padding`` for legalization), from M15's floorplan
     - global placement diverged twice (GPL-0323, reverted to overflow 0.187 and 0.204), and the detailed
       placer then stopped with a segmentation fault in ``dpl::PlacementDRC::checkPadding``; the setting was
       dropped
   * - detailed route started again on M15's routed database, six passes, to carry its markers into more
       passes across sessions
     - the router assigns tracks and routes every net again from the guides (its first pass counted as a
       new route), so a routed database does not shorten a later route; stopped after 9 minutes

The rtl check on the placed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M15's rtl check failed on the final netlist although it had passed on the same synthesis before
placement. We ran ``signoff run signoff/mac_partition.toml --only rtl`` on each of M15's stage databases in
turn: it passes on the floorplan's and the power grid's and fails from placement on, with the same 2,185
registers and 43 SRAM inputs at every later stage.

The place stage stitches the scan chains, which ties every flop's SI to the previous flop's QN. A scratch
comparison in Yosys and ABC (outside the flow) of the placed netlist against the power grid's, with the
flops, clock gates and SRAMs cut by instance name, scan_en at 0 and SI left out, found all 35,314 points
equal: D, SE and CLK of the 11,530 flops, the clock gates' and SRAMs' inputs and every output but
``scan_out``. The place stage's buffering, sizing, pin swaps and reset branches therefore do not change the
logic. With scan_en at 0 a scan flop's SI has no effect, but the check reads it, so each register's next state
carries its chain neighbour as a dependence, and the check reports those registers as differing. With SI open
(the netlists before placement) or held at 0 it passes:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold
     - rtl
   * - M15 placement
     - ``scan_en = 0``
     - registers (2,185) and SRAM inputs (43) fail
   * - M15 placement, every SI disconnected
     - ``scan_en = 0``
     - passes
   * - M15 placement
     - ``scan_en = 0``, ``"SDFHx1_ASAP7_75t_R/SI" = 0``
     - passes

The partition's ``[[inserted]]`` entry now holds ``SDFH*/SI`` at 0 too. This hides no fault of the
functional logic, since a flop whose SE were not held at 0 would still load the held SI and differ.

Sign-off of M15 on the current RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M15's run predated the top's constant ties, which the partition's bench reads, so the top's levels check
found its report out of date. ``signoff run signoff/mac_partition.toml -j 6`` on M15's layout again, with the
configuration of commit "MAC partition: scan inputs held at 0 in the rtl comparison ..." (35 minutes, 20 GB
at its peak): SIGNOFF OPEN, 22 checks pass, and every check that fails is on the pending list (routing, drc,
lvs, slack, clocks, electrical, with M15's figures). The rtl check now passes on the final netlist (6 of 6
items), and the record check finds the figures within 2% of the run table.

Run M17: wider side gaps
~~~~~~~~~~~~~~~~~~~~~~~~

M17 widens the two gaps between the outer SRAMs and the side edges from 14 um to 22 um, where a third of
M15's markers were, and keeps the rest of M15's flow (floorplan setting ``edge_gap``; the middle between
the pairs narrows from 125 um to 109 um). Four threads up to the global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - M17
     - M15
   * - placement
     - -39.3 ps, hold +17.7 ps, 64,232 cells
     - -4.7 ps, 63,151 cells (M14)
   * - after the tree
     - -92.2 ps, hold -8.2 ps, 74,914 cells
     - -44.6 ps, -7.6 ps
   * - global route
     - 919 gcell edges short after 100 rip-up iterations (2 hours; M2 14, M3 69, M4 195, M5 157, M6 484),
       1,400,764 um of wire; the stage stops (GRT-0116)
     - no overflow after 24 iterations, 1,156,704 um

The wider gaps cost a fifth more wire, since the cache's logic in the narrower middle reaches the outer
SRAMs and the lanes' line buffers from further away, and the route no longer converges. The gaps alone are
not the cause of the markers, and S14's 14 um gaps stay.

Run M18: six detailed-route passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M18 takes M15's global route and runs the detailed router for six passes instead of two (eight threads).
The route ran from a scratch script with the route stage's commands and settings, and its database went into
the flow's build for the ECO, fill and GDS stages; the partition's routing setting now asks for six passes
(``route_iterations`` 5). Its first two passes gave M15's counts again, so the router repeats at a fixed
thread count:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 70,324
     - 36,280
     - 34,454
     - 17,544
     - 14,422
     - 13,073
   * - Minutes
     - 19
     - 18
     - 16
     - 14
     - 10
     - 9

The ECO swapped 4,290 cells' flavours (2,172 changes on the routed database), and the stage reports setup
-626.9 ps and hold -102.0 ps. Of the 13,073 markers left, 7,984 stand in the 6 um between the east outer
SRAM's 4 um halo and lane 3's line buffer fence (x = 212 to 218 um, y = 40 to 90 um), 897 in the west gap,
2,714 in the band above the SRAMs and 1,478 elsewhere, so the west gap, built the same way, is far cleaner.
The east column also lies between the line buffers and the AXI write data pins at the south edge's east
end, which may add to its crowding; this is not yet traced.

``signoff run signoff/mac_partition.toml -j 8`` on M18's layout (33 minutes): SIGNOFF OPEN, 22 checks pass,
and the same six checks fail as in M15, each on the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - M18
     - M15
   * - routing
     - 13,102 router markers
     - 35,668
   * - drc
     - 510 in 11 judged rules on 60 of 299 windows
     - 1,402 in 12 rules
   * - lvs
     - 423 shorts
     - 1,623
   * - slack
     - setup -626.9 ps at SS, hold -102.0 ps at FF
     - -630.3 ps, -103.5 ps
   * - clocks
     - clock pin slew 213.0 ps at TT, port register skew 90.7 ps at SS
     - 211.4 ps, 91.0 ps
   * - electrical
     - 2,506 pins over 100 ps at SS, worst 728 ps
     - 2,433 pins, worst 696 ps

.. image:: images/mac_partition_route_m18.png
   :width: 480

Open
----

- The MAC partition is routed on S14 with its new netlist and has a whole sign-off verdict (M18, OPEN, 22
  checks pass). Its global route converges with no overflow, and six detailed-route passes leave 13,102
  markers, 61% of them in the east column between the east outer SRAM and lane 3's line buffer fence. Wider
  side gaps (M17) made the global route overflow, and padding stopped the placer; the next floorplan must
  relieve that column (the AXI write data's place and pins, the fence, the SRAM's pin side).
- Setup is set by the path from lane 3's line buffer to the AXI write data registers (1,250 ps of data path on
  25 repeaters), which spans the partition from its line buffers to the AXI pins: a floorplan with the write
  data registers beside the line buffers, or a register stage on that path, is needed.
- The tree stage's hold repair stops early (RSZ-0064).
