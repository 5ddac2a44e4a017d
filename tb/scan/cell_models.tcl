yosys -import

# Simulation models of the standard cells, from the functions in their Liberty views. Every
# flavour has the same functions, so the slow corner's views serve.
source flow/lib/platform.tcl
foreach lib [cell_libs SS $vt_list] {
  read_liberty -overwrite -ignore_miss_func $lib
}
write_verilog -noattr $::env(OUTPUT)
