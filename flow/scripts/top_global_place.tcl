# The issue registers held their seats in the north strip through global placement.
# From here on they are ordinary cells that repair and legalization may move.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
