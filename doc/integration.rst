Chip integration
================

The write engine reaches the chip as one hardened block, ``write_engine``, a rectangle of 566.538 x 283.5 um
that holds the four lane copies and the MAC partition in its own GDS. The chip places it like a macro, from
its LEF, GDS and Liberty, and can time it flat from the netlists and parasitics of all three levels. We
deliver it in two revisions: revision A is the tape-in built by the flow, and revision B is the ECO on
revision A's routed databases (later hold uncertainty of 10 ps and maximum transition of 75 ps).

Views
-----

``make handoff`` writes the views of one revision into ``FLOW_BUILD/handoff/REVISION/LEVEL/``. Each level is
read from its final build folder (``LEVEL/final.odb``, ``final.gds``, ``final.v``) and from the parasitics of
its sign-off run (``signoff/LEVEL/parasitics`` in the same folder, or ``signoff/LEVEL_eco/parasitics`` for
revision B). A missing or empty input stops that level before any view is written (``make handoff-bad``
shows it on a build folder with no layout).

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
       corner a session and no input driver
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
sessions read the constraints as the flow's abstract stage does, with ``scan_en`` free and false from its
port, so the scan inputs have arcs and ``scan_en`` has none. The partitions' models of revision A equal the
flow's own finished views of the same layouts byte for byte.

The written SDC names the port delays' reference pins as register clock pins inside the level, resolved on
the finished tree at SS, so it needs none of the scripts that the source SDC sources. It keeps the driving
cells and loads that the level was closed with. Read alone in sta with the kit's Liberty, the lane's
netlist, SS SPEF and functional SDC of revision A give +11.9 ps of setup at SS, the figure of L16's sign-off
run.

We build the top's Liberty too. The chip times a hardened block by its Liberty as given, and a block
entering the chip's sign-off needs its LEF, GDS and Liberty (the sign-off command's help, "levels"). It is
cheap, because the partitions enter the top's session as their own views: each corner took under a minute
and about 1.2 GB with two threads. Since it rests on those abstract views and on typical-only SRAM models,
its arcs through the partitions are estimates, and the reference for timing across the boundary is flat
timing with every level's netlist and SPEF. The chip places only ``write_engine``. The partitions' views are
there for flat timing and to rebuild the top, and are never placed by the chip.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 16 42 24 18

   * - Level
     - Revision A layout
     - Sign-off
     - Revision B
   * - ``crypto_lane``
     - L16
     - SIGNOFF PASS, 26 checks
     - not built
   * - ``mac_partition``
     - M18
     - SIGNOFF OPEN, 22 checks pass
     - not built
   * - ``write_engine``
     - T19, with the MAC partition of M15 in its GDS and its timing model
     - no verdict: every check but lvs run, 22 pass and 6 fail
     - not built

Every view of revision A was built from these layouts with ``make handoff``. Their hashes in
``inputs.sha256`` equal the databases that the sign-off runs named above read. Revision B is built by the
same target once the ECO's databases and sign-off runs exist.

Outline and pins
----------------

The floorplan scripts place every pin by query, on M4 on the west and east edges and on M5 on the north and
south edges, at every level. The figures below are counted in revision A's hand-off LEF of the top (T19),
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
     - x 176.2 to 181.8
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
     - x 182.0 to 371.5
   * - resets, scan enable
     - ``rst_core_n``, ``rst_pt_n``, ``scan_en``
     - north
     - M5
     - 3
     - x 371.8 to 372.2
   * - scan chains
     - ``scan_in[111:0]``, ``scan_out[111:0]``
     - north
     - M5
     - 224
     - x 161.0 to 404.6
   * - AXI4 master
     - ``m_axi_*``
     - south
     - M5
     - 1,274
     - x 173.0 to 393.4
   * - transmit clock
     - ``clk_pt``
     - west
     - M4
     - 1
     - y 12.4
   * - transmit in
     - ``pt_in_data[185:0]``
     - west
     - M4
     - 186
     - y 148.9 to 159.8
   * - transmit in
     - ``pt_in_data[575:186]``, ``pt_in_valid``
     - west
     - M4
     - 391
     - y 1.1 to 24.7
   * - transmit out
     - ``pt_out_data[185:0]``
     - east
     - M4
     - 186
     - y 148.9 to 159.8
   * - transmit out
     - ``pt_out_data[575:186]``, ``pt_out_valid``
     - east
     - M4
     - 391
     - y 1.1 to 24.7

