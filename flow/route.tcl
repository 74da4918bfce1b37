set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl

read_db $::env(GRT_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports/5_2_route
file mkdir $reports

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} {
    stage_error "$antennas antenna violations after detailed route"
}

write_db $::env(ROUTE_ODB)
write_def $::env(ROUTE_DEF)
