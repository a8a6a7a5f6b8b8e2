# Top power grid: M1/M2 rails, M5 and M6 straps between the banks, M7 straps
# over the whole die, supply pins on M7

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# V6 cuts at the default pitch stand too close for the kit's spacing rule,
# so every M6 to M7 connection gets its own cut pitch.
set v6_cut_pitch 0.08

# Standard cells in the bands and channels, as in the banks; M7 pairs every
# 135 tracks land on the banks' M6 pins and on the top's own M6 straps
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 1.728 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.6 -pitch 8.64 -offset 2.16 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Banks: the M7 straps join their M6 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells rob_bank \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $v6_cut_pitch
