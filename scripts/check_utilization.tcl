# Core shape and utilization of clct_slice

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc open_block {file} {
  if {$file eq "" || ![file exists $file]} { error "check_utilization: database '$file' does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Cells that carry logic, buffers, clock tree or diodes. Taps, fill and decap
# only fill sites, so they are left out.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {__(decap|fill|tapvpwrvgnd)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set floorplan_file [setting UTILIZATION_FLOORPLAN build/clct_slice/floorplan.odb]
set latest_file [setting UTILIZATION_LATEST build/clct_slice/placed.odb]
set misses 0

# Core shape
set block [open_block $floorplan_file]
set core [$block getCoreArea]
set width [expr {double([$core dx])}]
set height [expr {double([$core dy])}]
set rows [$block getRows]
if {[llength $rows] == 0} { error "check_utilization: $floorplan_file has no rows" }
set site [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth])}]
set row_height [expr {double([$site getHeight])}]

# The floorplan rounds the width to a whole site and then the height to the
# whole row nearest three quarters of it. The height is therefore off 3/4 of
# the width by at most half a row, and the ratio off 4:3 by that fraction.
set ratio [expr {$width / $height}]
set ratio_tolerance [expr {4.0 / 3.0 * ($row_height / 2.0) / $height}]
set ratio_status ok
if {abs($ratio - 4.0 / 3.0) > $ratio_tolerance} {
  set ratio_status MISS
  incr misses
}
puts [format "check_utilization: core %.2f x %.2f um, ratio %.4f, target 1.3333 +/- %.4f  %s" \
  [expr {$width / 1000}] [expr {$height / 1000}] $ratio $ratio_tolerance $ratio_status]

# Utilization at the floorplan
# The core holds twice the cell area after the scan swap, rounded as above.
# Half a site on the width and half a row plus 3/8 of a site on the height
# bound the area error, and that bound is the tolerance.
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * [cell_area $block] / $core_area}]
set rounding [expr {($site_width / 2.0) / $width + ($row_height / 2.0 + 0.375 * $site_width) / $height}]
set utilization_tolerance [expr {50.0 * $rounding}]
set utilization_status ok
if {abs($utilization - 50.0) > $utilization_tolerance} {
  set utilization_status MISS
  incr misses
}
puts [format "check_utilization: utilization at the floorplan %.2f%%, target 50.00 +/- %.2f%%  %s" \
  $utilization $utilization_tolerance $utilization_status]

# Final utilization, for information
# Repair and the clock tree add cells after the floorplan, so this figure is
# expected above 50% and has no target.
set latest [open_block $latest_file]
set latest_core [$latest getCoreArea]
if {[$latest_core dx] != [$core dx] || [$latest_core dy] != [$core dy]} {
  puts "check_utilization: MISS core of $latest_file differs from the floorplan"
  incr misses
}
puts [format "check_utilization: utilization of %s %.2f%% (no target)" \
  [file tail $latest_file] [expr {100.0 * [cell_area $latest] / $core_area}]]

if {$misses > 0} {
  puts "check_utilization: FAIL, $misses misses"
  exit 1
}
puts "check_utilization: PASS"
