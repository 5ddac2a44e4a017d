include = "signoff/crypto_lane.limits.toml"
design = "designs/crypto_lane.json"

name = "crypto_lane-revb"

[vars]
reva = "build"                     # revision A's build folder
revb = "build_revb"                # the ECO's build folder

[files]
synth = "$reva/crypto_lane/synth.v"
odb = "$revb/crypto_lane/final.odb"
gds = "$revb/crypto_lane/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"            # the top's staging SRAMs, in the bench around the lanes
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "rst_n"                     # from the top's reset stage beside the pin
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.65]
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
sdc = ["eco/constraints/crypto_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/crypto_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after placement; scan_en is also the clock gates' test enable"

# REVISION B
# The ECO adds buffers (named eco_*), resizes cells and routes their nets again. The clock
# tree, pins, ports and outline stay as revision A's, no cell of revision A moves, and every
# register keeps its name. None of the kept items is changed by the cells that the ECO adds,
# so no exception is listed (run LB1).
[frozen]
start = "$reva/crypto_lane/final.odb"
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
