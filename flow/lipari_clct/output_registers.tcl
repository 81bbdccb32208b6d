# lipari_clct readout output registers beside their pins (repair stage, round 1)
#
# The architecture puts the output registers next to their pins. The
# readout's registers (ro_data_o, ro_valid_o) were placed in band A of
# column 1, north of the partition row, and the repair buffers on their way
# to the south-east pins were legalized between y 35 and 770 um, so the path
# ran south, east, north and south again (ro_data_o[10], -1.114 ns in
# top-signoff-3). Here each register moves to its pin in the east margin with
# the buffers between them,
# clocked from the leaf that clocks the candidate output registers beside
# the neighbouring pins, and its data input gets a buffer at the corner where
# band A meets the east margin, so that the data wire runs along band A and
# down the east margin, where no partition stands.
# Sourced inside global_route -start_incremental, before repair, so that the
# moved cells and changed nets are legalized and routed with the rest.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]

# The driving register of an output port, and the buffers between them: the
# port buffer beside the pin and the repair buffers ahead of it
proc port_register {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "output_registers: no port $port" }
  set net [$bterm getNet]
  set buffers {}
  for {set step 0} {$step < 40} {incr step} {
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
    if {![regexp {__(clk)?buf_[0-9]+$} $master]} {
      error "output_registers: $port is driven through [$inst getName] ($master), not a register or buffer"
    }
    # Antenna diodes on the way count as no load.
    set terms [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { incr terms }
    }
    if {$terms != 2} {
      return [list $bterm NULL "net [$net getName] on the way to $port has more than one load"]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "output_registers: no register within 40 cells of $port"
}

set ::diodes_moved 0

# The clock port that a clock net comes from, through clock buffers only
proc clock_root {block net} {
  for {set step 0} {$step < 40} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "output_registers: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
      error "output_registers: clock net [$net getName] is driven by [$inst getName], not a buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "output_registers: no clock port within 40 buffers"
}

# The leaf of the candidate output registers
lassign [port_register $block {cand_o[31]}] - cand_register why
if {$cand_register eq "NULL"} { error "output_registers: no candidate register: $why" }
set leaf [[$cand_register findITerm CLK] getNet]
if {[clock_root $block $leaf] ne "core_clk"} {
  error "output_registers: the candidate registers' leaf is not on core_clk"
}

# Corner of band A and the east margin
set slice3 [[$block findInst u_slice3] getBBox]
set corner_y [expr {[$slice3 yMax] + 2 * $row_height}]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

set ports {ro_valid_o}
for {set bit 0} {$bit < 32} {incr bit} { lappend ports "ro_data_o\[$bit\]" }
set moved 0
set removed 0
foreach port $ports {
  lassign [port_register $block $port] bterm register buffers
  if {$register eq "NULL"} {
    # A register that also feeds logic of its own stays where it is.
    puts "eco: $port keeps its register: $buffers"
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$pin_x <= [$slice3 xMax]} {
    error "output_registers: pin $port at x [expr {$pin_x / $dbu}] um is not in the east margin"
  }
  set clock_pin [$register findITerm CLK]
  if {[clock_root $block [$clock_pin getNet]] ne "core_clk"} {
    error "output_registers: [$register getName] is not clocked from core_clk through buffers"
  }
  # Register at the pin
  $register setLocation $pin_x [expr {[$core yMin] + 2 * $row_height}]
  $register setPlacementStatus PLACED
  # The repair buffers in between and their diodes move with it, beside the
  # pin, and repair below takes out the buffers that the short path no longer
  # needs. Nothing is destroyed here: a first version that destroyed them by
  # odb inside the global router's incremental session stopped later in the
  # antenna round without a message (top-eco-trial).
  set row 1
  foreach inst $buffers {
    $inst setLocation $pin_x [expr {[$core yMin] + (3 + $row) * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[string match *__diode_* [[$diode getMaster] getName]]} {
          $diode setLocation $pin_x [expr {[$core yMin] + (3 + $row) * $row_height}]
          $diode setPlacementStatus PLACED
          incr ::diodes_moved
        }
      }
    }
    incr row
    incr removed
  }
  $clock_pin disconnect
  $clock_pin connect $leaf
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
puts [format "eco: %d readout registers moved to their pins in the east margin with %d buffers and %d diodes, clocked from %s, corner buffers at y %.1f um" \
  $moved $removed $::diodes_moved [$leaf getName] [expr {double($corner_y) / $dbu}]]
