Chip integration
================

The write engine reaches the chip as one hardened block, ``write_engine``, a rectangle of 567.618 x 284.04 um
that holds the four lane copies and the MAC partition in its own GDS. The chip places it like a macro, from
its LEF, GDS and Liberty, and can time it flat from the netlists and parasitics of all three levels. We
deliver it in two revisions: revision A is the tape-in built by the flow, and revision B is the ECO on
revision A's routed databases (later hold uncertainty of 10 ps and maximum transition of 75 ps).

Views
-----

``make handoff`` writes the views of one revision into ``FLOW_BUILD/handoff/REVISION/LEVEL/``. Each level is
read from its final build folder (``LEVEL/final.odb``, ``final.gds``, ``final.v``) and from the parasitics of
its sign-off run (``signoff/LEVEL/parasitics`` in the same folder). Revision B's views are written with the
ECO's constraints, which add the later hold uncertainty and transition limit to revision A's. A missing or
empty input stops that level before any view is written (``make handoff-bad`` shows it on a build folder
with no layout).

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - View
     - File
     - Made from
   * - layout
     - ``LEVEL.gds``
     - the finish stage's stream, copied
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - timing model
     - ``LEVEL.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - ``write_timing_model`` on the final database with that corner's SPEF, functional constraints, one
       corner a session, no input driver, and ``scan_en`` timed
   * - netlist
     - ``LEVEL.v``
     - the finish stage's netlist, without fill, tap and decap cells and without supply pins
   * - parasitics
     - ``LEVEL.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - the sign-off run's extraction, copied
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the mode's SDC read on the finished layout and written out by ``write_sdc``
   * - provenance
     - ``inputs.sha256``
     - content hashes of every input above

Each timing model is written in a session with one corner loaded, because with several corners loaded the
fast view gets the slow corner's clock to output and hides hold in the level above. The SDC's driving cell
is left out of every model, because ``write_timing_model`` folds it into every arc. The partitions' SDCs skip
it when ``writing_views`` is set, and the top's SDC has no such switch, so the session stubs
``set_driving_cell`` and its log counts the calls left out (one at the top, none in the partitions). The
sessions read the constraints as the flow's abstract stage does, with ``scan_en`` free, and then lift the
false path from its port, so ``scan_en`` keeps a setup and a hold arc and the level above can time its share
of the shift period. The partitions' models equal the flow's own finished views of the same layouts byte
for byte: those of L17 and M19 that T27 (and T26, T23 and T21 before it) was routed and judged against, and those
of LB10, LB13 and LBM.

The written SDC names the port delays' reference pins as register clock pins inside the level, resolved on
the finished tree at SS, so it needs none of the scripts that the source SDC sources. It keeps the driving
cells and loads that the level was closed with. The lane's hand-off netlist, SPEF and functional SDC were
read alone in OpenROAD's timer with the kit's Liberty, and the worst slack compared with the lane's
sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack, func
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - revision A views (L17)
     - +10.8 ps
     - +30.2 ps
     - +1.5 ps
   * - L17 sign-off
     - +10.8 ps
     - +30.2 ps
     - +1.5 ps
   * - revision B views (LB3)
     - +3.9 ps
     - +4.6 ps
     - +2.2 ps
   * - LB3 sign-off
     - +3.9 ps
     - +4.6 ps
     - +3.1 ps

The one difference is LB3's hold at FF. There the views' worst path ends at ``key_write_data[70]``, a
register fed from the ``line_data`` ports, while sign-off's worst is an internal scan path. The written SDC
fixes the port delays' reference pins at their SS arrival, and sign-off resolves them at each corner. The MAC
partition's and the top's views were not read back this way, nor were those of LB10, LB13 and LBM, which
replaced LB3 as the lane's revision B in turn.

