# Write-encryption and flush engine

This block is the inbound write engine of a confidential-computing SmartNIC. It takes RDMA write lines of
64 bytes, encrypts each with AES-128-XTS under its domain's keys, binds the ciphertext and the line address
into a 56-bit MAC, writes the ciphertext to host memory over a 512-bit AXI4 master, and keeps the MACs in a
write-back cache of MAC lines. A FLUSH completes once every earlier write and its domain's dirty MAC lines
are in memory. The packet buffer's 576-bit transmit bus passes through on its own clock. The design is built
in ASAP7 at 1.0 GHz as three levels: the top `write_engine`, four placed copies of the lane `crypto_lane`,
and the MAC partition `mac_partition`, with 15 SRAMs.

<img src="runs/images/write_engine_route_t27.png" alt="write_engine routed (T27): four lanes at the corners, u_mac under the distributor" width="360">

## Status

The design is **not signed off**, and no finished layout carries the present RTL of the MAC partition or the
top.

| Level | Last finished layout | Its RTL | Sign-off |
|---|---|---|---|
| `crypto_lane` | L20 (revision A), LBM (revision B, from L17) | the present lane RTL, unchanged since commit a63c22f | SIGNOFF PASS, 28 checks (L20); revision B SIGNOFF PASS, 29 checks (LBM) |
| `mac_partition` | M19 | commit a63c22f | SIGNOFF OPEN, 22 checks pass |
| `write_engine` | T27, against L17 and M19 | commit a63c22f ("Documents: ingress rate while neither store is full ...") | every check but lvs run with `--only`; open |

The hand-off views of revision A (`make handoff`) were built from L17, M19 and T27, so they carry the RTL of
commit a63c22f. That RTL has three serious defects, which the present RTL mends, each with a testbench step
that failed on it:

