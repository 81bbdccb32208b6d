# Flat timing of lipari_clct and the clock report, one mode and corner a session
# scripts/flat_timing.sh starts it in sta and sets the FLAT_* variables.

set insertion_target 6.0
set skew_target 0.7

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc need {path} {
  if {![file isfile $path]} { error "flat_timing: no file $path" }
  return $path
}

proc ns {seconds} { expr {$seconds * 1e9} }

# A figure with three decimals, or the placeholder where there is none
proc fixed {value {none ""}} {
  if {$value eq ""} { return $none }
  return [format %.3f $value]
}

# A DEF coordinate of the top in um, or a placeholder
proc microns {value} {
  if {$value eq ""} { return - }
  format %.2f [expr {double($value) / $::units}]
}

# Settings
foreach name {FLAT_SLICE FLAT_TOP FLAT_MODE FLAT_SDC FLAT_CORNER FLAT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "flat_timing: $name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_names $corner]} { error "flat_timing: corner $corner is neither slow nor fast" }
set corner_name [dict get $corner_names $corner]
set kit [expr {[info exists ::env(FLAT_KIT)] ? $::env(FLAT_KIT) : "build/kit"}]
set report_file $::env(FLAT_REPORT).rpt
set clock_file $::env(FLAT_REPORT)_clock.tsv
set budget_file $::env(FLAT_REPORT)_budgets.tsv
file mkdir [file dirname $report_file]
file delete -force $report_file $clock_file $budget_file

# Liberty
# The SRAM has only a typical view. It stands in at both corners, and the
# constraints give it a 10% derate for that.
read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib]
read_liberty [need $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# Netlists of both levels
# No Liberty view of clct_slice is loaded, so each instance links to the
# partition's own netlist.
read_verilog [need $::env(FLAT_SLICE)/layout/final.v]
read_verilog [need $::env(FLAT_TOP)/layout/final.v]
link_design lipari_clct

set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == clct_slice"] { get_full_name $cell }]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} { error "flat_timing: the top holds partitions {$slices}, not u_slice0 to u_slice3" }

# Parasitics
proc read_parasitics {} {
  read_spef [need $::env(FLAT_TOP)/parasitics/$::corner_name.spef]
  foreach slice $::slices {
    read_spef -path $slice [need $::env(FLAT_SLICE)/parasitics/$::corner_name.spef]
  }
}
read_parasitics

# Constraints
# The mean arrival that the SDC takes its port budgets from is measured on
# propagated clocks. The SDC sets loads after the parasitics are in, and such a
# load is only timed right once the parasitics are read again.
set clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc [need $sdc]
}
read_parasitics

# Annotation
# A driver with no load has no wire to extract, so only loaded nets count.
# The search for loads stops at a few examples, which keeps a badly annotated
# run short.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net in {"" NULL}} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set loaded {unannotated {} {partially unannotated} {}}
set list ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count list]} {
    dict set counts $list $count
  } elseif {$list ne "" && $name ne "" && [llength [dict get $loaded $list]] < 3 && [has_loads $name]} {
    dict lappend loaded $list $name
  }
}
if {[dict size $counts] != 2} { error "flat_timing: report_parasitic_annotation gave no counts" }
dict for {list names} $loaded {
  if {[llength $names]} {
    miss "parasitics: [dict get $counts $list] $list drivers, loaded ones among them such as [join $names {, }]"
  }
}

