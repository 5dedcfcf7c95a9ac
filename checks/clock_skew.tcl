set check clock_skew
source [file join [file dirname [info script]] flat_row.tcl]

set limit 100.0

if {!$::clock_tree_built} {
  stop "there is no clock tree to measure"
}

# ARRIVALS
# A pin's arrival is the midpoint of the early and late arrival of the rising edge, the same figure that the
# port budgets count from. Clock gates are part of the tree, not its sinks.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "[get_full_name $pin] has no clock arrival ('$early', '$late')"
  }
  return [expr {($early + $late) / 2.0}]
}

set arrivals [dict create]
set clocks [dict create]
set srams {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  if {[is_spare [get_full_name [get_cells -of_objects $pin]]]} {
    incr spares
    continue
  }
  set name [get_full_name $pin]
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $pin_clocks] != 1} {
    fail "$name is clocked by [llength $pin_clocks] clocks ($pin_clocks)"
    continue
  }
  dict set arrivals $name [arrival $pin]
  dict lappend clocks [lindex $pin_clocks 0] $name
  if {[string match fakeram* $cell]} {
    lappend srams $name
  }
}
if {[llength $srams] != 6} {
  fail "[llength $srams] of the 6 SRAM clock pins are clocked"
}

proc spread {names} {
  set ranked [lsort -real -index 1 [lmap name $names {list $name [dict get $::arrivals $name]}]]
  lassign [lindex $ranked 0] first early
  lassign [lindex $ranked end] last late
  return [list [expr {$late - $early}] $early $first $late $last]
}

# WHOLE ROW
report "$spares clock pins of cells matching $spare_pattern left out, because $spare_reason"
report [format "%d clocked register pins, of which %d SRAM clock pins; arrival in ps at the %s corner" \
  [dict size $arrivals] [llength $srams] $corner]
lassign [spread [dict keys $arrivals]] skew early first late last
report [format "row: spread %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" $skew $early $first $late $last]
if {$skew > $limit} {
  fail [format "row: arrivals spread over %.1f ps, above %.0f ps" $skew $limit]
}

# BY CLOCK AND LEVEL
report ""
report [format "%-24s %7s %10s %10s %10s" group pins "min (ps)" "max (ps)" "spread"]
set groups [dict create]
dict for {clock names} $clocks {
  dict set groups "$clock" $names
}
foreach name [dict keys $arrivals] {
  if {[regexp {^(g_tile\[[0-7]\]\.u_tile)/} $name -> tile]} {
    dict lappend groups $tile $name
  } elseif {$name in $srams} {
    dict lappend groups "SRAMs" $name
  } else {
    dict lappend groups "top registers" $name
  }
}
dict for {group names} $groups {
  lassign [spread $names] skew early first late last
  report [format "%-24s %7d %10.1f %10.1f %10.1f" $group [llength $names] $early $late $skew]
}

# NEIGHBOUR PORT REGISTERS
# The registers that launch a link and those that capture it in the neighbour, channel by channel.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[dict exists $::arrivals [get_full_name $candidate]]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

proc port_registers {pins direction} {
  set found {}
  if {$direction eq "out"} {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set clock_pin [clock_pin_of $end]
    if {$clock_pin ne ""} {
      lappend found $clock_pin
    }
  }
  return [lsort -unique $found]
}

report ""
report [format "%-8s %9s %9s %10s %10s %10s" channel launching capturing "min (ps)" "max (ps)" spread]
for {set k 0} {$k < 7} {incr k} {
  set west [lindex $tiles $k]
  set east [lindex $tiles [expr {$k + 1}]]
  set launching [port_registers [get_pins "$west/ps1_out\[*\] $west/ps2_out\[*\] $east/bs_out\[*\] $east/cf_out\[*\]"] out]
  set capturing [port_registers [get_pins "$east/ps1_in\[*\] $east/ps2_in\[*\] $west/bs_in\[*\] $west/cf_in\[*\]"] in]
  if {![llength $launching] || ![llength $capturing]} {
    fail "channel $k|[expr {$k + 1}]: no port registers found"
    continue
  }
  lassign [spread [concat $launching $capturing]] skew early first late last
  report [format "%-8s %9d %9d %10.1f %10.1f %10.1f" "$k|[expr {$k + 1}]" [llength $launching] [llength $capturing] $early $late $skew]
  if {$skew > $limit} {
    fail [format "channel %d|%d: port registers spread over %.1f ps" $k [expr {$k + 1}] $skew]
  }
}

finish
