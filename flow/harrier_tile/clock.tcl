# harrier_tile clock wires
# The tree is routed on M4 and M5. The platform's clock estimate assumes 51 ohm/um, while
# M5 has 19, so the estimate follows the layer to avoid oversizing the tree.
set_wire_rc -clock -layer M5
