# lipari_clct readout output registers beside their pins (placement stage)
#
# The architecture puts the output registers next to their pins. Left to the
# placer, the readout's registers (ro_data_o, ro_valid_o) stood in band A of
# column 1, north of the partition row, and the repair buffers on their way
# to the south-east pins were legalized between y 35 and 770 um, so the path
# ran south, east, north and south again (ro_data_o[10], -1.114 ns in
# top-signoff-3 to top-signoff-5). Moving them after routing, in the repair
# stage, left their new nets with stale parasitics and did not route clean
# (top-eco-trial, top-eco-8). So they move here, once placed and before any
# repair: each register and its port buffer go to the pin in the east margin,
# and the register's data input gets a buffer at the corner where band A
# meets the east margin, so that the long data wire runs along band A and
# down the east margin, where no partition stands, with the whole clock
# cycle for it instead of the output budget.
# A register whose output also feeds logic of its own stays where it is.
# Sourced by place.tcl after global placement, before repair, scan stitching
# and legalization.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]

# Loads of a net besides its driver's own pins (a scan flop's data input
# is tied to its own output until the chains are stitched)
proc load_count {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} { incr loads }
  }
  return $loads
}

# The register that drives an output port through its port buffer, or NULL
# and the reason
proc port_register {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "output_registers: no port $port" }
  set net [$bterm getNet]
  set buffers {}
  for {set step 0} {$step < 8} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "output_registers: $port has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dfxtp_} $master]} {
      return [list $bterm $inst $buffers]
    }
    if {![regexp {__buf_[0-9]+$} $master]} {
      error "output_registers: $port is driven through [$inst getName] ($master), not a register or buffer"
    }
    if {[load_count $net] != 1} {
      return [list $bterm NULL "net [$net getName] on the way to $port has more than one load"]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "output_registers: no register within 8 cells of $port"
}

set slice3 [[$block findInst u_slice3] getBBox]
set corner_y [expr {[$slice3 yMax] + 2 * $row_height}]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
if {$buffer_master eq "NULL"} { error "output_registers: no buf_4" }

set ports {ro_valid_o}
for {set bit 0} {$bit < 32} {incr bit} { lappend ports "ro_data_o\[$bit\]" }
set moved 0
set kept {}
foreach port $ports {
  lassign [port_register $block $port] bterm register buffers
  if {$register eq "NULL"} {
    lappend kept $port
    puts "place: $port keeps its register: $buffers"
    continue
  }
  # The register's output must feed nothing but the way to the port.
  set q_net [[$register findITerm Q] getNet]
  if {[load_count $q_net] != 1} {
    lappend kept $port
    puts "place: $port keeps its register: [$register getName] also feeds other logic"
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$pin_x <= [$slice3 xMax]} {
    error "output_registers: pin $port at x [expr {double($pin_x) / $dbu}] um is not in the east margin"
  }
  $register setLocation $pin_x [expr {[$core yMin] + 2 * $row_height}]
  set row 0
  foreach inst $buffers {
    $inst setLocation $pin_x [expr {[$core yMin] + $row * $row_height}]
    incr row
  }
  # Corner buffer on the data input
  set d_pin [$register findITerm D]
  set d_net [$d_pin getNet]
  set name "ro_corner_$moved"
  set corner [odb::dbInst_create $block $buffer_master $name]
  set corner_net [odb::dbNet_create $block "${name}_net"]
  $d_pin disconnect
  [$corner findITerm A] connect $d_net
  [$corner findITerm X] connect $corner_net
  $d_pin connect $corner_net
  $corner setLocation $pin_x $corner_y
  $corner setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} { error "output_registers: no readout register moved" }
puts [format "place: %d readout registers moved to their pins in the east margin, corner buffers at y %.1f um; kept: %s" \
  $moved [expr {double($corner_y) / $dbu}] [expr {[llength $kept] ? $kept : "none"}]]
