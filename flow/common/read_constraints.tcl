# A mode's SDC files, listed in sdc_files

# OpenSTA only warns when a name matches nothing, and such a constraint would
# be lost without a trace, so every warning stops the flow here.

utl::redirectStringBegin
set read_failed [catch {
  foreach sdc_file $sdc_files {
    read_sdc $sdc_file
  }
} read_error]
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {$read_failed} {
  error "constraints: $read_error"
}
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $sdc_messages]} {
  error "constraints: warnings while reading [join $sdc_files]"
}
