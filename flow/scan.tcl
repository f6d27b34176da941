set stage_input $::env(FLOW_BUILD)/tap.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# The reset and data synchronizers stay out of the chains. Synthesis names each module after the RTL
# path of its instance (pucch_sync$pucch_det.u_bridge.u_req_sync), which finds their flops by name.
set netlist [open $::env(FLOW_BUILD)/synth/1_synth.v]
set paths {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\?pucch_(rst_)?sync\$pucch_det\.(\S+) } $line -> - path]} {
    lappend paths [string map {. {[./]} [ {\[} ] {\]}} $path]
  }
}
close $netlist
if {![llength $paths]} {
  error "no synchronizer found in the netlist"
}
set synchronizer "^([join $paths |])/"

# SCAN FLOPS
# scan_replace fails on this kit, so every other plain flop is rebuilt as the SDFH or SDFL of its drive,
# which keeps its name and its D, CLK and QN nets. Flops with an asynchronous reset have no scan twin.
# The scan inputs are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFF([HL])QN(x[0-9]+)_} [[$inst getMaster] getName] {SDF\1\2_} twin] ||
      [regexp $synchronizer [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster $twin]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# UTILIZATION
set micron [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "scan flops %d, synchronizer instances %d, utilization %.2f%% of the core, taps aside" $swapped [llength $paths] [expr {100.0 * $used / $core_area}]]

write_db $::env(FLOW_BUILD)/scan.odb
