# Worst setup at SS and hold at FF of each group of paths, on one database with the parasitics
# that GROUPS_PARASITICS names (placement, global_route or extraction), written to GROUPS_OUT.
set study_odb $::env(GROUPS_ODB)
set study_parasitics $::env(GROUPS_PARASITICS)
set study_spef $::env(GROUPS_OUT).spef
source scripts/study_session.tcl
source flow/clock_arrival.tcl
file delete -force $study_spef

# GROUPS
# Each group is a pair of -from and -to lists of pins or ports; an empty side is open.
proc register_pins {pattern pin} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential] ||
            [string match SDF* [get_property $cell ref_name]]} {
            set found [get_pins -quiet [get_full_name $cell]/$pin]
            if {[llength $found]} {
                lappend pins {*}$found
            }
        }
    }
    return $pins
}

set macro_outputs {}
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
        if {[$term isOutputSignal]} {
            lappend macro_outputs $pin
        } else {
            lappend macro_inputs $pin
        }
    }
}

set groups [list \
    "ring inputs" [get_ports {ring_in_valid ring_in_type[*] ring_in_data[*] ring_out_credit}] {} \
    "ring outputs" {} [get_ports {ring_in_credit ring_out_valid ring_out_type[*] ring_out_data[*]}] \
    "ring pass-through" {} [register_pins {u_ring.u_pass.*} D] \
    "ring input to copy" [register_pins {u_ring.ring_input_*} CLK] [register_pins {u_ring.u_pass.copy_*} D] \
    "host inputs" [get_ports {host_in_valid host_in_data[*] host_out_ready}] {} \
    "host outputs" {} [get_ports {host_in_ready host_out_valid host_out_data[*]}] \
    "SRAM reads" $macro_outputs {} \
    "SRAM writes" {} $macro_inputs]
foreach engine {u_qk u_pv} {
    for {set stage 1} {$stage <= 8} {incr stage} {
        set ends [register_pins "$engine.*stage${stage}_*" D]
        if {[llength $ends]} {
            lappend groups "$engine stage $stage" {} $ends
        }
    }
}

proc worst {kind corner from to} {
    set arguments [list -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $from]} {
        lappend arguments -from $from
    }
    if {[llength $to]} {
        lappend arguments -to $to
    }
    set paths [find_timing_paths {*}$arguments]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(GROUPS_OUT) w]
puts $out [format "%-20s %10s %10s  %s" group "setup ss" "hold ff" "worst setup path"]
foreach {name from to} $groups {
    lassign [worst max ss $from $to] setup start end
    lassign [worst min ff $from $to] hold
    if {$setup eq ""} {
        stage_error "$name: no timed path"
    }
    puts $out [format "%-20s %10.1f %10.1f  %s -> %s" $name $setup $hold $start $end]
}
puts $out [format "%-20s %10.1f %10.1f" "whole block" [worst_slack -max] [worst_slack -min]]

# RING INPUT LAUNCH
# The clock arrivals of the worst path from the ring input register to the pass-through copy,
# against the mean register arrival, at each corner.
foreach corner {ss ff} {
    lassign [worst max $corner [register_pins {u_ring.ring_input_*} CLK] [register_pins {u_ring.u_pass.copy_*} D]] \
        slack start end
    set launch [pin_arrival [get_pins [regsub {/QN?$} $start /CLK]] $corner]
    set capture [pin_arrival [get_pins [regsub {/D$} $end /CLK]] $corner]
    set mean [mean_register_arrival $corner]
    puts $out [format "ring input launch %s: mean %.1f ps, launch %+.1f, capture %+.1f, setup %.1f ps (%s -> %s)" \
                   $corner $mean [expr {$launch - $mean}] [expr {$capture - $mean}] $slack $start $end]
}
close $out
puts "wrote $::env(GROUPS_OUT)"
