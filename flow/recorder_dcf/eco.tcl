source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted and read for each corner, so that the repairs see the slack that
# sign-off sees to within a few ps.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 981 [format "Before the ECO: setup %.1f ps at slow, hold %.1f ps at fast." \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# REPAIR
# Only the new and resized cells may move, so every other cell is locked around the legalization.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# Sign-off found eight feeder nets 6 to 61 ps over the 320 ps slew limit at SS, which this session's
# timing did not flag, so the electrical repair works to a 20% margin. In the tile's ECO repair_design
# once stopped on a net whose guides reach only one of its pins (RSZ-0074), so such a stop is reported
# and the repair goes on. Buffer removal is left out for the same reason.
set ::env(SLEW_MARGIN) 20
if {[catch {repair_design_helper} message]} {
  utl::warn FLW 983 "ECO: repair_design stopped: $message"
}
repair_timing_helper -skip_buffer_removal

# The functional SDC holds scan_en low, so the scan paths get their hold repair from the shift SDC.
# The functional SDC is read last, since the final stage writes the constraints of this session.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper -hold -skip_buffer_removal
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [lindex [dict get $places [$inst getName]] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $places [$inst getName]] 2]
  }
}

# Every signal wire is removed, and the whole top is routed again from its guides. Routing only the
# 374 nets of the first repair around the old wires reached 220,000 markers at 30% of the first pass,
# and the router then crashed (signal 11).
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 982 "ECO: $rerouted nets to route again."

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
