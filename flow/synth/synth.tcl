yosys -import

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
if {[info exists ::env(FLOW_RTL_FILES)]} {
  set rtl_files $::env(FLOW_RTL_FILES)
}

# LIBRARIES
set libs [cell_libs SS $synth_vts]
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach macro $kit_macros {
  read_liberty -lib -overwrite [macro_lib $macro]
}

# RTL
# Macros come in by their Liberty above, and the partitions of the top stay black boxes.
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --no-implicit-memories --top $design]
lappend slang_args --blackboxed-module clock_gate
foreach partition $partitions {
  lappend slang_args --blackboxed-module $partition
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# CLOCK GATES
techmap -map flow/synth/clock_gate_map.v -D CELL=$clock_gate_cell
hierarchy -top $design

# GENERIC SYNTHESIS
# A level may keep its state registers as written: recoded state machines have no partner
# register in the RTL, and the registers that they feed then differ in the RTL comparison.
set fsm_args {}
if {[info exists keep_state_encoding] && $keep_state_encoding} {
  set fsm_args -nofsm
}
synth -flatten -top $design {*}$fsm_args -run :fine

# A level may also keep every register bit as a flop of its own. A bit merged into an equal
# bit of another register leaves a hole in its vector, which the RTL comparison then takes
# for a recoded state machine. The fine stage is opened up to the gate-level flops, which are
# held from merging until the generic optimization is over, and flops left unread are then
# removed as before.
set keep_bits [expr {[info exists keep_register_bits] && $keep_register_bits}]
if {$keep_bits} {
  opt -fast -full
  memory_map
  opt -full
  techmap
  opt_expr
  opt_clean
  setattr -set keep 1 {t:$_*DFF*}
}
synth -top $design -run fine:check
opt -purge
if {$keep_bits} {
  setattr -unset keep {t:$_*DFF*}
  opt_clean
}
yosys rename -wire

# FLOPS
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $file "set_load 3.9"
close $file
abc -D $clock_period -constr $constraints {*}$lib_args {*}$dont_use_args

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# PARTITION INSTANCES
# A black box carries the partition's local parameters onto every instance, which the
# timer's netlist reader refuses, so they are dropped; they are the partition's own constants.
foreach partition $partitions {
  set dump $out/$partition.cells.txt
  tee -q -o $dump dump t:$partition
  set handle [open $dump]
  set names [regexp -all -inline -line {^\s+parameter \\(\S+)} [read $handle]]
  close $handle
  foreach {line name} $names {
    setparam -unset $name t:$partition
  }
}

# REPORTS AND NETLIST
tee -o $out/synth_check.txt check -mapped
set stat_args $lib_args
foreach macro $macros {
  lappend stat_args -liberty [macro_lib $macro]
}
tee -o $out/synth_stat.txt stat {*}$stat_args

# Standard cells alone, for the outline: macros and partitions count as unknown here.
tee -q -o $out/synth_cells.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
