# Faulty copy of a database, on which one target check must fail

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_fault_database: $name is not set" }
  return $::env($name)
}
set fault [setting FAULT]
set source_file [setting FAULT_SOURCE]
set fault_file [setting FAULT_DATABASE]
if {![file exists $source_file]} { error "check_fault_database: database '$source_file' does not exist" }
set db [odb::dbDatabase_create]
odb::read_db $db $source_file
set block [[$db getChip] getBlock]

proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {__(decap|fill|tapvpwrvgnd)} [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

switch $fault {
  utilization {
    # Every tenth cell removed, about 45% utilization
    set index 0
    foreach inst [standard_cells $block] {
      if {[incr index] % 10 == 0} { odb::dbInst_destroy $inst }
    }
  }
  channels {
    # The east partition 10 um further east
    set inst [$block findInst u_slice3]
    if {$inst eq "NULL"} { error "check_fault_database: no u_slice3" }
    lassign [$inst getOrigin] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 10000}] $y
    $inst setPlacementStatus $status
  }
  pin-order {
    # The first two hit bits swap places
    set first [$block findBTerm "hits_i\[0\]"]
    set second [$block findBTerm "hits_i\[1\]"]
    if {$first eq "NULL" || $second eq "NULL"} { error "check_fault_database: no hits_i\[0\] or hits_i\[1\]" }
    $first rename swap_pin
    $second rename "hits_i\[0\]"
    $first rename "hits_i\[1\]"
  }
  hold-buffers {
    # Unplaced delay cells named as hold repair names them, 10% of the cell area
    set area 0.0
    foreach inst [standard_cells $block] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set delay [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set delay_area [expr {double([$delay getWidth]) * [$delay getHeight]}]
    set count [expr {int(ceil(0.10 * $area / $delay_area))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $delay "hold[expr {900000 + $index}]"
    }
  }
  default { error "check_fault_database: unknown fault '$fault'" }
}

odb::write_db $db $fault_file
puts "check_fault_database: $fault fault written to $fault_file"
