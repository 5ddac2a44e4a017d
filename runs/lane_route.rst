Lane: clock tree and routing
============================

These runs carried ``crypto_lane`` from global placement through the new flow stages: the clock tree
(``cts``), global routing with repair (``grt``), detailed routing (``route``) and fill, extraction and GDS
(``finish``). Each stage ran at SS and FF with 5% OCV and the SDC's uncertainty, with the clocks propagated and
the port delays taken from the registers' mean clock arrival once the tree was built. Four threads a tool
unless stated.

Run L12: the router stops at the mirrored key SRAM
--------------------------------------------------

The tree of RVT buffers reached the 7,573 clock sinks after 400 to 480 ps at SS. Hold repair added 4,926
buffers, most of them on scan inputs, and left one port register short. Global routing ended without
overflow (M2 54%, M3 45% of the derated resources) and with setup at -68.8 ps once hold repair had moved
cells. Detailed routing then stopped in its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net u_round1.round_key\[122\] in worker of routeBox
   ( 79800 31920 ) ( 83790 35910 ).
   Failed to find a path between pin u_round1.u_key_sram.u_ram/rd_out[122] and source aps

Ten of the eleven failing pins belonged to the mirrored key SRAM (MY). Its pins are 24 nm squares on M4 at the
macro's edge, and after mirroring their centres stood 8 nm off the M5 tracks, and both SRAMs' pins 12 nm off
the M4 tracks, so the router had no via access to some of them. ``place_macro_at`` now moves every macro by
less than one pitch so that its pin centres lie on the M4 and M5 tracks.

Run L13: no window between setup and hold at the link inputs
------------------------------------------------------------

With the macros on the tracks the tree was clean for setup (+2.0 ps) but hold repair left -73.5 ps at the
line link::

   Startpoint: line_data[61] (input port clocked by clk_core)
   Endpoint: key_write_data[125]$_DFF_P_
    391.5  391.5   clock network delay (propagated)
      0.0  391.5 v input external delay
     27.1  419.9 v input17787/Y (BUFx2_ASAP7_75t_R)
    481.6  481.6   clock network delay (propagated)
    -73.5   slack (VIOLATED)

Run L12 had shown the same pattern on ``mac_ready``, whose register missed hold by 32.4 ps with 28.5 ps of
setup slack on the same path, so no delay could fix it. The reference register of the port delays and the
link register stand on different branches of a 440 ps tree, and the 5% derate alone takes 44 ps of the
200 ps that an 800 ps input delay leaves. The link budgets became 750 ps in and 650 ps out (Timing
constraints, partition port budgets), and the tree is now built of LVT buffers, whose shorter insertion
loses less to the derate. The run was stopped at global routing, where setup read -254.8 ps and hold
-172.7 ps.

Run L14: clock branches routed around the key SRAMs
---------------------------------------------------

With the new budgets and a core sized for the routed cell area (growth 1.40), placement gave +7.7 ps at
40.8% and the tree +0.1 ps of setup and +5.6 ps of hold after 3,146 hold buffers. Global routing then read
-369 ps of setup and -133 ps of hold. Repair brought setup back to -1.0 ps but stopped on hold at -62.2 ps
with 766 endpoints, and left 263 slew violations. The worst hold path ended on a flop whose clock pin had a
slew of 286 ps behind a leaf buffer driving 36.6 fF. Its net ran from the buffer east of the SRAM pair to
seven flops west of it, and its global route went over the top of the SRAMs on M2 to M4 (guides from y = 24
to 88 um and back) rather than across them on M5 and M6, which the SRAMs leave free.

A global route of the same database with the SRAMs' placement halos removed put that net on M5 and M6 across
the SRAMs. The global router reads an instance halo as a blockage on every layer. The halos now end with
placement: the ``cts`` stage removes them, and the rows cut beside and over the macros keep legalization off
their edges. The same run showed that the second SRAM of the pair overlapped the first by 8 nm, because the
floorplan stepped from the first SRAM's position before its move onto the tracks; the pair is now placed from
the first SRAM's actual edge.

Run L15: tree and global route with the halos removed
-----------------------------------------------------