The top's Liberty is built too. The chip times a hardened block by its Liberty as given, and a block
entering the chip's sign-off needs its LEF, GDS and Liberty (the sign-off command's help, "levels"). It is
cheap, because the partitions enter the top's session as their own views: each corner of T21 took about a
minute and under 2 GB with two threads. Since it rests on those abstract views and on typical-only SRAM models,
its arcs through the partitions are estimates, and the reference for timing across the boundary is flat
timing with every level's netlist and SPEF. The chip places only ``write_engine``. The partitions' views are
there for flat timing and to rebuild the top, and are never placed by the chip.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 14 26

   * - Level
     - Revision A
     - Sign-off of revision A
     - Revision B
     - Sign-off of revision B
   * - ``crypto_lane``
     - L17
     - SIGNOFF PASS, 28 checks
     - LBM, five ECO rounds on L17 in one target
     - SIGNOFF PASS, 29 checks
   * - ``mac_partition``
     - M19
     - SIGNOFF OPEN, 22 checks pass
     - no layout
     -
   * - ``write_engine``
     - T27, with L17 and M19 in its GDS and its timing model
     - every check but lvs, bench, coverage and mutants run (those three pass on T26 with the same RTL):
       20 pass, and drc, slack, electrical and levels are open
     - no layout
     -

Every view of revision A was built from these layouts with ``make handoff``, and revision B's lane views
with ``make handoff-crypto_lane HANDOFF_REVISION=B``. The hashes in each level's ``inputs.sha256`` equal
those of the databases that the sign-off runs named above read, and the partitions' GDS and netlists inside
T27's build are those of L17 and M19. The MAC partition and the top have no revision B views, because no
revision B layout of them exists.

Outline and pins
----------------

The floorplan scripts place every pin by query, on M4 on the west and east edges and on M5 on the north and
south edges, at every level. The figures below are counted in revision A's hand-off LEF of the top (T23),
with the origin at the lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 28 9 7 8 28

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Along the edge (um)
   * - completion
     - ``cpl_*``
     - north
     - M5
     - 28
     - x 176.2 to 181.4
   * - core clock
     - ``clk_core``
     - north
     - M5
     - 1
     - x 176.0
   * - ingress
     - ``in_*``
     - north
     - M5
     - 578
     - x 181.8 to 382.1
   * - resets, scan enable
     - ``rst_core_n``, ``rst_pt_n``, ``scan_en``
     - north
     - M5
     - 3
     - x 181.6, 319.1, 382.4
   * - scan chains
     - ``scan_in[111:0]``, ``scan_out[111:0]``
     - north
     - M5
     - 224
     - x 161.0 to 405.6
   * - AXI4 master
     - ``m_axi_*``
     - south
     - M5
     - 1,274
     - x 173.0 to 394.4
   * - transmit clock
     - ``clk_pt``
     - west
     - M4
     - 1
     - y 12.7
   * - transmit in
     - ``pt_in_data[182:0]``
     - west
     - M4
     - 183
     - y 149.4 to 160.3
   * - transmit in
     - ``pt_in_data[575:183]``, ``pt_in_valid``
     - west
     - M4
     - 394
     - y 1.1 to 25.2
   * - transmit out
     - ``pt_out_data[182:0]``
     - east
     - M4
     - 183
     - y 149.4 to 160.3
   * - transmit out
     - ``pt_out_data[575:183]``, ``pt_out_valid``
     - east
     - M4
     - 394
     - y 1.1 to 25.2

That is 3,263 signal pins. The north pins stand between the lanes' inner edges, by the logic behind them.
The ingress header (``in_addr``, ``in_domain``, ``in_opcode`` and the handshake) takes x 231.1 to 243.7,
beside the distributor's head logic, and each half of ``in_data`` stands on its staging SRAM's side
(x 181.8 to 230.9 and 324.7 to 382.1). The scan pins of lanes 0 and 2 take x 165.5 to 175.4 and those of
lanes 1 and 3 x 392.1 to 402.0. The four ``clk_pt`` chains take the two ends of the span (x 161.0 to 164.0
and 402.6 to 405.6), the MAC partition's chains x 243.9 to 248.3 and 319.3 to 324.4, above its own scan pins
at the edges of the staging SRAM pair, and the top's ``clk_core`` chains x 382.6 to 391.4. Each AXI pin stands under the ``u_mac`` pin that it connects to, so the
AXI channels interleave along the south edge, and the constant bits that the top ties itself take free
tracks under ``u_mac``. The transmit bus is split between the middle channel and the south strip, and every
bit's east pin stands within 0.1 um of the height of its west pin.

