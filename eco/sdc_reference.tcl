# Reference register study of the ECO's hand-off constraints, one corner a session.
# The source constraints count their port budgets from the register that sign-off's helper finds
# nearest the mean clock arrival at the corners loaded; a written file names the register of its
# own corner. Without REF_PIN this session reads the source constraints and prints the register
# chosen at this corner alone, with its early and late arrival; with REF_PIN it reads a written
# file with that register put in place of its own. Either way it prints worst setup and hold.
set view_corner $::env(REF_CORNER)
source flow/setup.tcl

read_verilog $::env(REF_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(REF_SPEF)
set ::clock_tree_built 1

set sdc $::env(REF_SDC)
if {[info exists ::env(REF_PIN)]} {
    set in [open $sdc]
    set text [read $in]
    close $in
    set count [regsub -all {\-reference_pin \[get_pins \{[^\}]+\}\]} $text \
                   "-reference_pin \[get_pins {$::env(REF_PIN)}\]" text]
    if {$count == 0} {
        puts "FAIL sdc_reference: $sdc names no reference pin"
        exit 1
    }
    set sdc $::env(REF_OUT).sdc
    set out [open $sdc w]
    puts -nonewline $out $text
    close $out
}
if {[catch {read_constraints $sdc} message]} {
    puts "FAIL sdc_reference: $message"
    exit 1
}

set out [open $::env(REF_OUT).new w]
if {![info exists ::env(REF_PIN)]} {
    set in [open $sdc]
    set pins {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
            lappend pins [get_full_name [lindex [set ::$name] 3]]
        }
    }
    close $in
    if {[llength [lsort -unique $pins]] != 1} {
        puts "FAIL sdc_reference: the source constraints gave [llength [lsort -unique $pins]] reference pins"
        exit 1
    }
    set pin [lindex $pins 0]
    # The body runs inside the command's own procedure, so the pin goes in as a value.
    with_output_to_variable text [list report_arrival [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "FAIL sdc_reference: no rising arrival at $pin"
        exit 1
    }
    puts $out [format "pick %s early %.2f late %.2f" $pin $early $late]
}
puts $out [format "%s setup %.2f hold %.2f" $::env(REF_CORNER) [worst_slack -max] [worst_slack -min]]
close $out
file rename -force $::env(REF_OUT).new $::env(REF_OUT)
