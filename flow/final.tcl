set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl

read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports/6_final
file mkdir $reports

# FILL
# Every row is filled, taps kept, so that the wells and rails run through.
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
source flow/macro_check.tcl
check_constrained

file mkdir [file dirname $::env(FINAL_DEF)]
write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# REPORTS
# The SRAM views are typical only, so every figure here that passes through an SRAM is an estimate.
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
foreach corner $timing_corners {
    read_spef -corner $corner $::env(FINAL_SPEF)
}
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_clock_arrivals $reports/arrivals.txt
set report_stage 6_final
source flow/reports.tcl
