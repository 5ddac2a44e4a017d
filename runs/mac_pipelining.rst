MAC partition: pipelining for placed timing
===========================================

Run M1 left ``mac_partition`` at -80.8 ps after placement, and the same flow with the first top floorplan's
outline gave -214.7 ps (TNS -158 ns, 64,106 cells). The worst paths came from six causes, each fixed in the
RTL before the next placement:

.. list-table::
   :header-rows: 1

   * - Path at -214.7 ps
     - Slack
     - Change
   * - ``fill_issue_q`` into ``fill_address``
     - -214.7
     - one-hot issue pointer, a registered pick, then the writeback check
   * - ``pending_head_q`` into the data SRAM pins
     - -186.9
     - fill-space and writeback-space flags registered
   * - ticket FIFO read pointer into ``turn_q``
     - -181.8
     - FIFO head kept in its own register
   * - ``order_head`` into ``m_axi_wdata``, ``m_axi_awaddr``
     - -177.2
     - AW issued from beat 0, W loaded through a registered source select
   * - ``ct_data`` into the line buffer
     - -172.8
     - every link input into a flop with no gate ahead of it, fenced line buffers
   * - link valids into the input queues
     - -129
     - valids registered, write targets from flops

Synthesis now maps this level for 650 ps, since the placed wires add about a third to the cells' delay and
ABC's default target had left slow OR chains in comparators and incrementers. The registered link inputs
cost the lane one cycle of ciphertext latency (``ct_ready`` is high two cycles of four on an idle link), and
issuing AW from beat 0 wins it back, so the bench still measures a write latency of 52 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Util
     - What changed
   * - 1
     - -48.8
     - -3,238
     - 60,735
     - 51.0%
     - first RTL set, fences, 650 ps synthesis target
   * - 2
     - -221.1
     - -44,540
     - 67,582
     - 54.5%
     - AXI write pins between the SRAM pairs: 1,818 cells moved off the SRAMs
   * - 5
     - -54.7
     - -3,072
     - 61,653
     - 50.5%
     - run 1 pins, later RTL
   * - M2 (6)
     - -28.7
     - -2,165
     - 60,214
     - 49.7%
     - scan ports in chain order, registered AXI request priority
   * - M3
     - -55.1
     - -3,572
     - 62,499
     - 47.3%
     - link budgets 750/650 ps, core for the routed area (growth 1.68)

Runs 3, 4 and 7 were stopped when global placement diverged. In M2 timing repair reached +0.2 ps, and the
flow lost 29 ps when it moved 721 repair buffers off the SRAMs before the last legalization. In M3 the
worst paths ran from lane 3's line buffer into the 32 entries and the count of the AXI write queue, written
in the issue cycle::

   Startpoint: g_lane[3].u_line_buffer.valid_q$_SDFF_PN0_
   Endpoint: u_axi_master.g_pending[28].entry_q[2]$_DFF_P_
                                -55.1   slack (VIOLATED)

A write's B response cannot come before its W beat and the next issue is at least three cycles later, so the
entry and the count are now loaded from registers one cycle after the issue. The bench and the mutants pass
with that change (28 of 30, 20 of 20).

The placement of that netlist (M4) diverged, at three threads and again at six in a clean-checkout CI run::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   Cells on macros taken off for placement: 3260
   Cells moved off macros: 8225

Repair then grew the partition to 101,500 cells at 69.5% and ended at -479.1 ps (TNS -317 ns). The failure is
in global placement, which also diverged in runs 3, 4 and 7 above with the line buffer fences. A placement density of 0.60 instead of 0.65 diverged as well (GPL-0324, -961.5 ps, 74,757 cells), so the
density alone is not the lever. The committed state therefore has no valid placement of the MAC partition;
M2 and M3 are its last valid ones.

Placement of the committed netlist again (M5, M6)
-------------------------------------------------

On a new machine, the committed RTL (commit "Checks start at the first reset", whose change leaves the
synthesized logic alone) placed without divergence at three threads (M5): the global placement ended at an
overflow of 0.0996 after 437 iterations, and the first setup repair reached +0.1 ps. The flow then lost it::

   Setup after repair: WNS 0.1 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 2067 slew violations.
   [INFO RSZ-0038] Inserted 4504 buffers in 1991 nets.
   Cells moved off macros: 1264
   wns_ps -93.7

The second electrical repair places its buffers on straight lines between pins, over the SRAMs too, and the
1,264 cells moved off them lengthened the paths from ``u_mac_cache.stage3_kind_q`` into the 256 dirty bits
(``way_dirty_q``), which fan out across the core. Placement now repairs setup once more on the legal
placement and legalizes the few cells it resizes. Run M6 (commit "Placement: setup repaired once more on
the legal placement", four threads) went from -93.7 ps to +0.3 ps, TNS 0, hold +17.8 ps at SS before the
tree, 63,144 cells, 9,408 um2 of cells, 47.8% utilization, 3.1% SLVT, in 408 s. The MAC partition's
placement therefore meets the mark of -50 ps. The divergence of M4 did not recur, and its cause is not
known; the placement still reverts to the snapshot with the least wire length if it diverges.
