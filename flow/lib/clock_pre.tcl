# Clock tree setup

# Estimate clock wires on M5, where the tree is routed. The platform's
# default assumes 51 ohm/um, which overstates insertion delay by about half.
set_wire_rc -clock -layer M5
