Verification
============

The top-level testbench ``write_engine_tb`` drives ``write_engine`` through its ports only and predicts every
outcome from the specification, never from the RTL.

Structure
---------

The bench has five parts around the single instance ``dut``:

- a packet driver with a queue of packets and optional random gaps on ``in_valid``;
- a scoreboard that replays each accepted packet, in acceptance order, against its own state of keys, MAC
  bases and packet numbers, and records the data write, the MAC and the completion that the packet must
  produce;
- ``axi_memory``, the AXI partner, with random latency (20 to 100 cycles by default, and optionally another
  range for fills), responses in issue order within an ID and in random order across IDs, per-address error
  responses and extra read latency, random or long low stretches of ``awready``, ``wready`` and ``arready``,
  and holds that the test sets and clears: ``awready`` and ``wready`` together, ``awready`` alone,
  ``arready``, and the B responses of one ID. It takes a W beat ahead of its address and pairs beats with
  addresses in order. In one mode it raises ``awready`` only while it holds a W beat whose address has not
  come, a slave that AXI4 allows (it may wait for WVALID before asserting AWREADY);
- a monitor of every port on ``clk_core``, which pairs W beats with AW transfers in order, whichever comes
  first, matches responses to transfers and checks completions, with a model of the core reset's two-flop
  synchronizer and the register stage behind it;
- a reference pipeline of the transmit bus on ``clk_pt``, two register stages behind a two-flop model of the
  reset synchronizer.

Expected values come from the package ``we_reference``: AES-128, XTS line encryption, the tweak, the GF(2^64)
multiply and line hash, the MAC, and MAC line addressing, each written from the specification's
"Cryptography" section. At the start of every run the package is checked against the reference model's
vectors in tests/cases (64 vectors with keys, address, plaintext, tweak, ciphertext, hash and MAC). A missing
or short vector file, or any difference, fails the run.

Memory lines that were never written read as a pattern of their own address, so a fill that loses a slot or a
writeback of the wrong line shows. The memory changes when a write response is taken. It forgets every
transfer it has seen when ``rst_core_n`` is sampled low, so it never answers a transfer issued before a core
reset.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - data lines
     - each ID 0 write goes to ``L x 64`` and carries the expected ciphertext (plaintext in domain 0); writes
       to one address come in acceptance order, so a later WRITE's data in the earlier one's place fails; no
       write appears that no WRITE expects
   * - MAC lines at the end
     - after a FLUSH of every domain, each MAC line touched since the reset equals its memory contents before
       the first write with every written slot replaced by the last MAC for it (byte 7 of the slot zero)
   * - FLUSH completion
     - every earlier WRITE has had its data acknowledged; every writeback issued before the FLUSH was
       accepted has been acknowledged; the last MAC before the FLUSH in each slot written by its domain is in
       memory, unless a later MAC for that slot is
   * - writebacks and fills
     - a writeback or fill targets a MAC line that a WRITE since the reset maps to; each slot of a writeback
       holds the memory contents or a MAC written to that slot; no fill is issued while a writeback of the
       same line is outstanding
   * - completions
     - exactly one per FLUSH, KEY_LOAD, REG_WRITE and dropped packet, with tag, opcode, domain and status;
       FLUSHes of domains 0 to 11 in order, all others in order among themselves, nothing extra
   * - AXI fields
     - ``AWLEN`` and ``ARLEN`` 0, size 6, burst 1, ``WSTRB`` all ones, ``WLAST`` 1, line-aligned addresses,
       AW IDs 0 and 1, AR ID 2
   * - handshakes
     - AW, W, AR and completion valids stay high with their payload until ready, through r3 of a core reset
       as well
   * - reset
     - ``in_ready``, ``cpl_valid``, AXI valids and readies are low from after r3 until after e3 of each core
       reset; a packet offered through the reset is taken exactly at e4, so a run fails if it is taken earlier
       or is still waiting at e4; packets taken at r3 or earlier are forgotten with the rest of the scoreboard
   * - transmit bus
     - at every ``clk_pt`` edge after the first reset, ``pt_out_valid`` and (when valid) ``pt_out_data``
       equal the reference pipeline, which takes a beat at each edge out of reset and shows it after the
       second edge; a beat held at e3 of a transmit reset must come out

