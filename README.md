# Write-encryption and flush engine

This block is the inbound write engine of a confidential-computing SmartNIC. It takes RDMA write lines of
64 bytes, encrypts each with AES-128-XTS under its domain's keys, binds the ciphertext and the line address
into a 56-bit MAC, writes the ciphertext to host memory over a 512-bit AXI4 master, and keeps the MACs in a
write-back cache of MAC lines. A FLUSH completes once every earlier write and its domain's dirty MAC lines
are in memory. The packet buffer's 576-bit transmit bus passes through on its own clock. The design is built
in ASAP7 at 1.0 GHz as three levels: the top `write_engine`, four placed copies of the lane `crypto_lane`,
and the MAC partition `mac_partition`, with 15 SRAMs.

<img src="runs/images/crypto_lane_place.png" alt="crypto_lane after global placement" width="360">

The design is **not signed off**: the flow ends at global placement, and clock trees, routing, GDS and
the whole sign-off run are the next stage. The open items are listed in `signoff/pending`.

## Targets and results

Figures come from one clean-checkout run of `make ci` at commit "Verification note: survivor reasons are
reasoned, not run" (the bench through `signoff run --only lock,design,bench`, placement through the flow), and
the mutants figure from `signoff run --only mutants` at commit "MAC cache: victim tag write with constant
offsets". Timing is at SS (0.63 V, 100 C) with 5% OCV and ideal clocks, after global placement only.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | at most 7.5 cycles per line (four lines per 30 cycles) | 6.8 (bench workload) | met in RTL simulation |
| Write latency | at most 52 cycles | 52 (bench latency run) | met, no margin |
| MAC latency, cache hit | at most 88 cycles | 84 (bench latency run) | met |
| Top testbench | every run passes | 11 of 11 runs pass | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | met, four survivors listed in `doc/verification.rst` |
| clk_core 1.0 GHz, lane | setup slack at least 0 at sign-off; -50 ps at placement | +27.7 ps after placement | placement mark met; no tree or routing yet |
| clk_core 1.0 GHz, MAC partition | as above | -80.8 ps after placement | missed by 31 ps at placement (`runs/first_placement.rst`) |
| clk_core and clk_pt, top | as above, clk_pt 1.2 GHz (-42 ps at placement) | not placed | open |
| Utilization | 46% lanes, 52% MAC partition | 45.9%, 52.9% | met |
| Outline, channels, edges, layers | 2:1 die, channels at most 12 um, pin edges, M6 partitions, M7 top | lane checked by the floorplan check; top not placed | open at the top |
| SLVT share | at most 28% of cells | lane 0%, MAC partition 2.1% | met so far |
| Max transition | 100 ps (75 ps on clock paths) | lane clean; MAC partition 173 report lines over, up to 332 ps | open on the MAC partition |
| Hold buffers | under 10% of cell area | no clock tree yet | not measured |
| Static IR drop | 3% per rail (1% top, 2% partitions) | not run | not measured |
| Sign-off | SIGNOFF PASS at every level, both revisions | not run | open |
| Size | lane 27,000, MAC 18,000, top 10,000 cells (estimates) | 36,276, 35,058, 16,046 at first synthesis | planned sizes corrected in `doc/plan.rst` |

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

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Python 3, KLayout, and the
`signoff` command, which is the project's sign-off. ASAP7 comes from the installed OpenROAD flow platform.
`make model` also needs `rumur` (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model checks, `signoff run --only lock,design,bench` and `--early` at every level, and the lane flow through global placement with the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and global placement of every level, partitions first |
| `make place-LEVEL` | the same for one level (`crypto_lane`, `mac_partition`, `write_engine`) |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | not in place yet: fails with a message until routing exists |

Build output goes to `build/`, which may be a link to a cache folder. A stage is rerun only when the content
of its inputs changes.