That is 3,263 signal pins. The north pins stand between the lanes' inner edges. The scan pins of lanes 0
and 2 take x 165.5 to 175.4 and those of lanes 1 and 3 x 391.1 to 400.9, the four ``clk_pt`` chains the two
ends of the span, and the MAC partition's and the top's ``clk_core`` chains x 372.4 to 390.3. Each AXI pin
stands under the ``u_mac`` pin that it connects to, so the AXI channels interleave along the south edge, and
the constant bits that the top ties itself take free tracks under ``u_mac``. The
transmit bus is split between the middle channel and the south strip in proportion to their heights, and
every bit's east pin stands within 0.1 um of the height of its west pin.

The partitions, for flat timing and the top's rebuild:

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
     - 222.534 x 123.12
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

M18's LEF equals M15's, both the tree-stage abstract that T19 was routed against and the finished one that
it was judged with.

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
     - 518.9 to 854.6, 398.5 to 644.0, 331.1 to 526.5
   * - ``clk_pt``
     - west
     - 833.3 ps
     - 10000 ps
     - 25 ps, 300 ps; 6 ps
     - 335.9 to 464.4, 258.5 to 368.4, 215.3 to 315.6

The insertion is the least and greatest clock tree path in revision A's Liberty of the top.
The greatest ``clk_core`` path is at the distributor queue's gated registers, which stand about 200 ps after
the mean (T19). The two clocks are asynchronous, and no path inside the block crosses between them:
``clk_pt`` clocks only the transmit pipeline and its four scan chains. The SDCs therefore have no clock
groups and no exceptions between the clocks.

The block has two modes. In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1, both clocks
run at 10 ns, and every port has 4000 ps on its clock. ``scan_en`` is also the test enable of every clock
gate. There are 112 chains, none mixing clocks: 0 to 63 in lanes 0 to 3 (16 each), 64 to 87 in the MAC
partition, 88 to 107 on the top's ``clk_core`` flops and 108 to 111 on its ``clk_pt`` flops.

Resets
------

The rows below follow the specification's section "Clocks and resets" and change with it.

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
     - four ``clk_core`` edges with the input low, both clocks running
     - every core state: packets accepted up to edge r2, keys and MAC bases, the MAC cache's valid and dirty
       bits, every outstanding AXI transfer
     - the transmit pipeline
   * - ``rst_pt_n``
     - ``clk_pt``
     - low
     - four ``clk_pt`` edges with the input low, both clocks running
     - ``pt_out_valid`` and the pipeline's valid bits
     - the core

Each reset is sampled by a two-flop synchronizer of its own clock with no asynchronous clear, so the chip
may drive it from any clock. Its SDC bounds the port to the synchronizer at 800 ps and gives it no hold
check. The engine's AXI partner must be reset with the core and must send no response for a transfer
issued before the reset. The edges at which the ports go quiet and take transfers again are in the document
"Write engine interface", section "Resets".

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

