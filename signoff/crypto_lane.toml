include = "signoff/crypto_lane.limits.toml"
design = "designs/crypto_lane.json"

[files]
synth = "build/crypto_lane/synth.v"
odb = "build/crypto_lane/final.odb"
gds = "build/crypto_lane/final.gds"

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
sdc = ["constraints/crypto_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crypto_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after placement; scan_en is also the clock gates' test enable"