# Slack
set slack_rows {}
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $checks {
  set kind [dict get {max setup min hold} $side]
  set worst [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  lappend slack_rows [list $kind $worst $tns]
  if {$worst > 1e6} {
    miss "$kind: no constrained path"
  } elseif {$worst < 0} {
    miss [format "%s: worst slack %.3f ns, TNS %.3f ns" $kind $worst $tns]
  }
}

# Paths across the partition boundaries
# A path that enters a partition is found through its input pins and one that
# leaves through its outputs. The clock pin is left out, since it carries only
# the tree.
set boundary_rows {}
set boundary_pins {}
foreach slice $slices {
  foreach direction {input output} {
    set pins [get_pins -quiet $slice/* -filter "direction == $direction"]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] */core_clk]
    if {![llength $pins]} { error "flat_timing: $slice has no $direction pins" }
    dict set boundary_pins $slice $direction $pins
    foreach side $checks {
      set kind [dict get {max setup min hold} $side]
      set ends [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        miss "boundary: no $kind path through the ${direction}s of $slice"
        continue
      }
      set end [lindex $ends 0]
      lappend boundary_rows [list $slice $direction $kind [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Test pins
# The shift mode must leave scan_en free, so that its paths to every scan
# enable pin are timed, and a test pin that a mode leaves free must start a
# path for each check of the session. A pin that the mode's case analysis
# holds is reported with its value.
set timed_test_pins {shift {scan_en}}
set test_pin_rows {}
foreach port {scan_en test_mode} {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value in {0 1}} {
    if {[dict exists $timed_test_pins $mode] && $port in [dict get $timed_test_pins $mode]} {
      miss "test pins: $port is held at $value in mode $mode, which must time it"
    }
    lappend test_pin_rows [list $port - "held at $value" "" "" ""]
    continue
  }
  foreach side $checks {
    set kind [dict get {max setup min hold} $side]
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      miss "test pins: $port is free in mode $mode but starts no $kind path"
      lappend test_pin_rows [list $port $kind "no path" "" "" ""]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    lappend test_pin_rows [list $port $kind timed [llength $ends] [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
}

# Clock arrivals at the sinks
# The arrival at a sink is the midpoint of its early and late arrival, which
# with the symmetric 5% derate on the tree is its underated insertion delay.
# Clock gates drive the tree and are no sinks of it.
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc arrivals {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
    if {$kind ne "prop"} { error "flat_timing: $clock is not propagated at [get_full_name [$vertex pin]]" }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {[dict exists $found $clock]} { set time [tcl::mathfunc::$side $time [dict get $found $clock]] }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

set sinks {}
set top_arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set cell [get_property [$pin instance] ref_name]
  if {[string match *dlclkp* $cell]} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    incr unclocked
    continue
  }
  if {[regexp {^(u_slice\d+)/} $instance -> slice]} {
    set group $slice
  } elseif {[string match sky130_sram_* $cell]} {
    set group [get_full_name $pin]
  } else {
    set group top
  }
  set early [arrivals $vertex $edge min]
  set late [arrivals $vertex $edge max]
  dict for {clock time} $early {
    if {![dict exists $late $clock]} continue
    set arrival [ns [expr {($time + [dict get $late $clock]) / 2}]]
    dict lappend sinks [list $clock $group] $arrival
    if {$group eq "top"} { lappend top_arrivals [list $instance $clock $arrival] }
  }
}
if {$unclocked} { miss "clock report: $unclocked register clock pins have no clock-to-output arc" }

# Floorplan regions of the top
# The rows are bounded by their macros as placed in the top's final DEF. The
# margins lie west and east of the outermost macro edges at every height, so
# the strips beside the end SRAMs belong to their rows. Reading stops at the
# end of the COMPONENTS section, ahead of the nets that make up most of the
# top's 100 MB.
set top_def [need $::env(FLAT_TOP)/layout/final.def]
set slice_def [need $::env(FLAT_SLICE)/layout/final.def]
set sram_lef [need $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef]

set handle [open $slice_def]
set slice_units ""
set slice_size ""
while {[gets $handle line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> slice_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set slice_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    break
  }
  if {[string match COMPONENTS* $line]} break
}
close $handle
if {$slice_units eq "" || $slice_size eq ""} { error "flat_timing: $slice_def gives no units and rectangular die area ahead of its components" }

set handle [open $sram_lef]
set sram_size ""
set in_macro 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*MACRO (\S+)} $line -> name]} { set in_macro [expr {$name eq "sky130_sram_2kbyte_1rw1r_32x512_8"}] }
  if {$in_macro && [regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
    set sram_size [list $width $height]
    break
  }
}
close $handle
if {$sram_size eq ""} { error "flat_timing: $sram_lef gives no size for sky130_sram_2kbyte_1rw1r_32x512_8" }

# DEF escapes the brackets of a flat name and STA does not, so both sides
# are compared without backslashes.
set wanted {}
foreach entry $top_arrivals {
  set instance [lindex $entry 0]
  set key [string map {\\ {}} $instance]
  if {[dict exists $wanted $key] && [dict get $wanted $key] ne $instance} {
    error "flat_timing: $instance and [dict get $wanted $key] have the same name without escapes"
  }
  dict set wanted $key $instance
}
set macro_rows {}
for {set column 0} {$column < 4} {incr column} {
  dict set macro_rows u_slice$column {clct_slice partition}
  dict set macro_rows u_wram$column/u_macro {sky130_sram_2kbyte_1rw1r_32x512_8 weight}
  dict set macro_rows u_bram$column/u_macro {sky130_sram_2kbyte_1rw1r_32x512_8 buffer}
}

set handle [open $top_def]
set units ""
set section ""
set places {}
set macros {}
while {[gets $handle line] >= 0} {
  if {$section eq ""} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
    if {[string match "COMPONENTS *" $line]} { set section components }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    set section end
    break
  }
  if {![regexp {^\s*- (\S+) (\S+)} $line -> name master]} continue
  set key [string map {\\ {}} $name]
  set macro [dict exists $macro_rows $key]
  if {!$macro && ![dict exists $wanted $key]} continue
  if {[dict exists $places $key]} { error "flat_timing: $top_def holds $key twice" }
  if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} continue
  dict set places $key [list $x $y]
  if {$macro} { dict set macros $key [list $master $x $y $orient] }
}
close $handle
if {$units eq "" || $section ne "end"} { error "flat_timing: $top_def has no units or no complete COMPONENTS section" }

# Row edges from the macros
set unit_scale [expr {double($units) / $slice_units}]
set row_edges {}
set macro_west ""
set macro_east ""
dict for {name expected} $macro_rows {
  lassign $expected master row
  if {![dict exists $macros $name]} { error "flat_timing: $top_def does not place $name" }
  lassign [dict get $macros $name] found x y orient
  if {$found ne $master} { error "flat_timing: $name in $top_def is a $found, not a $master" }
  if {$row eq "partition"} {
    lassign [lmap size $slice_size { expr {round($size * $unit_scale)} }] width height
  } else {
    lassign [lmap size $sram_size { expr {round($size * $units)} }] width height
  }
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  if {$macro_west eq "" || $x < $macro_west} { set macro_west $x }
  if {$macro_east eq "" || $x + $width > $macro_east} { set macro_east [expr {$x + $width}] }
  if {![dict exists $row_edges $row]} { dict set row_edges $row [list $y [expr {$y + $height}]] }
  lassign [dict get $row_edges $row] bottom top
  dict set row_edges $row [list [expr {min($bottom, $y)}] [expr {max($top, $y + $height)}]]
}
lassign [dict get $row_edges partition] partition_bottom partition_top
lassign [dict get $row_edges weight] weight_bottom weight_top
lassign [dict get $row_edges buffer] buffer_bottom buffer_top
if {!($partition_top <= $weight_bottom && $weight_top <= $buffer_bottom)} {
  error "flat_timing: the macro rows of $top_def are not partitions, weight SRAMs and buffer SRAMs from south to north"
}
set stack [list "south band" $partition_bottom "partition row" $partition_top "band A" $weight_bottom \
  "weight SRAM row" $weight_top "band B" $buffer_bottom "buffer SRAM row" $buffer_top]
set regions [concat [lmap {region edge} $stack { set region }] {{north band} {west margin} {east margin}}]

# Registers by region
# A register counts where its placement point, the lower left corner, lies.
set region_sinks {}
set lost {}
foreach entry $top_arrivals {
  lassign $entry instance clock arrival
  set key [string map {\\ {}} $instance]
  if {![dict exists $places $key]} {
    dict set lost $instance 1
    continue
  }
  lassign [dict get $places $key] x y
  if {$x < $macro_west} {
    set region "west margin"
  } elseif {$x >= $macro_east} {
    set region "east margin"
  } else {
    set region "north band"
    foreach {name edge} $stack {
      if {$y < $edge} {
        set region $name
        break
      }
    }
  }
  dict lappend region_sinks [list $clock $region] $arrival
}
if {[dict size $lost]} {
  miss "clock report: $top_def does not place [dict size $lost] of the top's registers, such as [join [lrange [dict keys $lost] 0 2] {, }]"
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]
}

set clock_rows {}
set everything {}
foreach clock {core_clk reg_clk} {
  set groups [lsort [lmap key [dict keys $sinks] { expr {[lindex $key 0] eq $clock ? [lindex $key 1] : [continue]} }]]
  if {![llength $groups]} {
    miss "clock report: $clock reaches no sink"
    continue
  }
  foreach group $groups {
    set times [dict get $sinks [list $clock $group]]
    lassign [summary $times] count low mean high skew
    set status pass
    if {$high > $insertion_target} {
      set status MISS
      miss [format "insertion: %s at %s reaches %.3f ns, over %.1f ns" $clock $group $high $insertion_target]
    }
    lappend clock_rows [list $clock $group $count $low $mean $high $skew $status]
    lappend everything {*}$times
    if {$group ne "top"} continue

    # The top row has already counted an insertion miss, so a region row
    # over the target is marked but not counted again.
    foreach region $regions {
      if {![dict exists $region_sinks [list $clock $region]]} continue
      lassign [summary [dict get $region_sinks [list $clock $region]]] count low mean high skew
      set status [expr {$high > $insertion_target ? "MISS" : "pass"}]
      lappend clock_rows [list $clock "top $region" $count $low $mean $high $skew $status]
    }
  }
}
foreach key {{core_clk u_slice0} {core_clk u_slice1} {core_clk u_slice2} {core_clk u_slice3} {core_clk top} {reg_clk top}} {
  if {![dict exists $sinks $key]} { miss "clock report: [lindex $key 0] reaches no flop of [lindex $key 1]" }
}
set sram_pins [llength [lsearch -all -index 1 [dict keys $sinks] */u_macro/clk*]]
if {$sram_pins != 16} { miss "clock report: $sram_pins SRAM clock pins reached, not 16" }
if {[llength $everything]} {
  lassign [summary $everything] count low mean high skew
  set status pass
  if {$skew > $skew_target} {
    set status MISS
    miss [format "skew: %.3f ns over all %d sinks of both clocks, over %.1f ns" $skew $count $skew_target]
  }
  if {$high > $insertion_target} { set status MISS }
  lappend clock_rows [list both all $count $low $mean $high $skew $status]
}

# Partition port budgets
# The partition's constraints put each port's outside delay against the mean
# clock arrival at its registers, so every instance is measured against its
# own mean from the table above. The wire across the boundary counts to the
# top both ways: an input is taken at its first pin inside the partition and
# an output at its driver inside.
proc inside_pins {slice pin direction} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical]} continue
    set name [get_full_name $other]
    if {[string first $slice/ $name] != 0} continue
    if {[get_property $other direction] eq $direction} { lappend found $other }
  }
  $connected finish
  return $found
}