The block has one supply (VDD) and one ground (VSS). The specification allows 3% static drop per rail, and since the
levels' drops add, its limits give the top 1% and each partition 2%. The drops are computed with the
specification's SRAM power (6 mW per ``fakeram_256x128``, 5 mW per ``fakeram7_64x256``) in place of a
model, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 32 10 42

   * - Level
     - Supply pins
     - Share
     - Measured
   * - ``write_engine``
     - M7 straps, 106 each for VDD and VSS, 0.544 um wide at a 5.4 um pitch, running north to south
     - 1%
     - VDD 0.80% at 212.6 mW (T19); VDD 0.87% and VSS 0.61% at 214 mW (T18)
   * - ``crypto_lane``
     - M6 straps, 24 each, 0.288 um wide at 5.4 um, running east to west
     - 2%
     - 0.43% (3.0 mV) at 28.8 mW (L16)
   * - ``mac_partition``
     - M6 straps, 24 each, as the lane's
     - 2%
     - ir passes (M18, no figure recorded); 0.93% at 56.8 mW (M13)

The top's configuration names no supply sources, so its sign-off feeds the grid over all of its M7 straps,
and the figures hold for a chip grid that lands on every strap. The drop in the chip's own grid above M7 is
not in them. Each partition is fed where the top's M7 straps cross its M6 pins.

Known limitations
-----------------

The design is not signed off. Every open item stands in the pending list of the sign-off configuration
(``signoff/pending``) with its figure, and the README's table of targets gives the measured results. For
chip integration they mean:

- The MAC partition's layout has 13,102 router markers, 510 drc violations and 423 shorts traced by lvs
  (M18), so its GDS, and the top's GDS that contains it, cannot be taped out as it stands.
- The top has no sign-off verdict, since its lvs check needs more memory than this machine has. The own
  connectivity check that stands in for it finds 7 shorts in the channel west of ``u_mac`` (T19).
- The top's ports miss their budgets: output setup -121.1 ps from ``u_mac`` to ``m_axi_awaddr[15]``, hold
  -67.8 ps from ``in_addr[21]`` into the distributor's queue, and port register skew of 201.7 ps on
  ``clk_core`` against 50 ps (T19). The own flat timing check on L16, M15 and T19 puts the core reset into
  ``u_mac`` at -218.8 ps of setup at SS and ``scan_en`` into lane 2 at -340.3 ps in shift mode.
- Revision A's top carries the MAC partition of M15, in its GDS and in its timing model, while the MAC
  partition's own views are those of M18. The two have the same outline and pins; a top rebuilt on M18 is
  not yet run.
- The fakeram SRAMs have no layout in this kit, so every GDS holds them as empty cells
  (``fakeram_256x128``, ``fakeram7_64x256``). Their timing views are typical only and carry a 10% derate.
- The SPEF of the three corners is one extraction, because the kit has one rule set. The files are
  identical, and equal the flow's own extraction but for the date line.
- The timing models list VDD and VSS as plain inputs without a ``pg_pin``, and ``scan_en`` without an arc.
  The LEFs have no antenna data.
- The netlists have no supply pins.
- Revision B has no views yet.

Rebuilding the views
--------------------

For revision A from the flow's own build, with the default build folder and each level's sign-off run in
its default output folder (``build/signoff/LEVEL``):

.. code-block:: sh

   make handoff

Each level's folder and parasitics can be named apart, as for the layouts above, which were built in
separate folders:

.. code-block:: sh

   make handoff HANDOFF_SOURCE_crypto_lane=LANE_BUILD HANDOFF_PARASITICS_crypto_lane=LANE_SIGNOFF/parasitics \
     HANDOFF_SOURCE_mac_partition=MAC_BUILD HANDOFF_PARASITICS_mac_partition=MAC_SIGNOFF/parasitics \
     HANDOFF_SOURCE_write_engine=TOP_BUILD HANDOFF_PARASITICS_write_engine=TOP_SIGNOFF/parasitics

For revision B, from the ECO's build folder:

.. code-block:: sh

   make handoff HANDOFF_REVISION=B HANDOFF_SOURCE=ECO_BUILD

The views are rebuilt when an input, a view script or the level's constraints are newer than the view.
``make handoff-LEVEL`` builds one level.
