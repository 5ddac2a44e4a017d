# DESIGN
set design crypto_lane
set stage_threads {default 6}             ;# L16's placement and L17's tree
set rtl_files [concat [glob rtl/common/*.sv] [glob rtl/lane/*.sv]]
set partitions {}
set macros {fakeram_256x128}
set clock_period 1000

# FLOORPLAN
set utilization 0.46
set placement_growth 1.40                 ;# routed cell area over the synthesized netlist's
set max_route_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SCAN
set scan_enable scan_en
set reset_ports {}
set scan_chains_per_clock {clk_core 16}
set scan_first_port 0

# PLACEMENT
set place_density 0.60
# The incremental placement of the buffers taken off the key SRAMs is kept, although it adds
# about a fifth to the wire. Put back, its repair buffers stayed on the SRAMs, 1,496 cells were
# moved off them and legalization lost 189 ps (placement L19).
set incremental_wire_growth 1.5