# Latest (max) or earliest (min) arrival at a pin, or for an output the
# earliest required time on the max side and the latest on the min side, in
# ns after the launching edge. Unclocked arrivals are left out, and so are
# required times of zero, which a pin keeps when it reaches no endpoint.
proc boundary_time {pin side what} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} [$path tag] -> clock mark]} continue
      set time [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
      if {$what eq "required" && $time == 0.0} continue
      set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [ns [expr {$time - $edge}]]
      set later [expr {($side eq "max") == ($what eq "arrival")}]
      if {$found eq "" || ($later ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
  }
  return $found
}

# Required times at pins are only found on demand.
sta::find_requireds
set budget_rows {}
set budget_table [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : ""}]
if {$budget_table eq "" || ![file isfile $budget_table]} {
  miss "budgets: no partition budget table for mode $mode ('$budget_table')"
  set budget_table ""
}
set budgets {}
if {$budget_table ne ""} {
  set handle [open $budget_table]
  set header [split [gets $handle] \t]
  while {[gets $handle line] >= 0} {
    set values [split $line \t]
    if {[llength $values] != [llength $header]} { error "flat_timing: line of $budget_table does not parse: $line" }
    set row {}
    foreach key $header value $values { dict set row $key $value }
    if {[dict get $row mode] ne $mode} { error "flat_timing: $budget_table holds mode [dict get $row mode], not $mode" }
    dict set budgets [dict get $row group] $row
  }
  close $handle
  if {![dict size $budgets]} { miss "budgets: $budget_table holds no port group" }
}

