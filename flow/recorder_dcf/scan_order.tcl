# The POST_CTS hook sources this file inside a procedure, so what the procedures below share is global.
global block scan_in_base scan_out_base scan_group scan_arrival clock_root_of
set block [ord::get_db_block]
lassign $::env(SCAN_CHAIN_PORTS) scan_in_base scan_out_base

# A hop may run up to this much into a later clock, where the flop's own clock to output covers it.
set scan_skew_tolerance 3.0

proc scan_output_net {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [[$inst findITerm [$mterm getName]] getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The SI pins and the scan_out port that a net reaches, through buffers.
proc scan_loads {net} {
  global scan_out_base
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "${scan_out_base}\\\[*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# CHAINS
# Each chain is traced from its scan_in port to its scan_out port, so that the order comes from the
# netlist and not from a listing that an earlier run of this stage may have rewritten.
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp "^${scan_in_base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> chain] && [$bterm getNet] ne "NULL"} {
    set loads [scan_loads [$bterm getNet]]
    if {[llength $loads] == 1 && [[lindex $loads 0] getName] ne "${scan_out_base}\[$chain\]"} {
      lappend chains $chain
    }
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  utl::error FLW 970 "No scan chain starts at a $scan_in_base port."
}

foreach chain $chains {
  set order {}
  set loads [scan_loads [[$block findBTerm "${scan_in_base}\[$chain\]"] getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      utl::error FLW 971 "Chain $chain branches or breaks after [llength $order] flops."
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} break
    lappend order [$load getInst]
    set loads [scan_loads [scan_output_net [$load getInst]]]
  }
  if {[$load getName] ne "${scan_out_base}\[$chain\]"} {
    utl::error FLW 972 "Chain $chain ends at [$load getName]."
  }
  set chain_order($chain) $order
  set head_net($chain) [[[lindex $order 0] findITerm SI] getNet]
}

# CLOCK ARRIVALS
# Flops are grouped by the clock net at their pins, which is one leaf buffer of the tree, and by the
# clock port above it. The arrival is the earliest at the fast corner, where hold is decided.
proc clock_root {net} {
  global clock_root_of
  set name [$net getName]
  if {![info exists clock_root_of($name)]} {
    set driver [$net getFirstOutput]
    if {[$net getBTermCount]} {
      set clock_root_of($name) [[lindex [$net getBTerms] 0] getName]
    } elseif {$driver eq "NULL"} {
      set clock_root_of($name) $name
    } else {
      set inst [$driver getInst]
      set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
      set clock_root_of($name) [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? $name : [clock_root [$input getNet]]}]
    }
  }
  return $clock_root_of($name)
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_wire {insts} {
  set wire 0
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    set wire [expr {$wire + [manhattan [flop_centre $from] [flop_centre $to]]}]
  }
  return [ord::dbu_to_microns $wire]
}

unset_timing_derate
estimate_parasitics -placement
foreach chain $chains {
  foreach inst $chain_order($chain) {
    set clock_net [[$inst findITerm CLK] getNet]
    set scan_group($inst) [list [clock_root $clock_net] [$clock_net getName]]
    set scan_arrival($inst) [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
  }
}

# The worst hop of a chain: the most that a flop's clock is later than its predecessor's, a step
# between clock ports counted apart.
proc hop_report {insts} {
  global scan_group scan_arrival
  set worst -1e9
  set crossings 0
  set groups 0
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    if {$scan_group($from) eq $scan_group($to)} continue
    incr groups
    if {[lindex $scan_group($from) 0] ne [lindex $scan_group($to) 0]} {
      incr crossings
    } else {
      set worst [expr {max($worst, $scan_arrival($to) - $scan_arrival($from))}]
    }
  }
  return [format "%d hops between leaf groups, %d between clocks, latest hop %+.1f ps" $groups $crossings $worst]
}

# UNITS
# A synchronizer's first stage stays right before its second, so the two move as one unit, placed
# with the group of the first stage.
set synchronizers [env_var_or_empty SCAN_SYNCHRONIZERS]
foreach chain $chains {
  set units {}
  set insts $chain_order($chain)
  for {set i 0} {$i < [llength $insts]} {incr i} {
    set inst [lindex $insts $i]
    set unit [list $inst]
    foreach pattern $synchronizers {
      if {[string match $pattern [$inst getName]] && $i + 1 < [llength $insts]} {
        incr i
        lappend unit [lindex $insts $i]
        break
      }
    }
    lappend units $unit
  }
  set chain_units($chain) $units
}

# ORDER
# Within a clock port, the leaf groups follow each other from the latest arrival to the earliest, so
# that every hop between groups runs from a later clock to an earlier one. Among the groups that are
# within the tolerance of the latest left, the nearest is taken, and inside a group every next unit is
# the nearest one. This leaves one hop per chain between the clock ports, from the earliest flop of
# the first port to the latest of the second, and the order of the ports that makes it the shortest
# is the one by the sum of their earliest and latest arrivals.
proc group_arrival {units} {
  global scan_arrival
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + $scan_arrival([lindex $unit 0])}]
  }
  return [expr {$sum / [llength $units]}]
}

