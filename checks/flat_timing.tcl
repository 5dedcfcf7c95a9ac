set check flat_timing
source [file join [file dirname [info script]] flat_row.tcl]

set paths_file [file rootname $report_path]_paths.rpt
file delete $paths_file

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# CONSTRAINTS
lassign [setup_warnings] setup_lines spare_pins
foreach line $setup_lines {
  fail "check_setup: $line"
}
report "check_setup: $spare_pins pins of cells matching $spare_pattern left out, because $spare_reason"

# WHOLE ROW
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
report [format "row: worst setup slack %s ps (TNS %s ps), worst hold slack %s ps (TNS %s ps)" \
  [ps $worst_setup] [ps [sta::total_negative_slack_cmd max]] [ps $worst_hold] [ps [sta::total_negative_slack_cmd min]]]
if {$worst_setup < 0} {
  fail "row: setup misses by [ps [expr {-$worst_setup}]] ps"
}
if {$worst_hold < 0} {
  fail "row: hold misses by [ps [expr {-$worst_hold}]] ps"
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths_file

# TILE TO TILE
# Each link between neighbours is timed on its own, from the driving tile's output pins. A link with no
# timed path fails, since it would mean that the row is not connected as planned.
proc worst_through {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [$end slack] [get_full_name [get_property $end endpoint]]]
}

report ""
report [format "%-8s %-5s %12s %12s  %s" channel link "setup (ps)" "hold (ps)" "worst setup endpoint"]
set link_setup 1.0
set link_hold 1.0
for {set k 0} {$k < 7} {incr k} {
  set west [lindex $tiles $k]
  set east [lindex $tiles [expr {$k + 1}]]
  foreach {link driver} [list ps1 $west ps2 $west bs $east cf $east] {
    set pins [get_pins -quiet "$driver/${link}_out\[*\]"]
    if {[llength $pins] == 0} {
      fail "$driver has no ${link}_out pins"
      continue
    }
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    if {![llength $setup] || ![llength $hold]} {
      fail "channel $k|[expr {$k + 1}] $link: no timed path through $driver/${link}_out"
      continue
    }
    lassign $setup setup_slack endpoint
    set hold_slack [lindex $hold 0]
    set link_setup [expr {min($link_setup, $setup_slack)}]
    set link_hold [expr {min($link_hold, $hold_slack)}]
    report [format "%-8s %-5s %12s %12s  %s" "$k|[expr {$k + 1}]" $link [ps $setup_slack] [ps $hold_slack] $endpoint]
    if {$setup_slack < 0} {
      fail "channel $k|[expr {$k + 1}] $link: setup misses by [ps [expr {-$setup_slack}]] ps"
    }
    if {$hold_slack < 0} {
      fail "channel $k|[expr {$k + 1}] $link: hold misses by [ps [expr {-$hold_slack}]] ps"
    }
  }
}
report [format "tile to tile: worst setup slack %s ps, worst hold slack %s ps" [ps $link_setup] [ps $link_hold]]
foreach delay {max min} {
  set links {}
  foreach tile $tiles {
    lappend links {*}[get_pins "$tile/ps1_out\[*\] $tile/ps2_out\[*\] $tile/bs_out\[*\] $tile/cf_out\[*\]"]
  }
  report_checks -through $links -path_delay $delay -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths_file
}

# SOUTH AND NORTH EDGES
# The feeder's paths into the windows and the output registers' paths out are where the two levels' trees meet.
report ""
foreach {edge patterns} {
  "top to tiles" {win_stage1 win_stage2 win_valid win_swap rst_n}
  "tiles to top" {out_data out_valid res_data}
} {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet "$tile/$pattern $tile/$pattern\[*\]"]
    }
  }
  set setup [worst_through $pins max]
  set hold [worst_through $pins min]
  if {![llength $setup] || ![llength $hold]} {
    fail "$edge: no timed path"
    continue
  }
  report [format "%s: worst setup slack %s ps, worst hold slack %s ps" $edge [ps [lindex $setup 0]] [ps [lindex $hold 0]]]
}

# WORST PATHS BY LEVEL
# A path whose start and end lie in one tile belongs to the tile, one with both in the top to the top, and the
# row's list takes every path. Ten of each are listed.
proc place_of {pin} {
  if {[regexp {^g_tile\\?\[([0-7])\\?\]\.u_tile/} $pin -> k]} {
    return "tile $k"
  }
  return top
}

foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no timed $delay paths"
    continue
  }
  foreach level {tile top row} {
    report ""
    report [format "ten worst %s paths, %s" [expr {$delay eq "max" ? "setup" : "hold"}] $level]
    report [format "%10s  %-8s %-8s %s" "slack (ps)" start end "startpoint -> endpoint"]
    set listed 0
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set from [place_of $start]
      set to [place_of $finish]
      set wanted [switch $level {
        tile { expr {$from eq $to && $from ne "top"} }
        top { expr {$from eq "top" && $to eq "top"} }
        row { expr 1 }
      }]
      if {!$wanted} continue
      report [format "%10.1f  %-8s %-8s %s -> %s" [get_property $end slack] $from $to $start $finish]
      if {[incr listed] == 10} break
    }
    if {$listed == 0} {
      fail "no $delay path of the $level among the [llength $ends] worst endpoints"
    }
  }
}

report ""
report "paths [shown_path $paths_file]"
finish
