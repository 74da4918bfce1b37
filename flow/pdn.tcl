# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps feed the rails through via stacks. M8 runs only over the macro row: M8 lies
# along the M1 rails, so an M8 strap in the logic band would cut the other net's rails off
# their stacks.
set rail_width 0.018
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end] -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width \
    -pitch $strap_pitch -offset $strap_offset
# A stack sized to the whole strap leaves M7 pads 1.6 um wide, over the 0.64 um that the DRC deck
# allows, and its V6 cuts 34 nm apart, under the 45 nm it asks. Each stack is one cut wide, as
# the rail drop estimate takes it.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# MACRO GRID
# M5 straps cross the macros' M4 supply pins and climb to M8 straps, which meet M9.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_width -pitch $macro_m8_pitch -offset [expr {$macro_m8_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# V1 KEEP-OUT
# The DRC deck asks 30 nm corner to corner between V1 cuts whose M2 ends less than 5 nm past them,
# a rule that the router does not know. A V1 blockage around each stack's cut keeps the cuts of
# signal wires that far away.
set v1_layer [[ord::get_db_tech] findLayer V1]
set v1_reach [expr {round((0.009 + $v1_keepout) * [$block getDbUnitsPerMicron])}]
set v1_blockages 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via1_2_* [[$box getBlockVia] getName]]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbObstruction_create $block $v1_layer [expr {$x - $v1_reach}] [expr {$y - $v1_reach}] \
                [expr {$x + $v1_reach}] [expr {$y + $v1_reach}]
            incr v1_blockages
        }
    }
}
puts "$v1_blockages V1 blockages around the supply stacks"
