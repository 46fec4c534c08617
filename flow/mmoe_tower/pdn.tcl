# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Strap pitches hold the static drop of each rail under 3% of 0.7 V at about 85 mW
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 1.6
# M9 every 10.8 um, VDD first, so that a VDD strap lies over each register file at the
# south corners. At twice that pitch their drop was 3.7% of the supply.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default cut arrays above M6 break the via spacing rules of the kit
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins run across them on M4 and meet the M5 straps of the core grid
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
