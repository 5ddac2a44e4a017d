Revision B of the lane by ECO
=============================

Revision B takes revision A's final routed lane (run L16, signed off with SIGNOFF PASS) to 10 ps of hold
uncertainty and a 75 ps transition limit, clock paths included, by the ECO in ``eco/``. The clock tree,
macros, pins and power grid stay as they are. The ECO read L16's ``final.odb`` and the SS and FF parasitics of
its sign-off run, and wrote its own build folder. Four threads a tool, 12 GB at most a run.

Run LB1: ECO on L16
-------------------

With the revision B constraints and sign-off's parasitics, L16 read::

   ECO revision A: setup 11.9 ps, hold SS 32.1 ps, hold FF -2.1 ps, 1313 pins over the slew limit

Of the 1,313 pins, 12 are inputs of leaf clock buffers at up to 99.7 ps (below). The ECO aims at 71 ps and
3 ps of hold beyond the uncertainty, since the nets that it changes are timed without wires until they are
routed. Its steps and what each left, from its log::

   ECO after 1187 flavour swaps: setup 13.2 ps, hold SS 5.7 ps, hold FF -6.7 ps, 58 pins over the slew limit
   ECO after 20 repeaters: setup 13.2 ps, hold SS 5.7 ps, hold FF -6.7 ps, 26 pins over the slew limit
   ECO after hold repair: setup 6.9 ps, hold SS 15.6 ps, hold FF -2.0 ps, 26 pins over the slew limit
   ECO after 33 slower flavours, 29 buffers and 0 faster flavours at hold endpoints: setup 4.6 ps,
     hold SS 15.6 ps, hold FF 3.0 ps, 26 pins over the slew limit
   ECO cells: 100 added, 774 resized, 0 moved

The 26 pins left over 71 ps are the clock tree's and eight output ports at 71.1 to 73.3 ps. The hold misses
that ``repair_timing -hold`` left (RSZ-0064) are the key registers behind ``line_data``: their clock arrives
46 ps after the ports' mean at FF and they have 22 to 28 ps of setup, less than a BUFx2 of R costs at SS
(24.7 ps for 13.7 ps at FF). They got one cell of their hold path a flavour slower or a BUFx2 of SL (16.2 ps
for 10.2 ps).

The detailed route took four tries:

