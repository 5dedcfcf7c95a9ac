# The flow sources this hook inside a procedure, so what the procedures below share is global.
global block insertion clock_master
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The register and SRAM clock pins below a net, through the tree's buffers and, unless stop_at_gates
# is set, through clock gates.
proc clock_sinks {net {stop_at_gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* [$master getName]] && $pin eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[clock_sinks $next $stop_at_gates]
      }
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      if {!$stop_at_gates} {
        lappend found {*}[clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
      }
    } elseif {[$master isBlock] || [$master findMTerm SI] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CLOCK BUFFER PLACES
# A tree buffer that the tree builder put over a macro is legalized into the nearest free row, which
# can lie in the next logic channel, 40 um from its loads across an SRAM. Every tree buffer that ended
# more than 10 um from the middle of its loads goes back there and is legalized again.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst findITerm Y] getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  set x [expr {round([mean $xs]) - [$master getWidth] / 2}]
  set y [expr {round([mean $ys]) - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 10]} {
    $inst setLocation $x $y
    incr moved
  }
}
detailed_placement
utl::info FLW 967 "$moved tree buffers moved back to their loads."

# TILE INSERTION DELAY
source [file join [file dirname [info script]] tile_insertion.tcl]
set insertion(slow) [tile_insertion $::env(TILE_LIB_SLOW)]
set insertion(fast) [tile_insertion $::env(TILE_LIB_FAST)]

# LATENCY BALANCE
# Every tap is delayed until its registers switch with the tiles' registers, which is the trunk to the
# tile pin plus the tile's insertion delay, at the slow and the fast corner. The delay is a chain of
# small buffers in front of the tap's own buffer. Arrivals are taken without derates, the latest at the
# slow corner and the earliest at the fast one.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set taps {}
foreach net [$block getNets] {
  if {[regexp {^(clk_tap_[0-9]+_flops|clk_tap_gate_[0-9]+|s_axi_aclk_tap)$} [$net getName]]} {
    lappend taps $net
  }
}