A status is expected exactly, except where the specification leaves a choice: a FLUSH that starts while a
writeback error of its domain is in flight may report it or leave it to the next FLUSH of the domain, and the
bench then accepts either if the pair reports it exactly once.

Runs
----

Each run is one plusargs entry ``+test=NAME`` (``+seed=N`` changes the random streams). ``+period_ns`` sets
the period of ``clk_core``; ``clk_pt`` runs at 0.8333 ns. A watchdog ends a run at 40,000 core cycles, or at
60,000 (backpressure), 90,000 (pending_ways), 180,000 (workload, 45,000 a seed) and 1,060,000 (throughput).
The sign-off command allows twelve runs, so steps that need a fresh engine start from a core reset inside a
run. Such a step ends by itself when the engine stalls, with the state of the engine in the message, and the
steps behind it still run. Runs are kept short because gate-level and mutant runs repeat them. In the bench check of
``signoff run signoff/write_engine.toml --only lock,design,bench,coverage`` on the commit that added the
shared-set streams, the twelve runs take 160 s of simulation together on a loaded machine, which is over
the 40 s that the sign-off suggests. The throughput run takes 128 s of that (676 us of simulated time),
the workload 22 s and pending_ways 10 s. Built with the options of
``tests/cases/ticket_gate_mutants.sh`` on the RTL before the fill change, the pending_ways run ends at 54 us and
takes 4.5 s alone in that script's 32-entry run.

