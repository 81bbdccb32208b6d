# Hold-buffer area of one level, under 8% of its standard-cell area

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set file [setting HOLD_DATABASE ""]
if {$file eq "" || ![file exists $file]} { error "check_hold_buffers: database '$file' does not exist" }
set db [odb::dbDatabase_create]
odb::read_db $db $file
set block [[$db getChip] getBlock]
set level [$block getName]

# Areas
# repair_timing -hold names every buffer it inserts hold<N> (RepairHold's
# makeHoldDelay), and later resizing keeps the name, so the name alone finds
# them whatever cell they became. Delay buffers in the clock tree are part of
# the tree and are not counted. The total counts every standard cell but
# taps, fill and decap. Macros and hardened partitions are not counted.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set tree_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set master_name [$master getName]
  if {[regexp {__(decap|fill|tapvpwrvgnd)} $master_name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [regsub {^sky130_fd_sc_hd__} $master_name {}]
  }
  # The tree builder names its buffers clkbuf_*, the top's own clock structure clock_*.
  if {[regexp {^(clkbuf|clock)_} $name] && [regexp {__clkbuf_} $master_name]} { incr tree_buffers }
}

# Hold repair follows the clock tree, so a database without one has had no
# hold repair and its count of zero would mean nothing.
if {$tree_buffers == 0} { error "check_hold_buffers: $file has no clock tree buffers, so hold repair has not run" }
if {$cell_area == 0.0} { error "check_hold_buffers: $file has no standard cells" }

set fraction [expr {100.0 * $hold_area / $cell_area}]
set status [expr {$fraction < 8.0 ? "ok" : "MISS"}]
puts [format "check_hold_buffers: %s %d hold buffers, %.0f um2 of %.0f um2 cell area, %.2f%%, target under 8%%  %s" \
  $level $hold_count $hold_area $cell_area $fraction $status]
if {$hold_count > 0} {
  puts "check_hold_buffers: $level hold buffers by cell: [dict get $hold_masters]"
}

if {$status ne "ok"} {
  puts "check_hold_buffers: FAIL"
  exit 1
}
puts "check_hold_buffers: PASS"
