Top level: placement for routing
================================

Run T10 placed ``write_engine`` at -411.7 ps, and its first global-route pass after the tree was 338,524 gcell
edges short (`top_placement`_). This record follows the top from there toward a routed database. Runs T12 to
T14 are at the commit that adds the strip's placement blockages, with three threads.

.. _top_placement: top_placement.rst

Where T10's wires went
----------------------

Binned by area, T10's placed database held 18,961 of the top's cells in the south strip besides the transmit
bus: 7,000 buffers of the timing repair, 2,900 of the electrical repair, and registers of the distributor
(514 of the lane trackers, 302 of the domain configuration, 156 of the packet queue). 741 nets ran between
the strip and the middle channel or the distributor across the south row of partitions, among them the
enables of clock-gate clones that the tree had put in the strip beside the distributor's registers.

The global router gives a top net no way over a partition. With M2 to M6 derated by 99%, every overflowing
vertical gcell edge inside lane 2 read a capacity of 0, while edges in the top's own area read 11 (M7), and
a net from the strip to the channel (``net131840``) was routed on M3 straight across the lane. The other
global router of the tool (``global_route -use_cugr``) routed that net on M7 over the lane, but left 44,675
of T10's nets with overflow, so it is not used. With this router the top's cells must stand in top area on
the side of their pins, and a net between the strip and the north row has only the two 12 um columns beside
``u_mac``.

T12: the strip kept for the transmit bus
----------------------------------------

The floorplan covers the strip with hard blockages for the global placements: under the lanes, clear of the
transmit ports' buffers within 10 um of the die edges, and under ``u_mac`` above its lowest 3.78 um, which
hold the AXI port buffers. Placement releases them before legalization, because the electrical repair puts
its buffers for the transmit bus's own wires on their rows in the strip. A first try released them before
the incremental placement of the repair's buffers. That placement, timing-driven, reset its target density::

   [INFO GPL-0110] Timing-driven: new target density: 0.12725341
   [INFO RSZ-0038] Inserted 53021 buffers in 9864 nets.

and spread the design over the freed strip (TNS before repair -513,766 ps), so the release now follows it.

T12 placed with 48,936 cells (7,458 um2) at -588.3 ps and a TNS of only -1,141 ps. Every failing path ended
at a lane's ``scan_out`` port on the north edge: ``u_lane0/scan_out[15]`` took 15 buffers and 900 ps to a
port 240 um east of its lane, since the north ports stood in the order of their names. The first global-route
pass on the placement (stock adjustments, no rip-up) was 23,285 edges short, against 338,524 for T10 after
its tree.

T13: lane scan ports beside their lanes
---------------------------------------

The lanes' chain ports now stand at the ends of the north edge's top area, lanes 0 and 2 west and lanes 1 and
3 east, beside the columns that their wires come up.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - clk_pt (ps)
     - Cells
     - Area (um2)
     - SLVT
     - First pass short
   * - T10
     - -411.7
     - -146,317
     - +23.1
     - -265.9
     - 62,598
     - 9,385
     - 14.4%
     - 338,524 (after the tree)
   * - T12
     - -588.3
     - -1,141
     - +22.6
     - +1.1
     - 48,936
     - 7,458
     - 6.7%
     - 23,285
   * - T13
     - -1.2
     - -1.2
     - +22.5
     - +1.1
     - 46,198
     - 7,071
     - 9.4%
     - 16,389
   * - T14
     - -34.0
     - -87.9
     - +22.7
     - -4.8
     - 45,136
     - 7,019
     - 8.0%
     - 8,523

T13 meets the placement mark of -50 ps on both clocks. Its first pass per layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1025106        576885           56.28%             8 /  0 / 4787
   M3             1799292        529336           29.42%             0 /  9 / 3344
   M4             1378188        557578           40.46%            10 /  0 / 7108
   M5             1355375        133707            9.86%             0 /  6 / 193
   M6              892632        188278           21.09%             5 /  0 / 936
   M7              895801         24145            2.70%             0 /  3 / 21
   Total          7346394       2009929           27.36%            23 / 18 / 16389

Binned at 40 by 20 um, 8,500 of it lies over the staging SRAMs on the north edge, 2,800 at the west end of
the middle channel where lane 2's links, the channel's transmit stage and the distributor meet, and 3,500 is
vertical across ``u_mac`` at capacity 0, from 22 nets: clock-gate and data nets of tracker slot and domain
base registers that the placer put in the strip's port rows.

T14: staging SRAMs by data half
-------------------------------

The two staging SRAMs stand back to back with their pins facing out, the west one in R0 and the east one in
MY. The SRAM of the line's low half (``u_staging_low``) stood east, while ``in_data``'s low bits, in the
order of the north ports, reach the edge west of the pair, so each half of the line crossed the pair over
its M1 to M4 blockage. With ``u_staging_low`` west, the first pass over the pair is clear, and the pass is
8,523 edges short in all::

   M2             1019458        575060           56.41%             8 /  1 / 3273
   M3             1799292        511302           28.42%             1 /  9 / 1198
   M4             1377072        548246           39.81%             7 /  1 / 2579
   M5             1355375        126032            9.30%             0 /  5 / 196
   M6              892074        153972           17.26%             5 /  0 / 1212
   M7              895801         18990            2.12%             0 /  2 / 65
   Total          7339072       1933602           26.35%            21 / 18 / 8523

