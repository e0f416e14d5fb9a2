# Resistance of the two top layers in ohm per um, as sign-off's notes for the kit give it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
