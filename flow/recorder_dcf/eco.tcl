source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS
# The routed wires are not extracted in this session. Extraction reorders every wire in memory, and the
# detailed router then sees broken wires on nets that it must keep. The final stage extracted this
# database in a session of its own, so its SPEF is read instead.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/6_final.odb]} {
  utl::error FLW 984 "ECO: $spef is missing or older than 6_final.odb."
}

# Each mode is reported at every corner. The SPEF is read after the SDC, because the timer keeps the
# reduced nets that it had when the SDC set the loads. The functional SDC is read last.
proc timing_summary {label spef} {
  foreach mode {shift func} {
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    foreach corner $::env(CORNERS) {
      utl::info FLW 981 [format "ECO %s, %s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
        $label $mode $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    utl::info FLW 985 [format "ECO %s, %s: %d setup and %d hold endpoints failing, %d pins over their slew limit" \
      $label $mode [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
  }
}
timing_summary "before" $spef

# Nets that the repair creates or changes get placement estimates, while every other net keeps its
# SPEF. With no source of estimates the repair sized its slew buffers as if their new nets had no wire
# (EST-0027), and three pins stayed over the slew limit after routing. estimate_parasitics on top of
# the SPEF stopped the repair (EST-0104).
est::set_parasitics_src placement

# CELLS AND NETS BEFORE THE REPAIR
# An instance counts as changed when it is new, moved, or given a master whose pins or obstructions
# differ. A threshold voltage swap keeps the layout of the cell, so its wires stay.
proc layer_name {box} {
  set layer [$box getTechLayer]
  return [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
}

proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list OBS [layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc cell_state {inst} {
  upvar #0 footprints footprints
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    dict set footprints $name [footprint $master]
  }
  return [list [dict get $footprints $name] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set footprints [dict create]
set cells_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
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

# A full reroute after the repair moved paths by a few ps, so setup is repaired to a margin of 10 ps.
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -skip_buffer_removal

# The functional SDC holds scan_en low, so the scan paths get their hold repair from the shift SDC.
# The functional SDC is read last, since the final stage writes the constraints of this session.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper -hold -skip_buffer_removal
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# LEGALIZATION
# Only new cells and cells with a new footprint may move. Every other cell is locked under its wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex [cell_state $inst] 0]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose
global_route -end_incremental

# CHANGED NETS
# A changed net loses its wire and is routed again from its new guides. Every other net keeps its
# wire, which the detailed router leaves alone in its first passes.
set changed_cells [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    dict set changed_cells $name 1
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    incr new_nets
    set changed 1
  } else {
    set changed [expr {[dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 982 "ECO: [dict size $changed_cells] cells changed ($new_cells new), $rerouted nets to route ($new_nets new)."

# ROUTING
# The stage routes every signal net again by default. The partial reroute (ECO_INCREMENTAL=1) removes
# only the wires near the changed cells, but on this outline its detailed route stopped with DRT-1231
# (a scan enable pin without an access point, on a flop beside the slew buffer that drives it) within
# 2 um and within 6 um alike. A second detailed route in the same session after such a stop ended with
# 238 markers that no further pass removed, so a stopped attempt ends the stage.
proc destroy_wires_near {reach} {
  upvar #0 block block changed_cells changed_cells
  set reach [ord::microns_to_dbu $reach]
  set boxes {}
  foreach name [dict keys $changed_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set destroyed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  return $destroyed
}

proc destroy_all_wires {} {
  upvar #0 block block
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

if {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL) eq "1"} {
  set attempt "destroy_wires_near 2.0"
} else {
  set attempt destroy_all_wires
}
set destroyed [{*}$attempt]
utl::info FLW 989 "ECO: $attempt removed the wires of $destroyed more nets."

# BLOCKED PINS
# A partial reroute can stop with DRT-1231 on a pin of a net that kept its wire. The make target then
# lists that pin and runs the stage again, and the pin's net loses its wire as well.
set blocked_file $::env(RESULTS_DIR)/6_eco_blocked_pins.txt
if {$attempt ne "destroy_all_wires" && [file exists $blocked_file]} {
  set file [open $blocked_file]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  foreach name $names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 992 "ECO: blocked pin $name is not in the database."
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 993 "ECO: blocked pin $name, net [$net getName] routed again."
  }
}
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} {
  utl::error FLW 991 "ECO: the detailed route stopped with $message."
}
set markers [drt::detailed_route_num_drvs]
utl::info FLW 986 "ECO: $markers routing violations after the detailed route."
if {$markers > 0} {
  utl::error FLW 987 "ECO: the detailed route ended with $markers violations."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 988 "ECO: the design has unrouted nets after the detailed route."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database is written ahead of the extraction below, which reorders the wires in memory.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER THE ECO
set spef $::env(RESULTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
timing_summary "after" $spef