With the halos removed and the SRAM pair on the tracks without overlap, placement gave +14.6 ps at 40.9%.
The tree left -1.3 ps of setup and +7.4 ps of hold after 2,956 hold buffers. Global routing started at
-128.1 ps of setup and -7.4 ps of hold, against -369 ps and -133 ps in L14, and ended without overflow at
0.0 ps of setup and +0.6 ps of hold (SS and FF) after repair, 356 more hold buffers and a second setup repair.
The floorplan check passes on this database: no cell within 2 um of either SRAM, 0.8% SLVT cells, hold cells
3.29% of the cell area, utilization 45.0% against the 46% that the final layout must reach.

What is left after global routing is 200 pins over the 100 ps slew limit, up to 172 ps, on data nets that
the repair after the hold fix and the last incremental route left slow (``place31705/A``, ``_37962_/A``).
The electrical repair runs before hold repair in the ``grt`` stage, so the next change is a last
``repair_design`` after the second setup repair, or the same repair in an ECO stage on the routed
database.

L15 ran from commit "Lane: link budgets 750/650 ps, core sized for the routed cell area" with the flow
changes of the next commit ("Flow: halos end with placement ..."), and with the placement script as it was
before the legalization changes made for the top.

L15 to GDS and the whole sign-off run
-------------------------------------

Detailed routing of L15 converged in seven passes (10,531, 1,220, 830, 18, 1, 1 and 0 violations after
passes 0 to 6) and ended with no marker after 2 h 35 min on five threads. The finish stage filled the rows, extracted the
wiring and streamed the GDS; its own timing read -0.3 ps of setup and +0.1 ps of hold. The floorplan check
passes on the final database, now with the utilization judged: 45.0% against 46% +- 3%.

The whole ``signoff run signoff/crypto_lane.toml`` on that layout, from commit "MAC record: a lower
placement density diverges too", ended in ``SIGNOFF FAIL`` with 22 checks passed, among them drc, lvs,
routing, grid, macros, placement, equiv, rtl, structure, crossings, power (29.8 mW), ir, sdc, constrained,
corners, parasitics, bench, coverage and mutants. Five checks failed::

   FAIL  electrical   slew/func/SS: 243 pins over; worst place31705/A 0.2022 ns (at most 0.1)
   FAIL  slack        setup/func/SS: -0.017187 ns (at least 0), line_data[63] to key_write_data[127]$_DFF_P_/D;
                      23 of 15360 endpoints miss
   FAIL  clocks       slew/func/TT: 76.941 ps (at most 60), u_round1.operand[62]$_DFF_P_/CLK; 25 of 7511 pins over
   FAIL  gatesim      synth/test=workload: fails from seed1, seed2, ones: order_tracker.sv:116: Assertion failed
   FAIL  record       (no runs/signoff.csv)

The slew misses are the ones left after global routing. The setup miss is a lane link input path at the
750 ps input delay, 17 ps short after extraction. The SDC holds clock paths to 75 ps at every corner, while
sign-off holds clock pins to 60 ps at TT, and 25 clock pins lie between the two. The gate-level runs start
every register of the engine at random, and the MAC partition's protocol assertion on the write window
(``order_tracker.sv`` line 116) fires at 1000 ps, while the core reset synchronizer still holds its random
start value and ``rst_n`` at ``u_mac`` is not yet low. The RTL runs pass. Each miss is listed in
``signoff/pending``.

.. image:: images/crypto_lane_final_l15.png

Run L16: the lane signed off
----------------------------

On a new machine, with the RTL checks waiting for the first reset (the gate-level runs of L15 had failed on
them) and four flow changes made from L15's misses, the lane went from synthesis to GDS with six threads,
placement and tree at commit "Placement: setup repaired once more on the legal placement", global route at
"Global route: two repair rounds, each led by the electrical repair" and the ECO at "Flow: ECO stage on the
routed database ahead of fill; placement options per level"; the scripts of those stages are the ones
committed, and the later change to the placement script (the release of fixed cells) does nothing in a
partition, which has none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - What changed since L15
   * - placement
     - +5.7 (-22.6 before the last repair)
     - +18.5
     - setup repaired once more on the legal placement
   * - tree
     - -1.3
     - +6.1
     - leaves of at most 12 sinks within 40 um, BUFx8 and BUFx12 only
   * - global route
     - +4.8
     - +0.8
     - two repair rounds, each led by the electrical repair, setup with 15 ps to spare
   * - detailed route
     - 
     - 
     - 0 markers after 8 passes, 64 minutes
   * - ECO and final (flow extraction)
     - +11.9
     - +1.9
     - 8 drivers of pins over 95 ps moved to a faster flavour
   * - sign-off
     - +11.9
     - +0.3
     - 