foreach slice $slices {
  if {![dict exists $sinks [list core_clk $slice]]} continue
  set times [dict get $sinks [list core_clk $slice]]
  set reference [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set slice_pins {}
  foreach pin [get_pins -quiet $slice/*] {
    set name [get_full_name $pin]
    dict lappend slice_pins [regsub {\[[0-9]+\]$} [string range $name [string length $slice/] end] {}] $name
  }

  dict for {group budget} $budgets {
    if {![dict exists $slice_pins $group]} {
      miss "budgets: $slice has no $group pins"
      continue
    }
    set direction [dict get $budget direction]
    set pins [dict get $slice_pins $group]
    set inside [concat {*}[lmap pin $pins { inside_pins $slice [get_pins $pin] $direction }]]
    if {![llength $inside]} {
      # A port that the partition leaves unread has no budget to keep.
      foreach side $checks {
        set kind [dict get {max setup min hold} $side]
        set status [expr {[dict get $budget timed_$kind] eq "held" ? "held" : "untimed"}]
        if {[dict get $budget timed_$kind] eq "yes"} {
          set status MISS
          miss "budgets: $group of $slice has a $kind budget but reaches no $direction pin inside the partition"
        }
        lappend budget_rows [list $slice $group $direction $kind [dict get $budget budget_${side}_ns] $reference "" "" "" $status "" ""]
      }
      continue
    }
    set period [dict get $budget period_ns]

    foreach side $checks {
      set kind [dict get {max setup min hold} $side]
      set budget_ns [dict get $budget budget_${side}_ns]

      # Flat slack through the group
      set ends [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        if {[dict get $budget timed_$kind] eq "yes"} {
          set status MISS
          miss "budgets: $group of $slice has a $kind budget but no flat $kind path"
        } elseif {[dict get $budget timed_$kind] eq "held"} {
          set status held
        } else {
          set status untimed
        }
        lappend budget_rows [list $slice $group $direction $kind $budget_ns $reference "" "" "" $status "" ""]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"

      # Outside delay
      # An input's outside delay is its arrival at the boundary after the
      # mean. An output's is the equivalent output delay: what the top
      # leaves of the period before the boundary's required time.
      set outside ""
      set worst_pin ""
      foreach pin $inside {
        if {$direction eq "input"} {
          set time [boundary_time $pin $side arrival]
          if {$time eq ""} continue
          set value [expr {$time - $reference}]
        } else {
          set time [boundary_time $pin $side required]
          if {$time eq ""} continue
          if {$side eq "max"} {
            set value [expr {$reference + $period - [dict get $budget setup_uncertainty_ns] - $time}]
          } else {
            set value [expr {$reference + [dict get $budget hold_uncertainty_ns] - $time}]
          }
        }
        if {$outside eq "" || ($side eq "max" ? $value > $outside : $value < $outside)} {
          set outside $value
          set worst_pin [get_full_name $pin]
        }
      }
      if {$outside eq ""} {
        miss "budgets: $group of $slice has a flat $kind path but no clocked time at its boundary"
        lappend budget_rows [list $slice $group $direction $kind $budget_ns $reference "" "" $slack MISS "" $path]
        continue
      }
      set margin [expr {$side eq "max" ? $budget_ns - $outside : $outside - $budget_ns}]
      set status [expr {$margin < 0 ? "over" : "within"}]
      lappend budget_rows [list $slice $group $direction $kind $budget_ns $reference $outside $margin $slack $status $worst_pin $path]
    }
  }
}

# Report
set report [open $report_file w]
puts $report "Flat timing of lipari_clct, mode $mode, corner $corner_name"
puts $report ""
puts $report "partition  $::env(FLAT_SLICE)"
puts $report "top        $::env(FLAT_TOP)"
puts $report "SDC        $::env(FLAT_SDC)"
puts $report ""
puts $report "Parasitics"
puts $report "unannotated drivers [dict get $counts unannotated], partially annotated [dict get $counts {partially unannotated}]"
puts $report "loaded nets among them: [expr {[llength [concat {*}[dict values $loaded]]] ? {yes} : {none}}]"
puts $report ""
puts $report "Slack"
puts $report [format "%-6s %10s %12s" check "worst (ns)" "TNS (ns)"]
foreach row $slack_rows {
  puts $report [format "%-6s %10.3f %12.3f" {*}$row]
}
puts $report ""
puts $report "Worst path through each partition boundary"
puts $report [format "%-9s %-7s %-6s %10s  %s" partition pins check "slack (ns)" "startpoint -> endpoint"]
foreach row $boundary_rows {
  lassign $row slice direction kind slack from to
  puts $report [format "%-9s %-7s %-6s %10.3f  %s -> %s" $slice $direction $kind $slack $from $to]
}
puts $report ""
puts $report "Paths from the test pins"
puts $report [format "%-10s %-6s %-10s %9s %10s  %s" pin check state endpoints "slack (ns)" "worst endpoint"]
foreach row $test_pin_rows {
  lassign $row port kind state count slack endpoint
  puts $report [format "%-10s %-6s %-10s %9s %10s  %s" $port $kind $state $count [fixed $slack -] $endpoint]
}
puts $report ""
puts $report "Clock insertion and skew (ns, midpoint of early and late arrival)"
puts $report [format "%-8s %-22s %6s %7s %7s %7s %7s  %s" clock sinks count min mean max skew status]
foreach row $clock_rows {
  puts $report [format "%-8s %-22s %6d %7.3f %7.3f %7.3f %7.3f  %s" {*}$row]
}
puts $report ""
puts $report [format "Targets: insertion at most %.1f ns to any sink, skew at most %.1f ns over all sinks of both clocks" \
  $insertion_target $skew_target]
puts $report ""
puts $report "Regions of the top's own registers (um, edges from the macros in $top_def)"
puts $report [format "%-16s %10s %10s %10s %10s" region "west" "east" "south" "north"]
set bottom ""
foreach {region edge} [concat $stack {{north band} {}}] {
  puts $report [format "%-16s %10s %10s %10s %10s" $region [microns $macro_west] [microns $macro_east] [microns $bottom] [microns $edge]]
  set bottom $edge
}
puts $report [format "%-16s %10s %10s %10s %10s" "west margin" - [microns $macro_west] - -]
puts $report [format "%-16s %10s %10s %10s %10s" "east margin" [microns $macro_east] - - -]
puts $report ""
puts $report "Partition port budgets (ns, outside delay after the instance's mean register arrival)"
puts $report [format "%-9s %-17s %-6s %-6s %7s %8s %8s %8s  %-7s %s" partition group dir check budget outside margin slack status "boundary pin"]
foreach row $budget_rows {
  lassign $row slice group direction kind budget_ns reference outside margin slack status pin
  set numbers [lmap value [list $outside $margin $slack] { fixed $value - }]
  puts $report [format "%-9s %-17s %-6s %-6s %7.3f %8s %8s %8s  %-7s %s" $slice $group [string range $direction 0 2] $kind \
    $budget_ns {*}$numbers $status $pin]
}
puts $report ""
close $report

# Worst paths, full
sta::redirect_file_append_begin $report_file
foreach side $checks {
  puts "Worst [dict get {max setup min hold} $side] paths"
  report_checks -path_delay $side -group_path_count 3 -format end
  report_checks -path_delay $side -fields {slew cap fanout} -format full_clock_expanded
  foreach row $test_pin_rows {
    lassign $row port kind state
    if {$state ne "timed" || $kind ne [dict get {max setup min hold} $side]} continue
    puts "Worst $kind path from $port"
    report_checks -path_delay $side -from [get_ports $port] -fields {slew cap fanout} -format full_clock_expanded
  }
  foreach slice $slices {
    puts "Worst [dict get {max setup min hold} $side] path into $slice"
    report_checks -path_delay $side -through [get_pins [dict get $boundary_pins $slice input]] \
      -fields {slew cap} -format full_clock_expanded
    puts "Worst [dict get {max setup min hold} $side] path out of $slice"
    report_checks -path_delay $side -through [get_pins [dict get $boundary_pins $slice output]] \
      -fields {slew cap} -format full_clock_expanded
  }
}
sta::redirect_file_end

# Clock table
set table [open $clock_file w]
puts $table [join {mode corner clock sinks count min_ns mean_ns max_ns skew_ns status} \t]
foreach row $clock_rows {
  lassign $row clock group count low mean high skew status
  puts $table [join [list $mode $corner_name $clock $group $count {*}[lmap value [list $low $mean $high $skew] { format %.3f $value }] $status] \t]
}
close $table

# Budget table
set table [open $budget_file w]
puts $table [join {mode corner partition group direction check budget_ns reference_ns outside_ns margin_ns flat_slack_ns status boundary_pin flat_path} \t]
foreach row $budget_rows {
  lassign $row slice group direction kind budget_ns reference outside margin slack status pin path
  set numbers [lmap value [list $budget_ns $reference $outside $margin $slack] { fixed $value }]
  puts $table [join [list $mode $corner_name $slice $group $direction $kind {*}$numbers $status $pin $path] \t]
}
close $table

# Verdict
set verdict [open $report_file a]
foreach text $misses { puts $verdict "MISS $text" }
puts $verdict [expr {[llength $misses] ? "FLAT FAIL, [llength $misses] misses" : "FLAT PASS"}]
close $verdict
if {[llength $misses]} {
  puts "flat_timing: $mode $corner_name FAIL, [llength $misses] misses, see $report_file"
  exit 1
}
puts "flat_timing: $mode $corner_name PASS, see $report_file"
