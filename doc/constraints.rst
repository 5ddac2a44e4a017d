Timing constraints
==================

Each level has one SDC for each mode: ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``. They
are written in ps and fF for ASAP7 and read by OpenROAD in the flow and by the sign-off timer. Both modes
share the derates and transition limits in ``constraints/common/margins.tcl``. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival``), so they mean the same before and after the clock
tree is built.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty (func, shift)
     - Hold uncertainty
   * - ``clk_core``
     - 1000 ps
     - 10000 ps
     - 30 ps, 300 ps
     - 6 ps
   * - ``clk_pt``
     - 833.3 ps
     - 10000 ps
     - 25 ps, 300 ps
     - 6 ps

The two clocks are asynchronous, and no path crosses between them: ``clk_pt`` clocks only the transmit
pipeline and its four scan chains, and each chain keeps to one clock. The SDCs therefore carry no clock
groups and no false path between the clocks. Should a crossing ever appear, the timer will report it as a
path between the clocks and it must be removed from the design, not excepted.

In shift mode the two clocks come from one tester edge and are in phase at the pins within 300 ps
(specification, Clocks and resets). The shift SDCs give them the same waveform, and the 300 ps setup
uncertainty is the whole allowance for that skew. It matters on one path, ``scan_en`` into the top's
``clk_pt`` loads, whose input delay counts from ``clk_core``. T19 meets it with +1,077.1 ps at SS (Scan
enable, below).

``scan_en`` is held at 0 by case analysis in functional mode. In shift mode it is left free and timed as
data (Scan enable, below).

Margins
-------

- OCV is a 5% derate, early and late, on cell and net delays.
- The fakeram views exist at the typical corner alone, so their cell delays are derated by 10% early and
  late, set on the library cells (``fakeram7_64x256`` at the top, ``fakeram_256x128`` in the lane, both in the
  MAC partition).
- Maximum transition is 100 ps on the design.
- Clock paths are held to 75 ps (``set_max_transition 75 -clock_path``).

The 75 ps clock limit is there for revision B. That revision cuts the maximum transition to 75 ps and
raises hold uncertainty to 10 ps by an ECO on the routed databases, with the clock tree frozen. A tree
built to 100 ps could not be brought to 75 ps then, so revision A's constraints already give the tree the
tighter limit. Sign-off judges the design-wide limit alone, so the clock-path limit is measured by the
project's own clock slew check (Revision B below). The locked limits of revision A are unchanged by this, and the data paths stay at 100 ps until the ECO.

Top-level port budgets
----------------------

The budgets, drivers and loads are those of the specification's limits. All ports are driven by
``BUFx4_ASAP7_75t_R``. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay (func)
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

In shift mode every port has 4000 ps on its clock. The four chains 108 to 111 are the top's ``clk_pt``
chains, following the scan port numbering of the specification.

Partition port budgets
----------------------

Every partition port is registered inside the partition except ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out``. A link between two levels is therefore one register-to-register path made of three parts:
the launching partition from its register to its pin, the top-level wire, and the capturing partition from
its pin to its register. The budgets split the 970 ps left after setup uncertainty between these parts.

We estimate each part at the slow corner (SS, RVT) with the kit's Liberty and the platform's wire RC:

- A flop's clock to output into 16 fF is 140 ps (``DFFHQNx2``).
- A ``BUFx4`` into 16 fF takes 80 to 100 ps. An 83 um segment of M4 (1.7 kOhm, 15.7 fF) adds about 13 ps.
- The longest top-level link wire, about 250 um between a lane and ``u_mac``, needs three such segments:
  about 310 ps.
- Inside the launching partition, register to pin is the clock to output and one buffer: about 200 ps.
- Inside the capturing partition, pin to register is one buffer and the setup time: about 70 ps.

The longest link thus needs about 580 ps of the 970 ps. We set the partition link budgets to an input delay
of 750 ps and an output delay of 650 ps:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Estimate
     - Margin
   * - launch, register to pin
     - 970 - 650 = 320 ps
     - 200 ps
     - 120 ps
   * - top-level wire
     - 750 + 650 - 970 = 430 ps
     - 310 ps
     - 120 ps
   * - capture, pin to register
     - 970 - 750 = 220 ps
     - 70 ps
     - 150 ps

The capture side needs the larger share because it must meet setup and hold in the same window. After the
clock tree the port delays count from the registers' mean clock arrival, about 440 ps at SS in the lane, and
the 5% derate moves that reference and the port's register 22 ps apart each, so an input register at the mean
needs 56 ps of path for hold and allows at most 92 ps for setup when the input delay is 800 ps. On the first
routed lane the line and MAC link registers stood up to 40 ps after the mean and could meet neither
(``mac_ready`` into its register, -32 ps of hold with 29 ps of setup slack on the same path). An input delay
of 750 ps widens the window to 56 to 142 ps, and the launching side keeps 120 ps over its estimate.

