read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO CELLS
# The cells that the ECO added carry its prefix, and the new flag register keeps its name.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::env(PICTURE_PREFIX)* $name] || [string match $::env(PICTURE_REGISTER)* $name]} {
        lappend added $inst
    }
}
if {![llength $added]} {
    error "No ECO cell found in $::env(PICTURE_DEF)."
}
foreach inst $added {
    gui::highlight_inst [$inst getName] 0
}
puts "ECO cells: [llength $added]"

# The area around the cells, with a margin, is drawn at the die picture's width.
set boxes [lmap inst $added {$inst getBBox}]
set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $dbu - 15.0}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $dbu + 15.0}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $dbu - 10.0}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $dbu + 10.0}]

set die [$block getDieArea]
set options [list -display_option {{Shape Types/Routing/Segments} false} -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {{Shape Types/Special Routing/Segments} false} \
    -display_option {{Shape Types/Special Routing/Vias} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {{Misc/Scale bar} false}]
file delete $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
    [expr {[$die yMax] / $dbu}]] -width 600 {*}$options $::env(PICTURE_PNG)
save_image -area [list $left $bottom $right $top] -width 600 {*}$options $::env(PICTURE_ZOOM_PNG)
foreach png [list $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)] {
    if {![file exists $png]} {
        error "No picture written to $png."
    }
}
