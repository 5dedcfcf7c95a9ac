source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)

# The nets that a repair changes are estimated from their placement. Estimates from the routed
# database's guides lost pins of changed nets (RSZ-0074).
estimate_parasitics -placement

# EXTRACTION
# wire_rc.tcl has given the vias their resistance, which the extraction rules lack.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef

proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# CONSTRAINTS
# The SDC is read on the extracted tree, so that each port budget hangs on the register nearest the
# mean arrival of the routed clock. The routed database carries no SDC of its own, because an input
# delay with a reference pin can't be replaced. The SPEF is read again afterwards, since the timer
# keeps the reduced nets that it had when the SDC set the loads.
read_parasitics $spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] flow.sdc]
read_parasitics $spef

# The whole design is routed again after a repair, which moved the worst setup path by up to 4 ps, so
# setup is repaired to a margin of 10 ps, above the 8.4 ps that the tile signed off with on its first
# outline. Hold keeps the flow's margin.
set ::env(SETUP_SLACK_MARGIN) 10
set setup_margin [sta::time_ui_sta $::env(SETUP_SLACK_MARGIN)]
set hold_margin [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]
proc timing_summary { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.0f ps; hold WNS %.1f ps, TNS %.0f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "eco: $label, [sta::max_slew_violation_count] pins over their slew limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
}
timing_summary "routed"

# REPAIR
# Only slack below a margin, or a pin over its slew or capacitance limit, starts a repair. Otherwise
# the routed database goes to the final stage as it is.
set block [ord::get_db_block]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set overloaded [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if { $setup_slack < $setup_margin || $hold_slack < $hold_margin || $overloaded > 0 } {
  remove_fillers

  # The repair runs inside an incremental global route, since every cell swap reports its nets to the
  # router, which crashed without one (signal 11 in addDirtyNet). Buffer removal is left out, because
  # the router could not estimate a net without its placement buffer (RSZ-0074 on a net of 66 pins).
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing_helper -skip_buffer_removal

  # repair_design is left out. Inside the incremental route it stopped on a net whose guides reach
  # only one of its two pins (RSZ-0074). The repaired summary below counts the pins over their limits.
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # Every signal wire is removed, and the whole tile is routed again from its guides. With the old
  # wires left in, the detailed router reported 196,000 markers a third of the way through its first
  # pass, against 3,700 at the end of that pass from a clean start.
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if { ![design_is_routed] } {
    error "eco: the design has unrouted nets after the repair"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # The database is written ahead of the extraction, which drops the router's patches.
  write_db $::env(RESULTS_DIR)/5_route.odb

  # Timing of the repaired database, on a fresh extraction.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
  timing_summary "repaired"
} else {
  # The first extraction has dropped the router's patches from this session, so the routed
  # database goes on as its file.
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
