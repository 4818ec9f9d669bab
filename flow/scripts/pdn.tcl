# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The macros block M1 to M4, so rails in the pin channels reach the grid only
# through M5. A 4.32 um pitch puts at least four M5 pairs in every 20 um
# channel, and the same straps pick up the macros' M4 stripes.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 17.28 -offset 4.32

# Mesh, fed at the bumps through the M9 straps under each pad
# Straps 1 um wide or more need 1 um to their neighbours (M8.S.8, M9.S.8), and
# none may be wider than 2 um. At a 10.8 um pitch every 22 um pad covers two
# straps of its rail.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 10.8 -offset 2.16

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cut pitches are set by hand, because pdngen packs the cuts too
# close for the wire check (V6 at 34 nm).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Line buffer macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
