set report_stage $::env(REPORT_STAGE)
set routed [expr {$report_stage ne "2_floorplan"}]
if {$routed} {
    set timing_corners {ss ff}
}
source flow/setup.tcl
source flow/settings.tcl

read_db $::env(REPORT_ODB)
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints $::env(FUNC_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# The floorplan has no placed cells and is timed without wires. A routed layout is extracted
# with the kit's one set of rules, which serves both corners.
if {$routed} {
    set spef $::env(FLOW_DIR)/reports/$report_stage/parasitics.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

source flow/reports.tcl
