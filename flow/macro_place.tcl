set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $path [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 511 "macro placement: [llength $found] instances of $master_name match $path"
  }
  return [lindex $found 0]
}

# Macro origins are snapped to 48 nm, so that every M4 pin (at 60 nm plus a multiple of 48 nm)
# lands on an M4 track.
proc snap_down {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}

proc snap_up {value} {
  expr {ceil($value / 0.048 - 1e-6) * 0.048}
}

# Instance names follow the RTL hierarchy, with '/' or '.' between levels.
set separator {[/.]}
set bank {\\?\[%d\\?\]}
set store_low [find_macro fakeram7_64x256 "u_selector${separator}store_low${separator}macro$"]
set store_high [find_macro fakeram7_64x256 "u_selector${separator}store_high${separator}macro$"]
foreach table {a b} {
  foreach index {0 1} {
    set table_bank($table,$index) [find_macro fakeram_256x64 \
      "u_table_${table}${separator}bank_slice[format $bank $index]${separator}ram${separator}macro$"]
  }
  foreach half {even odd} {
    set buffer($table,$half) [find_macro fakeram_256x128 \
      "u_buffer_${table}${separator}${half}_ram${separator}macro$"]
  }
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set table_width [expr {double([[$table_bank(a,0) getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$table_bank(a,0) getMaster] getHeight]) / $dbu}]
set buffer_width [expr {double([[$buffer(a,even) getMaster] getWidth]) / $dbu}]
set buffer_height [expr {double([[$buffer(a,even) getMaster] getHeight]) / $dbu}]
set store_height [expr {double([[$store_low getMaster] getHeight]) / $dbu}]

# north band
# Six columns against the north-east corner, in facing pairs: hash table A and B, then the
# two halves of region buffer A, then of region buffer B. The west macro of a pair is mirrored
# so that both pin edges face the channel between them. Pairs stand back to back.
set channel 16.0
set band_top [snap_down $core_top]
set placements {}
set right $core_right
foreach {west east} [list $buffer(b,even) $buffer(b,odd) $buffer(a,even) $buffer(a,odd)] {
  set east_x [snap_down [expr {$right - $buffer_width}]]
  set west_x [snap_down [expr {$east_x - $channel - $buffer_width}]]
  lappend placements $east R0 $east_x [expr {$band_top - $buffer_height}]
  lappend placements $west MY $west_x [expr {$band_top - $buffer_height}]
  set right $west_x
}
# Stacked SRAMs stand this far apart. Abutting, a wire on a pin at the edge of one came within
# spacing of the other's obstruction (run 10: three metal spacing markers, at the table banks
# and at the sketch store).
set stack_gap 2.16
set east_x [snap_down [expr {$right - $table_width}]]
set west_x [snap_down [expr {$east_x - $channel - $table_width}]]
foreach index {0 1} {
  set y [expr {$band_top - ($index + 1) * $table_height - $index * $stack_gap}]
  lappend placements $table_bank(b,$index) R0 $east_x $y
  lappend placements $table_bank(a,$index) MY $west_x $y
}
set band_left $west_x
set band_bottom [expr {$band_top - $buffer_height}]

# sketch store
# Stacked in the south-west corner, mirrored so that its pins face east into the selector.
set store_x [snap_up $core_left]
set store_y [snap_up $core_bottom]
lappend placements $store_low MY $store_x $store_y
lappend placements $store_high MY $store_x [expr {$store_y + $store_height + $stack_gap}]
set store_right [expr {$store_x + double([[$store_low getMaster] getWidth]) / $dbu}]

if {$band_left - $store_right < 20.0} {
  utl::error FLW 512 [format "macro placement: only %.1f um between the sketch store and the north band" \
    [expr {$band_left - $store_right}]]
}
if {$band_bottom - $core_bottom < 30.0} {
  utl::error FLW 513 [format "macro placement: the south band is only %.1f um tall" [expr {$band_bottom - $core_bottom}]]
}

foreach {inst orientation x y} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %-40s %-3s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# channel blockages
# Each channel keeps half of its area free for the hold buffers that the SRAM inputs take
# after the clock tree, so the placer may fill it only to 50%.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach {west east} [list $table_bank(a,0) $table_bank(b,0) $buffer(a,even) $buffer(a,odd) $buffer(b,even) $buffer(b,odd)] {
  set x_low [expr {[[$west getBBox] xMax] + round($halo * $dbu)}]
  set x_high [expr {[[$east getBBox] xMin] - round($halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x_low [expr {round($band_bottom * $dbu)}] $x_high [$core yMax]]
  $blockage setMaxDensity 50
  puts [format "macro placement: channel %.3f to %.3f um, blockage at 50%%" \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
}
