# Power grid: rails on M1 and M2, straps on M9, via stacks between

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M9 runs across the rails and feeds them through stacks, held to two columns of cuts
# so that they block few M3 to M7 tracks under each strap.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# M8 carries no straps here. It runs along the rails, so a strap on it cuts the rails beneath it off
# from M9 (even one 0.24 um wide, centred on a rail of its own net, blocked the stacks of five rails).
# It stays free of signals, for the grid of the level above.

# The kit's default via arrays break the cut spacing of V6 and V8, so the pitch of the cuts is set.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Macros: their supply pins are M4 bars across the whole macro, reached from the M9 straps above.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
