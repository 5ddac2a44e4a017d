# Write-encryption and flush engine

This block is the inbound write engine of a confidential-computing SmartNIC. It takes RDMA write lines of
64 bytes, encrypts each with AES-128-XTS under its domain's keys, binds the ciphertext and the line address
into a 56-bit MAC, writes the ciphertext to host memory over a 512-bit AXI4 master, and keeps the MACs in a
write-back cache of MAC lines. A FLUSH completes once every earlier write and its domain's dirty MAC lines
are in memory. The packet buffer's 576-bit transmit bus passes through on its own clock. The design is built
in ASAP7 at 1.0 GHz as three levels: the top `write_engine`, four placed copies of the lane `crypto_lane`,
and the MAC partition `mac_partition`, with 15 SRAMs.

<img src="runs/images/write_engine_route_t27.png" alt="write_engine routed (T27): four lanes at the corners, u_mac under the distributor" width="360">

The design is **not signed off**. The RTL was changed after most of the layouts below were made, by the
merges from "Merge the FLUSH count mend ..." to "Merge the fill fold ...", the MAC cache commits "MAC
cache: a fill takes its line into a register ..." and "MAC cache: 32 ticket entries ...", and the commits
from "Distributor: a WRITE goes to any ready lane ..." to "MAC cache: a hint that finds its set full parks
...". Of the present RTL, the lane is routed and signed off, and the MAC partition and the top are not:

- Eight RTL changes, each with a testbench step that failed before it: W no longer waits for the AW
  handshake (a slave that raises AWREADY only after WVALID hung the engine); lines of one address reach
  memory in acceptance order (a later WRITE's data could reach memory first); every queued FLUSH keeps a
  passed bit per lane (a FLUSH overtaken by more than 127 writes of one lane never completed); AW and W
  overlap with one issue every two cycles and new lines go to the emptiest lane (scattered lines from 9.0
  to 9.3 cycles per line to 7.50); fills wait only for writebacks of their own line's address fold (keyed
  workload from 8.90 to 7.48); the MAC cache carries a line every 7.5 cycles with memory answering in 20 to
  100 cycles (7.55 to 7.90 cycles per line to 7.5000); WRITEs of one line may go to any lane (streams to 1,
  4, 8 and 16 lines lost 4,528.5, 2,035.0, 484.5 and 14.5 cycles and now lose none); fills issue oldest
  ready first and a hint that finds its set full parks while hints of other sets go on (with every B at 96
  cycles and R at 100, up to 111 cycles lost, now none). `runs/rtl_mend.rst` has the runs.
- A line issued to a lane records the other lanes' header slots that hold an unsent line of its address
  fold, and the top passes `u_mac`'s `ct_ready` to a lane only while its next beat cannot be beat 0 of a
  line that must wait, so beat 0 of the lines of one address reaches `u_mac` in acceptance order, where the
  AXI master issues them in that order. The WRITEs that could pass a head waiting for its lane are gone,
  since no head waits for one lane, and the top's own logic shrinks from 30,429 to 27,601 synthesized
  cells. The MAC partition grows to 51,394 synthesized cells (14,062 flops), most of it the fills' age
  matrix.
- The testbench's twelve runs pass (16 of 16 items), and take about 135 s together on a loaded machine,
  over the 40 s that the sign-off suggests. The throughput run counts cycles lost against a 7.5-cycle grid,
  and every step loses none. Coverage is 100% of lines and branches at every level, and
  the mutants check catches 29 of 30 and 19 of 20; its control survivor got a step that catches it. One
  line written by five or more keyed domains whose MAC lines share a cache set still loses cycles, since
  five MAC lines do not fit a set's four ways, and neither protocol model contains the parked hint; both
  are listed in `signoff/pending`.
- The lane's RTL did not change, and the lane keeps L17's outline (160.00 x 123.12 um). Run L20, the
  committed flow from synthesis on six threads, repeats L16's placement and L17's tree and routes clean
  in seven passes; its whole sign-off run ends in SIGNOFF PASS with 28 checks (setup +10.8 ps, hold +1.5
  ps, figures recorded), and its layout picture is byte for byte L17's. The own checks on L20's final
  database pass (floorplan and design targets, scan shift through 7,511 flops, clock tree pins at most
  49.2 ps at SS). `make eco-revb-crypto_lane` on L20 made LBM's first-round changes (124 cells added, 748
  resized) and route passes (10,997 and 1,282 violations) but was stopped in its first round, so the
  lane's revision B of the present RTL has no sign-off run; LBM, from L17, is the record below.