- A detailed route of the whole routed lane passed 12 GB in its first pass, with four threads and with two,
  since that pass routes every net again (L16's own route peaked at 18.5 GB).
- ``eco/route.py`` therefore holds every unchanged net as a special net, with its shapes near the changed
  nets, and routes the changed nets alone. With the access points stored by L16 the router crashed writing
  its own back (``odb::dbITerm::setAccessPoint``, signal 11), and with ``-no_pin_access`` it passed 12 GB
  again. With the stored preferences cleared it finds its own, in 9 GB.
- The router's write-back drops the wires of special nets, so the routed nets' wiring is spliced into the
  DEF of the database before the route, which is read back.
- The first ECO used ``repair_design``, whose BUFx2 repeaters left 102.1 ps behind 11 fF of wire
  (``_33714_/B``), since it times the nets that it makes without wires (EST-0027). The ECO now puts a
  BUFx6f of L on each net still over the limit.

The incremental global route also took the nets of the flavour swaps as changed and stripped their wires
(2,036 nets), so the swaps now come before it starts (236 nets). The route needed two passes. The loop in ``eco/eco.mk`` took the first pass's exit status for a
failure, so the second pass was started by hand with the same script; the loop now looks for the DEF that a
pass without markers writes::

   ECO route: 46591 nets held, 656514 of their shapes kept, 232 to route
   Router markers: 8
   ECO route: 16 nets ripped up from the markers of earlier passes
   ECO route: 46583 nets held, 661070 of their shapes kept, 240 to route
   Router markers: 0

Revision A's finish and abstract stages then gave fill, extraction, GDS and the views. The flow's own
extraction read 2.0 ps of setup and 6.8 ps of hold with revision A's 6 ps, and three data pins over 75 ps
(``_38499_/B`` and ``_38505_/A2`` at 80.7 ps behind ``place28750``, which reads 77.3 ps).

Sign-off of LB1
---------------

The whole run, ``signoff run signoff/crypto_lane.revb.toml -j 4`` with the two build folders as ``reva`` and
``revb``, was tried three times. The first ended four minutes in at 11 GB (terminated, exit status 143) and
had failed ``frozen``, since its exception ``eco_*`` matched no change (the configuration now lists none).
The second was stopped at 12 GB three minutes in, and the third, with ``-j 2``, after 24 minutes, once
``rtl`` had passed. What the third judged::

   PASS  frozen       7 of 7 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 263 s
   FAIL  grid         6 of 7 items passed, 325 s
         fail pins: 620822 supply pins are on no net of their kind (global_connect ties cells that were
         added late): eco_hold37015/VDD, eco_hold37015/VSS, ...
   PASS  lvs          7 of 7 items passed, 401 s
   FAIL  electrical   7 of 13 items passed, 889 s
         fail slew/func/SS: 15 pins over; worst clkbuf_leaf_3_u_round1.datapath_clk/A 0.1002 ns (at most 0.075)
   PASS  slack        36 of 36 items passed, 890 s
   PASS  bench        14 of 14 items passed, 1325 s
   PASS  rtl          7 of 7 items passed, 1421 s

lock, design, size, structure, placement, crossings, macros, power, parasitics and corners passed too. The
database that the ECO reads back from DEF had lost the power stage's global connection rules, so the fill
and the ECO's cells had no supply net in the database (the GDS is not affected, and lvs passed). The rules
are now set again when the database is read back; LB1's final database was patched the same way and
``grid`` passed in a run of its own (below).

Figures of sign-off's timer, revision A (L16, hold uncertainty 6 ps) against revision B (LB1, 10 ps), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup A
     - Setup B
     - Hold A
     - Hold B
   * - func SS
     - 11.9
     - 3.6
     - 36.1
     - 15.6
   * - func TT
     - 86.4
     - 80.2
     - 14.4
     - 8.0
   * - func FF
     - 116.3
     - 116.7
     - 0.3
     - 1.3
   * - shift SS
     - 5,007.8
     - 5,004.8
     - 36.1
     - 15.6
   * - shift FF
     - 5,216.2
     - 5,216.5
     - 0.3
     - 1.3

Revision A read -2.1 ps of hold at FF with 10 ps in the ECO's own session. The own setup check compares
every endpoint at SS and FF in both modes (``make check-signoff-setup-kept-crypto_lane``, on the two
sign-off runs' netlists and parasitics): no endpoint that met setup in revision A misses it in revision
B, and the worst falls from 11.9 to 3.6 ps at func SS, above the floor of 0 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A (L16)
     - Revision B (LB1)
   * - pins over 75 ps at SS (sign-off)
     - 1,313 (12 in the clock tree)
     - 15 (12 in the clock tree, 3 data pins up to 80.7 ps)
   * - clock tree pins over 75 ps at SS (own check)
     - 12, up to 99.7 ps
     - 12, up to 100.2 ps
   * - register and SRAM clock pins at SS, worst
     - 63.1 ps
     - 63.0 ps
   * - SLVT cells
     - 646 of 46,810 (1.4%)
     - 1,098 of 46,910 (2.3%)
   * - hold cells, share of cell area
     - 2,172, 2.21%
     - 2,252, 2.29%
   * - cell area
     - 7,159.7 um2
     - 7,168.5 um2

The checks that the third try did not reach were run afterwards by groups, each with its own output
folder: grid, clocks, constrained, sdc and exceptions pass; gatesim (22 items) and ir pass; and frozen,
placement and goals pass, with sign-off's own count of the ECO::

   figures: die_area_um2=19699 core_area_um2=19263 cell_area_um2=7168.5 eco_changed_pct=1.8631
   cells_added 100, cells_removed 0, cells_resized 774, cells_moved 0, nets_rerouted 231

The ECO's cells against L16 (``make check-signoff-eco-cells-crypto_lane``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells of revision A
     - Added
     - Removed
     - Resized
     - Moved
     - Changed
   * - crypto_lane (each of ``u_lane0`` to ``u_lane3``)
     - 46,810
     - 100
     - 0
     - 774
     - 0
     - 874 (1.87%)

The 100 added cells are 51 hold buffers of ``repair_timing``, 29 hold buffers of the ECO's own and 20
repeaters. The 774 resized cells are flavour swaps: 1,187 towards SL for slew and 33 back towards R for
hold, some of them on the same cells. The floorplan and
scan shift checks pass on LB1's final layout.

What failed or was not checked:

- The 12 clock tree pins over 75 ps are revision A's. The tree is frozen, so revision B misses the limit
  there at SS, TT and FF (``signoff/pending``).
- Three data pins behind ``place28750`` read up to 80.7 ps in sign-off's extraction, on a net that the ECO
  left as it was and that read under 75 ps in revision A; the ECO did not see them in its own session.
- routing fails on LB1 (run alone afterwards): 29 corner spacing violations (7 on M2, 21 on M3, 1 on M4)
  between a rerouted net and a held one, such as ``_05233_`` and ``eco_net37010`` at 93.5, 102.1 um. The
  router, which left no marker of its own, does not hold the rerouted wires to the corner spacing of
  wires that it takes as special. lvs traced the GDS without an open or a short. drc was not judged: its
  run ended after the first routing tile without a report.
- No whole run reached a verdict under 12 GB. mutants, coverage, record, levels and faults were not run on LB1 (the RTL
  and the bench are revision A's).
- The MAC partition and the top were not run through the ECO. The scripts take any level, but the top's
  decap fill and its partitions' views have not been tried.

Run LB2: ECO on L17
-------------------

Revision A of the lane is now L17, whose clock tree puts repeaters on every clock wire over 50 um, so LB2 is
the same ECO on L17's routed database (``make eco-revb-crypto_lane`` with L17's build and sign-off output as
revision A, four threads). The ECO's own session read, with the revision B constraints and sign-off's
parasitics::

   ECO revision A: setup 9.4 ps, hold SS 25.0 ps, hold FF -3.2 ps, 1397 pins over the slew limit
   ECO after 1170 flavour swaps: setup 9.3 ps, hold SS 1.1 ps, hold FF -7.8 ps, 70 pins over the slew limit
   ECO after 41 repeaters: setup 9.3 ps, hold SS 1.1 ps, hold FF -7.8 ps, 12 pins over the slew limit
   ECO after 4 slower flavours, 4 buffers and 0 faster flavours at hold endpoints: setup 8.1 ps, hold SS 5.1 ps, hold FF 3.0 ps, 12 pins over the slew limit
   ECO cells: 124 added, 748 resized, 0 moved

The first route pass left 7 router markers and the second none. The whole sign-off run, ``signoff run
signoff/crypto_lane.revb.toml -j 4 --record`` with L17's and LB2's build folders as ``reva`` and ``revb``
(26 minutes, 17 GB at its peak): SIGNOFF FAIL, 26 checks pass, drc fails, routing and electrical are open;
the figures are recorded. The first run of it had also failed sdc, since revision B's configuration lacked
the ``scan_en`` shift budget of 0.04 to 6.0 ns that revision A's has; revision B's configurations of the lane
and the MAC partition now carry revision A's port budgets unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (L17)
     - Revision B (LB2)
   * - setup, func SS
     - +10.8 ps
     - +3.6 ps
   * - hold, func SS and FF (6 and 10 ps of uncertainty)
     - +1.5 ps
     - +4.3 ps at SS, +2.8 ps at FF
   * - pins over 75 ps at SS (sign-off, both modes)
     - 1,397 (ECO session)
     - 6 (worst 87.4 ps at ``eco_slew36590/A``, the input of one of the ECO's own repeaters)
   * - clock tree pins over 75 ps at SS, TT and FF (own check, both modes)
     - 0 of 10,439, worst 49.2 ps
     - 0 of 10,439, worst 49.3 ps
   * - SLVT cells (counted on the final database)
     - 571 of 46,365 (1.2%)
     - 1,011 of 46,489 (2.2%)
   * - cells named as hold buffers (``hold*``), share of cell area
     - 1,994, 2.0%
     - 2,077, 2.1%
   * - cell area
     - 7,111.5 um2
     - 7,123.5 um2

The own checks on LB2 (``make check-signoff-eco-cells-crypto_lane check-signoff-setup-kept-crypto_lane
check-signoff-clock-slew-crypto_lane`` with revision B's build and sign-off output) pass: 124 cells added,
0 removed, 748 resized, 0 moved, 872 of 46,365 changed (1.88%, limit 3%); no endpoint that met setup in
revision A misses it at SS or FF in either mode (func SS worst from 10.8 to 2.2 ps in the own timer, 4,514
endpoints slower); every clock tree pin under 75 ps at every corner in both modes.

What failed:

- electrical: 6 pins over 75 ps at SS (1 at TT), led by the input of the ECO's repeater ``eco_slew36590``
  at 87.4 ps and ``_37984_/A2`` at 79.1 ps. The ECO's own session ended with 12 pins over its own aim of
  71 ps, and sign-off's extraction reads six of the level's pins over 75 ps.
- routing: 26 corner spacing violations (8 on M2, 16 on M3, 2 on M4) between a rerouted net and a held one,
  as in LB1 (29); drc finds 8 corner-to-corner violations (M2.S.6 3, M3.S.6 5) at the same places.

Run LB3: a second ECO round on LB2
----------------------------------

LB3 is the same ECO run again with LB2 as its starting layout and LB2's sign-off parasitics (``make
eco-revb-crypto_lane`` with LB2's build and sign-off output as revision A, three threads): 12 flavour swaps,
2 repeaters and hold repair, 4 cells added and 8 resized; the route pass left no marker on its 8 nets. The
whole run, ``signoff run signoff/crypto_lane.revb.toml -j 4 --record`` with L17 as ``reva`` and LB3 as ``revb``
(21 minutes): SIGNOFF OPEN, 26 checks pass, and routing, drc and electrical are open on the pending list;
the figures are recorded. Against L17, 883 of 46,365 cells changed (1.90%; sign-off's own count 1.8992%).

.. list-table::
   :header-rows: 1

   * - Figure
     - LB2
     - LB3
   * - setup, func SS; hold (10 ps uncertainty)
     - +3.6 ps; +2.8 ps
     - +3.9 ps; +3.1 ps
   * - pins over 75 ps (sign-off)
     - 6 at SS, 1 at TT
     - 2 at SS (``_57050_/A2`` 79.3 ps, ``place26804/A`` 77.3 ps), none at TT
   * - routing: corner spacing violations
     - 26
     - 25 (M2 8, M3 15, M4 2), the same places
   * - drc: corner-to-corner violations
     - 8
     - 8

The routing and drc violations are LB2's, which LB3 did not touch. Routing the nets that the starting
layout's sign-off names in its routing violations again was tried in the ECO (their wires destroyed, and a
pin disconnected and connected again, inside the incremental global route), but the incremental global
route gave them no guides, and the detailed route stopped on the first of them (``_03302_ has no global route
guides``); that change was not kept.


Run MB1: ECO on the MAC partition's M19
---------------------------------------

The ECO ran on M19's routed database (SIGNOFF OPEN, 17,505 router markers) with M19's sign-off parasitics
(``make eco-revb-mac_partition``, four threads). Revision A already reads 21,084 pins over the 75 ps limit,
and the repair stopped in its legalization::

   ECO revision A: setup -199.1 ps, hold SS -115.3 ps, hold FF -129.7 ps, 21084 pins over the slew limit
   ECO after 7655 flavour swaps: setup -152.4 ps, hold SS -104.0 ps, hold FF -121.0 ps, 6975 pins over the slew limit
   ECO after 3180 repeaters: setup -152.4 ps, hold SS -104.0 ps, hold FF -121.0 ps, 1504 pins over the slew limit
   ECO after 583 slower flavours, 1019 buffers and 0 faster flavours at hold endpoints: setup -152.4 ps, hold SS -26.5 ps, hold FF -78.5 ps, 1504 pins over the slew limit
   [INFO DPL-0034] Detailed placement failed on the following 99 instances:
   [ERROR DPL-0036] Detailed placement failed.

Its changes (7,655 swaps and 4,199 new cells before legalization) are far over the 3% of cells that
revision B allows, because revision A is not closed at 100 ps. No revision B layout of the MAC partition or
of the top exists. Revision B of both waits for a closed revision A.

Run LB4: causes of LB3's routing and slew misses, and an ECO changed for them, tried and not kept
-------------------------------------------------------------------------------------------------

LB4 looked into the two open items of LB3 on LB2's and LB3's databases and changed the ECO for both, then
ran the changed ECO on L17. The changes below are not in the committed ECO, which still gives LB2's route;
they are kept on a branch of their own. It stopped before GDS on one short against a clock net, so there is no revision B
layout, sign-off verdict or cell count of LB4, and LB3 stays the lane's revision B.

Corner spacing. On LB2's assembled route (``5_eco.odb``, every net regular), the router's own checker
(``drt::check_drc``, 1 um around each spot) marks all 25 of LB3's corner spacing violations. With the held
net of each pair made special again, as ``eco/route.py`` holds it during the route, it marks 1 of the 25, both
with the held net's wire kept and with the wire dropped. With the held nets kept regular and only their wire
type set to FIXED, or marked do-not-touch, it marks all 25. So the router does not check corner spacing
between a regular net's wires and a special net's shapes, and the route cannot see these conflicts.

Keeping the held nets near the changed nets regular and FIXED during the route was tried on LB2's placed
database (35,249 nets within 10 um of a net to route): track assignment left them alone, but the first
detailed-route iteration took 29 minutes and 15 GB and ended with 1,130 violations (LB2's own: 3.5 minutes,
169), so it was stopped.

The changed route kept the held nets special and checked each pass that the router left without markers:

- ``eco/check_route.py`` reads the spliced DEF, with every net regular, and runs the router's checker on
  20 um tiles (1 um overlap, 2 um gcells) over every wire that the pass routed. It takes corner spacing
  markers on a routed net, lists their nets for the next pass and drops the pass's DEF. On LB2's route it
  took 6.5 minutes and 2 GB on 46 tiles and found 26 markers, LB3's 25 and one more pair
  (``net27111``, ``net29942``). The same check on each routed net's own box took 14.5 minutes, and one box
  over all of them passed 20 GB at the route's 0.57 um gcells.
- ``eco/route.py`` routes a listed held net again as a regular net, with guides rebuilt from its own wires,
  gcell by gcell (``odb.dbGuide.create(net, layer, via_layer, box, False)``), so that its new wiring keeps to
  its old path and the router checks the new wires against it. Clock nets are never listed. This also
  serves databases read back from DEF, which have no global route guides.
- ``eco/eco.mk`` runs the check after every pass without router markers, four passes at most.

Slew. Sign-off's pins are on ``net26789`` (``place26805``, a BUFx6f of R, at x 32 um, driving loads at 98 and
117 um), which no ECO round changed. In a session like sign-off's (one corner) and in one like the ECO's
(SS and FF), with each build's own sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Wire capacitance of ``net26789``
     - ``_57050_/A2``
     - ``place26804/A``
   * - L17 (one corner and two corners)
     - 16.94 fF
     - 70.0 ps
     - 68.0 ps
   * - LB2
     - 16.94 fF
     - 70.0 ps
     - 68.0 ps
   * - LB3
     - 19.47 fF
     - 79.3 ps
     - 77.3 ps

The two sessions agree, so the number of corners is not the cause. LB3's extraction gives ``net26789`` a new
4.5 fF coupling capacitance to ``eco_slew_net2``, the net of a repeater that LB3 added and routed beside it.
The ECO times the nets that it leaves by revision A's extraction, which has no wire of its own nets, so it
cannot see what its new wires add to their neighbours. The changed assembly step extracted the
routed result (the platform's RCX rules, as in the finish stage), times it at SS and FF, and moves the driver
of every pin still over 73 ps to a faster flavour (R to L, L to SL; same layout, so no wire changes). A swap
is undone if setup falls below the lower of its value and 3 ps, hold at either corner below the lower of its
value and 1 ps, or the slew count rises. The swaps are added to ``eco_cells.txt``.

Run on L17 (124 cells added, 748 resized, as LB2), the first pass left 7 router markers and the next three
passes the same one, a short on M2 between the repeater net ``eco_slew_net36562`` and the clock net of
``u_output``'s entry 1 block 0, which the route never rips up::

   ECO route: 13 nets ripped up from the markers of earlier passes, 6 of them held ones
   Router markers: 1
   crypto_lane revision B: markers left after four passes

The passes repeat exactly, so a further pass needs the repeater moved or its net's access changed. The ECO
stopped before GDS, so its effect on drc, slew, setup, hold and the share of cells changed is not known.

What was not done or not checked:

- The assembly step was run once as a test on LB2's route (``5_eco.def``). Its extraction agrees with
  LB2's sign-off: 8 pins over 73 ps, led by ``eco_slew36590/A`` at 87.4 ps and ``_37984_/A2`` at 79.1 ps.
  Four flavour swaps (``place28843``, ``place28750`` and ``place26778`` to L, ``place27500`` to SL) left one
  pin, ``eco_slew36590/A`` at 87.4 ps. That pin is the input of one of the ECO's own repeaters, where the
  wire and not the driver sets the slew, so a flavour swap cannot fix it. The repeater's placement at the
  repair step has to fix it, and that was not changed.
- The route check and the rip-up with rebuilt guides were run separately (the check on LB2's route), not
  as a whole ECO.

Run LB5: a repeater moved off a clock wire, tried and not kept
--------------------------------------------------------------

LB4's last short lay under the clock wire itself. The repeater ``eco_slew36578`` (BUFx6f of L, net
``eco_slew_net36562``) stood at (72.306, 89.640) um, and the clock net of ``u_output``'s entry 1 block 0
crosses it on M2 from x 71.208 to 73.062 um at y 89.676 to 89.694 um, right over the lower leg of its
``Y`` pin (M1, y 89.667 to 89.685 um). The route holds clock nets and never rips them up, so the router's
only way out was the repeater's access, and every pass ended on the same short.

The changed ECO handled such a short by rule:

- ``eco/route.py`` and ``eco/check_route.py`` record every marker between a routed net and a clock net. A
  pair that stands in two passes running lists the routed net's cells with a pin within 0.2 um of the
  marker (no macros, no fixed cells, no cell on a clock net), and the pass loop stops.
- ``eco/eco.mk`` then runs the repair again. After legalization ``eco/eco.tcl`` moves each listed cell to
  the nearest free site within 10 um whose signal pins no clock wire or via on M1 or M2 comes within one M2
  pitch of, and the route starts again (three repairs at most).
- The route was given eight passes in place of four, since the corner spacing check needs more than four.

LB5 is that ECO on L17 (``make eco-revb-crypto_lane`` with L17's build and sign-off output as revision A,
four threads, 12 GB cap; 10 GB at its peak). The repair gave LB4's figures, 124 cells added, 748 resized,
0 moved. The clock short was found and the repeater moved one row down::

   Router markers: 1
   ECO route: eco_slew_net36562 stays shorted to the clock net clknet_4_5_0_u_output.g_entry[1].g_block[0].block_clk at (72.643, 89.676, 72.68, 89.694), cells to move: eco_slew36578
   ECO cell eco_slew36578 moved from (72.306, 89.640) to (72.306, 89.370) um, clear of the clock wires
   ECO cells: 124 added, 748 resized, 0 moved

After the move, the second pass left no router marker, which no pass of LB4 reached. The corner spacing
check then took over, and it did not settle. The make target, then with four passes, stopped after pass 4
with 10 check markers. The limit was raised to eight, and passes 5 to 9 were run by hand with the target's
own commands on the same build folder:

.. list-table::
   :header-rows: 1

   * - Pass after the move
     - Nets routed
     - Held nets routed again
     - Router markers
     - Corner spacing markers (check)
   * - 1
     - 243
     - 0
     - 6
     - not run
   * - 2
     - 249
     - 6
     - 0
     - 24
   * - 3
     - 273
     - 30
     - 4
     - not run
   * - 4
     - 274
     - 31
     - 0
     - 10
   * - 5
     - 283
     - 40
     - 5
     - not run
   * - 6
     - 284
     - 41
     - 0
     - 4
   * - 7
     - 288
     - 45
     - 0
     - 1
   * - 8
     - 289
     - 46
     - 0
     - 2
   * - 9
     - 291
     - 48
     - 0
     - 4

Each pass took 10 to 12 minutes and each check 4 to 5. A held net that the check names is routed again as
a regular net, so its new wires keep corner spacing to regular nets only. They can meet the corner of
another held net, which is still special in that pass, and that net is named by the next check. From pass 6
on, 10 of the 11 markers lie within x 60 to 75 um, y 88 to 94 um, around the moved repeater and its
nets (for example ``net27260`` and ``net27874`` at (65.72, 90.31) um on M2 after pass 8,
``_04013_`` and ``_08018_`` at (62.09, 90.36) um on M4 after pass 9). Pass 10 was stopped, since the count
had risen twice.

The ECO stopped before GDS, so LB5 has no sign-off verdict, and LB3 stays the lane's revision B. LB4's and
LB5's changes are not in the committed ECO: with them the ECO stops in the same way on L17, where LB2's ECO
reached GDS with 26 corner spacing violations. What was not done or not checked:

- No assembly, fill, extraction or GDS, so LB5's slew, setup, hold, drc and the share of cells changed are
  not known beyond the repair's own session above.
- The moved repeater is 0.27 um from its place in LB4, and its effect on slew was not measured; the
  assembly's extraction would have judged it.
- A next attempt would route every held net within a few um of a corner spacing marker as a regular net in
  the same pass, rather than only the pair that the check names; that was not tried.

Run LB6: held nets around each corner spacing marker routed again, tried and not kept
-------------------------------------------------------------------------------------

In LB5 each held net that the corner spacing check named was routed again as a regular net, and its new
wires then met the corner of the next held net, which was still special in that pass. For LB6 the check
also listed every held net with a wire within 2 um of a marker (clock nets excepted), so that the nets
around a marker would be regular together in the next pass. Everything else was LB5's ECO: eight passes
at most, clock nets held, the same repair.

LB6 is ``make eco-revb-crypto_lane`` on L17 (L17's build and sign-off output as revision A, four threads,
14 GB cap) in a new build folder. It repeated LB5 up to the second repair: 124 cells added, 748 resized,
7 router markers, then the short against the clock net and ``eco_slew36578`` moved one row down. The second
repair's database came out byte for byte the same as LB5's. To save the 24 minutes of the first repair
and its two passes, the passes after the move had been started at the same time in a second folder from
LB5's copy of that database, with the target's own commands. The target itself was stopped in its first
pass after the move, when the top's detailed route had started beside it with 21 GB, and the second
folder's passes below are LB6's.

.. list-table::
   :header-rows: 1

   * - Pass after the move
     - Nets routed
     - Held nets routed again
     - Router markers
     - Corner spacing markers (check)
     - Time
   * - 1
     - 243
     - 0
     - 6
     - not run
     - 11.5 min
   * - 2
     - 249
     - 6
     - 0
     - 24
     - 10 min, check 5 min
   * - 3
     - 2,885
     - 2,642
     - 5
     - not run
     - 18.5 min
   * - 4
     - 2,886
     - 2,643
     - 0
     - 311
     - 19 min, check 6.5 min

Passes 1 and 2 repeat LB5's. From the check after pass 2::

   Route check markers: 24
   Route check: 2612 more held nets with a wire within 2.0 um of a marker

The 24 markers are spread over the lane, and a 4 by 4 um window around each holds wires of about a hundred
held nets. The wires of the 2,643 released nets span 15.1 um (half perimeter) at the median, and
1,151 of them span more than 20 um. Pass 3 routed them all again and pass 4 left no
router marker (12.7 and 12.5 GB at their peaks), but the check after it read::

   Route check: 2886 routed nets in 52 tiles
   Route check markers: 311
   Route check: 11087 more held nets with a wire within 2.0 um of a marker

Every one of LB5's 24 places was clear, and only 8 of the new markers lie within 2 um of one of them. All
311 (M2 82, M3 205, M4 24) are between a held net routed again and a net that was still held, spread over
the whole lane (x 19 to 158 um, y 18 to 106 um). None involves a net of the ECO's own cells. The released
nets in them span 29.1 um at the median, and 231 of the 303 span more than 20 um. A released net is routed
afresh along its whole length, so the boundary between regular and special wires grows with it, and the
router misses corner spacing all along that boundary. The next pass would have routed 14,230 nets, 30% of
the lane's, where the whole-lane route of LB1 passed 12 GB in its first pass, so it was stopped at its
start.

Verdict: none. The ECO stopped before GDS, so there is no sign-off run, cell count, slew or timing figure of
LB6 beyond the repair's own session, which is LB5's. LB3 stays the lane's revision B.

.. list-table::
   :header-rows: 1

   * - Figure
     - LB3 (kept)
     - LB6
   * - ECO cells
     - 128 added, 755 resized, 0 moved (own count on the final database)
     - 124 added, 748 resized, 0 moved (repair session, as LB5)
   * - corner spacing violations
     - 25 (routing), 8 corner-to-corner (drc)
     - 311 markers of the route check after pass 4, no GDS
   * - sign-off
     - SIGNOFF OPEN, 26 checks pass
     - not run

What was not done or not checked:

- No assembly, fill, extraction or GDS, so drc, slew, setup, hold, the hold buffer and SLVT shares and the
  share of cells changed were not measured on LB6.
- A rule that releases only the nets with a wire on the marker's layer, or only short nets wholly inside a
  window, was not tried. Neither was a route of the whole lane with every net regular in one pass, which
  passed 12 GB in LB1.


Runs LB7 to LB9: every net routed again on the ECO's placement
--------------------------------------------------------------

LB4 to LB6 showed that the router does not hold its new wires to the corner spacing of wires that it takes
as special, so a route that holds revision A's wires leaves violations wherever new and held wires meet.
The ECO's route (``eco/route_all.tcl``) now removes the wires of every signal and clock net and routes them
all again on the ECO's placement, so that no wire is held. Revision A's global route guides stay, with the
incremental global route's for the nets that the ECO changed, so that the new wires follow the old ones. A
database that has lost its guides (one read back from a DEF) is routed globally again first. A round that
only swaps flavours keeps every wire. The whole-lane route took 18 GB for 40 to 46 minutes at seven
threads, and the route session now saves the database itself, so the DEF assembly is gone.

- LB7 took LB3's ECO placement, whose guides LB3's assembly had lost, through a new global route and the
  whole detailed route (10,057 markers after the first pass, none after the sixth). Sign-off found no
  routing or drc violation, but 125 pins over 75 ps at SS (worst 101.3 ps at ``_37950_/A2``) and setup
  -2.2 ps at ``ct_ready_registered``, because the new global route moved wires that the ECO had judged
  on LB2's extraction (not kept).
- LB8 is ``make eco-revb-crypto_lane`` on L17 (the ECO's session as in LB2: 124 cells added, 748
  resized) with the new route on revision A's guides for all 46,159 nets: 10,997, 1,282, 619, 15 and 0
  markers. Sign-off: routing and drc clean, setup +2.9 ps, hold +2.2 ps, 28 pins over 75 ps at SS (worst
  88.7 ps at ``place27491/A``), none at TT.
- LB9 is the same make target with LB8 and its sign-off as the starting layout (118 flavour swaps, 6
  repeaters, 2 hold buffers), routed the same way (11,203 markers after the first pass, none after the
  last). The whole run, ``signoff run signoff/crypto_lane.revb.toml -j 7 --record`` with L17 as ``reva``
  (12 minutes): SIGNOFF OPEN, 28 checks pass, and only electrical is open::

     OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _57050_/A2 0.0823 ns (at most 0.075), place26804/A 0.08031 ns
     PASS  routing      6 of 6 items passed
     PASS  drc          3 of 3 items passed
     SIGNOFF OPEN crypto_lane-revb (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - LB3
     - LB9
   * - setup, func SS; hold (10 ps uncertainty)
     - +3.9 ps; +3.1 ps
     - +1.9 ps; +2.8 ps
   * - pins over 75 ps (sign-off)
     - 2 at SS (79.3, 77.3 ps)
     - 2 at SS (82.3, 80.3 ps), the same two pins, none at TT
   * - routing; drc
     - 25 corner spacing violations; 8 corner-to-corner
     - none; none
   * - cells changed against L17 (own count; sign-off's)
     - 883 (1.90%); 1.8992%
     - 956: 144 added, 812 resized, 0 moved (2.06%); 2.0555%
   * - checks passing
     - 26
     - 28

The own checks on LB9 (``make check-signoff-eco-cells-crypto_lane check-signoff-setup-kept-crypto_lane
check-signoff-clock-slew-crypto_lane`` with LB9's build and sign-off output and L17 as revision A) pass for
the cell count (2.06%, limit 3%), setup (func SS worst from 10.8 to 1.9 ps, 0 endpoints lost in either
mode at SS or FF) and the clock tree's slew (worst 48.4 ps at SS of 10,439 tree pins, none over 75 ps). LB9
replaces LB3 as the lane's revision B.

The two pins left are the loads of ``net26789`` (driver ``place26805``, BUFx6f), which the ECO's session
reads under its 71 ps aim with the same sign-off parasitics and sign-off reads at 80 to 82 ps.

Run LB10: a third round for the pins that sign-off reads over the limit
-----------------------------------------------------------------------

LB9's two pins are the loads of ``net26789`` (driver ``place26805``, BUFx6f), which the ECO's session reads
under its 71 ps aim with the same sign-off parasitics and sign-off reads at 80 to 82 ps. The ECO now also
reads the starting layout's sign-off slew reports (``timing/MODE/SS/max_slew.rpt`` beside its parasitics)
and gives every net with a pin there over 75 ps a repeater toward those pins. LB10 is ``make
eco-revb-crypto_lane`` with LB9 and its sign-off as the starting layout (67 flavour swaps, 4 repeaters, 13
cells added and 39 resized), routed as LB9 (10,881 markers after the first pass, none at the end)::

   ECO: 2 pins over 75 ps in the starting layout's sign-off
   ECO after 4 repeaters: setup 4.1 ps, hold SS 2.2 ps, hold FF -4.7 ps, 6 pins over the slew limit

Sign-off (``signoff run signoff/crypto_lane.revb.toml -j 10 --record`` with L17 as ``reva``) clears
``net26789`` but reads two other pins just over the limit, ``place29889/A`` at 76.5 ps and ``_39602_/A`` at
75.5 ps, at SS; slack passes. Against L17, 1,007 of 46,365 cells changed (157 added, 850 resized, 2.17%;
own count). The pending row was taken out before the run, so electrical reads as a fail there; the row is
back with LB10's figures.
The whole run ended SIGNOFF FAIL with 28 checks passing, electrical failing on those two pins, setup +2.9 ps
and hold +2.2 ps; routing and drc are clean.

The own checks on LB10 pass: cells (2.17%), setup (func SS worst from 10.8 to 3.0 ps, no endpoint lost in
either mode at SS or FF) and the clock tree's slew (worst 49.6 ps at SS, none over 75 ps). Its revision B
views were written with ``make handoff-crypto_lane HANDOFF_REVISION=B``, and their Liberty equals the ECO's
own finished views byte for byte. LB10 replaces LB9 as the lane's revision B.

Runs LB11 to LB13: rounds until sign-off reads no pin over the limit
--------------------------------------------------------------------

LB11 is a fourth round of ``make eco-revb-crypto_lane``, on LB10 and its sign-off (51 flavour swaps, 2
repeaters for LB10's two pins, 5 hold buffers; 7 cells added and 28 resized). Its whole sign-off run
(``-j 6 --record``, L17 as ``reva``) ended SIGNOFF OPEN with 28 checks passing, setup +4.0 ps, hold +2.9 ps
and 2.24% of cells changed against L17. LB10's two pins were cleared, and one other was over the limit::

   fail slew/func/SS: 1 pins over; worst u_round1.g_key_sbox[3].u_output.product[63]$_DFF_P_/SI 0.07635 ns (at most 0.075)

That pin's net (driver ``place29877``, a BUFx2 of SL, and two loads) was not changed by the round. Timed in
the ECO's own session with LB10's and LB11's sign-off parasitics, it reads 58.1 ps on LB10 and 76.35 ps on
LB11, the figure that sign-off reads, so the session times a layout exactly as sign-off does, and what moved
the pin is the route: a round that adds any cell routes every net again, and this net's wire came out longer.
On LB11 the session reads 5,172 pins over 65 ps, 1,039 over 68 ps, 61 over the ECO's 71 ps aim and 1 over
75 ps, so each full route can lift some pin of the thousand near the limit by the few ps left.

The ECO therefore runs in rounds (``eco/revb.sh``, called by ``make eco-revb-LEVEL``): each round's layout
goes through sign-off's parasitics and electrical checks (``signoff run ... --only parasitics,electrical``),
and the next round starts from it while a pin is over the limit, six rounds at most. A round other than the
first starts from a layout that it times exactly, and adds cells only where flavours will not do: slew by
faster drivers as before, a repeater only on a net still over 74.5 ps after them, and hold by one cell of
the hold path a flavour slower, before the incremental global route starts (the global router strips the
wires of every net on a cell changed after that, which a first try of this order found on 14 nets). A round
that adds no cell keeps every wire, and its route stage saves the database as it is.

LB12 is the first round of ``eco/revb.sh`` on LB11, before that change (27 flavour swaps, 2 repeaters, hold
buffers; 4 cells added, 15 resized, every net routed again). Its round check read four pins at 75.05 ps,
the loads and the driver of one net (``plaintext[825]``), none of them changed by the round.

LB13 is one round on LB12 with the change (``ECO_ROUND_OFFSET=1``, so that the round counts as a later one):
18 drivers one flavour faster and 3 cells of hold paths one flavour slower, no cell added, no net routed
again::

   ECO round 2: repeaters over 74.5 ps
   ECO after 18 flavour swaps: setup 5.3 ps, hold SS 6.4 ps, hold FF -0.6 ps, 9 pins over the slew limit
   ECO after 3 slower flavours at hold endpoints: setup 5.3 ps, hold SS 6.4 ps, hold FF 3.1 ps, 9 pins over the slew limit
   ECO after 0 repeaters: setup 5.3 ps, hold SS 6.4 ps, hold FF 3.1 ps, 9 pins over the slew limit
   ECO cells: 0 added, 10 resized, 0 moved
   ECO route: 0 nets without wires
   ECO route: nothing to route

(The session's "9 pins over the slew limit" count against its 71 ps aim.) Its round check passed every slew
item at every corner in both modes.

LB13's whole sign-off run (``signoff run signoff/crypto_lane.revb.toml -j 3 --record``, L17 as ``reva``,
with the lane's revision B pending row taken out) ended::

   SIGNOFF PASS crypto_lane-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +3.3 ps and hold +3.1 ps, 2.30% of cells changed (sign-off's figure). The own checks on LB13 pass:
cells 168 added, 903 resized, 0 moved, 1,071 changed of 46,365 (2.31%, limit 3%); setup kept at SS and FF
in both modes (func SS worst from 10.8 to 3.3 ps, no endpoint lost); clock tree slew worst 51.3 ps at SS
(``ciphertext[714]``'s clock pin), none over 75 ps at any corner in either mode. Its revision B views were
written with ``make handoff-crypto_lane HANDOFF_REVISION=B`` from LB13's build and sign-off parasitics, and
their Liberty equals the ECO's own finished views byte for byte. LB13 replaces LB10 as the lane's revision B.

Run LBM: the rounds in one target from L17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LB8 to LB13 reached revision B by rounds started one at a time, with two versions of the ECO. LBM is
``make eco-revb-crypto_lane`` from L17 and its sign-off (``REVA_SIGNOFF``) with the rounds in one target, as a
clean build would run it. Its first round repeats LB8 (124 cells added, 748 resized; its round check read 28
pins over the limit, worst 88.7 ps at ``place27491/A``). Its second, a later round, made 118 flavour swaps and
12 slower flavours at hold endpoints, but still needed one repeater and five hold buffers (6 added, 72
resized), so it routed every net again.
Its third and fourth rounds, later rounds too, each still needed one repeater (4 added and 35 resized, then 3
and 26), so each routed every net again; their round checks read 11 pins over the limit (worst 77.1 ps at
``place29889/A``) and 3 (worst 75.3 ps at ``place31062/A``). The fifth round needed no cell added::

   ECO round 5: repeaters over 74.5 ps
   ECO after 26 flavour swaps: setup 4.4 ps, hold SS 4.2 ps, hold FF 0.4 ps, 14 pins over the slew limit
   ECO after 4 slower flavours at hold endpoints: setup 4.4 ps, hold SS 4.2 ps, hold FF 3.2 ps, 14 pins over the slew limit
   ECO after 0 repeaters: setup 4.4 ps, hold SS 4.2 ps, hold FF 3.2 ps, 14 pins over the slew limit
   ECO cells: 0 added, 18 resized, 0 moved
   ECO route: nothing to route

(the session's count is against its 71 ps aim), kept every wire, and its round check passed every slew item;
the target then wrote the three timing views and the GDS. The round check itself printed SIGNOFF FAIL, since
the checkout at the ECO's commit still had the lane's revision B pending row, under which nothing failed any
more; the rounds script counts only items that are not ``pending/*``.

.. list-table::
   :header-rows: 1

   * - Round of LBM
     - 1
     - 2
     - 3
     - 4
     - 5
   * - cells added, resized
     - 124, 748
     - 6, 72
     - 4, 35
     - 3, 26
     - 0, 18
   * - nets routed again
     - every net
     - every net
     - every net
     - every net
     - none
   * - round check: pins over 75 ps at SS (worst)
     - 28 (88.7 ps)
     - 6 (82.6 ps)
     - 11 (77.1 ps)
     - 3 (75.3 ps)
     - 0

LBM's whole sign-off run, ``signoff run signoff/crypto_lane.revb.toml -j 4 --record`` with L17 as ``reva``
and LBM's build as ``revb``, from a checkout of the present main branch (16 minutes), ended::

   SIGNOFF PASS crypto_lane-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +3.6 ps and hold +3.2 ps at 10 ps of uncertainty, and 2.20% of cells changed (sign-off's
``eco_changed_pct`` 2.1978). The own checks on LBM (``make check-signoff-eco-cells-crypto_lane
check-signoff-setup-kept-crypto_lane check-signoff-clock-slew-crypto_lane ECO_CHECKS=1`` with L17 as
revision A) pass: 137 cells added, 885 resized, 0 moved, 1,022 changed of 46,365 (2.20%, limit 3%); setup
kept at SS and FF in both modes (func SS worst from 10.8 to 3.6 ps, no endpoint lost); clock tree slew worst
54.3 ps at SS (``ciphertext[714]``'s clock pin), none over 75 ps at any corner in either mode.

So the one target that a clean build runs gives a signed-off revision B from L17 by itself, with fewer
changed cells than LB13 (1,022 against 1,071). LBM replaces LB13 as the lane's revision B, and its views
are written with ``make handoff-crypto_lane HANDOFF_REVISION=B`` from its build and sign-off parasitics.
