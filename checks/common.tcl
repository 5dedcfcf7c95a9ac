set ::project [file normalize [file join [file dirname [info script]] ..]]
set ::failures {}

# The check's setting from the environment, or its default.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A path setting. Relative paths count from the project's root.
proc path_setting {name default} {
  set value [setting $name $default]
  if {$value ne ""} {
    set value [file join $::project $value]
  }
  return $value
}

# SPARE CELLS
# Spares are matched by their own name, without the hierarchy above it, so that a tile's spares are found
# in the flat row too.
set ::spare_pattern [setting SPARE_EXCLUDE spare_*]
set ::spare_reason "spare flops have their clock, data and scan pins tied low, so they have no clock and no chain"

proc is_spare {instance} {
  return [string match $::spare_pattern [lindex [split $instance /] end]]
}

# A pin named by its path, as check_setup lists it. A port has no instance and is never a spare.
proc is_spare_pin {pin} {
  return [expr {[regexp {^(.*)/[^/]+$} $pin -> instance] && [is_spare $instance]}]
}

# check_setup's warnings, each a header and the pins that it lists, with the spare pins taken out. A warning
# that listed only spare pins is dropped, and one that keeps some says how many. Returns the lines left and
# the number of spare pins.
proc setup_warnings {} {
  sta::redirect_string_begin
  check_setup -verbose
  set messages [string trim [sta::redirect_string_end]]
  set warnings {}
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s} $line] && [llength $warnings]} {
      lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
    } else {
      lappend warnings [list [string trim $line] {}]
    }
  }
  set lines {}
  set spare_pins 0
  foreach warning $warnings {
    lassign $warning header items
    set kept {}
    foreach item $items {
      if {[is_spare_pin $item]} {
        incr spare_pins
      } else {
        lappend kept $item
      }
    }
    if {[llength $items] && ![llength $kept]} continue
    if {[llength $kept] < [llength $items]} {
      append header " ([llength $kept] not matching $::spare_pattern)"
    }
    lappend lines $header {*}$kept
  }
  return [list $lines $spare_pins]
}

proc require_file {path what} {
  if {![file isfile $path]} {
    stop "$what is missing: $path"
  }
  return $path
}

# A check that cannot run fails.
proc stop {text} {
  puts "$::check: FAIL $text"
  if {[info exists ::report_channel]} {
    puts $::report_channel "$::check: FAIL $text"
    close $::report_channel
  }
  exit 1
}

proc fail {text} {
  lappend ::failures $text
  report "FAIL $text"
}

proc report {text} {
  puts $text
  puts $::report_channel $text
}

# A path as a report names it: from the project's root when it lies below it, else the file's name alone,
# so that a delivered report names no folder of the machine that wrote it.
proc shown_path {path} {
  set root "$::project/"
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return [file tail $path]
}

proc open_report {path} {
  file mkdir [file dirname $path]
  set ::report_channel [open $path w]
  set ::report_path $path
}

proc finish {} {
  if {[llength $::failures]} {
    report "$::check: FAIL ([llength $::failures] failures), report [shown_path $::report_path]"
    close $::report_channel
    exit 1
  }
  report "$::check: PASS, report [shown_path $::report_path]"
  close $::report_channel
  exit 0
}

# KIT LIBERTY
# Every Vt at one corner. The sequential views are the flow's copies, in which the clock gate passes a rising
# edge while its enable is held at 1, so that no register behind a gate is left untimed.
proc kit_liberty {corner} {
  set code [dict get {slow SS fast FF typical TT} $corner]
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set work [path_setting CHECKS_OUT build/checks]
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set files {}
  set sequential {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files [require_file $kit/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz "kit Liberty"]
    }
    lappend files [require_file $kit/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz "kit Liberty"]
    lappend sequential $work/liberty/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  # Checks that run side by side share the copies, so they are made under a lock.
  file mkdir $work/liberty
  if {[catch {exec flock $work/liberty/.lock make --no-print-directory -s -f $::project/flow/common/liberty.mk \
      WORK=$work FLOW_HOME=$::env(FLOW_HOME) {*}$sequential} message]} {
    stop "the sequential views could not be made: $message"
  }
  foreach sram {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    lappend files [require_file $kit/$sram.lib "SRAM Liberty"]
  }
  return [concat $files $sequential]
}
