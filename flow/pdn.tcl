set stage_input $::env(FLOW_BUILD)/floorplan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails, M5 and M6 are the kit's lower mesh, and M7 to M9 carry the current down
# from the block pins. The M9 straps are the supply pins, 20 um apart from VDD to VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart where the rule asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the spacing of the M9 straps in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supplies are M4 rails across the macro. M5 straps over each macro tie them to the M6 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_BUILD)/pdn.odb
