set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# CORNERS
# The SRAMs have a typical view only, which stands in at both corners under the 10% derate of the SDC.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# DESIGN
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_verilog $::env(FLOW_BUILD)/synth/1_synth.v
  link_design pucch_det
}
# A constraint that names nothing only warns in OpenSTA, so any message from the SDC stops the stage.
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$::env(PROJECT_ROOT)/constraints/func.sdc"}]
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) STA-} $sdc_messages]} {
  error "$sdc_file does not read clean"
}

# PARASITICS
# The platform's clock wire estimate (51 ohm/um) is far above that of M5 (19 ohm/um), where the tree is
# routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELL CHOICE
# The kit's smallest cells and DFFHQx4, which has no scan twin, stay out of repair.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_*}]
