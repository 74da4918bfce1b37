set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl
source flow/masters.tcl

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
set macro_buffer_sizes [expr {[info exists eco_macro_buffers] ? $eco_macro_buffers : [concat $clock_buffers $clock_root_buffer]}]
foreach {term buffer} [macro_clock_branches] {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set best_error [expr {abs($target - [pin_arrival $pin ss])}]
    if {$best_error <= $macro_clock_window} {
        continue
    }
    set best [[$buffer getMaster] getName]
    foreach master $macro_buffer_sizes {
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

# REGISTER SKEW
# Routing can take the register skew at SS past the tree's bound. Where a level sets a target, the
# leaf driver of the register farthest from the mean takes the size of its kind that brings that
# leaf's registers nearest the mean, as long as that lowers the skew. A size that would give any
# of its registers a clock slew at SS above eco_clock_slew_bound is refused: without the bound a
# small clock gate took 32 registers to 66 ps at TT, past sign-off's 60 ps. A leaf that no size
# improves is left as it is, and the next farthest register is tried.
# Sign-off bounds the clock slew at registers to 60 ps at TT. The ECO times SS, where a leaf of 32
# registers behind ICGx2 read 96.3 ps against 65.6 ps at TT (1.47 times), so 60 ps at SS keeps a
# resized leaf near 41 ps at TT.
set eco_clock_slew_bound 60.0    ;# ps at SS

proc leaf_sizes {master} {
    if {![regexp {^(BUF|ICG)x[0-9p]+(f|DC)?_ASAP7_75t_(L|R|SL)$} $master -> kind suffix flavour]} {
        return {}
    }
    if {$kind eq "BUF"} {
        return [concat $::clock_buffers $::clock_root_buffer]
    }

    # Repair can leave a strong gate on a DC size, which usable_sizes leaves out.
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach size [$lib getMasters] {
            set name [$size getName]
            if {[regexp "^ICGx\[0-9p\]+(DC)?_ASAP7_75t_${flavour}\$" $name] && [usable_master $name]} {
                lappend sizes $name
            }
        }
    }
    return $sizes
}

proc register_skew {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The worst slew of any corner at these clock pins, in ps (SS is the slowest loaded).
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property [sta::find_pin $pin] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

if {[info exists eco_skew_target]} {
    set arrivals [register_arrivals ss]
    set skew_before [register_skew $arrivals]
    set slew_bound $eco_clock_slew_bound
    puts [format "register clock slew at SS before the skew step: %.1f ps (bound %.1f)" \
              [worst_slew [dict keys $arrivals]] $slew_bound]
    set left_alone {}
    for {set round 0} {$round < 40 && [register_skew $arrivals] > $eco_skew_target} {incr round} {
        set mean [mean_of [dict values $arrivals]]
        set distances {}
        dict for {pin arrival} $arrivals {
            lappend distances [list $pin [expr {abs($arrival - $mean)}]]
        }
        set leaf ""
        foreach entry [lsort -real -decreasing -index 1 $distances] {
            set leaf_net [get_nets -of_objects [sta::find_pin [lindex $entry 0]]]
            set driver [lindex [get_pins -of_objects $leaf_net -filter "direction == output"] 0]
            set name [get_full_name [get_cells -of_objects $driver]]
            if {$name ni $left_alone} {
                set leaf $name
                break
            }
        }
        if {$leaf eq ""} {
            break
        }
        set sinks {}
        foreach pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
            if {[dict exists $arrivals [get_full_name $pin]]} {
                lappend sinks [get_full_name $pin]
            }
        }
        set old [get_property [get_cells -of_objects $driver] ref_name]
        set best $old
        set best_skew [register_skew $arrivals]
        set refused 0
        foreach master [leaf_sizes $old] {
            replace_cell $leaf $master
            set trial $arrivals
            foreach pin $sinks {
                dict set trial $pin [pin_arrival [sta::find_pin $pin] ss]
            }
            if {[register_skew $trial] < $best_skew - 0.1} {
                if {[worst_slew $sinks] > $slew_bound} {
                    incr refused
                    continue
                }
                set best_skew [register_skew $trial]
                set best $master
            }
        }
        replace_cell $leaf $best
        if {$best eq $old} {
            puts [format "%s: %s kept (%d sizes over the slew bound)" $leaf $old $refused]
            lappend left_alone $leaf
            continue
        }
        puts [format "%s: %s to %s, skew %.1f ps, slew %.1f ps" $leaf $old $best $best_skew [worst_slew $sinks]]
        set arrivals [register_arrivals ss]
    }
    puts [format "register skew at SS: %.1f to %.1f ps, clock slew %.1f ps (bound %.1f)" $skew_before \
              [register_skew $arrivals] [worst_slew [dict keys $arrivals]] $slew_bound]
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
