# REVISION A
source [file join [file dirname [info script]] ../../constraints/crypto_lane.shift.sdc]

# FOUNDRY CORRELATION
source [file join [file dirname [info script]] correlation.tcl]
