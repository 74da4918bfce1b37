source flow/setup.tcl
source flow/settings.tcl

read_db $::env(FLOORPLAN_ODB)
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# CHECKS
source flow/macro_check.tcl
check_constrained

write_db $::env(PLACE_ODB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
