# Wire and layer values for estimates, from the platform with two changes
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the trees are routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply grid and have no resistance in the platform, which stops the
# flow's own drop report (PSM-0021). Sign-off takes its resistances from the kit.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
