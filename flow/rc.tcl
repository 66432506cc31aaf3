source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires for placement and the tree, from the record "RC correlation: placement and global-route
# estimates against the routed SPEF": the platform's per-micron values times the ratios of routed to
# estimated resistance and capacitance measured on the third pass (signal nets of 5 to 20 fF, summed).
# On the third pass's placement they took the setup estimate from about 100 ps to about 25 ps
# optimistic per path, and with them the global route of the next tree read setup at -15.7 ps before
# its repair, against -113.1 ps in the fourth pass.
set_wire_rc -signal -resistance 0.0355 -capacitance 0.1993

# Clock wires: the platform estimates 51 ohm/um, and the tree is routed on M5, which has 19. The
# record's clock values (0.0301 kohm/um, 0.1664 fF/um) halve the mean error of a clock path, but the
# tree balanced on them put the feedthrough's out_data registers at +83.1 ps against the registers'
# mean on the global route (port window 58.8 ps), where the fourth pass's tree, balanced on M5's
# values, read -26.8 to +50.6 ps. The port window is what the tree must meet, so M5 stays.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the flow's power grid analysis (PSM-0021).
# These values only let it run; sign-off takes the kit's own resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
