# REVISION A
source [file join [file dirname [info script]] ../../constraints/write_engine.shift.sdc]

# FOUNDRY CORRELATION
source [file join [file dirname [info script]] correlation.tcl]
