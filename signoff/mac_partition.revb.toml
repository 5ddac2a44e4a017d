include = "signoff/mac_partition.limits.toml"
design = "designs/mac_partition.json"

name = "mac_partition-revb"

[vars]
reva = "build"                     # revision A's build folder
revb = "build_revb"                # the ECO's build folder

[files]
synth = "$reva/mac_partition/synth.v"
odb = "$revb/mac_partition/final.odb"
gds = "$revb/mac_partition/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "rst_n"                     # from the top's reset stage beside the pin
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ct_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hint_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axi_*"                   # top's AXI budget and the south strip; outputs carry the reset gate
modes = ["func"]
input_ns = [0.0, 0.63]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                         # clock and test ports
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "scan_en"                   # after the outside's 4.0 ns and the top's 1.9 ns, with 0.1 ns between levels
modes = ["shift"]
input_ns = [0.04, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["eco/constraints/mac_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/mac_partition.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "SDFH*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after placement; scan_en is also the clock gates' test enable. With scan_en at 0 a scan flop's SI has no effect, but the chains tie each SI to the previous flop's output; with SI free the comparison found 2,185 registers differing on M15's placed netlist, which a comparison with SI left out found equal, so SI is held at 0 and D alone is compared"

# AXI CONSTANTS
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast", "m_axi_arid", "m_axi_arsize", "m_axi_arburst"]
reason = "every transfer is a single 64-byte INCR beat with full strobes and reads carry ID 2; the bits of these fields that are 0 are tied at the top"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid", "m_axi_rlast"]
reason = "write responses carry only IDs 0 and 1, and every read is a single beat with ID 2, so these bits hold no information"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "the AXI master takes bit 1 of a response as its error flag (SLVERR and DECERR), and it issues no exclusive access, so bit 0 adds nothing"

[[allow]]
what = "unread_input"
names = ["mac_line_addr"]
reason = "a MAC update finds its way through the ticket of the hint that placed its line, so the cache does not read the line address that the MAC update link carries (Specification, MAC update link)"

# COVERAGE EXCLUSIONS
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
start = "$reva/mac_partition/final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# HOLD UNCERTAINTY OF THE FOUNDRY CORRELATION
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.03]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# ECO SIZE
[[goal]]
figure = "eco_changed_pct"         # cells added, removed, resized or moved, against revision A's cells
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