The capture budget holds only where the capturing register stands beside its pin. ``u_mac`` takes the
ciphertext link into its line buffers' beat registers beside the pins; its MAC update, hint and flush inputs
load queue entries of 4 to 6 flops a bit, which the present floorplan does not fence, and the design review
lists both captures as open. Each lane's line buffer writes the ciphertext
beats from the pins straight into its beat register, whose outputs then cross the partition to the low half
of the line slot and to the AXI master's multiplexer with a whole cycle, so the floorplan fences the beat
register and its control along the lane's edge.

The window also needs the capturing register clocked at the mean. The tree builder hangs a gated branch early
in the tree: after M19's tree the beat registers stood at 369.7 ps against the mean of 455.3 ps. The tree
stage therefore delays the branch behind each gate that a level names as a capture gate (``u_mac``: the line
buffers' beat and address gates and the entries of the MAC update, hint and flush queues; the top: the
distributor's head gate) with buffers after the gate, until its registers stand no more than 8 ps before the
mean. At the top the same holds between levels: the partitions' registers, at their clock pins' arrival
plus the insertion that their views give, are brought to the top's mean by buffers in front of their clock
pins, since the port budgets of every level count from one mean (``flow/lib/capture.tcl``).
With the gates at the mean, the beat registers still cannot meet setup and hold together at SS and FF (run
M20 after the tree: 563 ``ct_*`` endpoints below 0 at SS once the hold repair has run); the input budgets are
to gain a minimum delay, the sender's clock to output and link wire, as ``scan_en`` has. This is open.

The AXI ports of ``u_mac`` face the south strip, so only the top's port buffer and about 20 um of wire lie
between them and the top's pins. The inputs get 80 ps for that on top of the top's 550 ps, 630 ps in all,
which leaves 340 ps inside ``u_mac``. The outputs get 30 ps, 580 ps in all, for the reason given below with
the reset. The top's AXI pins stand under the ``u_mac`` pins they connect to. At the slow corner an SLVT
``BUFx12f`` driving 10 fF takes 19 ps on the placed partition, while the RVT ``BUFx6f`` that the first placed
top put there took 33 ps and its wire 7 ps, so these port buffers must be of the faster kind.

``rst_n`` comes from the partition's own core reset stage, a flop of the top that is fixed beside the pin
(Clocks and resets and Floorplan in the specification), and is an ordinary synchronous input. ``u_mac`` takes it at 250
ps, the stage's 140 ps clock to output and about 110 ps of buffering, which leaves 720 ps to fan the reset
out inside the partition. The lanes take it at 400 ps, which leaves 570 ps inside the lane, where the placed
reset tree needs 413 ps including the setup time. The lanes' budget dates from a single synchronizer under
``u_mac``'s pin, about 330 um of wire from the far lanes, and is kept, which leaves the lane's functional
constraints as signed off. The wire from the synchronizer to each stage is a path of the top with a whole cycle.

Only the engine's own handshakes are gated by the reset, so the one path from ``rst_n`` to a partition output
runs inside ``u_mac`` to its AXI valids and readies (``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
``m_axi_bready`` and ``m_axi_rready``). The lane and MAC links carry no such path. With an AXI output delay of
630 ps the gate would have 970 - 250 - 630 = 90 ps for the reset's input buffer, the gate and the output
buffer. On the placed partition that path took 235 ps after timing repair, and still 96 ps with every cell on
it set to its fastest size and flavour (``m_axi_rready``, 6 ps short). We therefore lowered the AXI output
delay to 580 ps, which leaves the gate 140 ps and the top 30 ps. The flow puts ``rst_n`` and the five outputs
together in the middle of the south edge, feeds the gates from a cell of their own on the reset's port
buffer, ahead of the reset's tree, and sizes the cells of these five paths for slack after timing repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - both partitions
     - ``line_*``, ``ct_*``, ``mac_*``, ``hint_*``, ``flush_*``, ``cpl_*``
     - 750 ps
     - 650 ps
   * - ``mac_partition``
     - ``m_axi_*``
     - 630 ps
     - 580 ps
   * - ``mac_partition``
     - ``rst_n``
     - 250 ps
     -
   * - ``crypto_lane``
     - ``rst_n``
     - 400 ps
     -
   * - both partitions
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 750 ps
     - 750 ps

The test ports carry the top's 500 ps and 250 ps of wire. In shift mode every partition port but
``scan_en`` has the top's 4000 ps and the same 250 ps, 4250 ps in all. Minimum delays are 0, so each partition fixes hold at its inputs
as if the outside path had no delay. Inputs are driven by ``BUFx4_ASAP7_75t_R`` as at the top, and outputs
carry 10 fF (a top-level repeater and about 25 um of wire). These budgets stand in the partitions' own
sign-off configurations as ``[[timing.port]]`` entries.

The partition SDCs skip the input drivers when the Tcl variable ``writing_views`` exists. The block's
Liberty views are written that way, because ``write_timing_model`` would otherwise count the driver into
every arc of the view (25 ps on ASAP7), and the top would see the block faster than it is.

A placed partition has no clock tree yet, and each of its clock gates drives a few hundred flops directly
(about 1.7 ns at the slow corner). The views are timed with the ideal clock of that stage, so the flow gives
the gates and their nets no delay while it writes them, and every view states zero clock insertion. The
timer at the top subtracts a view's insertion from each of its clock-to-output arcs, and the gates' delay had
made those arcs about -1400 ps, which hid every path that starts in a partition.

Scan enable
-----------

``scan_en`` selects the scan input of every scan flop and is the test enable of every clock gate, so a
change of it must reach every one of those pins within a shift cycle. It is one net from the top's port to
the top's own loads and to the ``scan_en`` pin of each partition, and from there to the partition's loads.
In shift mode no level holds it at 1: a constant SE stops the clock at every clock gate in OpenSTA, and the
level's own distribution would not be timed. With a constant SE, ``check_setup`` finds 9,168 unconstrained
endpoints on the lane's layout L16, 6,569 of them scan inputs of gated flops, and 7,425 on the top's layout
T19. With ``scan_en`` free it finds none on L16 and M18, and on T19 only the D pins of the first stages of
the two reset synchronizers (``u_core_reset.sync_stage1``, ``u_pt_reset.sync_stage1``). These two are
timed all the same, by the 800 ps bound of the reset exceptions (Exceptions, below).

We share the 9,700 ps of the shift period that the setup uncertainty leaves:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - ``scan_en`` due at
   * - outside the engine, up to the top's port
     - 4,000 ps (the top's shift port budget)
     - 4,000 ps
   * - top, from its port to each partition's ``scan_en`` pin
     - 1,900 ps
     - 5,900 ps
   * - between the levels
     - 100 ps
     - 6,000 ps
   * - partition, from its pin to its latest load, setup time included
     - 3,700 ps
     - 9,700 ps

Times count from the mean clock arrival at the level's registers, as for every port budget. The 100 ps
between the levels covers the difference between the top's and a partition's mean clock arrival and that
between the slew at the pin and the slew of the ``BUFx4`` that the partition's SDC assumes. The top's own
flops and clock gates are timed directly against the 5,700 ps after its port. Each partition's shift SDC
gives ``scan_en`` an input delay of 6,000 ps and a minimum of 40 ps, and its sign-off configuration holds
that budget as a ``[[timing.port]]`` entry. The minimum is the top's to keep: its tree reaches no partition
pin sooner than 40 ps after the clock, which the top's own shift hold check and flat timing judge. The flow's abstract stage keeps the paths of ``scan_en``, so that each
partition's view carries a setup and a hold arc on it and the top's own shift timing covers the partition's
share behind the pin as well as its own. L16's slow view written that way has a setup arc of 2,256 ps and a
hold arc of 264 ps on ``scan_en`` and is otherwise the same as before. With that view the top's shift timing
of T19 reads -207.8 ps at SS into ``u_lane2/scan_en``, against -340.3 ps in flat timing, so the view is about
130 ps optimistic on this path and flat timing stays the check of the sum. The views of T19 have no such arc.

A buffer tree meets both shares by a wide margin. A ``BUFx5`` with 16 loads takes 60 to 80 ps at the slow
corner, and four levels of them reach some 65,000 loads. M4 repeated by a ``BUFx12f`` every 80 to 150 um
costs 0.65 to 0.67 ps per um at SS with the platform's wire RC (recomputed in OpenSTA for the design
review), about 0.7 ps per um with the 5% derate. That is faster than the ``BUFx4`` every 83 um of the link estimate above (about 1.2 ps per um). The
farthest load, the far corner of lane 2, lies about 490 um from the west end of the top's north-edge ports
(x 234 um), which is about 340 ps of wire. The present layouts have chains instead, because the
flow takes ``scan_en`` out of timing in its functional sessions and repair buffers the net for slew and fanout
alone, so each level must build the net as a tree to its share when it is laid out again. Measured in
OpenROAD on each level's final database and SPEF at SS, with the shift SDC and ``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Loads
     - Own distribution
     - Against the budget
   * - ``crypto_lane`` (L16)
     - 7,573
     - 2,634 ps from the pin, 38 buffers in series
     - meets it: setup slack +973.6 ps with the 6,000 ps input delay, so the lane takes ``scan_en`` as late
       as 6,974 ps
   * - ``mac_partition`` (M18)
     - 11,755
     - 4,395 ps from the pin, 57 buffers in series
     - misses it: setup slack -814.7 ps with the 6,000 ps input delay
   * - ``write_engine`` (T19), own loads
     - 7,566
     - 4,229 ps from the port, to the transmit pipeline's flops
     - meets it: setup slack +1,077.1 ps
   * - ``write_engine`` (T19), to the partitions' pins
     - 5
     - 650 ps (``u_lane1``), 1,361 ps (``u_mac``), 2,364 ps (``u_lane3``), 2,877 ps (``u_lane0``),
       3,297 ps (``u_lane2``), 49 buffers in series
     - misses it at lanes 3, 0 and 2, which get ``scan_en`` 468, 980 and 1,401 ps after 5,900 ps

The distribution figures count from the port's own arrival, which the ``BUFx4`` driving cell of the SDC puts
3.5 ps after the input delay (``scan_en (in)`` in the report). The arrivals against 5,900 ps include those
3.5 ps, so lane 2 gets ``scan_en`` at 4,000 + 3.5 + 3,297 = 7,301 ps. The lane takes it until 6,974 ps, a slack of -327 ps, where flat timing of
T19 with L16 reads -340.3 ps.

Two further results of timing ``scan_en`` with a minimum input delay of 0 at a partition pin: four scan enables
of L16 next to the pin (``mac_value[28]``, ``[33]``, ``[35]``, ``[39]``) miss hold by up to 25.7 ps at SS and
28.1 ps at FF, which the 40 ps minimum turns into +14.3 ps and +11.9 ps on the same paths, and 24 of M18's
519 shift hold misses start at ``scan_en``. The other 495 are scan inputs of
gated flops (worst -77.9 ps at SS, ``u_mac_cache.entry_served[85]``), which the constant SE had left
untimed.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - all, func
     - functional mode never shifts, and the shift paths are timed in the shift mode
   * - ``set_max_delay 800 -ignore_clock_latency -from rst_core_n`` and ``rst_pt_n``
     - top, both modes
     - the resets are asynchronous inputs that reach only the first stage of their two-flop synchronizers, so
       they get a bound instead of a clocked budget
   * - ``set_false_path -hold -from rst_core_n`` and ``rst_pt_n``
     - top, both modes
     - the synchronizer accepts the reset at any time, so no hold relation exists

The reset ports carry no input delay, so OpenSTA's ``check_setup`` lists the D pins of the two first stages
as unconstrained endpoints although the 800 ps bound times them. ``report_checks`` shows them in its path
delay group. On T19's layout in shift mode at SS the core one reads +42.4 ps (746.8 ps against 789.2 ps)
and the transmit one +438.5 ps. A check of unconstrained endpoints at the top must accept exactly these two
pins, as the sign-off's constrained check does, and no others.

There are no false paths between clocks, no multicycle paths and no clock groups.

Revision B
----------

Revision B is revision A's routed layout of each level changed by the ECO in ``eco/``. Its SDCs are
``eco/constraints/LEVEL.MODE.sdc``. Each reads revision A's SDC of the same level and mode and then
``eco/constraints/correlation.tcl``, which sets:

- hold uncertainty of 10 ps on every clock, in both modes;
- a maximum transition of 75 ps on the design and on clock paths.

Sign-off reads these SDCs through the revision B configurations (``signoff/LEVEL.revb.toml``), so its
electrical check holds every pin to 75 ps, clock pins included.

The clock tree is frozen by the ECO. On the routed lane of revision A (run L16) the own clock slew check
finds every register and SRAM clock pin at 63.1 ps or less at SS, but 12 inputs of leaf buffers at up to
99.7 ps (``clkbuf_leaf_1_clk_core/A``), behind branch buffers that drive long wires. The ECO cannot change
them, so revision B of the lane misses the 75 ps limit on those pins. The routed MAC partition of run M18 has
56 tree pins over 75 ps at SS, up to 222.4 ps at a register's clock pin.
Since run L17 the lane's tree is built with repeaters on long clock wires, and no tree pin of L17 is over
75 ps at SS (worst 49.2 ps); the top's tree has none over 75 ps on T26 and T27 (worst 71.2 ps on T27).

The ECO cannot build the top's transmit bus again either, so the clock slew check also walks that bus at the
top (``slew_bus_sources`` in ``flow/write_engine/checks.tcl``): from the ``pt_in_*`` ports and the outputs of
the transmit stages' flops, through buffers and inverters, to the next flops and the ``pt_out_*`` ports, each
pin against 75 ps. On T27 it finds 61 of 6,629 pins over 75 ps at SS (worst 95.3 ps), so the bus is not yet
built for revision B (``signoff/pending``).

