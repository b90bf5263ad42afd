# clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree is routed.
set_wire_rc -clock -layer M5
