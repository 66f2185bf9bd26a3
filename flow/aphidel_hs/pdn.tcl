# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the head and spine
# M8 and M9 carry the supply from the bumps, M7 crosses the partitions and feeds their M6 grid,
# and M5 and M6 reach the rails only outside the partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
# Run T14's grid (M7 0.544 um at 10.8 um, M8 and M9 1.6 um, M8 at 23 um) dropped 5.84% at the
# partitions' nodes. Grid trials on T14's floorplan (trials/grid_drop.tcl) showed the drop set by
# M7 to M9: M8 and M9 at 2.0 um, the deck's widest, with M8 at 7.2 um, took it to 2.19% with M7 at
# 5.4 um. M7 may be no wider than 0.64 um (the deck's M7.W.2), so it goes to a 2.7 um pitch
# instead; the top's signals use 0.04% of M7. M9 keeps its centres, where the bumps sit. The same
# trial on run T15's floorplan gave 1.73% with this grid and 5.84% with T14's.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 4.8

# V6 cuts at the default pitch break the via spacing rule, and V8 cuts break the wire rules in the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -name partitions -macro -cells tag_bank -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
