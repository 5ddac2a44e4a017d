Top level: first placements
===========================

Runs T1 to T8 placed ``write_engine`` on a die of 543.3 x 271.9 um with a 25 um south strip, from partition
views written after the partitions' placement. None reached the timing marks, and the last one was stopped
during timing repair. Runs T9 and T10 used the die of 566.3 x 283.2 um that the MAC partition's growth of
1.68 gives, and the views of the placed lane (L16) and MAC partition (M6); T10 is the first complete top
placement.

Partition views
---------------

The first top placement read ``u_mac/cpl_valid`` at -1422.9 ps and ``u_mac/m_axi_wdata[490]`` at -593.1 ps,
figures that no real path gives. A placed partition has no clock tree, so each clock gate drives a few hundred
flops directly (one lane gate drives 276 fF, 1864 ps at 3.9 ns of slew). The views were timed with the ideal
clock of that stage, but their ``max_clock_tree_path`` took the gates' delay (1646 ps in ``u_mac``, 1775 ps
in the lane), and the top subtracted it from every clock-to-output arc. The abstract stage now gives the gates
and their nets no delay in views written from placement, and stops when a view has a nonzero insertion or a
negative delay. Both partitions' views then have zero insertion and no arc under 152 ps.

Reset and transmit bus
----------------------

One core reset synchronizer cannot reach ``u_mac`` and the far lanes within 250 ps. ``u_mac`` keeps 250 ps,
since it gates its AXI handshakes with the reset within the cycle, and the synchronizer and its inverter are
fixed under its ``rst_n`` pin. The lanes take the reset at 400 ps (Timing constraints, partition port
budgets). Before timing repair in run 8 the reset reached ``u_mac`` at -29 ps and the lanes at -127, -71, +8
and +76 ps.

The transmit bus keeps its two register stages. A fence around the stages covered lane 2 and made bits zig-zag
between the channel and the strip (-169 ps on ``clk_pt``), and small fences broke the global placer (GPL-0304).
Each bit now keeps its own row from pin to pin, bits 0 to 186 in the middle channel and the rest in the south
strip, with the stage flops against the lanes' inner edges and fixed repeaters about 50 um apart. Before
timing repair in run 8 no stage-to-stage path failed, and the worst ``clk_pt`` paths were the transmit reset
into ``pt_out_valid`` (-152 ps) and stage 2 to its port (-136 ps).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T1
     - no fences
     - incremental placement failed (GPL-0305)
   * - T2
     - stage flops fixed
     - legalization failed on 2 cells (DPL-0036)
   * - T3
     - incremental placement failure caught
     - -1459 ps before repair, -1089 ps after; 77,411 cells; legalization failed on 5 cells
   * - T4
     - soft blockage over channel and strip
     - port and repair buffers pushed into the columns; stopped
   * - T5
     - repeaters fixed
     - transmit met; reset inverter among its loads in the distributor (884 ps before repair); stopped
   * - T6
     - reset inverter fixed, blockage on the channel only
     - -1404 ps before repair, -542.4 ps after (TNS -229,468 ps); 59,940 cells, SLVT 8.0%; last legalization
       failed (repair upsized the fixed synchronizer into its inverter, DPL-0033)
   * - T7
     - stage cells don't-touch
     - repair stopped on the don't-touch load (RSZ-3006); reverted
   * - T8
     - 1.5 um of room beside the reset inverter
     - -1264.9 ps and 6,391 slew violations before repair; stopped during repair

Runs T9 and T10
---------------

T9 placed the top at the old target density of 0.60 and was stopped after 13 minutes in its first setup
repair, at -1413.9 ps before repair with 1,240 failing endpoints. The top's own cells fill 65% of the free
sites of the distributor area (half utilization after a growth of 1.3), so at a target of 0.60 the placer
spread them into the channels and the strip. T10 (commit "Specification: outlines at the utilization targets
and the RTL freeze; top placement density 0.80", five threads, partition stages through placement at commit
"Placement: setup repaired once more on the legal placement") placed at 0.80 and completed in 30 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
   * - before setup repair
     - -1124.8
     - -439,810
   * - after setup repair (13 minutes)
     - -507.2
     - -196,106
   * - after the second electrical repair (10,169 buffers in 4,276 nets, 4,479 cells moved off the partitions)
     - -740.2
     - -243,239
   * - placed
     - -411.7 (``clk_pt`` -265.9)
     - -146,317

