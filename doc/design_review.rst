Design review
=============

The plan was read against the requirements by reviewers who had no part in it, once before design work,
once more later, and again after the core reset gained its register stages and the scan enable its budget
(Core reset stages and scan enable, below). Each row is a fault shown by a concrete case, with the fix now in
the specification and the test or run that covers it. Runs named ``test=...`` are testbench runs. Rows whose covering run belongs to a
later stage (routing, sign-off, ECO) say so.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Round unit 0 held rounds 1 to 5 only, so data blocks 2 and 3 waited 10 cycles: write latency 62 (target
       52), MAC 90 to 95 (target 88)
     - serious
     - each unit runs all ten rounds; unit 0 runs tweak, D0, D1 and unit 1 runs D2, D3, MAC; idle budget 51 and
       84 cycles
     - ``test=latency`` (figures ``write_latency_cycles``, ``mac_latency_cycles`` and their goals)
   * - Both units read key SRAM 0: 12 reads in 10 cycles with tweak and MAC in flight, 8.0 cycles per line
     - serious
     - each unit owns one key SRAM holding K_data, slot A reads on even and slot B on odd cycles, H comes with
       the header
     - ``test=workload`` (goal ``cycles_per_line``) and the lane assertion that no slot waits for its key
   * - An AES-128 operation needs 11 round keys but its slot has 10 read cycles in 20, so 33 reads a line against
       30 and 8.25 cycles per line
     - serious
     - round key 10 is derived from round key 9 by one key-schedule step in the round unit; the SRAMs hold
       round keys 0 to 9 only (220 words)
     - ``test=workload`` and the same lane assertion
   * - Per-lane counts assumed in-order completion: a domain-0 write or a later hit completed before an earlier
       keyed write waiting for a fill, so a FLUSH completed early
     - serious
     - each lane's writes retire in arrival order (bitmap and in-order pointer)
     - message model; ``test=flush_order``
   * - A FLUSH ignored writebacks already in flight, and writeback and fill errors were reported nowhere
     - serious
     - the FLUSH waits for every writeback issued before its walk ended; errors set per-domain flags that the
       next FLUSH of the domain reports
     - message model; ``test=flush_order``, ``test=errors``
   * - Racing writers of a tag word: an update merged between the walk's data read and its clean write was lost
     - serious
     - one interlocked per-set pipeline for every writer; the walk is atomic per set
     - pipeline model; ``test=flush_order``
   * - Valid and dirty bits in the tag SRAM came up random, so the first fill wrote back garbage
     - serious
     - valid and dirty bits are reset flops
     - gate-level runs from random and all-ones starts; ``test=reset_core``
   * - Ports completed transfers for one or two edges after a registered reset asserted
     - serious
     - every handshake is gated within the cycle by the same reset as the logic behind it, and that reset
       reaches every level through the same register stages
     - ``test=reset_core``, ``test=reset_pt``, ``test=reset_both`` with the bench's reset protocol assertion
   * - An asynchronously asserted reset dropped ``in_ready``, ``cpl_valid`` or ``pt_out_valid`` inside the
       neighbour's setup window
     - serious
     - the synchronizers have no asynchronous clear, so assertion is synchronous too; the minimum reset length
       is four edges
     - reset runs; sign-off ``crossings`` and ``timing`` on the synchronizer inputs
   * - Revision B could not be signed off through the revision A limits
     - serious
     - revision B has a sign-off configuration of its own for each level, which includes the level's locked
       limits and adds its own targets: the ECO's constraints (10 ps hold uncertainty, 75 ps transition on
       every path), ``[frozen]`` against revision A's database and the ECO's share of changed cells
     - revision B sign-off runs: the lane's (LB1, not yet a whole run); the MAC partition's and the top's not
       run
   * - Revision A built to 100 ps slew leaves clock pins and transmit-bus wires at 90 ps that the frozen tree
       cannot bring to 75 ps in the ECO
     - serious
     - the revision A constraints limit clock paths to 75 ps, and the transmit bus repeaters are built to 75 ps
       with hold fixed at 10 ps uncertainty
     - sign-off's clock-slew measurement: the routed lane's clock pins at most 56.9 ps at TT (run L16); the
       routed MAC partition's up to 580.5 ps (run M13), on gated clock nets that detour, so the risk stands
       there
   * - Two domains with overlapping MAC regions cached one line twice, and one writeback erased the other's MAC
     - serious
     - tags match on the address alone; a shared bit marks a line updated by a second domain; a FLUSH of either
       domain writes it back
     - ``test=config`` (its shared MAC line steps)
   * - A failed writeback of a shared line was recorded only against the entry's domain, so the other domain's
       FLUSH reported success
     - serious
     - a writeback error of a shared line is recorded against every domain; a failed fill against the domain of
       each update it drops
     - message model; ``test=errors``
   * - Five writes with a 32 KB stride pinned all four ways of one set, and the fifth hint had no victim and no
       outcome
     - serious
     - a hint with no victim waits in an acceptance-ordered queue outside the set pipeline and retries after
       each merge; its update waits in its lane's queue without blocking other lanes
     - message model; ``test=flush_order``
   * - Write X's MAC waited for a fill when write Y to the same line went to another lane, and Y's MAC could
       merge first
     - serious
     - a lane frees a header only after its MAC update is accepted, the top keeps the address match until then,
       and updates to one MAC line merge in arrival order
     - ``test=flush_order``
   * - The 32 um band between the lane rows broke the 12 um channel limit
     - serious
     - 12 um middle channel and a 20 um south strip, the transmit bus split between them
     - the CI floorplan check; the top's global route
   * - The column beside the distributor could not carry lane 2's inputs and lane 0's outputs
     - serious
     - lanes 0 and 1 send outputs over the distributor into ``u_mac``'s north edge, the line link is 64 bits and
       carries key words
     - the top's global route: its first pass after the tree (run T10) was 338,524 gcell edges short, the
       most in the column beside ``u_mac``'s west edge, so the finding is open (Top level: first placements)
   * - The locked cell counts are twice the estimates, so a netlist three times the estimate passes the size
       check
     - serious
     - not changed: the count is a ceiling against runaway synthesis; the planned size is held by the
       utilization targets and the size table
     - size table in the specification; CI floorplan check
   * - A FLUSH behind domain-0 writes waited forever for MACs that never come
     - minor
     - domain-0 writes retire on their data response
     - ``test=flush_order``
   * - The registered-port rule caught ``scan_en``, ``scan_in``, ``scan_out`` and ``rst_n``
     - minor
     - they are exempt
     - scan shift simulation: passes on the routed lane (run L16); the MAC partition and the top are not
       routed yet
   * - The first transmit beat after ``rst_pt_n`` release was dropped without a rule
     - minor
     - the specification gives the first edge at which ``pt_in_valid`` is taken
     - ``test=reset_pt``
   * - Three lines in flight per lane gave 31.5 to 32.5 cycles per line
     - minor
     - six header slots per lane, from the residency at full load
     - ``test=workload``
   * - ``u_mac``'s south edge was the die edge, leaving no top area for the AXI pins
     - minor
     - the south strip
     - the CI floorplan check
   * - The SRAM pins were placed on a short side
     - minor
     - fixed in the floorplan: pins run along a long side facing the logic
     - the CI floorplan check (macro orientation)

