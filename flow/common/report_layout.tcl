source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DESIGN_ODB)

source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# The extracted SPEF is read once for each corner, since one read_spef for several corners left
# the fast corner's hold a few ps off sign-off's.
set corners $::env(CORNERS)
proc annotate { } {
  if { [env_var_exists_and_non_empty REPORT_SPEF] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPORT_SPEF)
    }
    return "extracted"
  } elseif { [grt::have_routes] } {
    estimate_parasitics -global_routing
    return "global route"
  }
  estimate_parasitics -placement
  return "placement"
}

# CONSTRAINTS
# The SDC is read on the annotated tree, so that each port budget hangs on the register nearest the
# mean arrival, and the parasitics are annotated again afterwards, since the timer keeps the reduced
# nets that it had when the SDC set the loads. A placed database has no tree yet, so its clock stays
# ideal.
set stage [file rootname [file tail $::env(DESIGN_ODB)]]
annotate
if { ![string match 3_* $stage] } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
set parasitics [annotate]

set block [ord::get_db_block]
set output $::env(OUTPUT_DIR)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
file mkdir $output
set summary [open $output/summary_$mode.txt w]
puts $summary "$stage, [file tail $::env(REPORT_SDC)], $parasitics parasitics"

# CELLS
set kinds [dict create cells 0 taps 0 flops 0 clock_gates 0 buffers 0 clock_buffers 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if { [$master getType] eq "CORE_WELLTAP" } {
    dict incr kinds taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if { [$master isBlock] || [$master getType] ni {CORE} } {
    continue
  }
  dict incr kinds cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  set name [$master getName]
  if { [$master findMTerm SI] ne "NULL" } {
    dict incr kinds flops
  } elseif { [string match ICG* $name] } {
    dict incr kinds clock_gates
  } elseif { [$inst getSourceType] eq "TIMING" && [[$inst findITerm Y] getNet] ne "NULL"
             && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK" } {
    dict incr kinds clock_buffers
  } elseif { [regexp {^(BUF|INV|HB)} $name] } {
    dict incr kinds buffers
  }
  if { [string match *_SL $name] } {
    dict incr kinds slvt
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts $summary [format "cells %d (%.0f um2): %d scan flops, %d clock gates, %d clock buffers, %d other buffers and inverters, %d SLVT (%.1f%%)" \
  [dict get $kinds cells] [dict get $areas cells] [dict get $kinds flops] [dict get $kinds clock_gates] \
  [dict get $kinds clock_buffers] [dict get $kinds buffers] [dict get $kinds slvt] \
  [expr {100.0 * [dict get $kinds slvt] / [dict get $kinds cells]}]]
puts $summary [format "taps %d (%.0f um2)" [dict get $kinds taps] [dict get $areas taps]]
puts $summary [format "utilization %.1f%% of the core, cells and taps" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $core_area}]]

# TIMING
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.0f ps; hold WNS %.1f ps, TNS %.0f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  report_checks -path_delay max -scenes $corner -group_path_count 200 -endpoint_path_count 1 -format end \
    > $output/setup_endpoints_${mode}_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1 -format end \
    > $output/hold_endpoints_${mode}_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $output/setup_paths_${mode}_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $output/hold_paths_${mode}_$corner.rpt
}

# CLOCK TREE
# Insertion delay is the mean arrival of the active edge at the registers, from the clock pin.
if { [info exists ::clock_tree_built] } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    dict for {pin times} [dict get [::clock_arrival::latencies] $name] {
      dict for {corner time} $times {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner times} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $summary [format "%s: clock %s at %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
        $corner $name [llength $times] $mean $low $high [expr {$high - $low}]]
    }
  }
}
close $summary
puts [read [open $output/summary_$mode.txt]]

# PICTURE
# The GUI cannot save an image without a display, so KLayout draws the outlines instead. Pins are far
# smaller than a pixel, so each is drawn as a square of 1.5 um. A routed database adds its signal
# wires, one colour a layer.
proc microns_box { kind box } {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

if { ![env_var_equals REPORT_PICTURE 0] } {
  set shapes_file $output/$::env(DESIGN_NAME)_${stage}_shapes.txt
  set shapes [open $shapes_file w]
  puts $shapes [microns_box die $die]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set kind sram
    } elseif { [$master getType] eq "CORE_WELLTAP" } {
      set kind tap
    } elseif { [$master isFiller] } {
      continue
    } else {
      set kind cell
    }
    puts $shapes [microns_box $kind [$inst getBBox]]
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getSigType] in {POWER GROUND} || $wire eq "NULL" } {
      continue
    }
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $segment] } {
        set shape [$segment cget -shape]
        if { [$shape isVia] } {
          continue
        }
        puts $shapes [microns_box [[$shape getTechLayer] getName] $shape]
      }
    }
  }

  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set kind [expr {[$bterm getName] eq "clk" ? "clock" : "pin"}]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      puts $shapes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x - 0.75}] [expr {$y - 0.75}] [expr {$x + 0.75}] [expr {$y + 0.75}]]
    }
  }
  source [file join [file dirname [info script]] spares.tcl]
  foreach line [spare_picture_lines] {
    puts $shapes $line
  }
  close $shapes
  # KLayout's Python can print Qt notices on its error stream, so only its exit status counts.
  exec -ignorestderr $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] $shapes_file \
    $output/$::env(DESIGN_NAME)_$stage.png
}