# The mean arrival at the registers among the pins, the SRAMs left out.
proc arrivals {pins} {
  set registers {}
  foreach iterm $pins {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  set slow [mean [lmap iterm $registers {get_property [get_pins [pin_name $iterm]] arrival_max_rise}]]
  set fast [mean [lmap iterm $registers {get_property [get_pins [pin_name $iterm]] arrival_min_rise}]]
  return [list $slow $fast]
}

proc tile_arrivals {} {
  global block insertion
  set slow {}
  set fast {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcf_tile"} continue
    set pin [get_pins "[$inst getName]/clk"]
    lappend slow [expr {[get_property $pin arrival_max_rise] + $insertion(slow)}]
    lappend fast [expr {[get_property $pin arrival_min_rise] + $insertion(fast)}]
  }
  return [list [mean $slow] [mean $fast]]
}

# The feed net above a pin, past any repeaters that the tree builder put on the feed's long wire.
proc feed_above {iterm} {
  set net [$iterm getNet]
  while {![string match clk_feed_* [$net getName]]} {
    if {[$net getFirstOutput] eq "NULL"} {
      return NULL
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The feed that is one step earlier than a given one: a column feed gives way to the root's, and the
# root's to a feed beside the port buffer, which is made when first needed.
proc earlier_feed {feed} {
  global block clock_master
  if {$feed eq "NULL"} {
    return NULL
  } elseif {[$feed getName] eq "clk_feed_root"} {
    set rise_feed [$block findNet clk_feed_rise]
    if {$rise_feed eq "NULL"} {
      set rise_feed [odb::dbNet_create $block clk_feed_rise]
      $rise_feed setSigType CLOCK
      set port_buffer [$block findInst clk_port_buffer]
      set buffer [odb::dbInst_create $block $clock_master clk_feed_buffer_rise]
      [$buffer findITerm A] connect [[$port_buffer findITerm Y] getNet]
      [$buffer findITerm Y] connect $rise_feed
      $buffer setLocation {*}[$port_buffer getLocation]
      $buffer setPlacementStatus PLACED
    }
    return $rise_feed
  } elseif {[regexp {^clk_feed_[0-9]+$} [$feed getName]]} {
    return [$block findNet clk_feed_root]
  }
  return NULL
}

# The delay buffers of a tap's chain, from the feed down to the tap's own buffer.
proc chain {tap} {
  set found {}
  set input [[[$tap getFirstOutput] getInst] findITerm A]
  while {[string match "[$tap getName]_delay*" [[[[$input getNet] getFirstOutput] getInst] getName]]} {
    set inst [[[$input getNet] getFirstOutput] getInst]
    set found [linsert $found 0 $inst]
    set input [$inst findITerm A]
  }
  return $found
}

# Each round measures every tap. A tap without a chain whose registers are late moves to an earlier
# feed. The others change their chains by the number of buffers that leaves the smaller error at both
# corners, with a buffer's delay taken from what the tap's last change did. The first round adds only
# three quarters of its estimate, at 14 ps a buffer, so that later rounds mostly add.
set tolerance 15.0

# The placement estimate reads the trunk from the clk port to the feeds slower than extraction does. In
# a routed copy of the second closure run the tiles' registers came 29 ps earlier at SS and 16 ps at FF
# than estimated, and the s_axi_aclk registers, whose tree has no trunk, 11 ps earlier at SS and 4 ps
# later at FF. The s_axi_aclk tap is aimed earlier by the difference.
set trunk_excess(slow) 19.0
set trunk_excess(fast) 20.0
set each [dict create]
set before [dict create]
for {set round 1} {$round <= 5} {incr round} {
  unset_timing_derate
  estimate_parasitics -placement
  lassign [tile_arrivals] target_slow target_fast
  utl::info FLW 964 [format "Balance round %d: tile registers at %.1f ps slow, %.1f ps fast." $round $target_slow $target_fast]
  set changed 0
  foreach tap $taps {
    set name [$tap getName]
    lassign [arrivals [clock_sinks $tap]] slow fast
    set delays [chain $tap]
    set head [expr {[llength $delays] ? [[lindex $delays 0] findITerm A] : [[[$tap getFirstOutput] getInst] findITerm A]}]
    set feed [feed_above $head]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] last_slow last_fast last_change
      if {$last_change != 0} {
        dict set each $name [list [expr {($slow - $last_slow) / $last_change}] [expr {($fast - $last_fast) / $last_change}]]
      }
    }
    set missing_slow [expr {$target_slow - $slow}]
    set missing_fast [expr {$target_fast - $fast}]
    if {$name eq "s_axi_aclk_tap"} {
      set missing_slow [expr {$missing_slow - $trunk_excess(slow)}]
      set missing_fast [expr {$missing_fast - $trunk_excess(fast)}]
    }
    set report [format "  %-18s %+6.1f ps slow, %+6.1f ps fast to the tiles, %2d delay buffers" \
      $name $missing_slow $missing_fast [llength $delays]]

    if {$missing_slow < -$tolerance && [llength $delays] == 0 && [earlier_feed $feed] ne "NULL"} {
      set earlier [earlier_feed $feed]
      set old_net [$head getNet]
      $head disconnect
      $head connect $earlier
      dict set before $name [list $slow $fast 0]
      dict unset each $name
      utl::info FLW 965 "$report, moved from [$old_net getName] to [$earlier getName]"
      incr changed
      continue
    }

    set step_slow 14.0
    set step_fast 8.0
    if {[dict exists $each $name]} {
      lassign [dict get $each $name] step_slow step_fast
    }
    set change 0
    if {$round == 1} {
      set change [expr {max(0, int(0.75 * $missing_slow / $step_slow))}]
    } elseif {$round < 5} {
      set best [expr {max(abs($missing_slow), abs($missing_fast))}]
      for {set n [expr {-[llength $delays]}]} {$n <= 60} {incr n} {
        set error [expr {max(abs($missing_slow - $n * $step_slow), abs($missing_fast - $n * $step_fast))}]
        if {$error < $best - 1.0} {
          set best $error
          set change $n
        }
      }
    }
    dict set before $name [list $slow $fast $change]
    utl::info FLW 965 [format "%s, %+d" $report $change]

    # New buffers go in right before the tap's own buffer, and the ones nearest it are taken out first.
    set tap_input [[[$tap getFirstOutput] getInst] findITerm A]
    lassign [[[$tap getFirstOutput] getInst] getLocation] x y
    for {set i 0} {$i < $change} {incr i} {
      insert_buffer -net [[$tap_input getNet] getName] -load_pins [list [pin_name $tap_input]] \
        -buffer_cell [$delay_master getName] -location [list [microns $x] [microns $y]] \
        -buffer_name ${name}_delay -net_name ${name}_chain_net
    }
    if {$change < 0} {
      set removed [lrange $delays end-[expr {-$change - 1}] end]
      remove_buffers {*}[lmap inst $removed {$inst getName}]
    }
    incr changed [expr {abs($change)}]
  }
  if {$changed == 0} break
  detailed_placement
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, fed from its column's feed through delay
# buffers of its own. The macro's inputs need 50 ps of hold in its typical-only view, so the delay puts
# the macro's clock the lead below ahead of the registers that drive its inputs, at the fast corner.
# The read path has over 500 ps to spare, which the lead comes out of. A lead of 65 ps took the
# macros' hold buffers from 1,000 to 25 at the tree, but the closure run then read the SRAM clock pins
# 120 to 176 ps ahead of the latest registers at SS, against the 100 ps of skew that the whole
# hierarchy may have, so the lead stays at 30 ps.
set sram_lead 30.0

# The lead at FF comes out larger at SS, and the SRAM clock pins are the row's earliest, so each is also
# held within a span of the latest clk register at SS, tiles included. In a routed copy of the second
# closure run extraction put the SRAM clock pins 5 ps further ahead of that register than the placement
# estimate, so the span here keeps 15 ps from the 100 ps that the hierarchy may spread.
set sram_span 80.0

# The registers behind a pin, through inverters and buffers.
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      return [$driver findITerm CLK]
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc fast_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

proc slow_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

unset_timing_derate
estimate_parasitics -placement
set tile_latest [tile_insertion $::env(TILE_LIB_SLOW) max_clock_tree_path]
set latest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dcf_tile"} {
    set arrival [expr {[get_property [get_pins "[$inst getName]/clk"] arrival_max_rise] + $tile_latest}]
  } elseif {[$master findMTerm SI] ne "NULL"} {
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
  } else {
    continue
  }
  set latest [expr {max($latest, $arrival)}]
}
utl::info FLW 968 [format "Latest clk register at %.1f ps slow, tiles included." $latest]
set sram_index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "dcf_tile"} continue
  set clock_pin [$inst findITerm clk]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} continue
    set register [driving_register $iterm]
    if {$register ne "NULL"} {
      lappend registers $register
    }
  }
  set goal [expr {[mean [lmap iterm [lsort -unique $registers] {fast_arrival $iterm}]] - $sram_lead}]

  # Hung on a net of the tap's balanced chain, the SRAM buffers' load made the tap's registers late,
  # up to 46 ps after the tiles' at SS, so the chain is left alone.
  lassign [$clock_pin getAvgXY] -> x y
  set distances {}
  foreach tap $taps {
    if {[regexp {^clk_tap_[0-9]+_flops$} [$tap getName]]} {
      lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
      lappend distances [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap]
    }
  }
  set tap [lindex [lsort -real -index 0 $distances] 0 1]
  set delays [chain $tap]
  set head [expr {[llength $delays] ? [[lindex $delays 0] findITerm A] : [[[$tap getFirstOutput] getInst] findITerm A]}]
  set parent [feed_above $head]
  if {$parent eq "NULL"} {
    set parent [$head getNet]
  }

  set net [odb::dbNet_create $block clk_sram_$sram_index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $clock_master clk_sram_buffer_$sram_index]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {$x - [$clock_master getWidth] / 2}] [expr {$y - [$clock_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED

  # Delay buffers go in ahead of the SRAM's buffer until its clock pin is within half a step of the goal
  # at FF and within the span at SS. Each is legalized before the pin is measured, since the buffers stand
  # on one spot until then, and spreading them added up to 13 ps at SS.
  detailed_placement
  estimate_parasitics -placement
  set arrival [fast_arrival $clock_pin]
  set step 8.0
  set added 0
  while {($goal - $arrival > $step / 2 || $latest - [slow_arrival $clock_pin] > $sram_span) && $added < 20} {
    set input [$buffer findITerm A]
    insert_buffer -net [[$input getNet] getName] -load_pins [list [pin_name $input]] \
      -buffer_cell [$delay_master getName] -location [list [microns $x] [microns $y]] \
      -buffer_name clk_sram_${sram_index}_delay -net_name clk_sram_${sram_index}_chain_net
    detailed_placement
    estimate_parasitics -placement
    set later [fast_arrival $clock_pin]
    set step [expr {max(1.0, $later - $arrival)}]
    set arrival $later
    incr added
  }
  utl::info FLW 963 [format "%s/clk on %s behind %d delay buffers at %.1f ps fast and %.1f ps slow, aimed %.1f ps ahead of %d input registers at %.1f ps fast." \
    [$inst getName] [$parent getName] $added $arrival [slow_arrival $clock_pin] $sram_lead [llength [lsort -unique $registers]] [expr {$goal + $sram_lead}]]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dcf_tile"} {
    set pin [get_pins "[$inst getName]/clk"]
    utl::info FLW 966 [format "%s/clk at %.1f ps slow, %.1f ps fast." [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# SCAN CHAIN ORDER
# The top's chains are stitched again from the clock arrivals of the finished tree, before any repair.
source [file join [file dirname [info script]] scan_order.tcl]

# SCAN ENABLE AND TEST MODE
# Both SDCs hold scan_en and test_mode constant, so no repair buffers these two nets, which reach
# every scan flop, every clock gate and the tiles. Their case analysis is lifted for one electrical
# repair, which builds their buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# PORT BUDGETS AND REPAIR
# The SDC is read again now that the tree is built, so that each port budget hangs on the register
# nearest the mean clock arrival. Reading it recreates the clocks, which must then be propagated again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SHIFT HOLD
# The functional SDC holds scan_en low, so the scan paths get their hold repair from the shift SDC.
# The functional SDC is read last, because the later stages take the constraints from this one.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect
