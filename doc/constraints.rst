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

``scan_en`` is held at 0 by case analysis in functional mode and at 1 in shift mode.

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

The capture budget holds only where the capturing register stands beside its pin. ``u_mac`` takes every
link input into a flop of its own, with no gate ahead of it. Each lane's line buffer writes the ciphertext
beats from the pins straight into its line slot, whose outputs then cross the partition to the AXI master
with a whole cycle, so the floorplan fences each line buffer along its lane's edge.

The AXI ports of ``u_mac`` face the south strip, so only the top's port buffer and about 20 um of wire lie
between them and the top's pins. The inputs get 80 ps for that on top of the top's 550 ps, 630 ps in all,
which leaves 340 ps inside ``u_mac``. The outputs get 30 ps, 580 ps in all, for the reason given below with
the reset. The top's AXI pins stand under the ``u_mac`` pins they connect to. At the slow corner an SLVT
``BUFx12f`` driving 10 fF takes 19 ps on the placed partition, while the RVT ``BUFx6f`` that the first placed
top put there took 33 ps and its wire 7 ps, so these port buffers must be of the faster kind.

``rst_n`` comes from the top's core reset synchronizer, buffered but not registered again, and is an
ordinary synchronous input. ``u_mac`` takes it at 250 ps: the synchronizer's 140 ps clock to output and about
110 ps of top-level buffering. That holds only close to the synchronizer, so the synchronizer stands in the
south strip under ``u_mac``'s ``rst_n`` pin, and ``u_mac`` then has 720 ps to fan the reset out. The lanes'
pins are farther away. From the synchronizer, the wire to lane 0 or lane 1 runs along the south strip, up the
column beside the lane and across the middle channel, about 330 um, and repeated wire costs about 0.6 ps per
um at the slow corner. The lanes therefore take ``rst_n`` at 400 ps: 140 ps, about 200 ps of wire and 60 ps
of margin. That leaves 570 ps inside the lane, where the placed reset tree needs 413 ps including the setup
time.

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

The test ports carry the top's 500 ps and 250 ps of wire. In shift mode every partition port has the top's
4000 ps and the same 250 ps, 4250 ps in all. Minimum delays are 0, so each partition fixes hold at its inputs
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
   * - ``set_case_analysis 1`` on ``scan_en``
     - all, shift
     - every scan flop takes its scan input while shifting
   * - ``set_max_delay 800 -ignore_clock_latency -from rst_core_n`` and ``rst_pt_n``
     - top, both modes
     - the resets are asynchronous inputs that reach only the first stage of their two-flop synchronizers, so
       they get a bound instead of a clocked budget
   * - ``set_false_path -hold -from rst_core_n`` and ``rst_pt_n``
     - top, both modes
     - the synchronizer accepts the reset at any time, so no hold relation exists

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

