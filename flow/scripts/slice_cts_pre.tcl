# Clock nets are estimated as M5 wires, on which the tree is routed, in place of the platform's mean.
set_wire_rc -clock -layer M5
