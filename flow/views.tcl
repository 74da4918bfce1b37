set view_corner $::env(VIEW_CORNER)
source flow/setup.tcl

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# One corner a session, since a session with both gives the fast view the slow clock-to-output.
set views $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_TOP)_$view_corner $views/$::env(DESIGN_TOP)_$view_corner.lib
file copy -force $::env(FINAL_SPEF) $views/$::env(DESIGN_TOP)_$view_corner.spef

if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
    write_sdc $views/$::env(DESIGN_TOP).sdc
}
