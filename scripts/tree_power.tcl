foreach variable {POWER_ODB POWER_PARASITICS POWER_OUT ACTIVITY_TCL TYPICAL_LIBS MACRO_LIBS FUNC_SDC PLATFORM_DIR} {
    if {![info exists ::env($variable)]} {
        puts "FAIL tree_power: could not run: $variable is not set"
        exit 2
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

if {[catch {
    foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(POWER_ODB)
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    switch -glob -- $::env(POWER_PARASITICS) {
        placement { estimate_parasitics -placement }
        *.spef { read_spef $::env(POWER_PARASITICS) }
        default { error "unknown parasitics $::env(POWER_PARASITICS)" }
    }
} message]} {
    puts "FAIL tree_power: could not run: $message"
    exit 2
}
set block [ord::get_db_block]

# WORKLOAD ACTIVITY
# Pins that keep their names between layouts take the activity that the workload recorded.
# Densities are recorded per second and set per ps, the libraries' time unit.
set recorded [dict create]
if {[catch {open $::env(ACTIVITY_TCL)} file]} {
    puts "FAIL tree_power: could not run: $file"
    exit 2
}
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set recorded [plain $name] [list [expr {$density * 1e-12}] $duty]
    }
}
close $file
if {[dict size $recorded] < 1000} {
    puts "FAIL tree_power: could not run: [dict size $recorded] activities read from $::env(ACTIVITY_TCL)"
    exit 2
}

set applied 0
foreach {name activity} $recorded {
    set pin [get_pins -quiet [regsub {\.([^.]+)$} $name {/\1}]]
    if {[llength $pin]} {
        set_power_activity -pins $pin -density [lindex $activity 0] -duty [lindex $activity 1]
        incr applied
    } elseif {[llength [set port [get_ports -quiet $name]]]} {
        # The clock port keeps the activity of its period.
        if {$name ne "clk"} {
            set_power_activity -input_ports $port -density [lindex $activity 0] -duty [lindex $activity 1]
        }
        incr applied
    }
}

# TREE ACTIVITY
# Every build names its tree buffers anew, so a recorded name can belong to another branch. The
# tree's activity is carried down from the clock port instead: a buffer passes its input's on,
# and a clock gate gives the activity recorded at its output.
set clock_activity [dict get $recorded clk]
set tree_cells {}
set sinks {}
set kinds [dict create]
set pending [list [list [[$block findBTerm clk] getNet] $clock_activity free]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net activity branch
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        set_power_activity -pins [get_pins $name/[[$term getMTerm] getName]] \
            -density [lindex $activity 0] -duty [lindex $activity 1]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            set kind [expr {[string match *_buffer $name] ? "sram_branch" : $branch}]
            set next $activity
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
            set kind gate
            if {![dict exists $recorded $name.GCLK]} {
                puts "FAIL tree_power: no recorded activity for $name.GCLK"
                exit 1
            }
            set next [dict get $recorded $name.GCLK]
        } else {
            lappend sinks $name
            continue
        }
        set_power_activity -pins [get_pins $name/[[$output getMTerm] getName]] \
            -density [lindex $next 0] -duty [lindex $next 1]
        lappend tree_cells $name
        dict lappend kinds $kind $name
        if {[$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next [expr {$kind eq "gate" ? "gated" : $branch}]]
        }
    }
}
if {[llength $tree_cells] < 100} {
    puts "FAIL tree_power: only [llength $tree_cells] cells found in the clock tree"
    exit 1
}

# POWER
proc cells_power {names} {
    if {![llength $names]} {
        return 0.0
    }
    with_output_to_variable text {report_power -instances [get_cells $names] -format json -digits 6}
    set totals [regexp -all -inline {"total": ([0-9.e+-]+)} $text]
    if {[llength $totals] != 2 * [llength $names]} {
        error "report_power gave [expr {[llength $totals] / 2}] of [llength $names] cells"
    }
    return [expr {[tcl::mathop::+ {*}[lmap {- value} $totals {set value}]] * 1e3}]
}

set report [open $::env(POWER_OUT) w]
puts $report "layout [file tail $::env(POWER_ODB)], parasitics [file tail $::env(POWER_PARASITICS)], activities applied $applied"
set sizes [dict create]
foreach name $tree_cells {
    regsub {_ASAP7_75t_\w+$} [get_property [get_cells $name] ref_name] {} size
    dict incr sizes $size
}
puts $report "tree cells [llength $tree_cells]: [lsort -stride 2 [dict get $sizes]]"
foreach kind {free gated gate sram_branch} {
    set names [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
    puts $report [format "%-12s %5d cells %8.3f mW" $kind [llength $names] [cells_power $names]]
}
puts $report [format "tree_power_mw %.3f" [cells_power $tree_cells]]

# Register power follows the tree through the clock pins, whose internal energy grows with the
# edge that a leaf gives them, so the slew at those pins is given with it.
set registers [lsearch -all -inline -not -regexp $sinks {u_macro$}]
set slews {}
foreach name $registers {
    foreach pin [get_pins -quiet $name/CLK] {
        lappend slews [get_property $pin slew_max]
    }
}
set slews [lsort -real $slews]
puts $report [format "registers %d, %.3f mW, clock pin slew median %.1f ps, worst %.1f ps" [llength $registers] \
                  [cells_power $registers] [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]
with_output_to_variable groups {report_power -format json -digits 6}
foreach group {Sequential Combinational Macro Total} {
    if {![regexp "\"$group\"\[^\}\]*\"total\": (\[0-9.e+-\]+)" $groups -> figure($group)]} {
        puts "FAIL tree_power: no $group power in the report"
        exit 1
    }
}
lassign [lmap group {Sequential Combinational Macro Total} {set figure($group)}] sequential combinational macro total
puts $report [format "sequential_mw %.3f" [expr {$sequential * 1e3}]]
puts $report [format "combinational_mw %.3f" [expr {$combinational * 1e3}]]
puts $report [format "cell_power_mw %.3f" [expr {($total - $macro) * 1e3}]]
close $report
puts [exec cat $::env(POWER_OUT)]
