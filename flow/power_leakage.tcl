# The SRAM copies without power groups stand in for the kit's views, so that the figure holds the
# standard cells alone.
set ::env(MACRO_LIBS) $::env(SIGNOFF_MACRO_LIBS)
set view_corner ss
source flow/setup.tcl

read_verilog $::env(FINAL_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(FINAL_SPEF)

# Power is computed only on a clocked design, although leakage does not depend on it.
set ::clock_tree_built 1
if {[catch {read_constraints $::env(FUNC_SDC)} message]} {
    puts "FAIL power_leakage: $message"
    exit 1
}
set_propagated_clock [all_clocks]
report_power

# LEAKAGE BY INSTANCE
set out [open $::env(LEAKAGE_OUT).new w]
puts $out "corner\tSS"
puts $out "instance\tcell\tleakage_w"
set count 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} {
        continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $out "[get_full_name $inst]\t$cell\t$leakage"
    incr count
}
close $out
file rename -force $::env(LEAKAGE_OUT).new $::env(LEAKAGE_OUT)
puts "wrote $::env(LEAKAGE_OUT): $count instances"
