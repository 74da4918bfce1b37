set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF), then the macros.
read_liberty {*}$env(SYNTH_CELL_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# Flops without a scan twin, latches, scan flops and the kit's slivers stay out, so that every
# register maps to DFFHQN, which the scan swap turns into SDFH after the floorplan.
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
read_rtl -top $top -language 1800-2017 {*}$env(RTL_FILES)
if {[info exists env(RAU_PARAMETERS)]} {
    foreach assignment $env(RAU_PARAMETERS) {
        read_rtl -parameter $assignment
    }
}

# Registers are paired by name in the sign-off comparison with the RTL, so none is dropped,
# joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# SYNTHESIS
# A build of a changed text (the functional ECO) follows the operators and register polarities of
# the base build where they still fit, so that the logic the change leaves alone comes out as it
# is in the base layout and the ECO's netlist can be proved against its own synthesis.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    if {![file isfile $env(SYNTH_LIKE)]} {
        puts "ERROR: the base build's choices $env(SYNTH_LIKE) are missing"
        exit 1
    }
    set like [list -like $env(SYNTH_LIKE)]
}
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages {*}$like

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/checks.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
report_choices > $out/choices.txt
write_cell_counts -netlist $out/$top.v -top $top $out/counts.txt

# THRESHOLD VOLTAGES
# Standard cells by flavour; SLVT may be at most 32% of them.
set counts [dict create L 0 R 0 SL 0]
set file [open $out/counts.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
        dict incr counts $flavour $count
    }
}
close $file
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set file [open $out/vt.txt w]
puts $file "cells $cells"
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $file [format "%s %d %.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
close $file
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts "standard cells $cells, SLVT [format %.1f%% $slvt]"
if {$slvt > 32.0} {
    puts "ERROR: SLVT is [format %.1f%% $slvt] of the cells, over 32%"
    exit 1
}
