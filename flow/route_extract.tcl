set stage_input $::env(FLOW_BUILD)/route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# EXTRACTION
# OpenRCX reorders the wires of the database that it reads, and the router then finds about 1.5
# million markers in wiring that it had left clean. The ECO therefore reads the parasitics of a
# session of their own.
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_routed $::env(FLOW_BUILD)/route.spef
