# Setup and hold of an ECO step on its own extraction, one corner a session
# (CORNER=SS or FF), as sign-off times them
source flow/settings.tcl

set corner $::env(CORNER)
set parasitics $::env(ECO_CHECK_PARASITICS)
set out $::env(ECO_OUT)

read_db $out/$design.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files $corner] $macro_libs] {
    read_liberty $lib
}
set report [open $out/timing_$corner.txt w]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc constraints/$design.sdc
    read_spef $parasitics/$corner.spef
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $report [format "%s %s setup %.2f hold %.2f" $mode $corner $setup $hold]
    puts [format "eco_timing: %s %s setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
}
close $report
report_checks -path_delay max -group_path_count 3 -format summary
report_checks -path_delay min -group_path_count 3 -format summary
