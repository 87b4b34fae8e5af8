# typical corner
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

# routed netlist
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# where the standard cells' connected pins took their activity from
set macros {}
array set origins {}
foreach instance [get_cells *] {
  if {[string match RM_IHPSG13_1P_* [get_property $instance ref_name]]} {
    lappend macros $instance
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {![info exists origins($origin)]} {
      set origins($origin) 0
      puts "POWER first pin of origin $origin: [get_full_name $pin]"
    }
    incr origins($origin)
  }
}
foreach origin [lsort [array names origins]] {
  puts "POWER pin origin $origin $origins($origin)"
}
puts "POWER macros [llength $macros]"

# power
puts "POWER GROUPS"
report_power -digits 6

puts "POWER MACROS"
report_power -instances $macros -digits 6
puts "POWER END"
