set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl

read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports/5_3_eco
file mkdir $reports

# EXTRACTED TIMING
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/5_3_eco.spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco.spef
    }
}
extract

# PORT BUDGETS
# The port delays count from the register nearest the mean clock arrival, which is chosen as the
# constraints are read. Chosen on the routed database before extraction, it arrived 2.4 ps late
# on the extracted wires, and the ECO read the ring inputs' hold that much too well.
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_clock_arrivals $reports/arrivals_before.txt

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SRAM CLOCK BUFFERS
# Routing moves an SRAM clock pin's lead by up to a dozen ps from its value on placement
# estimates. A branch that left its window takes the size of clock buffer that brings it
# nearest the aimed lead, measured on the extracted wires.
global_route -start_incremental
set target [expr {[mean_register_arrival ss] - $macro_clock_lead}]
foreach {term buffer} [macro_clock_branches] {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set best_error [expr {abs($target - [pin_arrival $pin ss])}]
    if {$best_error <= $macro_clock_window} {
        continue
    }
    set best [[$buffer getMaster] getName]
    foreach master [concat $clock_buffers $clock_root_buffer] {
        replace_cell [$buffer getName] $master
        set error [expr {abs($target - [pin_arrival $pin ss])}]
        if {$error < $best_error} {
            set best_error $error
            set best $master
        }
    }
    replace_cell [$buffer getName] $best
    puts [format "%s: %s, lead %.1f ps" [$buffer getName] $best \
              [expr {$target + $macro_clock_lead - [pin_arrival $pin ss]}]]
}

# SETUP REPAIR
# A level that closes its clock with little to spare mends the last setup misses on the extracted
# wires, by sizing and flavour alone, so that the rest of the placement stays.
if {[info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_cell_moves
    puts [format "setup repair: %.1f ps" [worst_slack -max]]
}

# HOLD MARGIN
# A block needs a few ps in hand for the top, whose flat timing reads hold inside a block 4 to
# 6 ps worse. Global route repairs hold with the estimate's spread on top of this margin, so only
# a few ends fall under it on the extracted wires, and only those are mended here.
repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(ECO_HOLD_OPTIONS)
detailed_placement
check_placement

# ROUTES OF CHANGED NETS
# Every net on a cell that is new, resized or moved is routed again; the rest keep their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $inst] && [dict get $placed $inst] eq $now} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
source flow/macro_check.tcl
check_constrained
extract
report_clock_arrivals $reports/arrivals.txt
puts [format "after the ECO: setup %.1f ps (%.1f before), hold %.1f ps (%.1f before)" \
          [worst_slack -max] $setup_before [worst_slack -min] $hold_before]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    stage_error "the ECO left a timing violation"
}

write_db $::env(ECO_ODB)
