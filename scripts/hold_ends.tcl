# Hold slack at FF of every end under 40 ps, on one database with the parasitics that
# HOLD_PARASITICS names (placement, global_route or extraction), written to HOLD_ENDS.
set study_odb $::env(HOLD_ODB)
set study_parasitics $::env(HOLD_PARASITICS)
set study_spef $::env(HOLD_ENDS).spef
source scripts/study_session.tcl
puts [format "%s: setup %.1f ps, hold %.1f ps" $::env(HOLD_PARASITICS) [worst_slack -max] [worst_slack -min]]

# ENDS
set out [open $::env(HOLD_ENDS) w]
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 300000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 40] {
    puts $out "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
}
close $out