- The MAC partition of the present RTL is placed, its tree is built and its global route converges (runs
  M40 and M41); it is not routed. Its outline is held to the die area goal (224.48 um wide, 57.4% at the
  floorplan against the 52% target, which would take 266.81 um). The placement meets setup (0.0 ps, hold
  +17.4 ps, 72,079 cells at 56.4%); the tree reads -90.6 ps (TNS -14,448.0 ps) and hold -23.6 ps with
  89,605 cells at 66.1%, its worst paths the link inputs, on which the hold repair put two buffers each
  (lane 2's beat register is clocked 61 ps before the input delay's reference); its global route converges with no overflow (1,213,636 um) but reads setup -169.2 ps and hold
  -121.1 ps: lane 2's line buffer is clocked at 591.0 ps at SS against the AXI master's 407.5 ps, and
  lane 2's update queue early at FF, which M38, on the netlist before the last changes, showed too. With
  the clock nets held to M5 and M6, the layer the tree is estimated on, the same tree's global route reads
  -160.2 ps (TNS -42,862.0 ps against -57,988.2 ps) and hold -84.8 ps (run M41). With repeaters on
  clock wires over 50 um as well, a probe reads -131.8 ps and hold -41.8 ps (P7); the flow now sets
  that bound, and the committed flow has not been run with it. The previous
  netlist's global route (M38) was routed for three passes (87,306, 52,938 and 50,400 violations, an
  hour each) and stopped, so the router does not converge on this floorplan in a working session. `rtl`,
  `equiv` and `size` pass on M40's placement database. The partition has 28 scan chains of at most 487 flops, and the top's
  own `clk_core` flops 16.
- The top is placed against the placed views of the lane and M40 (T29: +0.3 ps on `clk_core`, +3.6 ps on
  `clk_pt`, hold +22.6 ps, 45,000 cells); its tree needs the partitions' finished views, which the MAC
  partition lacks.
- The figures below for the MAC partition and the top are of the layouts of the RTL at commit "Documents:
  ingress rate while neither store is full ...", the last before the first mend.

Every level of that RTL was routed to GDS; the lane was signed off in both revisions, and the MAC partition
and the top are open:

- The lane ends in SIGNOFF PASS with 28 checks, setup +10.8 ps and hold +1.5 ps (run L17, whole run on the
  RTL before the mend and the present constraints, figures recorded). L17 is L16's placement with a new clock tree: repeaters on
  clock wires over 50 um after balancing and M6 free of adjustment in the global route took the 12 tree pins
  that L16 had over 75 ps at SS (worst 99.7 ps) to none, worst 49.2 ps at SS in both modes (own clock slew
  check), so the lane is ready for revision B's 75 ps. Its revision B, LBM, built by `make eco-revb-crypto_lane` from L17
  in one target (five ECO rounds), ends in SIGNOFF PASS with 29 checks (setup +3.6 ps, hold +3.2 ps at 10 ps
  of uncertainty, no pin over 75 ps, 2.20% of cells changed; `runs/revb_eco.rst`).
- The MAC partition ends in SIGNOFF OPEN with 22 checks passing (run M19, its figures recorded in
  `runs/signoff.csv`). Since M18 each lane's line buffer keeps one 256-bit beat register at the pins, so half
  as many slot wires cross the partition; the SRAMs stand on the north edge with the write data pins in the
  middle of the south edge (floorplan J3); and the scan enable is built as a tree (4.4 ns from the pin in
  M18 to about 0.55 ns). M19 carries 22% less wire than M18 and reads setup -199.1 ps and hold -125.7 ps
  (M18: -626.9 ps, -102.0 ps), but six detailed-route passes leave 17,505 violations (M18: 13,102), 71% of
  them in front of the tag SRAM's pin edge, whose 512 data pins stand on every M4 track behind rows filled
  to 90% or more; routing, drc, lvs, slack, clocks and electrical are on the pending list. Keeping the first
  8 um in front of that edge free, by a blockage after global placement or by cutting the rows, failed
  legalization or placement (runs M22 to M24), and the committed flow repeats M19's placement exactly (M21). A review of J3 found its link captures late after the tree and
  four smaller faults (`doc/design_review.rst`, `runs/mac_route.rst`). Since then the tree stage delays the
  clock gates of the registers that capture from the pins to the registers' mean (run M20 on M19's
  placement: 563 `ct_*` endpoints below 0 after the tree against 772, worst -47.3 ps against -71.0 ps; not
  routed). Floorplan J4, which gives every SRAM pin edge a gap of its own, placed with the flow's recipe
  reads 132,030 edges short at global route at the lane's adjustments against J3's 37,649, and placing
  without the placer's kept repairs fails legalization (runs P1 to P5). Three routed floorplans have missed
  (M13, M18, M19), so the routing row stays pending with M18's 13,102 markers as its best figure.
