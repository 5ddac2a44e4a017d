# CLOCK WIRES
# Both trees are routed on M5 and above, so their wires are estimated with M5 rather than
# the platform's default clock resistance, which is near that of M2.
set_wire_rc -clock -layer M5
