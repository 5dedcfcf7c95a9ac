# ECO RECORD
# Lists what the ECO changed in release 1.1's routed top, for the release record: release 1.1's cells that
# the ECO removed or gave another master, the new flops, the new hold buffers by endpoint, and the nets
# that the freeing rule of the partial reroute reaches on the final database. It reads release 1.1's
# snapshot that the netlist session wrote (6_eco_start.tcl) and the ECO's final database with its
# extraction, in the functional mode at both corners. It writes tab-separated tables for
# runs/run_record.py and changes no database. It is not part of the layout.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join $::env(TOP_FLOW_DIR) eco_cells.tcl]
source $::env(RESULTS_DIR)/6_eco_start.tcl
set block [ord::get_db_block]
set out_dir $::env(RECORD_DIR)
file mkdir $out_dir

proc table_file {name header} {
  upvar #0 out_dir out_dir
  set file [open [file join $out_dir $name] w]
  puts $file [join $header "\t"]
  return $file
}

# The search gives the worst path of each path group, so the worst of those is taken.
proc worst_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc worst_through {inst delay corner} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$pins eq {}} {
    return [list none - -]
  }
  set path_end [worst_of [find_timing_paths -path_delay $delay -corner $corner -through $pins -group_path_count 1]]
  if {$path_end eq ""} {
    return [list none - -]
  }
  return [list [format "%.1f" [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# RELEASE 1.1'S CELLS
# A kept cell with another master is resized: a threshold voltage swap when only the master's threshold
# voltage suffix differs, else a size.
# Each row gives the worst setup path at SS and the worst hold path at FF through the cell's output now.
set resized [table_file eco_resized.tsv {cell old_master new_master kind moved setup_slack_ps setup_start setup_end hold_slack_ps}]
set removed [table_file eco_removed.tsv {cell master}]
# Fill, decap and tap cells are laid anew around the change, so only logic cells and macros are listed.
proc is_logic {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {$master ne "NULL" && ([$master isBlock] || [$master getType] eq "CORE")}]
}
set kept 0
dict for {name state} $cells_before_eco {
  set inst [$block findInst $name]
  lassign $state old_master old_location old_orient
  if {![is_logic $old_master]} continue
  if {$inst eq "NULL"} {
    puts $removed "$name\t$old_master"
    continue
  }
  incr kept
  set new_master [[$inst getMaster] getName]
  set moved [expr {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient ? "yes" : "no"}]
  if {$new_master eq $old_master} {
    if {$moved eq "yes"} {
      puts $resized "$name\t$old_master\t$new_master\tmoved only\tyes\t-\t-\t-\t-"
    }
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_base
  regsub {_ASAP7_75t_[A-Z]+$} $new_master {} new_base
  set kind [expr {$old_base eq $new_base ? "threshold voltage swap" : "size"}]
  lassign [worst_through $inst max slow] setup_slack setup_start setup_end
  lassign [worst_through $inst min fast] hold_slack
  puts $resized "$name\t$old_master\t$new_master\t$kind\t$moved\t$setup_slack\t$setup_start\t$setup_end\t$hold_slack"
}
close $resized
close $removed

# SRAM CHANNELS AND HOLD CLASSES
# As the top's route report classes hold buffers: by the endpoint of the worst hold path through each.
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
  set channel [format "channel from x %.3f to %.3f um" [ord::dbu_to_microns $west_edge] \
    [ord::dbu_to_microns [[$partner getBBox] xMin]]]
  dict set channel_of [$inst getName] $channel
  dict set channel_of [$partner getName] $channel
}

proc hold_class {inst} {
  upvar #0 channel_of channel_of
  set path_end [worst_of [find_timing_paths -path_delay min -through [get_pins "[$inst getName]/Y"] -group_path_count 1]]
  if {$path_end eq ""} {
    return [list "no path" - -]
  }
  set pin [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set slack [format "%.1f" [get_property $path_end slack]]
  set end_name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list "output ports" $end_name $slack]
  }
  set end_inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $channel_of [$end_inst getName]]} {
    return [list [dict get $channel_of [$end_inst getName]] $end_name $slack]
  } elseif {[[$end_inst getMaster] getName] eq "dcf_tile"} {
    return [list "tile inputs" $end_name $slack]
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    return [list "scan inputs" $end_name $slack]
  } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return [list "from [get_name $start_clock] to [get_name $end_clock]" $end_name $slack]
  }
  return [list "inside one clock" $end_name $slack]
}

# NEW CELLS
set added [table_file eco_added.tsv {cell master kind hold_class hold_endpoint hold_slack_ps}]
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $cells_before_eco $name]} {
    if {[is_logic [$master getName]] && [cell_state $inst] ne [dict get $cells_before_eco $name]} {
      dict set changed_cells $name 1
    }
    continue
  }
  if {![is_logic [$master getName]]} continue
  dict set changed_cells $name 1
  set master_name [$master getName]
  if {[string match hold* $name]} {
    lassign [hold_class $inst] class endpoint slack
    puts $added "$name\t$master_name\thold buffer\t$class\t$endpoint\t$slack"
  } elseif {[string match {SDF*} $master_name] || [string match {DFF*} $master_name]} {
    puts $added "$name\t$master_name\tflop\t-\t-\t-"
  } else {
    puts $added "$name\t$master_name\tother\t-\t-\t-"
  }
}
close $added

# NETS
# The partial reroute frees each changed net and each net with a pin on a changed cell or on a cell within
# 3 um of one. Counted here on the final placement, with every cell that either reroute changed.
set reach [ord::microns_to_dbu 3.0]
set boxes {}
foreach name [dict keys $changed_cells] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_logic [[$inst getMaster] getName]] || [dict exists $changed_cells [$inst getName]]} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict set neighbours [$inst getName] 1
      break
    }
  }
}
set nets [table_file eco_nets.tsv {class nets}]
set counts [dict create new 0 "pins changed" 0 "pin on a changed cell" 0 "pin on a cell within 3 um only" 0 kept 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before_eco $name]} {
    dict incr counts new
    continue
  }
  if {[dict get $pins_before_eco $name] ne [net_pins $net]} {
    dict incr counts "pins changed"
    continue
  }
  set class kept
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $changed_cells $inst_name]} {
      set class "pin on a changed cell"
      break
    } elseif {[dict exists $neighbours $inst_name]} {
      set class "pin on a cell within 3 um only"
    }
  }
  dict incr counts $class
}
dict for {class count} $counts {
  puts $nets "$class\t$count"
}
puts $nets "changed cells\t[dict size $changed_cells]"
puts $nets "cells within 3 um\t[dict size $neighbours]"
close $nets
utl::info FLW 1140 "ECO record: $kept of release 1.1's cells kept, [dict size $changed_cells] cells changed or new, [dict size $neighbours] within 3 um; tables in $out_dir."