proc nearest_unit {units position} {
  set best {}
  foreach unit $units {
    set cost [manhattan [flop_centre [lindex $unit 0]] $position]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $unit]
    }
  }
  return $best
}

proc order_port {units position tolerance} {
  global scan_group
  set members [dict create]
  foreach unit $units {
    dict lappend members [lindex $scan_group([lindex $unit 0]) 1] $unit
  }
  set order {}
  while {[dict size $members]} {
    set latest [tcl::mathfunc::max {*}[lmap key [dict keys $members] {group_arrival [dict get $members $key]}]]
    set best {}
    dict for {key group_units} $members {
      if {[group_arrival $group_units] < $latest - $tolerance} continue
      set cost [lindex [nearest_unit $group_units $position] 0]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $key]
      }
    }
    set left [dict get $members [lindex $best 1]]
    dict unset members [lindex $best 1]
    while {[llength $left]} {
      set unit [lindex [nearest_unit $left $position] 1]
      lappend order $unit
      set left [lsearch -all -inline -not -exact $left $unit]
      set position [flop_centre [lindex $unit end]]
    }
  }
  return $order
}

foreach chain $chains {
  set ports [dict create]
  foreach unit $chain_units($chain) {
    dict lappend ports [lindex $scan_group([lindex $unit 0]) 0] $unit
  }
  set keyed {}
  dict for {port units} $ports {
    set times [lmap unit $units {set ::scan_arrival([lindex $unit 0])}]
    lappend keyed [list [expr {[tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]}] $port]
  }
  set position [flop_centre [lindex $chain_order($chain) 0]]
  set bterm [$block findBTerm "${scan_in_base}\[$chain\]"]
  if {[llength [$bterm getBPins]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set part [order_port [dict get $ports [lindex $entry 1]] $position $scan_skew_tolerance]
    lappend order {*}$part
    set position [flop_centre [lindex $part end end]]
  }
  set new_order($chain) [concat {*}$order]
  if {[llength $new_order($chain)] != [llength $chain_order($chain)]} {
    utl::error FLW 973 "Chain $chain would change its length."
  }
}

# STITCHING
# The scan_in net and the load that leads to scan_out stay, and every SI pin between them is
# connected again. Buffers that placement put on an old hop and that now drive nothing are removed.
proc remove_dead_buffers {net} {
  global block
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1 && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![is_buffer $inst]} return
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# The source of every input pin and output port, traced back through buffers, so that the stitching can
# be held to the SI pins and the scan_out feeds. A first version walked back from scan_out through a
# buffer that also fed the correlation SRAM's addr_in[3], rewired it, and the final netlist failed
# equivalence and the bench.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_drivers {} {
  global block
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {[is_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" [source_of [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    dict set drivers [$bterm getName] [source_of [$bterm getNet]]
  }
  return $drivers
}
set drivers_before [pin_drivers]

# The scan_out port is fed again through the buffers between it and the old last flop, as far back as
# a net that feeds nothing else.
set listing [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
foreach chain $chains {
  set old_last [lindex $chain_order($chain) end]
  set sink [$block findBTerm "${scan_out_base}\[$chain\]"]
  while {[[$sink getNet] getFirstOutput] ne "NULL" && [[[$sink getNet] getFirstOutput] getInst] ne $old_last} {
    set net [$sink getNet]
    if {[$net getITermCount] + [$net getBTermCount] != 2} break
    set sink [[[$net getFirstOutput] getInst] findITerm A]
  }

  set old_nets {}
  foreach inst $chain_order($chain) {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  set previous $head_net($chain)
  set place 0
  foreach inst $new_order($chain) {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
    puts $listing "$chain $place [$inst getName]"
    incr place
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  foreach net [concat $old_nets [list $old_net]] {
    remove_dead_buffers $net
  }
  utl::info FLW 974 [format "Scan chain %d: %d flops, %.0f um before, %s; %.0f um after, %s." $chain $place \
    [chain_wire $chain_order($chain)] [hop_report $chain_order($chain)] \
    [chain_wire $new_order($chain)] [hop_report $new_order($chain)]]
}
close $listing

# Only SI pins and the scan_out ports may have a new source. Buffers are traced through.
set drivers_after [pin_drivers]
set moved 0
dict for {pin driver} $drivers_before {
  if {[string match */SI $pin] || [string match "${scan_out_base}\\\[*" $pin] || ![dict exists $drivers_after $pin]} continue
  if {[dict get $drivers_after $pin] ne $driver} {
    incr moved
    utl::warn FLW 976 "Scan order changed the source of $pin from $driver to [dict get $drivers_after $pin]."
  }
}
if {$moved} {
  utl::error FLW 977 "Scan order changed the sources of $moved pins that are not scan inputs or outputs."
}
