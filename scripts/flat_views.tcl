# Netlist, DEF and estimated parasitics of a placed level, laid out as a sign-off run folder
# The parasitics are placement estimates, so these views only stand in for a routed level.

foreach name {FLAT_LEVEL FLAT_ODB FLAT_OUT} {
  if {![info exists ::env($name)]} { error "flat_views: $name is not set" }
}
set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
if {![file exists $::env(FLAT_ODB)]} { error "flat_views: no database $::env(FLAT_ODB)" }

# Views
set corners {slow fast}
if {$level eq "lipari_clct"} {
  source flow/lipari_clct/views.tcl
} else {
  source flow/common/kit.tcl
}
read_db $::env(FLAT_ODB)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
if {[$block getName] ne $level} { error "flat_views: $::env(FLAT_ODB) holds [$block getName], not $level" }

# Netlist
# Taps, fill and decap have no signal pins and no Liberty timing, so they are
# left out as sign-off leaves them out of its final.v.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# Placement
write_def $out/layout/final.def

# Parasitics
# The estimate writes one file per corner, renamed here to the sign-off corner
# names. The flat names hold slashes, so the divider becomes a bar, as in
# sign-off's own files, or the reader would look for modules there.
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set estimate $out/parasitics/estimate_$corner.spef
  set channel [open $estimate]
  set text [read $channel]
  close $channel
  if {![regsub {\*DIVIDER /} $text {*DIVIDER |} text]} { error "flat_views: no divider in $estimate" }
  set channel [open $out/parasitics/$name.spef w]
  puts -nonewline $channel $text
  close $channel
  file delete $estimate
}
puts "flat_views: $level written to $out"
