# The tile's views give the delay from its clock pin to its registers as clock tree paths. Their mean
# over the earliest and the latest register stands for the tile's mean insertion delay, and the max path
# alone gives its latest register.
proc tile_insertion {view {kinds {min_clock_tree_path max_clock_tree_path}}} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
    utl::error FLW 961 "No clk pin in $view."
  }
  set pin [string range $text [lindex $found 1] end]
  set delays {}
  foreach kind $kinds {
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} $kind]
    if {![regexp $pattern $pin -> delay]} {
      utl::error FLW 962 "No $kind of clk in $view."
    }
    lappend delays $delay
  }
  return [mean $delays]
}
