# GOOD AND MUTANT UNITS
yosys read_verilog -sv tb/mutants/cells.v
yosys read_slang --top pucch_detect rtl/pucch_icg.sv rtl/pucch_sram_64x256.sv rtl/pucch_detect.sv
yosys rename pucch_detect detect_good
yosys read_slang --top pucch_detect rtl/pucch_icg.sv rtl/pucch_sram_64x256.sv $::env(MUTANT_DIR)/pucch_detect.sv
yosys rename pucch_detect detect_mutant

# The edit is made at level 6, which must be the last level of the tree.
yosys select -assert-count 1 detect_good/w:noise_tree?6?.compress.group?0?.c
yosys select -assert-none detect_good/w:noise_tree?7?.*

# NOISE PATH
yosys setattr -mod -unset top detect_good detect_mutant
yosys proc
yosys chformal -remove
yosys memory
yosys flatten
yosys expose -input detect_good/w:unused_count detect_mutant/w:unused_count
yosys expose -evert-dff -sep __ detect_good/t:\$dff detect_mutant/t:\$dff
yosys expose detect_good/w:noise_wide detect_mutant/w:noise_wide
yosys read_verilog -sv tb/mutants/m25_miter.sv
yosys design -save everted

# EVERY UNUSED COUNT
# The count selects the reciprocal through the unit's own table. A constant count lets opt fold
# the table and the zero rows of the tree before SAT.
for {set count 0} {$count <= 12} {incr count} {
  yosys design -load everted
  yosys chparam -set UNUSED $count m25_miter
  yosys hierarchy -check -top m25_miter
  yosys flatten
  yosys opt
  set start [clock milliseconds]
  yosys log "unused count $count"
  yosys sat -timeout 1800 -prove same 1 -show-inputs
  yosys log "unused count $count took [expr {([clock milliseconds] - $start) / 1000.0}] s"
}
