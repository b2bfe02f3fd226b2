# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the partition for the top's own cells, M7
# straps north-south over everything, and an M8/M9 mesh that carries the
# supply to the top's pins on M9. Run R2 read 4.29% of drop (limit 1.5%)
# at u_bank2, 14 mV of it on the M8/M9 mesh and 12 mV along the
# partition's M6 pins to its centre, reached by M7 straps 10.8 um apart.
# With the R2 database regridded and the same resistances, powers and
# feed points, M7 at 5.4 um and M8/M9 at 2.0 um read 1.58%, and M8 at
# 5.4 um as well 1.24%. M8 and M9 carry no signals at the top.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing of the rules, so the
# cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The M7 straps land on each partition's M6 supply pins. The core grid
# makes no vias inside the halo, and a rail on the halo's edge lost them
# all: in run R5 the VSS rail of the last row under the partitions, 2.16
# um below them, reached the grid only at its west end (0.28 V of drop
# in the flow's analysis), and the first VDD rail of the north strip, at
# 0.27 um, read 1.65%. The halo now ends half a row inside each edge row.
set rows_halo_south [expr { $::env(MACRO_ROWS_HALO_Y) - 0.135 }]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vmu_bank \
  -halo "$::env(MACRO_ROWS_HALO_X) $rows_halo_south $::env(MACRO_ROWS_HALO_X) 0.135"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# TLB MACROS
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells fakeram7_128x64 -orient {R0 MY} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
