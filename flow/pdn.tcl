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
# allows, and its V6 cuts 34 nm apart, under the 45 nm it asks. The cuts are spread and the
# columns capped to keep both inside the rules.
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
