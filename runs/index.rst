Runs
====

One row for each implementation run that decided something. Figures are at the SS corner (0.63 V, 100 C)
with 5% OCV and the SDC's uncertainty, clocks ideal before the tree and propagated after it. Setup and hold
slack are in ps; hold is at SS before the tree and the worse of SS and FF after it. Overflow and DRC are not
measured before routing (``-``). Area is standard-cell area in um2. Runs L11 and M1 come from a
clean checkout of commit "MAC cache: victim tag write with constant offsets" through ``make ci`` with four
threads a tool.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Util
     - Record
   * - L1
     - crypto_lane
     - global placement, stand-in RTL
     - -390
     - -34,664
     - -
     - -
     - -
     - 7,909
     - 1,088
     - 62.0%
     -
   * - L2
     - crypto_lane
     - global placement, first RTL
     - -752
     - -184,720
     - -
     - -
     - -
     - 50,988
     - 7,240
     - 55.1%
     -
   * - L5
     - crypto_lane
     - global placement, 1.2 area allowance
     - -968
     - -177,420
     - -
     - -
     - -
     - 43,673
     - 6,512
     - 46.5%
     -
   * - L7
     - crypto_lane
     - global placement, scan stitched
     - -872
     - -166,265
     - -
     - -
     - -
     - 44,233
     - 6,600
     - 47.1%
     - `lane_pipelining`_
   * - L10
     - crypto_lane
     - global placement, pipelined hash and round
     - -91
     - -439
     - -
     - -
     - -
     - 41,512
     -
     - 44.1%
     - `lane_pipelining`_

   * - L11
     - crypto_lane
     - global placement with repair, clean checkout (CI)
     - +27.7
     - 0
     - +18.5
     - -
     - -
     - 41,022
     - 6,587
     - 45.9%
     - `first_placement`_
   * - M1
     - mac_partition
     - global placement with repair, clean checkout (CI)
     - -80.8
     - -36,325
     - +20.1
     - -
     - -
     - 53,610
     - 8,629
     - 52.9%
     - `first_placement`_
   * - L12
     - crypto_lane
     - tree, global route; detailed route stopped (DRT-0255)
     - -68.8
     - -401
     - -32.4
     - 0
     - stopped
     - 50,774
     - 7,526
     - 52.5%
     - `lane_route`_
   * - L13
     - crypto_lane
     - tree, 800/600 ps link budgets; stopped at global route
     - +2.0
     - 0
     - -73.5
     - -
     - -
     - 46,998
     - 7,233
     - 50.4%
     - `lane_route`_
   * - L14
     - crypto_lane
     - global route, 750/650 ps, halos kept
     - -1.0
     - -1
     - -62.2
     - 0
     - -
     - 50,111
     - 7,587
     - 46.1%
     - `lane_route`_
   * - L15
     - crypto_lane
     - global route, halos removed
     - 0.0
     - 0
     - +0.6
     - 0
     - -
     - 48,356
     - 7,415
     - 45.0%
     - `lane_route`_
   * - L15F
     - crypto_lane
     - detailed route, GDS, whole sign-off run (SIGNOFF FAIL)
     - -17.2
     - -196
     - +0.1
     - 0
     - 0
     - 48,356
     - 7,345
     - 45.0%
     - `lane_route`_
   * - M2
     - mac_partition
     - global placement, pipelined RTL
     - -28.7
     - -2,165
     - +17.3
     - -
     - -
     - 60,214
     - 9,101
     - 49.7%
     - `mac_pipelining`_
   * - M3
     - mac_partition
     - global placement, 750/650 ps, growth 1.68
     - -55.1
     - -3,572
     - +17.5
     - -
     - -
     - 62,499
     - 9,337
     - 47.3%
     - `mac_pipelining`_
   * - M4
     - mac_partition
     - global placement, registered write queue push; diverged
     - -479.1
     - -317,280
     - +18.9
     - -
     - -
     - 101,500
     - 13,703
     - 69.5%
     - `mac_pipelining`_
   * - M5
     - mac_partition
     - global placement, committed RTL, new machine; converged
     - -93.7
     - -2,402
     - +17.8
     - -
     - -
     - 63,151
     - 9,408
     - 47.8%
     - `mac_pipelining`_
   * - M6
     - mac_partition
     - global placement, setup repaired on the legal placement
     - +0.3
     - 0
     - +17.8
     - -
     - -
     - 63,144
     - 9,408
     - 47.8%
     - `mac_pipelining`_
   * - L16
     - crypto_lane
     - detailed route, ECO, GDS, whole sign-off run (SIGNOFF PASS)
     - +11.9
     - 0
     - +0.3
     - 0
     - 0
     - 46,810
     - 7,160
     - 43.9%
     - `lane_route`_
   * - T10
     - write_engine
     - global placement, density 0.80, placed views of L16 and M6
     - -411.7
     - -146,317
     - +23.1
     - -
     - -
     - 62,598
     - 9,385
     - 18.7%
     - `top_placement`_
   * - M12
     - mac_partition
     - global route, adjustments 0 (0.20 on M2), no repair
     - -523.1
     - -1,220,344
     - -309.2
     - 0
     - -
     - 74,713
     - 10,553
     - 53.6%
     - `mac_route`_
   * - M13
     - mac_partition
     - detailed route (two passes), ECO, GDS, whole sign-off run (SIGNOFF FAIL)
     - -750.2
     - -1,730,001
     - -374.2
     - 0
     - 42,859
     - 74,713
     - 10,553
     - 53.6%
     - `mac_route`_
   * - T12
     - write_engine
     - global placement, strip blockages for global placement
     - -588.3
     - -1,141
     - +22.6
     - 23,285 (first pass)
     - -
     - 48,936
     - 7,458
     - 14.9%
     - `top_route`_
   * - T13
     - write_engine
     - global placement, lane scan ports beside their lanes
     - -1.2
     - -1.2
     - +22.5
     - 16,389 (first pass)
     - -
     - 46,198
     - 7,071
     - 14.1%
     - `top_route`_
   * - T14
     - write_engine
     - global placement, staging SRAMs by data half
     - -34.0
     - -87.9
     - +22.7
     - 8,523 (first pass)
     - -
     - 45,136
     - 7,019
     - 14.0%
     - `top_route`_
   * - T15
     - write_engine
     - global placement, reset synchronizer at the west column
     - -32.4
     - -89.8
     - +22.6
     - 1,485 (first pass after the tree, 0.10)
     - -
     - 45,468
     - 7,046
     - 14.0%
     - `top_route`_
   * - T15
     - write_engine
     - detailed route (four passes), ECO, GDS
     - -550.1
     - -143,848
     - -474.1
     - 787
     - 77
     - 47,461
     - 7,457
     - 14.9%
     - `top_route`_
   * - T17
     - write_engine
     - global placement, port nets renamed, port tie cells restored
     - -32.4
     - -89.8
     - +22.6
     - -
     - -
     - 45,507
     - 7,049
     - 14.0%
     - `top_route`_
   * - T18
     - write_engine
     - global placement, finished partition views, lanes inside the die, M7 straps at 5.4 um
     - -43.8
     - -69.3
     - +23.1
     - -
     - -
     - 45,263
     - 7,013
     - 14.0%
     - `top_route`_
   * - T18
     - write_engine
     - tree with timing repair, detailed route (16 passes), decap fill, ECO, GDS
     - -518.7
     - -248,792
     - -245.9
     - 1,459
     - 13
     - 53,503
     - 7,964
     - 15.9%
     - `top_route`_
   * - M14
     - mac_partition
     - global placement, scalar ports and state encodings kept, floorplan S14
     - -4.7
     - -5.1
     - +17.7
     - -
     - -
     - 63,171
     - 9,504
     - 48.2%
     - `mac_route`_
   * - M14
     - mac_partition
     - tree with timing repair
     - -44.6
     - -6,109
     - -7.6
     - -
     - -
     - 74,191
     - 10,593
     - 53.7%
     - `mac_route`_
   * - M15
     - mac_partition
     - global route, clock nets at the default rule, no repair
     - -489.5
     - -85,960
     - -73.3
     - 0
     - -
     - 74,191
     - 10,593
     - 53.7%
     - `mac_route`_
   * - M15
     - mac_partition
     - detailed route (two passes), ECO, GDS; sign-off FAIL (18 checks pass)
     - -630.3
     - -161,133
     - -103.5
     - 0
     - 35,668
     - 74,191
     - 10,488
     - 53.7%
     - `mac_route`_
   * - M15
     - mac_partition
     - sign-off again on the current RTL with the scan inputs held: OPEN (22 checks pass, rtl among them)
     - -630.3
     - -161,133
     - -103.5
     - 0
     - 35,668
     - 74,191
     - 10,488
     - 53.7%
     - `mac_route`_
   * - M16
     - mac_partition
     - global placement with one free site beside every cell: diverged, legalization crashed (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `mac_route`_
   * - M17
     - mac_partition
     - side gaps 22 um: global route 919 edges short after 100 iterations (stopped)
     - -92.2
     - -5,840
     - -8.2
     - 919
     - -
     - 74,914
     - 10,782
     - 54.7%
     - `mac_route`_
   * - M18
     - mac_partition
     - M15's global route, detailed route six passes, ECO, GDS; sign-off OPEN (22 checks pass)
     - -626.9
     - -164,338
     - -102.0
     - 0
     - 13,102
     - 74,191
     - 10,593
     - 53.7%
     - `mac_route`_
   * - J1
     - mac_partition
     - beat register, floorplan S14: global placement diverged twice (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `mac_route`_
   * - J2
     - mac_partition
     - beat register, SRAMs on the north edge: global placement; tree read hold -575 ps (low halves' gate in the
       fence)
     - 0.0
     - 0.0
     - +18.2
     - -
     - -
     - 58,571
     - 9,158
     - 46.1%
     - `mac_route`_
   * - J3
     - mac_partition
     - J2 with the gate out of the fence, write data pins in the middle, scan enable tree, incremental placement
       without timing: global placement (790,084 um, 37,649 edges short at the lane's adjustments)
     - -0.7
     - -1.3
     - +20.2
     - -
     - -
     - 59,337
     - 9,188
     - 46.3%
     - `mac_route`_
   * - J3
     - mac_partition
     - tree and repair; global route at the partition's adjustments (no overflow, 8 iterations)
     - -123.0
     - -96,908
     - -119.4
     - 0
     - -
     - 71,351
     - 10,341
     - 52.1%
     - `mac_route`_
   * - M19
     - mac_partition
     - J3: global route (no overflow), detailed route six passes, ECO, GDS; sign-off OPEN (22 checks pass)
     - -199.1
     - -130,400
     - -125.7
     - 0
     - 17,505
     - 71,351
     - 10,237
     - 51.6%
     - `mac_route`_
   * - T20
     - write_engine
     - global placement against J3's placed views with the reset stages, load enables and scan enable tree;
       stopped to leave memory to J3's detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `top_route`_
   * - T19
     - write_engine
     - global placement, MAC views from M15's tree, constant AXI bits tied at the top
     - -75.9
     - -126.4
     - +20.4
     - -
     - -
     - 43,265
     - 6,720
     - 13.3%
     - `top_route`_
   * - T19
     - write_engine
     - tree with leaf split and repair, global route (2,269 edges short), detailed route (16 passes), ECO, GDS
     - -162.1
     - -19,801
     - -67.3
     - 2,269
     - 494
     - 56,788
     - 8,063
     - 16.0%
     - `top_route`_
   * - T19
     - write_engine
     - sign-off of every check but lvs (which the machine's memory stops): drc 427 in sampled windows, 390 of
       them inside ``u_mac``; no verdict
     - -171.7
     - -8,066
     - -67.8
     - 2,269
     - 549
     - 56,788
     - 7,876
     - 16.0%
     - `top_route`_
   * - L17
     - crypto_lane
     - tree with repeaters on clock wires over 50 um, global route with M6 at 0; detailed route stopped at
       the 12 GB memory cap
     - +4.3
     - 0
     - +5.6
     - 0
     - -
     - 46,365
     - 7,182
     - 43.7%
     - `lane_route`_

   * - L17
     - crypto_lane
     - L17's tree: detailed route (seven passes, no violation), ECO, GDS; sign-off PASS (28 checks), no tree pin
       over 75 ps at SS
     - +10.8
     - 0
     - +1.5
     - 0
     - 0
     - -
     - 7,111
     - 43.7%
     - `lane_route`_
   * - LB1
     - crypto_lane
     - revision B: ECO on L16's final layout for 10 ps hold uncertainty and 75 ps slew, GDS, sign-off by
       groups (stopped at 12 GB as a whole run): frozen, equiv, rtl, lvs, slack pass; electrical fails on the
       frozen tree's 12 pins and 3 data pins, routing on 29 corner spacing violations; drc not judged
     - +3.6
     - 0
     - +1.3
     - 0
     - 29
     - 46,910
     - 7,169
     - 44.0%
     - `revb_eco`_
   * - LB6
     - crypto_lane
     - revision B: LB5's ECO on L17 with every held net within 2 um of a corner spacing marker routed again;
       24 markers, then 311 after four route passes, stopped before GDS, no sign-off (not kept)
     - -
     - -
     - -
     - -
     - 311
     - -
     - -
     - -
     - `revb_eco`_
   * - LB7
     - crypto_lane
     - revision B: LB3's ECO placement, every net routed again after a new global route; routing and drc
       clean, 125 pins over 75 ps (not kept)
     - -2.2
     - -2.2
     - +0.1
     - -
     - 0
     - -
     - 7,124
     - -
     - `revb_eco`_
   * - LB8
     - crypto_lane
     - revision B: the ECO on L17, every net routed again on revision A's guides; routing and drc clean,
       28 pins over 75 ps
     - +2.9
     - 0
     - +2.2
     - -
     - 0
     - -
     - 7,124
     - -
     - `revb_eco`_
   * - LB9
     - crypto_lane
     - revision B: a second ECO round on LB8, routed the same way; SIGNOFF OPEN, 28 checks pass,
       2 pins over 75 ps
     - +1.9
     - 0
     - +2.8
     - -
     - 0
     - 46,509
     - 7,125
     - -
     - `revb_eco`_
   * - LB10
     - crypto_lane
     - revision B: a third ECO round on LB9, with the nets that sign-off reads over 75 ps repeated;
       28 checks pass, 2 pins over 75 ps (76.5 ps worst)
     - +2.9
     - 0
     - +2.2
     - -
     - 0
     - 46,522
     - 7,127
     - -
     - `revb_eco`_
   * - LB11
     - crypto_lane
     - revision B: a fourth ECO round on LB10; 28 checks pass, 1 pin over 75 ps (76.4 ps), on a net
       that no round changed and that the route of every net lengthened
     - +4.0
     - 0
     - +2.9
     - -
     - 0
     - -
     - 7,128
     - -
     - `revb_eco`_
   * - LB12
     - crypto_lane
     - revision B: the first round of the ECO's rounds script on LB11; its round check read 4 pins at
       75.05 ps on one net that the round did not change
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `revb_eco`_
   * - LB13
     - crypto_lane
     - revision B: a later round on LB12 with flavours only (no cell added, no net routed again):
       SIGNOFF PASS with 29 checks, no pin over 75 ps, 2.31% of cells changed against L17
     - +3.3
     - 0
     - +3.1
     - -
     - 0
     - -
     - 7,128
     - -
     - `revb_eco`_
   * - LBM
     - crypto_lane
     - revision B: ``make eco-revb-crypto_lane`` from L17 with the rounds in one target (five rounds, the
       last with flavours only): SIGNOFF PASS with 29 checks, no pin over 75 ps, 2.20% of cells changed
     - +3.6
     - 0
     - +3.2
     - -
     - 0
     - -
     - 7,125
     - -
     - `revb_eco`_
   * - T23
     - write_engine
     - global route: balanced tree, north pins by their logic (not routed)
     - -74.5
     - -8,433
     - -47.8
     - 1,080
     - -
     - 49,310
     - 7,263
     - 14.3%
     - `top_route`_
   * - T23
     - write_engine
     - routed and signed off without lvs: no router violation; clocks pass; setup -11.6 ps at the outputs;
       55 slew pins; drc as T21 (u_mac's own markers)
     - -78.2
     - -7,918
     - -37.1
     - 1,080
     - 76
     - -
     - 7,076
     - -
     - `top_route`_
   * - T24a
     - write_engine
     - T23's routed layout repaired in the eco stage (hold, tie cells, ``u_mac/clk_core``, setup by
       flavour), changed nets routed again, signed off without lvs until stopped in drc: hold met at SS
       and FF, output setup met, 23 slew pins, no clock tree pin over 75 ps; routing fails on the router's
       patches, lost by extracting in the repair session (not kept)
     - -46.3
     - -1,482
     - +3.7
     - -
     - -
     - 50,175
     - 7,139
     - -
     - `top_route`_
   * - T24b
     - write_engine
     - T24a's repair with repeaters kept off macros and faster drivers for the hold buffers; one M5
       spacing marker against VSS after three route passes, stopped before GDS (not kept)
     - -
     - -
     - -
     - -
     - 1
     - -
     - -
     - -
     - `top_route`_
   * - T24
     - write_engine
     - T24a's repair with the routed wires extracted in a session of their own; 24 markers left after the
       second route pass at x 263 to 266 um, y 228 to 230 um, stopped in the third, no GDS (not kept)
     - -
     - -
     - -
     - -
     - 24
     - -
     - -
     - -
     - `top_route`_
   * - T25
     - write_engine
     - T23's routed layout repaired in the eco stage (T24's repair with T24b's slew steps) and every net
       routed again along the route stage's guides: no router violation; signed off without lvs until
       stopped before drc: hold met, 22 slew pins, setup -11.9 ps at the outputs
     - -48.9
     - -1,477
     - met
     - -
     - -
     - 50,177
     - -
     - -
     - `top_route`_
   * - T26
     - write_engine
     - T25 with the eco stage's second repair round and every net routed again: no router violation;
       signed off without lvs (24 checks pass): hold met, 6 slew pins, setup -2.5 ps at the outputs, drc as
       T23 (u_mac's own markers); no clock tree pin over 75 ps; flat hold met, flat setup -58.9 ps
     - -48.5
     - -1,359
     - +4.0
     - -
     - 76
     - 50,213
     - 7,143
     - -
     - `top_route`_
   * - T27
     - write_engine
     - T26 with a third repair round at 70 ps and every net routed again: no router violation; pins over
       75 ps at SS from 2,813 to 192, transmit bus 61 over 75 ps (worst 95.3 ps); signed off without lvs
       and the RTL checks (20 pass): hold met, 5 slew pins, output setup -1.0 ps, drc as T26; flat setup
       -61.5 ps, flat hold met
     - -49.1
     - -1,570
     - +2.6
     - -
     - 76
     - 50,404
     - 7,186
     - -
     - `top_route`_
   * - M22
     - mac_partition
     - placement with a keep-out before the tag SRAM's pin edge laid after global placement (not kept;
       the tree stage's legalization failed)
     - -46.0
     - -67.6
     - -
     - 183,415
     - -
     - -
     - -
     - -
     - `mac_route`_
   * - M23
     - mac_partition
     - placement with the rows cut 8 um before the tag SRAM's pin edge (not kept; 16,922 slew violations
       after global placement, the tree stage's legalization failed)
     - -178.6
     - -130,338
     - -
     - 262,262
     - -
     - -
     - -
     - -
     - `mac_route`_
   * - L18
     - crypto_lane
     - mended RTL's outline (159.30 x 123.66 um), L17's recipe: tree built; global route stopped at its 32nd
       extra iteration after 114 minutes, still removing overflow
     - -2.3
     - -2.9
     - 0.0
     - -
     - -
     - 50,764
     - 7,663
     - 46.6%
     - `rtl_mend`_
   * - M25
     - mac_partition
     - mended RTL, M19's recipe on five threads: placement stopped after two hours in legalization (4,599
       cells moved off the SRAMs)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `rtl_mend`_

   * - L19
     - crypto_lane
     - L17's outline (160.00 x 123.12 um), present flow: tree built; global route stopped at its 44th extra
       iteration, still removing overflow
     - -5.0
     - -
     - +8.0
     - -
     - -
     - 51,536
     - 7,708
     - 46.8%
     - `rtl_mend`_
   * - M28
     - mac_partition
     - mended RTL, outline 224.48 x 123.12 um, placement without timing and fences held back to legalization
     - -438.6
     - -447,784
     - +17.7
     - -
     - -
     - 85,807
     - 11,893
     - 59.6%
     - `rtl_mend`_
   * - M29
     - mac_partition
     - as M28 with timing and the repairs kept below 30% overflow: placement
     - -176.4
     - -918
     - -
     - -
     - -
     - 69,777
     - 10,471
     - 52.5%
     - `rtl_mend`_
   * - L20
     - crypto_lane
     - mended RTL, the flow from synthesis on six threads with the lane's incremental placement kept:
       L16's placement and L17's tree, detailed route (seven passes, no violation), ECO and GDS
     - +9.4
     - 0
     - +0.8
     - 0
     - 0
     - 46,365
     - 7,111
     - 43.7%
     - `rtl_mend`_
   * - T28
     - write_engine
     - mended RTL against the placed views of L20 and M29: placement
     - -35.7
     - -2,290
     - +26.4
     - -
     - -
     - 49,223
     - -
     - 14.5%
     - `rtl_mend`_
   * - M30
     - mac_partition
     - M29's placement: tree with hold repair alone (its buffer cap reached); global route stopped at its
       45th extra iteration, still removing overflow
     - -223.9
     - -42,467
     - -33.9
     - -
     - -
     - 79,428
     - -
     - -
     - `rtl_mend`_

   * - M32
     - mac_partition
     - present RTL (48,141 cells), fenced cells fixed through the global placement: global placement ran
       away, 120,766 buffers in the second timing-driven pass, 131.9% at the incremental placement; stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `rtl_mend`_

   * - M33
     - mac_partition
     - present RTL, global placement ended at 0.25 overflow with its kept timing-driven pass at 0.27
       (four threads, 18 minutes)
     - -73.8
     - -87.8
     - +20.0
     - -
     - -
     - 66,573
     - 10,510.9
     - 52.7%
     - `rtl_mend`_

   * - M33 tree
     - mac_partition
     - M33's placement: tree with hold repair alone (buffer cap reached at 8,769 hold buffers)
     - -160.6
     - -41,265.5
     - -52.0
     - -
     - -
     - 78,266
     - 11,728.5
     - 58.8%
     - `rtl_mend`_
   * - P1
     - mac_partition
     - probe: M33's netlist, incremental placement spread to 0.10 overflow (four threads, 45 minutes);
       global-route probe of the placement has no overflow (M33's: 84 edges)
     - -50.3
     - -889.2
     - +17.4
     - -
     - -
     - 69,625
     - 10,887.1
     - 54.6%
     - `rtl_mend`_
   * - M36
     - mac_partition
     - present RTL with 28 chains and every register bit kept: placement spread to 0.10 overflow, chains
       ending beside their ports (four threads, 31 minutes)
     - -37.6
     - -59.6
     - +17.6
     - -
     - -
     - 68,806
     - 10,791.9
     - 54.1%
     - `rtl_mend`_
   * - M36 tree
     - mac_partition
     - tree with clock gate copies, setup repair without buffer removal (-33.3 ps), then hold repair
       (links' setup to -108.6 ps)
     - -108.6
     - -33,260.7
     - -12.7
     - -
     - -
     - 85,698
     - 12,681.1
     - 63.5%
     - `rtl_mend`_
   * - M36 grt
     - mac_partition
     - global route converged after 21 iterations, 1,210,876 um, detours in the north-east corner
     - -343.2
     - -85,691.7
     - -200.0
     - 0
     - -
     - 85,698
     - 12,681.1
     - 63.5%
     - `rtl_mend`_
   * - M37 tree
     - mac_partition
     - M36's placement: tree stage with setup guarded at 0 ps in the hold repair; the same as M36
     - -108.6
     - -33,260.7
     - -12.7
     - -
     - -
     - 85,698
     - 12,681.1
     - 63.5%
     - `rtl_mend`_
   * - M36 route
     - mac_partition
     - M36's global route: first detailed-route pass (66 minutes, six threads), stopped in the second
     - -
     - -
     - -
     - -
     - 135,502
     - 85,698
     - 12,681.1
     - 63.5%
     - `rtl_mend`_
   * - P2
     - mac_partition
     - probe: M36's netlist with the north corners at half density; placement
     - -48.4
     - -75.3
     - +17.7
     - -
     - -
     - 68,070
     - 10,735.7
     - 53.8%
     - `rtl_mend`_
   * - P2 grt
     - mac_partition
     - P2's tree (-72.8 ps, hold -20.4 ps) and global route, converged after 15 iterations, 1,095,321 um
     - -178.7
     - -42,731.6
     - -76.3
     - 0
     - -
     - 84,892
     - 12,616.8
     - 63.2%
     - `rtl_mend`_
   * - M38
     - mac_partition
     - committed flow with the corner density, floorplan to global route; repeats P2 (placement -48.4 ps,
       tree -72.8 ps, converged after 15 iterations, 1,095,321 um)
     - -178.7
     - -42,731.6
     - -76.3
     - 0
     - -
     - 84,892
     - 12,616.8
     - 63.2%
     - `rtl_mend`_
   * - M38 route
     - mac_partition
     - M38's global route, detailed route stopped after three passes (87,306, 52,938 and 50,400 violations)
     - -
     - -
     - -
     - 0
     - 50,400
     - 84,892
     - 12,616.8
     - 63.2%
     - `rtl_mend`_
   * - M40
     - mac_partition
     - present RTL (51,394 synthesized cells), committed flow: placement
     - 0.0
     - 0.0
     - +17.4
     - -
     - -
     - 72,079
     - 11,259.6
     - 56.4%
     - `rtl_mend`_
   * - M40 tree
     - mac_partition
     - tree; hold repair stopped at its buffer cap (11,443 buffers)
     - -90.6
     - -14,448.0
     - -23.6
     - -
     - -
     - 89,605
     - 13,189.0
     - 66.1%
     - `rtl_mend`_
   * - M40 grt
     - mac_partition
     - global route, converged after 11 extra iterations, 1,213,636 um
     - -169.2
     - -57,988.2
     - -121.1
     - 0
     - -
     - 89,605
     - 13,189.0
     - 66.1%
     - `rtl_mend`_
   * - M41 grt
     - mac_partition
     - M40's tree, global route with the clock on M5 and M6, converged, 1,208,797 um
     - -160.2
     - -42,862.0
     - -84.8
     - 0
     - -
     - 89,605
     - 13,189.0
     - 66.1%
     - `rtl_mend`_
   * - P7 grt
     - mac_partition
     - M41's flow with clock repeaters on wires over 50 um (tree -128.4 ps), global route, 1,212,775 um
     - -131.8
     - -37,630.4
     - -41.8
     - 0
     - -
     - 89,737
     - -
     - 66.2%
     - `rtl_mend`_
   * - T29
     - write_engine
     - present RTL against the placed views of the lane and M40: placement (clk_pt +3.6 ps)
     - +0.3
     - 0.0
     - +22.6
     - -
     - -
     - 45,000
     - 6,960.5
     - 13.6%
     - `rtl_mend`_
   * - M42 route
     - mac_partition
     - committed flow from synthesis on the netlist before the alternate set (repeats M40's placement and P7's
       tree and global route); detailed route on twelve threads stopped after three passes (141,563, 109,589
       and 112,124 violations)
     - -
     - -
     - -
     - 0
     - 112,124
     - 89,737
     - -
     - 66.2%
     - `rtl_mend`_
   * - P8
     - mac_partition
     - M42's netlist with the outline at the 52% target (266.81 um): tree (10,870 hold buffers); global route
       stopped at its 25th extra iteration
     - -124.2
     - -7,719.7
     - -26.9
     - -
     - -
     - 97,859
     - -
     - 56.2%
     - `rtl_mend`_
   * - M43
     - mac_partition
     - the alternate set (53,484 cells), committed flow: placement
     - 0.0
     - 0.0
     - +17.5
     - -
     - -
     - 74,141
     - -
     - 57.7%
     - `rtl_mend`_
   * - M43 tree
     - mac_partition
     - tree; 11,010 hold buffers; global route stopped unconverged at its 44th extra iteration
     - -158.6
     - -16,504.0
     - -50.0
     - -
     - -
     - 91,488
     - -
     - 67.4%
     - `rtl_mend`_
   * - P9
     - mac_partition
     - M42's netlist with 50% screens over the south corners and the way 1 to tag gap: tree (12,004 hold
       buffers); global route stopped at its 21st extra iteration
     - -140.7
     - -20,940.6
     - -33.2
     - -
     - -
     - 94,172
     - -
     - 68.2%
     - `rtl_mend`_

.. _lane_pipelining: lane_pipelining.rst
.. _first_placement: first_placement.rst
.. _lane_route: lane_route.rst
.. _mac_pipelining: mac_pipelining.rst
.. _top_placement: top_placement.rst
.. _mac_route: mac_route.rst
.. _top_route: top_route.rst
.. _revb_eco: revb_eco.rst
.. _rtl_mend: rtl_mend.rst