The partitions, for flat timing and the top's rebuild, counted in the hand-off LEFs of L17 and M19. LB3's
LEF has the same outline, pins and obstructions as L17's, in another order (LB10's was not compared).

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 8 8 36

   * - Level
     - Outline (um)
     - Edge
     - Layer
     - Pins
     - Ports
   * - ``crypto_lane``
     - 160.002 x 123.12
     - east
     - M4
     - 546
     - every signal port; the copies east of the distributor are placed MY, so their pins face west
   * - ``mac_partition``
     - 223.614 x 123.12
     - north
     - M5
     - 1,077
     - links of lanes 0 and 1, hints, flushes, completions, ``clk_core``, scan
   * -
     -
     - south
     - M5
     - 1,237
     - AXI4 master and ``rst_n``
   * -
     -
     - west, east
     - M4
     - 442 each
     - links of lanes 2 and 3

The partitions' LEFs and Liberty files equal the finished views that T23 was routed and judged against.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 22 32

   * - Clock
     - Edge
     - Period, func
     - Period, shift
     - Uncertainty, setup (func, shift) and hold
     - Insertion at SS, TT, FF (ps)
   * - ``clk_core``
     - north
     - 1000 ps
     - 10000 ps
     - 30 ps, 300 ps; 6 ps
     - 746.2 to 1154.2, 560.8 to 867.8, 454.3 to 710.0
   * - ``clk_pt``
     - west
     - 833.3 ps
     - 10000 ps
     - 25 ps, 300 ps; 6 ps
     - 430.4 to 572.5, 327.9 to 428.5, 270.3 to 353.0

The insertion is the least and greatest clock latency that ``report_clock_latency -include_internal_latency``
gives on T23 with its sign-off SPEF, over both edges and with the partitions' own insertion counted. The
greatest ``clk_core`` latency is at the core reset's synchronizer at SS and at ``u_mac``'s registers at TT
and FF. Revision B's constraints raise the hold uncertainty of both clocks to 10 ps and lower the
transition limit from 100 to 75 ps, which revision A already applies to clock paths. The two clocks are asynchronous, and no path inside the block crosses
between them: ``clk_pt`` clocks only the transmit pipeline and its four scan chains. The SDCs therefore have
no clock groups and no exceptions between the clocks.

The block has two modes. In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1, both clocks
run at 10 ns, and every port has 4000 ps on its clock. ``scan_en`` is also the test enable of every clock
gate. There are 112 chains, none mixing clocks: 0 to 63 in lanes 0 to 3 (16 each), 64 to 91 in the MAC
partition, 92 to 107 on the top's ``clk_core`` flops and 108 to 111 on its ``clk_pt`` flops.

Resets
------

The rows below follow the specification's section "Clocks and resets" and change with it. Edges are counted
at the clock of the reset: r1 is the first edge that samples the input low, e1 the first that samples it
high again.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 26 26 18

   * - Reset
     - Clock
     - Active
     - Minimum length
     - Clears
     - Leaves running
   * - ``rst_core_n``
     - ``clk_core``
     - low
     - five ``clk_core`` periods (5.0 ns) with the input low, so that four edges sample it low; ``clk_pt`` may
       be stopped
     - every core state: packets accepted up to edge r3, keys and MAC bases, the MAC cache's valid and dirty
       bits, every outstanding AXI transfer
     - the transmit pipeline
   * - ``rst_pt_n``
     - ``clk_pt``
     - low
     - five ``clk_pt`` periods (4.17 ns) with the input low; ``clk_core`` may be stopped
     - ``pt_out_valid`` and the pipeline's valid bits
     - the core

