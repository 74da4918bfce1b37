# Setup at the slow corner, with the derates and uncertainty of the constraints. Times in ps.
set reports $::env(FLOW_DIR)/reports
if {[info exists report_stage]} {
    set reports $reports/$report_stage
}
file mkdir $reports
set units {u_ring u_host u_sched u_qk u_pv u_softmax u_merge u_reset
           u_q_sram u_k_sram_a u_k_sram_b u_v_sram_a u_v_sram_b u_o_sram_lo u_o_sram_hi u_stat_rf}
set engines {u_qk u_pv}
set most_loads 24

# The database escapes brackets in flattened names; the timer does not.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc unit_of {name} {
    set head [lindex [split $name ./] 0]
    return [expr {$head in $::units ? $head : "top"}]
}

# SUMMARY
set summary [open $reports/summary.txt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
if {[info exists ::clock_tree_built]} {
    puts $summary [format "hold_ps %.1f" [worst_slack -min]]
    puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
}
puts $summary [format "instances %d" [llength [$block getInsts]]]
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] eq "CORE"} {
        dict incr flavours $flavour
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
puts $summary [format "cells %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (at most 32%%)" $cells \
                   {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]

# Overflow is read from the grid of the last global route, which the database keeps. A layout
# that was never routed has none.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts $summary "overflow_tracks -"
} else {
    set overflow 0.0
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} {
            continue
        }
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
                if {$excess > 0} {
                    set overflow [expr {$overflow + $excess}]
                }
            }
        }
    }
    puts $summary [format "overflow_tracks %.0f" $overflow]
}
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/worst_paths.txt
if {[info exists ::clock_tree_built]} {
    report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/hold_paths.txt
    report_clock_skew > $reports/clock_skew.txt
}

# SLACK BY ENDPOINT
set slack_at {}
set worst_end {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    dict set slack_at $name $slack
}

# UNITS
set table [open $reports/units.txt w]
puts $table [format "%-12s %9s %8s %10s %12s" unit endpoints failing worst_ps tns_ps]
foreach unit [concat $units top] {
    set ends 0
    set failing 0
    set worst 1e30
    set total 0.0
    set worst_pin ""
    dict for {name slack} $slack_at {
        if {[unit_of $name] ne $unit} {
            continue
        }
        incr ends
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
    }
    if {!$ends} {
        continue
    }
    puts $table [format "%-12s %9d %8d %10.1f %12.1f" $unit $ends $failing $worst $total]
    dict set worst_end $unit $worst_pin
}
close $table
set paths [open $reports/unit_paths.txt w]
close $paths
dict for {unit pin} $worst_end {
    set paths [open $reports/unit_paths.txt a]
    puts $paths "UNIT $unit"
    close $paths
    report_checks -path_delay max -to [sta::find_pin $pin] -fields {slew capacitance fanout} -digits 1 >> $reports/unit_paths.txt
}

# ENGINE STAGES
# The RTL names each engine register after its pipeline stage (stage3_sum), so a stage's
# worst slack is the worst at the data pins of its registers. Clock gates are no registers.
set stages [open $reports/engine_stages.txt w]
set fanouts [open $reports/engine_fanout.txt w]
set all_loads [open $reports/engine_loads.txt w]
puts $all_loads [format "%-6s %-60s %6s" engine register loads]
puts $stages [format "%-6s %6s %10s %10s" engine stage registers worst_ps]
puts $fanouts [format "%-6s %-60s %6s" engine register loads]
foreach engine $engines {
    set inside {}
    set by_stage {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [unit_of $name] ne $engine} {
            continue
        }
        dict set inside $name $inst
        if {![regexp {(?:^|\.)stage(\d+)_[^.]*$} $name -> stage]} {
            set stage other
        }
        dict lappend by_stage $stage $name
    }
    set worsts {}
    foreach stage [lsort -dictionary [dict keys $by_stage]] {
        set worst 1e30
        foreach name [dict get $by_stage $stage] {
            if {[dict exists $slack_at $name/D]} {
                set worst [expr {min($worst, [dict get $slack_at $name/D])}]
            }
        }
        if {$stage ne "other" && $worst < 1e29} {
            lappend worsts $worst
        }
        puts $stages [format "%-6s %6s %10d %10.1f" $engine $stage [llength [dict get $by_stage $stage]] $worst]
    }
    if {[llength $worsts]} {
        puts $stages [format "%-6s spread %.1f ps between the stages' worst slacks" $engine \
                          [expr {[tcl::mathfunc::max {*}$worsts] - [tcl::mathfunc::min {*}$worsts]}]]
    }

    # Loads are counted through the buffers and inverters that repair put in.
    dict for {name inst} $inside {
        set loads 0
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
            }
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            incr loads [llength [$net getBTerms]]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "SI"} {
                    continue
                }
                set load [$term getInst]
                if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                } else {
                    incr loads
                }
            }
        }
        puts $all_loads [format "%-6s %-60s %6d" $engine $name $loads]
        if {$loads > $most_loads} {
            puts $fanouts [format "%-6s %-60s %6d" $engine $name $loads]
        }
    }
}
close $stages
close $fanouts
close $all_loads
puts "reports in $reports"
