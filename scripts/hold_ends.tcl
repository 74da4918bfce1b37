# Hold slack at FF of every end under 40 ps, on one database with the parasitics that
# HOLD_PARASITICS names (placement, global_route or extraction), written to HOLD_ENDS.
set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl

read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
switch $::env(HOLD_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        foreach {layers adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layers $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(HOLD_ENDS).spef
        foreach corner $timing_corners {
            read_spef -corner $corner $::env(HOLD_ENDS).spef
        }
    }
    default {
        stage_error "unknown parasitics $::env(HOLD_PARASITICS)"
    }
}
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts [format "%s: setup %.1f ps, hold %.1f ps" $::env(HOLD_PARASITICS) [worst_slack -max] [worst_slack -min]]

# ENDS
set out [open $::env(HOLD_ENDS) w]
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 300000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 40] {
    puts $out "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
}
close $out
