source flow/fxs_top/setup.tcl

open_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps
# M6 and M7 cover the whole core, partitions included, so that every M6 strap crosses
# each partition's M5 straps. they end at the core's edge, clear of the signal pins on M6
# and M7 at the die's edge. the cut pitches keep the M6 to M7 and M8 to M9 via
# arrays at the kit's cut spacing, which the default arrays break.
# the partitions draw nine tenths of the top's current through their M5 pins, so the drop
# builds up in the straps above them: along M8 between the M9 pins, along M7 between M8
# straps, along M6 between M7 straps and along the pins between M6 straps. M8 and M9 carry
# no signals and stand 5.4 um apart; M7 at 10.8 um and M6 at 5.4 um in narrower straps
# take about as many tracks as the wide straps at twice the pitch did
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.128 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.08 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.08 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions and memories
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $group_master
add_pdn_connect -grid partitions -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $ram_master \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
save_stage 3_pdn
