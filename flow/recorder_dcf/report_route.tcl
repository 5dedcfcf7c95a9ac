source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design [expr {[env_var_exists_and_non_empty DESIGN_ODB] ? $::env(DESIGN_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $design
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/top_route.txt w]

proc note {text} {
  upvar #0 summary summary
  puts $summary $text
  puts $text
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PARASITICS
# The routed database is extracted once and the result read for each corner, because a single read
# annotates only one corner.
set spef $::env(REPORTS_DIR)/top_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# TIMING
foreach corner $::env(CORNERS) {
  note [format "%-4s setup WNS %7.1f ps, TNS %8.1f ps; hold WNS %7.1f ps, TNS %8.1f ps (func)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/top_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $::env(REPORTS_DIR)/top_route_hold.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/top_route_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/top_route_hold.rpt

# CELLS
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_75t_SL [$master getName]]} {
    incr slvt
  }
}
note [format "top cells %d (%.0f um2, fill, taps and decaps aside), %d SLVT (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

# CLOCK
# Arrivals without derates: the latest at the slow corner, the earliest at the fast one. A tile's
# registers are reached after its pin by the mean of the clock tree paths in its views.
unset_timing_derate
source [file join [file dirname [info script]] tile_insertion.tcl]
set insertion(slow) [tile_insertion $::env(TILE_LIB_SLOW)]
set insertion(fast) [tile_insertion $::env(TILE_LIB_FAST)]

set tile_slow {}
set tile_fast {}
set sram_slow {}
set sram_fast {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [get_pins "[$inst getName]/clk"]
  if {[$master getName] eq "dcf_tile"} {
    lappend tile_slow [get_property $pin arrival_max_rise]
    lappend tile_fast [get_property $pin arrival_min_rise]
  } else {
    lappend sram_slow [get_property $pin arrival_max_rise]
    lappend sram_fast [get_property $pin arrival_min_rise]
  }
}
foreach clock {clk s_axi_aclk} {
  set slow {}
  set fast {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  set flops($clock) [list $slow $fast]
}
foreach corner {slow fast} index {0 1} {
  set tiles [lindex [list $tile_slow $tile_fast] $index]
  set srams [lindex [list $sram_slow $sram_fast] $index]
  set strip [lindex $flops(clk) $index]
  set bus [lindex $flops(s_axi_aclk) $index]
  note [format "%-4s clock: tile pins %.1f to %.1f ps, tile registers %.1f ps on average (insertion %.1f ps)" $corner \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] [expr {[mean $tiles] + $insertion($corner)}] $insertion($corner)]
  note [format "%-4s clock: clk flops %.1f ps on average, %.1f to %.1f ps; s_axi_aclk flops %.1f ps, %.1f to %.1f ps; SRAMs %.1f to %.1f ps" \
    $corner [mean $strip] [tcl::mathfunc::min {*}$strip] [tcl::mathfunc::max {*}$strip] \
    [mean $bus] [tcl::mathfunc::min {*}$bus] [tcl::mathfunc::max {*}$bus] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}

set port_buffer [$block findInst clk_port_buffer]
lassign [$port_buffer getLocation] x y
note [format "clk port buffer at %.3f %.3f um" [microns $x] [microns $y]]

# SRAM CHANNELS
# Each mirrored SRAM faces the channel east of it, and the upright one east of that channel faces it
# from the other side.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dcf_tile"} {
    lappend srams $inst
  }
}
set channel_of [dict create]
foreach inst $srams {
  if {[$inst getOrient] ne "MY"} continue
  set west_edge [[$inst getBBox] xMax]
  set partner {}
  foreach other $srams {
    set x [[$other getBBox] xMin]
    if {[$other getOrient] eq "R0" && $x > $west_edge && ($partner eq {} || $x < [[$partner getBBox] xMin])} {
      set partner $other
    }
  }
  set name [format "channel from x %.3f to %.3f um (%.3f um wide)" [microns $west_edge] [microns [[$partner getBBox] xMin]] \
    [microns [expr {[[$partner getBBox] xMin] - $west_edge}]]]
  dict set channel_of [$inst getName] $name
  dict set channel_of [$partner getName] $name
}

# HOLD BUFFERS
# A hold buffer counts by the endpoint of the worst hold path through it: the SRAM whose input it ends
# at, the scan inputs, the tile inputs, the crossings between clk and s_axi_aclk, or the paths inside one
# clock.
proc hold_class {inst} {
  upvar #0 channel_of channel_of
  # One path comes back for each path group, so the worst of them is taken.
  set path_end ""
  foreach path [find_timing_paths -path_delay min -through [get_pins "[$inst getName]/Y"] -group_path_count 1] {
    if {$path_end eq "" || [get_property $path slack] < [get_property $path_end slack]} {
      set path_end $path
    }
  }
  if {$path_end eq ""} {
    return "no path"
  }
  set pin [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {[get_property $pin is_port]} {
    return "output ports"
  }
  set end_inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $channel_of [$end_inst getName]]} {
    return [dict get $channel_of [$end_inst getName]]
  } elseif {[[$end_inst getMaster] getName] eq "dcf_tile"} {
    return "tile inputs"
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan inputs"
  } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return "from [get_name $start_clock] to [get_name $end_clock]"
  }
  return "inside one clock"
}

set hold_total 0
set hold_by [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_total
  dict incr hold_by [hold_class $inst]
}
note "hold buffers $hold_total"
foreach key [lsort [dict keys $hold_by]] {
  note "  [dict get $hold_by $key] $key"
}

# PICTURE
# Pins are far smaller than a pixel, so each is drawn as a square of 1.5 um. Signal wires get one colour
# a layer, and the clock's port buffer, trunk and feeds are drawn in the clock's colour over them.
proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set shapes_file $::env(REPORTS_DIR)/top_route_shapes.txt
set shapes [open $shapes_file w]
puts $shapes [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dcf_tile"} {
    set kind tile
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  puts $shapes [box_line $kind [$inst getBBox]]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set trunk {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
  set kind {}
  if {[regexp {^(clk_rise|clk_trunk_|clk_feed_)} [$net getName]]} {
    set kind clock
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} continue
      if {$kind eq "clock"} {
        lappend trunk [box_line clock $shape]
      } else {
        puts $shapes [box_line [[$shape getTechLayer] getName] $shape]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_port_buffer|clk_trunk_buffer_|clk_feed_buffer_)} [$inst getName]]} {
    lappend trunk [box_line clock [$inst getBBox]]
  }
}
puts $shapes [join $trunk "\n"]
source [file join [file dirname [info script]] .. common spares.tcl]
foreach line [spare_picture_lines] {
  puts $shapes $line
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set kind [expr {[$bterm getName] eq "clk" ? "clock" : "pin"}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $shapes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x - 0.75}] [expr {$y - 0.75}] [expr {$x + 0.75}] [expr {$y + 0.75}]]
  }
}
close $shapes
close $summary
exec -ignorestderr $::env(PYTHON_EXE) [file join [file dirname [info script]] .. common layout_image.py] $shapes_file \
  $::env(WORK_HOME)/recorder_dcf_routed.png
