# vyatka_cce power grid and bumps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own cells in the bands and the west region: rails on M1 and M2,
# straps on M5 and M6 as in the slice. M7 straps run over the whole strip,
# M8 along it and M9 across it under the bumps.
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M7 to M9 have 0.4 ohm a square, so most of the top's drop is in their
# straps. With one 1.6 um M9 strap a rail at each bump column and M8 every
# 20 um, run T7 dropped 3.3% against the top's 2.0%.
# Each rail now has four M9 straps under its bump column, all of them under
# the 16 um pad.
# Run T8's drop at a slice grew with the distance from the slice's middle
# to the nearest bump column of the rail (8.9 mV at no distance, 14.8 mV
# at 24 um), which is the M8 run between them. Each rail has a 1.9 um M8 strap every 6 um,
# twice T8's copper: 1.1 um apart, since M8 wants 1 um beside long edges.
add_pdn_stripe -grid strip -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
# M9 straps of the two rails alternate every 4 um over the whole strip, so
# that every bump of the 50 um array (top_bumps.tcl) has two straps of its
# own rail under its 16 um pad wherever it stands. pdngen drops every other
# strap where they stand 1.6 um apart, so the gap is 2.4 um.
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
# V6 and V8 at pdngen's default cut pitch break the deck's spacing rules
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps land on their M6 supply pins. The halo is 0.54 um
# above and below, so that the M5 straps reach the last rail of each band:
# at 1.08 um they stopped short of the south band's top VSS rail, which was
# then fed only from the west region (run T9b, 7.15% along that row).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cce_slice -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
