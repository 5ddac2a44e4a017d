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

Open
----

- The MAC partition is routed and has a whole sign-off verdict (M13, FAIL), but its wires need more horizontal
  tracks than M2 to M6 give over its SRAM columns at 52% utilization. The floorplan study above cut the first
  pass from 58,349 to 22,939 edges on the placement by turning every SRAM's pins toward the middle, but not
  after the tree. The line buffers' fan-in of 2,048 bits into the AXI write register is the largest single
  flow, and it is set by the RTL and by the line buffers' fences.
- The tree stage's hold repair stops after one buffer (above). A repair of M7's tree database at both
  corners without the stage's utilization cap of 90% (``-max_utilization``) inserted 216 buffers and took
  hold from -19.2 ps to -8.2 ps, where it stopped on the hint queue's registers
  (``u_mac_cache.u_hint_queue.entry_data[221]``), whose input ports also feed paths that fail setup
  (-50.7 ps). So the cap binds in this partition, although its cells fill 48% of the core, and the hint
  ports' nets need their queue loads split from the rest before hold can be repaired there.