- W waits for the AW handshake (`rtl/mac/axi_master.sv`), so a slave that raises AWREADY only after it has
  seen WVALID, which AXI4 allows, hangs the engine. Mended by commit 2aa3010 ("AXI master: W no longer waits
  for the AW handshake").
- A later WRITE to a line can reach memory before an earlier one, against the specification's first
  ordering rule. The lane match ended when a lane returned the header credit while the ciphertext still
  waited in `u_mac`'s line buffer, and the AXI master's round robin issued two lanes' lines of one address in
  either order. Mended by commits 672c2c0 ("AXI master: lines of one address leave the line buffers in
  arrival order") and 26f3a8f ("Distributor: a WRITE goes to any ready lane ...").
- A FLUSH overtaken by more than 127 later writes of one lane never completes, because the order tracker took
  "passed" from the sign bit of an 8-bit difference. Mended by commit 7c27abc ("Order tracker: a passed bit
  per lane for every queued FLUSH ...").

That RTL also misses the throughput target: keyed WRITEs to scattered lines ran at 9.0 to 9.3 cycles per
line, at 7.7 to 8.0 with memory answering in 20 to 100 cycles, and WRITEs to one line at 30. The present RTL
runs each of these streams at 7.5 cycles per line with no cycle lost (commits 9364db5, "AXI master: complete
lines only ...", to fc6793a, "MAC cache: a hint that finds its set full parks ...").

Since commit 4692d06 ("MAC cache: a set takes an operation every two cycles ...") a cache set takes an
operation every two cycles, and a hint whose home set has every way pinned by pending updates allocates in
the line's alternate set. WRITEs whose MAC lines share a set (lines 512 apart of one domain, or one line of
several domains whose MAC bases are aligned to 4 KB) lost throughput before it: lines L and L + 512 of one
domain in turn read 8.0006 cycles per line, one line of domains 1 and 2 in turn 8.0006, five lines 512
apart in turn 14.9975, and one line of a domain drawn from five 9.10 to 9.14. The bench's throughput run now
reads 7.5000 on each of them with no cycle lost. Other inputs of this kind still lose throughput (scratch
copies of the throughput run): 8.38 to 8.42 cycles per line where every WRITE brings a new MAC line of one
set, 8.26 to 8.36 for 16 lines of one set in random order with memory answering in 20 to 100 cycles, and
35.5 to 69.5 cycles lost by eight lines of one set with a FLUSH every 50 WRITEs. The design review of the
alternate set (`doc/design_review.rst`) showed a serious fault, mended since: a hint whose pass in the
alternate set waited for a full writeback table could lose the merges that free its home set and then park
for good, so a later FLUSH never completed.

Layout of the present RTL:

- The lane's RTL is unchanged, and L20 is its layout (outline 160.00 x 123.12 um).
- The MAC partition synthesizes to 53,484 cells at commit 4692d06 (51,394 before it), and its outline is held
  to the die area goal (224.48 x 123.12 um), where the 52% utilization target would need 266.81 um. The
  netlist before commit 4692d06 was placed, its tree built and routed globally (M42: 0.0 ps placed, -128.4 ps
  and hold -22.2 ps after the tree, -131.8 ps and hold -41.8 ps at the global route). Its detailed route did
  not converge and was stopped after three passes (141,563, 109,589 and 112,124 violations), with the markers
  where the cells stand at 85 to 95% of the area, in the south corners beside the side strips, in the north
  corners and between way 1 and the tag SRAM. The outline at the 52% target (probe P8) placed 7,509 more cells
  and its global route did not converge sooner. The netlist of commit 4692d06 is placed with setup met (M43:
  0.0 ps, hold +17.5 ps, 74,141 cells at 57.7%) and its tree reads -158.6 ps and hold -50.0 ps (91,488 cells
  at 67.4%), but its global route had not converged after 44 extra iterations when it was stopped.
- The top is placed against the placed views of the lane and M40 (T29: +0.3 ps on `clk_core`, +3.6 ps on
  `clk_pt`, hold +22.6 ps, 45,000 cells). Its tree needs the MAC partition's finished views.

The testbench's twelve runs pass (16 of 16 items) in about 160 s of simulation, coverage is 100% of lines
and branches at every level, and the mutants check catches 29 of 30 and 20 of 20 in control. The open items are listed
in `signoff/pending`, and the runs behind every figure in `runs/`.

The lvs check of the top, which traces the flat GDS of the top and its five partitions, was stopped by the
kernel at the machine's memory on every attempt (T15 to T26, the last with 40 GB of swap added), a tool item
in `signoff/pending`. An own check stands in for it: the top's GDS with its partitions and SRAMs replaced by
their pins, extracted flat in KLayout, with every signal pin probed for opens and shorts (`make
signoff-scripts`). It finds none on T27.

## Targets and results

Simulation figures of the present RTL come from `signoff run signoff/write_engine.toml --only
lock,design,bench,coverage` at commit 4692d06 and later runs named in the rows. Layout figures
name their run; M42 is of the RTL before commit 4692d06, and M19 and T27 of the RTL at commit a63c22f.
Timing is at SS (0.63 V, 100 C) with 5% OCV, with ideal clocks at placement and propagated clocks (hold also
at FF) after the tree.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | at most 7.5 cycles per line (four lines per 30 cycles) with AXI responses within 100 cycles | workload 7.5000 (worst of seeds 1 to 4); throughput run 7.5000 with no cycle lost on every step: memory at 20 to 100 cycles, B at 96 and R at 100 cycles, scattered lines, 24 hot lines, sets of 1, 4, 8 and 16 lines, and MAC lines of one cache set; scratch runs: 8.38 to 8.42 where every WRITE brings a new MAC line of one set, 8.26 to 8.36 for 16 lines of one set with memory at 20 to 100 cycles, 35.5 to 69.5 cycles lost by eight lines of one set with a FLUSH every 50 WRITEs | missed on those inputs |
| Write latency | at most 52 cycles | 52 (latency run, worst of four phases) | met |
| MAC latency, cache hit | at most 88 cycles | 84 (latency run, worst of four phases) | met |
| Top testbench | every run passes | 12 of 12 runs pass (16 of 16 items). On the RTL of commit a63c22f the lane's netlists passed from random starts (gatesim, L16) | met on RTL |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20 in control, one control mutant set aside as a RAM pin case (the `make ci` run of a clean checkout of the commit after 4692d06; the survivor is listed in the verification notes); lane 30 of 30 and 19 of 20 (L17) | met |
| Coverage | 90% of lines and branches at every level | 100% and 100% at every level (the top and the MAC partition at commit 8653381, the lane at commit "MAC cache: a hint that finds its set full parks ..."), three points excluded with reasons | met |
| clk_core 1.0 GHz, lane | setup slack at least 0 at sign-off; -50 ps at placement | +5.7 ps placed, +10.8 ps setup and +1.5 ps hold at sign-off (L20) | met |
| clk_core 1.0 GHz, MAC partition | as above | commit 4692d06: 0.0 ps placed, -158.6 ps and hold -50.0 ps after the tree (M43); the netlist before it: 0.0 ps placed, -128.4 ps and hold -22.2 ps after the tree, -131.8 ps and hold -41.8 ps at the global route, detailed route not converged (M42); commit a63c22f: -199.1 ps setup and -125.7 ps hold at sign-off (M19) | open |
| clk_core and clk_pt, top | as above, clk_pt 1.2 GHz (-42 ps at placement) | +0.3 ps on clk_core and +3.6 ps on clk_pt placed (T29); -49.1 ps setup and -1.0 ps output setup at SS, hold met at SS and FF, with `--only` (T27) | placement mark met; open after it |
| Utilization | 46% lanes, 52% MAC partition, on the final layout | lane 43.9% routed (L16); MAC partition 57.7% placed and 67.4% after the tree (M43; no routed layout of the present RTL), its outline held to the die area goal (52% would need 266.81 um of width against 224.48 um) | met on the lane; missed on the MAC partition |
| Outline, channels, edges, layers | 2:1 die, channels at most 12 um, pin edges, M6 partitions, M7 top | floorplan check passes on the routed lane (L16), the routed MAC partition (M15) and the routed top (T19) | met |
| SLVT share | at most 28% of cells | lane 1.4% routed (L16), MAC partition 3.5% of cells after the tree (M43) and 7.0% routed (M15), top 9.6% routed (T19) | met |
| Max transition | 100 ps (75 ps on clock paths; 60 ps clock pins at TT) | lane: none over at SS, clock tree pins at most 49.2 ps at SS (L20); MAC partition: 1,912 pins over at SS, worst 508 ps, clock pins up to 182.1 ps at TT (M19); top: 5 pins over at SS, worst 116.2 ps, transmit bus 61 pins over 75 ps at SS (T27) | met on the lane; missed on the MAC partition and the top |
| Hold buffers | under 10% of cell area | lane 2.21% routed (L16); MAC partition 6.11% routed (M15); the tree stage of M43 adds 11,010 hold buffers, 4.0% of the cell area; top 9.46% routed (T19) | met where routed; the present MAC partition is not routed |
| Static IR drop | 3% per rail (1% top, 2% partitions) | lane 0.42% at 29.7 mW (L20); MAC partition 0.79% at 55.3 mW (M19); top 0.80% on VDD at 212.6 mW (T19) | met on the last finished layouts |
| Sign-off | SIGNOFF PASS at every level, both revisions | lane SIGNOFF PASS, 28 checks (L20); MAC partition SIGNOFF OPEN, 22 checks pass (M19); top every check but lvs run on T27, open; lane revision B SIGNOFF PASS, 29 checks (LBM) | open |
| Revision B: hold at 10 ps uncertainty | hold at least 0 at SS and FF | lane +3.2 ps (LBM, five ECO rounds on L17 in one target) | met on the lane; MAC partition and top not run |
| Revision B: max transition 75 ps | clock paths included | lane: no pin over at any corner, clock tree pins at most 54.3 ps (LBM) | met on the lane; MAC partition and top not run |
| Revision B: no setup lost | every endpoint that met setup still meets it; worst not below revision A's or 0 | lane: no endpoint lost at SS or FF in either mode, worst at func SS from +10.8 ps to +3.6 ps (LBM) | met on the lane |
| Revision B: ECO share | at most 3% of cells added, resized or moved; hold cells under 10%; SLVT at most 28% | lane 1,022 of 46,365 cells (2.20%), hold buffers 2.14% of cell area, SLVT 2.4% of cells (LBM) | met on the lane |
| Revision B: frozen and equivalent | clock tree, macros, pins, grid frozen; netlist equal to the RTL | lane: frozen, equiv and rtl pass (LBM, on L17) | met on the lane |
| Revision B sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS, 29 checks (LBM); MAC partition and top not run | met on the lane; open on the MAC partition and the top |
| Size | lane 27,000, MAC 18,000, top 10,000 cells (estimates; ceilings 1.5 times twice these) | 36,276, 53,484 and 20,045 synthesized cells as the size check counts them (the MAC partition at commit 4692d06, against its ceiling of 54,000; 51,394 before it); the top's own logic synthesizes to 27,601 | under the ceilings; planned sizes corrected in `doc/plan.rst` |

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
partition's detailed route took over two hours in M19 and did not converge in three passes of M42, the
top's route and repair rounds took about two hours in T26), and the top's lvs check has not finished on this machine.

The release bars were run on the lane from a checkout with the same RTL, flow, constraints and sign-off
configurations as commit "Run LBM: make eco-revb-crypto_lane from L17 ...". The lane's RTL there is the
present one; the MAC partition's and the top's are those of commit a63c22f:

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
