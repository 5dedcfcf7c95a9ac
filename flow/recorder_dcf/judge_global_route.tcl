source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# LIMITS
# Detailed routing takes most of the run, so it starts only when global route leaves timing nearly
# met. Routed setup has come out 20 to 45 ps better than at global route on this kit, and hold
# hardly moves, so setup may miss by 20 ps here and hold by 2 ps.
set setup_limit -20.0
set hold_limit -2.0

# Overflow stops the global route step itself, so a database here has none.
set failures {}
set setup [worst_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold [worst_slack -min -corner fast]
utl::info FLW 971 [format "Global route: setup %.1f ps at slow, hold %.1f ps at fast and %.1f ps at slow, setup TNS %.0f ps." \
  $setup $hold $hold_slow [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end

if {$setup < $setup_limit} {
  lappend failures [format "setup %.1f ps is below %.1f ps" $setup $setup_limit]
}
if {min($hold, $hold_slow) < $hold_limit} {
  lappend failures [format "hold %.1f ps is below %.1f ps" [expr {min($hold, $hold_slow)}] $hold_limit]
}
if {[llength $failures]} {
  utl::error FLW 972 "Global route is not ready for detailed routing: [join $failures {, }]."
}
utl::info FLW 973 "Global route is ready for detailed routing."