Each reset is sampled by a two-flop synchronizer of its own clock with no asynchronous clear, so the chip
may drive it from any clock. Its SDC bounds the port to the synchronizer at 800 ps and gives it no hold
check. The synchronized core reset passes one more register stage on its way to each level, so every level
leaves reset at the same edge. The port handshakes drop after r3 (core) or r2 (transmit), and the engine
takes ``in_valid`` and AXI responses again at e4, ``pt_in_valid`` at e3.

The engine's AXI partner must be in reset from no earlier than after r3 until no later than after e3 of the
core reset, for example by taking ``rst_core_n`` through three ``clk_core`` flops of its own, and must send
no response for a transfer issued at r3 or earlier. The edges at which the ports go quiet and take
transfers again are in the document "Write engine interface", section "Resets".

Port budgets and loads
----------------------

Each budget is the time outside the block, counted from the mean clock arrival at the block's registers. The
chip must bring an input to its pin within the input delay, and must take an output from its pin to its
capturing register within the output delay. Minimum delays are 0, so the block meets hold with no delay
outside it. Every input is driven by ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 18 18

   * - Interface
     - Ports
     - Clock
     - Delay, func
     - Load
   * - ingress
     - ``in_*``
     - ``clk_core``
     - 400 ps
     - 5 fF
   * - completion
     - ``cpl_*``
     - ``clk_core``
     - 400 ps
     - 5 fF
   * - AXI4 master
     - ``m_axi_*``
     - ``clk_core``
     - 550 ps
     - 10 fF
   * - transmit bus
     - ``pt_in_*``, ``pt_out_*``
     - ``clk_pt``
     - 450 ps
     - 5 fF
   * - test
     - ``scan_en``, ``scan_in[107:0]``, ``scan_out[107:0]``
     - ``clk_core``
     - 500 ps
     - 5 fF
   * - test
     - ``scan_in[111:108]``, ``scan_out[111:108]``
     - ``clk_pt``
     - 500 ps
     - 5 fF

The reasons for the partitions' own budgets are in the document "Timing constraints".

Supplies and IR drop
--------------------

The block has one supply (VDD) and one ground (VSS). The specification allows 3% static drop per rail, and
since the levels' drops add, its limits give the top 1% and each partition 2%. The drops are computed with
the specification's SRAM power (6 mW per ``fakeram_256x128``, 5 mW per ``fakeram7_64x256``) in place of a
model, so they are estimates. The supply pins are counted in the hand-off LEFs, and the drops are those of
each level's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 32 10 42

   * - Level
     - Supply pins
     - Share
     - Measured
   * - ``write_engine``
     - M7 straps, 105 each for VDD and VSS, 0.544 um wide at a 5.4 um pitch, running north to south
     - 1%
     - VDD 0.55% (3.8 mV) and VSS 0.73% (5.1 mV) at 214.0 mW (T23, as T21)
   * - ``crypto_lane``
     - M6 straps, 23 each, 0.288 um wide at 5.4 um, running east to west
     - 2%
     - VDD 0.42% (2.9 mV) and VSS 0.36% at 28.6 mW (L17); VDD 0.42% and VSS 0.39% at 28.7 mW (LB10)
   * - ``mac_partition``
     - M6 straps, 23 each, as the lane's
     - 2%
     - VDD 0.79% (5.5 mV) and VSS 0.70% at 55.3 mW (M19)

The top's configuration names no supply sources, so its sign-off feeds the grid over all of its M7 straps,
and the figures hold for a chip grid that lands on every strap. The drop in the chip's own grid above M7 is
not in them. Each partition is fed where the top's M7 straps cross its M6 pins. The partitions' drops are
taken with the partition fed over its own pins. Added rail by rail, the top's drop and the MAC partition's
give VDD 1.34% and VSS 1.43%, against the 3%.

Known limitations
-----------------

The design is not signed off. Every open item stands in the pending list of the sign-off configuration
(``signoff/pending``) with its figure, and the README's table of targets gives the measured results. For
chip integration they mean:

