# clock wire estimate
# The tree is built for wires on M5, at 19 ohm/um, where the platform's
# estimate assumes 51 ohm/um and overbuilds the tree.
set_wire_rc -clock -layer M5