Core reset stages and scan enable
---------------------------------

This review read the specification, the interface and the timing constraints after the change that put one
register stage between the core reset synchronizer and each level. The reviewers recomputed the reset edges
against the RTL, the wire figures in OpenSTA at SS with the platform's RC, and the distances from the
outline. Sections are those of the specification (Clocks and resets, Floorplan), the interface (Resets) and
the timing constraints (Clocks and modes, Scan enable, Exceptions).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An AW held since r0 with ``m_axi_awready`` low: ``m_axi_awvalid`` falls only after r3, so an AXI
       partner reset through two ``clk_core`` flops (in reset after r2) or by ``rst_core_n`` itself sees a
       valid high during its own reset. The partner's reset was given only as "reset with it"
     - medium
     - the partner is in reset from no earlier than after r3 until no later than after e3, for example
       ``rst_core_n`` through three flops of its own, and sends no response for a transfer issued at r3 or
       earlier (Clocks and resets, Resets)
     - not run yet: ``test=reset_core`` and ``test=reset_both`` at minimum length on the updated testbench,
       whose AXI model must take its reset by the rule and assert that no valid is high while it is in reset
   * - A pulse of exactly 4.0 ns that falls 10 ps before edge E0 and rises 10 ps before E4 can be sampled high
       at both, so only E1 to E3 sample it low. Three edges for four periods low, where the minimum was "four
       edges with the input low"
     - minor
     - the minimum stays four edges that sample the input low, and the integrator holds the asynchronous input
       low for at least five periods (5.0 ns core, 4.17 ns transmit). The logic is not at fault, since one
       edge of reset clears every flop (Clocks and resets, Resets)
     - wording only. The top's bench reset tests on the updated testbench drive exactly four sampling edges
       (not run yet)
   * - ``scan_en`` into the top's ``clk_pt`` flops (T19: +1,077.1 ps at SS in shift) is timed with both clocks
       aligned at the pins, which the specification did not require. A tester offset beyond the slack leaves
       the check describing another part
     - minor
     - both shift clocks come from one tester edge, in phase at the pins within 300 ps, the shift setup
       uncertainty, which is the whole allowance for skew on that path. ``scan_en`` changes no earlier than
       the later edge, because hold there has only the 6 ps hold uncertainty (Clocks and resets, and Clocks and
       modes)
     - the next top layout's sign-off in shift mode. The scan shift simulation drives both clocks from one
       clock (passes on T19)
   * - The scan enable figures did not hold on recomputation: the 210 ps from the north edge to lane 2's far
       corner is about 340 ps over 492 um, "0.6 ps per um" is 0.65 to 0.70 with the derate and named no
       repeater, and T19's arrivals were 3 to 4 ps above the sum of their parts
     - minor
     - figures corrected, with a ``BUFx12f`` every 80 to 150 um named and the 3.5 ps of the port's driving cell
       shown in T19's sum (Scan enable). No budget changes
     - none needed. T19's shift report gives the 3.5 ps at ``scan_en (in)``
   * - The partition reset stages stood "beside" their pins with no distance, and the floorplan fixed only the
       synchronizer. ``u_lane1_reset`` left near the synchronizer puts some 446 um of wire inside the lane's
       400 ps ``rst_n`` window
     - minor
     - the floorplan fixes each partition's stage and the inverter on its output in the channel outside a
       lane's edge at the pin's height, and in the strip below ``u_mac``'s south edge at the pin's x, 3.6 um
       from the partition, clear of the rows that the taps cut (1.5 um had kept a row whole under a lane in
       placement T21). The top's own stage is left to the placer (Floorplan)
     - run T21, sign-off timing of the routed top: each stage to its partition's ``rst_n`` meets setup at SS
       (``u_mac`` +46.0 ps, lanes +289.9 to +359.4 ps; T19: -171.7 ps into ``u_mac``) and hold at FF
       (``u_mac`` +34.7 ps, lanes +90.8 to +131.2 ps)
   * - ``cpl_valid`` high from r1 with ``cpl_ready`` low falls after r3 with no handshake, against the rule that a
       raised valid stays high until its transfer completes. The AXI valids do the same
     - minor
     - the rule holds until the transfer completes or a core reset takes hold (after r3), in the interface's
       opening rules
     - not run yet: the top's bench protocol assertions in ``test=reset_core`` on the updated testbench, off
       from after r3 until after e3, with a completion held by ``cpl_ready``
   * - The specification required both clocks to run during a reset and the interface only the reset's own
       clock, so a bench that stops ``clk_pt`` during a core reset was both in and out of the specification
     - minor
     - both say that each reset needs only its own clock and that the other may be stopped, since no logic of
       one domain takes the other's reset (Clocks and resets, Resets)
     - not covered by a run: every reset test of the bench keeps both clocks running
   * - With ``scan_en`` free, ``check_setup`` on T19 lists the D pins of both synchronizers' first stages as
       unconstrained endpoints, with no rule for them, where the flow's checks fail on an unconstrained
       endpoint. The functional SDC has the same reset lines
     - minor
     - the timing constraints state that the 800 ps bound times both pins (T19 in shift at SS: +42.4 ps core,
       +438.5 ps transmit) and that an endpoint check at the top accepts exactly these two (Scan enable,
       Exceptions)
     - not run yet: the next top layout's sign-off. The flow's own endpoint check at the top still counts both
       pins until it accepts them