What remains lies at the two ends of the middle channel (3,100 and 3,600 edges), where the transmit bus's
stage flops of the channel stand against the lanes' inner edges on the 5.5 um of rows that the channel
leaves between its macro cuts, and 1,300 vertical edges across ``u_mac`` and lane 2 from about ten nets. T14
places at -34.0 ps (``clk_pt`` -4.8 ps), within the mark. It takes the lane's view from its finished layout
(L16) and the MAC partition's from placement (M6).

T15: the reset synchronizer at the west column
----------------------------------------------

After T14's tree the global route's rip-up iterations did not converge, neither at the stock adjustments
(11 iterations) nor at 0.10 (0.30 on M2, 30 iterations) or 0 (0.20, 27 iterations). At 0 the first pass held
only three nets across ``u_mac`` at capacity 0, 648 edges between them, and all three belonged to the core
reset synchronizer under ``u_mac``'s ``rst_n`` pin: its input from the north edge, its clock and its output
to the north row. The router cannot take them over the partition, and the detour through a column lies
outside its search. The synchronizer now stands at the foot of the column west of ``u_mac``, and ``u_mac``'s
branch runs 110 um along the strip. T15 placed at -32.4 ps (``clk_pt`` 0.0 ps) with 45,468 cells, and after
its tree the first pass at 0.10 was 1,485 edges short. Of these, 206 lie in one gcell at the corner of lane 3
and the middle channel, and 216 belong to one net from the distributor to a lane 2 link whose repair buffer
had been moved off ``u_mac`` to its south edge, into the strip.

A try that moved the repair's buffers off a partition past the edge nearest to their nets' pins, rather than
the edge nearest to the buffer (T16), placed at -74.7 ps and left a first pass of 2,049 edges with five nets
across ``u_mac``, so the flow keeps the nearest edge.

T15 routed
----------

T15's tree database was taken through the rest of the flow with eight threads, at the commit "Flow: a level
may bound the global router's rip-up ..." and with the clock nets at the default rule. The partition views
were the lane's from its finished layout (L16) and the MAC partition's from placement (M6), whose LEF equals
that of its finished layout (M13).

- Global route (216 s): 10 rip-up iterations left 787 gcell edges short (M2 256, M3 219, M4 257, M6 53).
  216 of them belong to the one net that still crosses ``u_mac`` (from the distributor to an inverter in the
  west column, through a repair buffer in the strip), and 490 lie at the two ends of the middle channel.
  Setup read -566.0 ps and hold -423.4 ps on the routed wires, against partition views without clock
  insertion, and no repair ran at this stage.
- Detailed route (35 minutes, 22 GB): 13,576, 1,766, 925 and 77 violations after its four passes; the 77
  are 23 shorts, 25 end-of-line keep-out, 17 metal spacing, 5 end-of-line, 5 cut spacing and 2 rechecks, on
  1,149,681 um of wire.
- ECO: 384 drivers to faster flavours, setup -612.9 ps to -550.1 ps; 682 pins over the slew limit remain.
- Finish: fill, extraction and GDS. The final database has 47,461 cells (7,457 um2, SLVT 9.7%), setup
  -550.1 ps (``clk_pt`` -106.6 ps) and hold -474.1 ps against the same views.

.. image:: images/write_engine_route_t15.png
   :width: 480

The floorplan check on the final database fails on the top's scan chains: 16 of the 20 ``clk_core`` chains
hold one flop whose clock the check does not trace back to a port, although each chain is whole and ends at
its ``scan_out``. Every other item passes (channels, orientation, pin edges, layers, SLVT 9.7%, hold cells
0%). The cause is not yet traced.

Sign-off run of T15 and two netlist faults
------------------------------------------

