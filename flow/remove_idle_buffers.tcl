# buffers and inverters that drive nothing, left by the scan restitch after the tree
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match INV* $master]) || [$inst isDoNotTouch]} {
      continue
    }
    # the tree builder's dummy loads drive nothing on purpose
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 522 "remove idle buffers: $removed removed"
