set mode $::env(VIEWS_MODE)

# every corner with its parasitics, so that one reference pin serves them all
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_FLOW)/6_final.odb
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# constraints as the flow reads them
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE)
set_propagated_clock [all_clocks]

# slack and constraints as read, for the check of the written file
set out [open $::env(VIEWS_WORK)/${mode}_source.slack w]
foreach corner $::env(VIEWS_CORNERS) {
  puts $out [format "%s %.4f %.4f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $out
write_sdc -digits 6 $::env(VIEWS_WORK)/${mode}_source_as_read.sdc

# The helper that the constraints source measures the clock arrivals of this layout. Its calls are
# replaced by the reference pins they return, and the clocks are propagated where it was sourced.
set in [open $::env(VIEWS_SOURCE)]
set lines [split [read -nonewline $in] \n]
close $in
set out [open $::env(VIEWS_SDC) w]
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    if {[file tail $sourced] ne "sdc.tcl"} {
      error "views: $::env(VIEWS_SOURCE) sources $sourced, which the delivered constraints cannot hold"
    }
    set line "set_propagated_clock \[all_clocks\]"
  }
  while {[regexp {\[at_mean_arrival\s+([^]\s]+)\]} $line call clock]} {
    set budget [at_mean_arrival $clock]
    if {![dict exists $budget -reference_pin]} {
      error "views: no clock arrival measured for $clock"
    }
    set pin [get_full_name [dict get $budget -reference_pin]]
    puts "$mode: $clock budgets count from $pin"
    set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
  }
  puts $out $line
}
close $out