.. image:: images/write_engine_place_t10.png
   :width: 480

The placed top has 62,598 cells (9,385 um2, 14.4% SLVT) and 942 slew violations. Its worst path, traced
cell by cell on the placed database, crosses the die twice::

   u_distributor.hash_beat_domain[1] (south strip, x = 409 um)
     -> east channel (402, 83) -> distributor (348, 164) ... 10 gates ... (355, 177)
     -> place96863 (322, 203) -> place96859 (168, 51): 213 ps on one wire
     -> line_data[9] at lane 2's inner edge                      -411.7 ps

The distributor's registers are pulled toward their sinks in the partitions at all four corners of the die,
and a path from a register beside ``u_mac`` through the distributor's logic into a lane link register in the
west channel covers some 600 um in one cycle. The second worst group ends in the lane trackers'
``slot_match`` (-369.2 ps), from the queue's ``next_select`` through 25 gates within the distributor.

Run T11: a region for the distributor
-------------------------------------

To keep the distributor's registers beside its logic, an inclusive region held the 5,356 cells of
``u_distributor`` to the north row between the lanes (246.3 x 122.6 um), and the link and relay registers
stayed free. At the target density of 0.80 the global placement stopped::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

At 0.65 it ran 2,920 iterations without converging: the region reached an overflow of 0.86 at once, but the
rest of the die stayed between 0.56 and 0.73 while the density penalty grew from 1.9e-05 to 5.2e+30, and the
run was stopped. The cells outside the region (about 14,000 link and relay registers, ``ct_data``,
``slice_data``, ``line_data`` among them, and the transmit stages) then have only the channels and the
strip, which the placer could not spread them into. The region is not kept.

A global route of T10 after its tree (timing repair skipped, see the top's routing settings) with no rip-up
iterations measured the routing demand::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1025102        673965           65.75%            10 /  1 / 40830
   M3             1799292        916287           50.92%             1 / 17 / 217185
   M4             1378188        789396           57.28%            10 /  2 / 29985
   M5             1355375        241992           17.85%             2 /  8 / 37754
   M6              892632        364335           40.82%             6 /  1 / 6169
   M7              895801         66059            7.37%             0 /  9 / 6601
   Total          7346390       3052034           41.54%            29 / 38 / 338524

Binned at 40 by 30 um, the vertical overflow lies over the south row of partitions, where only M7 runs north
to south, and most in the column beside ``u_mac``'s west edge (x = 160 to 200 um); the horizontal overflow
lies at the north edge over the distributor and over lane 2. The wires that cross the partitions join the
top's cells that the placer spread to the strip with the distributor. The global route with its rip-up
iterations ran 51 iterations in 45 minutes without converging and was stopped. With the adjustments at 0
(0.20 on M2), as the MAC partition needs, the first pass was still 203,783 edges short, 167,214 of them on
M3: the vertical wires that cross the partitions, where only M7 runs north to south, need more than M7
gives, while M7 as a whole carries 6% of its tracks.

Open
----

- The top's placement misses the mark (-411.7 ps against -50 ps on ``clk_core``, -265.9 ps against -42 ps on
  ``clk_pt``). The causes above call for registers that stay beside their logic (fences for the distributor's
  own registers, with only the link registers at the partitions' pins) and for the lane links to leave the
  distributor toward the middle channel; the tracker's select path needs a pipeline stage.

- ``clk_core`` after repair was -542 ps in T6. Distributor logic spread into the open south strip (tracker
  cells at an average y of 72 um, hint registers near y = 9 um), and the deepest path runs about 25 gates from
  the queue select to ``slot_match``. A soft blockage over the whole strip pushed the port and repair buffers
  out (T4); the next step is to block the middle of the strip above its bottom rows, or to fix the AXI port
  buffers too.
- These views came from the MAC partition's RTL before its pipelining. That ``u_mac`` was over its own budgets
  (AXI clock-to-output up to 466 ps against 390, ``m_axi_arready`` setup 349 ps against 340).
- The views' clock pins still carry the unbuilt clock nets' load (600 fF in a lane, about 1.2 pF in
  ``u_mac``) until the views come from a database with a clock tree.
