source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(START_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/eco_cells.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set results $::env(RESULTS_DIR)

# START
# Release 1.1's routed top is the start. Its cells and nets are recorded for the partial reroute, which
# routes what differs from them.
write_snapshot $results/6_eco_before.tcl
source $results/6_eco_before.tcl
source $results/eco_cones.tcl

# PARASITICS
# Kept nets are timed on release 1.1's final extraction, and every net that the ECO creates or changes
# on placement estimates, as in release 1.1's own ECO.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(START_RESULTS)/6_final.spef
}
eco_timing_summary "start" func
est::set_parasitics_src placement

remove_fillers
global_route -start_incremental

# KEPT NETS
# Flops and macros are found by their register names, without the type suffix that synthesis adds.
proc plain_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
  return $base
}

set kept_insts [dict create]
foreach inst [$block getInsts] {
  dict set kept_insts [plain_name [$inst getName]] $inst
}

proc kept_inst {name} {
  upvar #0 kept_insts kept_insts
  if {![dict exists $kept_insts $name]} {
    utl::error FLW 1101 "ECO: $name is not in release 1.1's database."
  }
  return [dict get $kept_insts $name]
}

# A port that drives only its input buffer is read behind the buffer, so the port keeps one load.
proc port_net {name} {
  upvar #0 block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1102 "ECO: port $name has no net."
  }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# NEW REGISTERS
# New flops are scan flops from the start, with the patched netlist's names.
set new_flops {}
set changed_flops {}
foreach entry $eco_flops {
  lassign $entry name master state d_net q_net clock
  if {$state eq "new"} {
    if {![regsub {^DFF([HL])QN(x[0-9]+_.*)$} $master {SDF\1\2} scan_name]} {
      utl::error FLW 1103 "ECO: $name is a $master, which has no scan twin."
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] [string map {[ \\[ ] \\]} $name]]
    dict set kept_insts [plain_name $name] $inst
    lappend new_flops $entry
  } else {
    lappend changed_flops $entry
  }
}

# NETS
set nets [dict create]
foreach entry $eco_boundary {
  lassign $entry net_name kind ref pin
  if {$kind eq "port"} {
    dict set nets $net_name [port_net $ref]
    continue
  }
  set iterm [[kept_inst $ref] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "eco_[string map {\\ {}} $ref]_$pin"]
  }
  dict set nets $net_name [$iterm getNet]
}

proc eco_net {name} {
  upvar #0 nets nets block block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

# NEW LOGIC
# Cone cells take the prefix eco_, because the patched netlist numbers its cells as release 1.1's did.
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_$name"]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_cells $inst
}

# CHANGED REGISTERS
set old_d_nets {}
foreach entry [concat $changed_flops $new_flops] {
  lassign $entry name master state d_net q_net clock
  set inst [kept_inst [plain_name $name]]
  set d_pin [$inst findITerm D]
  if {[$d_pin getNet] ne "NULL"} {
    lappend old_d_nets [$d_pin getNet]
    $d_pin disconnect
  }
  $d_pin connect [eco_net $d_net]
  if {$state eq "new"} {
    [$inst findITerm QN] connect [eco_net $q_net]
  }
}

# DEAD LOGIC
# Only cells that drove a replaced D input, and that now drive nothing, are removed.
set removed {}
proc remove_dead {net} {
  upvar #0 removed removed
  if {[$net getBTermCount] > 0 || [$net getFirstOutput] eq "NULL" || [$net getITermCount] > 1} {
    return
  }
  set inst [[$net getFirstOutput] getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm SI] ne "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}
foreach net $old_d_nets {
  remove_dead $net
}

# PLACEMENT
# Each new cell starts at the mean of the kept cells that it connects to, and cells that connect only to
# new cells at the mean of their neighbours. Legalization then moves only new cells.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moving [concat $new_cells [lmap entry $new_flops {kept_inst [plain_name [lindex $entry 0]]}]]
set position [dict create]
foreach inst $moving {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $moving $other_inst] < 0 && [$other_inst isPlaced]} {
        lappend points [inst_centre $other_inst]
      }
    }
  }
  if {[llength $points] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    dict set position $inst [list $x $y]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $moving {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $position $other_inst]} {
          lappend points [dict get $position $other_inst]
        }
      }
    }
    if {![dict exists $position $inst] && [llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
      dict set position $inst [list $x $y]
    }
  }
}
foreach inst $moving {
  if {![dict exists $position $inst]} {
    utl::error FLW 1104 "ECO: [$inst getName] connects to nothing placed."
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
  upvar #0 block block cells_before_eco cells_before_eco status_before_eco status_before_eco
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before_eco [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before_eco $name]} {
      $inst setPlacementStatus [dict get $status_before_eco $name]
    }
  }
}
legalize_new_cells

