set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  # the scan swap after the floorplan grows every plain flop to its scan twin
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
  }
}

# core at the target utilisation and aspect ratio, snapped to rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set total [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$total / $::env(CORE_UTILIZATION_TARGET)}]
set width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set height [expr {$width / $::env(CORE_ASPECT)}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "outline: core %.3f x %.3f um, utilisation %.2f%%, aspect %.3f" \
  $width $height [expr {100.0 * $total / ($width * $height)}] [expr {$width / $height}]]
puts "outline: core area $::env(CORE_AREA), die area $::env(DIE_AREA)"