A first version of the global route stage repaired slew last, after the timing repairs, and its result read
-33.0 ps and -7.2 ps of hold; the stage was stopped ahead of detailed routing and rewritten as two rounds. The
first sign-off run of the routed lane left two pins over the slew limit (``_38039_/A2`` at 102.4 ps,
``place29578/Y`` at 100.5 ps); every other check that L15 had failed passed. The ECO stage then moved the
drivers of the 10 data pins that its own extraction read over 95 ps to the next faster flavour (R to L, L to
SL), whose layout is the same. Its first version saved the database after extraction, which reorders the
wires and drops the router's patches, and lvs failed on nine M2 patches missing from the GDS::

   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 7.983 um, ...

The stage now lists the changes in one session and applies them to the routed database as saved in another.
The whole sign-off run that followed, with ``--record``, passed::

   SIGNOFF PASS crypto_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run: setup +11.9 ps, hold +0.3 ps, clock latency 331 ps, skew 74 ps, clock pin slew 56.9 ps at
TT, power 28.8 mW, IR drop 0.43% (3.0 mV), 7,159.7 um2 of cells, wire length 374,486 um. The run was made in
a worktree outside the project's parent folder, where the lock was not found; ``signoff run --only lock`` on
the same build in the project's checkout passed. The own checks on the final database passed: utilization
43.9% against 46% +- 3, SLVT 1.4%, hold cells 2.21% of the cell area, 546 of 546 ports on their edges, 16
chains of at most 470 flops, and the scan shift through all 7,511 flops.

.. image:: images/crypto_lane_final.png
   :width: 480

Run L17: a tree for 75 ps
-------------------------

Revision B holds clock paths to 75 ps and cannot rebuild the tree, so revision A's tree must meet that at
SS. The own clock slew check on L16's final layout, with the parasitics of its sign-off run, finds 12 tree
pins over the limit in both modes, every one of them the input of a leaf buffer::

   over clkbuf_leaf_1_clk_core/A 99.7 ps
   over clkbuf_leaf_3_u_round1.datapath_clk/A 99.6 ps
   CLOCK SLEW crypto_lane func SS: 10383 tree pins (7513 clock pins), worst 99.7 ps at clkbuf_leaf_1_clk_core/A, clock pins worst 63.1 ps, 12 over 75 ps

The key SRAM pair stands between x 50.8 and 84.3 um, from the bottom of the core to y 84.6 um, and the tree
builder puts the branch buffers for the registers west of it on its east side. Ten of the pins are leaf
buffers of ``u_round1.datapath_clk`` behind one BUFx12 at (106.0, 15.3) um, whose net crosses the pair
on M6 for 57 um and then spreads over 79 by 27 um to its loads. The other two are leaf buffers of
``clk_core`` at x 30 um behind a delay buffer at (87.1, 60.3) um. Their net was routed around the north
end of the pair, over about 115 um for 57 um of distance and with 2,967 ohm. M6 is the only horizontal
layer over the SRAMs, and at the stock adjustment of 0.25 the global router sends such nets around them.

We made two changes, both in the lane's routing settings:

- After the tree is balanced, ``repair_clock_nets -max_wire_length 50`` puts LVT repeaters on every longer
  clock wire (28 buffers on 23 nets). A bound of 40 um, with buffers of any flavour, took 54 buffers on 43
  nets for the same worst pin and left hold 23 ps further from met after the tree.
- The global route gives M6 an adjustment of 0. Without it, the repeaters sat at the SRAMs' west edge and
  the nets into them went around the pair again. The grt stage then started at -158.8 ps of setup and
  -88.7 ps of hold, and after its repairs it ended at -1.0 ps and -1.3 ps.