- The MAC partition's layout has 17,505 router violations, 1,201 drc violations and 518 shorts traced by
  lvs (M19), so its GDS, and the top's GDS that contains it, cannot be taped out as it stands.
- The top has no sign-off verdict, since its lvs check needs more memory than this machine has. The own
  connectivity check that stands in for it finds no open or short (T27). Its drc check finds 76 violations,
  all in one spot of the south strip at x 233 to 239 um, y 27 to 29 um, inside ``u_mac``'s outline, where the
  MAC partition's own drc run reports them too (T27, as T26 and T23).
- The top misses its setup timing (T27): -49.1 ps at SS on input paths to clock gate enables
  (``m_axi_rvalid`` into ``u_mac``'s read data gate, ``cpl_ready`` into the distributor's head gate) and -1.0
  ps at two outputs. Hold is met at SS and FF in both modes. The port register skew of both clocks is within
  its limit. 5 pins exceed the 100 ps transition limit at SS, worst 116.2 ps, and 192 exceed revision B's
  75 ps, 61 of them on the transmit bus (worst 95.3 ps). The own flat timing check on L17, M19 and T27 reads
  -61.5 ps of setup at SS from ``m_axi_rvalid`` into ``u_mac``'s read data gate, and meets hold (+10.7 ps at
  FF); shift mode passes at SS and FF.
- In the top's Liberty, the ``clk_core`` clock tree path is taken to ``u_mac``'s clock pin without the
  partition's own insertion, so its maximum can read below its minimum: at FF 240.8 ps against 301.2 ps in
  T26's views (T23's: 244.4 ps against 301.3 ps at FF, and 304.6 ps against 371.3 ps at TT, where T26's
  read 300.9 ps against 295.3 ps); T27's views were not read for this. The chip must take the insertion from the table in "Clocks and modes",
  not from that arc.
- The fakeram SRAMs have no layout in this kit, so every GDS holds them as empty cells
  (``fakeram_256x128``, ``fakeram7_64x256``). Their timing views are typical only and carry a 10% derate.
- The SPEF of the three corners is one extraction, because the kit has one rule set. The files are
  identical, and equal the flow's own extraction but for the date line (checked on L17).
- The timing models list VDD and VSS as plain inputs without a ``pg_pin``. The LEFs have no antenna data.
- The netlists have no supply pins.
- Revision B has no views of the MAC partition or the top, because neither has a revision B layout.

Rebuilding the views
--------------------

For revision A from the flow's own build, with the default build folder and each level's sign-off run in
its default output folder (``build/signoff/LEVEL``):

.. code-block:: sh

   make handoff

Each level's folder and parasitics can be named apart, as for the layouts above, which were built in
separate folders. The top's folder must also hold the partitions' ``abstract/`` views that it was routed
against:

.. code-block:: sh

   make handoff HANDOFF_SOURCE_crypto_lane=LANE_BUILD HANDOFF_PARASITICS_crypto_lane=LANE_SIGNOFF/parasitics \
     HANDOFF_SOURCE_mac_partition=MAC_BUILD HANDOFF_PARASITICS_mac_partition=MAC_SIGNOFF/parasitics \
     HANDOFF_SOURCE_write_engine=TOP_BUILD HANDOFF_PARASITICS_write_engine=TOP_SIGNOFF/parasitics

For revision B, from the ECO's build folder, whose sign-off runs stand in ``ECO_BUILD/signoff/LEVEL``. With
only the lane's ECO built, the lane's views are written alone, as LBM's were:

.. code-block:: sh

   make handoff HANDOFF_REVISION=B HANDOFF_SOURCE=ECO_BUILD
   make handoff-crypto_lane HANDOFF_REVISION=B HANDOFF_SOURCE_crypto_lane=LANE_ECO_BUILD \
     HANDOFF_PARASITICS_crypto_lane=LANE_ECO_SIGNOFF/parasitics

The views are rebuilt when an input, a view script or the level's constraints are newer than the view.
``make handoff-LEVEL`` builds one level.
