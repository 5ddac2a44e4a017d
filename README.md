# Write-encryption and flush engine

This block is the inbound write engine of a confidential-computing SmartNIC. It takes RDMA write lines of
64 bytes, encrypts each with AES-128-XTS under its domain's keys, binds the ciphertext and the line address
into a 56-bit MAC, writes the ciphertext to host memory over a 512-bit AXI4 master, and keeps the MACs in a
write-back cache of MAC lines. A FLUSH completes once every earlier write and its domain's dirty MAC lines
are in memory. The packet buffer's 576-bit transmit bus passes through on its own clock. The design is built
in ASAP7 at 1.0 GHz as three levels: the top `write_engine`, four placed copies of the lane `crypto_lane`,
and the MAC partition `mac_partition`, with 15 SRAMs.

<img src="runs/images/crypto_lane_final.png" alt="crypto_lane routed" width="360">

The design is **not signed off**. The lane is routed to GDS and has a whole sign-off run, which fails on 17 ps
of setup at one link input, 243 slew violations, 25 clock pin slews at the typical corner, the gate-level
runs and the run record (run L15). The MAC partition was placed within the placement mark before its last
RTL change, whose placement diverges, and the top's placement is not closed. The open items are listed in
`signoff/pending`, and the runs behind every figure in `runs/`.

## Targets and results

Simulation figures come from `signoff run --only lock,design,bench,coverage,mutants` at commit "AXI master:
write queue entry pushed from registers a cycle after issue". Timing is at SS (0.63 V, 100 C) with 5% OCV,
with ideal clocks at placement and propagated clocks (hold also at FF) after the tree.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | at most 7.5 cycles per line (four lines per 30 cycles) | 6.94 (bench workload) | met in RTL simulation |
| Write latency | at most 52 cycles | 52 (bench latency run) | met, no margin |
| MAC latency, cache hit | at most 88 cycles | 84 (bench latency run) | met |
| Top testbench | every run passes | 11 of 11 runs pass | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | met, two survivors listed in `doc/verification.rst` |
| Coverage | 90% of lines and branches at every level | 100% and 100% at every level, three points excluded with reasons | met |
| clk_core 1.0 GHz, lane | setup slack at least 0 at sign-off; -50 ps at placement | +14.6 ps placed; after routing -17.2 ps setup (23 endpoints), +0.1 ps hold (sign-off, L15) | placement mark met; missed at sign-off |
| clk_core 1.0 GHz, MAC partition | as above | -28.7 ps placed (M2); -55.1 ps with the 750/650 ps link budgets (M3); the committed netlist's global placement diverges, -479.1 ps (M4) | open: no valid placement of the committed state (`runs/mac_pipelining.rst`) |
| clk_core and clk_pt, top | as above, clk_pt 1.2 GHz (-42 ps at placement) | -542 ps on clk_core after repair (T6); no finished run since | open (`runs/top_placement.rst`) |
| Utilization | 46% lanes, 52% MAC partition, on the final layout | lane 45.0% routed (L15); MAC 47.3% placed, core sized for the routed area (M3) | met on the lane |
| Outline, channels, edges, layers | 2:1 die, channels at most 12 um, pin edges, M6 partitions, M7 top | floorplan check passes on the routed lane (L15) and the placed MAC partition | open at the top |
| SLVT share | at most 28% of cells | lane 0.8% routed (L15), MAC partition 2.5% (M3) | met so far |
| Max transition | 100 ps (75 ps on clock paths; 60 ps clock pins at TT) | lane 243 pins over at SS, worst 202 ps, and 25 clock pins over 60 ps, up to 77 ps, at TT (sign-off, L15); MAC partition 7 placed (M3) | open |
| Hold buffers | under 10% of cell area | lane 3.29% routed (L15) | met on the lane |
| Static IR drop | 3% per rail (1% top, 2% partitions) | lane 0.61% at 29.8 mW (sign-off, L15) | met on the lane |
| Sign-off | SIGNOFF PASS at every level, both revisions | lane SIGNOFF FAIL: 22 checks pass (drc, lvs, routing, equiv, rtl among them), 5 fail; MAC partition and top not run | open |
| Size | lane 27,000, MAC 18,000, top 10,000 cells (estimates; ceilings 1.5 times twice these) | 36,276, 39,372, 20,045 synthesized | under the ceilings; planned sizes corrected in `doc/plan.rst` |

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
| `make ci` | the test command: reference model checks, `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,coverage` at the partitions, `--early` at every level, and the lane flow through global placement with the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and global placement of every level, partitions first |
| `make place-LEVEL` | the same for one level (`crypto_lane`, `mac_partition`, `write_engine`) |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `finish-LEVEL` | clock tree, global route, detailed route, and fill with extraction and GDS; each saves its database |
| `make signoff` | every level to GDS, the whole `signoff run` at every level, then the own checks on the final databases |
| `make signoff-scripts` | the own checks: floorplan and design targets, scan flush, four-state reset, flat timing (`CHECK_STAGE` selects the database) |
| `make signoff-scripts-bad` | each own check on the bad input that it must reject |
| `make model` | the Murphi protocol models (outside CI) |

Build output goes to `build/`, which may be a link to a cache folder. A stage is rerun only when the content
of its inputs changes.
