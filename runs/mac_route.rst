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

Its later passes had not finished when this record was written, so no routed database, GDS or sign-off run
of the MAC partition is recorded.

Open
----

- The MAC partition's global route converges only with the adjustments at 0, and its timing on the routed
  wires is far off (-523.1 ps, hold -309.2 ps). The wires need more horizontal tracks than M2 to M6 give
  over its SRAM columns at 52% utilization, and the clock gates that crowd at two SRAM edges need room. The
  next step is in the floorplan: fewer signals across the SRAM columns (M10's move of the line buffers
  diverged in placement, so a placement that converges with it comes first), the clock gates spread from the
  SRAM edges, and the same measurement, a first global-route pass, to judge each change.
- The tree stage's hold repair stops after one buffer (above). A repair of M7's tree database at both
  corners without the stage's utilization cap of 90% (``-max_utilization``) inserted 216 buffers and took
  hold from -19.2 ps to -8.2 ps, where it stopped on the hint queue's registers
  (``u_mac_cache.u_hint_queue.entry_data[221]``), whose input ports also feed paths that fail setup
  (-50.7 ps). So the cap binds in this partition, although its cells fill 48% of the core, and the hint
  ports' nets need their queue loads split from the rest before hold can be repaired there.
