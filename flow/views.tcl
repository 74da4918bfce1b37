set view_corner $::env(VIEW_CORNER)

# ABSTRACT
if {$view_corner eq "lef"} {
    read_db $::env(FINAL_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    exit
}

# TIMING MODEL
# One corner a session, since a session with both gives the fast model the slow clock-to-output.
source flow/setup.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# The model must read each arc of a gate alone, as sign-off does. A setting of the router's own
# for that comes from the tools as a hook.
if {[info exists ::env(MODEL_HOOK)]} {
    source $::env(MODEL_HOOK)
}
write_timing_model -library_name $::env(DESIGN_TOP)_$view_corner $::env(VIEW_OUT)