- The top was laid out on the RTL before the mend (T27, against the lane's L17 and the MAC partition's M19 views):
  its core reset passes one register stage fixed beside each partition's `rst_n` pin, the distributor
  queue's entries hold by load enables, and the scan enable is built as a tree. The tree stage delays every
  early subtree, partitions and SRAMs included, toward one fixed target per clock, and clock wires over
  60 um get repeaters clear of the partitions. Since T25 the eco stage repairs the routed layout (hold at SS
  and FF, a tie cell per constant AXI output, a stronger driver at `u_mac/clk_core`, slew by flavour, size
  and repeaters, setup by flavour) and routes every net again, in rounds; T27's third round holds signal
  pins to 70 ps for revision B, which took the pins over 75 ps at SS from 2,813 (T26) to 192. T27 was signed
  off with every check but lvs, bench, coverage and mutants (the last three judge the RTL, then unchanged since
  T26, where they pass): routing and clocks pass, hold is met at SS and FF, setup reads -49.1 ps and output
  setup -1.0 ps at SS (T26: -48.5 and -2.5 ps), 5 pins are over the slew limit (T26: 6), drc finds u_mac's
  own 76 markers (as T26), and levels waits on the MAC partition. The setup left is on input paths to clock
  gate enables (`m_axi_rvalid` into u_mac's read data gate, `cpl_ready` into the distributor's head gate).
  No clock tree pin is over 75 ps, but the transmit bus, which the own clock slew check now also walks, has
  61 pins over 75 ps at SS (worst 95.3 ps; T26: 231, worst 106.7 ps), so it is not yet built for revision B.
  The connectivity check finds no open or short, and flat timing meets hold and reads -61.5 ps of setup at
  u_mac's read data gate (`runs/top_route.rst`).
- No verdict of the top is recorded. The lvs check of the top, which traces the flat GDS of the top and its
  partitions, was stopped by the kernel at the machine's 47 GB in three whole runs (T15, T18) and again when
  run alone on T19 (44 GB) and T21 (49 GB); run alone on T23 it reached 45 GB in 35 minutes and was stopped;
  run on T26 with 40 GB of swap added, it was stopped by the kernel at 44 GB resident and 84.5 GB of virtual
  memory. This is a tool item in `signoff/pending`. An own check stands in for it: the
  top's GDS with its partitions and SRAMs replaced by their pins, extracted flat in KLayout, with every
  signal pin probed for opens and shorts (`make signoff-scripts`); on T27, T26, T23 and T21 it finds none (T19: 7 shorts).
- `make handoff` writes the hand-off views of each level (`doc/integration.rst`). Revision A's were built
  from L17, M19 and T27, and revision B's from the lane's LBM alone, since the
  MAC partition and the top have no revision B layout.

The RTL is frozen (Specification, RTL freeze). The open items are listed in `signoff/pending`, and the runs
behind every figure in `runs/`.

## Targets and results

