# Buffers, inverters and ties that drive nothing
# Scan stitching leaves the cells that held the scan outputs low without
# loads. They go here, one level at a time, until none is left.

set block [ord::get_db_block]
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {__(buf|clkbuf|inv|clkinv|conb)_[0-9]+$} [[$inst getMaster] getName]]} { continue }
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {!$used} { lappend dead $inst }
  }
  if {![llength $dead]} { break }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    incr swept
  }
}
puts "sweep: $swept cells without loads removed"
