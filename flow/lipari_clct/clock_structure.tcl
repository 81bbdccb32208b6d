# lipari_clct clock structure: roots, trunks, column taps and leaf trees
#
# Each clock has a root buffer at its west pin. core_clk runs on two trunks,
# one along band A and one along the south band, each one long net from a
# driver at the band's west end to the four column taps. A band A tap drives
# its partition's clock pin through a single leaf buffer, so that the
# partition's own tree starts early, and leaf nets for the column's SRAM pins
# and its top flops, one leaf for each band (band A, band B, north band) and
# one for each margin, whose driver stands at the centre of its flops. Each
# clock gate has a leaf of its own, so that its branch can be balanced like
# any other group.
# The tree builder makes the leaf trees only. Delay buffers ahead of the
# leaves then bring every group of sinks to the partitions' mean register
# arrival plus its planned offset.

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

set trunk_cell sky130_fd_sc_hd__clkbuf_16
# Leaf drivers and the upper cluster buffers take the strongest drive: on
# the global route's parasitics a clkbuf_8 leaf driver took 0.47 to 0.9 ns
# and an upper cluster buffer 0.67 ns (top-route-7).
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set delay_cell sky130_fd_sc_hd__clkbuf_2

# Clock structure procedures
proc clock_buffer {name cell x y input output} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}
proc bterm_xy {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Floorplan by query
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clct_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
if {[llength $slices] != 4} { error "clock: [llength $slices] partitions, not 4" }
set slice_bottom [um [[[lindex $slices 0] getBBox] yMin]]
set slice_top [um [[[lindex $slices 0] getBBox] yMax]]
set sram_bottom [um [[[$block findInst u_wram0/u_macro] getBBox] yMin]]
set buffer_bottom [um [[[$block findInst u_bram0/u_macro] getBBox] yMin]]
set sram_west [um [[[$block findInst u_wram0/u_macro] getBBox] xMin]]
set sram_east [um [[[$block findInst u_wram3/u_macro] getBBox] xMax]]
set slice_west [um [[[lindex $slices 0] getBBox] xMin]]
set slice_east [um [[[lindex $slices 3] getBBox] xMax]]
set band_a_y [expr {$slice_top + 8.0}]
set south_y [expr {($core_y0 + $slice_bottom) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set inst [lindex $slices $column]
  set slice_name($column) [$inst getName]
  lassign [pin_xy [$inst findITerm core_clk]] slice_pin_x($column) -
  set box [$inst getBBox]
  set column_x($column) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
for {set column 0} {$column < 3} {incr column} {
  set column_edge($column) [expr {($column_x($column) + $column_x([expr {$column + 1}])) / 2}]
}
proc column_of {x} {
  global column_edge
  for {set column 0} {$column < 3} {incr column} {
    if {$x < $column_edge($column)} { return $column }
  }
  return 3
}

# Clock gates by their flops
# The placer left the hit gates in the channels between the partitions, and
# they ended up by their flops in the south band after the tree, so that
# their leaves had come from the wrong taps and reached them late through
# long wires (run top-route-1). Each gate is put at the centre of the flops
# that it gates before its leaf is chosen.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} { error "clock: gate [$inst getName] gates nothing" }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  # Synthesis leaves the weakest gate, which drives its branch's tree
  # slowly, so every gate takes the strongest drive.
  $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
}

# Sinks of each clock, by where they stand
proc clock_sinks {port} {
  set sinks {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}
set core_port_net [[$block findBTerm core_clk] getNet]
set reg_port_net [[$block findBTerm reg_clk] getNet]
set groups [dict create]
foreach iterm [clock_sinks core_clk] {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [pin_xy $iterm] x y
  set column [column_of $x]
  if {[[$inst getMaster] getName] eq "clct_slice"} {
    set group slice$column
  } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set group gate[llength [dict keys $groups gate*]]
  } elseif {[string match u_wram* $name]} {
    set group wram$column
  } elseif {[string match u_bram* $name]} {
    set group bram$column
  } elseif {$y < $slice_bottom || ($y < $slice_top && ($x < $slice_west || $x > $slice_east))} {
    # The south band and its ends beside the partition row
    set group south$column
  } elseif {$x < $sram_west} {
    set group west
  } elseif {$x > $sram_east} {
    set group east
  } elseif {$y < $sram_bottom} {
    set group topa$column
  } elseif {$y < $buffer_bottom} {
    set group topb$column
  } else {
    set group topn$column
  }
  dict lappend groups $group $iterm
}
foreach iterm [clock_sinks reg_clk] {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    dict set groups regate[llength [dict keys $groups regate*]] [list $iterm]
  } else {
    dict lappend groups reg $iterm
  }
}
dict for {group sinks} $groups {
  puts [format "clock: group %-7s %5d sinks" $group [llength $sinks]]
}

# Roots at the west pins
foreach port {core_clk reg_clk} {
  lassign [bterm_xy $port] x y
  set root_net($port) [clock_net ${port}_root]
  clock_buffer clock_root_$port $trunk_cell [expr {$core_x0 + 2.0}] $y [[$block findBTerm $port] getNet] $root_net($port)
}

# Trunks
# Each band's trunk starts at a driver in the west margin, runs along its
# band through repeaters every 1,200 um at most to a hub at the band's
# centre, and from there is balanced: one buffer halfway to each pair of
# columns, then the column taps, so that every tap sees the same stages and
# wire. A partition's clock pin has a tap of its own beside the band A column
# tap, so that all four partitions see the same small load. A single net from
# the band's west end to the four taps gave the taps different arrivals
# (top-route-5). A spine in the channel between the middle partitions had to
# cross a partition, where only met5 is free, and its global routes came out
# three to four times as long as the distance (top-route-7).
set centre_x [expr {($column_x(1) + $column_x(2)) / 2}]

proc trunk {name y input with_slices} {
  global trunk_cell column_x centre_x core_x0 slice_leaf_net
  set start [expr {$core_x0 + 20.0}]
  set net [clock_net ${name}_west]
  clock_buffer clock_${name}_driver $trunk_cell $start $y $input $net
  set repeaters [expr {int(ceil(($centre_x - $start) / 1200.0)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set next [clock_net ${name}_repeat$index]
    clock_buffer clock_${name}_repeat$index $trunk_cell \
      [expr {$start + $index * ($centre_x - $start) / ($repeaters + 1)}] $y $net $next
    set net $next
  }
  set hub_net [clock_net ${name}_hub]
  clock_buffer clock_${name}_hub $trunk_cell $centre_x $y $net $hub_net
  set taps {}
  foreach half {0 1} {
    set first [expr {2 * $half}]
    set second [expr {$first + 1}]
    set half_net [clock_net ${name}_half$half]
    clock_buffer clock_${name}_half$half $trunk_cell [expr {($column_x($first) + $column_x($second)) / 2}] $y \
      $hub_net $half_net
    foreach column [list $first $second] {
      set tap_net [clock_net ${name}_tap$column]
      clock_buffer clock_${name}_tap$column $trunk_cell $column_x($column) $y $half_net $tap_net
      lappend taps $tap_net
      if {$with_slices} {
        set slice_leaf_net($column) [clock_net core_clk_leaf_slice$column]
        clock_buffer clock_leaf_slice$column $trunk_cell [expr {$column_x($column) + 12.0}] $y \
          $half_net $slice_leaf_net($column)
      }
    }
  }
  return $taps
}
set band_a_taps [trunk core_clk_a $band_a_y $root_net(core_clk) 1]
set south_taps [trunk core_clk_s $south_y $root_net(core_clk) 0]

# Leaves
# Each group of sinks hangs on a leaf net of its own, whose driver stands at
# the centre of its sinks. A branch buffer beside the tap drives the wire
# from the tap to the leaf, so that each tap drives only short wires: a
# column tap that drove the wires to six leaves took 0.92 ns with a slew of
# 0.96 ns at their inputs on the global route's parasitics (top-route-7). A
# partition's clock pin hangs on its own tap.
set leaf_nets {}
set south_gates {}
dict for {group sinks} $groups {
  regexp {^([a-z]+)(\d*)$} $group -> kind column
  if {$kind in {west east}} {
    set column [expr {$kind eq "west" ? 0 : 3}]
  }
  if {$kind in {gate regate}} {
    lassign [pin_xy [lindex $sinks 0]] x y
    set column [column_of $x]
    set kind [expr {$kind eq "regate" ? "reg" : ($y < $slice_bottom ? "south" : "top")}]
    if {$kind eq "south"} { lappend south_gates $group }
  }
  switch $kind {
    south { set source_net [lindex $south_taps $column] }
    reg { set source_net $root_net(reg_clk) }
    default { set source_net [lindex $band_a_taps $column] }
  }
  if {$kind eq "slice"} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $slice_leaf_net($column)
    }
    set leaf_of($group) $slice_leaf_net($column)
    continue
  }
  set driver [[lindex [$source_net getITerms] 0] getInst]
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] tap_x tap_y
  set branch_net [clock_net [expr {$kind eq "reg" ? "reg_clk_branch_$group" : "core_clk_branch_$group"}]]
  clock_buffer clock_branch_$group $trunk_cell [expr {[um $tap_x] + 6.0}] [um $tap_y] $source_net $branch_net
  # The leaf driver stands at the centre of its sinks (a clock gate already
  # stands at the centre of its flops), so that the leaf tree stays local.
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [pin_xy $iterm] sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  set x [dbu [expr {$sum_x / [llength $sinks]}]]
  set y [dbu [expr {$sum_y / [llength $sinks]}]]
  set leaf_net [clock_net [expr {$kind eq "reg" ? "reg_clk_leaf_$group" : "core_clk_leaf_$group"}]]
  clock_buffer clock_leaf_$group $leaf_cell [um $x] [um $y] $branch_net $leaf_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  set leaf_of($group) $leaf_net
  if {[llength $sinks] > 1} { lappend leaf_nets [$leaf_net getName] }
}

