# GOOD AND MUTANT UNITS
yosys read_verilog -sv tb/mutants/cells.v
yosys read_slang --top pucch_idft12 rtl/pucch_icg.sv rtl/pucch_keep_reg.sv rtl/pucch_idft12.sv
yosys rename pucch_idft12 idft_good
yosys read_slang --top pucch_idft12 rtl/pucch_icg.sv rtl/pucch_keep_reg.sv $::env(MUTANT_DIR)/pucch_idft12.sv
yosys rename pucch_idft12 idft_mutant

# The clock gates become latches on a global clock, so that every flop has a SAT model.
yosys proc
yosys memory
yosys setattr -mod -unset top idft_good idft_mutant
yosys flatten
yosys clk2fflogic
yosys opt_clean

# EQUIVALENCE
yosys equiv_make idft_good idft_mutant equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
