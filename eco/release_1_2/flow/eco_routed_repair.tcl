source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/eco_cells.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set results $::env(RESULTS_DIR)

# START
# Release 1.1's cells, which keep their widths, and the routed ECO's cells and nets, which the next
# partial reroute compares with.
source $results/6_eco_start.tcl
set release_cells $cells_before_eco
write_snapshot $results/6_eco_before.tcl
source $results/6_eco_before.tcl

# PARASITICS
# The routed ECO's own extraction, and placement estimates for what this session changes.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_eco.spef
}
eco_timing_summary "routed" func
est::set_parasitics_src placement

# REPAIR
# The cones that the ECO added came out of their first route up to 34 ps slower than their placement
# estimate (fit_pole's clamp and compare, in the development run), so setup is repaired once more on the
# routed database. With a margin of 10 ps the second route lost 6.5 ps of it again and ended at +4.4 ps,
# under the ECO's goal of +7.4 ps, so the margin is 20 ps. Rebuffering stopped here on a net whose guides
# reach one of its four pins (RSZ-0074), so this repair sizes, swaps and clones only.
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 20 -skip_buffering -skip_buffer_removal -verbose
utl::info FLW 1130 "ECO, routed: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair."

set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} continue
  set old_master [[ord::get_db] findMaster [lindex [dict get $release_cells $name] 0]]
  if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
    $inst swapMaster $old_master
    incr reverted
  }
}
utl::info FLW 1131 "ECO, routed: $reverted resized cells of release 1.1 given their old masters back."
eco_timing_summary "after the routed repair" func

# LEGALIZATION
# Only the ECO's cells that the repair made wider move. Every other cell is locked under its wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before_eco $name]} {
    set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before_eco $name] 0]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before_eco $name]} {
    $inst setPlacementStatus [dict get $status_before_eco $name]
  }
}
check_placement -verbose
global_route -end_incremental
write_db $results/6_eco_shift.odb
