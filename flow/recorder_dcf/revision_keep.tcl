# REVISION TIES
# Runs before the floorplan (PRE_FLOORPLAN_TCL). The floorplan's dead-logic sweep would remove the unused
# tie cell of each revision pair, and its tie repair would replace the used one by a new cell at each
# reading pin. dont_touch keeps all sixteen as synthesis wrote them; the POST_GLOBAL_PLACE hook fixes
# them side by side next to the register file's read multiplexer.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_register_file.u_revision.* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr count
  }
}
if { $count != 16 } {
  utl::error FLW 1217 "revision ties: $count cells under u_register_file.u_revision, not 16"
}
utl::info FLW 1218 "revision ties: 16 cells set dont_touch"