The reset_start run also takes ``+verilator+rand+reset+2``, so every register, SRAM word and bench variable
without an initial value starts at random. The run fails if a variable that the bench leaves uninitialised
reads zero, because that means the run started from zeros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - workload
     - 3,007 random WRITEs over keyed domains 1 to 4 and 4,096 line addresses with random AXI latency and
       response order, transmit traffic, then a FLUSH of every domain and the final check; repeated for seeds
       N to N + 3, each from a core reset; prints ``cycles_per_line``
   * - throughput
     - streams of WRITEs offered back to back with every ready high, each from a core reset. With memory
       answering at once (seed N): 1,200 WRITEs of domain 1 to random lines below 2^40, so that every hint
       misses and, once the sets are full, evicts a dirty MAC line. With B 20 to 96 cycles after its W beat
       and R 20 to 100 cycles after its AR (seeds N and N + 1): 4,000 WRITEs of domains 1 to 4 to 4,096
       lines, then 4,000 to random lines below 2^40. With writes answered in 2 to 8 cycles and fills in 10 to
       20 (seed N): 4,000 WRITEs of domains 1 and 2 at random to 24 lines in one window of 4,096 lines, and
       then, from one core reset, streams to sets of 1, 4, 8 and 16 lines, each set in a window of its own
       (2,000 WRITEs each). With every B 96 cycles after its W beat and every
       R 100 cycles after its AR (seeds N, N + 2 and N + 9): 12,000 WRITEs of domains 1 to 4 to 4,096 lines.
       With writes answered in 2 to 8 cycles and reads in 10 to 20 (seeds N and N + 1), each from a core reset,
       2,000 WRITEs whose MAC lines fall in one cache set, since the MAC bases are 4 KB aligned: lines L and
       L + 512 of domain 1 in turn, one line of domains 1 and 2 in turn, five lines 512 apart in turn, and one
       line of a domain drawn from 1 to 5; and, as a control, five lines 8 apart in turn. Prints
       the cycles per line between two acceptances (the 200th and 1,000th at once, the 500th and 3,500th, the
       4,500th and 7,500th, the 200th and the 200th before the last, and the 1,000th and 11,000th) and the
       cycles lost over the same window, and fails when the worst seed of a step is over 7.5 or when a stream
       other than the one at once loses a cycle. Cycles lost are counted against a grid of 7.5 cycles: the
       least lag of an acceptance behind the grid among the last 200 acceptances of the window, less the least
       among the first 200. The lanes take four lines in a pattern that repeats every 30 cycles, so one gap
       between two acceptances can read a cycle long with no cycle lost, while a cycle lost for good raises
       every later lag
   * - latency
     - four phases on an idle engine with memory answering in 2 cycles, each after an idle gap of 0, 1, 2 or 3
       cycles and on a MAC line of its own: a cold WRITE, a FLUSH, then a WRITE to the same MAC line (a cache
       hit) with a FLUSH right behind it; prints each phase's measurements and the worst as
       ``write_latency_cycles`` and ``mac_latency_cycles``
   * - flush_order
     - FLUSH after domain-0 writes only; FLUSH behind a keyed WRITE whose fill takes 400 more cycles with a
       domain-0 WRITE to the same line behind it; slow writebacks (300 more cycles on ID 1) with an eviction
       right before a FLUSH; FLUSHes between WRITEs to one MAC line; five WRITEs to one cache set with a 32 KB
       stride then FLUSH; ten WRITEs to each of four lines whose fills take 600 more cycles, so that MAC
       updates back up into every lane; two WRITEs to one line whose first MAC waits for a slow fill. Then,
       from a core reset with memory answering at once: 32 WRITEs of domain 2 to lines 0x5000 to 0x501F and
       one of domain 1 to line 0x90000, all answered; the B responses of ID 1 held; FLUSH of domain 1 and
       FLUSH of domain 2; 600 WRITEs of domain 2 to those 32 lines, all written and acknowledged; the ID 1
       responses released 300 cycles later. Both FLUSHes must complete within 5,000 cycles, so the per-lane
       write counts run about 150 past the second FLUSH's counts while it waits
   * - config
     - KEY_LOAD and REG_WRITE among WRITEs of the same and other domains, key reload, MAC_BASE moved while
       earlier lines are in flight, rewrites of one line across a key change; then each keyed domain 1 to 11
       loaded with a hash key H and again with its complement, two WRITEs under each, so that every bit of
       every domain's H is used at 0 and at 1; then the steps below for shared MAC lines
   * - (config, shared steps)
     - domains 1 and 2 with one MAC_BASE writing slots of one MAC line, one slot rewritten by the other domain,
       a clean line updated by the other domain, FLUSH of either domain; memory is compared after each FLUSH
   * - errors
     - every request error (opcodes 0, 5 and 15, domains 11 unkeyed and 12 to 15, FLUSH of domain 13,
       KEY_LOAD and REG_WRITE to domains 0, 12 and 14, register indexes 1 and 0xff); error responses on
       data writes (keyed and domain 0), on the fills of 24 MAC lines of domain 4 (after which every other
       domain's FLUSH must report OK), on writebacks of four lines evicted from one set, and on the writeback
       of a line shared by domains 8 and 9, then reported to every domain
   * - backpressure
     - with ``cpl_ready`` held low, eight FLUSHes and then 120 REG_WRITEs, FLUSHes, request errors and
       WRITEs, which must leave ``in_valid`` waiting with ``in_ready`` low after 1,000 cycles and complete once
       ``cpl_ready`` rises; twice, ``awready`` and ``wready`` held low for 600 cycles while every lane fills
       its six line slots with domain-0 lines around one keyed line and one more keyed line waits for a slot;
       then 300 random packets of every kind with 40% gaps on ``in_valid``, ``cpl_ready``
       low for 100 to 400 cycles at a time, ``awready``, ``wready`` and ``arready`` low for 50 to 300 cycles at
       a time and 20% of other cycles, transmit traffic. Then two steps from a core reset: a slave that raises
       ``awready`` only while it holds a W beat without its address, with B responses in 1 to 5 cycles, under
       KEY_LOAD and REG_WRITE of domain 1, 40 WRITEs alternately of domains 0 and 1 to lines 0x1000 to 0x1027
       and a FLUSH of domain 1, which must all complete within 3,000 cycles; and 16 rounds, with memory
       answering at once and ``awready`` held low, of a WRITE of domain 1 to line 0x2505064, one to line
       0x2505000 in the next cycle, a third to 0x2505000 100 cycles later and ``awready`` raised 200 cycles
       after that. The two writes to 0x2505000 go to different lanes, because the first lane has freed the
       line's header slot, and must reach memory in acceptance order. The last eight rounds start with a
       FLUSH of domain 1, so that a writeback is the write open on AW when ``awready`` rises
   * - reset_core
     - two core resets of minimum length in mid-traffic (the run fails if nothing is in flight), each with a
       KEY_LOAD offered through it and taken at e4, then a WRITE of a domain keyed before the reset (request
       error) and a WRITE whose MAC lands at MAC_BASE 0, then traffic to a final check; transmit traffic is
       checked throughout
   * - reset_pt
     - the transmit bus alone at 60%, 100% and 10% valid, then two transmit resets of minimum length in
       mid-traffic with a beat at e3; core traffic continues and is checked
   * - reset_both
     - both resets together at a random point in mid-traffic, then a sweep of core resets (with the transmit
       reset) starting 0 to 5 cycles after a WRITE is offered, 0 to 3 cycles after the first ``m_axi_awvalid``
       and 0 to 3 cycles after the first ``m_axi_bvalid``, with random AXI readies, each followed by a packet
       taken at e4
   * - reset_start
     - both resets at the minimum length from a random power-up state, a KEY_LOAD taken at e4 and a
       transmit beat taken at e3, then a WRITE of an unkeyed domain (request error) and WRITEs and a FLUSH
       with MAC_BASE 0; both resets again in mid-traffic, then traffic to a final check
   * - pending_ways
     - six rounds, each of 24 WRITEs of domain 1 to 24 MAC lines in sets 0 to 23 with ``arready`` held low
       until 150 cycles after the last is taken, four of the lines with a second WRITE to another slot (right
       behind the first in even rounds, after all 24 in odd rounds), and once the round is done two passes
       over its 24 MAC lines, each with two WRITEs back to back; then 32 MAC lines in sets 40 to 63 made
       cached, and a stream of 300 groups, each a WRITE to a MAC line not cached whose fill takes 400 to 600
       cycles, two WRITEs to cached lines, in every other group a second WRITE to the first MAC line, from
       group 48 on two WRITEs back to back to the first MAC line of the group 48 before, and a WRITE to the
       previous group's first cached line, then the final check. Then the table-full rounds and the
       parked-hint step below
   * - (pending_ways, table-full rounds)
     - from a core reset, 20 MAC lines in sets 12 to 31 made cached, then 16 rounds, each with ``arready``
       held low until 300 cycles after the last WRITE is taken and a FLUSH of domain 1 at its end. Round r
       writes the MAC lines of places 0 to r + 16 in that order. Places 0 to 11, r + 16 and, from round 12,
       r are not cached (sets 32 to 63) and the others are. The lines in places r and r + 16 each get three
       more WRITEs to other slots. Those of place r come right behind its first WRITE in rounds 0 to 11, and
       the others after the last first WRITE. The fills of place r + 16, and of place r from round 12, are
       answered 200 cycles late
   * - (pending_ways, parked hint)
     - from a core reset, with memory answering in 10 to 20 cycles and ``arready`` held low, four MAC lines
       of domain 1 in each of sets 9 and 10 and in the alternate sets of their fifth lines (16 and 19), the
       first line of set 9 written twice, 60 cycles apart. The fifth line of set 9 finds both its sets full
       and parks; a line of set 16 whose alternate set is 9 waits at the head of the hint queue and parks once
       the first has allocated; a fifth line of set 10 takes its free alternate set and a later WRITE to it
       finds the line through its entry; a sixth line of set 10 and a line of set 19 whose alternate set is
       10 find both their sets full while the parking register is taken, so one of them waits at the head;
       a line of the free set 40 comes last. ``arready`` rises 10 cycles after the last WRITE is taken, and
       the fills of the lines that fill the four sets are answered 1,500 cycles late. The first line's first
       merge leaves its way pinned, so the parked hint retries into a full set, and its second merge frees
       the way. The parked line's fill must be issued before any late fill is answered, the fill of the line
       of set 40 only after one of them, then the final check
   * - (pending_ways, retry after the second pass)
     - from a core reset, domains 1 and 2 keyed: set 20 pinned by four lines whose fills are held, and the
       alternate set of a line X pinned by a dirty line whose updates wait behind late fills and by three
       late lines; a FLUSH of domain 2 fills the writeback table while the ID 1 responses are held, so that
       X's pass in its alternate set, which may evict, waits after its pass in set 20 has missed. The four
       lines of set 20 merge meanwhile, and X then fails in its alternate set. No later merge comes to set
       20, so X must still allocate there, and a FLUSH of domain 1 must complete within 8,000 cycles

Figures
-------

- ``cycles_per_line`` (workload) is measured in the steady state, with the ingress queue kept full and the
  cache full (it starts to evict at about the 300th WRITE). The data writes leave in groups of four, one per
  lane, with gaps that repeat over eight writes, so a single window reads long or short by where its ends
  fall. The figure for a seed is therefore the mean of eight 2,000-line windows of ID 0 write data
  handshakes, starting at the 1,000th to the 1,007th. Each of the four seeds is measured alone, and the run
  prints the worst as the figure, after a line for each seed. Every line is keyed, so each one takes the
  round units, a key read and a MAC.
- ``write_latency_cycles`` (latency) counts edges from the WRITE's acceptance to the first edge at which
  ``m_axi_wvalid`` is high, with ``awready`` and ``wready`` high. A line buffer's ``ct_ready`` is high in two
  cycles of four on an idle link, so the count depends on the acceptance cycle. The run measures a cold and a
  cache-hit WRITE after idle gaps of 0 to 3 cycles and prints the worst of the eight.
- ``mac_latency_cycles`` (latency) follows the specification's "Latency budget": a line is written and
  flushed once so that its MAC line is cached and clean, then a WRITE to the same MAC line is followed at once
  by a FLUSH. The figure is the first edge with ``m_axi_awvalid`` high for that MAC line's writeback, less 8,
  less the acceptance edge of the WRITE. With 2-cycle responses the data are acknowledged before the merge.
  The worst of the four phases is printed.

The workload does not print the latency figures. The throughput run prints its rates as plain lines, not as
a figure, and fails on them itself.

Figures on the present RTL. The workload figures come from ``+test=workload`` of this revision's bench, the
others from the bench check of the sign-off run named under Runs, whose throughput run is unchanged since.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Cycles per line
     - Worst
   * - workload
     - 1, 2, 3, 4
     - 7.5000, 7.5000, 7.5000, 7.5000
     - 7.5000
   * - throughput, memory at once, random lines below 2^40
     - 1
     - 7.5000
     - 7.5000
   * - throughput, memory at 20 to 100 cycles, 4,096 lines
     - 1, 2
     - 7.5000, 7.5000
     - 7.5000
   * - throughput, memory at 20 to 100 cycles, random lines below 2^40
     - 1, 2
     - 7.5000, 7.5000
     - 7.5000
   * - throughput, 24 lines in one window
     - 1
     - 7.5000
     - 7.5000

The latency run's phases on the same RTL:

.. list-table::
   :header-rows: 1

   * - Idle gap
     - Cold write
     - Hit write
     - MAC
   * - 0
     - 50
     - 50
     - 84
   * - 1
     - 52
     - 52
     - 84
   * - 2
     - 52
     - 50
     - 84
   * - 3
     - 50
     - 52
     - 84

The figures are 52 and 84. The gap is counted from the end of 20 idle cycles at the AXI ports. The bench
cannot see the link's own phase or the lane that a line takes, so the four gaps are not shown to reach every
phase of the link.

Not covered
-----------

- Wrap of the 16-bit packet number (runs stay under 2,000 packets between core resets). The 8-bit per-lane
  write counts wrap in the throughput run, 1,200 WRITEs from a reset before its FLUSHes.
- The interface note's limit on W beats ahead of AW transfers is not checked, since the monitor and the
  memory model accept a W beat ahead of its address as AXI4 does.
- No run aims at a staging SRAM full of 64 lines as distinct from 32 staged headers; both lower ``in_ready``
  alike at the port.
- Scan shift and the four-state reset check, which have their own scripts.
- Latency and throughput with one round unit.
- The cache set index is taken as the MAC line address modulo 64, as the design review's 32 KB stride case
  implies; a different index would leave the eviction cases of the flush_order and errors runs without an
  eviction, and the errors run then fails.

Four-state reset check
----------------------

``make check-signoff-xcheck`` simulates the RTL in Icarus, with the partitions elaborated by Yosys, both
reset inputs unknown for three cycles of their clocks and then low for exactly four edges. Every core control
output (``in_ready``, ``cpl_valid``, the AXI valids and readies) must be known from after r3 and low until
after e3, and ``pt_out_valid`` known from after r2 and low until after e2. Outputs are sampled in the middle
of each cycle. ``make bad-xcheck`` runs it with the core reset left unknown, which must fail.

Coverage
--------

The sign-off command's coverage check builds the bench with Verilator line coverage, runs all twelve runs and
holds each level to 90% of its lines and 90% of its branches (both arms of every ``if`` and ``?:``, every
case item). The partitions are measured where they stand in the top bench: the four lanes count as one
``crypto_lane`` and ``u_mac`` as ``mac_partition``. The top's figures count every module of the engine.
Assertion actions and code that parameters switch off are not counted.

The top's and the MAC partition's figures come from the coverage checks of ``signoff run
signoff/write_engine.toml --only bench,coverage`` and ``signoff run signoff/mac_partition.toml --only
coverage`` on the commit that mended the retry after a hint's second pass, and
the lane's from its run on commit "MAC cache: a hint that finds its set full parks ...".

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Points excluded
   * - ``write_engine``
     - 2,171 of 2,171 (100%)
     - 932 of 932 (100%)
     - 3
   * - ``mac_partition``
     - 1,112 of 1,112 (100%)
     - 473 of 473 (100%)
     - 2
   * - ``crypto_lane``
     - 500 of 500 (100%)
     - 222 of 222 (100%)
     - 0

With the alternate set in, the step's old five WRITEs to one set no longer parked, since the fifth hint took
a way of its line's alternate set, and coverage fell to 99.2% of lines and 99.0% of branches at the top, every
miss in the parking register and in the wait of a second hint at the head of the queue. The step now fills
both sets of its parked lines and reaches both cases again.

The lane's bench instantiates the whole engine around the lanes, so it needs the model of the top's staging
SRAM: a ``[[macro]]`` entry for ``fakeram7_64x256`` in the lane's configuration, with ``sram_64x256.sv``
among the bench files rather than the lane's own. The lane's figures were taken that way. Without the model
the lane's bench does not build.

What the runs reach:

- The workload, backpressure, reset_core, reset_pt and reset_start runs each reach every point of the lane
  alone, and reset_both all but five points of ``lane_output`` and ``crypto_lane`` (read from each run's
  data in the lane's coverage check).
- At the MAC partition and the top no run reaches everything alone. Only the errors run reaches a fill error
  that drops updates, failed writebacks of shared and unshared lines, a failed data write and a
  MEMORY_ERROR status.
- Only the backpressure run reaches a FLUSH completion, a REG_WRITE completion and the completion arbiter held
  by a low ``cpl_ready``. Its first step holds ``cpl_ready`` low until ``in_ready`` falls, so these points do
  not rest on its random stretches.
- Only the flush_order run reaches a hint that finds every way of its set pinned and retries after a merge.

Exclusions
~~~~~~~~~~

Every exclusion stands in the ``COVERAGE EXCLUSIONS`` section of its level's configuration with its reason.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Class
     - Point
     - Reason
   * - unused state codes
     - ``line_distributor``, default arm of the ``head_state`` case (top)
     - ``head_state`` is reset to ``HEAD_DECIDE`` and every arm moves it to one of its five named states, so
       the three other codes of its 3-bit type can only be shifted in by scan
   * - domain guards on keyed traffic
     - ``mac_cache``, a failed writeback of an unshared line whose domain is 12 or more (top and MAC
       partition)
     - a cached line takes the domain of the hint that allocated it, and hints are sent only for WRITEs of
       domains 1 to 11, so the false arm of ``done_domain < DOMAINS`` is never taken

An exclusion selects by the text of a source line, so the second one also leaves out the true arm on the same
line, which the errors run reaches.

Mutants
-------

The sign-off command's mutants check on the top level, in the ``make ci`` run of a clean checkout of the
commit after the alternate set came in (1,070 s), catches 29 of 30 mutants drawn over all modules and 20 of
20 in control logic, against bars of 85% and 70%; one more control mutant was set aside by the check as a
RAM-pin case. On commit "MAC cache: a hint that finds its set full parks ..." it caught 29 of 30 and 19 of
20. Its control survivor there, the term ``stage3_valid_q && stage3_kind_q == KIND_HINT`` inverted in the
condition that sets ``park_wait_q``, lost the merge that frees a parked hint's set, and the parked hint then
waited for unrelated fills. The pending_ways run's parked-hint step was added for it: on a copy of the RTL
with that mutation the run failed with "parked hint: no fill of 0000004002804240 in 1525 cycles after
ARREADY rose" on seeds 1 to 9. The survivor of both runs is listed below.

The check can draw the clock gate of a ticket-table entry's issued count with ``enable | test_enable``
stuck at 1, and only one of the 32 entries is then mutated. ``tests/cases/ticket_gate_mutants.sh`` builds a
copy of the RTL for each entry N with ``u_issued_gate``'s enable ORed with ``e == N``, without assertions as
the mutants check builds it, and expects pending_ways to fail.

With the gate held open, the entry's count is loaded in every cycle with the value meant for the entry that
the table writes, which is 1 in a quiet cycle and one more than another entry's count while a pinned hint
sits in the last stage. The count is read when an update of the entry merges, to decide whether it frees the
entry, and when a later hint to the same MAC line takes a ticket. A wrong count reaches the ports in three
ways:

- Loaded low while two tickets are open, it frees the entry after the first update. A hint must take the
  entry before the second update merges, and hints and updates take turns in the arbiter, so the two updates must
  come some cycles apart. The second update then merges into another line's way or waits for a turn that
  never comes.
- Loaded high at the last update, it keeps the entry valid and its way pinned. A later hint to that MAC line
  then takes a ticket from the wrong count, and its update never gets its turn.
- Read by a hint while the entry has tickets open, it repeats or skips a ticket. The second ticket comes out
  right after a quiet cycle, since the count then holds 1 as it should. A third that repeats the second can
  merge through a turn read one cycle early, but a fourth cannot, and its update waits for ever.

The six rounds and the stream of pending_ways hint MAC lines again after their updates, in pairs back to
back, and write a cached MAC line again one group after the first WRITE to it. With 32 fill entries the
rounds take entries 0 to 23 at most, and the stream is not shown to reach the others. The table-full rounds
give every entry four tickets from a core reset. In round r the oldest update of every lane waits for a fill,
so the MAC lines of places 0 to r + 16 hold entries 0 to r + 16 at once, and entries r and r + 16 take the
extra tickets. Their extra WRITEs come after the last place and alternate between the two places, so every
extra ticket is taken by a hint pass behind one of the other entry, never by the shortcut in the cycle after
the entry's previous ticket. A count reloaded in every cycle then reads 1 or the other entry's count plus
one. The four lanes hold 32 tickets, so entry 31 is taken with every ticket in use. The extra WRITEs that do
not fit wait until the other fills let the lanes drain, and the late fills of places r and r + 16 keep those
entries open until they have their tickets. The bench cannot see the table, so these mutants are the
evidence from the ports.

Before the WRITEs alternated, the three extra WRITEs of a place were sent together, and entries 25, 28 and 31
survived. We traced them with a ``$display`` probe on a scratch copy of the RTL (the entry's issued and
served counts, its table write, the committing hint and the shortcut), with the entry chosen at run time:

- Entries 25 and 28 took their four tickets in four consecutive cycles, the last three by the shortcut. The
  table writes the entry in each of those cycles, so the held-open gate changes nothing and the tickets are
  0 to 3.
- Entry 31 took tickets 0, 1, 1 and 2. The repeated ticket merged through the turn read one cycle early.
- In all three the count, reloaded to 1, freed the entry at its first merge. The other three updates merged
  within 12 cycles into the same way, and no hint was left to take the entry in between, so the round's
  FLUSH completed and the memory held the right MAC line.

Entry 24 was caught then because its shortcuts came two cycles apart, so it took tickets 0, 1, 1 and 1. With
the alternating WRITEs the same probe shows entry 25 taking tickets 0, 1, 3 and 4 (entry 9's count plus
one), entry 31 taking 0, 1, 1 and 1, and every one of the 32 entries failing the run.

Run first for entries 25, 28 and 31 (``MUTANT_JOBS=2 MUTANT_THREADS=2 tests/cases/ticket_gate_mutants.sh
25 28 31``) and then for all 32 (``MUTANT_JOBS=2 MUTANT_THREADS=2 tests/cases/ticket_gate_mutants.sh``), the
script passes the unchanged RTL and catches 3 of 3 and 32 of 32, so it passes. The cycles in the table are
from the run logs of the 32-entry run, and for entries 30 and 31, whose logs were not kept, from the probe
copy, which stopped in the same cycle as the script's copies for entries 0 to 29.

.. list-table::
   :header-rows: 1

   * - Entries
     - Result
   * - 0, 1, 3 to 11, 13 to 15, 17, 19, 21, 23
     - caught, stall in the six rounds (cycles 5,583 to 10,125)
   * - 2, 12, 16, 20
     - caught, stall at the end of the stream (cycle 52,223)
   * - 18, 22, 24 to 31
     - caught, stall of the FLUSH in a table-full round (cycles 47,890 to 57,875)

The survivors that stay listed until a test catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Likely reason no run sees it (reasoned, not checked by a run)
   * - ``tweak_unit``, ``front_prepare`` stuck at 1 in lane 3
     - a data block may start without its tweak stored
     - the runs never have a prepare without stored data in lane 3

The lane's own check (``signoff/crypto_lane.toml``) mutates ``u_lane0`` alone and runs the same bench around
it. Its first run caught 29 of 30 mutants over all modules and 16 of 20 in control logic, and two more (a
clock-gate latch stuck at 1 and one bit of a partial product in the hash multiplier) were proved to change no
output. Three steps were added for its survivors, and the check now catches 30 of 30 and 19 of 20:

- errors, fills failing on 24 MAC lines of domain 4, so that every lane slot carries one of the updates and a
  wrong domain on any of them gives another domain's FLUSH a MEMORY_ERROR (a flipped domain bit of the MAC
  update from lane slot 2);
- flush_order, ten WRITEs to each of four lines behind slow fills, so that a result waits while the next hash
  reaches its last word (a hash unit that drops that word hangs);
- backpressure, the write channels held while all six line slots of every lane fill (hash and front pointers
  that pass a line twice leave a keyed line behind them and hang).

One lane survivor remains:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Likely reason no run sees it (reasoned, not checked by a run)
   * - ``line_tracker``, ``header_start`` inverted as the condition of the clear of ``mac_sent`` in lane 0
     - a slot's MAC-sent flag is cleared in the second header beat instead of the first, and the flag of the
       slot at the header pointer is cleared in every cycle without a header start
     - no port can change. In the second beat the slot's data-freed flag is already clear, so the line cannot
       be released. The slot at the header pointer is free, or with all six slots full it holds the oldest
       line, which is released in the cycle after its MAC is issued, while the flag still reads 1

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding
     - Run
   * - split round units miss both latencies
     - latency (``write_latency_cycles``, ``mac_latency_cycles``)
   * - key SRAM read stalls
     - workload (``cycles_per_line``)
   * - FLUSH behind out-of-order retirement
     - flush_order (slow fill with a domain-0 WRITE behind it in the same lane)
   * - FLUSH and in-flight writebacks
     - flush_order (slow ID 1 responses, eviction before the FLUSH), errors
   * - tag-word races
     - flush_order (FLUSHes between WRITEs to one MAC line), config (shared steps)
   * - valid and dirty bits across reset
     - reset_core, reset_both, reset_start from a random start (writebacks and fills of lines not written
       since the reset fail)
   * - handshakes after reset assertion
     - reset_core, reset_pt, reset_both, reset_start
   * - shared MAC lines
     - config (shared steps)
   * - domain-0 writes under FLUSH
     - flush_order, backpressure
   * - first transmit beat after ``rst_pt_n`` release
     - reset_pt, reset_both, reset_start
   * - five writes to one set
     - flush_order, errors
   * - two writes to one address, first MAC waiting for a fill
     - flush_order
   * - failed writeback of a shared line
     - errors
