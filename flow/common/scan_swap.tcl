# Scan twins for every flop (dfxtp_1 to sdfxtp_1, edfxtp_1 to sedfxtp_1)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "scan swap: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name.
foreach flop $flops {
  set name [$flop getName]
  set master_name [[$flop getMaster] getName]
  set twin [$db findMaster [regsub {__} $master_name {__s}]]
  if {$twin == "NULL"} {
    error "scan swap: $name ($master_name) has no scan twin"
  }
  set scan_flop [odb::dbInst_create $block $twin "${name}.scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name

  set output [$scan_flop findITerm Q]
  if {[$output getNet] == "NULL"} {
    set output [$scan_flop findITerm Q_N]
  }
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    error "scan swap: $name drives nothing"
  }
  # Until the chains are stitched, SCE goes to scan_en and SCD to the flop's
  # own output, so a shift cycle holds every flop.
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [$output getNet]
}
puts "scan swap: [llength $flops] flops replaced by scan flops"
