include = "signoff/write_engine.limits.toml"
design = "designs/write_engine.json"

name = "write_engine-revb"

[vars]
reva = "build"                     # revision A's build folder
revb = "build_revb"                # the ECO's build folder

[files]
synth = "$reva/write_engine/synth.v"
odb = "$revb/write_engine/final.odb"
gds = "$revb/write_engine/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "crypto_lane"
lef = "$revb/crypto_lane/abstract/crypto_lane.lef"
gds = "$revb/crypto_lane/final.gds"
lib = { slow = "$revb/crypto_lane/abstract/crypto_lane.SS.lib", typical = "$revb/crypto_lane/abstract/crypto_lane.TT.lib", fast = "$revb/crypto_lane/abstract/crypto_lane.FF.lib" }

[[macro]]
name = "mac_partition"
lef = "$revb/mac_partition/abstract/mac_partition.lef"
gds = "$revb/mac_partition/final.gds"
lib = { slow = "$revb/mac_partition/abstract/mac_partition.SS.lib", typical = "$revb/mac_partition/abstract/mac_partition.TT.lib", fast = "$revb/mac_partition/abstract/mac_partition.FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["eco/constraints/write_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/write_engine.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after placement; scan_en is also the clock gates' test enable"

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pt_n"]
modes = ["func"]
reason = "each reset input is sampled only by the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pt_n"]
modes = ["shift"]
reason = "the synchronizer flops stay out of the chains, so shift keeps the functional reset structure"

# AXI CONSTANTS
[[allow]]
what = "constant_output"
names = ["m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]",
         "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen",
         "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast", "m_axi_arid",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every transfer is one aligned 64-byte INCR beat (length 0, size 6, line-aligned address, full strobes, last on its one beat) with write ID 0 or 1 and read ID 2, so these bits are tied at the top"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "line_distributor"
text = ["default: begin"]
reason = "head_state is reset to HEAD_DECIDE and every arm of its case moves it to one of the five named states, so the three unused codes of its 3-bit type can only be loaded by scan shift, which the functional runs hold off"

[[coverage.exclude]]
module = "mac_cache"
text = ["done_domain < 4'(DOMAINS)"]
reason = "a writeback carries the domain of the hint that allocated its line, and hints are sent only for WRITEs of keyed domains 1 to 11 (specification, Hint link); a domain of 12 or more, the false arm, never reaches the writeback table. The text also takes the true arm on the same line, which the errors run reaches"

# REVISION B
# The ECO adds buffers (named eco_*), resizes cells and routes their nets again. The clock
# tree, pins, ports and outline stay as revision A's, no cell of revision A moves, and every
# register keeps its name. None of the kept items is changed by the cells that the ECO adds,
# so no exception is listed (run LB1).
[frozen]
start = "$reva/write_engine/final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# HOLD UNCERTAINTY OF THE FOUNDRY CORRELATION
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.03]

[[timing.clock]]
name = "clk_pt"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

[[timing.clock]]
name = "clk_pt"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# ECO SIZE
[[goal]]
figure = "eco_changed_pct"         # cells added, removed, resized or moved, against revision A's cells
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
