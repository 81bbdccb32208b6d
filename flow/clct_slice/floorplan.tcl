# clct_slice floorplan

source flow/common/kit.tcl
read_verilog build/clct_slice/synth.v
link_design clct_slice
set block [ord::get_db_block]

# Scan flops
source flow/common/scan_swap.tcl

# Clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "floorplan: [llength $clock_gates] clock gates"

# Core size
# A 4:3 core at 50% utilization of the cells after the scan swap, in whole
# sites and rows. With N_TEMPLATES = 4 the scan netlist measured 247,102 um2
# of cells, so the core holds 494,204 um2: 811.90 x 609.28 um.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set core_area [expr {$cell_area / 0.50}]
set core_width [expr {0.46 * round(sqrt($core_area * 4.0 / 3.0) / 0.46)}]
set core_height [expr {2.72 * round($core_width * 3.0 / 4.0 / 2.72)}]
puts [format "floorplan: %.0f um2 of cells in a %.2f x %.2f um core, %.1f%% utilization" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Margins of 10 sites and 2 rows
set margin_x 4.6
set margin_y 5.44
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_dir/make_tracks.tcl

# Pin placement procedures
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pin centres on the met2 and met3 track grids
proc met2_track {x} {
  return [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
}
proc met3_track {y} {
  return [expr {0.34 + 0.68 * round(($y - 0.34) / 0.68)}]
}

# South pins
# Hits go along the south edge in strip order: half-strip k's six layers
# (bits k, 50 + k, ..., 250 + k) side by side, so that every half-strip's bits
# lie under the keys that read them. The static controls follow at the east end.
set layers 6
set strips [expr {[llength [get_ports hits_i*]] / $layers}]
set controls [concat frame_i rst_n \
  [port_names cfg_min_layers_i*] [port_names cfg_tmpl_en_i*]]
set control_pitch 1.84
set hits_start $margin_x
set hits_end [expr {$die_width - $margin_x - ([llength $controls] + 1) * $control_pitch}]
set hit_pitch [expr {($hits_end - $hits_start) / ($strips * $layers)}]
set position 0
for {set strip 0} {$strip < $strips} {incr strip} {
  for {set layer 0} {$layer < $layers} {incr layer} {
    set x [met2_track [expr {$hits_start + ($position + 0.5) * $hit_pitch}]]
    place_pin -pin_name "hits_i\[[expr {$strips * $layer + $strip}]\]" -layer met2 \
      -location [list $x 0.5] -pin_size {0.28 1.0}
    incr position
  }
}
set x [expr {$hits_end + $control_pitch}]
foreach name $controls {
  place_pin -pin_name $name -layer met2 -location [list [met2_track $x] 0.5] -pin_size {0.28 1.0}
  set x [expr {$x + $control_pitch}]
}

# North pins
# Candidates leave around the clock pin in the middle of the edge, bit 0 at
# the west, toward the weight SRAM's lookup port above the partition.
set candidates [port_names cand_o*]
set candidate_pitch 4.6
set half [expr {[llength $candidates] / 2}]
set middle [met2_track [expr {$die_width / 2}]]
set north [expr {$die_height - 0.5}]
place_pin -pin_name core_clk -layer met2 -location [list $middle $north] -pin_size {0.28 1.0}
for {set index 0} {$index < [llength $candidates]} {incr index} {
  set offset [expr {$index < $half ? $index - $half : $index - $half + 1}]
  place_pin -pin_name [lindex $candidates $index] -layer met2 \
    -location [list [expr {$middle + $offset * $candidate_pitch}] $north] -pin_size {0.28 1.0}
}

# West pins, toward the chip's scan pins
set test_pins [concat scan_en test_mode \
  [port_names scan_in*] [port_names scan_out*]]
set y [met3_track [expr {$die_height / 2}]]
foreach name $test_pins {
  place_pin -pin_name $name -layer met3 -location [list 0.5 $y] -pin_size {1.0 0.3}
  set y [expr {$y + 2.72}]
}

# Every port must have its pin here, or the placer would put it anywhere.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Power grid
# met1 rails and met4 straps. The straps are the block's supply pins, which the
# top joins from its met5 straps. A strap pair every 54.28 um (twice the
# platform's pitch) keeps met4 free for signals. By hand estimate the rails
# still drop well under a millivolt between straps.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins met4
add_pdn_stripe -layer met1 -width 0.48 -followpins
add_pdn_stripe -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_connect -layers {met1 met4}
pdngen

write_db build/clct_slice/floorplan.odb
