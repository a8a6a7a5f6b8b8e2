# Bank power grid: M1/M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# M5 straps repeat every 64 sites (72 M5 tracks), so at least two pairs cross
# each 8.36 um SRAM. M6 straps repeat every 16 rows and are the pins that the
# top's M7 straps land on.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 1.728 -snap_to_grid
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16 -snap_to_grid
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# SRAMs: their M4 rails join the M5 straps that run over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