The whole sign-off run of T15 (``signoff run signoff/write_engine.toml -j 8 --record``, with the finished
views of the lane and the MAC partition and both partitions' GDS and run reports beside it) found two faults
in the top's netlist early on:

- ``equiv`` and ``structure``: 576 loops and 576 nets with fighting drivers on ``pt_out_data``. The floorplan
  moves each ``pt_out_data`` port onto the net of its last repeater, but the net that it leaves behind keeps
  the port's name, and the written netlist joins the two again. The floorplan now renames that net. On a new
  placement from the same inputs (T17, -32.4 ps as T15) no net carries a port's name without the port.
- ``gatesim`` and ``structure``: the constant AXI outputs, 38 ports on one net, have no driver, so every
  gate-level test fails on an AXI read of ID 15 and length 255. Their tie cell drove the ports directly and was
  lost during placement, which leaves no buffer at those ports either. Placement now notes the ports of such
  tie cells before global placement and gives any of their nets left without a driver a tie cell and a buffer
  for each port. T17, placed again with both changes, restored one tie cell and 38 port buffers, placed at
  -32.4 ps with 45,507 cells, and has no output port without a driver.

The run did not reach its verdict. After 24 minutes, with 14 checks reported (design, bench, size,
coverage, grid, parasitics, corners and power passed; equiv, structure, crossings, gatesim, electrical and
slack failed), the machine's memory ran out while the layout checks read the top's GDS with the partitions'
(the top's own GDS is 404 MB), and the kernel stopped the sign-off process at 43.7 GB of its 47 GB::

   Out of memory: Killed process 20425 (python3) total-vm:51250800kB, anon-rss:43718580kB

Two placements ran beside it with about 1 GB each. So no verdict of the top's whole run is recorded.

A second whole run, alone on the machine with four jobs, reported 23 checks (12 passed, 11 failed) and 4 not applicable in 48 minutes and was stopped
the same way at 47.8 GB, before the routing, DRC and LVS checks and the verdict::

   Out of memory: Killed process 4185 (python3) total-vm:54617048kB, anon-rss:47785144kB

Besides the faults above it found the top's VDD drop at 1.013% against 1% (at ``u_mac``), the clock port
skew at 113.9 ps on ``clk_core`` and 75.0 ps on ``clk_pt``, and three lanes that end 18 nm beyond the die's
east or north edge (``macros``); placement, sdc and exceptions passed. The sign-off command cannot finish a
whole run of the top within this machine's memory, which is listed as a tool item.

T18: the top against the finished partitions
--------------------------------------------

T18 carried the top from floorplan to GDS against the finished views of the lane (L16) and of the MAC
partition (M13), each view written in a session of its own corner, with eight threads (flow of commit "Top
grid: M7 straps at 5.4 um, ...", and the tree stage's hold repair of commit "Tree stage: a hold repair stopped
by its buffer cap ..."). Against T15 it changed five things, each from a miss of T15's sign-off run:

- The lanes at the east and north edges step back one track pitch (48 nm) after the track shift, which had
  taken them 18 nm past the die (``macros``).
- The top's M7 straps stand at 5.4 um instead of 10.8 um. Each partition draws its current through the
  vias where those straps cross its M6 pins, and ``u_mac``'s drop was 1.013% against the top's 1%
  (``ir``). A first try with a second strap set in a grid of each partition's own left those straps
  unconnected to the core grid (PSM-0069 in the grid stage), so the whole grid takes the finer pitch.
- Decap cells take the top's free rows before detailed routing, with plain fill completing each gap:
  113,323 decaps and 224,855 fill cells in all, against 1,270,906 fill cells in T15.
- Timing is repaired after the tree, against views with the partitions' real insertion.
- The router may run 16 passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - placement
     - -43.8
     - +23.1
     - 45,263
     - TNS -69.3 ps; ``clk_pt`` +4.8 ps
   * - after the tree
     - -573.5
     - -349.4
     - 47,189
     - ``clk_core`` setup skew 993.9 ps (top registers at 1,247.6 ps, ``u_mac``'s clock pin at 269.0 ps)
   * - after repair
     - -538.1
     - -233.1
     - 53,503
     - 1,750 setup endpoints, 2,247 cells resized; 5,330 hold endpoints, 6,418 buffers until the cap (RSZ-0060)
   * - global route
     - -561.5
     - -253.4
     - 53,503
     - 1,459 gcell edges short after 10 rip-up iterations (M3 655, M2 343, M4 293), against 787 in T15
   * - detailed route
     - -
     - -
     - 53,503
     - 16,724, 2,196, 1,284, 257, 77, 30 ... 13 markers after 16 passes (59 minutes, 24.6 GB)
   * - ECO and GDS
     - -518.7
     - -245.9
     - 53,503
     - 592 drivers swapped; 712 pins over the slew limit; ``clk_pt`` -94.6 ps; GDS 336 MB

The tree balances the top's registers against the MAC partition's view, whose clock insertion runs from
326.8 ps to 788.1 ps at SS (the lane's from 248.8 ps to 340.0 ps). The top's registers are therefore clocked
about 1.2 ns after the root, so that paths into ``u_mac``, whose registers see the clock up to 460 ps earlier,
miss setup by up to 538 ps (``u_mac/m_axi_rvalid``), and paths out of it miss hold. That spread is the MAC
partition's own tree on its detoured clock nets (M13), so the top's timing waits on the MAC partition's next
layout.

The 13 router markers are all on one clock net of the top, ``clknet_3_0_0_clk_core_regs``, which runs along
the middle channel under ``u_lane0``: ten M6 shorts with the lane's obstruction and its VDD pin and three V6
cut-spacing markers, at y = 166.9 um and x = 139 to 156 um, inside the lane over its lowest VDD strap. The
net's global-route guides stay in the channel, and why the router left wire there is not yet traced.

.. image:: images/write_engine_route_t18.png
   :width: 480

Sign-off runs of T18
--------------------

The whole run of T18 (``signoff run signoff/write_engine.toml -j 3 --record``, beside a four-thread MAC floorplan
study and, in its last minutes, a MAC synthesis, with both partitions' GDS and run reports beside it) reported 18 checks in
46 minutes and was then stopped by the kernel like the two runs of T15::

   Out of memory: Killed process 6077 (python3) total-vm:51283128kB, anon-rss:45154284kB

The process held about 12 GB for half an hour and grew to 45 GB within five minutes. Checks of T15's layout
run one at a time show which check it is: ``--only routing`` peaked at 14 GB (the whole process group), and
``--only lvs`` passed 30 GB after 38 minutes and was stopped there, while the lane's LVS alone peaks at 2 GB.
So the top's LVS, which traces the flat GDS of the top and its five partitions, needs more than this
machine's 47 GB, both with T15's 1.27 million fill cells and with T18's 225,000. That is the third whole
run of the top to end this way, so no verdict of the top is recorded, and it stays a tool item in
``signoff/pending``. The other checks were run on the same layout, in the whole run up to its stop and in a second run
with ``--only`` for the rest (``-j 3``, 20 GB at most):

.. list-table::
   :header-rows: 1

   * - Check
     - T18
   * - design, size, equiv, crossings, parasitics, bench, placement, corners, grid, coverage, power, ir,
       macros, gatesim, rtl, sdc, exceptions
     - pass; VDD drop 0.87% and VSS 0.61% at 214 mW (T15: 1.013%), the lanes inside the die, every gate-level
       test passes, the final netlist equals the synthesized one and the RTL
   * - structure
     - 38 constant AXI output bits not listed; listed since, and ``--only structure`` then passed (7 of 7)
   * - routing
     - the 13 router markers and one V6 short of ``clknet_3_0_0_clk_core_regs`` with VDD at (139.664,
       166.928) um
   * - slack
     - setup -533.2 ps (``m_axi_rvalid`` to ``u_mac/m_axi_rvalid``), hold -245.9 ps (``u_mac/flush_ready`` to the
       distributor), output hold -211.2 ps (``u_mac/m_axi_araddr[63]``), at SS
   * - clocks
     - port register skew 167.3 ps on ``clk_core`` and 76.1 ps on ``clk_pt`` at SS, clock pin slew 226.9 ps at TT
   * - electrical
     - 628 pins over the slew limit at SS, worst 598 ps at ``line_data[175]``
   * - constrained
     - 72 output ports driven by ``u_mac``'s constant outputs, which its finished view leaves without a clock
   * - drc, mutants
     - not finished: the drc check had judged 98 of its 331 windows after 61 minutes when the runs were
       stopped (T15's whole run passed mutants, 2 of 2)
   * - lvs
     - not run: the machine's memory (above)
   * - levels
     - not run; ``mac_partition``'s whole run fails (M13)

Both figures of the ``routing`` row are the one clock net's, whose M6 wire and V6 vias the router left on
``u_lane0``'s VDD pin, and an ECO that reroutes that net is the next step there. The output budgets of the
constant AXI outputs need the top to tie those ports itself or a view that times them.


The markers' place was traced since: the net's M7 wire runs along y = 166.928 um over ``u_lane0`` and drops
V6 vias onto M6 at six points between x = 139.6 um and 155.7 um, right on the lane's VDD strap, and some
of its M6 pieces lie in the 0.18 um strip at the lane's south edge that the lane's obstruction leaves
open (its obstruction begins 0.181 um above the lane's edge). The global route had left 58 gcell edges
short on M7 and 93 on M6, and the router followed those guides into the lane.

Tree study on T19's placement
-----------------------------

Run T19 placed the top against the lane's finished views (L16) and the MAC partition's views from its built
tree (M15, insertion 283.6 ps to 405.8 ps at SS), at commit "Top ties its constant AXI bits itself ...": -75.9
ps (``u_lane3/scan_out[0]`` to the north edge's ``scan_out[48]``), 43,265 cells. The tree stage was then run
alone on that placement in nine variants (four threads each, scripts outside the repository), each timed at SS
with placement parasitics before any repair:

.. list-table::
   :header-rows: 1

   * - Variant
     - Top registers' clock arrival (ps): min, mean, max
     - Gate clock pins (ps)
     - Setup, hold (ps)
     - Clock pins over 75 ps
   * - the flow's tree (as T18)
     - 609, 733, 849
     - about 320, with the partitions' pins (323 to 388)
     - -623.0, -171.2
     - 603, worst 238.8 ps
   * - the same, long leaves split at 40 um
     - 622, 742, 861
     - as above
     - -623.0, -174.7
     - 112, worst 131.2 ps
   * - every clock wire over 40 um buffered after the tree
     - reported setup skew 647 ps (543 ps without)
     - -
     - -638.0, -247.6
     - -
   * - buffers every 60 um in the tree builder
     - 564, 758, 890
     - -
     - -636.4, -198.1
     - 564
   * - balanced levels
     - as the flow's tree
     - -
     - as the flow's tree
     - -
   * - no insertion delay
     - 382, 580, 758
     - -
     - -487.2, -221.5
     - 609
   * - partitions off the tree
     - 480, 609, 730
     - 287
     - -656.4, -153.2
     - 612
   * - gates cloned per 50 um group (89 gates, 429 clones), partitions off
     - 568, 645, 760 (10% to 90%: 621 to 665)
     - 412
     - -983.3, -91.4
     - 0, worst 65.6 ps
   * - gates cloned, no insertion delay
     - 431, 572, 641
     - 392
     - -863.0, -173.2
     - 41

The worst setup endpoint of every variant is the enable of a clock gate of the distributor's queue
(``u_distributor.u_queue.g_entry[29].u_entry_gate.icg/ENA`` in the flow's tree). The tree builder puts the
clock gates with the partitions' pins on its early tree, about 320 ps from the root, and delays the register
tree to the deepest gated subtree and the partitions' insertion, so each gate's enable loses the 300 to 400 ps
between its own clock pin and its launching register. The queue's 32 entry gates each clock 65 registers
spread over up to 218 by 162 um, since each entry's bits sit beside the lane that reads them, so their subtrees
are 4 levels deep with 153 um of average sink wire. Cloning the gates per group shortens those subtrees and
narrows the registers' spread (10% to 90% from 133 ps to 44 ps), but the gates' clock pins stay early, and
the longer enable nets before repair make setup worse. A tree in which the gates hang on the register tree's
leaves was tried in two steps: with the gates taken off before the tree and hung on the nearest leaf of their
own clock after it, the gated registers had no tree (clock pins up to 2,428 ps); a second tree run for the
521 gated nets alone (``-clk_nets``) stopped with CTS-0065 (normalized values out of the LUT's range). The
flow takes the leaf split (``clock_leaf_span_um``), which clears most clock pin slew without moving the
insertion; the gate placement in the tree is the open item of the top's timing.

Run T19: against the MAC partition's tree-stage views
-----------------------------------------------------

T19 carries the top from synthesis to GDS against the lane's finished views (L16) and views of the MAC
partition written from M15's built tree (``ABSTRACT_STAGE=cts``, one corner a session), so that the top could
be planned while the partition was routed; M15's finished GDS enters the top's GDS. Against T18 it changes:

- The top ties its constant AXI bits itself (``constrained`` of T18).
- The MAC partition's views come from S14's layout, whose insertion runs from 283.6 ps to 405.8 ps at SS
  (M13's finished view: 326.8 ps to 788.1 ps).
- The tree stage splits long clock leaves at 40 um and repairs slew before timing (``clocks`` and
  ``electrical`` of T18); the tree study above chose the split.
- M6 is blocked over the partitions in global routing (T18's 13 markers).

Six threads, flow of commit "Tree stage splits long clock leaves ..." up to the tree and of commit "Global
route stage: a level may block layers ..." from the global route on (the blockage setting touches no earlier
stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - placement
     - -75.9
     - +20.4
     - 43,265
     - TNS -126.4 ps, from ``u_lane3/scan_out[0]`` to the north edge's ``scan_out[48]``; ``clk_pt`` -38.3 ps;
       the placement mark of -50 ps is missed
   * - after the tree
     - -623.0
     - -174.9
     - -
     - 238 leaf nets split with 742 buffers; worst at the queue's clock gate enables
   * - after repair
     - -242.3
     - +8.2
     - 56,788
     - slew repair 1,239 buffers on 790 nets (911 pins over); setup repair from -541.1 ps, 1,841 cells resized
       and 768 buffers removed; hold repair 4,593 buffers (T18: 6,418, stopped at the cap); 368 pins over the
       slew limit; ``clk_pt`` -84.7 ps
   * - global route
     - -427.5
     - -59.8
     - 56,788
     - 2,269 gcell edges short after 10 rip-up iterations (M2 664, M3 368, M4 761, M5 195, M6 215, M7 66),
       against T18's 1,459

The detailed route started after the MAC partition's (09:19, six threads). Its violations after each pass,
as its log showed at 11:08: 17,221, 3,802, 2,623, 1,229, 996, 850, 720, 684, 639, 632 and 595, against
T18's 16,724, 2,196, 1,284, 257, 77 and 30 in its first six. The router converges more slowly than in T18,
where the global route had left 1,459 edges short against 2,269 here (M4 761 and M2 664 in the channels
beside the lanes' corners, where the transmit bus's stage flops and the queue's gated clock nets meet).
The route then ran its sixteen passes (595, 570, 535, 505, 501 and 494 after the last five; 3 hours 9 minutes,
23.6 GB at its peak) and left 494 markers: 301 shorts (M6 87, M3 83, M2 41, M4 42, M5 38, M7 10), 112
end-of-line keep-outs on M3 and M4, and spacing and cut-spacing markers. The ECO swapped 216 cells, and the
stage reports at SS, with the MAC partition's tree-stage views: setup -162.1 ps (TNS -19,800 ps; ``clk_pt``
-92.9 ps), hold -67.3 ps, 449 pins over the slew limit, 56,788 cells, 9.6% SLVT. T18 read -518.7 ps and
-245.9 ps there, with 13 markers.

The connectivity check that stands in for the top's lvs (``make check-signoff-connectivity-write_engine``)
read 164,193 pins on 61,235 signal nets and found no open and 7 shorts, among them gated clock nets of the
distributor's queue (``clknet_3_0_0_u_distributor.u_queue.g_entry[19].entry_clk`` with ``ct_addr[13]`` and
others), which also touch VDD and VSS: the router's unfixed shorts. T18's layout showed one short there.

.. image:: images/write_engine_route_t19.png
   :width: 480

So the M6 blockage kept the top's wires out of the lanes, but with the channels' larger overflow the router
left far more markers than T18's, in the channels beside the lanes' corners; the next top run needs the
channels' demand lowered (the transmit bus's stage flops and the queue's gated clock nets) before its
detailed route.

Sign-off checks of T19
~~~~~~~~~~~~~~~~~~~~~~

With the MAC partition's finished views (M15) and its run report beside the layout, ``signoff run
signoff/write_engine.toml -j 10 --only design,size,structure,placement,equiv,crossings,grid,routing,power,ir,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,macros,rtl,gatesim,levels`` took 24
minutes and 17 GB at its peak (drc, lvs and the RTL-level checks were left out; no verdict):

.. list-table::
   :header-rows: 1

   * - Check
     - T19
     - T18
   * - design, size, placement, structure, crossings, equiv, grid, parasitics, corners, rtl, macros, gatesim,
       power, ir, exceptions, sdc
     - pass; VDD drop 0.80% at 212.6 mW
     - pass (structure after the constant bits were listed)
   * - constrained
     - pass (19 of 19): the top's own ties time its constant AXI ports
     - 72 unconstrained outputs
   * - slack
     - setup -171.7 ps at SS (``core_rst_n`` to ``u_mac/rst_n``; 200 endpoints), output setup -121.1 ps
       (``u_mac/m_axi_awaddr[15]``), hold -67.8 ps (``in_addr[21]`` to the distributor's queue)
     - -533.2 ps, -245.9 ps
   * - electrical
     - 449 pins over 100 ps at SS, worst 493 ps
     - 628 pins, worst 598 ps
   * - clocks
     - port register skew 201.7 ps on ``clk_core`` (the queue's gated registers at 854.5 ps against a mean of
       652.7 ps) and 73.5 ps on ``clk_pt`` at SS; clock pin slew 162.9 ps at TT on 192 of 7,477 pins
     - 167.3 ps, 76.1 ps, 226.9 ps on 428 pins
   * - routing
     - 549 router markers, 178 shorts traced, in the channel at x = 158 to 161 um, y = 139 to 149 um
     - 13 markers, 1 short
   * - levels
     - fails: the lane's passing run (L16) and M15's run were made before RTL changes that their benches read
       (the MAC partition's scalar ports and the top's ties for the lane; the top's ties for M15), so both
       reports are out of date, and M15's says FAIL
     - not run

The constant-output fix and the views of S14 took setup from -533.2 ps to -171.7 ps and hold from -245.9 ps
to -67.8 ps; the clock gates' place in the tree now sets the port register skew, and the routing misses are where
the channel west of ``u_mac`` meets the middle channel (x = 158 to 161 um, y = 139 to 149 um), between
``u_lane0`` and ``u_lane2``.

A whole run of the lane's layout (L16) on the current RTL, at commit "Records: T19 routed to GDS ..." (``-j 10``,
17 minutes), ended in SIGNOFF PASS with 26 checks and the same figures (setup +11.9 ps, hold +0.3 ps), so the
lane's report is current again; M15's run still predates the top's ties.

The lvs check alone on T19
~~~~~~~~~~~~~~~~~~~~~~~~~~

With a newer release of the sign-off command at hand (1.6d), we ran the top's lvs check once more, alone,
on T19's layout with the lane's current report beside it (``signoff run signoff/write_engine.toml -j 2
--only lvs``). The process held 7 to 8 GB for half an hour and then grew to 44 GB within five minutes, when
the kernel stopped it (exit 137, 38 minutes after the start; a 2 GB rtl check ran beside it for the last
three minutes). Its memory follows the same course as on T15 and T18, so the top's lvs still needs more than
this machine's 47 GB, and the row stays a tool item. The own connectivity check stands in for it.

Sign-off of T19 without lvs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the lvs check cannot finish on this machine, we ran every other check of the top on T19's layout in
one run, beside the MAC partition's run on the current RTL (``signoff run
signoff/write_engine.toml -j 8 --only`` with all checks but lvs; 55 minutes, 22 GB at its peak). It ended
in SIGNOFF FAIL with 22 checks passing: drc failed, record had no row of the top yet, and routing, slack,
clocks, electrical and levels are on the pending list with T19's figures. Against the layout checks above,
this run adds:

.. list-table::
   :header-rows: 1

   * - Check
     - T19
   * - lock, bench, coverage, mutants, goals
     - pass (the top's bench: 15 of 15 items; 28 of 30 mutants killed, and 20 of 20 in control)
   * - drc
     - 427 violations in 17 judged rules on 331 of the die's 1,653 windows: 390 inside ``u_mac``, which are
       the MAC partition's own (its GDS carries 1,402, M15), and 37 in the channel at x = 150 to 172 um,
       y = 130 to 152 um, where the top's router left its markers
   * - levels
     - the lane's report passes; the MAC partition's was read as the earlier FAIL (the new report was put
       in place while this run went on), and as OPEN in the second run below, which leaves the top open
   * - record
     - fails: the run table had no row of the top

A second run, ``--only bench,size,placement,routing,power,slack,constrained,exceptions,levels,record
--record`` (14 minutes), wrote the top's 16 figures into the run table with the same values, and its levels
check read the MAC partition's current report as OPEN. So every check of the top now has a recorded result
on T19 except lvs, whose row stays a tool item, and no verdict of the top's whole run exists.

Own checks on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-scripts CHECK_STAGE=final REQUIRE_SPEF=1`` was run on the lane's L16, the MAC partition's M15
and the top's T19 layouts, with each level's sign-off netlist and parasitics from the runs above (half an
hour, four threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and design targets, every level
     - pass
   * - scan flush, every level
     - pass (the top flat: 112 chains, 49,047 flops, 1,026 shift cycles)
   * - four-state reset
     - pass (every control output known from the second cycle of reset)
   * - connectivity of the top (stands in for lvs)
     - fails: no open, 7 shorts in the channel west of ``u_mac``, where the router left its markers
   * - flat timing, func at SS
     - fails: worst crossing setup -218.8 ps, hold +41.7 ps
   * - flat timing, func at FF
     - fails: setup +44.5 ps, hold -5.0 ps
   * - flat timing, shift at SS
     - fails: setup -340.3 ps, hold +56.6 ps
   * - flat timing, shift at FF
     - pass: setup +2,506.9 ps, hold +0.6 ps

The worst paths across the partitions' boundaries in flat timing:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Path
   * - func, SS
     - setup
     - -218.8
     - ``core_rst_n`` register to ``u_mac/u_mac_cache.way_valid_q[77]``
   * - func, SS
     - setup
     - -189.1
     - ``core_rst_n`` register to ``u_lane3/front_tag[5]``
   * - func, SS
     - setup
     - -141.2
     - ``u_mac/m_axi_awaddr[15]`` to the port ``m_axi_awaddr[15]``
   * - func, SS
     - setup
     - -77.3
     - ``u_lane2/ct_data[160]`` to ``scan_out[37]``
   * - func, FF
     - hold
     - -5.0
     - ``scan_in[15]`` to ``u_lane0/key_write_data[103]`` (SI)
   * - shift, SS
     - setup
     - -340.3
     - ``scan_en`` to ``u_lane2/u_round0.g_sub_bytes[15].u_products.in_byte[4]`` (SE)
   * - shift, SS
     - setup
     - -206.5
     - ``scan_en`` to ``u_mac/fill_data[20]`` (SE)

The top's own timing views read -171.7 ps of setup at SS on the core reset into ``u_mac``; flat timing puts
the same reset 47 ps further behind inside the partition and 189 ps behind inside lane 3, whose views hide
the reset's tree inside the lane. The reset's branch from the top's synchronizer into every partition and
the scan enable's tree into lane 2 and ``u_mac`` are the crossings to mend in the next top layout.

Changes after T19, and placement T20
------------------------------------

T19's reports called for three changes in the top, which are in the RTL and the flow but not yet laid out:

- The synchronized core reset passes one register stage on its way to each level. The floorplan fixes each
  partition's stage and the inverter on its output 1.5 um outside a lane's edge at the pin's height, and 3 um
  below ``u_mac``'s south edge at the pin's x (T20's floorplan: ``u_lane0_reset`` at x = 161.5 um, y = 236.9
  um, ``mac_rst_n`` at x = 281.6 um, y = 22.8 um). The reset edges move one edge later, and the testbench
  checks the new ones (every bench run passes).
- The distributor queue's 32 entries hold their value by load enables instead of clock gates, which the tree
  builder had put on the early tree (T19's worst setup at the tree stage and its port register skew).
- The scan enable is built as a tree (five levels at the top, 255 buffers for 642 repair buffers in a row).

A placement of the top against J3's placed views (T20) showed that the incremental placement which puts back
the cells taken off the partitions had grown the wire from 1.42 to 1.80 million um. The placement was put back
as it was before that pass, but the buffers that the timing-driven pass had kept stayed, and the electrical
repair then inserted 56,939 buffers on 13,435 nets (setup -3,951 ps before repair). The top now runs that
pass without timing, as the MAC partition does. T20 was started again and stopped during placement to leave
the machine's memory to J3's detailed route, so the top has no layout of the present RTL.

Run T21: the present RTL against L17 and M19
--------------------------------------------

T21 lays out the top's present RTL (reset stages, queue load enables, scan enable tree) against the lane's
L17 views and the MAC partition's M19 views, each written from its finished layout one corner a session.

Placement. The first placement stopped with DPL-0033: each lane overlapped an end cap, in the row at its
``rst_n`` pin's height. The reset stage, fixed 1.5 um beside the lane, had kept its row from being cut by the
taps (which cut the rows within 2.16 um beside a macro and 3.0 um under it), so the row ran on under the lane
with its end cap inside. The power stage now lifts the fixed standard cells while it cuts the rows and puts
them back after, and the stages stand 3.6 um clear of the partitions (``u_lane0_reset`` at x = 163.6 um,
``mac_rst_n`` at y = 22.2 um). The placement then passed, with setup +0.1 ps and hold +22.6 ps at SS
(placement parasitics, ideal clocks); the incremental pass grew the wire from 1.42 to 1.80 million um and was
put back, as the flow intends. The scan enable tree has 253 buffers in four levels (938 repair buffers
replaced).

Tree. The first tree read setup -165.0 ps and hold -81.4 ps after its repairs, with the hold repair stopped
at its buffer cap (RSZ-0060). The worst path ran from ``u_mac``'s reset stage into ``u_mac/rst_n``: the stage
was clocked at 1,008 ps, behind 23 delay buffers that the tree builder put at the root of the top's register
tree, while ``u_mac``'s clock pin was reached at 257.9 ps, and its view's insertion is 370.6 to 574.6 ps at
SS. Measured on the tree, the partitions' registers stood well before the top's own (mean 890.3 ps): lanes
at 790 to 802 ps (pins at 451 to 463 ps, insertion 284.7 to 394.6 ps), ``u_mac`` at 747.5 ps. The tree
stage now brings each partition's registers to the top's mean with buffers in front of its clock pin (21
buffers; lanes within 4.8 ps, ``u_mac`` 2.6 ps before), and the distributor's head gate, whose registers
capture ``in_*`` and whose enable comes from ``cpl_ready``, was 72 ps before the mean and is delayed as a
capture gate (2 buffers):

.. list-table::
   :header-rows: 1

   * - After the tree, SS
     - First tree
     - With the partition clocks and the head gate
   * - setup, TNS
     - -165.0 ps, -30,809 ps
     - -133.0 ps, -18,655 ps
   * - hold (after the repair)
     - -81.4 ps
     - +8.8 ps
   * - reset stages to the partitions' ``rst_n``
     - ``u_mac`` -165.0 ps
     - ``u_mac`` -41.7 ps, lanes +272.9 to +338.3 ps; hold at FF at least +88.2 ps
   * - worst paths
     - the reset stage, ``cpl_ready`` to the head gate, ``m_axi_rvalid`` into ``u_mac``
     - ``in_domain[3]`` to the head's ``head_mac_base`` registers (-133.0 ps), ``cpl_ready`` to the head gate
       (-110.9 ps)

The input paths stay short because the port delays count from a register near the mean taken at its late
arrival, and the capturing registers at their early one: with about 900 ps of insertion, the 5% derate puts
some 90 ps between them (``in_domain[3]``: reference at 920.7 ps, capture at 768.2 ps).

Global route. It ran its ten extra iterations and left 1,080 gcell edges short on M3 (T19: 2,269), with
setup -198.2 ps and hold -34.2 ps. The worst path is the scan hop from ``u_mac``'s reset stage, alone in the
south strip, to the next flop of its chain, ``hint_line_addr[17]`` in the distributor (27 repeaters), which the
flow times in the functional mode because it leaves ``scan_en`` free; sign-off's functional mode holds
``scan_en`` at 0, and the shift mode has a 10 ns clock. Next come the staging buffer's ``stage_valid`` to
``line_data`` (-127.5 ps) and ``in_domain[2]`` to the head registers (-125.1 ps).

Detailed route (10 threads, 35 minutes, 23 GB at its peak): 18,643, 3,042, 2,577, 159, 21 and 0 violations
after six passes. The finish stage's report reads setup -129.5 ps on ``clk_core`` and -43.9 ps on ``clk_pt``,
hold -42.7 ps, and 131 slew violations at SS.

.. image:: images/write_engine_route_t21.png
   :width: 480

Sign-off of T21 without lvs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/write_engine.toml -j 8 --record --only`` with every check but lvs, against the lane's
L17 and the MAC partition's M19 sign-off reports (86 minutes, 25 GB at its peak): SIGNOFF FAIL with 22 checks
passing, routing failed on its stale pending row, and drc, slack, clocks, electrical and levels open; gatesim
passed (24 items); the 16 figures are recorded.

.. list-table::
   :header-rows: 1

   * - Check
     - T21
     - T19
   * - routing
     - no router marker, no short or open traced; the check failed only on the pending row of T19's markers,
       which is removed
     - 549 markers, 178 shorts
   * - slack
     - setup -153.0 ps at SS (``in_domain[2]`` to the head's ``head_mac_base[48]``, 298 endpoints), output
       setup -83.7 ps (``u_mac/m_axi_wdata[232]``, 261 endpoints), hold -23.2 ps at SS (``in_opcode[1]`` to a
       queue entry) and -12.3 ps at FF (``slice_data[117]`` to the staging SRAM's write data, 238 endpoints)
     - -171.7 ps, -121.1 ps, hold -67.8 ps
   * - clocks
     - port register skew 63.9 ps on ``clk_core`` and 70.0 ps on ``clk_pt`` at SS; clock pin slew 123.1 ps at
       TT on 2 of 7,483 pins, the clock pins of two lanes' reset stages
     - 201.7 ps, 73.5 ps; 162.9 ps on 192 pins
   * - electrical
     - 131 pins over 100 ps at SS, worst 468.1 ps at ``u_mac/scan_in[6]``
     - 449 pins, worst 493 ps
   * - bench, coverage, mutants, equiv, rtl, structure, crossings, macros, grid, placement, parasitics,
       corners, power, ir, sdc, constrained, exceptions
     - pass
     - pass
   * - drc
     - 76 violations in 10 judged rules on 331 sampled windows, nearly all in one spot of the south strip at
       x 233 to 239 um, y 27 to 29 um (M4 spacing and bends, M3 width, V3 to V5 spacing)
     - 427 in 17 rules, 390 inside ``u_mac``

Own checks on T21's layout (``make check-signoff-flat-timing check-signoff-clock-slew-write_engine
check-signoff-connectivity-write_engine`` with the three levels' sign-off output):

- connectivity (stands in for the top's lvs): 157,679 pins on 54,609 signal nets, no open and no short
  (T19: 7 shorts);
- flat timing, worst crossing of a partition's pins: func SS setup -71.1 ps (``scan_in[72]`` into
  ``u_mac``'s ``cpl_tag[2]`` scan input; ``u_mac``'s ``m_axi_wdata[232]`` out of it -70.1 ps), func FF hold
  -2.5 ps (``m_axi_rdata[42]`` into ``u_mac``'s ``fill_data[42]``), shift SS passes (setup +1,540.6 ps, hold
  +23.6 ps), shift FF hold -2.5 ps (the same path); T19: func SS -218.8 ps, func FF hold -5.0 ps, shift SS
  -340.3 ps;
- clock slew: 7 of 10,130 tree pins over 75 ps at SS, worst 159.6 ps at ``clkbuf_0_u_ingress.slice_clk/A``;
  clock pins worst 130.7 ps.

Run T22: balance by subtree and a new north pin order, tried and not kept
--------------------------------------------------------------------------

On T21's final layout with its SS parasitics the top's ``clk_core`` registers fall in two groups: the head
registers, ``slice_data``, ``line_data`` and the domain keys at 767 to 827 ps, and the queue, completion and
tracker entries at 845 to 890 ps, about a mean of 827.4 ps. The head registers capture 47 ps early, on top of
the 5% derates on about 880 ps of insertion (T21's -153.0 ps), ``slice_data`` is the port register furthest
from the mean, and the queue entries are the late capture of the -23.2 ps hold. The partitions end up to 42 ps
after sign-off's mean (``u_mac`` at 868 ps). The north pins stand in name order, so ``in_domain``,
``in_opcode`` and ``in_valid`` are at x = 371 um while the head logic is at x = 245 um (the 29 fF wire of the
worst path), and ``u_mac``'s scan ports stand 116 um east of its pins (468 ps at ``u_mac/scan_in[6]``).

T22 delayed every clock subtree whose sinks were all early to the registers' mean, counted each partition at
its pin arrival plus the middle of its view's insertion, ordered the north pins by the logic behind them and
buffered clock wires over 60 um. The balance aimed at the present mean, which rose with every subtree that it
delayed: after ten rounds it had used 678 buffers and moved the ``clk_core`` mean from 899 to 949 ps, and the
hold repair then reached its buffer limit (RSZ-0060):

.. list-table::
   :header-rows: 1

   * - Figure (flow reports at SS)
     - T21
     - T22
   * - setup after the tree, before repair
     - -226.9 ps
     - -391.3 ps
   * - setup and hold after the tree's repair
     - -133.0 ps, +8.8 ps
     - -326.5 ps, -255.8 ps
   * - global route: setup, hold
     - -198.2 ps, -34.2 ps
     - -314.4 ps, -255.8 ps

T22 was not routed and its changes were not kept. A balance with a fixed target (the late group's arrival)
and a limit on rounds comes first; the pin order and the clock wire repeaters were judged only together with
it. The drc spot of the south strip was not looked into.
