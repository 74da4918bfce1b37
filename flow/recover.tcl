source flow/masters.tcl

set engines {u_qk u_pv}
set db [ord::get_db]

# ENGINE STAGES
# A stage's registers carry its number in their names (stage3_sum), as in the stage report.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_of {term} {
    return [sta::find_pin [plain [[$term getInst] getName]]/[[$term getMTerm] getName]]
}

proc stage_registers {engine} {
    set by_stage {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set name [plain [$inst getName]]
        if {[string match $engine.* $name] && [regexp {(?:^|\.)stage(\d+)_[^.]*$} $name -> stage]} {
            dict lappend by_stage $stage $inst
        }
    }
    return $by_stage
}

proc stage_worsts {by_stage} {
    return [dict map {stage insts} $by_stage {
        set worst 1e30
        foreach inst $insts {
            set worst [expr {min($worst, [get_property [pin_of [$inst findITerm D]] slack_max])}]
        }
        set worst
    }]
}

proc stage_list {worsts} {
    return [join [lmap stage [lsort -integer [dict keys $worsts]] {format "%d:%.1f" $stage [dict get $worsts $stage]}]]
}

# The logic between the registers of the stage before and the data pins of these.
proc fan_in_cone {insts} {
    set cone [dict create]
    set terms [lmap inst $insts {$inst findITerm D}]
    while {[llength $terms]} {
        set net [[lindex $terms end] getNet]
        set terms [lrange $terms 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![$driver isOutputSignal] || [dict exists $cone $inst] || [$master getType] ne "CORE" ||
                [$master isSequential]} {
                continue
            }
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend terms $input
                }
            }
        }
    }
    return [dict keys $cone]
}

proc cell_slack {inst} {
    set worst 1e30
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            set worst [expr {min($worst, [get_property [pin_of $term] slack_max])}]
        }
    }
    return $worst
}

proc input_drivers {inst} {
    set drivers {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$term getNet] getITerms] {
            if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
                lappend drivers [$driver getInst]
            }
        }
    }
    return $drivers
}

# SLOWER CELLS
# The next flavour up in threshold (SLVT, LVT, RVT) at the same size comes first, then the next
# smaller size in the same flavour. Cells that the layout may not use are never chosen.
proc slower_masters {master} {
    if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base drive flavour]} {
        return {}
    }
    set masters {}
    set next [dict get {SL L L R R {}} $flavour]
    if {$next ne ""} {
        set other [$::db findMaster ${base}${drive}_ASAP7_75t_$next]
        if {$other ne "NULL" && [usable_master [$other getName]]} {
            lappend masters $other
        }
    }
    set smaller {}
    foreach other [usable_sizes $base $flavour] {
        if {[$other getWidth] < [$master getWidth] && (![llength $smaller] || [$other getWidth] > [$smaller getWidth])} {
            set smaller $other
        }
    }
    if {[llength $smaller]} {
        lappend masters $smaller
    }
    return $masters
}

# RECOVERY BY CELL
# Each cell of a stage's cone takes the next slower cell while its own worst slack and that of its
# drivers stay above the floor, and the design's worst slack stays where it was.
proc recover_cells {insts floor} {
    set swaps 0
    set cone [fan_in_cone $insts]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cone {
            if {[cell_slack $inst] < $floor} {
                continue
            }
            set drivers [input_drivers $inst]
            set limits [lmap driver $drivers {expr {min($floor, [cell_slack $driver])}}]
            set name [plain [$inst getName]]
            set old [[$inst getMaster] getName]
            foreach master [slower_masters [$inst getMaster]] {
                replace_cell $name [$master getName]
                set kept [expr {[cell_slack $inst] >= $floor && [worst_slack -max] >= $::setup_before}]
                foreach driver $drivers limit $limits {
                    if {$kept && [cell_slack $driver] < $limit} {
                        set kept 0
                    }
                }
                if {$kept} {
                    incr swaps
                    set changed 1
                    break
                }
                replace_cell $name $old
            }
        }
    }
    return $swaps
}

# Stages whose worst slack lies more than the recovery step above the engine's floor.
proc rich_stages {engine floor} {
    set stages {}
    dict for {stage worst} [stage_worsts [stage_registers $engine]] {
        if {$worst > $floor + $::recovery_step} {
            lappend stages $stage
        }
    }
    return $stages
}

# A repair inside a fence: every cell outside the free ones is held while it runs.
proc fenced {free command} {
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    uplevel 1 $command
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# WEAK STAGES
# The stages that the carry chains and OR reductions set are repaired with a margin of their own,
# in their cones alone, so that recovery below has less to take from the rest.
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set free [dict create]
foreach engine $engines {
    dict for {stage insts} [stage_registers $engine] {
        foreach inst [fan_in_cone $insts] {
            dict set free $inst 1
        }
    }
}
fenced $free {repair_timing -setup -setup_margin $engine_stage_margin}
foreach engine $engines {
    puts "$engine stages after the weak stages' repair: [stage_list [stage_worsts [stage_registers $engine]]]"
}

# FLOORS
# Each engine's stages may give up slack down to the worst stage plus the recovery gap, so the
# worst stage and everything below that floor keep their cells.
set floors {}
foreach engine $engines {
    set worsts [stage_worsts [stage_registers $engine]]
    dict set floors $engine [expr {[tcl::mathfunc::min {*}[dict values $worsts]] + $recovery_gap}]
    puts [format "%s stages before recovery: %s, floor %.1f ps" $engine [stage_list $worsts] [dict get $floors $engine]]
}

# CELL SWAPS
set swaps 0
dict for {engine floor} $floors {
    set by_stage [stage_registers $engine]
    foreach stage [rich_stages $engine $floor] {
        incr swaps [recover_cells [dict get $by_stage $stage] $floor]
    }
}

# RECOVERY BY THE REPAIR
# Where swaps alone leave a stage rich, its cells are already the slowest, and the repair may
# rebuild the cone into a smaller form. Every cell outside those cones is held, because the repair
# would otherwise give the slack of other units away too. Swaps then follow on the new cells.
dict for {engine floor} $floors {
    set stages [rich_stages $engine $floor]
    if {![llength $stages]} {
        continue
    }
    set by_stage [stage_registers $engine]
    set free [dict create]
    foreach stage $stages {
        foreach inst [fan_in_cone [dict get $by_stage $stage]] {
            dict set free $inst 1
        }
    }
    fenced $free [list repair_timing -recover_power 100 -setup_margin $floor]
    set by_stage [stage_registers $engine]
    foreach stage $stages {
        incr swaps [recover_cells [dict get $by_stage $stage] $floor]
    }
}
puts "recovery swapped $swaps cells"

# CHECKS
foreach engine $engines {
    puts "$engine stages after recovery: [stage_list [stage_worsts [stage_registers $engine]]]"
}
puts [format "recovery: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before [worst_slack -max] \
          $hold_before [worst_slack -min]]
if {[worst_slack -max] < $setup_before} {
    stage_error "power recovery lost setup slack"
}
if {[worst_slack -min] < $hold_before} {
    repair_timing -hold -hold_margin $route_hold_margin {*}$::env(HOLD_OPTIONS)
}
