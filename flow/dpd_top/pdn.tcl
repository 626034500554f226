# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own rows, and coarse M7 straps lift them to the mesh.
# The M8/M9 mesh covers the whole die and carries the bumps' current to every macro grid.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2 -starts_with GROUND -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches of 80 nm on V6 and V7 and 114 nm on V8 keep pdngen's via arrays within the deck's
# cut spacing, which its default arrays break above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# Coarse M7 straps join the mesh to each tile's M6 supply pins and leave most M7 tracks
# over the tile to the top's signal routes. The core grid's M5 straps stay 0.5 um clear of the
# tiles' south and north edges, where the tiles' signal pins stand on the M5 tracks: run top 28
# ended VSS straps 0.15 um from the upper tiles' south edge and could not route the pins
# beside them. The rows stop 1.08 um from the tiles, so every rail keeps its straps.
define_pdn_grid -macro -name tile -cells dpd_tile -voltage_domains CORE -halo {0 0.5 0 0.5}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.08

# SRAM GRID
# The SRAM's M4 supply bars are crossed by M5 straps, which M6 joins to the core grid.
define_pdn_grid -macro -name sram -cells fakeram_256x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
