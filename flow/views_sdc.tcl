set view_corner $::env(VIEW_CORNER)
source flow/setup.tcl

read_verilog $::env(FINAL_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(FINAL_SPEF)

# CONSTRAINTS
# The port budgets of the source constraints count from the mean register arrival, which they
# measure on the tree. Plain constraints ignore the flag.
set ::clock_tree_built 1
if {[catch {read_constraints $::env(VIEW_SDC)} message]} {
    puts "FAIL views_sdc: $message"
    exit 1
}

# FIGURES
set figures [open $::env(VIEW_FIGURES) w]
puts $figures [format "%s setup %.2f hold %.2f" $view_corner [worst_slack -max] [worst_slack -min]]
close $figures

# LITERAL CONSTRAINTS
# The sourced procedures are left out, and each measured budget is written with the reference
# pin that the measurement chose at this corner. Registers of equal mean arrival differ in their
# early and late arrivals from corner to corner, so each corner gets a file of its own.
if {![info exists ::env(VIEW_RESOLVED)]} {
    exit 0
}
set source [open $::env(VIEW_SDC)]
set lines [split [read -nonewline $source] \n]
close $source
set literal {}
set resolved $::env(VIEW_RESOLVED).new
set out [open $resolved w]
puts $out "# $::env(VIEW_HEADER)"
puts $out "# For the [string toupper $view_corner] corner only."
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        lassign [set ::$name] - clock_name - pin
        if {$pin eq ""} {
            puts "FAIL views_sdc: at_mean_arrival $clock gave no reference pin"
            exit 1
        }
        set pin_name [get_full_name $pin]
        dict set literal "{*}\$$name" "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
        puts $out "# Port budgets count from $clock_name at $pin_name, the register nearest the mean"
        puts $out "# clock arrival of the final layout at [string toupper $view_corner]. The clock is propagated on the built tree."
        foreach propagated [all_clocks] {
            if {[get_property $propagated is_propagated]} {
                puts $out "set_propagated_clock \[get_clocks [get_name $propagated]\]"
            }
        }
        continue
    }
    puts $out [string map $literal $line]
}
close $out

set written [open $resolved]
set commands [lsearch -all -inline -not [split [read $written] \n] {#*}]
close $written
set leftovers [concat {source at_mean_arrival mean_clock_arrival /opt/signoff} \
                   [lmap name [dict keys $literal] {string range $name 3 end}]]
foreach line $commands {
    foreach word $leftovers {
        if {[string first $word $line] >= 0 && ($word ne "source" || [regexp {^\s*source\s} $line])} {
            puts "FAIL views_sdc: $::env(VIEW_RESOLVED) still holds '$word': $line"
            exit 1
        }
    }
}
file rename -force $resolved $::env(VIEW_RESOLVED)