# CLOCK
# A new flop takes the clock net of the nearest flop that the patched netlist clocks from the same net,
# so it sits behind the same gate and on a leaf of the same tree.
foreach entry $new_flops {
  lassign $entry name master state d_net q_net clock
  set inst [kept_inst [plain_name $name]]
  lassign [inst_centre $inst] x y
  set best ""
  foreach neighbour [dict get $eco_clock_sinks $clock] {
    lassign [inst_centre [kept_inst $neighbour]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $neighbour
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1105 "ECO: $name has no flop on its clock net ($clock) in release 1.1's database."
  }
  [$inst findITerm CLK] connect [[[kept_inst $best] findITerm CLK] getNet]
  [$inst findITerm SE] connect [[[kept_inst $best] findITerm SE] getNet]
  utl::info FLW 1106 [format "ECO: %s clocked beside %s, %.1f um away." $name $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# SCAN
# The new flops join the top chain whose flop lies nearest to them, right after that flop, in order
# of a walk from one to the next. The chain listing gets them in the same place.
set listing [open $::env(START_RESULTS)/scan_chains.txt]
set chain_lines [split [string trim [read $listing]] "\n"]
close $listing
set remaining [lmap entry $new_flops {kept_inst [plain_name [lindex $entry 0]]}]
set best ""
# The listing's names carry the database's escapes, so its lines are split as text.
foreach line $chain_lines {
  regexp {^(\S+) (\S+) (\S+)$} $line -> chain place name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1107 "ECO: chain flop $name is not in the database."
  }
  lassign [inst_centre $inst] x y
  foreach new $remaining {
    lassign [inst_centre $new] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $line
      set best_distance $distance
    }
  }
}
regexp {^(\S+) (\S+) (\S+)$} $best -> chain place anchor_name
set order {}
set last [$block findInst $anchor_name]
while {[llength $remaining] > 0} {
  lassign [inst_centre $last] x y
  set next ""
  foreach new $remaining {
    lassign [inst_centre $new] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $new
      set next_distance $distance
    }
  }
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set last $next
}

set anchor [$block findInst $anchor_name]
set chain_net [[$anchor findITerm QN] getNet]
set follower ""
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set follower $iterm
  }
}
set previous $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
if {$follower ne ""} {
  $follower disconnect
  $follower connect $previous
} else {
  foreach bterm [$chain_net getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
}

set listing [open $results/scan_chains.txt w]
foreach line $chain_lines {
  regexp {^(\S+) (\S+) (\S+)$} $line -> line_chain line_place name
  if {$line_chain == $chain && $line_place > $place} {
    incr line_place [llength $order]
  }
  puts $listing "$line_chain $line_place $name"
  if {$line_chain == $chain && $line_place == $place} {
    set offset 0
    foreach inst $order {
      incr offset
      puts $listing "$chain [expr {$place + $offset}] [$inst getName]"
    }
  }
}
close $listing
utl::info FLW 1108 "ECO: [llength $order] new flops on chain $chain after $anchor_name."

# REPAIR
eco_timing_summary "after the netlist change" func
set cells_before [llength [$block getInsts]]
set ::env(SLEW_MARGIN) 20
if {[catch {repair_design_helper} message]} {
  utl::warn FLW 1109 "ECO: repair_design stopped: $message"
}
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -skip_buffer_removal
utl::info FLW 1110 "ECO, func: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repairs."

# Release 1.1's cells keep their places. A repair that gave one of them a wider master is undone, since
# it would have to move, while a threshold voltage swap, which keeps the width, stays.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before_eco $name]} continue
  set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before_eco $name] 0]]
  if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
    $inst swapMaster $old_master
    incr reverted
  }
}
utl::info FLW 1112 "ECO, func: $reverted resized cells of release 1.1 given their old masters back."
eco_timing_summary "after repair" func
legalize_new_cells
check_placement -verbose
global_route -end_incremental

# RECORD
set file [open $results/eco_changes.txt w]
foreach entry $removed {
  puts $file "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_eco [$inst getName]]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach entry $changed_flops {
  puts $file "rewired [[kept_inst [plain_name [lindex $entry 0]]] getName] D"
}
close $file
utl::info FLW 1111 "ECO: [llength $new_cells] cone cells and [llength $new_flops] flops added,\
 [llength $changed_flops] flops rewired, [llength $removed] dead cells removed."
write_db $results/6_eco_func.odb
