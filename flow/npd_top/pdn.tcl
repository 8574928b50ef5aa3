# Top power grid: rails and M5 straps over the rows, M6 to M9 mesh over the whole strip

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/2_floorplan.odb
stage_settings

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the supply along and across the strip, and the block's
# pins sit on M9. M6 and M7 run over the lanes as well, where M6 lands on
# the lanes' M5 straps. No signal is routed above M7, so M8 and M9 are the
# grid's alone. With them at 21.6 and 43.2 um, top-signoff-6 read a static
# drop of 2.56% (VDD) and 2.63% (VSS) at the SRAM cluster, where the eight
# SRAMs' 24 mW stand within 120 um and each M9 strap fed up to 21.6 um of
# thin M8 on either side. At 10.8 and 21.6 um the same routed database,
# with the grid built again and sign-off's resistances and instance powers,
# read 1.26% and 1.36% (runs/top-ir-1.rst).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays break the cut spacing above M6, so the M6-M7
# and M8-M9 arrays are given the pitch of the extraction deck's rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells npd_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs
# The SRAM's supply is a set of M4 bars across its width. Own M5 straps
# pick them up and reach the core grid's M6.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(NPD_TOP_DIR)/2_pdn.odb