# Registers of each group, gated ones included, for the balance below
set register_group [dict create]
dict for {group sinks} $groups {
  foreach iterm $sinks {
    set inst [$iterm getInst]
    dict set register_group [string map {\\ ""} [$inst getName]] $group
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} { dict set register_group [string map {\\ ""} [[$gated getInst] getName]] $group }
      }
    }
  }
}

# Gated branches get trees of their own.
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Leaf trees
# Sinks are split at the median of their longer side until each cluster has
# at most 16 sinks within 80 um, and each cluster gets a buffer at its
# centre. The cluster buffers are grouped again, at most 8 within 400 um,
# until the leaf driver has at most 8 loads, so that every sink of a leaf
# sees the same number of stages. The tree builder had clustered by the
# buffers' load only and left 29 of 35 leaf nets unbuffered, some of them
# 600 um long, which missed the clock-pin slew (top-signoff-1).
proc split_points {points limit diameter} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $diameter} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$middle - 1}]] $limit $diameter] \
    [split_points [lrange $sorted $middle end] $limit $diameter]]
}
proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set cluster_count 0
proc leaf_tree {net} {
  global cluster_count
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [concat [pin_xy $iterm] [list $iterm]]
    }
  }
  if {[llength $points] <= 1} { return 0 }
  set level 0
  set limit 16
  set diameter 80.0
  set buffers 0
  while {1} {
    set clusters [split_points $points $limit $diameter]
    if {[llength $clusters] == 1 && ($level > 0 || [llength $points] <= 4)} { break }
    while {$level > 0 && [llength $clusters] == [llength $points]} {
      set diameter [expr {2 * $diameter}]
      set clusters [split_points $points $limit $diameter]
    }
    if {$level > 4} { error "clock: leaf [$net getName] needs more than five levels" }
    set next {}
    foreach cluster $clusters {
      lassign [centre_of $cluster] x y
      set cell [expr {$level > 0 ? "sky130_fd_sc_hd__clkbuf_16" : ([llength $cluster] > 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4")}]
      set cluster_net [clock_net clock_cluster_${cluster_count}_net]
      set buffer [clock_buffer clock_cluster_$cluster_count $cell $x $y $net $cluster_net]
      incr cluster_count
      incr buffers
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $cluster_net
      }
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set points $next
    if {[llength $points] <= 8} { break }
    incr level
    set limit 8
    set diameter 400.0
  }

  # A clock gate drives its tree through a strong buffer beside it, since
  # even the strongest gate gave slews of 0.7 to 1.5 ns on the stretcher
  # banks' trees.
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match *sdlclkp* [[$driver getMaster] getName]] && [llength $points] > 1} {
    lassign [$driver getLocation] x y
    set gate_net [clock_net clock_cluster_${cluster_count}_net]
    clock_buffer clock_cluster_$cluster_count sky130_fd_sc_hd__clkbuf_16 [um $x] [um $y] $net $gate_net
    incr cluster_count
    incr buffers
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  return $buffers
}
set leaf_buffers 0
foreach name $leaf_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock: leaf net $name not found" }
  incr leaf_buffers [leaf_tree $net]
}
puts "clock: $leaf_buffers cluster buffers on [llength $leaf_nets] leaf nets"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Balance
# Delay buffers go in front of each group's leaf driver, or come out again,
# until the group's mean arrival at the slow corner is within 0.04 ns of the
# partitions' mean register arrival plus its offset. The south band is clocked after the partitions' input
# registers and the weight SRAMs before their output registers, which gives
# the short boundary paths their hold margin without delay cells in the data.
set offset [dict create]
for {set column 0} {$column < 4} {incr column} {
  dict set offset south$column 0.1
  dict set offset wram$column -0.1
}
foreach group $south_gates {
  dict set offset $group 0.1
}
set slice_insertion [dict create]
foreach corner $corners {
  set file [open $slice_views/insertion_$corner.txt]
  dict set slice_insertion $corner [string trim [read $file]]
  close $file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer met4

proc group_arrivals {corner} {
  global register_group slice_insertion
  # Legalized first, since a stack of new delay buffers spreads along its row
  # and gains wire.
  detailed_placement
  estimate_parasitics -placement
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::get_full_name [$pin instance]]
      if {![dict exists $register_group $inst]} { continue }
      dict lappend sums [dict get $register_group $inst] [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  set names {}
  for {set column 0} {$column < 4} {incr column} {
    lappend names u_wram$column/u_macro/clk0 u_wram$column/u_macro/clk1 \
      u_bram$column/u_macro/clk0 u_bram$column/u_macro/clk1 u_slice$column/core_clk
  }
  foreach pin [get_pins $names] {
    set name [get_full_name $pin]
    regexp {^u_(wram|bram|slice)(\d)} $name -> kind column
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
    set arrival [expr {$arrival * 1e9}]
    if {$kind eq "slice"} { set arrival [expr {$arrival + [dict get $slice_insertion $corner]}] }
    dict lappend sums $kind$column $arrival
  }
  set means [dict create]
  dict for {group values} $sums {
    dict set means $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}

set arrivals [group_arrivals slow]
set slice_mean 0.0
for {set column 0} {$column < 4} {incr column} {
  set slice_mean [expr {$slice_mean + [lindex [dict get $arrivals slice$column] 0] / 4}]
}
set target $slice_mean
dict for {group values} $arrivals {
  set planned [expr {[dict exists $offset $group] ? [dict get $offset $group] : 0.0}]
  set target [expr {max($target, [lindex $values 0] - $planned)}]
}
puts [format "clock: partitions' mean arrival %.3f ns, target %.3f ns at the slow corner" $slice_mean $target]

set step [dict create]
set added [dict create]
dict for {group values} $arrivals {
  dict set step $group 0.15
  dict set added $group 0
}
set tolerance 0.04
set pending [dict create]
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  dict for {group values} $arrivals {
    set planned [expr {[dict exists $offset $group] ? [dict get $offset $group] : 0.0}]
    set deficit [expr {$target + $planned - [lindex $values 0]}]
    set count [expr {int(abs($deficit) / [dict get $step $group] + 0.5)}]
    if {abs($deficit) <= $tolerance || $count == 0} { continue }
    set leaf [$block findInst clock_leaf_$group]
    if {$deficit > 0} {
      if {[dict get $added $group] + $count > 40} {
        error "clock: group $group needs more than 40 delay buffers, [format %.3f $deficit] ns short"
      }
      for {set n 0} {$n < $count} {incr n} {
        set index [dict get $added $group]
        set input [[$leaf findITerm A] getNet]
        set delay_net [clock_net clock_delay_${group}_${index}_net]
        lassign [$leaf getLocation] x y
        clock_buffer clock_delay_${group}_$index $delay_cell [um $x] [um $y] $input $delay_net
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $delay_net
        dict incr added $group
      }
    } else {
      # Too late: the delay buffers nearest the leaf come out again.
      set count [expr {min($count, [dict get $added $group])}]
      if {$count == 0} { continue }
      for {set n 0} {$n < $count} {incr n} {
        set delay_net [[$leaf findITerm A] getNet]
        foreach iterm [$delay_net getITerms] {
          if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
        }
        set input [[$delay findITerm A] getNet]
        [$leaf findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        [$leaf findITerm A] connect $input
        dict incr added $group -1
      }
      set count [expr {-$count}]
    }
    set changed 1
    dict set pending $group [list [lindex $values 0] $count]
  }
  if {!$changed} { break }
  set arrivals [group_arrivals slow]
  dict for {group change} $pending {
    lassign $change before count
    set per_buffer [expr {([lindex [dict get $arrivals $group] 0] - $before) / $count}]
    if {$per_buffer > 0.02} { dict set step $group $per_buffer }
  }
  set pending [dict create]
}
detailed_placement

# Group table for the clock report
file mkdir build/lipari_clct/reports
set table [open build/lipari_clct/reports/clock_groups.tsv w]
puts $table "group\tdelay_buffers\tplanned_ns\tslow_mean_ns\tslow_min_ns\tslow_max_ns\tfast_mean_ns\tfast_min_ns\tfast_max_ns"
set slow [group_arrivals slow]
set fast [group_arrivals fast]
foreach group [lsort [dict keys $slow]] {
  set planned [expr {$target + ([dict exists $offset $group] ? [dict get $offset $group] : 0.0)}]
  puts $table [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $group [dict get $added $group] $planned \
    {*}[dict get $slow $group] {*}[dict get $fast $group]]
}
close $table
