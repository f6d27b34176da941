set stage_input $::env(FLOW_BUILD)/pdn.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# TAPS
# The kit's tap also serves as the end cap. A checkerboard at 25 um keeps every cell within the 30 um
# well-tie rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
global_connect

write_db $::env(FLOW_BUILD)/tap.odb
