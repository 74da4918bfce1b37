# Setup at the slow corner, with the derates and uncertainty of the constraints. Times in ps.
set reports $::env(FLOW_DIR)/reports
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
puts $summary [format "instances %d" [llength [$block getInsts]]]
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/worst_paths.txt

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
# A stage is found by structure: stage 1 holds the engine registers that registers or macros
# outside the engine load, and stage n + 1 those that stage n loads and no earlier stage holds.
proc register_outputs {insts} {
    set pins {}
    foreach inst $insts {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend pins [sta::find_pin [plain [$inst getName]]/[[$term getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc registers_reached {pins} {
    set found {}
    if {![llength $pins]} {
        return $found
    }
    foreach pin [get_fanout -from $pins -endpoints_only] {
        if {[get_property $pin name] in {SI SE}} {
            continue
        }
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
            dict set found [plain [$inst getName]] $inst
        }
    }
    return $found
}

set stages [open $reports/engine_stages.txt w]
set fanouts [open $reports/engine_fanout.txt w]
puts $stages [format "%-6s %6s %10s %10s" engine stage registers worst_ps]
puts $fanouts [format "%-6s %-60s %6s" engine register loads]
foreach engine $engines {
    set inside {}
    set outside {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            continue
        }
        if {[unit_of [$inst getName]] eq $engine} {
            dict set inside [plain [$inst getName]] $inst
        } else {
            lappend outside $inst
        }
    }
    set assigned {}
    set sources [register_outputs $outside]
    for {set stage 1} {$stage <= 12 && [llength $sources]} {incr stage} {
        set members {}
        dict for {name inst} [registers_reached $sources] {
            if {[dict exists $inside $name] && ![dict exists $assigned $name]} {
                dict set assigned $name $stage
                lappend members $inst
            }
        }
        if {![llength $members]} {
            break
        }
        set worst 1e30
        foreach inst $members {
            foreach term [$inst getITerms] {
                set key "[plain [$inst getName]]/[[$term getMTerm] getName]"
                if {[dict exists $slack_at $key]} {
                    set worst [expr {min($worst, [dict get $slack_at $key])}]
                }
            }
        }
        puts $stages [format "%-6s %6d %10d %10.1f" $engine $stage [llength $members] $worst]
        set sources [register_outputs $members]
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
        if {$loads > $most_loads} {
            puts $fanouts [format "%-6s %-60s %6d" $engine $name $loads]
        }
    }
}
close $stages
close $fanouts
puts "reports in $reports"
