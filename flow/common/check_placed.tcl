# Checks that stop the flow on a placed database

set block [ord::get_db_block]

# Constraints
if {![check_setup -verbose]} {
  error "check: the constraints leave faults (above)"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "check: macro $name is not placed and fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "check: macro $name is off the manufacturing grid"
  }
}
check_placement -verbose

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "check: $unconnected supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    if {![check_power_grid -net [$net getName]]} {
      error "check: supply net [$net getName] is not in one piece"
    }
  }
}
puts "check: placement, $macros macros, constraints and supply pins are clean"
