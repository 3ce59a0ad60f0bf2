# Synthesis gates registers inside the units behind the units' own gates, two gates in series.
# Each inner gate is moved to the port clock with the product of both enables, so that every
# register sits behind one gate at most and the tree builder has no deeper branch to pad the
# others to. Both gates latch their enables while the clock is low, and both take scan_en as
# test enable, so the gated clock is the same.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

proc gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set merged 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set parent [gate_driver [$clock getNet]]
  while {$parent ne "NULL"} {
    set enable [$inst findITerm ENA]
    set product [odb::dbNet_create $block "[$inst getName]_enable_$merged"]
    set gate [odb::dbInst_create $block $and_master "[$inst getName]_enable_and_$merged"]
    [$gate findITerm A] connect [$enable getNet]
    [$gate findITerm B] connect [[$parent findITerm ENA] getNet]
    [$gate findITerm Y] connect $product
    $enable disconnect
    $enable connect $product

    set source [[$parent findITerm CLK] getNet]
    $clock disconnect
    $clock connect $source
    incr merged
    set parent [gate_driver $source]
  }
}
puts "clock gate merge: $merged inner gates moved to the port clock"
