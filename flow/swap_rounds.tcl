# Every candidate {instance new_master old_master output_pin} is swapped at once. Swaps whose
# output then misses the test, from several swaps on one path, are undone in rounds until none
# is left. Returns the swaps kept and the number of rounds.
proc swap_in_rounds {candidates test} {
  set db [ord::get_db]
  foreach candidate $candidates {
    lassign $candidate inst new_master
    $inst swapMaster [$db findMaster $new_master]
  }
  set swapped $candidates
  for {set round 1} {$round <= 20} {incr round} {
    set under {}
    set kept {}
    foreach candidate $swapped {
      if {[{*}$test [lindex $candidate 3]]} {
        lappend kept $candidate
      } else {
        lappend under $candidate
      }
    }
    if {[llength $under] == 0} {
      return [list $kept $round]
    }
    foreach candidate $under {
      lassign $candidate inst new_master old_master
      $inst swapMaster [$db findMaster $old_master]
    }
    set swapped $kept
  }
  utl::error FLW 546 "swap rounds: [llength $under] swaps still miss the test after 20 rounds"
}