Simulation figures of the present RTL come from `signoff run signoff/write_engine.toml --only
lock,design,bench,coverage,mutants` at commit "MAC cache: a hint that finds its set full parks ..." and from
`--only bench,coverage` after the parked-hint step (the runs' own logs for the per-seed figures); figures marked L20 come from the lane's whole sign-off run of L20, on the mended RTL, and
those marked L17 from L17's, on the RTL before the mend. Other layout figures are of the RTL before the
mend. Timing is at SS (0.63 V, 100 C) with 5% OCV, with ideal clocks at placement and
propagated clocks (hold also at FF) after the tree.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | at most 7.5 cycles per line (four lines per 30 cycles) with AXI responses within 100 cycles | keyed workload 7.5000 in the steady state (worst of seeds 1 to 4; seeds 5 to 15 outside the sign-off read 7.4995 to 7.5000 and seed 16 7.5001, before the last three RTL changes); throughput run 7.5000 and no cycle lost on every step: memory at 20 to 100 cycles on 4,096 lines and random lines (seeds 1 and 2), B at 96 and R at 100 cycles (seeds 1, 3 and 10), scattered lines, 24 hot lines, sets of 1, 4, 8 and 16 lines | met on the bench's seeds; seed 16 read 7.5001; one line written by five or more domains whose MAC lines share a set loses cycles (scratch runs) |
| Write latency | at most 52 cycles | 52 (latency run, worst of four phases) | met |
| MAC latency, cache hit | at most 88 cycles | 84 (latency run, worst of four phases) | met |
| Top testbench | every run passes | 12 of 12 runs pass (16 of 16 items). On the RTL before the mend, the lane's netlists passed from random starts (gatesim, L16) | met on RTL |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20 (`--only lock,design,bench,coverage,mutants` on commit "MAC cache: a hint that finds its set full parks ..."; the control survivor is caught by a step added since, the other listed in the verification notes); lane 30 of 30, 19 of 20 before the mend (L17). Own ticket table gate script: 32 of 32 entries caught on the RTL before the fill change, and 3 of 3 on the present RTL | met |
| Coverage | 90% of lines and branches at every level | 100% and 100% at every level (`--only` runs on the present RTL; the lane's before the parked-hint step), three points excluded with reasons | met |
| clk_core 1.0 GHz, lane | setup slack at least 0 at sign-off; -50 ps at placement | +5.7 ps placed (L20); +10.8 ps setup, +1.5 ps hold at sign-off (L20 on the mended RTL, L17 the same; L16: +11.9 ps, +0.3 ps) | met |
| clk_core 1.0 GHz, MAC partition | as above | present RTL: 0.0 ps placed, -90.6 ps and hold -23.6 ps after the tree, -169.2 ps and hold -121.1 ps at global route (M40), -160.2 ps and hold -84.8 ps with the clock on M5 and M6 (M41); before the last three RTL changes: -37.6 ps placed, -108.6 ps and hold -12.7 ps after the tree (M36); RTL before the MAC cache change and the mend: +0.3 ps placed (M6); floorplan J3: -0.7 ps placed, -54.2 ps and hold -45.2 ps after the tree, -123.0 ps at global route; -199.1 ps setup, -125.7 ps hold at sign-off (M19; M18 on S14: -626.9 ps, -102.0 ps) | placement mark met on the present RTL (M40); open at sign-off (`runs/mac_route.rst`, `runs/rtl_mend.rst`) |
| clk_core and clk_pt, top | as above, clk_pt 1.2 GHz (-42 ps at placement) | present RTL: +0.3 ps on clk_core and +3.6 ps on clk_pt placed (T29); before the mend: +0.1 ps on clk_core placed (T23); -49.1 ps setup and -1.0 ps output setup at SS, hold met at SS and FF, at sign-off with `--only` (T27; T26: -48.5 ps, -2.5 ps; T23: -78.2 ps, -11.6 ps, hold -22.4 ps at SS and -37.1 ps at FF) | placement mark met; setup open after it (`runs/top_route.rst`) |
| Utilization | 46% lanes, 52% MAC partition, on the final layout | lane 43.9% routed (L16); MAC 51.6% routed (M19); present MAC RTL 57.4% at the floorplan, whose outline is held to the die area goal (M40) | met on both partitions within the floorplan check's 3 points on the RTL before the mend; the present MAC RTL misses it, since 52% would need 266.81 um of width against the die area goal's 224.48 um |
| Outline, channels, edges, layers | 2:1 die, channels at most 12 um, pin edges, M6 partitions, M7 top | floorplan check passes on the routed lane (L16), the routed MAC partition (M15) and the routed top (T19); outlines in the specification | met |
| SLVT share | at most 28% of cells | lane 1.4% routed (L16), MAC partition 7.0% routed (M15), top 9.6% routed (T19) | met |
| Max transition | 100 ps (75 ps on clock paths; 60 ps clock pins at TT) | lane: none over at SS (sign-off, L20), clock tree pins at most 49.2 ps at SS, none over 75 ps (own clock slew check, L20 and L17; L16 had 12, worst 99.7 ps); MAC partition: 1,912 pins over at SS (worst 508 ps), clock pins up to 182.1 ps at TT (M19); top: 5 pins over at SS, worst 116.2 ps, no clock pin over 60 ps at TT, no clock tree pin over 75 ps at SS (own check, worst 71.2 ps), transmit bus 61 pins over 75 ps at SS (own check, worst 95.3 ps) (T27; T26: 6 pins, worst 131.0 ps, bus 231 over 75 ps; T23: 55 pins, worst 196.1 ps) | met on the lane; missed on the MAC partition and the top |
| Hold buffers | under 10% of cell area | lane 2.21% routed (L16); MAC partition 6.11% routed (M15); top 9.46% routed (T19) | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | lane 0.42% at 29.7 mW (L20; L17: 28.6 mW); MAC partition 0.79% at 55.3 mW (M19); top 0.80% on VDD at 212.6 mW (T19, ir run with `--only`) | met |
| Sign-off | SIGNOFF PASS at every level, both revisions | lane SIGNOFF PASS, 28 checks (L20, the mended RTL; L17 before it); MAC partition SIGNOFF OPEN, 22 checks pass (M19); top: every check but lvs run on T27 (bench, coverage and mutants on T26), drc (u_mac's own markers), slack, electrical and levels open (routing clean, no open or short in the own connectivity check); lvs stopped on the machine's memory on T19, T21, T23 and T26, so no verdict; lane revision B SIGNOFF PASS, 29 checks (LBM), and the release bars pass on the lane in both revisions | open |
| Revision B: hold at 10 ps uncertainty | hold at least 0 at SS and FF | lane +3.2 ps (LBM, five ECO rounds on L17 in one target) | met on the lane; MAC partition and top not run |
| Revision B: max transition 75 ps | clock paths included | lane: no pin over at any corner (LBM; its first round: 28, worst 88.7 ps); no clock tree pin over 75 ps at any corner (own check on LBM, worst 54.3 ps) | met on the lane; MAC partition and top not run |
| Revision B: no setup lost | every endpoint that met setup still meets it; worst not below revision A's or 0 | lane: no endpoint lost at SS or FF in either mode; worst at func SS from +10.8 ps to +3.6 ps (LBM, own check) | met on the lane |
| Revision B: ECO share | at most 3% of cells added, resized or moved; hold cells under 10%; SLVT at most 28% | lane 1,022 of 46,365 cells (2.20%, LBM); hold buffers 2.14% of cell area, SLVT 2.4% of cells (LBM, floorplan check on its final layout) | met on the lane |
| Revision B: frozen and equivalent | clock tree, macros, pins, grid frozen; netlist equal to the RTL | lane: frozen, equiv and rtl pass (LBM, on L17) | met on the lane |
| Revision B sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS, 29 checks (LBM, whole run recorded; LB13 by rounds started one at a time: the same); MAC partition and top not run | met on the lane; open on the MAC partition and the top |
| Size | lane 27,000, MAC 18,000, top 10,000 cells (estimates; ceilings 1.5 times twice these) | 36,276, 51,394, 20,045 synthesized (MAC partition of the present RTL, size check passes on M40's placement database; the others as first synthesized; the top's own logic of the present RTL synthesizes to 27,601) | under the ceilings; planned sizes corrected in `doc/plan.rst` |

## Revision B

Revision B (hold uncertainty 10 ps, maximum transition 75 ps on every path) is reached by an ECO on each level's
revision A routed database (`make eco-revb-LEVEL`, `eco/`), judged by its own sign-off configuration
(`signoff/LEVEL.revb.toml`) with `[frozen]` against revision A. Cells changed by the ECO, counted against
revision A's database (`flow/checks/eco_cells.py`). The ECO routes every signal and clock net again on its placement along
revision A's global route guides, since a route that held revision A's wires left corner spacing violations.
The ECO runs in rounds (`eco/revb.sh`): each round's layout goes through sign-off's parasitics and electrical
checks, and the next round starts from it while a pin is over the limit, six rounds at most; a round after
the first adds cells only where flavour swaps will not do, so that a round that adds none keeps every wire.
The ECO scripts are unchanged by the RTL mend and were last run at commit "Constraints notes: the top's tree
figure names T26 and T27", on L17. The lane's revision B is LBM, `make eco-revb-crypto_lane` from L17 and its sign-off in one target: five
rounds, whose round checks read 28, 6, 11, 3 and 0 pins over 75 ps, the last with 18 flavour swaps, no cell
added and no net routed again. LB8 to LB13 reached the same verdict by rounds started one at a time
(`runs/revb_eco.rst`).

| Instance | Cells (revision A) | Added | Removed | Resized | Moved | Changed |
|---|---|---|---|---|---|---|
| each lane copy (`crypto_lane`, LBM: five ECO rounds on L17) | 46,365 | 137 | 0 | 885 | 0 | 1,022 (2.20%) |
| `u_mac` | not run | | | | | |
| the top's own cells | not run | | | | | |

## Release

Release 1.0 is not made. It needs both revisions closed at every level, or every remaining miss listed with
its figure and cause, and one `make signoff` from a clean checkout that builds and judges both revisions.
The misses are listed in `signoff/pending`, but a clean-checkout `make signoff` has not been run: it routes
every level and the ECO rounds in one go, which takes longer than a working session here (the MAC
partition's detailed route alone took over two hours in M19, the top's route and repair rounds about two
hours in T26), and the top's lvs check has not finished on this machine.

The release bars were run on the lane, then signed off, from a checkout with the same RTL, flow,
constraints and sign-off configurations as commit "Run LBM: make eco-revb-crypto_lane from L17 ...". That
RTL is the one before the mend, and no level of the present RTL is signed off:

| Level | Run | Command | Verdict |
|---|---|---|---|
| `crypto_lane`, revision A | L17 | `signoff run signoff/crypto_lane.toml --release -j 3` | SIGNOFF PASS, 29 checks (21 minutes) |
| `crypto_lane`, revision B | LBM | `signoff run signoff/crypto_lane.revb.toml --release -j 3 -D reva=L17 -D revb=LBM` | SIGNOFF PASS, 30 checks |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, constraints, protocol models, verification, reference model |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `lane/`, `mac/`, `top/`, `macros/` (behavioural SRAM models for simulation) |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and case generator; `protocol/` holds the Murphi models |
| `tests/` | `fixtures/` typed-in published vectors, `cases/` generated cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow: shared stages in `lib/`, per-level setup, floorplan and clock files, `checks/` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists the open items |
| `runs/` | run table and run records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, Python 3,
KLayout, and the `signoff` command, which is the project's sign-off. ASAP7 comes from the installed OpenROAD
flow platform. `make model` also needs `rumur` (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model checks, `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,coverage` at the partitions, `--early` at every level (the MAC partition on its power grid database, since its placement takes some 50 minutes), and the lane flow through global placement with the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and global placement of every level, partitions first |
| `make place-LEVEL` | the same for one level (`crypto_lane`, `mac_partition`, `write_engine`) |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `finish-LEVEL` | clock tree, global route, detailed route, the slew ECO on the routed database, and fill with extraction and GDS; each saves its database |
| `make signoff` | every level to GDS, the whole `signoff run` at every level, the own checks on the final databases, then revision B by ECO and its sign-off (`make signoff-revb`) |
| `make signoff-scripts` | the own checks: floorplan and design targets, scan flush, four-state reset, flat timing (`CHECK_STAGE` selects the database), and the top's connectivity on its final GDS, which stands in for the top's lvs check |
| `make signoff-scripts-bad` | each own check on the bad input that it must reject |
| `make handoff` | the hand-off views of every level into `FLOW_BUILD/handoff/REVISION/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and SDC of each mode, from each level's final layout and sign-off parasitics (`doc/integration.rst`), revision B with the ECO's constraints; `make handoff-bad` shows a missing input stopping it |
| `make eco-revb-LEVEL`, `make signoff-revb`, `make signoff-scripts-revb` | revision B: the ECO on a level's revision A routed database into its own build folder, the sign-off of every level's revision B, and the own checks on it (cells changed, setup kept, clock slew) |
| `make model` | the Murphi protocol models (outside CI) |

Build output goes to `build/`, which may be a link to a cache folder. A stage is rerun only when the content
of its inputs changes.
