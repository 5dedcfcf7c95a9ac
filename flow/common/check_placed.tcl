source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every warning while the SDC is read counts, so a name that matches nothing fails here.
set sdc $::env(CHECK_SDC)
utl::redirectStringBegin
set stopped [catch { read_sdc $sdc } message]
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if { [string match {*WARNING*} $line] || [string match {*ERROR*} $line] } {
    lappend failures "[file tail $sdc]: $line"
  }
}
if { $stopped } {
  lappend failures "[file tail $sdc]: reading stopped with '$message'"
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]

# Spare flops have their clock, data and scan pins tied low, so they have no clock and no chain. Their pins
# are taken out of each warning's list, and a warning that lists only spare pins is dropped.
set spare_pattern [expr { [env_var_exists_and_non_empty SPARE_EXCLUDE] ? $::env(SPARE_EXCLUDE) : "spare_*" }]
set warnings {}
foreach line [split [string trim $messages] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^\s} $line] && [llength $warnings] } {
    lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
  } else {
    lappend warnings [list $line {}]
  }
}
set spare_pins 0
foreach warning $warnings {
  lassign $warning header items
  set kept {}
  foreach item $items {
    if { [regexp {^(.*)/[^/]+$} $item -> instance] && [string match $spare_pattern $instance] } {
      incr spare_pins
    } else {
      lappend kept $item
    }
  }
  if { [llength $items] && ![llength $kept] } {
    continue
  }
  if { [llength $kept] < [llength $items] } {
    append header " ([llength $kept] not matching $spare_pattern)"
  }
  lappend failures "[file tail $sdc] check_setup: $header"
  foreach item $kept {
    lappend failures "[file tail $sdc] check_setup:   $item"
  }
}
puts "check_placed: [file tail $sdc] check_setup left out $spare_pins pins of cells matching $spare_pattern,\
  because spare flops have their clock, data and scan pins tied low, so they have no clock and no chain"

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  lappend failures "placement: $unplaced instances are not placed"
}

# Cells of a global placement are off their rows, so CHECK_LEGALITY = 0 leaves out their legality
# and their contact with the rails.
set legal [expr {[env_var_or_empty CHECK_LEGALITY] ne "0"}]
if { $legal } {
  if { [catch { check_placement -verbose } violations] } {
    lappend failures "placement: check_placement stopped with '$violations'"
  } elseif { $violations > 0 } {
    lappend failures "placement: check_placement found $violations violations"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend failures "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: [$inst getName] leaves the core"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$inst getName] [$other getName]] > 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      incr floating
      if { $floating <= 10 } {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if { $floating > 10 } {
  lappend failures "supply: [expr {$floating - 10}] more supply pins are not on a supply net"
}

# The grid is the same in every mode, so the checks of the other modes pass CHECK_POWER_GRID = 0.
set check_grid [expr {[env_var_or_empty CHECK_POWER_GRID] ne "0"}]
foreach net [$block getNets] {
  if { $check_grid && [$net getSigType] in {POWER GROUND} } {
    set grid_only [expr {$legal ? {} : {-floorplanning}}]
    if { [catch { check_power_grid -net [$net getName] {*}$grid_only } message] } {
      lappend failures "supply: check_power_grid -net [$net getName]: $message"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "check_placed: [llength $failures] failures with [file tail $sdc]"
}
puts "check_placed: [file tail $sdc] clean, [llength $macros] macros, [llength [$block getInsts]] instances placed"
