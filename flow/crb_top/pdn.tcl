# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the spine's cells, M8 and M9 over the whole die, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.5 -pitch 10.8 -offset 2.0
# The M9 pairs stand at a tenth of the column pitch, 1.6 um wide, one pair centred over each slice.
# The sign-off draws a slice's whole current at its centre, and the drop grew with the way from
# there along the slice's M6 straps to the nearest M9 strap: 7.7% with 0.8 um straps at a pitch of
# 21.6 um, 2.2% and 3.2% with 0.8 um straps over the centres.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.5 -pitch 11.205 -offset 7.614

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# M5 to M8 passes M6 and M7, whose vias must keep the deck's spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: the M9 straps reach down to each slice's M6 straps where they cross them. M8 runs
# along the M6 straps, so a join from M8 would lay an M7 bar over the slice and close the
# slice to the vertical lane wires. The wide V6 cuts on the slice's straps need 0.34 um across
# and V8 0.114 um, or the deck's cut spacing fails.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells crb_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.34 0.114}
