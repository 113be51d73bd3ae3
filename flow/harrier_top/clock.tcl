# harrier_top clock wires
# The trunk and branches run on M5 to M7. The platform's clock estimate assumes 51 ohm/um,
# while M5 has 19, so the estimate follows that layer to avoid oversizing the tree.
set_wire_rc -clock -layer M5
