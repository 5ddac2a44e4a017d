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

Run LB4: corner spacing against held nets, tried and not kept
--------------------------------------------------------------

The causes of LB3's two misses were found on LB2's and LB3's databases. On LB2's assembled route (every net
regular) the router's own checker (``drt::check_drc``) marks all 25 corner spacing violations; with the
held net of each pair made special, as ``eco/route.py`` holds it during the route, it marks 1 of the 25. The
router does not check corner spacing against a special net's shapes, so the route cannot see these
conflicts. Both slew pins lie on ``net26789``, which no ECO round changed: its wire capacitance rose from
16.94 fF (L17, LB2) to 19.47 fF in LB3, a coupling of 4.5 fF to a repeater net that LB3 routed beside it,
and the ECO times the nets that it does not touch with revision A's extraction.

A changed route was tried: after each pass without router markers, the router's checker runs on 20 um tiles
over the routed wires (26 markers on LB2's route, LB3's 25 and one more pair, 6.5 minutes), and the held
nets that it marks are routed again as regular nets with guides rebuilt from their own wires; the assembly
then extracts the route and speeds up the drivers of pins over 73 ps. Run on L17 (124 cells added, 748
resized, as LB2), the first pass left 7 router markers and the next three passes the same one, a short on M2
between the repeater net ``eco_slew_net36562`` and the clock net of ``u_output``'s entry 1 block 0, which the
route never rips up::

   ECO route: 13 nets ripped up from the markers of earlier passes, 6 of them held ones
   Router markers: 1
   crypto_lane revision B: markers left after four passes

The passes repeat exactly, so a further pass needs the repeater moved or its net's access changed. The ECO
stopped before GDS, and the change was not kept: the committed ECO still gives LB2's route, and LB3 stays the
lane's revision B.
