# Chip netlist: the pad wrappers flattened around the core's black box

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The core is linked by name against its own layout and timing views, so its
# instance carries no parameter; the elaborated default would stop OpenSTA.
setparam -unset LANES t:gopak_core

flatten
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_check.txt check -assert
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat

write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
