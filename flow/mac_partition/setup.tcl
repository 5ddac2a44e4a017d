# DESIGN
set design mac_partition
# The detailed route of the present netlist took about an hour a pass on six threads (M38), so
# it runs on twelve.
set stage_threads {default 6 place 4 route 12}     ;# M29's placement, M30's tree and routes
set rtl_files [concat [glob rtl/common/*.sv] [glob rtl/mac/*.sv]]
set partitions {}
set macros {fakeram_256x128 fakeram7_64x256}
# Synthesis maps the logic for 650 ps rather than the 1000 ps clock, because the wires of
# the placed partition add about a third again to the cells' delay.
set clock_period 650
# Recoded state machines left 1,063 registers unproved against the RTL (run M13, rtl); with
# the encoding kept, the placed netlist's comparison passes.
set keep_state_encoding 1
# Merged flops, such as stage1_valid_q with lock_valid_q[1] or update_pop with issued_from_q[3:0],
# left 2,865 registers unproved in the same comparison (run M33), so no register bit is merged.
set keep_register_bits 1

# FLOORPLAN
set utilization 0.52
set placement_growth 1.68                 ;# routed cell area over the synthesized netlist's
set max_route_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# RESET
# The AXI valids and readies are gated by rst_n within the cycle.
set reset_port rst_n
set reset_gated_ports {m_axi_awvalid m_axi_wvalid m_axi_arvalid m_axi_bready m_axi_rready}

# SCAN
set scan_enable scan_en
set scan_enable_tree_um 8.0                ;# leaf square of the scan enable's tree
set reset_ports {}
set scan_chains_per_clock {clk_core 28}
set scan_first_port 0
set port_end_flops 1                       ;# chains start and end beside their ports

# PLACEMENT
# The fences are held back to legalization, since with them the placer ran away (M25). Only
# repairs made below 30% overflow are kept, because those made with the cells still gathered
# at the centre buffer every pin and SRAM net into chains that the spread placement does not
# fit. The placer still reverts at 0.195 overflow, and legalization takes the rest (M29).
# The fenced cells stand fixed in their fences through the global placement, since moved in
# after it they left 10,547 repair buffers on the beat registers' nets (M29, 69,777 cells).
# Below 0.25 overflow the placement ran away (M32), so it ends there, and its kept timing-driven
# pass runs at 0.27, before the end, because the plain repair after it put a repeater on every
# 9 um of long wire (46,781 buffers against 18,785 with the pass's rebuffer).
set place_density 0.65
set global_timing_driven 1
set place_options {-keep_resize_below_overflow 0.3 -overflow 0.25 -timing_driven_net_reweight_overflow {64 27}}
set fences_at_legalization 1
set fence_cells_fixed 1
set incremental_timing_driven 0            ;# see the flow's timing-driven placement
# The placement ends at 0.25 overflow and its repair adds some 19,000 buffers, after which the
# incremental placement began at 0.333 overflow with its density penalty started afresh at
# 4.4e-11, and ended its 300 iterations at 0.326 (M33). Legalization then packed the update
# queues and the line buffers under lane 0's pins at up to 97% of the area, and the global
# route of M33's tree was 2,436 edges short, 2,331 of them vertical at x 0 to 40 um, y 95 to
# 111 um. The incremental placement runs whether or not cells lie on macros, starts at the
# density penalty that the global placement ended with, and spreads to 0.10 overflow.
set incremental_always 1
set incremental_place_options {-overflow 0.1 -init_density_penalty 5e-6}
set incremental_wire_growth 1.3

# CLOCK TREE
# Clock gates whose registers capture straight from the link pins: the line buffers' beat and
# address registers, the entries of the MAC update, hint and flush queues, and the AXI read
# data register, whose gate takes its enable from m_axi_rvalid. They are delayed to the
# registers' mean (flow/lib/capture.tcl).
set capture_gates {*u_line_buffer.u_beat_gate* *u_line_buffer.u_address_gate*
  *u_update_queue.g_entry* *u_hint_queue.g_entry* *u_flush_queue.g_entry*
  *u_axi_master.u_r_data_gate*}
