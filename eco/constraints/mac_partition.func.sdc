# REVISION A
source [file join [file dirname [info script]] ../../constraints/mac_partition.func.sdc]

# FOUNDRY CORRELATION
source [file join [file dirname [info script]] correlation.tcl]
