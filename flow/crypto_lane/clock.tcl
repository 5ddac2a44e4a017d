# CLOCK WIRES
# The tree is routed on M5 and above, so its wires are estimated with M5 rather than the
# platform's default clock resistance, which is near that of M2.
set_wire_rc -clock -layer M5
