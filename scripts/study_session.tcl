# One database timed at SS and FF under the functional constraints, with the parasitics that
# study_parasitics names: placement, global_route or extraction (written to study_spef).
set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl

read_db $study_odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
switch $study_parasitics {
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
        write_spef $study_spef
        foreach corner $timing_corners {
            read_spef -corner $corner $study_spef
        }
    }
    default {
        stage_error "unknown parasitics $study_parasitics"
    }
}
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
