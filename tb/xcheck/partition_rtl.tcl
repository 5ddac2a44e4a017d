yosys -import

# Icarus cannot read the partitions' SystemVerilog, so each partition is elaborated from its
# RTL and written flat as plain Verilog. Processes stay behavioural, with no initial values,
# so every register starts unknown as in the top's own RTL.
set partition $::env(PARTITION)
set output $::env(OUTPUT)
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --ignore-timing --top $partition {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $partition
yosys proc
flatten
opt_clean

# Bit-wise and indexed multiplexers have no Verilog form of their own.
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $output
