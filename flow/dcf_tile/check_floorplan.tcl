source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(DESIGN_ODB)

set block [ord::get_db_block]
set failures {}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "CHECK FAIL $text"
}

# OUTLINE AND UTILIZATION
# The tile must sit on the top's grid of 1.728 um by 8.64 um, and the first placement aims at 62%.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
foreach {size step name} [list $die_width 1.728 width $die_height 8.64 height] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    fail "die $name $size um is not a multiple of $step um"
  }
}
if {$die_height < 2.5 * $die_width || $die_height > 4.0 * $die_width} {
  fail "die $die_width x $die_height um is not a tall rectangle of about 1:3"
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    fail "[$inst getName] is a macro; the tile holds none"
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "check_floorplan: utilization %.1f%% of the core" $utilization]
if {$utilization < 55.0 || $utilization > 68.0} {
  fail [format "utilization %.1f%% is outside 55%% to 68%%" $utilization]
}

# PIN SIDES AND LAYERS
set west_pattern {^(ps1_in|ps2_in|bs_out|cf_out)}
set east_pattern {^(ps1_out|ps2_out|bs_in|cf_in)}
set north_pattern {^(out_data|out_valid)}
set top_layer 6
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] == 0} {
    fail "$name has no pin shape"
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set pins $name [list $layer $x $y]
  if {[regexp {^M([0-9]+)$} $layer -> level] && $level > $top_layer} {
    fail "$name is on $layer, above M$top_layer"
  }
  if {[regexp $west_pattern $name]} {
    set side west
  } elseif {[regexp $east_pattern $name]} {
    set side east
  } elseif {[regexp $north_pattern $name]} {
    set side north
  } else {
    set side south
  }
  set found [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : "inside"}]
  if {$found ne $side} {
    fail "$name is on the $found edge, not the $side edge"
  }
}

# FACING PAIRS
# A link's west pin and east pin sit at the same y on the same layer, so that neighbours' pins face each other.
foreach {west east} {ps1_in ps1_out ps2_in ps2_out bs_out bs_in cf_out cf_in} {
  foreach name [dict keys $pins "$west\\\[*"] {
    set partner [string map [list $west $east] $name]
    if {![dict exists $pins $partner]} {
      fail "$name has no partner $partner"
      continue
    }
    lassign [dict get $pins $name] layer x y
    lassign [dict get $pins $partner] partner_layer partner_x partner_y
    if {$layer ne $partner_layer || abs($y - $partner_y) > 1e-6} {
      fail "$name ($layer, y $y) does not face $partner ($partner_layer, y $partner_y)"
    }
  }
}

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "the flow routes up to $::env(MAX_ROUTING_LAYER), not M6"
}

# SCAN CHAINS
# Every flop is a scan flop with its enable on scan_en, and four chains run from scan_in to scan_out.
# The enable reaches the flops through a buffer tree, so each enable net is traced back to its port.
proc root_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal]} {
            set input [$pin getNet]
          }
        }
      }
    }
    set net $input
  }
  return ""
}

# Spare flops have their clock, data and scan pins tied low, so they have no clock and no chain.
set spare_pattern [expr {[env_var_exists_and_non_empty SPARE_EXCLUDE] ? $::env(SPARE_EXCLUDE) : "spare_*"}]
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[string match "ICG*" [$master getName]]} continue
  if {[string match $spare_pattern [$inst getName]]} {
    incr spares
    continue
  }
  incr flops
  if {![string match "SDF*" [$master getName]]} {
    fail "[$inst getName] is [$master getName], not a scan flop"
    continue
  }
  if {[root_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "[$inst getName]/SE is not on scan_en"
  }
}
# Repair can put buffers or inverter pairs between a flop and the next one's SI, so the search goes
# through those cells, a few levels deep, until it meets an SI pin. It returns the flop and, when no
# flop follows, the net where the chain ends.
proc next_on_chain {net} {
  set nets [list $net]
  set seen [list $net]
  for {set level 0} {$level < 6} {incr level} {
    set further {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst] $candidate]
        }
      }
    }
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend further [$pin getNet]
            }
          }
        }
      }
    }
    if {[llength $further] == 0} break
    set nets $further
    lappend seen {*}$further
  }
  foreach candidate $seen {
    if {[llength [$candidate getBTerms]] > 0} {
      return [list "" $candidate]
    }
  }
  return [list "" $net]
}

set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set visited [dict create]
  while {1} {
    lassign [next_on_chain $net] next net
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends_at_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      set ends_at_port 1
    }
  }
  if {!$ends_at_port} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
  }
  set chained [expr {$chained + $length}]
}
puts "check_floorplan: $flops flops, $chained on the four chains"
puts "check_floorplan: $spares flops matching $spare_pattern left out of the scan check, because spare flops\
  have their clock, data and scan pins tied low, so they have no clock and no chain"
if {$chained != $flops} {
  fail "$chained of $flops flops are on the chains"
}

if {[llength $failures] > 0} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: clean"