The tree was judged at the tree stage and at global route. At the tree stage the own check read the
stage's database with its placement estimates. At global route it read the same database routed globally
by a scratch session with the grt stage's settings, since the stage's saved database keeps no global
route to estimate from. Both modes read alike. The global-route estimate reads high (L16's tree shows 30
pins over there and 12 once routed), but it does show the detours. The grt stage and the check at
global route read::

   Setup at global route: WNS -27.3 ps, TNS -670.3 ps
   Hold at global route: WNS 2.0 ps
   Setup after repair: WNS 4.3 ps, TNS 0.0 ps
   Hold after repair: WNS 5.6 ps
   CLOCK SLEW crypto_lane func SS: 10439 tree pins (7513 clock pins), worst 61.8 ps at clkbuf_0_u_round0.operand_clk/A, clock pins worst 51.1 ps, 0 over 75 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - L16, routed
     - L17, tree stage
     - L17, global route
   * - Tree pins over 75 ps, SS
     - 12 (L16's tree: 10 at the tree stage, 30 at global route)
     - 0
     - 0
   * - Clock pins over 75 ps, SS
     - 0
     - 0
     - 0
   * - Worst tree pin, SS / TT / FF
     - 99.7 / 94.5 / 92.9 ps
     - 58.3 ps at SS
     - 61.8 / 45.6 / 43.9 ps
   * - Worst clock pin, SS / TT
     - 63.1 / 56.9 ps
     - 40.5 ps at SS
     - 51.1 / 45.6 ps
   * - Setup, hold
     - +11.9, +0.3 ps (sign-off)
     - +0.2, +4.2 ps
     - +4.3, +5.6 ps (L16: +4.8, +0.8)
   * - Cells, area
     - 46,810, 7,160 um2
     - 45,468, 7,095 um2
     - 46,365, 7,182 um2
   * - Sign-off
     - SIGNOFF PASS
     - not run
     - not run

At global route the grt stage also repaired fewer cells than in L16 (148 and 12 hold buffers, against 313
and 9), and the own floorplan check passes on its database: 43.7% utilization, 1.2% SLVT cells and hold
cells at 2.04% of the cell area.

Detailed routing did not finish. The run had a cap of 12 GB, and the router reached it in its first pass
twice with four threads, past 20% on the first global route and past 40% on the global route above. With
two threads it held 9.1 GB at 20%, as with four, so the thread count does not set its size, and that run
was stopped there. L16's route, on six threads without a cap, peaked at 18.5 GB. So L17 has no final
layout, no sign-off run and no layout picture, and the lane keeps L16's settings until a route with more
memory confirms the tree and its sign-off. The two settings and the flow options that they use were
committed as "Tree stage: a level may bound the tree's wires with LVT repeaters after balancing" and
"Global route: a level may set its own adjustment for a layer", and then taken out again, so that the
flow rebuilds L16.

The tree was then routed with the memory that the MAC partition's route had freed (six threads, a cap of 22
GB): the route, ECO and finish stages ran on L17's tree and global route, the detailed router left no
violation, and the lane's whole sign-off run on the present RTL and constraints (``-j 10 --record``) ended
in SIGNOFF PASS with 28 checks. The own clock slew check on the final layout with the sign-off parasitics
finds no tree pin over 75 ps in either mode at any corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - L16
     - L17
   * - tree pins over 75 ps at SS, worst (own check)
     - 12, 99.7 ps
     - 0, 49.2 ps
   * - worst tree pin at TT and FF
     - 94.5 ps, 92.9 ps
     - 43.9 ps, 42.3 ps
   * - setup, hold at sign-off
     - +11.9 ps, +0.3 ps
     - +10.8 ps, +1.5 ps
   * - wire, cell area, power
     - 374,486 um, 7,159.7 um2, 28.8 mW
     - 364,717 um, 7,111.5 um2, 28.6 mW
   * - sign-off
     - PASS, 28 checks (on the present RTL)
     - PASS, 28 checks

The lane's revision A is now L17, with the two settings back in the flow. Revision B of the lane (LB1) was
built on L16 and is to be built again on L17.

.. image:: images/crypto_lane_route_l17.png
   :width: 360

