set timing_corners {ss ff}
source flow/setup.tcl
source flow/settings.tcl
set tree_leaves_sourced 1
source scripts/tree_leaves.tcl

read_db $::env(TRIAL_ODB)
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
set report {}

# FLAVOUR SWAPS
# TRIAL_FLOPS and TRIAL_GATES give the flavour (R, L or SL) that every register or clock gate
# takes before the tree is built. Footprints are equal across flavours, so nothing moves.
proc swap_flavour {pattern flavour} {
    set swapped 0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp $pattern $name] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem old]} {
            continue
        }
        if {$old eq $flavour} {
            continue
        }
        set master [$::db findMaster $stem$flavour]
        if {$master eq "NULL"} {
            error "no cell $stem$flavour"
        }
        $inst swapMaster $master
        incr swapped
    }
    return $swapped
}

proc flavour_count {pattern} {
    set counts [dict create]
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp $pattern $name]} {
            dict incr counts [leaf_flavour $name]
        }
    }
    return [lsort -stride 2 $counts]
}

set register_cells {^(SDF|DFF)}
lappend report "registers before swaps: [flavour_count $register_cells], gates: [flavour_count {^ICG}]"
if {[info exists ::env(TRIAL_FLOPS)] && $::env(TRIAL_FLOPS) ne ""} {
    lappend report "registers swapped to $::env(TRIAL_FLOPS): [swap_flavour $register_cells $::env(TRIAL_FLOPS)]"
}
if {[info exists ::env(TRIAL_GATES)] && $::env(TRIAL_GATES) ne ""} {
    lappend report "gates swapped to $::env(TRIAL_GATES): [swap_flavour {^ICG} $::env(TRIAL_GATES)]"
}

# SRAM CLOCK PINS
# Taken off clk, as the tree stage does; they are not hung back in a trial.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
}

# REGISTER TREE
set started [clock milliseconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(TREE_OPTIONS)
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_arrival.tcl

lappend report "options: $::env(TREE_OPTIONS)"
lappend report "constraints: $::env(FUNC_SDC), period [get_property [get_clocks clk] period] ps, tree built in $seconds s"
set report [concat $report [tree_leaves $block]]

# ARRIVALS AND SLEW
# Register arrivals at each corner on the placement estimate, and the worst slew at a register
# clock pin over both corners.
foreach corner {ss ff} {
    set arrivals [dict values [register_arrivals $corner]]
    set mean [mean_of $arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend report [format "%s: mean arrival %.1f ps, earliest %.1f, latest %.1f, spread %.1f" \
        $corner $mean $earliest $latest [expr {$latest - $earliest}]]
}
set slews {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    lappend slews [get_property $pin slew_max]
}
lappend report [format "register clock pin slew mean %.1f ps, worst %.1f" \
    [mean_of $slews] [tcl::mathfunc::max {*}$slews]]

# SLACK
# Port delays count from the mean register arrival once the tree stands, as in the tree stage.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
with_output_to_variable setup_total {report_tns -digits 1}
lappend report "worst setup slack [lindex $setup end] ps, total [lindex $setup_total end], worst hold slack [lindex $hold end] ps"

if {[info exists ::env(TRIAL_DB)] && $::env(TRIAL_DB) ne ""} {
    write_db $::env(TRIAL_DB)
}

set out [open $::env(TRIAL_OUT) w]
puts $out [join $report \n]
close $out
puts [join $report \n]