MAC partition floorplan J3 and beat register
--------------------------------------------

This review read the specification, the interface and the timing constraints after the change that gave each
lane one beat register in ``u_mac`` and put the partition's SRAMs on its north edge (Floorplan, the list of
changes after the freeze). The reviewers rebuilt the partition through the tree stage from the same commit
and timed its placed and tree databases in OpenSTA at SS and FF; a Verilator run of 200,000 cycles for each
setting (a sender at the link's stop rule, random grants and throttles) checked the new line buffer against
the frozen one. The line buffer was found sound: a line is complete in the same cycle, no beat is lost or
overwritten, and the outputs matched cycle for cycle. The floorplan was not.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The beat register's gated clock arrives at 369.7 ps against the 455.3 ps mean that the port delays count
       from, so a ``ct_*`` input at 750 ps leaves about 97 ps for setup while hold at SS needs about 60 ps: a
       window of some 37 ps, not the 56 to 142 ps that the timing constraints derive. 781 ``ct_*`` endpoints
       miss setup after the tree, worst -71.0 ps at ``g_lane[1].beat_q[224]``, 0.3 um from its pin
     - serious
     - open. The tree stage now delays each named capture gate to the registers' mean (a load enable costs
       9% of the partition's synthesized area and moves every outline); the window left by the port budgets
       is still too narrow for setup and hold together, and the budgets need a minimum input delay (Port
       budgets)
     - run M20 (M19's placement, tree stage): 563 ``ct_*`` endpoints below 0 at SS, worst -47.3 ps (M19's
       tree: 772, -71.0 ps), hold +32.9 ps at SS and -14.2 ps at FF; with the buffers after the gates, 1
       endpoint below 0 but hold -39.4 ps at FF
   * - The MAC update, hint and flush inputs load queue entries (4 flops a ``mac_*`` bit, 6 a hint bit, 4 a
       flush bit, clock-gated and not fenced), and the valids and ``cpl_ready`` pass an AND2 first, although
       the constraints said that every link input goes into a flop of its own beside its pin. Lane 0's queue
       stands about 100 um from its pins; after the tree every lane's ``mac_value`` inputs miss setup (worst
       -55.7 ps), with 264 hint and 178 flush endpoints
     - serious
     - open. Each of these inputs is to be captured once in a fenced flop beside its pin, with the queues
       loaded from those flops, or the queue entries fenced at the pins with their fan-out budgeted. The
       timing constraints now state what the netlist does (Port budgets)
     - run M20 (tree stage, queue entry gates delayed to the mean, entries not fenced): ``mac_*`` 193
       endpoints below 0 at SS (M19's tree: 634), ``hint_*`` 204 (264), ``flush_*`` 108 (178); open
   * - J3 put ``m_axi_rvalid`` and the other read response pins in the south-east corner (x 222 um), far from
       the read data register's clock gate at x 50 um, whose clock arrives at 245.0 ps against the 455.3 ps
       mean: -57.5 ps at the gate's enable after the tree
     - medium
     - open. The read response pins go beside the read data at the west end of the row, and the budget of a
       gate enable from a port is to be derived (Port budgets)
     - run M20 (tree stage): the read data gate is delayed to the mean in front of its clock pin, and
       ``m_axi_r*`` reads -28.7 ps (M19's tree: -57.5 ps); the pins have not moved, since floorplan J4, which
       moved them, was not carried past placement; open
   * - The write data pins span x 92.8 to 185.3 um, centred at 139.0 um against the partition's 111.8 um,
       since the constant strobes follow them; 379 of the 512 write data flops stand over 30 um from their
       pins. The outputs still meet their budget (+14.1 ps after the tree)
     - minor
     - open. The write data are centred, with the strobes and ``m_axi_wlast`` at the end of the row
     - not run yet: the next MAC partition layout, ``report_checks -to m_axi_wdata*``
   * - The line buffer fences take their members by instance name, so they hold 325 scan flops and two clock
       gates a lane but none of the control gates, and also the ordering tracker's ``throttle`` flop of that
       lane (-46.1 ps from ``rst_n`` in lane 3); fence 1 starts inside way 3's 4 um east halo
     - minor
     - open. Members are to be chosen from the line buffer's own registers and their logic, and fence 1 is to
       start at the halo's edge (Floorplan)
     - not run yet: the next MAC partition layout's floorplan log and tree-stage timing


Lines in any lane, fill order and parked hints
----------------------------------------------

The three changes that let a line of any address go to any lane, issue fills oldest ready first and park a
hint that finds its set full were read against the requirements and the specification by a reviewer who
had no part in them, with the RTL. The reviewer worked through three or more WRITEs to one line across
lanes, a packet taken from the port, a record pointing at a slot that leaves in the same cycle, unused
permits and the ``ct_allow`` enumeration, u_mac's flow control and throttle, a writeback pushed in the
allocation cycle, the pending ring's wrap, the age matrix, fill errors, a FLUSH and a fill error while a
hint is parked, a second hint that must wait, and deadlock. A stress run on a copy of the bench (domains 1
to 6 with six MAC lines in one set, memory in 2 to 120 cycles with readies dropped in 20% of cycles, three
seeds of two rounds of 2,500 packets) passed with no assertion firing; whether a hint parked in it was not
probed. No fault was shown. Two cases were suspected and not shown, and stay open:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Suspected case
     - Severity
     - Fix
     - Covered by
   * - The shortcut may take a ticket on the last committed hint's entry in the cycle that its fill commits
       with an error, since it reads ``entry_failed_q`` before the flag is set; that WRITE's MAC would then
       be dropped with MEMORY_ERROR, where a hint pass a cycle later would fetch the line again
     - minor
     - none yet; within the rule that a failed fill drops the updates that waited for it
     - not run
   * - A parked hint that is ready to retry but cannot issue (no free writeback buffer or pending space)
       holds the hint view, so hints of other sets wait too
     - minor (throughput only)
     - none yet
     - not measured

Two-cycle set operations and the alternate set
----------------------------------------------

The change that lets a set take an operation every two cycles and gives a hint whose home set is pinned a
pass in its line's alternate set was read against the specification and the interface by a reviewer who had
no part in it, with the RTL, and worked through with copies of the bench: a random stress with lines crowded
into a few sets, three domains (one region shared) and random fill latencies over 134 seeds, a sweep of 400
one-cycle gaps between a reclaim and a new hint with fast and slow ID 1 responses, FLUSH walks meeting
alternate lines at 58 gaps, fill errors of alternate lines at 30 gaps, and core resets at 100 offsets during
placement in the alternate set and reclaim. All of these passed. One fault was shown:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A hint misses in its home set, whose every way is pinned, and its pass in the alternate set, which has
       a dirty way, waits for the full writeback table. The merges that free the home set commit in that
       window, when no hint waits for the set, so they are lost. The pass in the alternate set then fails,
       the hint parks for its home set, and no later event reaches that set: the hint never allocates and a
       later FLUSH never completes
     - serious
     - a merge, drop or reclaim in the home set between the two passes is recorded, and a hint whose pass in
       the alternate set fails then retries its home set at once
     - the pending_ways run's step "retry after the second pass", which fails on the RTL before the fix
   * - The protocol models' set pipeline locks a set from its read stage to its write stage with no bypass,
       which the two-cycle operations contradict, and neither model contains the alternate set or the
       reclaim pass
     - moderate
     - the protocol models' notes say so; the bench alone checks the forwarding and the alternate set
     - not run in the models

Three cases were suspected and not shown, and a fourth came with the fix; they stay open:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Suspected case
     - Severity
     - Fix
     - Covered by
   * - A reclaim pass needs a cycle with no issue just before it and waits during any FLUSH walk, so under
       sustained traffic idle alternate lines could keep their low entries and pinned ways
     - minor (throughput only)
     - none yet
     - not measured
   * - Any pass of the parked hint clears the flag that sends the queue head to its alternate set, so a
       parked hint that retries often could make the head repeat its pass in its home set
     - minor (throughput only)
     - the flag is now cleared only by the head's own pass or its pop
     - no run reaches a parked hint's pass while the head waits for its alternate pass
   * - The fix's other new case, a failed pass in the alternate set while the parking register is taken and
       a retry in the home set has been recorded, is reached by no run
     - minor
     - none
     - not reached; both cases are expressions, so line and branch coverage do not show them
   * - A stress seed with 2,500 WRITEs to crowded sets ran at about 15.6 cycles per line and completed
     - minor (throughput only)
     - none yet; listed with the remaining losses on MAC lines of one set
     - not compared with the RTL before the change
