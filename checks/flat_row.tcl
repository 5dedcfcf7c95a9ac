source [file join [file dirname [info script]] common.tcl]

set corner [setting CORNER slow]
if {$corner ni {slow fast}} {
  stop "CORNER is '$corner', not slow or fast"
}
set tile_results [path_setting TILE_RESULTS build/dcf_tile/results/asap7/dcf_tile/base]
set top_results [path_setting TOP_RESULTS build/recorder_dcf/results/asap7/recorder_dcf/base]

# INPUTS
# The row is the top's netlist with the eight tiles' netlists under it, timed at one corner in one session, as
# sign-off times each corner. ASAP7 has one set of extraction rules, so one SPEF of each level serves both
# corners. A development run (ESTIMATED=1) takes the placed databases' netlists and placement estimates from
# placed_views.tcl instead.
set estimated [expr {[setting ESTIMATED 0] eq "1"}]
if {$estimated} {
  set placed [path_setting CHECKS_OUT build/checks]/placed
  set tile_netlist [path_setting TILE_NETLIST $placed/dcf_tile.v]
  set tile_spef [path_setting TILE_SPEF $placed/dcf_tile.spef]
  set top_netlist [path_setting TOP_NETLIST $placed/recorder_dcf.v]
  set top_spef [path_setting TOP_SPEF $placed/recorder_dcf.spef]
} else {
  set tile_netlist [path_setting TILE_NETLIST $tile_results/6_final.v]
  set tile_spef [path_setting TILE_SPEF $tile_results/6_final.spef]
  set top_netlist [path_setting TOP_NETLIST $top_results/6_final.v]
  set top_spef [path_setting TOP_SPEF $top_results/6_final.spef]
}
foreach {path what} [list $tile_netlist "tile netlist" $top_netlist "top netlist"] {
  require_file $path $what
}
foreach {path what} [list $tile_spef "tile SPEF" $top_spef "top SPEF"] {
  if {![file isfile $path]} {
    stop "$what is missing: $path (ESTIMATED=1 runs on placement estimates for development)"
  }
}
set sdc [require_file [path_setting SDC constraints/recorder_dcf_func.sdc] "functional SDC"]

open_report [path_setting REPORT [path_setting CHECKS_OUT build/checks]/${check}_$corner.rpt]
if {$estimated} {
  report "NOTE: these figures rest on placement estimates of the parasitics, not on extraction."
}
report "corner $corner"
report "top netlist $top_netlist"
report "top SPEF $top_spef"
report "tile netlist $tile_netlist"
report "tile SPEF $tile_spef"
report "constraints $sdc"

# LINK
# Anything that the reader warns about while the netlists, parasitics and constraints are read is a failure,
# since a pin that the SPEF or SDC misses leaves a net or a path untimed.
proc read_quietly {what command} {
  sta::redirect_string_begin
  set stopped [catch {uplevel #0 $command} message]
  set messages [sta::redirect_string_end]
  set warnings 0
  foreach line [split $messages "\n"] {
    if {[regexp {Warning|Error} $line]} {
      incr warnings
      if {$warnings <= 10} {
        fail "$what: [string trim $line]"
      }
    }
  }
  if {$warnings > 10} {
    fail "$what: [expr {$warnings - 10}] more warnings"
  }
  if {$stopped} {
    stop "$what stopped: $message"
  }
}

foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_quietly "tile netlist" [list read_verilog $tile_netlist]
read_quietly "top netlist" [list read_verilog $top_netlist]
read_quietly "link" [list link_design recorder_dcf]

set tiles {}
for {set k 0} {$k < 8} {incr k} {
  set tile [get_cells -quiet "g_tile\\\[$k\\\].u_tile"]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "dcf_tile"} {
    stop "the top has no instance g_tile\[$k\].u_tile of dcf_tile"
  }
  lappend tiles [get_full_name $tile]
}
read_quietly "top SPEF" [list read_spef $top_spef]
foreach tile $tiles {
  read_quietly "tile SPEF for $tile" [list read_spef -path $tile $tile_spef]
}

# ANNOTATION
# Only a driver whose net has a load needs parasitics. Unused input ports and the tree's dummy loads have none.
proc loads {net} {
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "annotation: unannotated driver $name is neither a pin nor a port"
    continue
  }
  if {[llength $net] == 1 && [loads $net] > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      fail "annotation: $name drives a loaded net without parasitics"
    }
  }
}
if {$unannotated > 10} {
  fail "annotation: [expr {$unannotated - 10}] more loaded nets without parasitics"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$partial > 0} {
  fail "annotation: $partial drivers are partly annotated"
}
report "annotation: $unannotated loaded nets without parasitics, $partial partly annotated"

# CLOCKS
# Before the tree the clock port drives every register of its domain directly. Such a database is timed with
# ideal clocks, and has no arrival spread to measure.
set top_loads [loads [get_nets clk]]
set tile_loads [loads [get_nets "[lindex $tiles 0]/clk"]]
if {$top_loads <= 16 && $tile_loads <= 16} {
  set ::clock_tree_built 1
  report "clock trees built, clocks propagated"
} elseif {$top_loads > 16 && $tile_loads > 16} {
  set ::clock_tree_built 0
  report "NOTE: the clk nets drive $top_loads pins in the top and $tile_loads in a tile directly, so neither level\
    has a clock tree and the clocks are ideal."
} else {
  stop "one level has a clock tree and the other not ($top_loads and $tile_loads loads on clk)"
}
read_quietly "constraints" [list read_sdc $sdc]
