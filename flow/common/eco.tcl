source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)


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

set hold_margin [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]
proc slack_summary { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.0f ps; hold WNS %.1f ps, TNS %.0f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
slack_summary "routed"

# REPAIR
# Only a setup miss, or hold below the flow's margin, starts a repair. Otherwise the routed database
# goes to the final stage as it is.
set block [ord::get_db_block]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if { $setup_slack < 0 || $hold_slack < $hold_margin } {
  remove_fillers

  # Nets that the repair leaves keep their SPEF parasitics and their guides. Buffer removal is left
  # out, because the global router, started from the routed database's guides, could not estimate a
  # net without its placement buffer (RSZ-0074 on a net of 66 pins).
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing_helper -skip_buffer_removal
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # Every signal wire is removed and the design is routed again from its guides. With the old wires
  # left in, the detailed router reported 196,000 markers a third of the way through its first pass,
  # against 3,700 at the end of that pass from a clean start.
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

  # Timing of the repaired database, on a fresh extraction.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
  slack_summary "repaired"
} else {
  puts "eco: nothing to repair"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
