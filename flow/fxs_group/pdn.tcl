source flow/fxs_group/setup.tcl

open_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the M5 straps are the supply pins. they run the full height, over the banks too, so
# that every M6 strap of the top crosses each of them. the top's static drop builds up
# mostly along these pins, between their ends at the partition's edge and the first M6
# strap of the top, 3.35 um away at most: at 0.12 um wide they took 15.7 of the top's
# 26.6 mV, and at 0.408 um the top reads under 2%
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 4.32 -offset 1.08 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
save_stage 3_pdn
