source $::env(PLATFORM_DIR)/setRC.tcl

# Wire estimates for placement and the tree, from the record "RC correlation: placement and global-route
# estimates against the routed SPEF": the platform's per-micron values times the ratios of routed to
# estimated resistance and capacitance measured on the third pass (signal nets of 5 to 20 fF summed,
# clock nets by median). On the third pass's placement they took the setup estimate from about 100 ps
# to about 25 ps optimistic per path. The platform's clock value of 51 ohm/um, and M5's 19 used in its
# place until the fourth pass, were both further from the routed clock nets.
set_wire_rc -signal -resistance 0.0355 -capacitance 0.1993
set_wire_rc -clock -resistance 0.0301 -capacitance 0.1664

# The platform gives M8 and M9 no resistance, which stops the flow's power grid analysis (PSM-0021).
# These values only let it run; sign-off takes the kit's own resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
