# Write-encryption and flush engine

This block is the inbound write engine of a confidential-computing SmartNIC. It takes RDMA write lines of
64 bytes, encrypts each with AES-128-XTS under its domain's keys, binds the ciphertext and the line address
into a 56-bit MAC, writes the ciphertext to host memory over a 512-bit AXI4 master, and keeps the MACs in a
write-back cache of MAC lines. A FLUSH completes once every earlier write and its domain's dirty MAC lines
are in memory. The packet buffer's 576-bit transmit bus passes through on its own clock. The design is built
in ASAP7 at 1.0 GHz as three levels: the top `write_engine`, four placed copies of the lane `crypto_lane`,
and the MAC partition `mac_partition`, with 15 SRAMs.

![crypto_lane after global placement](runs/images/crypto_lane_place.png)

The design is **not signed off**: the flow ends at global placement, and clock trees, routing, GDS and
the whole sign-off run are the next stage. The open items are listed in `signoff/pending`.

## Targets and results

TARGETS_TABLE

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
